name,figure,value
mac_array,bench_idle_end_ns,3450
mac_array,bench_idle_start_ns,442
mac_array,bench_job_cycles,31765
mac_array,bench_layer_cycles,29880
mac_array,bench_load_cycles,1885
mac_array,bench_virus_cycles,3814
mac_array,bench_virus_end_ns,3904
mac_array,bench_virus_layer_cycles,2628
mac_array,bench_virus_start_ns,1277
mac_array,cell_area_um2,7363.7
mac_array,core_area_um2,204828
mac_array,die_area_um2,207167
mac_array,excepted_endpoints,12
mac_array,exceptions,11
mac_array,hold_slack_ns,0.004977
mac_array,max_delays_ns,0.5
mac_array,period_ns,1
mac_array,power_mw,377.756
mac_array,setup_slack_ns,0.006456
mac_array,synth_cells,24277
mac_array,timed_endpoints,57867
mac_array,wire_length_um,766315
mac_tile,bench_idle_end_ns,3450
mac_tile,bench_idle_start_ns,442
mac_tile,bench_job_cycles,31765
mac_tile,bench_layer_cycles,29880
mac_tile,bench_load_cycles,1885
mac_tile,bench_virus_cycles,3814
mac_tile,bench_virus_end_ns,3904
mac_tile,bench_virus_layer_cycles,2628
mac_tile,bench_virus_start_ns,1277
mac_tile,cell_area_um2,7202.67
mac_tile,core_area_um2,19583.3
mac_tile,die_area_um2,19852.3
mac_tile,excepted_endpoints,0
mac_tile,exceptions,6
mac_tile,hold_slack_ns,0.016428
mac_tile,period_ns,1
mac_tile,power_mw,45.2834
mac_tile,setup_slack_ns,0.029579
mac_tile,synth_cells,48463
mac_tile,timed_endpoints,37797
mac_tile,wire_length_um,295853
