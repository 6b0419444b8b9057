set spread_limit 80.0

proc fail {message} {
  puts "stages: $message"
  puts "CHECK stages none $::spread_limit FAIL"
  exit 1
}

# DESIGN
# A DEF is read where the database comes from another tool or was edited.
source flow/settings.tcl
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
  if {![file exists $layout]} { fail "no layout $layout" }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $layout
} elseif {[info exists ::env(CHECK_DB)]} {
  set layout $::env(CHECK_DB)
  if {![file exists $layout]} { fail "no layout $layout" }
  read_db $layout
} else {
  fail "neither CHECK_DB nor CHECK_DEF is set"
}

# A clock port that drives only a few pins has a built tree.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]
read_sdc $func_sdc

# PARASITICS
set spef [file rootname $layout].spef
if {[file exists $spef]} {
  read_spef $spef
  set timing "routed, parasitics from $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set timing "placed, wires estimated from placement"
}
puts "timing: $timing, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, functional constraints at SS"

# STAGES
# R1 to R4 are the adder's registers in every lane. The write stage is the
# part of the group write register's paths that starts at R4.
set period [get_property [get_clocks clk] period]
set stage_names {r1 r2 r3 r4 write}
set stage_times {}
foreach stage $stage_names {
  if {$stage eq "write"} {
    set from [get_pins -quiet {g_lane\[*\].u_lane.u_add.r4_*/CLK}]
    set to [get_pins -quiet {u_group_*.g_slice\[*\].sram_wdata*/D}]
    if {[llength $from] == 0 || [llength $to] == 0} {
      fail "stage $stage: [llength $from] R4 clock pins, [llength $to] write register inputs"
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    set endpoint_count [llength $to]
  } else {
    set to [get_pins -quiet "g_lane\\\[*\\\].u_lane.u_add.${stage}_*/D"]
    if {[llength $to] == 0} {
      fail "stage $stage: no register inputs"
    }
    set ends [find_timing_paths -to $to -path_delay max -group_path_count 1]
    set endpoint_count [llength $to]
  }
  if {[llength $ends] == 0} {
    fail "stage $stage: no timed path to its $endpoint_count endpoints"
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  set slack [get_property $end slack]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set stage_time [expr {$period - $slack}]
  lappend stage_times $stage_time
  puts [format "%-5s %5d endpoints  worst slack %6.1f ps  arrival %6.1f ps  stage time %6.1f ps  %s -> %s" \
    $stage $endpoint_count $slack $arrival $stage_time \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# SPREAD
# Stage time is the period less the worst slack, so setup, uncertainty and
# skew at the capture register count as they do for the clock.
set slowest [tcl::mathfunc::max {*}$stage_times]
set fastest [tcl::mathfunc::min {*}$stage_times]
set spread [expr {$slowest - $fastest}]
puts [format "slowest %.1f ps, fastest %.1f ps" $slowest $fastest]
set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
puts [format "CHECK stages %.1f %.0f %s" $spread $spread_limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
