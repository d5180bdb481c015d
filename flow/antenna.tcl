source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
source flow/route.tcl
load_tree_stage $::env(STAGE_INPUT)
set stage_dir $::env(STAGE_DIR)

# ANTENNAS
# Up to two rounds of diodes, each followed by another detailed route. The filler decaps are
# cells, not spacers, so remove_fillers leaves them and the diodes find no room: every filler
# instance is taken out before the diodes go in and put back after them.
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set block [ord::get_db_block]
for {set round 0} {$round < 2 && [check_antennas -report_file $stage_dir/antenna_$round.rpt]} {incr round} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "round $round: removed $removed fillers"
    set_placement_padding -masters $tie_master -left 1 -right 1
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set_placement_padding -masters $tie_master -left 0 -right 0
    filler_placement $fill_masters
    global_connect
    detailed_route_retry -output_drc $stage_dir/drc_$round.rpt -verbose 1
}

# What is left after the last round goes on to sign-off, which reports it.
puts "antenna nets left after $round rounds: [check_antennas -report_file $stage_dir/antenna.rpt]"
check_placement -verbose
save_stage $::env(STAGE_OUTPUT)
