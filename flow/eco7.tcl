# The last ECO round in the sign-off view again, after the skew round and its full ECO round:
# sizing only, no new net, the scan controls held low.
source flow/eco5.tcl
