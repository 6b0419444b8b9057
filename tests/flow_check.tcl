source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set layout $::env(CHECK_DEF)
set sdc_file $func_sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
set pending_file signoff/pending

set results {}
proc result {item passed figure} {
  lappend ::results [list flow_check/$::stage/$item $passed $figure]
}

# Runs one check. One that stops with an error fails.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result $item 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# DESIGN
if {$stage ni {placed routed}} {
  puts "flow check: CHECK_STAGE must be placed or routed, not $stage"
  exit 2
}
if {![file exists $layout]} {
  puts "flow check: no layout $layout"
  exit 2
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# CONSTRAINTS
# Any warning while the constraints are read means a name that matches
# nothing or a command that does nothing. The libraries' own warnings come
# out when the timing graph is first built, so that is done before. The
# placed design is timed with ideal clocks, the routed one with its tree
# and extracted wires.
worst_slack -max
set ::clock_tree_built [expr {$stage eq "routed"}]
check sdc {
  with_output_to_variable text {read_sdc $sdc_file}
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  result sdc [expr {$warnings eq {}}] [expr {$warnings eq {} ? "no warnings" : [join $warnings "; "]}]
}
set parasitics 0
check parasitics {
  if {$stage eq "placed"} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $layout].check.spef
    write_spef $spef
    read_spef $spef
    read_sdc $sdc_file
  }
  set parasitics 1
}

# With ideal clocks the SRAM clock pins get the lead over their registers
# that the tree gives them (sram_clock_leads), since the SRAM read stage is
# closed with it.
if {$stage eq "placed"} {
  foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    foreach {clock_pin lead} $sram_clock_leads {
      set_clock_latency [expr {-$lead}] [get_pins [get_full_name $inst]/$clock_pin]
    }
  }
}

# check_setup prints nothing for a design whose every endpoint is timed.
check constrained {
  with_output_to_variable text {check_setup -verbose}
  set lines [regexp -all -inline -line {^\S.*$} $text]
  result constrained [expr {$lines eq {}}] [expr {$lines eq {} ? "check_setup clean" : [join [lrange $lines 0 4] "; "]}]
}

# MACROS
check macros {
  set die [$block getDieArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] leaves the die"
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "[$inst getName] overlaps $name at ([micron [$box xMin]], [micron [$box yMin]])"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  result macros [expr {$faults eq {}}] [expr {$faults eq {} ? "[llength $boxes] macros inside the die, apart" : [join $faults "; "]}]
}
check placement {
  set placement_faults [catch {check_placement -verbose} message]
  result placement [expr {!$placement_faults}] [expr {$placement_faults ? $message : "legal"}]
}

# SUPPLIES
check supply_pins {
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  result supply_pins [expr {$open_pins eq {}}] "[llength $open_pins] unconnected supply pins [lrange $open_pins 0 4]"
}
foreach net_name {VDD VSS} {
  check grid_$net_name {
    set grid_faults [catch {check_power_grid -net $net_name} message]
    result grid_$net_name [expr {!$grid_faults}] [expr {$grid_faults ? $message : "connected"}]
  }
}

# ROUTING
# A signal net with two or more terminals needs wires.
if {$stage eq "routed"} {
  check unrouted {
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    result unrouted [expr {$unrouted eq {}}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"
  }
  check router_drc {
    set report [file rootname $layout].drc.rpt
    file delete $report
    drt::check_drc -output_file $report
    set markers 0
    if {[file exists $report]} {
      set file [open $report]
      set markers [regexp -all {violation type} [read $file]]
      close $file
    }
    result router_drc [expr {$markers == 0}] "$markers markers"
  }
}

# SLACK
# Setup at SS, and hold at both corners once routed. Hold is repaired only
# behind the clock tree, so a placement with ideal clocks is not held to it.
check setup {
  if {!$parasitics} {
    error "no parasitics"
  }
  set slack [worst_slack -max -scene slow]
  result setup [expr {$slack >= 0}] [format "%.1f ps at SS" $slack]
}
if {$stage eq "routed"} {
  check hold {
    if {!$parasitics} {
      error "no parasitics"
    }
    set slack [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
    result hold [expr {$slack >= 0}] [format "%.1f ps" $slack]
  }
}

# VERDICT
# An item that signoff/pending lists is printed but does not fail.
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $file
}
set failures 0
foreach item $results {
  lassign $item name passed figure
  set listed 0
  foreach key $pending {
    if {[string match $key $name]} {
      set listed 1
    }
  }
  if {$passed} {
    puts "PASS    $name: $figure"
  } elseif {$listed} {
    puts "PENDING $name: $figure"
  } else {
    puts "FAIL    $name: $figure"
    incr failures
  }
}
puts "flow check $stage $layout: [expr {[llength $results] - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
