# A fourth ECO round on the extraction after the leaf splits, which move 50 or so clock pins to
# new leaf drivers and change their arrival: hold and setup are repaired on it.
source flow/eco.tcl
