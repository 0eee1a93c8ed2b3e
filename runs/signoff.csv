name,figure,value
d2d_llr,bench_throughput_gbyte_s,72
d2d_llr,cell_area_um2,10780.1
d2d_llr,core_area_um2,75729.9
d2d_llr,die_area_um2,78983.9
d2d_llr,excepted_endpoints,1435
d2d_llr,exceptions,17
d2d_llr,hold_slack_ns,0.007178
d2d_llr,max_delays_ns,10.8889
d2d_llr,period_ns,0.888889
d2d_llr,power_mw,208.885
d2d_llr,setup_slack_ns,0.04939
d2d_llr,synth_cells,51706
d2d_llr,timed_endpoints,82196
d2d_llr,wire_length_um,856960
