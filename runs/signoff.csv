name,figure,value
trf,bench_c_row_efficiency,1
trf,cell_area_um2,11619.4
trf,core_area_um2,23354
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.01002
trf,period_ns,0.714
trf,power_mw,188.066
trf,setup_slack_ns,0.008858
trf,synth_cells,55240
trf,timed_endpoints,94658
trf,wire_length_um,523766
