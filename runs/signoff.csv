name,figure,value
woodrush_psd,bench_cycles,11672
woodrush_psd,bench_latency_gen4_cycles,6
woodrush_psd,bench_latency_gen5_cycles,6
woodrush_psd,bench_record_rate,1
woodrush_psd,cell_area_um2,23819.2
woodrush_psd,core_area_um2,50177.8
woodrush_psd,die_area_um2,52148.5
woodrush_psd,excepted_endpoints,13098
woodrush_psd,exceptions,28
woodrush_psd,hold_slack_ns,0.007284
woodrush_psd,latency_mode_difference,0
woodrush_psd,max_delays_ns,1
woodrush_psd,period_ns,1
woodrush_psd,power_mw,56.9323
woodrush_psd,setup_slack_ns,0.056583
woodrush_psd,synth_cells,109909
woodrush_psd,timed_endpoints,213509
woodrush_psd,wire_length_um,1.57558e+06
woodrush_psd_eco1,bench_cycles,11672
woodrush_psd_eco1,bench_latency_gen4_cycles,6
woodrush_psd_eco1,bench_latency_gen5_cycles,6
woodrush_psd_eco1,bench_record_rate,1
woodrush_psd_eco1,cell_area_um2,22388
woodrush_psd_eco1,core_area_um2,50177.8
woodrush_psd_eco1,die_area_um2,52148.5
woodrush_psd_eco1,excepted_endpoints,11908
woodrush_psd_eco1,exceptions,28
woodrush_psd_eco1,hold_slack_ns,0.009008
woodrush_psd_eco1,latency_mode_difference,0
woodrush_psd_eco1,max_delays_ns,1
woodrush_psd_eco1,period_ns,1
woodrush_psd_eco1,power_mw,72.2923
woodrush_psd_eco1,setup_slack_ns,0.061215
woodrush_psd_eco1,synth_cells,109779
woodrush_psd_eco1,timed_endpoints,206561
woodrush_psd_eco1,wire_length_um,1.38644e+06
woodrush_psd_eco2,bench_cycles,11672
woodrush_psd_eco2,bench_latency_gen4_cycles,6
woodrush_psd_eco2,bench_latency_gen5_cycles,6
woodrush_psd_eco2,bench_record_rate,1
woodrush_psd_eco2,cell_area_um2,22393.3
woodrush_psd_eco2,core_area_um2,50177.8
woodrush_psd_eco2,die_area_um2,52148.5
woodrush_psd_eco2,excepted_endpoints,11908
woodrush_psd_eco2,exceptions,28
woodrush_psd_eco2,hold_slack_ns,0.009008
woodrush_psd_eco2,latency_mode_difference,0
woodrush_psd_eco2,max_delays_ns,1
woodrush_psd_eco2,period_ns,1
woodrush_psd_eco2,power_mw,72.2929
woodrush_psd_eco2,setup_slack_ns,0.061215
woodrush_psd_eco2,synth_cells,108058
woodrush_psd_eco2,timed_endpoints,206561
woodrush_psd_eco2,wire_length_um,1.38767e+06
