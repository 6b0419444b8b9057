source flow/settings.tcl
set ::clock_tree_built 1
open_corners drt

set report_dir [stage_dir finish]
file mkdir $report_dir

# FILL
# Every gap in the rows gets a filler, beside the taps that stay.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches. The netlist leaves the fillers out.
save_stage finish
write_verilog -remove_cells $fill_cells $report_dir/$design.v

# TIMING ON EXTRACTED WIRES
# One set of extraction rules serves both corners. The timer takes the
# extraction through the SPEF file, which the ECO stage reads too.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
read_constraints
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $report_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
write_summary finish
