name,figure,value
ring_switch,bench_cycles,38600
ring_switch,bench_ring_throughput_permille,996
ring_switch,bench_through_latency_cycles,10
ring_switch,cell_area_um2,1.2117e+06
ring_switch,core_area_um2,7.61286e+06
ring_switch,die_area_um2,7.73158e+06
ring_switch,excepted_endpoints,8278
ring_switch,exceptions,10
ring_switch,hold_slack_ns,0.027218
ring_switch,max_delays_ns,12.4
ring_switch,period_ns,12.5
ring_switch,power_mw,168.381
ring_switch,setup_slack_ns,0.180544
ring_switch,synth_cells,85114
ring_switch,timed_endpoints,86179
ring_switch,wire_length_um,6.44743e+06
