name,figure,value
aswan_rohcd,bench_cycles,76288
aswan_rohcd,bench_hit_cycles_per_packet,8
aswan_rohcd,bench_hit_latency_cycles,10
aswan_rohcd,bench_workload_end_ns,635782
aswan_rohcd,bench_workload_start_ns,2381.4
aswan_rohcd,cell_area_um2,1.6665e+06
aswan_rohcd,core_area_um2,4.85453e+06
aswan_rohcd,die_area_um2,5.0205e+06
aswan_rohcd,excepted_endpoints,1084
aswan_rohcd,exceptions,21
aswan_rohcd,hold_slack_ns,0.043361
aswan_rohcd,max_delays_ns,8.333
aswan_rohcd,period_ns,8.333
aswan_rohcd,power_mw,124.366
aswan_rohcd,setup_slack_ns,0.109476
aswan_rohcd,synth_cells,79456
aswan_rohcd,timed_endpoints,88050
aswan_rohcd,wire_length_um,7.15478e+06
