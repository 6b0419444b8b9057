source flow/settings.tcl
open_stage spares

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPORT
estimate_parasitics -placement
file mkdir [stage_dir gplace]
report_design_area > [stage_dir gplace]/area.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > [stage_dir gplace]/timing.rpt
report_wns > [stage_dir gplace]/wns.rpt
report_tns >> [stage_dir gplace]/wns.rpt

save_stage gplace
