name,figure,value
trf,bench_c_row_efficiency,1
trf,cell_area_um2,11572.4
trf,core_area_um2,23188.9
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.010479
trf,period_ns,0.714
trf,power_mw,187.776
trf,setup_slack_ns,0.014818
trf,synth_cells,55240
trf,timed_endpoints,94638
trf,wire_length_um,520456
