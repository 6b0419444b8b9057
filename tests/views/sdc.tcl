proc fail {message} {
  puts "sdc: $message"
  exit 1
}

foreach name {VIEWS_MODE VIEWS_DIR VIEWS_FINAL} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode $::env(VIEWS_MODE)

source flow/settings.tcl
set sdc_file $::env(VIEWS_DIR)/${design}_$mode.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set sdc_file $::env(VIEWS_SDC)
}

# The committed constraints stand beside the delivered ones as they were
# read when the views were written, behind the built clock tree.
if {[info exists ::env(VIEWS_COMMITTED)]} {
  set sdc_file [dict get [list func $func_sdc shift $shift_sdc] $mode]
  set ::clock_tree_built 1
}

# Sign-off's parasitics stand in for the flow's where the sign-off run's
# slack is to be met.
set spef_file $::env(VIEWS_FINAL)/$design.spef
if {[info exists ::env(VIEWS_SPEF)]} {
  set spef_file $::env(VIEWS_SPEF)
}

set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
foreach file [list $sdc_file $::env(VIEWS_FINAL)/$design.v $spef_file] {
  if {![file exists $file]} { fail "no $file" }
}

# DESIGN AT SS
# Both constraint files pick their SRAM derates by timing_corner. Left unset
# they take the slow figures late and the fast ones early, which is not the
# slow corner that sign-off times here.
set ::timing_corner slow
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(VIEWS_FINAL)/$design.v
link_design $design
read_spef $spef_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# CONSTRAINTS
# The libraries' own warnings come out when the timing graph is first built,
# so that is done before the delivered file is read. Every warning after it
# is the file's.
worst_slack -max
with_output_to_variable text {read_sdc $sdc_file}
foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text] {
  puts "WARNING $line"
}

# check_setup prints nothing for a design whose every endpoint is timed.
with_output_to_variable text {check_setup -verbose}
foreach line [regexp -all -inline -line {^\S.*$} $text] {
  puts "UNTIMED $line"
}

set clock [lindex [all_clocks] 0]
puts [format "PERIOD %.3f" [get_property $clock period]]
puts [format "SLACK %.3f %.3f" [worst_slack -max] [worst_slack -min]]

# REFERENCE REGISTER
# The register that the flow's rule picks on these parasitics, as the
# constraints did when the views were written.
if {[info exists ::env(VIEWS_PICK_REFERENCE)]} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set picked [lindex [at_mean_arrival $clock] 3]
  if {$picked eq ""} { fail "no register was picked against the mean clock arrival" }
  puts [format "PICKED %.3f %s" [mean_clock_arrival $clock] [get_full_name $picked]]
}

# Early and late clock arrival at the given registers, and the worst path of
# each kind, so that the port paths can be moved to another reference.
if {[info exists ::env(VIEWS_REFERENCES)]} {
  set clock_name [get_name $clock]
  foreach name $::env(VIEWS_REFERENCES) {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { fail "the reference $name names [llength $pins] pins" }
    with_output_to_variable text {report_arrival -digits 6 $pins}
    if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      fail "no rising clock arrival at $name: $text"
    }
    puts [format "ARRIVAL %.6f %.6f %s" $early $late $name]
  }

  group_path -name port_in -from [all_inputs -no_clocks]
  group_path -name port_out -to [all_outputs]
  group_path -name port_through -from [all_inputs -no_clocks] -to [all_outputs]
  set kinds {port_in input port_out output port_through through}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $ends]} { fail "no $side path" }
    foreach end $ends {
      set from [[get_property $end startpoint] is_top_level_port]
      set to [[get_property $end endpoint] is_top_level_port]
      set kind [lindex {internal input output through} [expr {$from + 2 * $to}]]
      set group [$end path_group]
      set expected [expr {[dict exists $kinds $group] ? [dict get $kinds $group] : "internal"}]
      if {$kind ne $expected} { fail "the $side path group $group holds $kind paths" }
      puts [format "WORST %s %s %.6f" $side $kind [get_property $end slack]]
    }
  }
}
puts "DONE $mode"
