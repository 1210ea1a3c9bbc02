name,figure,value
fcp_probe,bench_loop_cycles,118
fcp_probe,bench_vector_cycles,140
fcp_probe,cell_area_um2,324014
fcp_probe,core_area_um2,828266
fcp_probe,die_area_um2,844371
fcp_probe,excepted_endpoints,44
fcp_probe,exceptions,10
fcp_probe,hold_slack_ns,0.022999
fcp_probe,max_delays_ns,7.142
fcp_probe,period_ns,7.142
fcp_probe,power_mw,23.4395
fcp_probe,setup_slack_ns,0.396406
fcp_probe,synth_cells,14336
fcp_probe,timed_endpoints,26358
fcp_probe,wire_length_um,717012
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
