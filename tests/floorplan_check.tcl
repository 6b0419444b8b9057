# TARGETS
# The outline and the starting utilization are the level's own, so GRADE
# must name the level.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
switch -- $grade {
  trf - trf-1500 {
    set target_die {305.64 76.41}    ;# frozen outline
    set target_aspect 4.0
    set target_utilization 0.62      ;# of the core, from the scan netlist
    set utilization_margin 0.01
    set utilization_growth 0.08      ;# taps, port buffers, clones and repair
  }
  trf-dense {
    set target_width 305.64          ;# trf's width
    set height_limit 68.77
    set area_limit 21018.5           ;# 90 % of trf's die
    set row_pitch 0.27
    # The scan netlist and the SRAMs fill 68 % of this core when it is
    # planned. The window allows 2 points below for a smaller netlist and 6
    # above for taps, port buffers, clones and repair, and stops at 74 % to
    # leave the router room in the denser core.
    set target_utilization 0.68
    set utilization_margin 0.02
    set utilization_growth 0.06
  }
  default {
    puts "floorplan check could not run: GRADE is '$grade', not trf, trf-1500 or trf-dense"
    exit 2
  }
}
set target_chains 16
set chain_end_limit 120.0
set chain_balance 1.05
set top_signal_layer M7
set supply_pin_layers {M8 M9}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Faults of a die, from the settings or the layout, against the level's outline
proc outline_faults {width height} {
  set faults {}
  if {[info exists ::target_die]} {
    lassign $::target_die target_width target_height
    if {abs($width - $target_width) > 1e-6 || abs($height - $target_height) > 1e-6} {
      lappend faults [format "%.3f by %.3f um, frozen outline %.2f by %.2f" $width $height $target_width $target_height]
    }
    return $faults
  }
  if {abs($width - $::target_width) > 1e-6} {
    lappend faults [format "%.3f um wide, target %.2f" $width $::target_width]
  }
  if {$height > $::height_limit + 1e-6} {
    lappend faults [format "%.3f um tall, limit %.2f" $height $::height_limit]
  }
  set rows [expr {$height / $::row_pitch}]
  if {abs($rows - round($rows)) > 1e-6} {
    lappend faults [format "%.3f um tall is not a whole number of %.2f um rows" $height $::row_pitch]
  }
  if {$width * $height > $::area_limit + 1e-6} {
    lappend faults [format "%.3f by %.3f um is %.1f um2, limit %.1f" $width $height [expr {$width * $height}] $::area_limit]
  }
  return $faults
}

proc run_checks {} {
  source flow/settings.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [micron [$die dx]]
  set height [micron [$die dy]]

  # FLOW SETTINGS
  if {[llength $die_size] != 2} {
    fail "settings: die $die_size is not a width and a height"
  } else {
    foreach fault [outline_faults {*}$die_size] {
      fail "settings: die $fault"
    }
  }
  if {[lindex $signal_layers end] ne $::top_signal_layer || [lindex $clock_layers end] ne $::top_signal_layer} {
    fail "settings: signals up to [lindex $signal_layers end], clock up to [lindex $clock_layers end], target $::top_signal_layer"
  }
  if {$supply_pin_layers ne $::supply_pin_layers} {
    fail "settings: supply pins on $supply_pin_layers, target $::supply_pin_layers"
  }
  if {$chain_count != $::target_chains || $chain_end_reach > $::chain_end_limit} {
    fail "settings: $chain_count chains ending within $chain_end_reach um"
  }
  foreach layer [list $horizontal_pin_layer $vertical_pin_layer] {
    if {[layer_number $layer] > [layer_number $::top_signal_layer]} {
      fail "settings: pins on $layer"
    }
  }

  # OUTLINE, CORE AND UTILIZATION
  # The core spans the die's width and leaves whole rows empty at the north
  # and south edges, so no rail or stack on an edge row crosses the outline.
  foreach fault [outline_faults $width $height] {
    fail "outline: $fault"
  }
  if {[llength $die_size] == 2 && (abs($width - [lindex $die_size 0]) > 1e-6 || abs($height - [lindex $die_size 1]) > 1e-6)} {
    fail [format "outline: %.3f by %.3f um, the settings give %.2f by %.2f" $width $height {*}$die_size]
  }
  if {[info exists ::target_aspect] && abs($width / $height - $::target_aspect) > 0.005 * $::target_aspect} {
    fail [format "outline: %.3f by %.3f um is not %.0f to 1" $width $height $::target_aspect]
  }
  set core [$block getCoreArea]
  set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
  set inset_south [micron [expr {[$core yMin] - [$die yMin]}]]
  set inset_north [micron [expr {[$die yMax] - [$core yMax]}]]
  if {[$core xMin] != [$die xMin] || [$core xMax] != [$die xMax]} {
    fail "core: does not span the die's width"
  }
  foreach {edge inset} [list south $inset_south north $inset_north] {
    if {$inset < $row_height - 1e-6 || abs($inset / $row_height - round($inset / $row_height)) > 1e-6} {
      fail [format "core: inset %.3f um at the %s edge, expected whole rows of %.3f um" $inset $edge $row_height]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "core: row [$row getName] lies outside the core"
      break
    }
  }
  set cell_area 0.0
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  set utilization [expr {$cell_area / ([micron [$core dx]] * [micron [$core dy]])}]
  set utilization_low [expr {$::target_utilization - $::utilization_margin}]
  set utilization_high [expr {$::target_utilization + $::utilization_growth}]
  if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization: %.1f %% of the core, window %.0f to %.0f %%" \
      [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
  }

  # SRAM ROW
  set slice_width [expr {($width - $west_end_length) / $slice_count}]
  if {[llength $srams] != 2 * $slice_count} {
    fail "srams: [llength $srams] of $sram_master, expected [expr {2 * $slice_count}]"
  }
  set row_y {}
  set pin_edges {}
  foreach inst $srams {
    set name [$inst getName]
    if {![regexp {group_?(\d+)\D+(\d+)} $name -> group slice]} {
      fail "srams: no group and slice in $name"
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set expected [expr {$group == 0 ? "MY" : "R0"}]
    if {$orient ne $expected} {
      fail "srams: $name is $orient, group $group must be $expected"
    }
    # The pins are on the master's left edge, so MY puts them on the east side.
    set pin_x [micron [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]]
    dict set pin_edges $slice $group $pin_x
    set slice_west [expr {$west_end_length + $slice * $slice_width}]
    if {[micron [$box xMin]] < $slice_west || [micron [$box xMax]] > $slice_west + $slice_width} {
      fail [format "srams: %s lies outside slice %d (x %.1f to %.1f)" $name $slice $slice_west \
        [expr {$slice_west + $slice_width}]]
    }
    lappend row_y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "srams: $name is [$inst getPlacementStatus], not fixed"
    }
  }
  if {[llength [lsort -unique $row_y]] > 1} {
    fail "srams: not in one row"
  }
  set top_gap [expr {$height - [micron [[[lindex $srams 0] getBBox] yMax]]}]
  set bottom_gap [micron [[[lindex $srams 0] getBBox] yMin]]
  if {!($bottom_gap > $top_gap && $top_gap > 0)} {
    fail [format "srams: row leaves %.1f um below and %.1f um above, the south band must be the deeper" \
      $bottom_gap $top_gap]
  }
  dict for {slice groups} $pin_edges {
    if {[dict size $groups] != 2} {
      fail "srams: slice $slice holds [dict size $groups] SRAMs"
      continue
    }
    set channel [expr {[dict get $groups 1] - [dict get $groups 0]}]
    if {$channel < 2 * $sram_halo_x + 4.0} {
      fail [format "srams: the pins of slice %d face a channel of %.1f um" $slice $channel]
    }
  }

  # KEEP-OUTS
  set keep_outs {}
  foreach inst $srams {
    set box [$inst getBBox]
    lappend keep_outs [list $inst [expr {[micron [$box xMin]] - $sram_halo_x}] [expr {[micron [$box yMin]] - $sram_halo_y}] \
      [expr {[micron [$box xMax]] + $sram_halo_x}] [expr {[micron [$box yMax]] + $sram_halo_y}]]
  }
  proc overlaps {box keep_out} {
    lassign $keep_out inst x0 y0 x1 y1
    return [expr {[micron [$box xMax]] > $x0 + 1e-3 && [micron [$box xMin]] < $x1 - 1e-3 && \
      [micron [$box yMax]] > $y0 + 1e-3 && [micron [$box yMin]] < $y1 - 1e-3}]
  }
  set rows_in_channels {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keep_out $keep_outs {
      if {[overlaps $box $keep_out]} {
        fail "keep-out: row [$row getName] runs into the halo of [[lindex $keep_out 0] getName]"
      }
    }
    dict for {slice groups} $pin_edges {
      if {[dict size $groups] == 2 && [micron [$box xMin]] >= [dict get $groups 0] && \
          [micron [$box xMax]] <= [dict get $groups 1]} {
        dict set rows_in_channels $slice 1
      }
    }
  }
  dict for {slice groups} $pin_edges {
    if {![dict exists $rows_in_channels $slice]} {
      fail "keep-out: the channel of slice $slice has no rows"
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach keep_out $keep_outs {
      if {[overlaps [$inst getBBox] $keep_out]} {
        incr intruders
        if {$intruders <= 5} {
          fail "keep-out: [$inst getName] lies in the halo of [[lindex $keep_out 0] getName]"
        }
      }
    }
  }

  # PINS
  set tech [ord::get_db_tech]
  set edge_pins {}
  set unplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {$boxes eq {}} {
      incr unplaced
      continue
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
      if {$layers ne [lsort $::supply_pin_layers]} {
        fail "pins: supply $name on $layers, target $::supply_pin_layers"
      }
      continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set x0 [micron [$box xMin]]
    set x1 [micron [$box xMax]]
    set y0 [micron [$box yMin]]
    set y1 [micron [$box yMax]]
    if {$y0 <= 0.0} {
      set edge south
    } elseif {$y1 >= $height} {
      set edge north
    } elseif {$x0 <= 0.0} {
      set edge west
    } else {
      set edge east
    }
    if {$name eq "clk" || [string match cache_* $name]} {
      set expected north
    } elseif {[string match array_* $name]} {
      set expected south
    } else {
      set expected west
    }
    if {$edge ne $expected} {
      fail "pins: $name is on the $edge edge, not the $expected"
    }
    set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
    if {[$layer getDirection] ne $direction || [layer_number [$layer getName]] > [layer_number $::top_signal_layer]} {
      fail "pins: $name on [$layer getName] at the $edge edge"
    }
    set along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    dict set edge_pins $name [list $edge [$layer getName] $along]
    dict lappend edge_layers $edge,[$layer getName] [list $along [micron [$layer getPitch]] $name]
  }
  if {$unplaced > 0} {
    fail "pins: $unplaced ports have no pin"
  }
  dict for {key pins} $edge_layers {
    set previous {}
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin along pitch name
      if {$previous ne {} && $along - [lindex $previous 0] < $pitch - 1e-3} {
        fail [format "pins: %s and %s are %.3f um apart on %s" [lindex $previous 2] $name \
          [expr {$along - [lindex $previous 0]}] $key]
      }
      set previous $pin
    }
  }
  proc pin_along {name} {
    upvar edge_pins edge_pins
    if {![dict exists $edge_pins $name]} {
      fail "pins: $name is missing"
      return -1
    }
    return [lindex [dict get $edge_pins $name] 2]
  }
  if {abs([pin_along clk] - $width / 2) > 1.0} {
    fail [format "pins: clk at x %.2f, not at the centre of the north edge" [pin_along clk]]
  }
  set column_width [expr {$width / $array_columns}]
  foreach bus {array_a_data array_b_data array_sum_data} {
    set previous -1
    for {set bit 0} {$bit < 32 * $array_columns} {incr bit} {
      set x [pin_along "$bus\[$bit\]"]
      set column [expr {$bit / 32}]
      if {$x < $column * $column_width || $x > ($column + 1) * $column_width} {
        fail [format "pins: %s\[%d\] at x %.2f is outside array column %d" $bus $bit $x $column]
      } elseif {$x <= $previous} {
        fail "pins: $bus\[$bit\] is out of order"
      }
      set previous $x
    }
  }
  set bytes_per_slice [expr {64 / $slice_count}]
  foreach {bus bits_per_byte} {cache_rsp_data 8 cache_st_data 8 cache_st_mask 1} {
    set previous -1
    for {set bit 0} {$bit < 64 * $bits_per_byte} {incr bit} {
      set x [pin_along "$bus\[$bit\]"]
      set slice [expr {$bit / $bits_per_byte / $bytes_per_slice}]
      set slice_west [expr {$west_end_length + $slice * $slice_width}]
      if {$x < $slice_west || $x > $slice_west + $slice_width} {
        fail [format "pins: %s\[%d\] at x %.2f is outside SRAM slice %d" $bus $bit $x $slice]
      } elseif {$x <= $previous} {
        fail "pins: $bus\[$bit\] is out of order"
      }
      set previous $x
    }
  }

  # SCAN CHAINS
  # A chain is followed from scan_in through every SI and QN to scan_out,
  # through any buffers or inverters between them.
  proc next_links {net} {
    set links {}
    set pending [list $net]
    set seen {}
    while {$pending ne {}} {
      set pending [lassign $pending current]
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB\d)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend links [list flop $inst]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend links [list port $bterm]
        }
      }
    }
    return $links
  }
  # Spare flops stay off the chains by design.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  set chained {}
  set lengths {}
  for {set chain 0} {$chain < $::target_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "scan: scan_in\[$chain\] is missing"
      continue
    }
    set links [next_links [$scan_in getNet]]
    set flops {}
    set ending ""
    while {[llength $links] == 1} {
      lassign [lindex $links 0] kind link
      if {$kind eq "port"} {
        set ending [$link getName]
        break
      }
      if {[dict exists $chained $link]} {
        set ending "a loop at [$link getName]"
        break
      }
      dict set chained $link $chain
      lappend flops $link
      set links [next_links [[$link findITerm QN] getNet]]
    }
    if {$ending ne "scan_out\[$chain\]"} {
      set where [expr {$ending ne "" ? $ending : "[llength $links] next links"}]
      fail "scan: chain $chain ends at $where after [llength $flops] flops"
      continue
    }
    lappend lengths [llength $flops]
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
      set box [$end getBBox]
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x > $::chain_end_limit} {
        fail [format "scan: chain %d ends at %s, %.1f um from the west edge" $chain [$end getName] $x]
      }
    }
  }
  if {[dict size $chained] != $scan_flops} {
    fail "scan: [dict size $chained] of $scan_flops scan flops are on a chain"
  }
  if {$lengths ne {} && [tcl::mathfunc::max {*}$lengths] > $::chain_balance * [tcl::mathfunc::min {*}$lengths]} {
    fail "scan: chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }

  puts [format "checked %s for %s: %.3f x %.3f um, utilization %.1f %%, %d SRAMs, %d pins, %d chains of %s flops" \
    $::env(CHECK_DEF) $::grade $width $height [expr {100 * $utilization}] [llength $srams] [dict size $edge_pins] \
    [llength $lengths] [join [lsort -unique -integer $lengths] /]]
}

# A check that cannot run counts as failed.
if {[catch run_checks message]} {
  puts "floorplan check could not run: $message"
  exit 2
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {$failures ne {}} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
exit 0
