source flow/settings.tcl
source flow/tree.tcl
load_tree_stage $::env(ROUTE_INPUT)
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1
save_stage $::env(ROUTE_OUTPUT)
