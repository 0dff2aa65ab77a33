name,figure,value
flit_tracer,bench_record_rate_pct,100
flit_tracer,cell_area_um2,10363
flit_tracer,core_area_um2,18401.5
flit_tracer,die_area_um2,25025
flit_tracer,excepted_endpoints,19358
flit_tracer,exceptions,23
flit_tracer,hold_slack_ns,0.009084
flit_tracer,max_delays_ns,12.6667
flit_tracer,multicycles,1
flit_tracer,period_ns,0.8889
flit_tracer,power_mw,136.401
flit_tracer,setup_slack_ns,0.134262
flit_tracer,synth_cells,50914
flit_tracer,timed_endpoints,99287
flit_tracer,wire_length_um,585899
flit_tracer_1250,bench_record_rate_pct,100
flit_tracer_1250,cell_area_um2,10363
flit_tracer_1250,core_area_um2,18401.5
flit_tracer_1250,die_area_um2,25025
flit_tracer_1250,excepted_endpoints,19358
flit_tracer_1250,exceptions,23
flit_tracer_1250,hold_slack_ns,0.009084
flit_tracer_1250,max_delays_ns,12.4
flit_tracer_1250,multicycles,1
flit_tracer_1250,period_ns,0.8
flit_tracer_1250,power_mw,151.76
flit_tracer_1250,setup_slack_ns,0.045362
flit_tracer_1250,synth_cells,50914
flit_tracer_1250,timed_endpoints,99287
flit_tracer_1250,wire_length_um,585899
flit_tracer_1250_eco1,bench_record_rate_pct,100
flit_tracer_1250_eco1,cell_area_um2,10265.1
flit_tracer_1250_eco1,core_area_um2,18401.5
flit_tracer_1250_eco1,die_area_um2,25025
flit_tracer_1250_eco1,excepted_endpoints,19350
flit_tracer_1250_eco1,exceptions,23
flit_tracer_1250_eco1,hold_slack_ns,0.008281
flit_tracer_1250_eco1,max_delays_ns,12.4
flit_tracer_1250_eco1,multicycles,1
flit_tracer_1250_eco1,period_ns,0.8
flit_tracer_1250_eco1,power_mw,151.515
flit_tracer_1250_eco1,setup_slack_ns,0.049958
flit_tracer_1250_eco1,synth_cells,51669
flit_tracer_1250_eco1,timed_endpoints,99279
flit_tracer_1250_eco1,wire_length_um,588629
flit_tracer_1250_eco2,bench_record_rate_pct,100
flit_tracer_1250_eco2,cell_area_um2,10265.1
flit_tracer_1250_eco2,core_area_um2,18401.5
flit_tracer_1250_eco2,die_area_um2,25025
flit_tracer_1250_eco2,excepted_endpoints,19354
flit_tracer_1250_eco2,exceptions,23
flit_tracer_1250_eco2,hold_slack_ns,0.008281
flit_tracer_1250_eco2,max_delays_ns,12.4
flit_tracer_1250_eco2,multicycles,1
flit_tracer_1250_eco2,period_ns,0.8
flit_tracer_1250_eco2,power_mw,151.516
flit_tracer_1250_eco2,setup_slack_ns,0.049957
flit_tracer_1250_eco2,synth_cells,51124
flit_tracer_1250_eco2,timed_endpoints,99285
flit_tracer_1250_eco2,wire_length_um,589060
flit_tracer_eco1,bench_record_rate_pct,100
flit_tracer_eco1,cell_area_um2,10265.1
flit_tracer_eco1,core_area_um2,18401.5
flit_tracer_eco1,die_area_um2,25025
flit_tracer_eco1,excepted_endpoints,19350
flit_tracer_eco1,exceptions,23
flit_tracer_eco1,hold_slack_ns,0.008281
flit_tracer_eco1,max_delays_ns,12.6667
flit_tracer_eco1,multicycles,1
flit_tracer_eco1,period_ns,0.8889
flit_tracer_eco1,power_mw,136.174
flit_tracer_eco1,setup_slack_ns,0.138858
flit_tracer_eco1,synth_cells,51669
flit_tracer_eco1,timed_endpoints,99279
flit_tracer_eco1,wire_length_um,588629
flit_tracer_eco2,bench_record_rate_pct,100
flit_tracer_eco2,cell_area_um2,10265.1
flit_tracer_eco2,core_area_um2,18401.5
flit_tracer_eco2,die_area_um2,25025
flit_tracer_eco2,excepted_endpoints,19354
flit_tracer_eco2,exceptions,23
flit_tracer_eco2,hold_slack_ns,0.008281
flit_tracer_eco2,max_delays_ns,12.6667
flit_tracer_eco2,multicycles,1
flit_tracer_eco2,period_ns,0.8889
flit_tracer_eco2,power_mw,136.175
flit_tracer_eco2,setup_slack_ns,0.138857
flit_tracer_eco2,synth_cells,51124
flit_tracer_eco2,timed_endpoints,99285
flit_tracer_eco2,wire_length_um,589060
