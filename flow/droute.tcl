source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
load_tree_stage $::env(STAGE_INPUT)

# DETAILED ROUTE
# The guides come with the database from global routing.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -drc_report_iter_step 10 -verbose 1
save_stage $::env(STAGE_OUTPUT)
