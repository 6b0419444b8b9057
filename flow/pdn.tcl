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

# SUPPLY PINS
# pdngen also turns the rail ends at the die edge into M1 and M2 pins. Only
# the M8 and M9 shapes are kept as the block's supply pins.
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $supply_pin_layers} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
