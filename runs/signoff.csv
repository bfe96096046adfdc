name,figure,value
cwe_lane,bench_cycles_per_block,4369
cwe_lane,cell_area_um2,6025.46
cwe_lane,core_area_um2,17479.3
cwe_lane,die_area_um2,18057.5
cwe_lane,excepted_endpoints,0
cwe_lane,exceptions,2
cwe_lane,hold_slack_ns,0.010135
cwe_lane,period_ns,1.176
cwe_lane,power_mw,64.19
cwe_lane,setup_slack_ns,0.086162
cwe_lane,synth_cells,44022
cwe_lane,timed_endpoints,27096
cwe_lane,wire_length_um,316850
cwe_top,bench_cycles_per_block,4396
cwe_top,cell_area_um2,5580.41
cwe_top,core_area_um2,176218
cwe_top,die_area_um2,178273
cwe_top,excepted_endpoints,738
cwe_top,exceptions,24
cwe_top,hold_slack_ns,0.009287
cwe_top,max_delays_ns,13.0125
cwe_top,multicycles,3
cwe_top,period_ns,1.176
cwe_top,power_mw,507.691
cwe_top,setup_slack_ns,0.020435
cwe_top,synth_cells,21927
cwe_top,timed_endpoints,28938
cwe_top,wire_length_um,645199
