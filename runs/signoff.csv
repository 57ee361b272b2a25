name,figure,value
rlm_sinr,bench_cycles_per_kre,4000
rlm_sinr,bench_cycles_per_kre_mixed,4000
rlm_sinr,bench_cycles_per_kre_overlong,4000
rlm_sinr,bench_cycles_per_kre_rb12,4000
rlm_sinr,cell_area_um2,16606.3
rlm_sinr,core_area_um2,38976
rlm_sinr,die_area_um2,40747.7
rlm_sinr,excepted_endpoints,0
rlm_sinr,exceptions,2
rlm_sinr,hold_slack_ns,0.004034
rlm_sinr,period_ns,0.889
rlm_sinr,power_mw,81.319
rlm_sinr,setup_slack_ns,0.00142
rlm_sinr,synth_cells,96499
rlm_sinr,timed_endpoints,71716
rlm_sinr,wire_length_um,636709
