name,figure,value
d2d_llr,bench_throughput_gbyte_s,72
d2d_llr,cell_area_um2,10794
d2d_llr,core_area_um2,75729.9
d2d_llr,die_area_um2,78983.9
d2d_llr,excepted_endpoints,1435
d2d_llr,exceptions,17
d2d_llr,hold_slack_ns,0.00929
d2d_llr,max_delays_ns,10.8889
d2d_llr,period_ns,0.888889
d2d_llr,power_mw,208.567
d2d_llr,setup_slack_ns,0.051609
d2d_llr,synth_cells,51615
d2d_llr,timed_endpoints,82204
d2d_llr,wire_length_um,846144
d2d_llr_eco,bench_throughput_gbyte_s,72
d2d_llr_eco,cell_area_um2,10812.7
d2d_llr_eco,core_area_um2,75729.9
d2d_llr_eco,die_area_um2,78983.9
d2d_llr_eco,eco_disturbed_pct,1.83408
d2d_llr_eco,excepted_endpoints,1435
d2d_llr_eco,exceptions,17
d2d_llr_eco,hold_slack_ns,0.00929
d2d_llr_eco,max_delays_ns,10.8889
d2d_llr_eco,period_ns,0.888889
d2d_llr_eco,power_mw,209.217
d2d_llr_eco,setup_slack_ns,0.019873
d2d_llr_eco,synth_cells,51615
d2d_llr_eco,timed_endpoints,82204
d2d_llr_eco,wire_length_um,883629
