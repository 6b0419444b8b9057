name,figure,value
trf,bench_c_row_efficiency,1
trf,bench_kernels_cfg_c_row_rate,0.8327
trf,bench_kernels_cfg_moves_kernel_1,0
trf,bench_kernels_cfg_moves_kernel_2,2
trf,bench_kernels_zero_c_row_rate,0.8327
trf,bench_kernels_zero_moves_kernel_1,0
trf,bench_kernels_zero_moves_kernel_2,2
trf,bench_kernels_zeroall_c_row_rate,0.8327
trf,bench_kernels_zeroall_moves_kernel_1,0
trf,bench_kernels_zeroall_moves_kernel_2,2
trf,cell_area_um2,11909.6
trf,core_area_um2,23188.9
trf,die_area_um2,23354
trf,die_aspect,4
trf,excepted_endpoints,0
trf,exceptions,1
trf,hold_slack_ns,0.009213
trf,period_ns,0.714
trf,power_mw,184.169
trf,setup_slack_ns,0.016057
trf,synth_cells,51751
trf,timed_endpoints,94729
trf,wire_length_um,526503
trf-1500,bench_c_row_efficiency,1
trf-1500,bench_kernels_cfg_c_row_rate,0.8327
trf-1500,bench_kernels_cfg_moves_kernel_1,0
trf-1500,bench_kernels_cfg_moves_kernel_2,2
trf-1500,bench_kernels_zero_c_row_rate,0.8327
trf-1500,bench_kernels_zero_moves_kernel_1,0
trf-1500,bench_kernels_zero_moves_kernel_2,2
trf-1500,bench_kernels_zeroall_c_row_rate,0.8327
trf-1500,bench_kernels_zeroall_moves_kernel_1,0
trf-1500,bench_kernels_zeroall_moves_kernel_2,2
trf-1500,cell_area_um2,12387.1
trf-1500,core_area_um2,23188.9
trf-1500,die_area_um2,23354
trf-1500,die_aspect,4
trf-1500,excepted_endpoints,0
trf-1500,exceptions,1
trf-1500,hold_slack_ns,0.008446
trf-1500,period_ns,0.666
trf-1500,power_mw,198.166
trf-1500,setup_slack_ns,0.00931
trf-1500,synth_cells,52564
trf-1500,timed_endpoints,94724
trf-1500,wire_length_um,536208
trf-dense,bench_c_row_efficiency,1
trf-dense,bench_kernels_cfg_c_row_rate,0.8327
trf-dense,bench_kernels_cfg_moves_kernel_1,0
trf-dense,bench_kernels_cfg_moves_kernel_2,2
trf-dense,bench_kernels_zero_c_row_rate,0.8327
trf-dense,bench_kernels_zero_moves_kernel_1,0
trf-dense,bench_kernels_zero_moves_kernel_2,2
trf-dense,bench_kernels_zeroall_c_row_rate,0.8327
trf-dense,bench_kernels_zeroall_moves_kernel_1,0
trf-dense,bench_kernels_zeroall_moves_kernel_2,2
trf-dense,cell_area_um2,12131.9
trf-dense,core_area_um2,20795.7
trf-dense,die_area_um2,20960.8
trf-dense,excepted_endpoints,0
trf-dense,exceptions,1
trf-dense,hold_slack_ns,0.0099
trf-dense,period_ns,0.714
trf-dense,power_mw,186.394
trf-dense,setup_slack_ns,0.010844
trf-dense,synth_cells,51751
trf-dense,timed_endpoints,94724
trf-dense,wire_length_um,549404
