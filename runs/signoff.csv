name,figure,value
trf,bench_c_row_efficiency,1
trf,cell_area_um2,11404
trf,core_area_um2,23188.9
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.010105
trf,period_ns,0.714
trf,power_mw,183.603
trf,setup_slack_ns,0.014227
trf,synth_cells,50991
trf,timed_endpoints,94686
trf,wire_length_um,509641
