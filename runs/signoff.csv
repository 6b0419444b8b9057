name,figure,value
trf,bench_c_row_efficiency,1
trf,cell_area_um2,11384.7
trf,core_area_um2,23188.9
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.01118
trf,period_ns,0.714
trf,power_mw,182.393
trf,setup_slack_ns,0.01463
trf,synth_cells,51417
trf,timed_endpoints,94744
trf,wire_length_um,507548
