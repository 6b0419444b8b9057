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
trf-1500,bench_c_row_efficiency,1
trf-1500,cell_area_um2,11851.8
trf-1500,core_area_um2,23188.9
trf-1500,die_area_um2,23354
trf-1500,die_aspect,4
trf-1500,excepted_endpoints,0
trf-1500,exceptions,1
trf-1500,hold_slack_ns,0.009679
trf-1500,period_ns,0.666
trf-1500,power_mw,195.177
trf-1500,setup_slack_ns,0.01412
trf-1500,synth_cells,52203
trf-1500,timed_endpoints,94759
trf-1500,wire_length_um,516377
trf-dense,bench_c_row_efficiency,1
trf-dense,cell_area_um2,11763.8
trf-dense,core_area_um2,20795.7
trf-dense,die_area_um2,20960.8
trf-dense,excepted_endpoints,0
trf-dense,exceptions,1
trf-dense,hold_slack_ns,0.008862
trf-dense,period_ns,0.714
trf-dense,power_mw,183.845
trf-dense,setup_slack_ns,0.016523
trf-dense,synth_cells,51324
trf-dense,timed_endpoints,94749
trf-dense,wire_length_um,540317
