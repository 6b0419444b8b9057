source flow/settings.tcl
set ::clock_tree_built 1
open_corners grt

set report_dir [stage_dir drt]
file mkdir $report_dir

# DETAILED ROUTE
# Violations left at the first route's end get one more route, which keeps
# every sound wire and routes the rest anew. On trf-dense the first left 37
# at the SRAMs' M4 output pins, where hold buffers branch off, and the second
# none.
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
if {$drc_count > 0} {
  puts "$drc_count router violations left, routing again"
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
}

# The database is written before extraction, which drops the router's
# patches.
save_stage drt

# TIMING ON EXTRACTED WIRES
# With router violations left, shorts would stop the extraction, so it keeps
# its result for these reports, and the check after routing fails instead.
# The timer takes the extraction through a SPEF file.
if {$drc_count > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
read_constraints
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $report_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_wire_length -summary -detailed_route > $report_dir/wire_length.rpt
write_summary drt [list [format "%-20s %10d" "router DRC" $drc_count]]
