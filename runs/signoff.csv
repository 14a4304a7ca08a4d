name,figure,value
ouray_mer,bench_busy_end_ns,1.20943e+06
ouray_mer,bench_busy_start_ns,50463
ouray_mer,bench_idle_end_ns,1.31043e+06
ouray_mer,bench_idle_start_ns,1.21043e+06
ouray_mer,bench_symbol_cycles,10673
ouray_mer,cell_area_um2,607096
ouray_mer,core_area_um2,3.77621e+06
ouray_mer,die_area_um2,3.9432e+06
ouray_mer,excepted_endpoints,520
ouray_mer,exceptions,14
ouray_mer,hold_slack_ns,0.052496
ouray_mer,max_delays_ns,30.333
ouray_mer,period_ns,13.333
ouray_mer,power_mw,69.909
ouray_mer,setup_slack_ns,0.016094
ouray_mer,synth_cells,46058
ouray_mer,timed_endpoints,33857
ouray_mer,wire_length_um,3.35261e+06
ouray_mer_respin,bench_busy_end_ns,1.20943e+06
ouray_mer_respin,bench_busy_start_ns,50463
ouray_mer_respin,bench_idle_end_ns,1.31043e+06
ouray_mer_respin,bench_idle_start_ns,1.21043e+06
ouray_mer_respin,bench_symbol_cycles,10673
ouray_mer_respin,cell_area_um2,607096
ouray_mer_respin,core_area_um2,3.77621e+06
ouray_mer_respin,die_area_um2,3.9432e+06
ouray_mer_respin,excepted_endpoints,520
ouray_mer_respin,exceptions,14
ouray_mer_respin,hold_slack_ns,0.052395
ouray_mer_respin,max_delays_ns,30.333
ouray_mer_respin,period_ns,13.333
ouray_mer_respin,power_mw,69.9489
ouray_mer_respin,setup_slack_ns,0.01611
ouray_mer_respin,synth_cells,46118
ouray_mer_respin,timed_endpoints,33860
ouray_mer_respin,wire_length_um,3.36443e+06
