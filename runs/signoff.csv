name,figure,value
tywyn_bank,bench_acquire_after_release_cycles,7
tywyn_bank,bench_acquire_ahead_cycles,6
tywyn_bank,bench_acquire_hit_cycles,5
tywyn_bank,bench_bank_throughput,0.985
tywyn_bank,bench_cycles,7476
tywyn_bank,bench_held_acquire_credit_cycles,5
tywyn_bank,bench_held_acquire_fill_cycles,5
tywyn_bank,bench_held_acquire_tag_buffer_cycles,6
tywyn_bank,bench_link_out_beats_per_cycle,1
tywyn_bank,bench_link_share_max,0.125
tywyn_bank,bench_link_share_min,0.125
tywyn_bank,bench_long_train_cycles,5
tywyn_bank,bench_read_hit_cycles,7
tywyn_bank,bench_refusal_bit_cleared,0
tywyn_bank,bench_refusal_bit_set,0
tywyn_bank,bench_refusal_cycles,6
tywyn_bank,bench_release_age_cycles,6
tywyn_bank,bench_release_grant_cycles,6
tywyn_bank,bench_release_train_cycles,5
tywyn_bank,bench_same_set_load_cycles,10
tywyn_bank,bench_same_set_store_cycles,7
tywyn_bank,bench_slot_release_cycles,6
tywyn_bank,bench_workload_end_ns,5264
tywyn_bank,bench_workload_start_ns,1860
tywyn_bank,bench_write_hit_cycles,6
tywyn_bank,cell_area_um2,5210.22
tywyn_bank,core_area_um2,22303.4
tywyn_bank,die_area_um2,22627.2
tywyn_bank,excepted_endpoints,0
tywyn_bank,exceptions,6
tywyn_bank,hold_slack_ns,0.010094
tywyn_bank,period_ns,0.851
tywyn_bank,power_mw,51.3522
tywyn_bank,setup_slack_ns,0.013664
tywyn_bank,synth_cells,27832
tywyn_bank,timed_endpoints,38475
tywyn_bank,wire_length_um,362429
tywyn_bank_b0,bench_acquire_after_release_cycles,5
tywyn_bank_b0,bench_acquire_ahead_cycles,6
tywyn_bank_b0,bench_acquire_hit_cycles,5
tywyn_bank_b0,bench_bank_throughput,0.985
tywyn_bank_b0,bench_cycles,7476
tywyn_bank_b0,bench_held_acquire_credit_cycles,5
tywyn_bank_b0,bench_held_acquire_fill_cycles,5
tywyn_bank_b0,bench_held_acquire_tag_buffer_cycles,6
tywyn_bank_b0,bench_link_out_beats_per_cycle,1
tywyn_bank_b0,bench_link_share_max,0.125
tywyn_bank_b0,bench_link_share_min,0.125
tywyn_bank_b0,bench_long_train_cycles,5
tywyn_bank_b0,bench_read_hit_cycles,7
tywyn_bank_b0,bench_refusal_bit_cleared,0
tywyn_bank_b0,bench_refusal_bit_set,0
tywyn_bank_b0,bench_refusal_cycles,6
tywyn_bank_b0,bench_release_age_cycles,6
tywyn_bank_b0,bench_release_grant_cycles,6
tywyn_bank_b0,bench_release_train_cycles,5
tywyn_bank_b0,bench_same_set_load_cycles,10
tywyn_bank_b0,bench_same_set_store_cycles,7
tywyn_bank_b0,bench_slot_release_cycles,6
tywyn_bank_b0,bench_workload_end_ns,5264
tywyn_bank_b0,bench_workload_start_ns,1860
tywyn_bank_b0,bench_write_hit_cycles,6
tywyn_bank_b0,cell_area_um2,5210.22
tywyn_bank_b0,core_area_um2,22303.4
tywyn_bank_b0,die_area_um2,22627.2
tywyn_bank_b0,excepted_endpoints,0
tywyn_bank_b0,exceptions,6
tywyn_bank_b0,hold_slack_ns,0.010094
tywyn_bank_b0,period_ns,0.851
tywyn_bank_b0,power_mw,51.3529
tywyn_bank_b0,setup_slack_ns,0.012912
tywyn_bank_b0,synth_cells,27812
tywyn_bank_b0,timed_endpoints,38475
tywyn_bank_b0,wire_length_um,362619
tywyn_l1,bench_acquire_after_release_cycles,7
tywyn_l1,bench_acquire_ahead_cycles,6
tywyn_l1,bench_acquire_hit_cycles,5
tywyn_l1,bench_bank_throughput,0.985
tywyn_l1,bench_cycles,7476
tywyn_l1,bench_held_acquire_credit_cycles,5
tywyn_l1,bench_held_acquire_fill_cycles,5
tywyn_l1,bench_held_acquire_tag_buffer_cycles,6
tywyn_l1,bench_link_out_beats_per_cycle,1
tywyn_l1,bench_link_share_max,0.125
tywyn_l1,bench_link_share_min,0.125
tywyn_l1,bench_long_train_cycles,5
tywyn_l1,bench_read_hit_cycles,7
tywyn_l1,bench_refusal_bit_cleared,0
tywyn_l1,bench_refusal_bit_set,0
tywyn_l1,bench_refusal_cycles,6
tywyn_l1,bench_release_age_cycles,6
tywyn_l1,bench_release_grant_cycles,6
tywyn_l1,bench_release_train_cycles,5
tywyn_l1,bench_same_set_load_cycles,10
tywyn_l1,bench_same_set_store_cycles,7
tywyn_l1,bench_slot_release_cycles,6
tywyn_l1,bench_workload_end_ns,5264
tywyn_l1,bench_workload_start_ns,1860
tywyn_l1,bench_write_hit_cycles,6
tywyn_l1,cell_area_um2,16193.6
tywyn_l1,core_area_um2,314716
tywyn_l1,die_area_um2,315917
tywyn_l1,excepted_endpoints,607
tywyn_l1,exceptions,17
tywyn_l1,hold_slack_ns,0.014139
tywyn_l1,max_delays_ns,20.755
tywyn_l1,period_ns,0.851
tywyn_l1,power_mw,477.413
tywyn_l1,setup_slack_ns,-0.10144
tywyn_l1,synth_cells,53392
tywyn_l1,timed_endpoints,95629
tywyn_l1,wire_length_um,2.69036e+06
tywyn_l1_b0,bench_acquire_after_release_cycles,5
tywyn_l1_b0,bench_acquire_ahead_cycles,6
tywyn_l1_b0,bench_acquire_hit_cycles,5
tywyn_l1_b0,bench_bank_throughput,0.985
tywyn_l1_b0,bench_cycles,7476
tywyn_l1_b0,bench_held_acquire_credit_cycles,5
tywyn_l1_b0,bench_held_acquire_fill_cycles,5
tywyn_l1_b0,bench_held_acquire_tag_buffer_cycles,6
tywyn_l1_b0,bench_link_out_beats_per_cycle,1
tywyn_l1_b0,bench_link_share_max,0.125
tywyn_l1_b0,bench_link_share_min,0.125
tywyn_l1_b0,bench_long_train_cycles,5
tywyn_l1_b0,bench_read_hit_cycles,7
tywyn_l1_b0,bench_refusal_bit_cleared,0
tywyn_l1_b0,bench_refusal_bit_set,1
tywyn_l1_b0,bench_refusal_cycles,6
tywyn_l1_b0,bench_release_age_cycles,6
tywyn_l1_b0,bench_release_grant_cycles,6
tywyn_l1_b0,bench_release_train_cycles,5
tywyn_l1_b0,bench_same_set_load_cycles,10
tywyn_l1_b0,bench_same_set_store_cycles,7
tywyn_l1_b0,bench_slot_release_cycles,6
tywyn_l1_b0,bench_workload_end_ns,5264
tywyn_l1_b0,bench_workload_start_ns,1860
tywyn_l1_b0,bench_write_hit_cycles,6
tywyn_l1_b0,cell_area_um2,16193.6
tywyn_l1_b0,core_area_um2,314716
tywyn_l1_b0,die_area_um2,315917
tywyn_l1_b0,excepted_endpoints,616
tywyn_l1_b0,exceptions,17
tywyn_l1_b0,hold_slack_ns,0.01414
tywyn_l1_b0,max_delays_ns,20.755
tywyn_l1_b0,period_ns,0.851
tywyn_l1_b0,power_mw,477.384
tywyn_l1_b0,setup_slack_ns,-0.101508
tywyn_l1_b0,synth_cells,53243
tywyn_l1_b0,timed_endpoints,95635
tywyn_l1_b0,wire_length_um,2.69126e+06
