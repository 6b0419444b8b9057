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
  set sdc_file constraints/${design}_$mode.sdc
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

puts [format "PERIOD %.3f" [get_property [lindex [all_clocks] 0] period]]
puts [format "SLACK %.3f %.3f" [worst_slack -max] [worst_slack -min]]
puts "DONE $mode"
