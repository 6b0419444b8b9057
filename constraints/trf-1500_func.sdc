# CLOCK
create_clock -name clk -period 666 [get_ports clk]

source [file join [file dirname [info script]] trf_common.sdc]

# SCAN
# Scan shift is off in functional mode, so scan_en is held low and the shift paths are timed only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Op port
set_input_delay {*}$outside -max 390 [get_ports op_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports op_* -filter "direction == input"]
set_output_delay {*}$outside -max 390 [get_ports op_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports op_* -filter "direction == output"]

# Cache port
set_input_delay {*}$outside -max 300 [get_ports cache_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports cache_* -filter "direction == input"]
set_output_delay {*}$outside -max 300 [get_ports cache_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports cache_* -filter "direction == output"]

# Array port
set_input_delay {*}$outside -max 285 [get_ports array_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports array_* -filter "direction == input"]
set_output_delay {*}$outside -max 285 [get_ports array_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports array_* -filter "direction == output"]

# Reset and scan
set_input_delay {*}$outside -max 390 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 390 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
