source flow/settings.tcl
open_stage floorplan
source flow/bumps.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# SUPPLY NETS
connect_supplies
set_voltage_domain -power VDD -ground VSS

# STRAP POSITIONS
# VDD and VSS straps alternate at half the pitch. Bump columns are an odd
# number of half pitches apart, so the M9 pattern can meet both nets' bumps.
# Offsets place the strap centres.
if {fmod($column_step, $m9_pitch / 2) != 0 || int($column_step / ($m9_pitch / 2)) % 2 == 0} {
  error "M9 pitch $m9_pitch does not fit bump columns $column_step apart"
}
set m9_offset [expr {fmod($first_column, $m9_pitch)}]
set m8_offset [expr {fmod($core_height / 2, $m8_pitch)}]

# CORE GRID
# The rails are fed by stacks from M7 straps of their own net every 5 um,
# and each M7 strap meets an M8 strap of its net every 5 um. Stacks from M9
# straight down to M2 cannot pass the M8 straps, and pdngen leaves the rails
# beside every M8 strap without a via, so the M7 straps take their place.
define_pdn_grid -name core -pins $supply_pin_layers -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $v8_cut_pitch

file mkdir [stage_dir pdn]
pdngen -failed_via_report [stage_dir pdn]/failed_vias.rpt

# SRAM STACKS
# pdngen puts all 13 cuts of a stack from the SRAM straps to M8 under one M6
# pad 1.42 um tall, and M6 may be 0.64 um at most across its direction. Each
# such via is rebuilt with its M6 pad cut into pieces of legal height, one cut
# left out between pieces, so the pieces stand 0.174 um apart.
set block [ord::get_db_block]
set m6_layer [[$block getTech] findLayer M6]
set m6_max_height [expr {round($m6_max_width * $dbu)}]
set split_vias {}
foreach via [$block getVias] {
  set m6_box {}
  set cuts {}
  set other {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m6_layer} {
      set m6_box $box
    } elseif {[$layer getType] eq "CUT"} {
      lappend cuts [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend other [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$m6_box eq {} || [$m6_box getDY] <= $m6_max_height} continue

  set cuts [lsort -integer -index 2 $cuts]
  set top_enclosure [expr {[$m6_box yMax] - [lindex $cuts end 4]}]
  set bottom_enclosure [expr {[lindex $cuts 0 2] - [$m6_box yMin]}]
  set groups {}
  set group {}
  foreach cut $cuts {
    if {$group ne {} && [lindex $cut 4] + $top_enclosure - ([lindex $group 0 2] - $bottom_enclosure) > $m6_max_height} {
      lappend groups $group
      set group {}
      continue
    }
    lappend group $cut
  }
  if {$group ne {}} {
    lappend groups $group
  }

  set split [odb::dbVia_create $block [$via getName]_split]
  foreach shape $other {
    odb::dbBox_create $split {*}$shape
  }
  foreach group $groups {
    odb::dbBox_create $split $m6_layer [$m6_box xMin] [expr {[lindex $group 0 2] - $bottom_enclosure}] \
      [$m6_box xMax] [expr {[lindex $group end 4] + $top_enclosure}]
    foreach cut $group {
      odb::dbBox_create $split {*}$cut
    }
  }
  dict set split_vias [$via getName] $split
}

set replaced 0
set pieces {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set name [[$box getBlockVia] getName]
      if {![dict exists $split_vias $name]} continue
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      set split [dict get $split_vias $name]
      odb::dbSBox_create $swire $split $x $y $shape
      foreach piece [$split getBoxes] {
        if {[$piece getTechLayer] eq $m6_layer} {
          dict lappend pieces $x [list [expr {$y + [$piece yMin]}] [expr {$y + [$piece yMax]}]]
        }
      }
      incr replaced
    }
  }
}
puts "split the M6 pads of [dict size $split_vias] vias in $replaced stacks"

# pdngen also fills the notches between the M6 pads of a stack with one M6
# shape as tall as the stack. That fill is cut into the same pieces.
set refilled 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6_layer || [$box getDY] <= $m6_max_height} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![dict exists $pieces $x]} {
        error "an M6 shape [$box getDY] dbu tall at $x [$box yMin] covers no split stack"
      }
      set ranges {}
      foreach range [lsort -integer -index 0 [dict get $pieces $x]] {
        lassign $range bottom top
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
        if {[llength $ranges] && $bottom <= [lindex $ranges end 1]} {
          lset ranges end 1 [expr {max($top, [lindex $ranges end 1])}]
        } else {
          lappend ranges [list $bottom $top]
        }
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set x_min [$box xMin]
      set x_max [$box xMax]
      set y_min [$box yMin]
      set y_max [$box yMax]
      odb::dbSBox_destroy $box
      foreach range $ranges {
        odb::dbSBox_create $swire $layer $x_min [expr {max($y_min, [lindex $range 0])}] \
          $x_max [expr {min($y_max, [lindex $range 1])}] $shape
      }
      incr refilled
    }
  }
}
puts "cut $refilled M6 fills"

# OUTLINE
# pdngen runs the straps to the ends of the edge rails, half a rail past the
# die, so the supply pins are cut back to the outline.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_pin_layers} continue
      set clipped [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
      if {$clipped eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$clipped $shape
    }
  }
}

# SUPPLY PINS
# pdngen also turns the rail ends at the die edge into M1 and M2 pins. Only
# the M8 and M9 shapes are kept as the block's supply pins, within the outline.
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $supply_pin_layers} {
        lappend shapes [list [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
          [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
          [expr {min([$box yMax], [$die yMax])}]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

# FEED POINTS
# Points every 2 um along each strap of the bump's own net under its pad, as
# a table for the sign-off configuration and as sources for the IR estimate.
set table [open [stage_dir pdn]/bumps.toml w]
puts $table "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  set sources [open [stage_dir pdn]/$net_name.vsrc w]
  set net [[ord::get_db_block] findNet $net_name]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set strap_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {abs($strap_x - $x) > $bump_pad / 2} continue
        set bottom [expr {max($y - $bump_pad / 2, double([$box yMin]) / $dbu)}]
        set top [expr {min($y + $bump_pad / 2, double([$box yMax]) / $dbu)}]
        for {set point_y $bottom} {$point_y <= $top} {set point_y [expr {$point_y + $bump_points_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" $strap_x $point_y $m9_width \
            [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]]
        }
      }
    }
  }
  if {$points eq {}} {
    error "no M9 strap of $net_name lies under its bumps"
  }
  puts $table "sources.$net_name = \[[join $points {, }]\]"
  close $sources
}
close $table

save_stage pdn
