# A fourth ECO round on the extraction after the leaf splits and the skew trim, which move clock
# pins to new drivers and change their arrival: hold and setup are repaired on it.
source flow/eco.tcl
