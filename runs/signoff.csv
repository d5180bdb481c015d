name,figure,value
ring_switch,bench_cycles,38600
ring_switch,bench_ring_throughput_permille,996
ring_switch,bench_through_latency_cycles,10
