name,figure,value
mac_tile,bench_idle_end_ns,3450
mac_tile,bench_idle_start_ns,442
mac_tile,bench_job_cycles,31765
mac_tile,bench_layer_cycles,29880
mac_tile,bench_load_cycles,1885
mac_tile,bench_virus_cycles,3814
mac_tile,bench_virus_end_ns,3904
mac_tile,bench_virus_layer_cycles,2628
mac_tile,bench_virus_start_ns,1277
mac_tile,cell_area_um2,7243.55
mac_tile,core_area_um2,19583.3
mac_tile,die_area_um2,19852.3
mac_tile,excepted_endpoints,0
mac_tile,exceptions,6
mac_tile,hold_slack_ns,0.005181
mac_tile,period_ns,1
mac_tile,power_mw,41.4916
mac_tile,setup_slack_ns,0.005312
mac_tile,synth_cells,48527
mac_tile,timed_endpoints,37795
mac_tile,wire_length_um,294471
