name,figure,value
maggiore_tr,bench_erasure_outputs,0
maggiore_tr,bench_full_load_from_ns,13633.4
maggiore_tr,bench_full_load_to_ns,21913.4
maggiore_tr,bench_out_samples_per_cycle,1.9612
maggiore_tr,cell_area_um2,7794.48
maggiore_tr,core_area_um2,23189.2
maggiore_tr,die_area_um2,23851.7
maggiore_tr,excepted_endpoints,740
maggiore_tr,exceptions,19
maggiore_tr,hold_slack_ns,0.009056
maggiore_tr,max_delays_ns,13.0344
maggiore_tr,period_ns,0.6896
maggiore_tr,power_mw,92.0604
maggiore_tr,setup_slack_ns,0.038998
maggiore_tr,synth_cells,47290
maggiore_tr,timed_endpoints,33792
maggiore_tr,wire_length_um,402669
maggiore_tr_1500,bench_erasure_outputs,0
maggiore_tr_1500,bench_full_load_from_ns,13409.1
maggiore_tr_1500,bench_full_load_to_ns,21425.1
maggiore_tr_1500,bench_out_samples_per_cycle,1.9612
maggiore_tr_1500,cell_area_um2,7794.48
maggiore_tr_1500,core_area_um2,23189.2
maggiore_tr_1500,die_area_um2,23851.7
maggiore_tr_1500,excepted_endpoints,740
maggiore_tr_1500,exceptions,19
maggiore_tr_1500,hold_slack_ns,0.009056
maggiore_tr_1500,max_delays_ns,14.0343
maggiore_tr_1500,period_ns,0.6666
maggiore_tr_1500,power_mw,94.5649
maggiore_tr_1500,setup_slack_ns,0.015998
maggiore_tr_1500,synth_cells,47290
maggiore_tr_1500,timed_endpoints,33792
maggiore_tr_1500,wire_length_um,402669
