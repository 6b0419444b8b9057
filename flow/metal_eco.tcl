source flow/settings.tcl
set ::clock_tree_built 1

# A functional change on a finished layout, made in spare cells and metal
# alone: no cell is added, moved, resized or removed. ECO_BASE is the start
# database and ECO_PATCH the change, as lists of spare gates and moved pins.
set base_db $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
set report_dir [stage_dir metal_eco]
file mkdir $report_dir

# DATABASE AND TIMING
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $base_db
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $patch

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal ECO: net $name is not in the start database"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal ECO: instance $inst_name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

# Cells in the start database, to show after the change that none was
# added, moved, resized or removed.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# SPARE CHOICE
# Each gate takes the nearest unused spare of its kind to the cell that it
# stands in for or beside.
set used {}
set choice {}
foreach {label kind pins output near} $eco_gates {
  if {[regexp {^([0-9.]+),([0-9.]+)$} $near -> near_x near_y]} {
    set x [expr {round($near_x * $dbu)}]
    set y [expr {round($near_y * $dbu)}]
  } else {
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} {
      error "metal ECO: instance $near, beside which $label stands, is not in the start database"
    }
    lassign [$anchor getLocation] x y
  }
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${spare_prefix}c*" $name] || [dict exists $used $name]} continue
    if {![string match "${kind}_ASAP7_75t_*" [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal ECO: no spare $kind left for $label"
  }
  dict set used [$best getName] $label
  dict set choice $label [list $best $near $best_distance]
}

# CONNECTIONS
# Spares and their tie nets are held from the repairs (dont_touch), which
# also bars a change of connection, so the hold is lifted for the change and
# set again after it.
set held {}
foreach {label kind pins output near} $eco_gates {
  set inst [lindex [dict get $choice $label] 0]
  lappend held $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $held} {
      lappend held $net
    }
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# New nets, for gate outputs and for moved pins that drive.
set new_nets {}
foreach name $eco_nets {
  dict set new_nets $name [odb::dbNet_create $block ${eco_name}_$name]
}
foreach {label kind pins output near} $eco_gates {
  if {$output eq ""} {
    dict set new_nets $label [odb::dbNet_create $block ${eco_name}_$label]
  }
}
proc target_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  return [find_net $name]
}

# Moved pins first, so that a net given a new driver has lost its old one.
foreach {inst_name pin from to} $eco_moves {
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "metal ECO: $inst_name/$pin is not on $from"
  }
  $iterm disconnect
  if {$to ne ""} {
    $iterm connect [target_net $to]
  }
}
foreach {label kind pins output near} $eco_gates {
  set inst [lindex [dict get $choice $label] 0]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal ECO: [$inst getName] has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [target_net $source]
  }
  set out [$inst findITerm Y]
  $out disconnect
  $out connect [target_net [expr {$output eq "" ? $label : $output}]]
}

# Every new or newly driven net has one driver.
set driven [dict values $new_nets]
foreach {label kind pins output near} $eco_gates {
  if {$output ne ""} {
    lappend driven [find_net $output]
  }
}
foreach net $driven {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "metal ECO: net [$net getName] has $drivers drivers"
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# No cell may have changed; only connections did.
set cells_after [cell_state]
if {$cells_after ne $cells_before} {
  error "metal ECO: cells were added, moved, resized or removed"
}

# ROUTING
# The router keeps the wires that still serve and trims those to pins that
# left their net, so only the changed connections are drawn anew. New nets
# keep to the lower layers, so that the change touches few masks.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
puts "metal ECO: [dict size $used] spares used, [llength $touched] nets changed"
set_net_routing -layers $eco_route_layers [get_nets ${eco_name}_*]

# A net of the base may add wire only up to its own top layer, and at least
# up to the top of the new nets' layers: a lower range would route it anew.
proc wire_top_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 { set layer [$decoder getLayer] }
      6 { set layer [[$decoder getVia] getTopLayer] }
      7 { set layer [[$decoder getTechVia] getTopLayer] }
      default { continue }
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
lassign [split $eco_route_layers -] eco_bottom eco_top
set eco_top_level [[[ord::get_db_tech] findLayer $eco_top] getRoutingLevel]
foreach name $touched {
  if {[string match ${eco_name}_* $name]} continue
  set top [expr {max($eco_top_level, [wire_top_layer [$block findNet $name]])}]
  set_net_routing -layers $eco_bottom-M$top [get_nets $name]
}
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
set wiring_faults [check_wiring -verbose]

set cells_after [cell_state]
if {$cells_after ne $cells_before} {
  error "metal ECO: the router added, moved or resized cells"
}

# RECORD
set file [open $report_dir/spares_used.rpt w]
puts $file [format "%-22s %-10s %-24s %16s  %s" gate kind spare "place (um)" "beside"]
foreach {label kind pins output near} $eco_gates {
  lassign [dict get $choice $label] inst near distance
  lassign [$inst getLocation] spare_x spare_y
  puts $file [format "%-22s %-10s %-24s %7.2f %7.2f  %s, %.2f um" $label $kind [$inst getName] \
    [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] $near [expr {double($distance) / $dbu}]]
}
close $file
set file [open $report_dir/spares_used.csv w]
puts $file "spare,kind,gate,x_um,y_um"
foreach {label kind pins output near} $eco_gates {
  set inst [lindex [dict get $choice $label] 0]
  lassign [$inst getLocation] spare_x spare_y
  puts $file [format "%s,%s,%s,%.3f,%.3f" [$inst getName] $kind $label \
    [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}]]
}
close $file
set file [open $report_dir/nets_changed.rpt w]
foreach name [lsort $touched] {
  set before [expr {[dict exists $nets_before $name] ? [llength [dict get $nets_before $name]] : 0}]
  set after [llength [net_pins [$block findNet $name]]]
  puts $file [format "%-40s %4d -> %d pins" $name $before $after]
}
close $file

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_stage metal_eco
set final_dir [stage_dir final]
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v

# TIMING ON EXTRACTED WIRES
if {$drc_count > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
write_spef $final_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design.spef
}
read_constraints
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $report_dir/timing_hold.rpt
set eco_pins {}
foreach {label kind pins output near} $eco_gates {
  lappend eco_pins [[lindex [dict get $choice $label] 0] getName]/Y
}
report_checks -path_delay max -scene slow -through [get_pins $eco_pins] -group_path_count 10 -digits 1 \
  > $report_dir/timing_setup_patch.rpt
report_checks -path_delay min -scene fast -through [get_pins $eco_pins] -group_path_count 10 -digits 1 \
  > $report_dir/timing_hold_patch.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
write_summary metal_eco [list \
  [format "%-20s %10d" "spares used" [dict size $used]] \
  [format "%-20s %10d" "nets changed" [llength $touched]] \
  [format "%-20s %10d" "router DRC" $drc_count] \
  [format "%-20s %10d" "wiring faults" $wiring_faults]]
if {$drc_count > 0 || $wiring_faults > 0} {
  error "metal ECO: $drc_count router violations and $wiring_faults wiring faults are left"
}
