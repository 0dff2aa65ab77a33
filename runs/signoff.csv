name,figure,value
flit_tracer,bench_record_rate_pct,100
flit_tracer,cell_area_um2,10149
flit_tracer,core_area_um2,18401.5
flit_tracer,die_area_um2,25025
flit_tracer,excepted_endpoints,19098
flit_tracer,exceptions,23
flit_tracer,hold_slack_ns,0.004882
flit_tracer,max_delays_ns,12.6667
flit_tracer,multicycles,1
flit_tracer,period_ns,0.8889
flit_tracer,power_mw,136.697
flit_tracer,setup_slack_ns,0.074125
flit_tracer,synth_cells,51249
flit_tracer,timed_endpoints,98919
flit_tracer,wire_length_um,580690
