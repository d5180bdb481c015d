# A second round of diodes for the nets that the first round left over the ratio.
source flow/antenna.tcl
