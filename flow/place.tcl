source flow/settings.tcl
source flow/checks.tcl
load_stage $::env(STAGE_INPUT)

# DETAILED PLACEMENT
# conb_1 next to some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters $tie_master -left 1 -right 1
# The SRAM read-data registers and input buffers stay where the global stage put them, beside
# their pins. improve_placement moves cells without limit: its global swaps took a read-data
# register 1.8 mm from its SRAM to its logic, and repair then strung 20 buffers on the wire
# (-0.447 ns at the clock-tree stage of the current RTL).
set block [ord::get_db_block]
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} continue
            if {([string match dout* $pin] && [$other getIoType] eq "INPUT")
                || [string match sram_input_* [$inst getName]]} {
                lappend held $inst
            }
        }
    }
}
set held [lsort -unique $held]
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
improve_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "SRAM read-data registers and input buffers held in place: [llength $held]"

# SETUP REPAIR
# Ideal clocks at the slow corner, after improve_placement, which moves cells for wire length
# alone. The tree's skew and OCV are in the flow's setup uncertainty and the routed wires in
# the placement parasitics, so the margin is small.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
# check_placement stops the stage on any violation.
check_placement -verbose

# TIMING AT THE SLOW CORNER
# Ideal clocks, scan flops in place, 5% OCV, and the SDC's setup uncertainty with the tree's
# share added.
estimate_parasitics -placement
set report $::env(STAGE_DIR)/timing_ss_100C_1v60.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

check_constraints
check_macros
check_supplies
save_stage $::env(STAGE_OUTPUT)

# PICTURE
write_def $::env(STAGE_DIR)/ring_switch.def
set lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
foreach macro $sram_macros {
    lappend lefs $views/$macro.lef
}
exec klayout -zz -r flow/picture.py -rd layout=$::env(STAGE_DIR)/ring_switch.def \
    -rd lefs=[join $lefs] -rd png=$::env(STAGE_DIR)/ring_switch.png
