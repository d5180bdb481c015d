# Diodes for any net that the last ECO round's routing left over the ratio; without one the
# stage only saves the database.
source flow/antenna.tcl
