name,figure,value
rlm_sinr,bench_cycles_per_kre,4000
rlm_sinr,bench_cycles_per_kre_mixed,4000
rlm_sinr,bench_cycles_per_kre_rb12,4000
rlm_sinr,cell_area_um2,16357.2
rlm_sinr,core_area_um2,38976
rlm_sinr,die_area_um2,40747.7
rlm_sinr,excepted_endpoints,0
rlm_sinr,exceptions,2
rlm_sinr,hold_slack_ns,0.002794
rlm_sinr,period_ns,0.889
rlm_sinr,power_mw,79.0605
rlm_sinr,setup_slack_ns,9.8e-05
rlm_sinr,synth_cells,95127
rlm_sinr,timed_endpoints,70514
rlm_sinr,wire_length_um,615390
