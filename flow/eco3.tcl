# A third ECO round on the extraction of the second one's routing and its diodes. repair_design
# in the second round split long nets with buffers whose new nets had no parasitics yet, and
# four of them (scan inputs of the camera packet builders, with the diodes of the antenna
# round) came out at up to 2.43 ns of slew and 234 fF at the slow corner in the sign-off run of
# that layout. This round times them on their extraction.
source flow/eco.tcl
