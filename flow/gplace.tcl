source flow/settings.tcl
open_stage spares

# PORT NETS
# Held from the placement's own buffering (settings, PORT NETS), and freed
# once it is done, for the cloning and the scan chains.
set held_nets 0
foreach net [port_signal_nets] {
  set_dont_touch [$net getName]
  incr held_nets
}
puts "port nets held from the placement's buffering: $held_nets"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach net [port_signal_nets] {
  unset_dont_touch [$net getName]
}

# REPORT
estimate_parasitics -placement
file mkdir [stage_dir gplace]
report_design_area > [stage_dir gplace]/area.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > [stage_dir gplace]/timing.rpt
report_wns > [stage_dir gplace]/wns.rpt
report_tns >> [stage_dir gplace]/wns.rpt

save_stage gplace
