# A third round of skew trimming, with delay cells only: the second round's cells took load off
# their parents, and sibling leaves came up to 0.06 ns earlier (clk_core 0.614 ns of skew at ss
# on the sign-off extraction of commit d9ab4e5's layout).
set trim_late 0
source flow/trim.tcl
