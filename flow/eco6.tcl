# Hold repair after the last skew round (trim4), whose delay cells move the capture clock of
# the early leaves' registers later. A full ECO round (flow/eco.tcl) stopped here in setup
# repair, on the scan_en paths that the scan controls free leave failing: OpenROAD could not
# rebuild a net's tree from its global route (RSZ-0074, clone37709/X). Setup and electrical
# are left to the sign-off-view round after it (eco7), and hold is repaired with the scan
# controls free, as in the earlier rounds, so that shift paths are repaired too.
source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
source flow/route.tcl
set stage_dir $::env(STAGE_DIR)

# EXTRACTION
set sessions {}
foreach {corner rc} {slow max fast min} {
    set ::env(EXTRACT_ODB) $::env(STAGE_INPUT)
    set ::env(EXTRACT_RC) $rc
    set ::env(EXTRACT_SPEF) $stage_dir/$corner.spef
    lappend sessions $corner [open "|openroad -exit -no_init -threads 4 flow/extract.tcl 2>@1" r]
}
foreach {corner channel} $sessions {
    set output [read $channel]
    if {[catch {close $channel}] || ![file exists $stage_dir/$corner.spef]} {
        puts [join [lrange [split [string trim $output] \n] end-20 end] \n]
        error "extraction at the $corner corner failed"
    }
}

load_tree_stage $::env(STAGE_INPUT)
set_placement_padding -masters $tie_master -left 1 -right 1
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$corner.spef
}
puts "extracted, before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ROOM FOR REPAIR
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# HOLD
repair_hold 0.05
puts "after repair:"
report_worst_slack -min -digits 3

# Cells that repair left alone are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
puts "cells added or resized: [llength $changed]"

# The wires of every net on a changed cell are removed, so the router connects them afresh.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route again: [dict size $nets]"
global_route -end_incremental -congestion_iterations 10 -allow_congestion

# ROUTE
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement $fill_masters
global_connect
check_placement -verbose
route_detailed $::env(STAGE_OUTPUT) $stage_dir/drc.rpt
