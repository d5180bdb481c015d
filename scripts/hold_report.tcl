# Usage: CHECK_ODB=build/flow/final/ring_switch.odb REPORT_DIR=DIR [SPEF_DIR=DIR] openroad -exit -no_init -threads 1 scripts/hold_report.tcl
# SPEF_DIR holds one CORNER.spef for each corner. Without it the wires are estimated.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
set max_share 0.08
set sram_macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Hold buffers are hold_<stage>_<N>, or hold_N from flows that did not name the stage.
proc hold_stage {name} {
    if {![regexp {^hold_(?:([a-z][a-z0-9]*)_)?[0-9]+$} $name -> stage]} {
        return ""
    }
    return [expr {$stage eq "" ? "unknown" : $stage}]
}

# The clock-tree stage and the routed ECOs repair func at the slow and fast corners, the shift
# stage repairs shift. Other or unknown stages are measured in both modes.
proc stage_modes {stage} {
    if {$stage eq "cts" || [regexp {^eco[0-9]*$} $stage]} {
        return func
    }
    if {$stage eq "shift"} {
        return shift
    }
    return $::modes
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

if {![info exists ::env(HOLD_CORNER)]} {
    set odb $::env(CHECK_ODB)
    set report_dir $::env(REPORT_DIR)
    set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
    if {![file exists $odb]} {
        puts "hold_report: FAIL, $odb is missing"
        exit 1
    }
    if {$spef_dir ne ""} {
        foreach corner $corners {
            if {![file exists $spef_dir/$corner.spef]} {
                puts "hold_report: FAIL, $spef_dir/$corner.spef is missing"
                exit 1
            }
        }
    }
    file mkdir $report_dir/sessions

    # HOLD BUFFERS AND CELL AREA
    # Standard cells are every instance but macros, taps, decaps and fill.
    read_db $odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set buffers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
                || [regexp {__(tap|decap|fill)} [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        set stage [hold_stage [$inst getName]]
        if {$stage ne ""} {
            dict set buffers [$inst getName] [list $stage $area]
        }
    }

    # ONE SESSION PER MODE AND CORNER
    # A session with several corners mixes their clock latencies. Three run side by side.
    set failed 0
    set results [dict create]
    foreach mode $modes {
        set sessions {}
        foreach corner $corners {
            set ::env(HOLD_CORNER) $corner
            set ::env(HOLD_MODE) $mode
            file delete $report_dir/sessions/$mode.$corner.tcl
            lappend sessions $corner [open "|openroad -exit -no_init -threads 1 [info script] 2>@1" r]
        }
        foreach {corner channel} $sessions {
            set output [read $channel]
            set crashed [catch {close $channel}]
            set log [open $report_dir/sessions/$mode.$corner.log w]
            puts -nonewline $log $output
            close $log
            set file $report_dir/sessions/$mode.$corner.tcl
            if {$crashed || ![file exists $file]} {
                set failed 1
                puts "hold_report: FAIL, the $mode $corner session ended without a result:"
                puts [join [lrange [split [string trim $output] \n] end-15 end] \n]
                continue
            }
            set channel [open $file]
            dict set results $mode $corner [read $channel]
            close $channel
        }
    }
    if {$failed} {
        puts "hold_report: FAIL"
        exit 1
    }

    # REPORT
    set text {}
    set csv [list "table,stage,mode,corner,figure,value"]
    proc csv_row {args} {
        global csv
        set fields {}
        foreach field $args {
            if {[regexp {[,"]} $field]} {
                set field "\"[string map {{"} {""}} $field]\""
            }
            lappend fields $field
        }
        lappend csv [join $fields ,]
    }
    proc slack_text {value} {
        return [expr {[finite $value] ? [format %.3f $value] : "-"}]
    }

    lappend text "Hold on $odb"
    lappend text ""
    lappend text "Parasitics"
    foreach mode $modes {
        foreach corner $corners {
            set result [dict get $results $mode $corner]
            lappend text "  $mode $corner: [dict get $result parasitics]"
            csv_row hold "" $mode $corner parasitics [dict get $result parasitics]
        }
    }

    # SLACK BY MODE AND CORNER
    lappend text ""
    lappend text "Hold slack in ns over every min-delay check (registers, SRAM pins, outputs, removal)."
    lappend text "An endpoint violates when its slack is negative."
    set format "%-6s %-13s %7s %9s  %s"
    lappend text [format $format mode corner worst violating "worst endpoint (startpoint)"]
    foreach mode $modes {
        foreach corner $corners {
            set result [dict get $results $mode $corner]
            lappend text [format $format $mode $corner [slack_text [dict get $result worst]] [dict get $result violating] \
                              "[dict get $result endpoint] ([dict get $result startpoint])"]
            csv_row hold "" $mode $corner worst_slack_ns [slack_text [dict get $result worst]]
            csv_row hold "" $mode $corner violating_endpoints [dict get $result violating]
            csv_row hold "" $mode $corner worst_endpoint [dict get $result endpoint]
            csv_row hold "" $mode $corner worst_startpoint [dict get $result startpoint]
        }
    }

    # SRAM-LAUNCHED PATHS
    set derate ""
    foreach file [glob -nocomplain constraints/*.tcl constraints/*.sdc] {
        set channel [open $file]
        set constraints [read $channel]
        close $channel
        if {[regexp {set_timing_derate -early ([0-9.]+) -cell_delay \[get_lib_cells \*/\$macro\]} $constraints -> derate]} break
    }
    lappend text ""
    lappend text "SRAM-launched hold paths in ns. These are estimates: the SRAMs have a typical view only, timed at"
    lappend text [expr {$derate ne "" ? "every corner with the constraints' early derate of $derate on the SRAM cells." \
                            : "every corner, and the constraints set no early derate on the SRAM cells."}]
    set format "%-6s %-13s %7s %9s %9s  %s"
    lappend text [format $format mode corner worst violating endpoints "worst endpoint (startpoint)"]
    foreach mode $modes {
        foreach corner $corners {
            set result [dict get $results $mode $corner]
            lappend text [format $format $mode $corner [slack_text [dict get $result sram_worst]] [dict get $result sram_violating] \
                              [dict get $result sram_endpoints] "[dict get $result sram_endpoint] ([dict get $result sram_startpoint])"]
            csv_row sram_hold "" $mode $corner worst_slack_ns [slack_text [dict get $result sram_worst]]
            csv_row sram_hold "" $mode $corner violating_endpoints [dict get $result sram_violating]
            csv_row sram_hold "" $mode $corner endpoints [dict get $result sram_endpoints]
            csv_row sram_hold "" $mode $corner worst_endpoint [dict get $result sram_endpoint]
            csv_row sram_hold "" $mode $corner worst_startpoint [dict get $result sram_startpoint]
            csv_row sram_hold "" $mode $corner early_derate $derate
        }
    }

    # HOLD BUFFERS BY STAGE AND BINDING CORNER
    # A buffer binds at the mode and corner with the smallest hold slack at its output pin,
    # among the modes that its stage repaired.
    set groups [dict create]
    set hold_area 0.0
    dict for {name buffer} $buffers {
        lassign $buffer stage area
        set hold_area [expr {$hold_area + $area}]
        set binding none
        set least ""
        foreach mode [stage_modes $stage] {
            foreach corner $corners {
                set slacks [dict get $results $mode $corner buffers]
                if {![dict exists $slacks $name]} continue
                set slack [dict get $slacks $name]
                if {[finite $slack] && ($least eq "" || $slack < $least)} {
                    set least $slack
                    set binding $mode/$corner
                }
            }
        }
        foreach key [list [list $stage $binding] [list $stage all]] {
            dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
            dict set groups $key area [expr {([dict exists $groups $key area] ? [dict get $groups $key area] : 0.0) + $area}]
        }
    }
    set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 0}]
    lappend text ""
    lappend text [format "Hold buffers: %d, %.0f um2 of %.0f um2 standard-cell area (%.2f%%, budget %.0f%%)." \
                      [dict size $buffers] $hold_area $cell_area [expr {100 * $share}] [expr {100 * $max_share}]]
    lappend text "Each buffer is counted at its binding corner, the mode and corner with the smallest hold slack"
    lappend text "through its output pin among the modes that its stage repaired (func for cts and eco stages,"
    lappend text "shift for shift, both for the rest). The split by corner is this measured attribution. Buffers"
    lappend text "named hold_N carry no stage and are listed as unknown."
    set format "%-8s %-11s %-19s %8s %9s %8s"
    lappend text [format $format stage repair binding buffers area_um2 share_%]
    set stages [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
    foreach stage $stages {
        set repair [join [stage_modes $stage] +]
        set bindings {}
        foreach mode $modes {
            foreach corner $corners {
                lappend bindings $mode/$corner
            }
        }
        foreach binding [concat $bindings none all] {
            set key [list $stage $binding]
            if {![dict exists $groups $key]} continue
            set count [dict get $groups $key count]
            set area [dict get $groups $key area]
            set percent [expr {$cell_area > 0 ? 100 * $area / $cell_area : 0}]
            lappend text [format "$format" $stage $repair $binding $count [format %.0f $area] [format %.2f $percent]]
            lassign [split $binding /] mode corner
            if {$binding in {none all}} {
                set mode $binding
                set corner $binding
            }
            csv_row hold_buffers $stage $mode $corner count $count
            csv_row hold_buffers $stage $mode $corner area_um2 [format %.1f $area]
            csv_row hold_buffers $stage $mode $corner share_pct [format %.3f $percent]
        }
    }
    lappend text [format $format all - all [dict size $buffers] [format %.0f $hold_area] [format %.2f [expr {100 * $share}]]]
    csv_row hold_buffers all all all count [dict size $buffers]
    csv_row hold_buffers all all all area_um2 [format %.1f $hold_area]
    csv_row hold_buffers all all all share_pct [format %.3f [expr {100 * $share}]]
    csv_row hold_buffers all all all budget_pct [format %.1f [expr {100 * $max_share}]]
    csv_row hold_buffers all all all cell_area_um2 [format %.1f $cell_area]

    set channel [open $report_dir/hold_report.txt w]
    puts $channel [join $text \n]
    close $channel
    set channel [open $report_dir/hold_report.csv w]
    puts $channel [join $csv \n]
    close $channel
    puts [join $text \n]
    puts "hold_report: written to $report_dir/hold_report.txt and $report_dir/hold_report.csv"
    exit 0
}

# ONE MODE AND CORNER
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]
read_db $::env(CHECK_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro $sram_macros {
    read_liberty $views/$macro.lib
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# PARASITICS
set block [ord::get_db_block]
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    read_spef $::env(SPEF_DIR)/$corner.spef
    set parasitics "extracted, read from $::env(SPEF_DIR)/$corner.spef"
} else {
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set guided 1
            break
        }
    }
    # A copy edited after routing has nets without guides, which the global-route estimate refuses.
    if {$guided && ![catch {estimate_parasitics -global_routing} error]} {
        set parasitics "estimated from the global route, no SPEF given"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement, no SPEF given[expr {$guided ? ", global route refused ([string trim $error])" : ""}]"
    }
}

# CONSTRAINTS
# Read after the parasitics, as the sign-off command does: the port budgets take as reference
# the register nearest the clock's mean arrival, which is chosen when the SDC is read. Read
# before the parasitics, the choice was made on unloaded wires, and port paths read up to
# 43 ps from the sign-off figures.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Worst path, violating endpoints and endpoint count of a list of path ends, worst first.
proc summary {path_ends} {
    set violating [dict create]
    set endpoints [dict create]
    foreach path_end $path_ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        dict set endpoints $endpoint 1
        if {[get_property $path_end slack] < 0} {
            dict set violating $endpoint 1
        }
    }
    if {![llength $path_ends]} {
        return [list - 0 0 - -]
    }
    set worst [lindex $path_ends 0]
    return [list [get_property $worst slack] [dict size $violating] [dict size $endpoints] \
                [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}

# ALL MIN-DELAY CHECKS
# Each search frees the path ends of the one before, so each is summed up at once.
lassign [summary [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]] \
    slack - - endpoint startpoint
set violating [lindex [summary [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 \
                                    -endpoint_path_count 1 -sort_by_slack]] 1]

# SRAM-LAUNCHED PATHS
set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set sram_paths {}
if {[llength $srams]} {
    set sram_paths [find_timing_paths -from $srams -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
}
lassign [summary $sram_paths] sram_slack sram_violating sram_endpoints sram_endpoint sram_startpoint

# SLACK THROUGH EACH HOLD BUFFER
set buffer_slacks [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[hold_stage $name] eq ""} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set pin [get_pins -quiet $name/[[$output getMTerm] getName]]
    set through [expr {$pin eq "" ? "-" : [get_property $pin slack_min]}]
    dict set buffer_slacks $name [expr {[finite $through] ? $through : "-"}]
}

set channel [open $::env(REPORT_DIR)/sessions/$mode.$corner.tcl w]
puts $channel [dict create parasitics $parasitics worst $slack violating $violating endpoint $endpoint startpoint $startpoint \
                   sram_worst $sram_slack sram_violating $sram_violating sram_endpoints $sram_endpoints \
                   sram_endpoint $sram_endpoint sram_startpoint $sram_startpoint buffers $buffer_slacks]
close $channel
puts "hold_report: $mode $corner worst hold slack $slack ns, $violating violating endpoints ($parasitics)"
