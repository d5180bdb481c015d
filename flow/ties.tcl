source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
source flow/route.tcl
load_tree_stage $::env(STAGE_INPUT)
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# ROOM FOR TIE CELLS
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the SRAMs' write masks then hang on a
# wire of up to 3 mm with a slew of 3.4 ns at the slow corner. Each load gets a tie cell of
# its own beside it.
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental
repair_tie_fanout -separation 5 $tie_master/HI
repair_tie_fanout -separation 5 $tie_master/LO

# Only the new tie cells move in legalization.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
puts "tie cells added: [llength $added]"

set nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion
puts "nets to route again: [dict size $nets]"

# ROUTE
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
route_detailed $::env(STAGE_OUTPUT) $stage_dir/drc.rpt
