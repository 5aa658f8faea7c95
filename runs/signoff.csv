name,figure,value
puppis_trig,bench_full_load_end_ns,21924
puppis_trig,bench_full_load_start_ns,3484
puppis_trig,bench_idle_end_ns,34796
puppis_trig,bench_idle_start_ns,25204
puppis_trig,bench_latency_cycles,8
puppis_trig,bench_samples_per_cycle,8
puppis_trig,cell_area_um2,402370
puppis_trig,core_area_um2,1.90601e+06
puppis_trig,die_area_um2,1.9676e+06
puppis_trig,excepted_endpoints,10536
puppis_trig,exceptions,13
puppis_trig,hold_slack_ns,0.064841
puppis_trig,max_delays_ns,8
puppis_trig,period_ns,8
puppis_trig,power_mw,47.692
puppis_trig,setup_slack_ns,0.840863
puppis_trig,synth_cells,24250
puppis_trig,timed_endpoints,27701
puppis_trig,wire_length_um,1.56957e+06
puppis_trig_150,bench_full_load_end_ns,18708.1
puppis_trig_150,bench_full_load_start_ns,3343
puppis_trig_150,bench_idle_end_ns,29573.7
puppis_trig_150,bench_idle_start_ns,21581.2
puppis_trig_150,bench_latency_cycles,8
puppis_trig_150,bench_samples_per_cycle,8
puppis_trig_150,cell_area_um2,414701
puppis_trig_150,core_area_um2,1.90601e+06
puppis_trig_150,die_area_um2,1.9676e+06
puppis_trig_150,excepted_endpoints,15934
puppis_trig_150,exceptions,18
puppis_trig_150,hold_slack_ns,0.044327
puppis_trig_150,max_delays_ns,6.666
puppis_trig_150,multicycles,3
puppis_trig_150,period_ns,6.666
puppis_trig_150,power_mw,57.5309
puppis_trig_150,setup_slack_ns,0.318794
puppis_trig_150,synth_cells,24867
puppis_trig_150,timed_endpoints,27831
puppis_trig_150,wire_length_um,1.61645e+06
puppis_trig_150_eco,bench_full_load_end_ns,18708.1
puppis_trig_150_eco,bench_full_load_start_ns,3343
puppis_trig_150_eco,bench_idle_end_ns,29573.7
puppis_trig_150_eco,bench_idle_start_ns,21581.2
puppis_trig_150_eco,bench_latency_cycles,8
puppis_trig_150_eco,bench_samples_per_cycle,8
puppis_trig_150_eco,cell_area_um2,414701
puppis_trig_150_eco,cells_touched,21
puppis_trig_150_eco,core_area_um2,1.90601e+06
puppis_trig_150_eco,die_area_um2,1.9676e+06
puppis_trig_150_eco,excepted_endpoints,15934
puppis_trig_150_eco,exceptions,18
puppis_trig_150_eco,hold_slack_ns,0.044342
puppis_trig_150_eco,max_delays_ns,6.666
puppis_trig_150_eco,multicycles,3
puppis_trig_150_eco,period_ns,6.666
puppis_trig_150_eco,power_mw,57.5308
puppis_trig_150_eco,setup_slack_ns,0.318794
puppis_trig_150_eco,synth_cells,28454
puppis_trig_150_eco,timed_endpoints,27831
puppis_trig_150_eco,wire_length_um,1.6135e+06
puppis_trig_arming,bench_full_load_end_ns,21924
puppis_trig_arming,bench_full_load_start_ns,3484
puppis_trig_arming,bench_idle_end_ns,34796
puppis_trig_arming,bench_idle_start_ns,25204
puppis_trig_arming,bench_latency_cycles,8
puppis_trig_arming,bench_samples_per_cycle,8
puppis_trig_arming,cell_area_um2,403889
puppis_trig_arming,cells_touched,90
puppis_trig_arming,core_area_um2,1.90601e+06
puppis_trig_arming,die_area_um2,1.9676e+06
puppis_trig_arming,excepted_endpoints,10602
puppis_trig_arming,exceptions,13
puppis_trig_arming,hold_slack_ns,0.064587
puppis_trig_arming,max_delays_ns,8
puppis_trig_arming,period_ns,8
puppis_trig_arming,power_mw,47.7992
puppis_trig_arming,setup_slack_ns,0.839369
puppis_trig_arming,synth_cells,24371
puppis_trig_arming,timed_endpoints,27821
puppis_trig_arming,wire_length_um,1.58379e+06
puppis_trig_compact,bench_full_load_end_ns,21924
puppis_trig_compact,bench_full_load_start_ns,3484
puppis_trig_compact,bench_idle_end_ns,34796
puppis_trig_compact,bench_idle_start_ns,25204
puppis_trig_compact,bench_latency_cycles,8
puppis_trig_compact,bench_samples_per_cycle,8
puppis_trig_compact,cell_area_um2,398146
puppis_trig_compact,core_area_um2,1.5882e+06
puppis_trig_compact,die_area_um2,1.64447e+06
puppis_trig_compact,excepted_endpoints,10434
puppis_trig_compact,exceptions,13
puppis_trig_compact,hold_slack_ns,0.034191
puppis_trig_compact,max_delays_ns,8
puppis_trig_compact,period_ns,8
puppis_trig_compact,power_mw,36.4787
puppis_trig_compact,setup_slack_ns,0.982359
puppis_trig_compact,synth_cells,24328
puppis_trig_compact,timed_endpoints,26981
puppis_trig_compact,wire_length_um,1.44631e+06
puppis_trig_eco,bench_full_load_end_ns,21924
puppis_trig_eco,bench_full_load_start_ns,3484
puppis_trig_eco,bench_idle_end_ns,34796
puppis_trig_eco,bench_idle_start_ns,25204
puppis_trig_eco,bench_latency_cycles,8
puppis_trig_eco,bench_samples_per_cycle,8
puppis_trig_eco,cell_area_um2,402370
puppis_trig_eco,cells_touched,21
puppis_trig_eco,core_area_um2,1.90601e+06
puppis_trig_eco,die_area_um2,1.9676e+06
puppis_trig_eco,excepted_endpoints,10536
puppis_trig_eco,exceptions,13
puppis_trig_eco,hold_slack_ns,0.064841
puppis_trig_eco,max_delays_ns,8
puppis_trig_eco,period_ns,8
puppis_trig_eco,power_mw,47.692
puppis_trig_eco,setup_slack_ns,0.840863
puppis_trig_eco,synth_cells,27480
puppis_trig_eco,timed_endpoints,27701
puppis_trig_eco,wire_length_um,1.56651e+06
puppis_trig_eco_arming,bench_full_load_end_ns,21924
puppis_trig_eco_arming,bench_full_load_start_ns,3484
puppis_trig_eco_arming,bench_idle_end_ns,34796
puppis_trig_eco_arming,bench_idle_start_ns,25204
puppis_trig_eco_arming,bench_latency_cycles,8
puppis_trig_eco_arming,bench_samples_per_cycle,8
puppis_trig_eco_arming,cell_area_um2,403889
puppis_trig_eco_arming,cells_touched,90
puppis_trig_eco_arming,core_area_um2,1.90601e+06
puppis_trig_eco_arming,die_area_um2,1.9676e+06
puppis_trig_eco_arming,excepted_endpoints,10602
puppis_trig_eco_arming,exceptions,13
puppis_trig_eco_arming,hold_slack_ns,0.064587
puppis_trig_eco_arming,max_delays_ns,8
puppis_trig_eco_arming,period_ns,8
puppis_trig_eco_arming,power_mw,47.7992
puppis_trig_eco_arming,setup_slack_ns,0.839369
puppis_trig_eco_arming,synth_cells,24371
puppis_trig_eco_arming,timed_endpoints,27821
puppis_trig_eco_arming,wire_length_um,1.58073e+06
puppis_trig_lp,bench_full_load_end_ns,21924
puppis_trig_lp,bench_full_load_start_ns,3484
puppis_trig_lp,bench_idle_end_ns,34796
puppis_trig_lp,bench_idle_start_ns,25204
puppis_trig_lp,bench_latency_cycles,8
puppis_trig_lp,bench_samples_per_cycle,8
puppis_trig_lp,cell_area_um2,410239
puppis_trig_lp,cell_power_mw,18.928
puppis_trig_lp,core_area_um2,1.90601e+06
puppis_trig_lp,die_area_um2,1.9676e+06
puppis_trig_lp,excepted_endpoints,10728
puppis_trig_lp,exceptions,13
puppis_trig_lp,hold_slack_ns,0.036725
puppis_trig_lp,max_delays_ns,8
puppis_trig_lp,period_ns,8
puppis_trig_lp,power_mw,42.436
puppis_trig_lp,setup_slack_ns,1.12766
puppis_trig_lp,synth_cells,24342
puppis_trig_lp,timed_endpoints,28085
puppis_trig_lp,wire_length_um,1.63447e+06
