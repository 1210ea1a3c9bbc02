name,figure,value
fcp_probe,bench_loop_cycles,118
fcp_probe,bench_vector_cycles,140
fcp_probe,cell_area_um2,288827
fcp_probe,core_area_um2,768112
fcp_probe,die_area_um2,783541
fcp_probe,excepted_endpoints,48
fcp_probe,exceptions,12
fcp_probe,hold_slack_ns,0.061732
fcp_probe,max_delays_ns,7.142
fcp_probe,period_ns,7.142
fcp_probe,power_mw,10.0202
fcp_probe,setup_slack_ns,0.270559
fcp_probe,synth_cells,10470
fcp_probe,timed_endpoints,26478
fcp_probe,wire_length_um,602906
fcp_probe_crossings,bench_loop_cycles,118
fcp_probe_crossings,bench_vector_cycles,140
fcp_probe_crossings,cell_area_um2,288740
fcp_probe_crossings,core_area_um2,768112
fcp_probe_crossings,die_area_um2,783541
fcp_probe_crossings,excepted_endpoints,48
fcp_probe_crossings,exceptions,12
fcp_probe_crossings,hold_slack_ns,0.046846
fcp_probe_crossings,max_delays_ns,7.142
fcp_probe_crossings,period_ns,7.142
fcp_probe_crossings,power_mw,10.1823
fcp_probe_crossings,setup_slack_ns,0.191102
fcp_probe_crossings,synth_cells,10705
fcp_probe_crossings,timed_endpoints,26565
fcp_probe_crossings,wire_length_um,612271
fcp_probe_revision2,bench_loop_cycles,118
fcp_probe_revision2,bench_vector_cycles,140
fcp_probe_revision2,cell_area_um2,288740
fcp_probe_revision2,core_area_um2,768112
fcp_probe_revision2,die_area_um2,783541
fcp_probe_revision2,excepted_endpoints,48
fcp_probe_revision2,exceptions,12
fcp_probe_revision2,hold_slack_ns,0.046593
fcp_probe_revision2,max_delays_ns,7.142
fcp_probe_revision2,period_ns,7.142
fcp_probe_revision2,power_mw,10.1823
fcp_probe_revision2,setup_slack_ns,0.191119
fcp_probe_revision2,synth_cells,10439
fcp_probe_revision2,timed_endpoints,26589
fcp_probe_revision2,wire_length_um,612259
fcp_top,bench_loop_cycles,118
fcp_top,bench_vector_cycles,140
fcp_top,cell_area_um2,592209
fcp_top,core_area_um2,5.63662e+06
fcp_top,die_area_um2,5.81572e+06
fcp_top,excepted_endpoints,320
fcp_top,exceptions,18
fcp_top,hold_slack_ns,0.012424
fcp_top,max_delays_ns,7.142
fcp_top,period_ns,7.142
fcp_top,power_mw,73.7815
fcp_top,setup_slack_ns,0.319446
fcp_top,synth_cells,25120
fcp_top,timed_endpoints,44715
fcp_top,wire_length_um,3.01219e+06
fcp_top_crossings,bench_loop_cycles,118
fcp_top_crossings,bench_vector_cycles,140
fcp_top_crossings,cell_area_um2,595880
fcp_top_crossings,core_area_um2,5.63662e+06
fcp_top_crossings,die_area_um2,5.81572e+06
fcp_top_crossings,excepted_endpoints,320
fcp_top_crossings,exceptions,18
fcp_top_crossings,hold_slack_ns,0.063811
fcp_top_crossings,max_delays_ns,7.142
fcp_top_crossings,period_ns,7.142
fcp_top_crossings,power_mw,73.7932
fcp_top_crossings,setup_slack_ns,0.343235
fcp_top_crossings,synth_cells,25573
fcp_top_crossings,timed_endpoints,44667
fcp_top_crossings,wire_length_um,3.03582e+06
fcp_top_revision2,bench_loop_cycles,118
fcp_top_revision2,bench_vector_cycles,140
fcp_top_revision2,cell_area_um2,595880
fcp_top_revision2,core_area_um2,5.63662e+06
fcp_top_revision2,die_area_um2,5.81572e+06
fcp_top_revision2,excepted_endpoints,320
fcp_top_revision2,exceptions,18
fcp_top_revision2,hold_slack_ns,0.062583
fcp_top_revision2,max_delays_ns,7.142
fcp_top_revision2,period_ns,7.142
fcp_top_revision2,power_mw,73.7901
fcp_top_revision2,setup_slack_ns,0.344457
fcp_top_revision2,synth_cells,25295
fcp_top_revision2,timed_endpoints,44997
fcp_top_revision2,wire_length_um,3.03353e+06
