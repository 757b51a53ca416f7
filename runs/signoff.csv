name,figure,value
tywyn_bank,bench_acquire_hit_cycles,5
tywyn_bank,bench_bank_throughput,0.956
tywyn_bank,bench_cycles,7476
tywyn_bank,bench_link_out_beats_per_cycle,1
tywyn_bank,bench_link_share_max,0.125
tywyn_bank,bench_link_share_min,0.125
tywyn_bank,bench_read_hit_cycles,6
tywyn_bank,bench_refusal_cycles,6
tywyn_bank,bench_release_grant_cycles,6
tywyn_bank,bench_workload_end_ns,5266.6
tywyn_bank,bench_workload_start_ns,1862.6
tywyn_bank,bench_write_hit_cycles,6
tywyn_bank,cell_area_um2,4581.88
tywyn_bank,core_area_um2,22303.4
tywyn_bank,die_area_um2,22627.2
tywyn_bank,excepted_endpoints,0
tywyn_bank,exceptions,6
tywyn_bank,hold_slack_ns,0.009219
tywyn_bank,period_ns,0.851
tywyn_bank,power_mw,49.4212
tywyn_bank,setup_slack_ns,-0.124745
tywyn_bank,synth_cells,23514
tywyn_bank,timed_endpoints,34362
tywyn_bank,wire_length_um,416320
tywyn_l1,bench_acquire_hit_cycles,5
tywyn_l1,bench_bank_throughput,0.956
tywyn_l1,bench_cycles,7476
tywyn_l1,bench_link_out_beats_per_cycle,1
tywyn_l1,bench_link_share_max,0.125
tywyn_l1,bench_link_share_min,0.125
tywyn_l1,bench_read_hit_cycles,6
tywyn_l1,bench_refusal_cycles,6
tywyn_l1,bench_release_grant_cycles,6
tywyn_l1,bench_workload_end_ns,5266.6
tywyn_l1,bench_workload_start_ns,1862.6
tywyn_l1,bench_write_hit_cycles,6
tywyn_l1,cell_area_um2,15639.4
tywyn_l1,core_area_um2,314716
tywyn_l1,die_area_um2,315917
tywyn_l1,excepted_endpoints,607
tywyn_l1,exceptions,17
tywyn_l1,hold_slack_ns,-0.014678
tywyn_l1,max_delays_ns,20.755
tywyn_l1,period_ns,0.851
tywyn_l1,power_mw,456.914
tywyn_l1,setup_slack_ns,-0.199598
tywyn_l1,synth_cells,51893
tywyn_l1,timed_endpoints,94906
tywyn_l1,wire_length_um,2.68852e+06
