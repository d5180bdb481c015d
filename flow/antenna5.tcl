# Diodes for any net that the last ECO round's routing left over the ratio; without one the
# stage only saves the database. On the flat-read layout the route after the fourth round's
# diodes left one clk_core net over the met3 ratio at a trim buffer's input.
source flow/antenna.tcl
