name,figure,value
trf,bench_c_row_efficiency,1
trf,bench_kernels_cfg_c_row_rate,0.855
trf,bench_kernels_cfg_moves_kernel_1,0
trf,bench_kernels_cfg_moves_kernel_2,2
trf,bench_kernels_zero_c_row_rate,0.855
trf,bench_kernels_zero_moves_kernel_1,0
trf,bench_kernels_zero_moves_kernel_2,2
trf,bench_kernels_zeroall_c_row_rate,0.855
trf,bench_kernels_zeroall_moves_kernel_1,0
trf,bench_kernels_zeroall_moves_kernel_2,2
trf,bench_lone_read_start_gap,12
trf,bench_move_mix_longest_span,26
trf,bench_move_rows_late_gap,10
trf,bench_single_move_longest_span,26
trf,cell_area_um2,12290.8
trf,core_area_um2,23188.9
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.009859
trf,period_ns,0.714
trf,power_mw,185.187
trf,setup_slack_ns,0.009831
trf,synth_cells,51762
trf,timed_endpoints,94714
trf,wire_length_um,525879
trf-1500,bench_c_row_efficiency,1
trf-1500,bench_kernels_cfg_c_row_rate,0.855
trf-1500,bench_kernels_cfg_moves_kernel_1,0
trf-1500,bench_kernels_cfg_moves_kernel_2,2
trf-1500,bench_kernels_zero_c_row_rate,0.855
trf-1500,bench_kernels_zero_moves_kernel_1,0
trf-1500,bench_kernels_zero_moves_kernel_2,2
trf-1500,bench_kernels_zeroall_c_row_rate,0.855
trf-1500,bench_kernels_zeroall_moves_kernel_1,0
trf-1500,bench_kernels_zeroall_moves_kernel_2,2
trf-1500,bench_lone_read_start_gap,12
trf-1500,bench_move_mix_longest_span,26
trf-1500,bench_move_rows_late_gap,10
trf-1500,bench_single_move_longest_span,26
trf-1500,cell_area_um2,12369
trf-1500,core_area_um2,23188.9
trf-1500,die_area_um2,23354
trf-1500,die_aspect,4
trf-1500,excepted_endpoints,0
trf-1500,exceptions,1
trf-1500,hold_slack_ns,0.009165
trf-1500,period_ns,0.666
trf-1500,power_mw,196.346
trf-1500,setup_slack_ns,0.010774
trf-1500,synth_cells,53575
trf-1500,timed_endpoints,94709
trf-1500,wire_length_um,532740
trf-dense,bench_c_row_efficiency,1
trf-dense,bench_kernels_cfg_c_row_rate,0.855
trf-dense,bench_kernels_cfg_moves_kernel_1,0
trf-dense,bench_kernels_cfg_moves_kernel_2,2
trf-dense,bench_kernels_zero_c_row_rate,0.855
trf-dense,bench_kernels_zero_moves_kernel_1,0
trf-dense,bench_kernels_zero_moves_kernel_2,2
trf-dense,bench_kernels_zeroall_c_row_rate,0.855
trf-dense,bench_kernels_zeroall_moves_kernel_1,0
trf-dense,bench_kernels_zeroall_moves_kernel_2,2
trf-dense,bench_lone_read_start_gap,12
trf-dense,bench_move_mix_longest_span,26
trf-dense,bench_move_rows_late_gap,10
trf-dense,bench_single_move_longest_span,26
trf-dense,cell_area_um2,12373.9
trf-dense,core_area_um2,20795.7
trf-dense,die_area_um2,20960.8
trf-dense,excepted_endpoints,0
trf-dense,exceptions,1
trf-dense,hold_slack_ns,0.008107
trf-dense,period_ns,0.714
trf-dense,power_mw,186.054
trf-dense,setup_slack_ns,0.01392
trf-dense,synth_cells,51762
trf-dense,timed_endpoints,94734
trf-dense,wire_length_um,545334
