# LEAF CUTS BY LOCATION
# A leaf net that is wider or taller than a trigger extent has its sinks cut in two across
# the longer side of their bounding box, at the median, until no part is wider or taller than a
# given extent. The part nearest the leaf's
# driver stays on it, and each other part gets a copy of the driver, driven from the same net
# and placed at the part's sink nearest its centre, so that every sink keeps the leaf's depth.
# Sign-off limits clock-pin slew to 150 ps at tt_025C_1v80, and the tree was built to about
# 120 ps on placement estimates with leaves of up to 100 um; on the routed layout of commit
# 74d5cf6 the leaves still over the limit spanned 360 to 1,100 um (entry gates of cameras far
# apart, port registers along the notch, a lockup latch moved to its flop's leaf).

# Sinks of a leaf: its input pins other than antenna diodes and the inputs of buffers and
# delay cells, each as {x y iterm} in database units. Clock gates count as sinks: their clock
# pins have the same slew limit, and a copy of the driver keeps their depth.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} continue
        if {[regexp {__(clkbuf|clkdlybuf4s|clkinv|buf_|inv_)} $master]} continue
        set box [$inst getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    return $sinks
}

proc cut_by_location {points extent} {
    set x_list [lsort -integer [lmap point $points {lindex $point 0}]]
    set y_list [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $x_list end] - [lindex $x_list 0]}]
    set height [expr {[lindex $y_list end] - [lindex $y_list 0]}]
    if {[llength $points] < 2 || max($width, $height) <= $extent} {
        return [list $points]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut_by_location [lrange $sorted 0 [expr {$half - 1}]] $extent] \
                   [cut_by_location [lrange $sorted $half end] $extent]]
}

proc sink_nearest_centre {points} {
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
        set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lrange $point 0 1]
        }
    }
    return $best
}

# Cuts one leaf that is wider or taller than trigger_um to parts of at most extent_um. Returns {instances nets}: the drivers that were
# added or moved (to legalize) and the nets whose pins changed (to route again).
proc cut_leaf {net trigger_um extent_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver_iterm [$net getFirstOutput]
    if {$driver_iterm eq "NULL"} {
        return {{} {}}
    }
    set driver [$driver_iterm getInst]
    set master [$driver getMaster]
    if {![regexp {__(clkbuf|clkdlybuf4s)} [$master getName]]} {
        return {{} {}}
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} {
        return {{} {}}
    }
    if {[llength [cut_by_location $sinks [expr {round($trigger_um * $dbu)}]]] < 2} {
        return {{} {}}
    }
    set parts [cut_by_location $sinks [expr {round($extent_um * $dbu)}]]
    if {[llength $parts] < 2} {
        return {{} {}}
    }
    # Does the driver also feed tree cells? Then it stays where it is and every part gets a copy.
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    set feeds_tree [expr {$loads > [llength $sinks]}]
    set input [[$driver findITerm A] getNet]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set keep -1
    if {!$feeds_tree} {
        set best 1e30
        set index 0
        foreach part $parts {
            lassign [sink_nearest_centre $part] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $best} {
                set best $distance
                set keep $index
            }
            incr index
        }
    }
    set instances {}
    set nets [list $net $input]
    set index 0
    foreach part $parts {
        lassign [sink_nearest_centre $part] x y
        if {$index == $keep} {
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lappend instances $driver
            incr index
            continue
        }
        set suffix 0
        while {[$block findInst [$driver getName]_cut$suffix] ne "NULL"
               || [$block findNet [$net getName]_cut$suffix] ne "NULL"} {
            incr suffix
        }
        set copy [odb::dbInst_create $block $master [$driver getName]_cut$suffix]
        set new_net [odb::dbNet_create $block [$net getName]_cut$suffix]
        $new_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $new_net
        foreach point $part {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $new_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend instances $copy
        lappend nets $new_net
        incr index
    }
    set extents {}
    foreach part $parts {
        set xs [lmap point $part {lindex $point 0}]
        set ys [lmap point $part {lindex $point 1}]
        lappend extents [format "%d:%.0fx%.0f" [llength $part] \
            [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
    }
    puts "leaf [$net getName]: [llength $sinks] sinks cut into [llength $parts] parts (sinks:um) $extents"
    return [list $instances $nets]
}
