# A second ECO round on the extraction of the first one's routing. Nets that the first round
# changed were timed there without wires.
source flow/eco.tcl
