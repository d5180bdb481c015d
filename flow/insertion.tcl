source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
source flow/route.tcl
set stage_dir $::env(STAGE_DIR)

# INSERTION DELAY ON THE ROUTE
# The tree stage aims every clk_core leaf at 0.3 ns before the latest leaf, and the short
# domains at clk_core's mean (flow/cts.tcl), and the skew rounds raise early leaves towards the
# latest one. So the latest part of a tree sets the insertion delay of its whole domain. On the
# layout of commit a54f022's RTL, clk_core's latest pins (6.24 ns at ss) lay below the H-tree
# node clk_core_h1_2, which drives four taps over 0.54 pF at 0.82 ns of slew, and below the
# delay chain in front of gate tap 1 (6.14 ns); clk_rxb's latest (6.10 ns) lay below its root's
# delay chain. The detailed route of the droute stage, before any of the later stages' cells,
# already read 6.24 and 6.12 ns.
# This stage runs before the skew rounds, on the max-RC extraction of its input. Each domain's
# pins over the limit are taken latest first, and the tree above each pin that no earlier step
# has changed gets one step:
# - where a second-level H-tree node on the pin's path drives its output at more than 0.6 ns
#   of slew, a second clkbuf_16 beside it, fed from the same net, takes the node's load
#   farthest from it;
# - otherwise the delay cell of the tree stage or the skew rounds nearest the root on the path
#   whose own delay covers the excess comes out, if the earliest pin below it then stays
#   within the skew limit of the limit.
# A changed net is routed again whole, so a step can move pins that it does not aim at. So each
# round runs in a session of its own on the route of the one before, until a round finds no pin
# over the limit or no step, for at most three rounds. The skew rounds after this stage then raise
# the leaves that came out early.
if {[info exists ::env(INSERTION_ROUND)]} {
    set limit 6.05
    set node_slew 0.6
    set skew_limit 0.6

    # EXTRACTION AND LISTING
    set ::env(EXTRACT_ODB) $::env(STAGE_INPUT)
    set ::env(EXTRACT_RC) max
    set ::env(EXTRACT_SPEF) $stage_dir/slow.spef
    if {[catch {exec openroad -exit -no_init -threads 4 flow/extract.tcl 2>@1} output] || ![file exists $stage_dir/slow.spef]} {
        puts [join [lrange [split [string trim $output] \n] end-20 end] \n]
        error "max-RC extraction failed"
    }
    set ::env(TRIM_ODB) $::env(STAGE_INPUT)
    set ::env(TRIM_SPEF) $stage_dir/slow.spef
    if {[catch {exec openroad -exit -no_init -threads 4 flow/insertion_list.tcl 2>@1} output]} {
        puts [join [lrange [split [string trim $output] \n] end-20 end] \n]
        error "tree listing failed"
    }
    set lines [lsearch -all -inline -regexp [split $output \n] {^(CELL|PIN) }]
    set listing [open $stage_dir/tree.txt w]
    puts $listing [join $lines \n]
    close $listing
    file delete $stage_dir/slow.spef

    set cells [dict create]
    set children [dict create]
    set pins {}
    foreach line $lines {
        if {[regexp {^CELL (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock name master parent input out slew]} {
            dict set cells $name [dict create clock $clock master $master parent $parent input $input out $out slew $slew]
            dict lappend children $parent $name
        } elseif {[regexp {^PIN (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin parent arrival]} {
            lappend pins [list $clock $pin $parent $arrival]
        } else {
            error "unparsed listing line: $line"
        }
    }
    set clocks [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    if {[llength $clocks] != 5} {
        error "tree listing incomplete: pins of [llength $clocks] domains"
    }

    # EARLIEST PIN BELOW EACH CELL
    set earliest [dict create]
    foreach pin $pins {
        lassign $pin - - parent arrival
        set cell $parent
        while {$cell ne "PORT"} {
            if {![dict exists $earliest $cell] || $arrival < [dict get $earliest $cell]} {
                dict set earliest $cell $arrival
            }
            set cell [dict get $cells $cell parent]
        }
    }

    # CHOICES
    proc path_of {cell} {
        set path {}
        while {$cell ne "PORT"} {
            lappend path $cell
            set cell [dict get $::cells $cell parent]
        }
        return $path
    }
    set changed [dict create]
    set edits {}
    foreach clock $clocks {
        set domain [lsort -real -decreasing -index 3 [lsearch -all -inline -index 0 $pins $clock]]
        set over 0
        foreach pin $domain {
            lassign $pin - name parent arrival
            if {$arrival <= $limit} break
            incr over
            set path [path_of $parent]
            set done 0
            foreach cell $path {
                if {[dict exists $changed $cell]} {
                    set done 1
                    break
                }
            }
            if {$done} continue
            set excess [expr {$arrival - $limit}]
            set node ""
            foreach cell $path {
                if {[string match clk_core_h1_* $cell] && [dict get $cells $cell slew] > $node_slew} {
                    set node $cell
                    break
                }
            }
            if {$node ne ""} {
                lappend edits [list split $node]
                dict set changed $node 1
                puts [format "%s %s at %.3f ns: split the load of %s (output slew %.3f ns)" \
                    $clock $name $arrival $node [dict get $cells $node slew]]
                continue
            }
            set pick ""
            foreach cell [lreverse $path] {
                set master [dict get $cells $cell master]
                if {![regexp {^clock_(delay|trim)_} $cell] || ![regexp {__(clkbuf_2|clkdlybuf4s\d+_1)$} $master]} continue
                set delay [expr {[dict get $cells $cell out] - [dict get $cells $cell input]}]
                if {$delay < $excess || [dict get $earliest $cell] - $delay < $limit - $skew_limit} continue
                set pick $cell
                set pick_delay $delay
                break
            }
            if {$pick ne ""} {
                lappend edits [list remove $pick]
                dict set changed $pick 1
                puts [format "%s %s at %.3f ns: %s (%s, %.3f ns) taken out, earliest pin below it %.3f ns" \
                    $clock $name $arrival $pick [dict get $cells $pick master] $pick_delay [dict get $earliest $pick]]
                continue
            }
            puts [format "%s %s at %.3f ns: no step found, left as it is" $clock $name $arrival]
            dict set changed $parent 1
        }
        puts [format "%s: latest pin %.3f ns, %d pins over %.2f ns" $clock [lindex $domain 0 3] $over $limit]
    }

    load_tree_stage $::env(STAGE_INPUT)
    set block [ord::get_db_block]
    if {![llength $edits]} {
        puts "insertion: nothing changed"
        save_stage $::env(STAGE_OUTPUT)
        exit
    }

    proc find_inst {name} {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        return $inst
    }

    # ROOM FOR THE NEW CELLS
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getPlacementStatus]
    }
    # The incremental global route ignores the clock layer range: on the layout of commit
    # a54f022's RTL it gave the H-tree root's net 34 met1 guides where the full route had given
    # 7, one at each pin, and the detailed route then laid 772 um of it on met1. Every net
    # routed again here is a clock net, so both ranges are the clock's for this route.
    set_routing_layers -signal $clock_layers -clock $clock_layers
    global_route -start_incremental
    set touched {}

    # EDITS
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set index 0
    foreach edit $edits {
        lassign $edit kind name
        set inst [find_inst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        if {$kind eq "split"} {
            lassign [$inst getLocation] x y
            set far ""
            set far_distance -1
            foreach load [dict get $children $name] {
                lassign [[find_inst $load] getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance > $far_distance} {
                    set far $load
                    set far_distance $distance
                }
            }
            set new_name clock_insertion_$index
            set new [odb::dbInst_create $block $buffer_master $new_name]
            set new_net [odb::dbNet_create $block ${new_name}_net]
            $new_net setSigType CLOCK
            [$new findITerm A] connect $input_net
            [$new findITerm X] connect $new_net
            $new setLocation $x $y
            $new setPlacementStatus PLACED
            set load_pin [[find_inst $far] findITerm A]
            $load_pin disconnect
            $load_pin connect $new_net
            lappend touched $input_net $output_net $new_net
            puts [format "%s: %s beside it drives %s, %.0f um away" $name $new_name $far [expr {$far_distance / double([$block getDbUnitsPerMicron])}]]
            incr index
        } else {
            set loads {}
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input_net
            }
            if {[$output_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$output_net getWire]
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            lappend touched $input_net
            puts "$name taken out: [llength $loads] loads now on [$input_net getName]"
        }
    }

    # LEGALIZE THE NEW CELLS ONLY
    set_placement_padding -masters $tie_master -left 1 -right 1
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [dict get $before $name]
        }
    }
    global_connect
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock nets to route again: [llength $touched]"
    global_route -end_incremental -congestion_iterations 10 -allow_congestion
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # ROUTE
    set_placement_padding -masters $tie_master -left 0 -right 0
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
    route_detailed $::env(STAGE_OUTPUT) $stage_dir/drc.rpt
} else {
    set stage_output $::env(STAGE_OUTPUT)
    set input $::env(STAGE_INPUT)
    for {set round 1} {$round <= 3} {incr round} {
        set round_dir $stage_dir/round$round
        file mkdir $round_dir
        file delete $round_dir/ring_switch.odb
        set ::env(INSERTION_ROUND) $round
        set ::env(STAGE_INPUT) $input
        set ::env(STAGE_DIR) $round_dir
        set ::env(STAGE_OUTPUT) $round_dir/ring_switch.odb
        set channel [open "|openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/insertion.tcl 2>@1" r]
        set text ""
        while {[gets $channel line] >= 0} {
            puts $line
            append text $line \n
        }
        if {[catch {close $channel}] || ![file exists $round_dir/ring_switch.odb]} {
            error "insertion round $round failed: [lrange [split [string trim $text] \n] end-5 end]"
        }
        if {$round > 1} {
            file delete $input
        }
        set input $round_dir/ring_switch.odb
        if {[string match "*insertion: nothing changed*" $text]} {
            puts "insertion: round $round changed nothing, the stage ends"
            break
        }
        if {$round == 3} {
            puts "insertion: three rounds made, the last one's route not measured by the stage"
        }
    }
    file copy -force $input $stage_output
}
