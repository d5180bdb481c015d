# Usage: CHECK_ODB=build/flow/place/ring_switch.odb openroad -exit -no_init scripts/check_floorplan.tcl

set odb $::env(CHECK_ODB)
if {![file exists $odb]} {
    puts "check_floorplan: $odb is missing"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Runs one check: its body returns a list of faults, and an error counts as a fault too.
proc check {name body} {
    global passed failed
    if {[catch {uplevel 1 $body} faults]} {
        set faults [list "could not run: $faults"]
    }
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name"
        foreach fault [lrange $faults 0 19] {
            puts "  $fault"
        }
        if {[llength $faults] > 20} {
            puts "  and [expr {[llength $faults] - 20}] more"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}

proc setting {file pattern} {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp -line $pattern $text -> value]} {
        error "$file sets no $pattern"
    }
    return $value
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc corner_of {polygon box} {
    set points [$polygon getPoints]
    set inside {}
    set corners {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners "[$point getX],[$point getY]"
        if {[$point getX] > [$box xMin] && [$point getX] < [$box xMax]
                && [$point getY] > [$box yMin] && [$point getY] < [$box yMax]} {
            lappend inside [list [$point getX] [$point getY]]
        }
    }
    set corners [lsort -unique $corners]
    if {[llength $corners] != 6 || [llength $inside] != 1} {
        error "outline is not an L ([llength $corners] corners)"
    }
    return [lindex $inside 0]
}
lassign [corner_of [$block getDieAreaPolygon] $die] notch_x notch_y
# The core polygon follows the rows once taps have cut them, so its inner corner is taken
# from the die's and the margins.
set core_notch_x [expr {$notch_x - ([$core xMin] - [$die xMin])}]
set core_notch_y [expr {$notch_y - ([$core yMin] - [$die yMin])}]
set notch_x [um $notch_x]
set notch_y [um $notch_y]

check "outline: L of 1.4 by 1 with the notch at the north-east" {
    set faults {}
    set aspect [expr {$die_width / $die_height}]
    set notch_width [expr {($die_width - $notch_x) / $die_width}]
    set notch_height [expr {($die_height - $notch_y) / $die_height}]
    if {abs($aspect - 1.4) > 0.005} { lappend faults [format "aspect %.3f" $aspect] }
    if {abs($notch_width - 0.40) > 0.005} { lappend faults [format "notch width %.3f of the box" $notch_width] }
    if {abs($notch_height - 0.45) > 0.005} { lappend faults [format "notch height %.3f of the box" $notch_height] }
    set faults
}

# UTILIZATION
# Cells, taps and macros over the L core. The floorplan takes the RTL-freeze box, which it sets
# at 46% of the frozen RTL's cells, and placement may add scan, buffers and repair on top, up to
# the limit below.
set outline_width [setting flow/floorplan.tcl {^set outline_width ([0-9.]+)}]
set outline_height [setting flow/floorplan.tcl {^set outline_height ([0-9.]+)}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $core_notch_x}]] * [um [expr {[$core yMax] - $core_notch_y}]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization on the L: %.1f%% (core %.0f um2, cells, taps and macros %.0f um2)" \
          [expr {100 * $utilization}] $core_area $cell_area]
check "utilization: the RTL-freeze box of 3,278.88 by 2,341.92 um, 45% to 60% through placement" {
    set faults {}
    if {$outline_width != 3278.88 || $outline_height != 2341.92} {
        lappend faults "flow sets a box of $outline_width by $outline_height"
    }
    if {$die_width > $outline_width + 1e-6 || $die_height > $outline_height + 1e-6} {
        lappend faults [format "die %.2f by %.2f um" $die_width $die_height]
    }
    if {$utilization < 0.45 || $utilization > 0.60} { lappend faults [format "%.1f%%" [expr {100 * $utilization}]] }
    set faults
}

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Taps and end caps may stand in a halo, since rows end at the macro edge.
proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { return 1 }
    }
    return 0
}

check "keep-outs: nothing in the notch, halos clear, inner corner free of macros" {
    set faults {}
    set halo 5.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $notch_x && [um [$box yMax]] > $notch_y} {
            lappend faults "[$inst getName] in the notch"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[um [$sbox xMax]] > $notch_x && [um [$sbox yMax]] > $notch_y} {
                    lappend faults "[$net getName] grid shape in the notch"
                }
            }
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y
                && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $blocked} { lappend faults "no $layer routing blockage over the notch" }
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [expr {[um [$box xMin]] - $halo}]
        set y0 [expr {[um [$box yMin]] - $halo}]
        set x1 [expr {[um [$box xMax]] + $halo}]
        set y1 [expr {[um [$box yMax]] + $halo}]
        foreach inst [$block getInsts] {
            if {$inst eq $macro || [[$inst getMaster] isBlock] || ![has_signal_pins [$inst getMaster]]} continue
            set cell [$inst getBBox]
            if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
                lappend faults "[$inst getName] inside the halo of [$macro getName]"
            }
        }
        set dx [expr {max(0, max($x0 - [um $core_notch_x], [um $core_notch_x] - $x1))}]
        set dy [expr {max(0, max($y0 - [um $core_notch_y], [um $core_notch_y] - $y1))}]
        if {hypot($dx, $dy) < 150} {
            lappend faults "[$macro getName] within 150 um of the inner corner"
        }
    }
    set faults
}

# MACROS
check "macros: rows, orientation, 40 um channels on every face, top edges on the 6.9 um grid" {
    set faults {}
    set expected {
        *u_data_a_low* MX *u_data_a_high* MX *u_data_b_low* MX *u_data_b_high* MX
        *u_descriptors* MX *u_stream_table* R0 *u_bucket_tokens* R0 *u_bucket_stamps* R0
    }
    set found [dict create]
    foreach macro $macros {
        set name [$macro getName]
        foreach {pattern orientation} $expected {
            if {[string match $pattern $name]} {
                dict set found $pattern $macro
                if {[$macro getOrient] ne $orientation} {
                    lappend faults "$name is [$macro getOrient], not $orientation"
                }
            }
        }
    }
    foreach {pattern orientation} $expected {
        if {![dict exists $found $pattern]} { lappend faults "no macro $pattern" }
    }
    if {![llength $faults]} {
        # arrangement: bank A south of bank B, low halves west, descriptors west of bank A by the
        # south edge, policer row along the north edge of the west arm
        set a_low [[dict get $found *u_data_a_low*] getBBox]
        set a_high [[dict get $found *u_data_a_high*] getBBox]
        set b_low [[dict get $found *u_data_b_low*] getBBox]
        set b_high [[dict get $found *u_data_b_high*] getBBox]
        set descriptors [[dict get $found *u_descriptors*] getBBox]
        if {[$a_low yMax] > [$b_low yMin] || [$a_high yMax] > [$b_high yMin]} { lappend faults "bank A is not south of bank B" }
        if {[$a_low xMax] > [$a_high xMin] || [$b_low xMax] > [$b_high xMin]} { lappend faults "low halves are not west of high halves" }
        if {[$a_high xMax] < $core_notch_x} { lappend faults "banks are not under the notch" }
        if {[$descriptors xMax] > [$a_low xMin] || [$descriptors yMin] > [$a_low yMax]} { lappend faults "descriptors not west of bank A" }
        foreach pattern {*u_stream_table* *u_bucket_tokens* *u_bucket_stamps*} {
            set box [[dict get $found $pattern] getBBox]
            if {[$box yMin] < $core_notch_y || [$box xMax] > $core_notch_x} { lappend faults "$pattern is not in the west arm's north row" }
        }
    }

    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        set top [um [$box yMax]]
        set off [expr {fmod($top - 0.8, 6.9)}]
        if {$off > 0.01 && $off < 6.89} { lappend faults [format "%s top edge %.2f is off the 6.9 um grid" $name $top] }
        set left [expr {[um [$box xMin]] - [um [$core xMin]]}]
        set bottom [expr {[um [$box yMin]] - [um [$core yMin]]}]
        set right [expr {[um [$core xMax]] - [um [$box xMax]]}]
        set top_gap [expr {[um [$core yMax]] - $top}]
        if {[$box xMax] <= $core_notch_x} { set right [expr {min($right, [um $core_notch_x] - [um [$box xMax]])}] }
        if {[$box yMax] <= $core_notch_y && [$box xMax] > $core_notch_x} { set top_gap [expr {[um $core_notch_y] - $top}] }
        foreach {face gap} [list west $left south $bottom east $right north $top_gap] {
            if {$gap < 40} { lappend faults [format "%s %s face %.1f um from the core edge" $name $face $gap] }
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            set gap_x [um [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
            set gap_y [um [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
            if {max($gap_x, $gap_y) < 40} {
                lappend faults [format "%s and %s %.1f um apart" $name [$other getName] [expr {max($gap_x, $gap_y)}]]
            }
        }
    }
    set faults
}

# PINS
# Each group on its side of the L, on met2 or met3, and nothing on met5.
check "pins: each interface on its side" {
    set faults {}
    set sides {
        {rxa_* txa_* clk_rxa} notch_west
        {rxb_* txb_* clk_rxb} notch_south
        {cam* clk_pix} west
        {eg* apb_* pclk rst_* scan_* test_mode} south
        {clk_core} north_corner
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        set side ""
        foreach {patterns candidate} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set side $candidate }
            }
        }
        if {$side eq ""} {
            lappend faults "$name has no side"
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend faults "$name has [llength $pins] pins"
            continue
        }
        set boxes [[lindex $pins 0] getBoxes]
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        switch $side {
            notch_west { set ok [expr {$x1 == $notch_x && $y0 >= $notch_y && $layer eq "met3"}] }
            notch_south { set ok [expr {$y1 == $notch_y && $x0 >= $notch_x && $layer eq "met2"}] }
            west { set ok [expr {$x0 == 0 && $layer eq "met3"}] }
            south { set ok [expr {$y0 == 0 && $layer eq "met2"}] }
            north_corner { set ok [expr {$y1 == $die_height && $x1 <= $notch_x && $notch_x - $x1 < 100 && $layer eq "met2"}] }
        }
        if {!$ok} {
            lappend faults [format "%s at (%.2f, %.2f) on %s is not on the %s side" $name $x0 $y0 $layer $side]
        }
    }
    set faults
}

# ROUTING LAYERS
check "routing layers: signals met1 to met4, grid without met5" {
    set faults {}
    set signal [setting flow/settings.tcl {^set signal_layers (\S+)}]
    set clock [setting flow/settings.tcl {^set clock_layers (\S+)}]
    if {$signal ne "met1-met4"} { lappend faults "signal layers $signal" }
    if {![string match *-met4 $clock] && ![string match *-met3 $clock]} { lappend faults "clock layers $clock" }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    if {[[$via getTopLayer] getName] eq "met5"} {
                        lappend faults "[$net getName] via reaches met5"
                    }
                } elseif {[[$sbox getTechLayer] getName] eq "met5"} {
                    lappend faults "[$net getName] grid shape on met5"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "met5"} { lappend faults "[$bterm getName] pin on met5" }
            }
        }
    }
    lsort -unique $faults
}

# SCAN CHAINS
# Each chain is traced from scan_in through buffers, scan flops (SCD to Q) and lockup latches
# (D to Q) to scan_out.
proc is_buffer {master} {
    return [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master]
}

# The scan pins (SCD, or D of a lockup latch) and scan_out ports that a net reaches through
# buffers alone.
proc scan_sinks {start} {
    set sinks {}
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *__dlxt* $master])} {
                lappend sinks $iterm
            } elseif {$pin eq "A" && [is_buffer $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $sinks
}

proc clock_port {inst} {
    set net "NULL"
    foreach pin {CLK GATE_N GATE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            set net [[$inst findITerm $pin] getNet]
            break
        }
    }
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    if {[$driver findITerm $pin] ne "NULL"} {
                        set next [[$driver findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    error "clock of [$inst getName] does not reach a port"
}

check "scan: 8 chains balanced within one flop, lockups at domain changes, no chain ends on a first stage" {
    set faults {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
    }
    set lengths {}
    set seen [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend faults "scan_in\[$chain\] missing or open"
            continue
        }
        set net [$port getNet]
        set length 0
        set last_flop ""
        set last_domain ""
        set latched 0
        set ended 0
        for {set step 0} {$step < 100000} {incr step} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                lappend faults "chain $chain forks or stops at net [$net getName] ([llength $sinks] scan loads)"
                break
            }
            set sink [lindex $sinks 0]
            if {[string match scan_out* [$sink getName]]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                } else {
                    lappend faults "chain $chain ends on [$sink getName]"
                }
                break
            }
            set inst [$sink getInst]
            set pin [[$sink getMTerm] getName]
            if {$pin eq "SCD"} {
                if {[dict exists $seen $inst]} {
                    lappend faults "[$inst getName] is in two chains"
                    break
                }
                dict set seen $inst 1
                set domain [clock_port $inst]
                if {$last_domain ne "" && $domain ne $last_domain && !$latched} {
                    lappend faults "chain $chain goes from $last_domain to $domain without a lockup latch at [$inst getName]"
                }
                set last_domain $domain
                set last_flop $inst
                set latched 0
                incr length
            } else {
                if {$last_domain ne "" && [clock_port $inst] ne $last_domain} {
                    lappend faults "lockup [$inst getName] is not on the launching clock"
                }
                set latched 1
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $chain is open after [$inst getName]"
                break
            }
        }
        if {!$ended} {
            lappend faults "chain $chain does not reach scan_out\[$chain\]"
        }
        lappend lengths $length

        # a first stage takes D straight from a flop of another clock
        if {$last_flop ne ""} {
            set d_net [[$last_flop findITerm D] getNet]
            if {$d_net ne "NULL"} {
                foreach iterm [$d_net getITerms] {
                    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"
                            && [clock_port [$iterm getInst]] ne [clock_port $last_flop]} {
                        lappend faults "chain $chain ends on synchronizer first stage [$last_flop getName]"
                    }
                }
            }
        }
    }
    puts "scan chain lengths: $lengths of $scan_flops scan flops"
    if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend faults "chains are not balanced: $lengths"
    }
    if {[dict size $seen] != $scan_flops} {
        lappend faults "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain"
    }
    set faults
}

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
