# A full ECO round after the last skew round (trim4), whose delay cells move the capture clock
# of the early leaves' registers later: hold and setup are repaired on its extraction, as in
# the earlier rounds.
source flow/eco.tcl
