name,figure,value
mac_tile,cell_area_um2,7243.55
mac_tile,core_area_um2,19583.3
mac_tile,die_area_um2,19852.3
mac_tile,synth_cells,48527
