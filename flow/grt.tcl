source flow/settings.tcl
set ::clock_tree_built 1
open_corners cts placement

set report_dir [stage_dir grt]
file mkdir $report_dir

# GLOBAL ROUTE
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/congestion_first.rpt -verbose
estimate_parasitics -global_routing
read_constraints
set first_setup [worst_slack -max -scene slow]
set first_hold [worst_slack -min -scene fast]

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing to repair.
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations on global routes"
}

# TIMING REPAIR
# Setup repair takes back its moves where they cost hold slack, and the
# global routes leave hold misses that it can't take on (trf: 25 ps on the
# scan inputs of the read-address copies, whose clock the routes make later).
# The hold repair then costs setup where the load unit is crowded (trf-dense:
# 8 ps), so setup is repaired again after it.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
swap_to_slvt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
read_constraints

# REPORTS
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $report_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_wire_length -summary -global_route > $report_dir/wire_length.rpt

# Every entry of the congestion report is a gcell edge over its adjusted
# capacity. Overflow of the real capacity stops global_route with an error,
# so none is left here.
set crowded 0
if {[file exists $report_dir/congestion.rpt]} {
  set file [open $report_dir/congestion.rpt]
  set crowded [regexp -all {violation type} [read $file]]
  close $file
}
write_summary grt [list \
  [format "%-20s %10d" "overflow" 0] \
  [format "%-20s %10d" "over adjusted edges" $crowded] \
  [format "%-20s %10.1f ps" "setup before repair" $first_setup] \
  [format "%-20s %10.1f ps" "hold before repair" $first_hold]]

save_stage grt

# Detailed routing starts only from a setup miss it can still close.
set setup_slack [worst_slack -max -scene slow]
if {$setup_slack < $setup_limit_for_routing} {
  error [format "setup slack %.1f ps at SS after global route, under %.1f ps" $setup_slack $setup_limit_for_routing]
}
