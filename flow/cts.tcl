source flow/settings.tcl
source flow/checks.tcl
source flow/tree.tcl
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)
set_placement_padding -masters $tie_master -left 1 -right 1

# CLOCK GATES
# The gates drive a subtree of 64 to 72 registers each. The _1 size that synthesis gives them
# adds half a nanosecond at the slow corner, so they are sized up before the tree is built.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock gates sized up: $gates"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, earlier than their
# registers. Their clock pins are taken off here and joined to the leaf net of their read-data
# registers once the tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend sram_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off their nets: [expr {[llength $sram_clock_pins] / 2}]"

# A clock's nets through its clock gates. The tree builder builds below a gate only when the
# gate's output net is listed.
proc gated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend nets {*}[gated_nets $gated]
        }
    }
    return $nets
}

# TAP REGIONS
# The clk_core sinks are cut in two along the longer side of their bounding box, at the point
# where half of the registers lie on each side, four times over. The 16 regions then hold about
# the same number of registers, however densely they are placed.
proc split_by_count {sinks levels} {
    if {$levels == 0} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 0]
        lappend ys [lindex $sink 1]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis 0
    if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
        set axis 1
    }
    set sorted [lsort -real -index $axis $sinks]
    set total 0
    foreach sink $sorted {
        incr total [lindex $sink 2]
    }
    set count 0
    set cut 0
    foreach sink $sorted {
        incr count [lindex $sink 2]
        incr cut
        if {2 * $count >= $total} break
    }
    set first [lrange $sorted 0 [expr {$cut - 1}]]
    set second [lrange $sorted $cut end]
    return [concat [split_by_count $first [expr {$levels - 1}]] [split_by_count $second [expr {$levels - 1}]]]
}

set core_port_net [[$block findBTerm clk_core] getNet]
set core_sinks {}
set core_gates {}
foreach iterm [$core_port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend core_gates [list $x $y $iterm]
    } else {
        lappend core_sinks [list $x $y 1 $iterm]
    }
}
set tap_levels 4
set regions [split_by_count $core_sinks $tap_levels]
puts "clk_core sinks: [llength $core_sinks] registers in [llength $regions] tap regions, [llength $core_gates] clock gates"

# The location of the point nearest the centre of a list of {x y ...} points, so that a
# buffer placed there lands where cells are.
proc nearest_to_centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set best {}
    set best_distance 1e30
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
        }
    }
    return $best
}

# H-TREE
# Each tap stands on the register nearest its region's centre, so that it lands in a placed
# area. The regions come in fours from two cuts, and each four is driven by one node
# at the midpoint of the four taps' pair midpoints; the root drives the four nodes likewise.
# Two levels of fanout four keep the path from root to tap at two buffers.
set hbuf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_nets {}
set nodes {}
set index 0
foreach region $regions {
    set best [nearest_to_centre $region]
    set tap [odb::dbInst_create $block $hbuf_master clk_core_tap_$index]
    $tap setLocation {*}$best
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_core_tap_${index}_net]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach sink $region {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
    lappend nodes [list {*}$best $tap]
    puts [format "tap %2d at (%7.1f, %7.1f): %4d registers" $index \
        [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] [llength $region]]
    incr index
}

set level 1
set htree_nets {}
set tap_parents {}
while {[llength $nodes] > 1} {
    set parents {}
    set index 0
    foreach {first second third fourth} $nodes {
        lassign $first x1 y1
        lassign $second x2 y2
        lassign $third x3 y3
        lassign $fourth x4 y4
        set x [expr {(($x1 + $x2) / 2 + ($x3 + $x4) / 2) / 2}]
        set y [expr {(($y1 + $y2) / 2 + ($y3 + $y4) / 2) / 2}]
        set node [odb::dbInst_create $block $hbuf_master clk_core_h${level}_$index]
        $node setLocation $x $y
        $node setPlacementStatus PLACED
        set net [odb::dbNet_create $block clk_core_h${level}_${index}_net]
        $net setSigType CLOCK
        [$node findITerm X] connect $net
        set arms {}
        foreach child [list $first $second $third $fourth] {
            lassign $child child_x child_y child_inst
            [$child_inst findITerm A] connect $net
            lappend arms [expr {round((abs($child_x - $x) + abs($child_y - $y)) / double($dbu))}]
        }
        lappend htree_nets $net
        puts [format "h-tree level %d node %d at (%7.1f, %7.1f), arms of %s um" $level $index \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $arms /]]
        lappend parents [list $x $y $node]
        if {$level == 1} {
            foreach child [list $first $second $third $fourth] {
                lappend tap_parents [lindex $child 2] $node $net
            }
        }
        incr index
    }
    set nodes $parents
    incr level -1
}
lassign [lindex $nodes 0] root_x root_y root_inst

# CLOCK GATE TAPS
# A gate and its subtree add about two levels to its registers, so the gates are not sinks of
# the taps. The gates that lie under each level-1 node get a tap of their own, driven from the
# root one level earlier than the register taps.
set gate_groups [dict create]
foreach gate $core_gates {
    lassign $gate x y iterm
    set nearest ""
    set nearest_distance 1e30
    foreach {tap node net} $tap_parents {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $net
        }
    }
    dict lappend gate_groups [$nearest getName] $gate
}
set root_net [[$root_inst findITerm X] getNet]
set gate_tap_nets {}
set index 0
dict for {node_net_name gates} $gate_groups {
    set best [nearest_to_centre $gates]
    set gate_tap [odb::dbInst_create $block $hbuf_master clk_core_gate_tap_$index]
    $gate_tap setLocation {*}$best
    $gate_tap setPlacementStatus PLACED
    [$gate_tap findITerm A] connect $root_net
    set net [odb::dbNet_create $block clk_core_gate_tap_${index}_net]
    $net setSigType CLOCK
    [$gate_tap findITerm X] connect $net
    foreach gate $gates {
        set iterm [lindex $gate 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend gate_tap_nets $net
    puts [format "gate tap %d at (%7.1f, %7.1f) for %s: %d clock gates" $index \
        [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] $node_net_name [llength $gates]]
    incr index
}

# CLK_CORE TRUNK
# A buffer at the port sharpens the edge from the chip, and a second one at the inner corner
# drives the rest of the way to the H-tree's root at the centre of the registers. The trunk
# and the H-tree are routed at twice the width and spacing.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 10 * $dbu}]
lassign [notch_corner 1] notch_x notch_y
set trunk_points [list $port_x $port_y [expr {$notch_x - 20 * $dbu}] [expr {$notch_y - 15 * $dbu}]]
set trunk_net $core_port_net
set index 0
foreach {x y} $trunk_points {
    set buffer [odb::dbInst_create $block $hbuf_master clk_core_trunk_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk_net
    set trunk_net [odb::dbNet_create $block clk_core_trunk_${index}_net]
    $trunk_net setSigType CLOCK
    [$buffer findITerm X] connect $trunk_net
    lappend htree_nets $trunk_net
    puts [format "clk_core trunk buffer %d at (%.1f, %.1f)" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
}
[$root_inst findITerm A] connect $trunk_net
puts [format "clk_core root at (%.1f, %.1f)" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
global_connect

create_ndr -name clock_trunk \
    -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} \
    -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
foreach net [concat [list $core_port_net] $htree_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES BELOW THE TAPS
# The builder makes each tap's subtree and the trees of the four short domains. Leaves of
# up to 20 registers within 60 um keep the clock-pin slew near 120 ps at the typical corner.
set tree_roots {}
foreach net [concat $tap_nets $gate_tap_nets] {
    lappend tree_roots {*}[gated_nets $net]
}
foreach port {clk_rxa clk_rxb clk_pix pclk} {
    lappend tree_roots {*}[gated_nets [[$block findBTerm $port] getNet]]
}
set root_names {}
foreach net $tree_roots {
    lappend root_names [$net getName]
}
puts "clock nets given to the tree builder: [llength $root_names]"

detailed_placement
clock_tree_synthesis -clk_nets [join $root_names] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 100 \
    -balance_levels \
    -apply_ndr none \
    -dont_use_dummy_load

# Point just outside the macro face nearest to the pin, the given distance beyond the halo.
proc beside_pin {iterm distance} {
    global macro_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps [dict create W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
                  S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set offset [expr {round(($macro_halo + $distance) * $dbu)}]
    switch $face {
        W { set x [expr {[$box xMin] - $offset}] }
        E { set x [expr {[$box xMax] + $offset}] }
        S { set y [expr {[$box yMin] - $offset}] }
        N { set y [expr {[$box yMax] + $offset}] }
    }
    return [list $x $y]
}

# SRAM CLOCKS
# Each SRAM clock pin gets a copy of the leaf buffer that clocks most of the macro's read-data
# registers, driven from the same net and placed beside that pin, so that the macro and its band
# of registers see the same clock at the same depth. One copy for both pins of a macro ran a
# millimetre of wire across it and clocked the SRAMs 0.2 to 0.3 ns after every register of their
# tap (the first clock-tree run of the current RTL, at ss on placement parasitics).
set sram_index 0
foreach {iterm old_net} $sram_clock_pins {
    set inst [$iterm getInst]
    set leaf_count [dict create]
    foreach data [$inst getITerms] {
        if {![string match dout* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} continue
        set nets [list [$data getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set load_inst [$load getInst]
                if {[string match sky130_fd_sc_hd__buf_* [[$load_inst getMaster] getName]]} {
                    lappend nets [[$load_inst findITerm X] getNet]
                    continue
                }
                set clock_pin [$load_inst findITerm CLK]
                if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
                dict incr leaf_count [[$clock_pin getNet] getName]
            }
        }
    }
    set leaf ""
    set most 0
    dict for {name count} $leaf_count {
        if {$count > $most} {
            set most $count
            set leaf $name
        }
    }
    if {$leaf eq ""} {
        error "no read-data register clock found for [$inst getName]"
    }
    set leaf_buffer [[[$block findNet $leaf] getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clk_sram_leaf_$sram_index]
    set copy_net [odb::dbNet_create $block clk_sram_leaf_${sram_index}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    $copy setLocation {*}[beside_pin $iterm 8.0]
    $copy setPlacementStatus PLACED
    $iterm connect $copy_net
    puts "[$inst getName]/[[$iterm getMTerm] getName]: clock from a copy of [$leaf_buffer getName],\
        the leaf of $most of its read-data registers"
    incr sram_index
}
global_connect

# LOCKUP LATCHES
# A lockup latch takes the leaf net of the flop that drives it, so it is not an early sink.
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__dlxt* [[$inst getMaster] getName]]} continue
    set data_net [[$inst findITerm D] getNet]
    set driver [$data_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set flop_clock [[$driver getInst] findITerm CLK]
    if {$flop_clock eq "NULL"} {
        puts "lockup latch [$inst getName]: its driver [[$driver getInst] getName] is no flop, left as it is"
        continue
    }
    set gate [$inst findITerm GATE_N]
    if {$gate eq "NULL"} {
        set gate [$inst findITerm GATE]
    }
    $gate disconnect
    $gate connect [$flop_clock getNet]
    puts "lockup latch [$inst getName] on [[$flop_clock getNet] getName]"
}

# BALANCE
# Delay cells go in front of the early parts of the trees: first whole taps, then the roots of
# the four short domains, then single early leaves. Arrivals are the late rising ones at the slow
# corner on placement parasitics.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Each cell's step is about its delay at the slow corner with a light load and a slow input.
# The smallest is a clkbuf_2: a clkbuf_1 at the clk_rxa root drove two roots 400 um apart at
# 81.97 fF against its 81.49 at ss (sign-off of commit 74d5cf6).
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 1.0 sky130_fd_sc_hd__clkdlybuf4s25_1 0.7 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.5 sky130_fd_sc_hd__clkbuf_2 0.25}

proc clock_nets_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {__(clkbuf|clkdlybuf4s|buf)_?} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output X
            } elseif {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            }
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm $output] getNet]
            }
        }
    }
    return $found
}

proc clock_sinks_below {net} {
    set sinks {}
    foreach tree_net [clock_nets_below $net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match *diode* $master] || [[$inst getMaster] isBlock]} continue
            if {([regexp {__(clkbuf|clkdlybuf4s|buf)_?} $master] && $pin eq "A")
                || ([string match *dlclkp* $master] && $pin eq "CLK")} continue
            lappend sinks "[$inst getName]/$pin"
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : "none"}]
}

# One round of balancing: in front of each target's input pins goes the largest delay cell
# whose step is not more than what its sinks still miss against the target arrival. Each cell
# drives one buffer input or a few register clock pins, the light load that its step was taken
# at. (At 80% of the miss, the first run of the current RTL left tap means 0.26 ns apart and
# leaves up to 0.31 ns early.) The cells are legalized before the next round measures again.
# Each target is {instance pins sinks arrival ?location?}, and the cells stand at the location
# in database units, or else at the instance.
set delay_index 0
proc balance_round {targets} {
    global delay_cells delay_index
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach target $targets {
        lassign $target inst pin_names sinks arrival location
        set missing [expr {$arrival - [mean_arrival $sinks]}]
        set chosen ""
        foreach {cell cell_delay} $delay_cells {
            if {$missing >= $cell_delay} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} continue
        if {$location eq ""} {
            set location [$inst getLocation]
        }
        lassign $location x y
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $pin_names 0]]]]
        insert_buffer -net $net -load_pins $pin_names -buffer_cell $chosen \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_delay_$delay_index -net_name clock_delay_${delay_index}_net
        incr delay_index
        incr added
    }
    if {$added} {
        detailed_placement
        estimate_parasitics -placement
    }
    return $added
}

proc balance {label targets} {
    set total 0
    for {set round 1} {$round <= 6} {incr round} {
        set added [balance_round $targets]
        incr total $added
        if {!$added} break
    }
    puts "$label: $total delay cells in [expr {$round - 1}] rounds"
}

# LEAF CUTS
# The builder's clusters were asked for 100 um, but leaves of gated and short-domain nets came
# out up to 1.1 mm wide. Every leaf of the five domains that is wider or taller than 200 um is
# cut by location to parts of at most 100 um (flow/leaf_cut.tcl) before the balancing measures
# them. (Cut at 100 um, 288 leaves took 638 drivers added or moved, most of them leaves of 20
# registers 100 to 150 um long, on the placed database of commit 74d5cf6's flow.)
source flow/leaf_cut.tcl
set cut_drivers 0
foreach port {clk_core clk_rxa clk_rxb clk_pix pclk} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        lassign [cut_leaf $net 200 100] instances nets
        incr cut_drivers [llength $instances]
    }
}
puts "leaf cuts: $cut_drivers drivers added or moved"

detailed_placement
estimate_parasitics -placement
set targets {}
set latest 0
foreach net [concat $tap_nets $gate_tap_nets] {
    set sinks [clock_sinks_below $net]
    set latest [expr {max($latest, [mean_arrival $sinks])}]
    set tap [[$net getFirstOutput] getInst]
    lappend targets [list $tap [list [$tap getName]/A] $sinks]
}
set tap_targets {}
foreach target $targets {
    lappend tap_targets [list {*}$target $latest]
}
balance [format "taps towards the latest tap mean of %.3f ns" $latest] $tap_targets
foreach target $tap_targets {
    lassign $target tap pins sinks
    puts [format "%s: mean %.3f ns over %d sinks" [$tap getName] [mean_arrival $sinks] [llength $sinks]]
}

# Leaves: a net that clocks registers or an SRAM directly. The latest leaf sets the window: every leaf
# that misses 0.3 ns before it by at least the smallest step gets delay cells, so at most
# about 0.55 ns is left between the earliest and the latest leaf at ss. A leaf buffer that
# drives only registers takes the cell at its input; registers on a net that also drives
# buffers or gates take cells of their own, so that the subtree keeps its time. (The first
# tree of the current RTL aimed the leaves at 0.1 ns before the clk_core mean, which left the
# late leaves of the largest tap region 0.4 ns after that mean: skew 1.00 ns at ss. Aimed at
# 0.25 ns before the 99th percentile, the 1% above it and two registers beside subtrees left
# 1.13 ns. Without the SRAM leaf copies, which then missed the cells of the leaves that they copy,
# an SRAM clock pin was the earliest sink, 0.24 ns before the window.)
set leaf_targets {}
set leaf_means {}
# Only clk_core's leaves: the four short trees are within 0.3 ns already and get their delay at
# the root. (With their leaves in the window as well, their skew at ss rose by 0.1 to 0.2 ns.)
set tree_nets [clock_nets_below $core_port_net]
foreach out $tree_nets {
    set driver [$out getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {__(clkbuf_|clkdlybuf4s)} [[$inst getMaster] getName]]} continue
    set registers {}
    set drives_tree 0
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [[$iterm getInst] getMaster]
        if {[string match *diode* [$load getName]]} continue
        if {[regexp {__(clkbuf|clkdlybuf4s|buf_|s?dlclkp)} [$load getName]]} {
            set drives_tree 1
            continue
        }
        lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![llength $registers]} continue
    set mean [mean_arrival $registers]
    if {$mean eq "none"} continue
    lappend leaf_means $mean
    if {!$drives_tree} {
        lappend leaf_targets [list $inst [list [$inst getName]/A] $registers]
        continue
    }
    # Registers beside a subtree: each gets a cell of its own, standing at the register, so
    # that the cell drives no long wire. (One cell at the buffer for two registers 705 um apart
    # drove 0.15 pF at 2.3 ns of slew, in the first run of this procedure.)
    if {[llength $registers] > 4} {
        puts "leaf [$inst getName]: [llength $registers] registers beside a subtree, left as they are"
        continue
    }
    foreach name $registers {
        set register [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        lappend leaf_targets [list $inst [list $name] [list $name] [$register getLocation]]
    }
}
set leaf_means [lsort -real $leaf_means]
set late_leaf [lindex $leaf_means end]
puts [format "leaf means: %d leaves, earliest %.3f, median %.3f, latest %.3f ns" \
    [llength $leaf_means] [lindex $leaf_means 0] [lindex $leaf_means [expr {[llength $leaf_means] / 2}]] $late_leaf]
set leaf_arrival [expr {$late_leaf - 0.3}]
set window_targets {}
foreach target $leaf_targets {
    lassign $target inst pins sinks location
    lappend window_targets [list $inst $pins $sinks $leaf_arrival $location]
}
balance [format "%d leaves towards %.3f ns" [llength $window_targets] $leaf_arrival] $window_targets

# Short domains, last, towards the mean that clk_core has after its leaves.
set core_mean [mean_arrival [clock_sinks_below $core_port_net]]
set root_targets {}
foreach port {clk_rxa clk_rxb clk_pix pclk} {
    set port_net [[$block findBTerm $port] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        lappend roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set root_inst [$iterm getInst]
    }
    lappend root_targets [list $root_inst $roots [clock_sinks_below $port_net] $core_mean]
}
balance [format "short domains towards clk_core's mean of %.3f ns" $core_mean] $root_targets

# PORT REGISTERS OF THE SHORT DOMAINS
# Sign-off holds each clock's port registers within 0.5 ns of their mean at every corner (3% of
# the period or 0.5 ns, with macros). On the layout of commit 74d5cf6 one clk_pix port
# register, u_cam3.u_pixel_writer.pixel_q[0], sat 0.81 ns before the mean of 156 at ss. The
# leaves that clock a domain's port registers are balanced towards 0.2 ns before the latest of
# them, by the same rounds as the clk_core leaves.
proc port_register_clock_pins {patterns} {
    set block [ord::get_db_block]
    set pins {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
            dict set pins [$inst getName]/CLK [$inst findITerm CLK]
        }
    }
    return $pins
}
foreach {port patterns} {clk_rxa {rxa_*} clk_rxb {rxb_*} clk_pix {cam0_* cam1_* cam2_* cam3_*} pclk {apb_*}} {
    set leaves {}
    dict for {name iterm} [port_register_clock_pins $patterns] {
        dict lappend leaves [[$iterm getNet] getName] $name
    }
    set latest -1e30
    dict for {net_name names} $leaves {
        set mean [mean_arrival $names]
        if {$mean ne "none"} {
            set latest [expr {max($latest, $mean)}]
        }
    }
    set targets {}
    dict for {net_name names} $leaves {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
        set driver [[$net getFirstOutput] getInst]
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(clkbuf|clkdlybuf4s|buf_|s?dlclkp)} [[[$iterm getInst] getMaster] getName]]} {
                set feeds_tree 1
            }
        }
        if {!$feeds_tree && [regexp {__(clkbuf|clkdlybuf4s)} [[$driver getMaster] getName]]} {
            lappend targets [list $driver [list [$driver getName]/A] $names [expr {$latest - 0.2}]]
            continue
        }
        foreach name $names {
            set register [$block findInst [string range $name 0 end-4]]
            lappend targets [list $driver [list $name] [list $name] [expr {$latest - 0.2}] [$register getLocation]]
        }
    }
    balance [format "%s: %d port registers on %d leaves towards %.3f ns" $port \
        [llength [concat {*}[dict values $leaves]]] [dict size $leaves] [expr {$latest - 0.2}]] $targets
}
foreach port {clk_rxa clk_rxb clk_pix pclk} {
    puts [format "%s: mean %.3f ns" $port [mean_arrival [clock_sinks_below [[$block findBTerm $port] getNet]]]]
}

puts [format "clk_core: mean %.3f ns" [mean_arrival [clock_sinks_below $core_port_net]]]
foreach target $tap_targets {
    lassign $target tap pins sinks
    puts [format "%s: mean %.3f ns after the leaves" [$tap getName] [mean_arrival $sinks]]
}
detailed_placement
save_stage $stage_dir/tree_only.odb

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the registers once the tree stands.
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_latency -digits 3 > $stage_dir/latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ELECTRICAL, SETUP AND HOLD REPAIR
# Hold at both corners, with margin for the routed wires. Slew and capacitance are repaired
# to 10% under their limits, since the estimates miss the routed wires (see the ECO stage).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_hold 0.15

detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

global_connect
save_stage $::env(STAGE_OUTPUT)
check_constraints
check_macros
check_supplies
