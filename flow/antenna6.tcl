# Diodes for any net that the ECO round after the last skew round left over the ratio; without
# one the stage only saves the database.
source flow/antenna.tcl
