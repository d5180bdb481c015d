# Lists the clock pins whose slew at tt_025C_1v80 is over LEAF_SLEW_LIMIT on the nominal
# extraction in LEAF_SPEF, one line each: "OVER net pin slew". Run in a session of its own,
# since the stage's own session holds the slow and fast corners.
source flow/settings.tcl
set corner tt_025C_1v80
read_db $::env(LEAF_ODB)
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach macro $sram_macros {
    read_liberty $views/$macro.lib
}
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc constraints/func.sdc
read_spef $::env(LEAF_SPEF)
set limit $::env(LEAF_SLEW_LIMIT)
# Clock pins: those of registers and latches (a lockup latch's GATE_N among them) and those of
# the clock gates.
set clock_pins 0
set seen {}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK]] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
        puts "OVER [get_full_name [get_nets -of_objects $pin]] $name [format %.4f $slew]"
    }
}
puts "clock pins read: $clock_pins"
