name,figure,value
rlm_sinr,bench_cycles_per_kre,4000
rlm_sinr,bench_cycles_per_kre_rb12,4000
rlm_sinr,cell_area_um2,15519.1
rlm_sinr,core_area_um2,38706.8
rlm_sinr,die_area_um2,40472.4
rlm_sinr,excepted_endpoints,0
rlm_sinr,exceptions,2
rlm_sinr,hold_slack_ns,-0.004025
rlm_sinr,period_ns,0.889
rlm_sinr,power_mw,78.5063
rlm_sinr,setup_slack_ns,-0.245957
rlm_sinr,synth_cells,96265
rlm_sinr,timed_endpoints,60830
rlm_sinr,wire_length_um,624709
