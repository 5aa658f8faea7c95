name,figure,value
puppis_trig,bench_full_load_end_ns,21924
puppis_trig,bench_full_load_start_ns,3484
puppis_trig,bench_idle_end_ns,34796
puppis_trig,bench_idle_start_ns,25204
puppis_trig,bench_latency_cycles,8
puppis_trig,bench_samples_per_cycle,8
puppis_trig,cell_area_um2,401140
puppis_trig,core_area_um2,1.90601e+06
puppis_trig,die_area_um2,1.9676e+06
puppis_trig,excepted_endpoints,10536
puppis_trig,exceptions,14
puppis_trig,hold_slack_ns,0.047463
puppis_trig,max_delays_ns,8
puppis_trig,period_ns,8
puppis_trig,power_mw,48.0493
puppis_trig,setup_slack_ns,0.867181
puppis_trig,synth_cells,24119
puppis_trig,timed_endpoints,25002
puppis_trig,wire_length_um,1.54253e+06
puppis_trig_150,bench_full_load_end_ns,18708.1
puppis_trig_150,bench_full_load_start_ns,3343
puppis_trig_150,bench_idle_end_ns,29573.7
puppis_trig_150,bench_idle_start_ns,21581.2
puppis_trig_150,bench_latency_cycles,8
puppis_trig_150,bench_samples_per_cycle,8
puppis_trig_150,cell_area_um2,408550
puppis_trig_150,core_area_um2,1.90601e+06
puppis_trig_150,die_area_um2,1.9676e+06
puppis_trig_150,excepted_endpoints,15879
puppis_trig_150,exceptions,19
puppis_trig_150,hold_slack_ns,0.046713
puppis_trig_150,max_delays_ns,6.666
puppis_trig_150,multicycles,3
puppis_trig_150,period_ns,6.666
puppis_trig_150,power_mw,57.9465
puppis_trig_150,setup_slack_ns,0.448956
puppis_trig_150,synth_cells,24762
puppis_trig_150,timed_endpoints,25119
puppis_trig_150,wire_length_um,1.58856e+06
puppis_trig_150_eco,bench_full_load_end_ns,18708.1
puppis_trig_150_eco,bench_full_load_start_ns,3343
puppis_trig_150_eco,bench_idle_end_ns,29573.7
puppis_trig_150_eco,bench_idle_start_ns,21581.2
puppis_trig_150_eco,bench_latency_cycles,8
puppis_trig_150_eco,bench_samples_per_cycle,8
puppis_trig_150_eco,cell_area_um2,408550
puppis_trig_150_eco,cells_touched,21
puppis_trig_150_eco,core_area_um2,1.90601e+06
puppis_trig_150_eco,die_area_um2,1.9676e+06
puppis_trig_150_eco,excepted_endpoints,15879
puppis_trig_150_eco,exceptions,19
puppis_trig_150_eco,hold_slack_ns,0.046713
puppis_trig_150_eco,max_delays_ns,6.666
puppis_trig_150_eco,multicycles,3
puppis_trig_150_eco,period_ns,6.666
puppis_trig_150_eco,power_mw,57.9465
puppis_trig_150_eco,setup_slack_ns,0.43751
puppis_trig_150_eco,synth_cells,28047
puppis_trig_150_eco,timed_endpoints,25119
puppis_trig_150_eco,wire_length_um,1.58543e+06
puppis_trig_arming,bench_full_load_end_ns,21924
puppis_trig_arming,bench_full_load_start_ns,3484
puppis_trig_arming,bench_idle_end_ns,34796
puppis_trig_arming,bench_idle_start_ns,25204
puppis_trig_arming,bench_latency_cycles,8
puppis_trig_arming,bench_samples_per_cycle,8
puppis_trig_arming,cell_area_um2,402652
puppis_trig_arming,cells_touched,89
puppis_trig_arming,core_area_um2,1.90601e+06
puppis_trig_arming,die_area_um2,1.9676e+06
puppis_trig_arming,excepted_endpoints,10602
puppis_trig_arming,exceptions,14
puppis_trig_arming,hold_slack_ns,0.048217
puppis_trig_arming,max_delays_ns,8
puppis_trig_arming,period_ns,8
puppis_trig_arming,power_mw,48.1456
puppis_trig_arming,setup_slack_ns,0.86703
puppis_trig_arming,synth_cells,24300
puppis_trig_arming,timed_endpoints,25110
puppis_trig_arming,wire_length_um,1.55122e+06
puppis_trig_compact,bench_full_load_end_ns,21924
puppis_trig_compact,bench_full_load_start_ns,3484
puppis_trig_compact,bench_idle_end_ns,34796
puppis_trig_compact,bench_idle_start_ns,25204
puppis_trig_compact,bench_latency_cycles,8
puppis_trig_compact,bench_samples_per_cycle,8
puppis_trig_compact,cell_area_um2,395793
puppis_trig_compact,core_area_um2,1.5882e+06
puppis_trig_compact,die_area_um2,1.64447e+06
puppis_trig_compact,excepted_endpoints,10398
puppis_trig_compact,exceptions,14
puppis_trig_compact,hold_slack_ns,0.044642
puppis_trig_compact,max_delays_ns,8
puppis_trig_compact,period_ns,8
puppis_trig_compact,power_mw,37.1887
puppis_trig_compact,setup_slack_ns,0.948837
puppis_trig_compact,synth_cells,24215
puppis_trig_compact,timed_endpoints,24318
puppis_trig_compact,wire_length_um,1.40541e+06
puppis_trig_eco,bench_full_load_end_ns,21924
puppis_trig_eco,bench_full_load_start_ns,3484
puppis_trig_eco,bench_idle_end_ns,34796
puppis_trig_eco,bench_idle_start_ns,25204
puppis_trig_eco,bench_latency_cycles,8
puppis_trig_eco,bench_samples_per_cycle,8
puppis_trig_eco,cell_area_um2,401140
puppis_trig_eco,cells_touched,21
puppis_trig_eco,core_area_um2,1.90601e+06
puppis_trig_eco,die_area_um2,1.9676e+06
puppis_trig_eco,excepted_endpoints,10536
puppis_trig_eco,exceptions,14
puppis_trig_eco,hold_slack_ns,0.047463
puppis_trig_eco,max_delays_ns,8
puppis_trig_eco,period_ns,8
puppis_trig_eco,power_mw,48.0493
puppis_trig_eco,setup_slack_ns,0.867181
puppis_trig_eco,synth_cells,27286
puppis_trig_eco,timed_endpoints,25002
puppis_trig_eco,wire_length_um,1.53928e+06
puppis_trig_eco_arming,bench_full_load_end_ns,21924
puppis_trig_eco_arming,bench_full_load_start_ns,3484
puppis_trig_eco_arming,bench_idle_end_ns,34796
puppis_trig_eco_arming,bench_idle_start_ns,25204
puppis_trig_eco_arming,bench_latency_cycles,8
puppis_trig_eco_arming,bench_samples_per_cycle,8
puppis_trig_eco_arming,cell_area_um2,402652
puppis_trig_eco_arming,cells_touched,89
puppis_trig_eco_arming,core_area_um2,1.90601e+06
puppis_trig_eco_arming,die_area_um2,1.9676e+06
puppis_trig_eco_arming,excepted_endpoints,10602
puppis_trig_eco_arming,exceptions,14
puppis_trig_eco_arming,hold_slack_ns,0.048217
puppis_trig_eco_arming,max_delays_ns,8
puppis_trig_eco_arming,period_ns,8
puppis_trig_eco_arming,power_mw,48.1456
puppis_trig_eco_arming,setup_slack_ns,0.86703
puppis_trig_eco_arming,synth_cells,24300
puppis_trig_eco_arming,timed_endpoints,25110
puppis_trig_eco_arming,wire_length_um,1.54797e+06
puppis_trig_lp,bench_full_load_end_ns,21924
puppis_trig_lp,bench_full_load_start_ns,3484
puppis_trig_lp,bench_idle_end_ns,34796
puppis_trig_lp,bench_idle_start_ns,25204
puppis_trig_lp,bench_latency_cycles,8
puppis_trig_lp,bench_samples_per_cycle,8
puppis_trig_lp,cell_area_um2,406612
puppis_trig_lp,cell_power_mw,19.1641
puppis_trig_lp,core_area_um2,1.90601e+06
puppis_trig_lp,die_area_um2,1.9676e+06
puppis_trig_lp,excepted_endpoints,10604
puppis_trig_lp,exceptions,14
puppis_trig_lp,hold_slack_ns,0.042439
puppis_trig_lp,max_delays_ns,8
puppis_trig_lp,period_ns,8
puppis_trig_lp,power_mw,42.6721
puppis_trig_lp,setup_slack_ns,1.02499
puppis_trig_lp,synth_cells,24341
puppis_trig_lp,timed_endpoints,25308
puppis_trig_lp,wire_length_um,1.60326e+06
