set spread_limit 80.0

proc fail {message} {
  puts "stages: $message"
  puts "CHECK stages none $::spread_limit FAIL"
  write_report [list "Accumulate stages at SS" "" "stages: $message" "CHECK stages none $::spread_limit FAIL"]
  exit 1
}

# Returns what went wrong, or nothing once the report is in place.
proc write_report {lines} {
  if {$::report_path eq {}} {
    return {}
  }
  if {[catch {
    file mkdir [file dirname $::report_path]
    set file [open $::report_path.new w]
    puts $file [join $lines \n]
    close $file
    file rename -force $::report_path.new $::report_path
  } message]} {
    puts "stages: report $::report_path not written: $message"
    return $message
  }
  return {}
}

# An earlier run's report is removed first, so that a run that stops early
# leaves none behind.
set report_path {}
if {[info exists ::env(CHECK_REPORT)]} {
  set report_path $::env(CHECK_REPORT)
  if {[catch {file delete -force $report_path} message]} {
    set report_path {}
    fail "report $::env(CHECK_REPORT) not removed: $message"
  }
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
set stage_rows {}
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
  set startpoint [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  lappend stage_times $stage_time
  lappend stage_rows [list $stage $endpoint_count $slack $arrival $stage_time $startpoint $endpoint]
  puts [format "%-5s %5d endpoints  worst slack %6.1f ps  arrival %6.1f ps  stage time %6.1f ps  %s -> %s" \
    $stage $endpoint_count $slack $arrival $stage_time $startpoint $endpoint]
}

# SPREAD
# Stage time is the period less the worst slack, so setup, uncertainty and
# skew at the capture register count as they do for the clock.
set slowest [tcl::mathfunc::max {*}$stage_times]
set fastest [tcl::mathfunc::min {*}$stage_times]
set spread [expr {$slowest - $fastest}]
puts [format "slowest %.1f ps, fastest %.1f ps" $slowest $fastest]
set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
set check_line [format "CHECK stages %.1f %.0f %s" $spread $spread_limit $verdict]

# REPORT
set lines [list "Accumulate stages at SS" "" \
  "layout  $layout" \
  "timing  $timing, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, functional constraints" \
  [format "period  %.1f ps" $period] "" \
  [format "%-6s %9s %9s %11s %9s" stage endpoints slack_ps arrival_ps stage_ps]]
foreach row $stage_rows {
  lassign $row stage endpoint_count slack arrival stage_time startpoint endpoint
  lappend lines [format "%-6s %9d %9.1f %11.1f %9.1f" $stage $endpoint_count $slack $arrival $stage_time] \
    "       start $startpoint" "       end   $endpoint"
}
set slowest_stage [lindex $stage_names [lsearch -exact -real $stage_times $slowest]]
set fastest_stage [lindex $stage_names [lsearch -exact -real $stage_times $fastest]]
lappend lines "" \
  [format "slowest  %-6s %6.1f ps" $slowest_stage $slowest] \
  [format "fastest  %-6s %6.1f ps" $fastest_stage $fastest] \
  [format "spread          %6.1f ps against %.0f ps" $spread $spread_limit] "" $check_line
if {[write_report $lines] ne {}} {
  puts "CHECK stages none $spread_limit FAIL"
  exit 1
}
puts $check_line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
