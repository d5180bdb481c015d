source flow/settings.tcl
source flow/checks.tcl
load_stage $::env(STAGE_INPUT)

# FANOUT
# scan_en, test_mode and the resets each reach thousands of pins. Without a fanout limit the
# slew repair buffers such a net as one long chain (26 ns on scan_en); with it, as a tree.
# The limit is the flow's own and stays out of the SDC.
set_max_fanout 24 [current_design]

# SCAN ENABLE
# scan_en is buffered on its own before placement, with every other net held. Left as one net
# of 22,230 pins, it was estimated again by the timing-driven repair inside global placement
# for each flop resized and each repeater added, which took most of the stage's hour.
set other_nets [get_nets *]
set_dont_touch $other_nets
unset_dont_touch [get_nets scan_en]
repair_design -pre_placement
unset_dont_touch $other_nets

# GLOBAL PLACEMENT
# Timing driven at half density: the cells take under a third of the free rows, so they are kept
# together rather than spread over the long leg. Routability driven as well: the first global
# route of the current RTL overflowed 1,306 times, up to ten tracks a tile, over the reorder
# logic north and west of the descriptor SRAM, where cells stood at only 40 to 60% of the rows
# but the data of five SRAMs crosses; the placer widens the cells of tiles whose estimated
# routing overflows.
global_placement -timing_driven -routability_driven -density 0.5

# SCAN CHAINS
source flow/scan_stitch.tcl

# The placement alone is kept beside the stage's database, since the steps below take minutes
# and the placement an hour.
write_db $::env(STAGE_DIR)/placed.odb

# SRAM READ-DATA BAND
# SRAM read data is registered at once, so each register that takes an SRAM output is moved
# next to its pin, just outside the macro's halo. The output then drives a short wire and one
# flop input, inside its Liberty load limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Point just outside the macro face nearest to the pin, the given distance beyond the halo.
proc beside_pin {iterm distance} {
    global macro_halo dbu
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

# Timing-driven placement may already have buffered a long read-data wire. Those buffers are
# taken out, since the register moves to the pin.
set band_registers 0
set band_buffers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set load_inst [$load getInst]
                if {[string match sky130_fd_sc_hd__buf_* [[$load_inst getMaster] getName]]} {
                    lappend band_buffers [$load_inst getName]
                    lappend nets [[$load_inst findITerm X] getNet]
                } else {
                    lappend loads $load
                }
            }
        }
        if {![llength $loads]} continue
        if {[llength $loads] > 1 || [[[lindex $loads 0] getInst] findITerm CLK] eq "NULL"} {
            error "[$macro getName]/[[$iterm getMTerm] getName] drives more than one register input"
        }
        set register [[lindex $loads 0] getInst]
        lassign [beside_pin $iterm 2.0] x y
        set width [[$register getMaster] getWidth]
        $register setLocation [expr {$x - $width / 2}] $y
        incr band_registers
    }
}
if {[llength $band_buffers]} {
    remove_buffers {*}$band_buffers
}
puts "SRAM read-data buffers removed: [llength $band_buffers]"
puts "SRAM read-data registers moved beside their pins: $band_registers"

# SRAM INPUT BUFFERS
# Every data, address, mask and select input gets a buffer of its own beside the pin, so that
# the long wire from the logic ends at a cell input and no SRAM pin sees a slow edge. Their
# output nets are kept from timing repair, which would remove the buffers as redundant; their
# input nets stay free for electrical repair.
set sram_inputs {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_master} continue
        lappend sram_inputs $iterm
    }
}
set index 0
foreach iterm $sram_inputs {
    lassign [beside_pin $iterm 3.0] x y
    insert_buffer -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -buffer_cell sky130_fd_sc_hd__buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_input_$index -net_name sram_input_${index}_net
    incr index
}
set_dont_touch [get_nets sram_input_*]
puts "SRAM input buffers: $index"

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
global_connect

# LEGALIZATION
# Port buffers start on their pins and repair buffers anywhere, so the cells are put on rows
# here and the database for the early sign-off run is legal.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

check_constraints
check_macros
check_supplies
save_stage $::env(STAGE_OUTPUT)
