source flow/settings.tcl
source flow/checks.tcl
load_stage $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE GEOMETRY
# The bounding box of the L core and its inner corner.
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
lassign [notch_corner 1] inner_x inner_y
set inner_x [expr {$inner_x / double($dbu)}]
set inner_y [expr {$inner_y / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SPACING
# Channels stay above 40 um on every face, since each SRAM has pins on all four. 60 um
# between macros leaves room for two pin fields facing each other.
set edge_channel 50.0
set macro_channel 60.0
set policer_west_channel 100.0

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM's top pins line up with the
# router's tiles; other offsets overflowed.
proc top_on_grid {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    return [expr {$steps * 6.9 + 0.8}]
}

proc snap_x {x} {
    global core_left site_width
    return [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
}

proc place {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

set data_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
set data_a_low [find_macro $data_master *u_data_a_low*]
set data_a_high [find_macro $data_master *u_data_a_high*]
set data_b_low [find_macro $data_master *u_data_b_low*]
set data_b_high [find_macro $data_master *u_data_b_high*]
set descriptors [find_macro $table_master *u_descriptors*]
set stream_table [find_macro $table_master *u_stream_table*]
set bucket_tokens [find_macro $table_master *u_bucket_tokens*]
set bucket_stamps [find_macro $table_master *u_bucket_stamps*]

# REORDER DATA BANKS
# Two rows of two at the east end of the long leg, bank A south and bank B north, each bank's
# halves side by side. Mirrored about x, the write port (din0, west-face addr0) faces north
# and west toward the rings and the read data (dout1) faces south toward the egress logic.
lassign [macro_size $data_a_low] data_width data_height
set high_x [snap_x [expr {$core_right - $edge_channel - $data_width}]]
set low_x [snap_x [expr {$high_x - $macro_channel - $data_width}]]
set bank_a_top [top_on_grid [expr {$core_bottom + $edge_channel + $data_height}] up]
set bank_b_top [top_on_grid [expr {$bank_a_top + $macro_channel + $data_height}] up]
foreach {inst x top} [list $data_a_low $low_x $bank_a_top $data_a_high $high_x $bank_a_top \
                          $data_b_low $low_x $bank_b_top $data_b_high $high_x $bank_b_top] {
    place $inst $x [expr {$top - $data_height}] MX
}
if {$bank_b_top > $inner_y - $edge_channel} {
    error "bank B reaches [expr {$inner_y - $bank_b_top}] um under the notch"
}

# DESCRIPTORS
# West of bank A, mirrored like the banks so that the face toward the egress pins carries the
# fewest pins. It stands 200 um above the south edge: its read data leaves the south face,
# and in a 55 um edge channel the read-data registers and the cells beside them could reach
# their logic only across the macro (1,584 global-route overflows and 176 shorts over it).
set descriptor_channel 200.0
lassign [macro_size $descriptors] table_width table_height
set descriptor_x [snap_x [expr {$low_x - $macro_channel - $table_width}]]
set descriptor_top [top_on_grid [expr {$core_bottom + $descriptor_channel + $table_height}] up]
place $descriptors $descriptor_x [expr {$descriptor_top - $table_height}] MX

# POLICER
# A row along the north edge of the west arm, unmirrored so that the port-0 face with most
# pins looks down at the policer and the packetizers keep the west end.
set policer_top [top_on_grid [expr {$core_top - $edge_channel}] down]
set x [snap_x [expr {$core_left + $policer_west_channel}]]
foreach inst [list $stream_table $bucket_tokens $bucket_stamps] {
    place $inst $x [expr {$policer_top - $table_height}] R0
    set x [snap_x [expr {$x + $table_width + $macro_channel + $site_width}]]
}
set policer_east [expr {$x - $macro_channel - $site_width}]
if {$policer_east > $inner_x - $edge_channel} {
    error "the policer row ends [expr {$inner_x - $policer_east}] um from the notch"
}

# HALOS AND CHANNELS
# A hard halo keeps cells off the pin faces. Channels under 100 um between macros or to a
# core edge get soft blockages, so global placement does not fill them and choke the pin fields.
set halo $macro_halo
set channel_limit 100.0
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc blockage {x0 y0 x1 y1 soft} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

set soft_count 0
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] 0

    # channels to the core edges
    if {$x0 - $core_left < $channel_limit} { blockage $core_left $y0 $x0 $y1 1; incr soft_count }
    if {$y0 - $core_bottom < $channel_limit} { blockage $x0 $core_bottom $x1 $y0 1; incr soft_count }
    if {$core_right - $x1 < $channel_limit} { blockage $x1 $y0 $core_right $y1 1; incr soft_count }
    if {$core_top - $y1 < $channel_limit} { blockage $x0 $y1 $x1 $core_top 1; incr soft_count }

    # channels to the macro east and north of this one
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        set gap_x [expr {$u0 - $x1}]
        set gap_y [expr {$v0 - $y1}]
        if {$gap_x > 0 && $gap_x < $channel_limit && min($y1, $v1) > max($y0, $v0)} {
            blockage $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}] 1
            incr soft_count
        }
        if {$gap_y > 0 && $gap_y < $channel_limit && min($x1, $u1) > max($x0, $u0)} {
            blockage [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0 1
            incr soft_count
        }
    }
}
puts "Macros: [llength $boxes] placed, $soft_count channel blockages"

check_macros

save_stage $::env(STAGE_OUTPUT)
