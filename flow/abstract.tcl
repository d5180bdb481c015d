source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
read_db $::env(STAGE_INPUT)
set view_dir $::env(VIEW_DIR)

# ABSTRACT
# OpenROAD covers the whole bounding box on every layer, met5 and the notch included. The
# obstructions are drawn again as the L on the wells, li1 and met1 to met4, so that the ring PHY
# can sit in the notch and the chip's met5 grid and wiring can cross the block.
set lef $view_dir/ring_switch.lef
write_abstract_lef -bloat_occupied_layers $lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [notch_corner] notch_x notch_y
set l_shape [list [list 0 0 [$die xMax] $notch_y] [list 0 $notch_y $notch_x [$die yMax]]]
set obstructions "  OBS\n"
foreach layer {nwell pwell li1 met1 met2 met3 met4} {
    append obstructions "    LAYER $layer ;\n"
    foreach rect $l_shape {
        append obstructions "     RECT "
        foreach value $rect {
            append obstructions [format " %.3f" [expr {$value / double($dbu)}]]
        }
        append obstructions " ;\n"
    }
}
append obstructions "  END\n"
set channel [open $lef]
set text [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text range]} {
    error "no OBS section in $lef"
}
set text [string replace $text [expr {[lindex $range 0] + 1}] [lindex $range 1] $obstructions]
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# NETLIST
# One netlist for simulation and equivalence, without supply pins or physical-only cells, and
# one with both, as the layout holds them, for power-aware checks and LVS at the chip.
write_verilog -remove_cells [physical_only_masters] $view_dir/ring_switch.v
write_verilog -include_pwr_gnd $view_dir/ring_switch_pg.v
