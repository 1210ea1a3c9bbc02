name,figure,value
fcp_probe,bench_loop_cycles,118
fcp_probe,bench_vector_cycles,140
fcp_probe,cell_area_um2,288827
fcp_probe,core_area_um2,768112
fcp_probe,die_area_um2,783541
fcp_probe,excepted_endpoints,44
fcp_probe,exceptions,10
fcp_probe,hold_slack_ns,0.061732
fcp_probe,max_delays_ns,7.142
fcp_probe,period_ns,7.142
fcp_probe,power_mw,10.0202
fcp_probe,setup_slack_ns,0.270559
fcp_probe,synth_cells,10470
fcp_probe,timed_endpoints,26478
fcp_probe,wire_length_um,602906
fcp_probe_window,bench_loop_cycles,118
fcp_probe_window,bench_vector_cycles,140
fcp_probe_window,cell_area_um2,324117
fcp_probe_window,core_area_um2,828266
fcp_probe_window,die_area_um2,844371
fcp_probe_window,excepted_endpoints,44
fcp_probe_window,exceptions,10
fcp_probe_window,hold_slack_ns,0.032765
fcp_probe_window,max_delays_ns,7.142
fcp_probe_window,period_ns,7.142
fcp_probe_window,power_mw,23.4396
fcp_probe_window,setup_slack_ns,0.331894
fcp_probe_window,synth_cells,14336
fcp_probe_window,timed_endpoints,26358
fcp_probe_window,wire_length_um,717134
fcp_top,bench_loop_cycles,118
fcp_top,bench_vector_cycles,140
fcp_top,cell_area_um2,626723
fcp_top,core_area_um2,5.85407e+06
fcp_top,die_area_um2,6.03655e+06
fcp_top,excepted_endpoints,320
fcp_top,exceptions,18
fcp_top,hold_slack_ns,0.080966
fcp_top,max_delays_ns,7.142
fcp_top,period_ns,7.142
fcp_top,power_mw,143.223
fcp_top,setup_slack_ns,0.424211
fcp_top,synth_cells,29447
fcp_top,timed_endpoints,44559
fcp_top,wire_length_um,3.15036e+06
fcp_top_window,bench_loop_cycles,118
fcp_top_window,bench_vector_cycles,140
fcp_top_window,cell_area_um2,616143
fcp_top_window,core_area_um2,5.85407e+06
fcp_top_window,die_area_um2,6.03655e+06
fcp_top_window,excepted_endpoints,320
fcp_top_window,exceptions,18
fcp_top_window,hold_slack_ns,0.02928
fcp_top_window,max_delays_ns,7.142
fcp_top_window,period_ns,7.142
fcp_top_window,power_mw,143.224
fcp_top_window,setup_slack_ns,0.424211
fcp_top_window,synth_cells,29447
fcp_top_window,timed_endpoints,44559
fcp_top_window,wire_length_um,3.16529e+06
