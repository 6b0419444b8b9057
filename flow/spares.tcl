source flow/settings.tcl
open_stage scan

# SPARE CELLS
# Clusters of spare cells for a late change made in the metal masks alone.
# They are placed and fixed before the logic is placed, so the placer works
# round them, and they keep their masters and places to the end: the gates
# and tie cells are held (dont_touch), and nothing drives or reads through
# them that a repair would see. Spare flops take the free-running clock as
# ordinary sinks of the tree, so a flop used by a change needs no new clock
# wire. A held flop would stop the tree builder, so the flops are fixed in
# place but not held; with D, SE and SI tied and QN open they are on no
# timing path that a repair could size. They are on no scan chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# FREE SITES
# Each row's free stretches, in dbu, once the placed instances (SRAMs, taps)
# are taken out.
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The SRAMs' pin edges keep a clear strip, which their pin access needs.
set clearance [expr {round($spare_sram_pin_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm rdata_out\[0\]] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  lappend obstacles [list [expr {$edge - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {$edge + $clearance}] [expr {[$box yMax] + $clearance}]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set next {}
    foreach stretch $free {
      lassign $stretch a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend next $stretch
        continue
      }
      if {$x0 > $a} { lappend next [list $a $x0] }
      if {$x1 < $b} { lappend next [list $x1 $b] }
    }
    set free $next
  }
  lappend rows [dict create row $row x0 [$box xMin] y0 [$box yMin] y1 [$box yMax] site $site_width \
    orient [$row getOrient] free $free]
}
if {$rows eq {}} {
  error "the floorplan has no rows"
}

# CLUSTER CONTENTS
set cluster_cells {}
set cluster_width 0
foreach {kind master_name count tie} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend cluster_cells [list ${kind}_$k $master $tie $kind]
    incr cluster_width [$master getWidth]
  }
}
foreach {tie master_name} [list lo $spare_tie_lo hi $spare_tie_hi] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "tie master $master_name is not in the libraries"
  }
  set cluster_cells [linsert $cluster_cells [expr {$tie eq "lo" ? 0 : [llength $cluster_cells]}] \
    [list tie$tie $master {} tie$tie]]
  incr cluster_width [$master getWidth]
}

# TARGETS
set core [$block getCoreArea]
set targets {}
lassign $spare_base_grid columns grid_rows
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend targets [list base \
      [expr {round([$core xMin] + ($i + 0.5) * [$core dx] / $columns)}] \
      [expr {round([$core yMin] + ($j + 0.5) * [$core dy] / $grid_rows)}]]
  }
}
foreach box $spare_dense_boxes {
  lassign $box x0 y0 x1 y1 box_columns box_rows
  for {set j 0} {$j < $box_rows} {incr j} {
    for {set i 0} {$i < $box_columns} {incr i} {
      lappend targets [list dense \
        [expr {round(($x0 + ($i + 0.5) * ($x1 - $x0) / $box_columns) * $dbu)}] \
        [expr {round(($y0 + ($j + 0.5) * ($y1 - $y0) / $box_rows) * $dbu)}]]
    }
  }
}

# PLACEMENT
# Each cluster takes one stretch of a row, the free one whose centre lies
# nearest its target, within 15 um above or below it.
set reach [expr {round(15.0 * $dbu)}]
proc best_window {tx ty width} {
  set best {}
  set index 0
  foreach entry $::rows {
    set row_y [expr {([dict get $entry y0] + [dict get $entry y1]) / 2}]
    set dy [expr {abs($row_y - $ty)}]
    if {$dy <= $::reach} {
      set site [dict get $entry site]
      set origin [dict get $entry x0]
      set sites [expr {($width + $site - 1) / $site}]
      set span [expr {$sites * $site}]
      foreach stretch [dict get $entry free] {
        lassign $stretch a b
        if {$b - $a < $span} continue
        # First site of the window, nearest the target and inside the stretch.
        set want [expr {$tx - $span / 2}]
        set first [expr {$origin + round(double($want - $origin) / $site) * $site}]
        set low [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
        set high [expr {$origin + (($b - $span - $origin) / $site) * $site}]
        if {$high < $low} continue
        set first [expr {min(max($first, $low), $high)}]
        set cost [expr {abs($first + $span / 2 - $tx) + $dy}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $first $span]
        }
      }
    }
    incr index
  }
  return $best
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "the clock port has no net"
}
file mkdir [stage_dir spares]
set csv [open [stage_dir spares]/spares.csv w]
puts $csv "cluster,instance,kind,master,x_um,y_um,orient,target_x_um,target_y_um"
set cluster 0
set placed_cells 0
set placed_area 0.0
set worst_offset 0.0
foreach target $targets {
  lassign $target grid tx ty
  set window [best_window $tx $ty $cluster_width]
  if {$window eq {}} {
    error [format "no free row stretch for a spare cluster within 15 um of (%.1f, %.1f)" [um $tx] [um $ty]]
  }
  lassign $window cost index first span
  set entry [lindex $rows $index]
  set row_y [dict get $entry y0]
  set name [format "%sc%02d" $spare_prefix $cluster]
  set nets {}
  foreach tie {lo hi} {
    dict set nets $tie [odb::dbNet_create $block ${name}_$tie]
  }
  set x $first
  foreach cell $cluster_cells {
    lassign $cell suffix master tie kind
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient [dict get $entry orient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    if {$kind eq "tielo" || $kind eq "tiehi"} {
      [$inst findITerm [expr {$kind eq "tielo" ? "L" : "H"}]] connect [dict get $nets [string range $kind 3 end]]
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $nets $tie]
        }
      }
    }
    if {$kind ne "sdfh"} {
      $inst setDoNotTouch 1
    }
    puts $csv [format "%d,%s,%s,%s,%.3f,%.3f,%s,%.3f,%.3f" $cluster [$inst getName] $kind [$master getName] \
      [um $x] [um $row_y] [dict get $entry orient] [um $tx] [um $ty]]
    incr x [$master getWidth]
    incr placed_cells
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # The tie nets are held once connected.
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  set worst_offset [expr {max($worst_offset, [um $cost])}]

  # The stretch is taken.
  set free {}
  foreach stretch [dict get $entry free] {
    lassign $stretch a b
    if {$first + $span <= $a || $first >= $b} {
      lappend free $stretch
      continue
    }
    if {$first > $a} { lappend free [list $a $first] }
    if {$first + $span < $b} { lappend free [list [expr {$first + $span}] $b] }
  }
  dict set entry free $free
  lset rows $index $entry
  incr cluster
}
close $csv
connect_supplies

# REPORT
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open [stage_dir spares]/spares.rpt w]
puts $report [format "clusters        %d (%d on the base grid, %d on the denser grids)" $cluster \
  [llength [lsearch -all -index 0 $targets base]] [llength [lsearch -all -index 0 $targets dense]]]
puts $report [format "cells           %d (%d a cluster, %.3f um wide)" $placed_cells [llength $cluster_cells] \
  [um $cluster_width]]
puts $report [format "area            %.1f um2, %.2f %% of the core" $placed_area [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "worst offset    %.2f um from a cluster's target (x and y added)" $worst_offset]
foreach cell $cluster_cells {
  lassign $cell suffix master
  puts $report [format "  %-8s %s" $suffix [$master getName]]
}
close $report

save_stage spares
