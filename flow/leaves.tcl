source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
source flow/route.tcl
source flow/leaf_cut.tcl
set stage_dir $::env(STAGE_DIR)

# CLOCK-PIN SLEW ON THE ROUTE
# Sign-off limits the slew at every clock pin to 150 ps at tt_025C_1v80. The tree was built to
# about 120 ps on placement estimates, but on the routed layout of commit 4d80328's flow 50
# pins on seven leaf nets read 156 to 308 ps: sinks that the leaf's clkbuf_16 reaches over a
# long routed wire. Here the routed database is extracted at nominal RC, as sign-off does at
# tt, and every pin over 135 ps (15 ps under the limit) is listed in a session of its own.
set limit 0.135
set ::env(EXTRACT_ODB) $::env(STAGE_INPUT)
set ::env(EXTRACT_RC) nom
set ::env(EXTRACT_SPEF) $stage_dir/nom.spef
if {[catch {exec openroad -exit -no_init -threads 4 flow/extract.tcl 2>@1} output] || ![file exists $stage_dir/nom.spef]} {
    puts [join [lrange [split [string trim $output] \n] end-20 end] \n]
    error "nominal extraction failed"
}
set ::env(LEAF_ODB) $::env(STAGE_INPUT)
set ::env(LEAF_SPEF) $stage_dir/nom.spef
set ::env(LEAF_SLEW_LIMIT) $limit
if {[catch {exec openroad -exit -no_init -threads 4 flow/leaf_slew.tcl 2>@1} output] || ![regexp {clock pins read: (\d+)} $output -> read] || $read == 0} {
    puts [join [lrange [split [string trim $output] \n] end-20 end] \n]
    error "clock-pin slew listing failed"
}
set over [dict create]
set listing [open $stage_dir/over.txt w]
puts $listing [join [lsearch -all -inline -regexp [split $output \n] {^OVER }] \n]
close $listing
foreach line [split $output \n] {
    if {[regexp {^OVER (\S+) (\S+) (\S+)$} $line -> net pin slew]} {
        dict lappend over $net [list $pin $slew]
    }
}
puts "clock pins read: $read; over [format %.0f [expr {$limit * 1000}]] ps: [llength [concat {*}[dict values $over]]] on [dict size $over] nets"

load_tree_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
# The stage runs as a script, where a top-level return is an error, so a clean route exits.
if {[dict size $over] == 0} {
    save_stage $::env(STAGE_OUTPUT)
    exit
}

# ROOM FOR THE NEW DRIVERS
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}

# SPLIT LEAVES
# A leaf with pins over the limit is cut by location where it spans more than 200 um.
# Otherwise the pins over the limit move to a copy of the leaf's driver, placed at their
# centre and driven from the same net as the driver, so that they stay at the leaf's depth.
# Where every sink of the leaf is over, the driver itself moves to their centre.
global_route -start_incremental
set touched {}
set moved {}
dict for {net_name pins} $over {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
        puts "leaf $net_name: driver is not a clock buffer, left as it is"
        continue
    }
    # A leaf wider or taller than 200 um is cut to parts of 100 um first (flow/leaf_cut.tcl).
    lassign [cut_leaf $net 200 100] instances nets
    if {[llength $instances]} {
        lappend moved {*}$instances
        lappend touched {*}$nets
        continue
    }
    set input [[$driver findITerm A] getNet]
    set sinks {}
    set sx 0
    set sy 0
    foreach entry $pins {
        set pin [lindex $entry 0]
        set slash [string last / $pin]
        # The database keeps the brackets of instance names escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "no instance for clock pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lappend sinks $iterm
        set box [$inst getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $sinks]
    # Antenna diodes on the leaf are not sinks.
    set total 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            incr total
        }
    }
    set x [expr {$sx / $n}]
    set y [expr {$sy / $n}]
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0 1]
    if {$n == $total} {
        # Every sink is over: the driver itself moves to their centre.
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend moved $driver
        lappend touched $net $input
        puts "leaf $net_name: all $n sinks over, driver [$driver getName] moved to their centre, worst $worst ns"
        continue
    }
    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set new_net [odb::dbNet_create $block ${net_name}_split]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $new_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $new_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend moved $copy
    lappend touched $net $input $new_net
    puts "leaf $net_name: $n of $total sinks to $name, worst $worst ns"
}

# Only the new and moved drivers move in legalization.
set_placement_padding -masters $tie_master -left 1 -right 1
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $inst ni $moved} {
        $inst setPlacementStatus [dict get $before $name]
    }
}
global_connect

# The touched clock nets are routed again.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "leaf drivers added or moved: [llength $moved]; clock nets to route again: [llength [lsort -unique $touched]]"
global_route -end_incremental -congestion_iterations 10 -allow_congestion

# ROUTE
set_placement_padding -masters $tie_master -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
route_detailed $::env(STAGE_OUTPUT) $stage_dir/drc.rpt
