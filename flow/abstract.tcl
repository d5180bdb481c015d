source flow/settings.tcl
source flow/tree.tcl
read_db $::env(STAGE_INPUT)
set view_dir $::env(VIEW_DIR)

# ABSTRACT
# Every used layer is covered, so the notch, which the floorplan blocks on all layers, stays
# closed to the parent's wiring.
write_abstract_lef -bloat_occupied_layers $view_dir/ring_switch.lef

# NETLIST
# One netlist for simulation and equivalence, without supply pins or physical-only cells, and
# one with both, as the layout holds them, for power-aware checks and LVS at the chip.
write_verilog -remove_cells [physical_only_masters] $view_dir/ring_switch.v
write_verilog -include_pwr_gnd $view_dir/ring_switch_pg.v
