source flow/settings.tcl
set ::clock_tree_built 1
open_corners finish

set block [ord::get_db_block]
set report_dir [stage_dir eco]
file mkdir $report_dir

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner [stage_dir finish]/$design.spef
}
read_constraints

# ACCUMULATE STAGES
balance_stages

# FINDINGS
proc findings {} {
  return [dict create \
    setup [worst_slack -max -scene slow] \
    hold [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}
set before [findings]
report_checks -path_delay max -scene slow -group_path_count 20 -digits 1 > $report_dir/timing_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/timing_hold_before.rpt
# Setup or hold below the ECO's own margins also starts a round, so the
# margins hold for the wires that sign-off extracts.
set work [expr {[dict get $before setup] < $eco_setup_margin || [dict get $before hold] < $eco_hold_margin || \
  [dict get $before slew] > 0 || [dict get $before capacitance] > 0}]

# Instances by master and place, and nets by the pins on them, to find
# what the repairs change.
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

if {$work} {
  puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    {*}[dict values $before]]

  # REPAIRS
  remove_fillers
  global_route -start_incremental
  set instances_before [instance_state]
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  swap_to_slvt $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # PLACEMENT OF NEW AND RESIZED CELLS
  # Every other cell is locked while the placer legalizes, so only these
  # move, and is placed again after.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || \
        [lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF TOUCHED NETS
  # A net is rerouted when its pins changed or one of its cells is new,
  # resized or moved.
  set instances_after [instance_state]
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {!$redo && (![dict exists $instances_before $inst_name] || \
          [dict get $instances_before $inst_name] ne [dict get $instances_after $inst_name])} {
        set redo 1
      }
    }
    if {$redo} {
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO: [llength $changed] new or resized cells, [llength $touched] nets routed again"

  # ROUTING AND FILL
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  filler_placement $fill_cells
  connect_supplies
  check_placement -verbose
  set summary_lines [list \
    [format "%-20s %10d" "cells changed" [llength $changed]] \
    [format "%-20s %10d" "nets routed again" [llength $touched]]]
} else {
  puts [format "ECO: nothing to fix, setup %.1f ps and hold %.1f ps are met, no slew or capacitance violations" \
    [dict get $before setup] [dict get $before hold]]
  set summary_lines [list "nothing to fix"]
}
# ROUTING CHECK
file delete $report_dir/drc_check.rpt
drt::check_drc -output_file $report_dir/drc_check.rpt
set drc_count 0
if {[file exists $report_dir/drc_check.rpt]} {
  set file [open $report_dir/drc_check.rpt]
  set drc_count [regexp -all {violation type} [read $file]]
  close $file
}

# OUTPUTS
# The database and DEFs are written before extraction, which drops the
# router's patches.
save_stage eco
set final_dir [stage_dir final]
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_verilog -remove_cells $fill_cells $report_dir/$design.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design.spef
}
read_constraints
set after [findings]
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $report_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
set summary_lines [concat $summary_lines [write_clock_report $report_dir/clock.rpt]]
report_clock_skew -digits 1 > $report_dir/skew.rpt
lappend summary_lines [format "%-20s %10.1f -> %.1f ps" "setup, ECO" [dict get $before setup] [dict get $after setup]]
lappend summary_lines [format "%-20s %10.1f -> %.1f ps" "hold, ECO" [dict get $before hold] [dict get $after hold]]
lappend summary_lines [format "%-20s %10d -> %d" "slew misses, ECO" [dict get $before slew] [dict get $after slew]]
lappend summary_lines [format "%-20s %10d -> %d" "load misses, ECO" [dict get $before capacitance] [dict get $after capacitance]]
lappend summary_lines [format "%-20s %10d" "router DRC" $drc_count]
write_summary eco $summary_lines
