source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
load_tree_stage $::env(STAGE_INPUT)
set stage_dir $::env(STAGE_DIR)

# ANTENNAS LEFT
puts "antenna nets: [check_antennas -report_file $stage_dir/antenna.rpt]"

# METAL FILL
density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
global_connect
check_supplies
save_stage $::env(STAGE_OUTPUT)

# NETLIST AND DEF
write_verilog -remove_cells [physical_only_masters] $stage_dir/ring_switch.v
write_def $stage_dir/ring_switch.def
