name,figure,value
recanati_tr,bench_cycles,4641
recanati_tr,bench_eq_samples_per_cycle,2
recanati_tr,bench_idle_from_ns,908
recanati_tr,bench_idle_to_ns,2454
recanati_tr,bench_loop_latency_cycles,15
recanati_tr,bench_single_from_ns,520
recanati_tr,bench_single_to_ns,3248
recanati_tr,bench_workload_from_ns,545
recanati_tr,bench_workload_to_ns,4182
recanati_tr,cell_area_um2,2872.23
recanati_tr,core_area_um2,14905.2
recanati_tr,die_area_um2,16001.1
recanati_tr,excepted_endpoints,3168
recanati_tr,exceptions,16
recanati_tr,hold_slack_ns,0.014196
recanati_tr,max_delays_ns,15.909
recanati_tr,period_ns,0.909
recanati_tr,power_mw,32.0788
recanati_tr,setup_slack_ns,0.099746
recanati_tr,synth_cells,17856
recanati_tr,timed_endpoints,9360
recanati_tr,wire_length_um,157879
recanati_tr_1200,bench_cycles,4695
recanati_tr_1200,bench_eq_samples_per_cycle,2
recanati_tr_1200,bench_idle_from_ns,908
recanati_tr_1200,bench_idle_to_ns,2379
recanati_tr_1200,bench_loop_latency_cycles,15
recanati_tr_1200,bench_single_from_ns,515
recanati_tr_1200,bench_single_to_ns,3014
recanati_tr_1200,bench_workload_from_ns,545
recanati_tr_1200,bench_workload_to_ns,3877
recanati_tr_1200,cell_area_um2,2872.23
recanati_tr_1200,cell_power_mw,7.68585
recanati_tr_1200,core_area_um2,14905.2
recanati_tr_1200,die_area_um2,16001.1
recanati_tr_1200,excepted_endpoints,3168
recanati_tr_1200,exceptions,16
recanati_tr_1200,hold_slack_ns,0.014196
recanati_tr_1200,max_delays_ns,15.833
recanati_tr_1200,period_ns,0.833
recanati_tr_1200,power_mw,35.117
recanati_tr_1200,setup_slack_ns,0.023746
recanati_tr_1200,synth_cells,17856
recanati_tr_1200,timed_endpoints,9360
recanati_tr_1200,wire_length_um,157879
recanati_tr_1200_acquisition,bench_cycles,4695
recanati_tr_1200_acquisition,bench_eq_samples_per_cycle,2
recanati_tr_1200_acquisition,bench_idle_from_ns,908
recanati_tr_1200_acquisition,bench_idle_to_ns,2379
recanati_tr_1200_acquisition,bench_loop_latency_cycles,15
recanati_tr_1200_acquisition,bench_single_from_ns,515
recanati_tr_1200_acquisition,bench_single_to_ns,3014
recanati_tr_1200_acquisition,bench_workload_from_ns,545
recanati_tr_1200_acquisition,bench_workload_to_ns,3877
recanati_tr_1200_acquisition,cell_area_um2,2942.35
recanati_tr_1200_acquisition,core_area_um2,14905.2
recanati_tr_1200_acquisition,die_area_um2,16001.1
recanati_tr_1200_acquisition,excepted_endpoints,3168
recanati_tr_1200_acquisition,exceptions,16
recanati_tr_1200_acquisition,hold_slack_ns,0.011776
recanati_tr_1200_acquisition,max_delays_ns,15.833
recanati_tr_1200_acquisition,period_ns,0.833
recanati_tr_1200_acquisition,power_mw,36.4039
recanati_tr_1200_acquisition,setup_slack_ns,0.014375
recanati_tr_1200_acquisition,synth_cells,18300
recanati_tr_1200_acquisition,timed_endpoints,11240
recanati_tr_1200_acquisition,wire_length_um,155371
recanati_tr_acquisition,bench_cycles,4641
recanati_tr_acquisition,bench_eq_samples_per_cycle,2
recanati_tr_acquisition,bench_idle_from_ns,908
recanati_tr_acquisition,bench_idle_to_ns,2454
recanati_tr_acquisition,bench_loop_latency_cycles,15
recanati_tr_acquisition,bench_single_from_ns,520
recanati_tr_acquisition,bench_single_to_ns,3248
recanati_tr_acquisition,bench_workload_from_ns,545
recanati_tr_acquisition,bench_workload_to_ns,4182
recanati_tr_acquisition,cell_area_um2,2942.35
recanati_tr_acquisition,core_area_um2,14905.2
recanati_tr_acquisition,die_area_um2,16001.1
recanati_tr_acquisition,excepted_endpoints,3168
recanati_tr_acquisition,exceptions,16
recanati_tr_acquisition,hold_slack_ns,0.011776
recanati_tr_acquisition,max_delays_ns,15.909
recanati_tr_acquisition,period_ns,0.909
recanati_tr_acquisition,power_mw,33.2576
recanati_tr_acquisition,setup_slack_ns,0.090375
recanati_tr_acquisition,synth_cells,18300
recanati_tr_acquisition,timed_endpoints,11240
recanati_tr_acquisition,wire_length_um,155371
recanati_tr_lock_loss,bench_cycles,4641
recanati_tr_lock_loss,bench_eq_samples_per_cycle,2
recanati_tr_lock_loss,bench_idle_from_ns,908
recanati_tr_lock_loss,bench_idle_to_ns,2454
recanati_tr_lock_loss,bench_loop_latency_cycles,15
recanati_tr_lock_loss,bench_single_from_ns,520
recanati_tr_lock_loss,bench_single_to_ns,3248
recanati_tr_lock_loss,bench_workload_from_ns,545
recanati_tr_lock_loss,bench_workload_to_ns,4182
recanati_tr_lock_loss,cell_area_um2,2773.95
recanati_tr_lock_loss,core_area_um2,14905.2
recanati_tr_lock_loss,die_area_um2,16001.1
recanati_tr_lock_loss,excepted_endpoints,3160
recanati_tr_lock_loss,exceptions,16
recanati_tr_lock_loss,hold_slack_ns,0.006687
recanati_tr_lock_loss,max_delays_ns,15.909
recanati_tr_lock_loss,period_ns,0.909
recanati_tr_lock_loss,power_mw,33.0529
recanati_tr_lock_loss,setup_slack_ns,0.020473
recanati_tr_lock_loss,synth_cells,17183
recanati_tr_lock_loss,timed_endpoints,11228
recanati_tr_lock_loss,wire_length_um,149282
recanati_tr_sram128,bench_cycles,4641
recanati_tr_sram128,bench_eq_samples_per_cycle,2
recanati_tr_sram128,bench_idle_from_ns,908
recanati_tr_sram128,bench_idle_to_ns,2454
recanati_tr_sram128,bench_loop_latency_cycles,15
recanati_tr_sram128,bench_single_from_ns,520
recanati_tr_sram128,bench_single_to_ns,3248
recanati_tr_sram128,bench_workload_from_ns,545
recanati_tr_sram128,bench_workload_to_ns,4182
recanati_tr_sram128,cell_area_um2,3451.71
recanati_tr_sram128,core_area_um2,14905.2
recanati_tr_sram128,die_area_um2,16001.1
recanati_tr_sram128,excepted_endpoints,3268
recanati_tr_sram128,exceptions,16
recanati_tr_sram128,hold_slack_ns,0.012781
recanati_tr_sram128,max_delays_ns,15.909
recanati_tr_sram128,period_ns,0.909
recanati_tr_sram128,power_mw,31.7206
recanati_tr_sram128,setup_slack_ns,0.098437
recanati_tr_sram128,synth_cells,20945
recanati_tr_sram128,timed_endpoints,11574
recanati_tr_sram128,wire_length_um,201490
recanati_tr_sram128_1200,bench_cycles,4695
recanati_tr_sram128_1200,bench_eq_samples_per_cycle,2
recanati_tr_sram128_1200,bench_idle_from_ns,908
recanati_tr_sram128_1200,bench_idle_to_ns,2379
recanati_tr_sram128_1200,bench_loop_latency_cycles,15
recanati_tr_sram128_1200,bench_single_from_ns,515
recanati_tr_sram128_1200,bench_single_to_ns,3014
recanati_tr_sram128_1200,bench_workload_from_ns,545
recanati_tr_sram128_1200,bench_workload_to_ns,3877
recanati_tr_sram128_1200,cell_area_um2,3451.71
recanati_tr_sram128_1200,cell_power_mw,7.85604
recanati_tr_sram128_1200,core_area_um2,14905.2
recanati_tr_sram128_1200,die_area_um2,16001.1
recanati_tr_sram128_1200,excepted_endpoints,3268
recanati_tr_sram128_1200,exceptions,16
recanati_tr_sram128_1200,hold_slack_ns,0.012781
recanati_tr_sram128_1200,max_delays_ns,15.833
recanati_tr_sram128_1200,period_ns,0.833
recanati_tr_sram128_1200,power_mw,34.7716
recanati_tr_sram128_1200,setup_slack_ns,0.022437
recanati_tr_sram128_1200,synth_cells,20945
recanati_tr_sram128_1200,timed_endpoints,11574
recanati_tr_sram128_1200,wire_length_um,201490
