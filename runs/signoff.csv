name,figure,value
trf,bench_c_row_efficiency,1
trf,cell_area_um2,11754.4
trf,core_area_um2,23188.9
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.009647
trf,period_ns,0.714
trf,power_mw,183.842
trf,setup_slack_ns,0.012859
trf,synth_cells,51324
trf,timed_endpoints,94754
trf,wire_length_um,510127
