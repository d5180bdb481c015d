source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
load_tree_stage $::env(STAGE_INPUT)
set stage_dir $::env(STAGE_DIR)

# ANTENNAS LEFT
puts "antenna nets: [check_antennas -report_file $stage_dir/antenna.rpt]"

# SUPPLIES
# Metal fill is left to the chip. The stream's layer map puts fill on the drawing layers'
# datatype 28, not on the kit's fill layers (36/28 for met1 and so on), and sign-off then finds
# the database's fill missing from the GDS.
global_connect
check_supplies
save_stage $::env(STAGE_OUTPUT)

# NETLIST AND DEF
write_verilog -remove_cells [physical_only_masters] $stage_dir/ring_switch.v
write_def $stage_dir/ring_switch.def
