source flow/settings.tcl
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE GEOMETRY
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set x [expr {[[$points get $index] getX] / double($dbu)}]
    set y [expr {[[$points get $index] getY] / double($dbu)}]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
    }
}

# PIN SHAPES
# Vertical edges take met3 pins and horizontal edges met2 pins, each on a track and lying
# wholly inside the L.
set pin_length 1.0
set layers [dict create vertical {met3 0.30 0.34 0.68} horizontal {met2 0.14 0.23 0.46}]

# Ports of one group in the order given, with buses in bit order.
proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
                lappend matched [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
            lappend found [lindex $entry 2]
        }
    }
    return $found
}

# Spread the ports evenly along one edge between two points, on the layer of its direction.
# The inside argument is +1 or -1: the side of the edge that lies in the die.
set placed {}
proc place_edge {names direction fixed from to inside} {
    global layers pin_length placed
    lassign [dict get $layers $direction] layer width offset pitch
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    if {abs($step) < 2 * $pitch} {
        error "[llength $names] pins do not fit between $from and $to"
    }
    set center [expr {$fixed + $inside * $pin_length / 2.0}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        if {[lsearch -exact $placed $name] >= 0} {
            error "$name placed twice"
        }
        set along [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        if {$direction eq "vertical"} {
            place_pin -pin_name $name -layer $layer -location [list $center $along] -pin_size [list $pin_length $width]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $center] -pin_size [list $width $pin_length]
        }
        lappend placed $name
        set position [expr {$position + $step}]
    }
}

# RING A ON THE NOTCH WEST SIDE
# Transmit toward the inner corner, receive above it with its clock among the data.
set ring_a_receive [ports rxa_data* rxa_start rxa_end rxa_valid rxa_idle]
set half [expr {[llength $ring_a_receive] / 2}]
set ring_a [concat [ports txa_data* txa_start txa_end txa_valid txa_idle] \
                [lrange $ring_a_receive 0 [expr {$half - 1}]] clk_rxa [lrange $ring_a_receive $half end]]
place_edge $ring_a vertical $notch_x [expr {$notch_y + 20}] [expr {$die_height - 20}] -1

# RING B ON THE NOTCH SOUTH SIDE
set ring_b_receive [ports rxb_data* rxb_start rxb_end rxb_valid rxb_idle]
set ring_b [concat [ports txb_data* txb_start txb_end txb_valid txb_idle] \
                [lrange $ring_b_receive 0 [expr {$half - 1}]] clk_rxb [lrange $ring_b_receive $half end]]
place_edge $ring_b horizontal $notch_y [expr {$notch_x + 20}] [expr {$die_width - 20}] -1

# CORE CLOCK ON THE NORTH EDGE AT THE NOTCH CORNER
place_edge clk_core horizontal $die_height [expr {$notch_x - 30}] [expr {$notch_x - 10}] -1

# CAMERAS ON THE WEST EDGE, NORTH TO SOUTH
set cameras {}
foreach camera {cam0 cam1 cam2 cam3} {
    lappend cameras [ports ${camera}_pixel* ${camera}_valid ${camera}_frame_start ${camera}_frame_end \
                         ${camera}_line_start ${camera}_line_end ${camera}_channel*]
}
set west [concat [lindex $cameras 0] [lindex $cameras 1] clk_pix [lindex $cameras 2] [lindex $cameras 3]]
place_edge $west vertical 0 [expr {$die_height - 20}] 20 1

# SOUTH EDGE, WEST TO EAST
# APB, resets and scan at the west end, then egress up to the descriptor SRAM. Egress pins
# under the SRAM drew their wires round it into the edge channel below it, where its own
# read-data registers stand: 1,717 global-route overflows, most of them in that channel.
set apb [ports apb_addr* apb_sel apb_enable apb_write apb_wdata* apb_rdata* apb_ready apb_slverr]
set apb_half [expr {[llength $apb] / 2}]
set control [concat [lrange $apb 0 [expr {$apb_half - 1}]] pclk [lrange $apb $apb_half end] \
                 [ports rst_* scan_in* scan_en test_mode scan_out*]]
place_edge $control horizontal 0 20 [expr {0.2 * $die_width}] 1
set descriptor_west $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_descriptors* [$inst getName]]} {
        set descriptor_west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
if {$descriptor_west == $die_width} {
    error "descriptor SRAM not found"
}
set egress [ports eg0_data* eg0_start eg0_end eg0_valid eg0_ready eg1_data* eg1_start eg1_end eg1_valid eg1_ready]
place_edge $egress horizontal 0 [expr {0.2 * $die_width + 20}] [expr {$descriptor_west - $macro_halo - 20}] 1

# EVERY SIGNAL PORT PLACED
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no side"
    }
}
puts "Pins: [llength $placed] placed"

save_stage $::env(STAGE_OUTPUT)
