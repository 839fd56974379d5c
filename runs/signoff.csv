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
