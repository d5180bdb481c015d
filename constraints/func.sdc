# CLOCKS
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_pix -period 13.468 [get_ports clk_pix]
create_clock -name pclk -period 20.0 [get_ports pclk]

# The ring PHY clocks are 80 MHz +/-100 ppm, so they are timed at the fast end.
create_clock -name clk_rxa -period 12.49875 [get_ports clk_rxa]
create_clock -name clk_rxb -period 12.49875 [get_ports clk_rxb]

set_clock_uncertainty -setup 0.375 [get_clocks {clk_core clk_rxa clk_rxb}]
set_clock_uncertainty -setup 0.404 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN CONTROLS
# The implementation flow sets scan_controls_free so that shift paths are timed and repaired
# in the same run. Sign-off holds both controls low in functional mode.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: reset synchronizers, clock gates and SRAM selects work normally
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/electrical.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set rxa [at_mean_arrival clk_rxa]
set rxb [at_mean_arrival clk_rxb]
set pix [at_mean_arrival clk_pix]
set apb [at_mean_arrival pclk]

# ring A
set_input_delay {*}$rxa -max 5.0 [get_ports rxa_*]
set_input_delay {*}$rxa -min 0.0 [get_ports rxa_*]
set_output_delay {*}$core -max 5.6 [get_ports txa_*]
set_output_delay {*}$core -min 0.0 [get_ports txa_*]

# ring B
set_input_delay {*}$rxb -max 5.0 [get_ports rxb_*]
set_input_delay {*}$rxb -min 0.0 [get_ports rxb_*]
set_output_delay {*}$core -max 5.6 [get_ports txb_*]
set_output_delay {*}$core -min 0.0 [get_ports txb_*]

# cameras
set_input_delay {*}$pix -max 6.7 [get_ports {cam0_* cam1_* cam2_* cam3_*}]
set_input_delay {*}$pix -min 0.0 [get_ports {cam0_* cam1_* cam2_* cam3_*}]

# egress
set egress_in [get_ports {eg0_ready eg1_ready}]
set egress_out [get_ports {eg0_data* eg0_start eg0_end eg0_valid eg1_data* eg1_start eg1_end eg1_valid}]
set_input_delay {*}$core -max 6.25 $egress_in
set_input_delay {*}$core -min 0.0 $egress_in
set_output_delay {*}$core -max 6.25 $egress_out
set_output_delay {*}$core -min 0.0 $egress_out

# APB
set apb_in [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 9.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan, 40% of the core period
set_input_delay {*}$core -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# In the flow the scan controls switch only between shift and capture, with the clocks
# stopped, so they get the whole core period to reach their thousands of pins. Both sign-off
# modes hold them by case analysis, so neither mode times them.
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    set_input_delay {*}$core -max 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
}

# RESETS
set resets [get_ports {rst_core_n rst_rxa_n rst_rxb_n rst_pix_n rst_apb_n}]
# Each reset is asserted asynchronously and released through its own reset_sync, so only a bound on the path applies.
set_max_delay 12.4 -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
set async_clocks {clk_core clk_rxa clk_rxb clk_pix pclk}
foreach launch $async_clocks {
    foreach capture $async_clocks {
        if {$launch eq $capture} continue
        # Crossings are synchronizers, Gray pointers or handshake-held data; the bound keeps each under the fastest period.
        set_max_delay 12.4 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # The two clocks are asynchronous, so no hold relation exists between them.
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
