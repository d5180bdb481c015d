# Lists every leaf of the five clock trees with its late rising arrivals at ss_100C_1v60 on the
# max-RC extraction in TRIM_SPEF, one line each:
# "LEAF clock net driver parent_net sinks earliest latest", then "SINKS clock count mean".
# Run in a session of its own, since the stage's own session holds the slow and fast corners.
source flow/settings.tcl
set corner ss_100C_1v60
read_db $::env(TRIM_ODB)
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach macro $sram_macros {
    read_liberty $views/$macro.lib
}
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc constraints/func.sdc
read_spef $::env(TRIM_SPEF)

foreach clock {clk_core clk_rxa clk_rxb clk_pix pclk} {
    set leaves [dict create]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival"
        }
        set total [expr {$total + $arrival}]
        incr count
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $leaves $net]} {
            lassign [dict get $leaves $net] sinks earliest latest
            dict set leaves $net [list [incr sinks] [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
        } else {
            dict set leaves $net [list 1 $arrival $arrival]
        }
    }

    # LEAVES
    dict for {net arrivals} $leaves {
        set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
        set parent -
        if {$driver ne ""} {
            set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
            if {[llength $inputs] == 1} {
                set parent [get_full_name [get_nets -of_objects $inputs]]
            }
            set driver [get_full_name [get_cells -of_objects $driver]]
        } else {
            set driver -
        }
        lassign $arrivals sinks earliest latest
        puts [format "LEAF %s %s %s %s %d %.4f %.4f" $clock $net $driver $parent $sinks $earliest $latest]
    }
    puts [format "SINKS %s %d %.4f" $clock $count [expr {$total / $count}]]
}
