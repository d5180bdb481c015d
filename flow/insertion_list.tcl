# Lists the five clock trees with late rising arrivals at ss_100C_1v60 on the max-RC extraction
# in TRIM_SPEF, for flow/insertion.tcl. One line per tree cell and per clock pin:
# "CELL clock inst master parent input_arrival output_arrival output_slew" and
# "PIN clock pin parent arrival", where parent is the instance that drives the cell's input or
# the pin's net, or PORT. Run in a session of its own, since the stage's session holds two corners.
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

set block [ord::get_db_block]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "$pin has no clock arrival"
    }
    return $value
}

# The walk follows each port's net through buffers, inverters, delay cells and clock gates, as
# the clock-tree check does.
foreach clock {clk_core clk_rxa clk_rxb clk_pix pclk} {
    set nets [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    set pins 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [$net getFirstOutput]
        set parent [expr {$driver eq "NULL" ? "PORT" : [[$driver getInst] getName]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] && $pin eq "A"} {
                set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
            } elseif {[string match *dlclkp* $master] && $pin eq "CLK"} {
                set output GCLK
            }
            if {$output ne ""} {
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set slew [get_property [get_pins $name/$output] slew_max]
                puts [format "CELL %s %s %s %s %.4f %.4f %.4f" $clock $name $master $parent \
                    [arrival $name/$pin] [arrival $name/$output] $slew]
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } else {
                set sta_pin [get_pins -quiet $name/$pin]
                if {$sta_pin ne "" && [dict exists $register_pins [get_full_name $sta_pin]]} {
                    puts [format "PIN %s %s %s %.4f" $clock $name/$pin $parent [arrival $name/$pin]]
                    incr pins
                }
            }
        }
    }
    if {!$pins} {
        error "$clock: no clock pins found below the port"
    }
}
