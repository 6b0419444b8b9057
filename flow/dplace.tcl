source flow/settings.tcl
open_stage stitch

set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer at its pin. scan_en is held by case
# analysis in the functional constraints, which buffer_ports skips, so its
# buffer and tree are made here. The nets between each pin and its buffer
# are then held (settings, PORT NETS).
buffer_ports
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -buffer_cell $port_buffer -net [$scan_enable getName] -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered
connect_supplies

set held_ports 0
set unbuffered {}
foreach net [port_signal_nets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [$net getName]
    incr held_ports
  } else {
    lappend unbuffered [$net getName]
  }
}
puts "port nets held with their buffers: $held_ports; without a buffer: [llength $unbuffered] [lrange $unbuffered 0 9]"

# SRAM CLOCK LEADS
# The tree gives the SRAM clock pins their lead over the registers that
# drive the SRAM (sram_clock_leads), and the SRAM read stage is closed with
# it. With ideal clocks and no lead, repair spends itself on SRAM read paths
# that the tree will mend and gives up on register paths that stay short.
# The leads are constraints of this session only; the database keeps none.
set lead_pins 0
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
  foreach {clock_pin lead} $sram_clock_leads {
    set pin [get_pins [get_full_name $inst]/$clock_pin]
    if {[llength $pin] != 1} {
      error "no clock pin $clock_pin on [get_full_name $inst]"
    }
    set_clock_latency [expr {-$lead}] $pin
    incr lead_pins
  }
}
if {$lead_pins != 16 * [llength $sram_clock_leads] / 2} {
  error "$lead_pins SRAM clock pins take a lead, expected [expr {16 * [llength $sram_clock_leads] / 2}], two for each of the 16 SRAMs"
}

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
