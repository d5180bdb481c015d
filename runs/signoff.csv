name,figure,value
ring_switch,bench_cycles,38600
ring_switch,bench_ring_throughput_permille,996
ring_switch,bench_through_latency_cycles,10
ring_switch,cell_area_um2,1.21727e+06
ring_switch,core_area_um2,7.56057e+06
ring_switch,die_area_um2,7.67887e+06
ring_switch,excepted_endpoints,8298
ring_switch,exceptions,10
ring_switch,hold_slack_ns,0.010271
ring_switch,max_delays_ns,12.4
ring_switch,period_ns,12.5
ring_switch,power_mw,170.815
ring_switch,setup_slack_ns,0.115925
ring_switch,synth_cells,85456
ring_switch,timed_endpoints,86637
ring_switch,wire_length_um,6.37521e+06
