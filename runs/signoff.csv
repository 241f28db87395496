name,figure,value
maggiore_tr,bench_full_load_from_ns,13437.4
maggiore_tr,bench_full_load_to_ns,21717.4
maggiore_tr,bench_out_samples_per_cycle,1.9612
maggiore_tr,cell_area_um2,7964.14
maggiore_tr,core_area_um2,23189.2
maggiore_tr,die_area_um2,23851.7
maggiore_tr,excepted_endpoints,340
maggiore_tr,exceptions,19
maggiore_tr,hold_slack_ns,0.009216
maggiore_tr,max_delays_ns,3.0344
maggiore_tr,period_ns,0.6896
maggiore_tr,power_mw,103.577
maggiore_tr,setup_slack_ns,0.042726
maggiore_tr,synth_cells,47649
maggiore_tr,timed_endpoints,27426
maggiore_tr,wire_length_um,415387
maggiore_tr_1500,bench_full_load_from_ns,13393.1
maggiore_tr_1500,bench_full_load_to_ns,21409.1
maggiore_tr_1500,bench_out_samples_per_cycle,1.9612
maggiore_tr_1500,cell_area_um2,7964.14
maggiore_tr_1500,core_area_um2,23189.2
maggiore_tr_1500,die_area_um2,23851.7
maggiore_tr_1500,excepted_endpoints,340
maggiore_tr_1500,exceptions,19
maggiore_tr_1500,hold_slack_ns,0.009216
maggiore_tr_1500,max_delays_ns,4.0343
maggiore_tr_1500,period_ns,0.6666
maggiore_tr_1500,power_mw,106.394
maggiore_tr_1500,setup_slack_ns,0.019726
maggiore_tr_1500,synth_cells,47649
maggiore_tr_1500,timed_endpoints,27426
maggiore_tr_1500,wire_length_um,415387
maggiore_tr_1500_eco1,bench_erasure_outputs,0
maggiore_tr_1500_eco1,bench_full_load_from_ns,13393.1
maggiore_tr_1500_eco1,bench_full_load_to_ns,21409.1
maggiore_tr_1500_eco1,bench_out_samples_per_cycle,1.9612
maggiore_tr_1500_eco1,cell_area_um2,7965.24
maggiore_tr_1500_eco1,core_area_um2,23189.2
maggiore_tr_1500_eco1,die_area_um2,23851.7
maggiore_tr_1500_eco1,excepted_endpoints,340
maggiore_tr_1500_eco1,exceptions,19
maggiore_tr_1500_eco1,hold_slack_ns,0.009216
maggiore_tr_1500_eco1,max_delays_ns,4.0343
maggiore_tr_1500_eco1,period_ns,0.6666
maggiore_tr_1500_eco1,power_mw,106.409
maggiore_tr_1500_eco1,setup_slack_ns,0.017533
maggiore_tr_1500_eco1,synth_cells,48440
maggiore_tr_1500_eco1,timed_endpoints,27426
maggiore_tr_1500_eco1,wire_length_um,415480
maggiore_tr_eco1,bench_erasure_outputs,0
maggiore_tr_eco1,bench_full_load_from_ns,13437.4
maggiore_tr_eco1,bench_full_load_to_ns,21717.4
maggiore_tr_eco1,bench_out_samples_per_cycle,1.9612
maggiore_tr_eco1,cell_area_um2,7965.24
maggiore_tr_eco1,core_area_um2,23189.2
maggiore_tr_eco1,die_area_um2,23851.7
maggiore_tr_eco1,excepted_endpoints,340
maggiore_tr_eco1,exceptions,19
maggiore_tr_eco1,hold_slack_ns,0.009216
maggiore_tr_eco1,max_delays_ns,3.0344
maggiore_tr_eco1,period_ns,0.6896
maggiore_tr_eco1,power_mw,103.592
maggiore_tr_eco1,setup_slack_ns,0.040533
maggiore_tr_eco1,synth_cells,48440
maggiore_tr_eco1,timed_endpoints,27426
maggiore_tr_eco1,wire_length_um,415480
