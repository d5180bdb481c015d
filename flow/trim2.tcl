# A second round of skew trimming on the route of the first, with delay cells only.
set trim_late 0
source flow/trim.tcl
