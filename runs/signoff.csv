name,figure,value
scutum_spgemm,bench_cycles,32246
scutum_spgemm,bench_merge_rate,5.54
scutum_spgemm,cell_area_um2,17618.5
scutum_spgemm,core_area_um2,64879.5
scutum_spgemm,die_area_um2,67122.5
scutum_spgemm,excepted_endpoints,6613
scutum_spgemm,exceptions,22
scutum_spgemm,hold_slack_ns,0.001924
scutum_spgemm,max_delays_ns,10.706
scutum_spgemm,period_ns,0.652
scutum_spgemm,power_mw,185.901
scutum_spgemm,setup_slack_ns,0.020165
scutum_spgemm,synth_cells,88062
scutum_spgemm,timed_endpoints,119000
scutum_spgemm,wire_length_um,868969
scutum_spgemm_compact,bench_cycles,32246
scutum_spgemm_compact,bench_merge_rate,5.54
scutum_spgemm_compact,cell_area_um2,17841.9
scutum_spgemm_compact,core_area_um2,57929.3
scutum_spgemm_compact,die_area_um2,60049.8
scutum_spgemm_compact,excepted_endpoints,6613
scutum_spgemm_compact,exceptions,22
scutum_spgemm_compact,hold_slack_ns,0.007592
scutum_spgemm_compact,max_delays_ns,9.375
scutum_spgemm_compact,period_ns,0.625
scutum_spgemm_compact,power_mw,193.62
scutum_spgemm_compact,setup_slack_ns,0.016873
scutum_spgemm_compact,synth_cells,87676
scutum_spgemm_compact,timed_endpoints,119000
scutum_spgemm_compact,wire_length_um,937965
scutum_spgemm_compact600,bench_cycles,32246
scutum_spgemm_compact600,bench_merge_rate,5.54
scutum_spgemm_compact600,cell_area_um2,17873
scutum_spgemm_compact600,core_area_um2,57929.3
scutum_spgemm_compact600,die_area_um2,60049.8
scutum_spgemm_compact600,eco_changed_cells,427
scutum_spgemm_compact600,excepted_endpoints,6613
scutum_spgemm_compact600,exceptions,22
scutum_spgemm_compact600,hold_slack_ns,0.007592
scutum_spgemm_compact600,max_delays_ns,10.55
scutum_spgemm_compact600,period_ns,0.6
scutum_spgemm_compact600,power_mw,196.652
scutum_spgemm_compact600,setup_slack_ns,0.007322
scutum_spgemm_compact600,synth_cells,87676
scutum_spgemm_compact600,timed_endpoints,119000
scutum_spgemm_compact600,wire_length_um,938439
scutum_spgemm_compact600_fix1,bench_cycles,32272
scutum_spgemm_compact600_fix1,bench_merge_rate,5.53
scutum_spgemm_compact600_fix1,cell_area_um2,18529.3
scutum_spgemm_compact600_fix1,core_area_um2,57929.3
scutum_spgemm_compact600_fix1,die_area_um2,60049.8
scutum_spgemm_compact600_fix1,excepted_endpoints,6768
scutum_spgemm_compact600_fix1,exceptions,23
scutum_spgemm_compact600_fix1,hold_slack_ns,0.007655
scutum_spgemm_compact600_fix1,max_delays_ns,11.175
scutum_spgemm_compact600_fix1,period_ns,0.6
scutum_spgemm_compact600_fix1,power_mw,191.018
scutum_spgemm_compact600_fix1,setup_slack_ns,0.008408
scutum_spgemm_compact600_fix1,synth_cells,93050
scutum_spgemm_compact600_fix1,timed_endpoints,122672
scutum_spgemm_compact600_fix1,wire_length_um,965904
scutum_spgemm_eco,bench_cycles,32246
scutum_spgemm_eco,bench_merge_rate,5.54
scutum_spgemm_eco,cell_area_um2,17655.7
scutum_spgemm_eco,core_area_um2,64879.5
scutum_spgemm_eco,die_area_um2,67122.5
scutum_spgemm_eco,eco_changed_cells,484
scutum_spgemm_eco,excepted_endpoints,6613
scutum_spgemm_eco,exceptions,22
scutum_spgemm_eco,hold_slack_ns,0.008065
scutum_spgemm_eco,max_delays_ns,9.375
scutum_spgemm_eco,period_ns,0.625
scutum_spgemm_eco,power_mw,188.623
scutum_spgemm_eco,setup_slack_ns,0.008921
scutum_spgemm_eco,synth_cells,88062
scutum_spgemm_eco,timed_endpoints,119000
scutum_spgemm_eco,wire_length_um,869329
