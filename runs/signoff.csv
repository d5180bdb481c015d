name,figure,value
ring_switch,bench_cycles,38600
ring_switch,bench_ring_throughput_permille,996
ring_switch,bench_through_latency_cycles,10
ring_switch,cell_area_um2,1.24093e+06
ring_switch,core_area_um2,7.56057e+06
ring_switch,die_area_um2,7.67887e+06
ring_switch,excepted_endpoints,8282
ring_switch,exceptions,10
ring_switch,hold_slack_ns,0.053779
ring_switch,max_delays_ns,12.4
ring_switch,period_ns,12.5
ring_switch,power_mw,172.32
ring_switch,setup_slack_ns,0.061277
ring_switch,synth_cells,85277
ring_switch,timed_endpoints,86639
ring_switch,wire_length_um,6.97016e+06
