source flow/settings.tcl
open_stage stitch

set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer. scan_en is held by case analysis in
# the functional constraints, which buffer_ports skips, so its buffer and
# tree are made here.
buffer_ports
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -buffer_cell $port_buffer -net [$scan_enable getName] -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered
connect_supplies

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
connect_supplies
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_dir [stage_dir dplace]
file mkdir $report_dir
report_design_area > $report_dir/area.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/timing_hold.rpt
report_wns -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/summary.rpt

set vt_counts {RVT 0 LVT 0 SLVT 0}
set cell_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor] && ![string match TAPCELL* $master_name]} {
    dict incr vt_counts [dict get {R RVT L LVT SL SLVT} $flavor]
    incr cell_count
  }
}
set summary [open $report_dir/summary.rpt a]
foreach flavor {RVT LVT SLVT} {
  puts $summary [format "%-5s %6d cells  %5.1f %%" $flavor [dict get $vt_counts $flavor] \
    [expr {100.0 * [dict get $vt_counts $flavor] / $cell_count}]]
}
close $summary

# IR ESTIMATE
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net_name -vsrc [stage_dir pdn]/$net_name.vsrc \
    -voltage_file $report_dir/$net_name.voltage.csv
  set voltages [open $report_dir/$net_name.voltage.csv]
  gets $voltages
  set worst 0.0
  while {[gets $voltages line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - ($net_name eq "VDD" ? $supply_voltage : 0.0))}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltages
  set summary [open $report_dir/summary.rpt a]
  puts $summary [format "IR %-3s  worst %.1f mV  %.2f %% of %.2f V" $net_name [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_voltage}] $supply_voltage]
  close $summary
}
report_power > $report_dir/power.rpt

save_stage dplace
