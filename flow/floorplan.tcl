source flow/settings.tcl

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster ${scan_flop}_R]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# AREA OF THE SCAN NETLIST
# Flops are counted at the scan flop's size, because the swap comes after the
# floorplan and the outline must hold the scan netlist.
set cell_area 0.0
set sram_area 0.0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [master_area $master]}]
  } elseif {[string match $scan_swap_pattern $master_name]} {
    incr flop_count
    set cell_area [expr {$cell_area + [master_area $scan_master]}]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    error "$master_name on [$inst getName] has no scan twin in the flow"
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $srams] != 2 * $slice_count} {
  error "found [llength $srams] instances of $sram_master, expected [expr {2 * $slice_count}]"
}

# OUTLINE
# The die is the frozen outline. The core leaves the top and bottom row of
# sites empty, so the edge rails and the supply stacks on them stay inside
# the die, where the neighbours abut.
set row_site [$scan_master getSite]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
lassign $die_size die_width die_height
set core_bottom [expr {$core_inset_rows * $row_height}]
set row_count [expr {round($die_height / $row_height) - 2 * $core_inset_rows}]
set site_count [expr {round($die_width / $site_width)}]
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]
if {abs($core_height + 2 * $core_bottom - $die_height) > 1e-6 || abs($core_width - $die_width) > 1e-6} {
  error "die $die_width by $die_height is not a whole number of rows and sites"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $core_width [expr {$core_bottom + $core_height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# BANDS AND SLICES
set sram_cell [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]
set middle_depth [expr {$sram_height + 2 * $sram_margin_y}]
set south_depth [expr {($core_height - $middle_depth) * (1.0 - $north_band_share)}]
set north_depth [expr {$core_height - $middle_depth - $south_depth}]
set slice_width [expr {($core_width - $west_end_length) / $slice_count}]

# SRAM PLACEMENT
# Slice k holds SRAM k of both groups. Group 0 is mirrored so that its pins
# face east into the channel, and group 1 faces west into the same channel.
# The y origin sits on a multiple of the M4 pitch to put the pins on tracks.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set sram_y [expr {$m4_pitch * round(($core_bottom + $south_depth + $sram_margin_y) / $m4_pitch)}]

# The x origin is the site, within four of the slice's own, that keeps the
# pin column farthest from an M5 track. Where a track runs over the pins,
# the router drops vias on them, and their M4 enclosure breaks the spacing
# to the supply stripes that start 24 nm inside the SRAM.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {double($m5_origin) / $dbu}]
set m5_step [expr {double($m5_step) / $dbu}]
set pin_box [lindex [[lindex [[$sram_cell findMTerm rdata_out\[0\]] getMPins] 0] getGeometry] 0]
set pin_west [expr {double([$pin_box xMin]) / $dbu}]
set pin_east [expr {double([$pin_box xMax]) / $dbu}]
proc track_clearance {pin_centre} {
  set offset [expr {fmod($pin_centre - $::m5_origin, $::m5_step)}]
  return [expr {min($offset, $::m5_step - $offset)}]
}

set placed {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {group_?(\d+)\D+(\d+)} $name -> group slice] || $group > 1 || $slice >= $slice_count} {
    error "cannot tell group and slice from $name"
  }
  if {[dict exists $placed $group,$slice]} {
    error "$name and [dict get $placed $group,$slice] both claim group $group slice $slice"
  }
  dict set placed $group,$slice $name
  set slice_x [expr {$west_end_length + $slice * $slice_width}]
  if {$group == 0} {
    set x [expr {$slice_x + $sram_outer_gap}]
    set orientation MY
  } else {
    set x [expr {$slice_x + $slice_width - $sram_outer_gap - $sram_width}]
    set orientation R0
  }
  set nearest [expr {round($x / $site_width)}]
  set best {}
  foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
    set candidate [expr {$site_width * ($nearest + $shift)}]
    if {$orientation eq "MY"} {
      set pin_centre [expr {$candidate + $sram_width - ($pin_west + $pin_east) / 2}]
    } else {
      set pin_centre [expr {$candidate + ($pin_west + $pin_east) / 2}]
    }
    set clearance [track_clearance $pin_centre]
    if {$best eq {} || $clearance > [lindex $best 1] + 1e-6} {
      set best [list $candidate $clearance]
    }
  }
  set x [lindex $best 0]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# TAPS AND KEEP-OUTS
# The halo takes the rows off around every SRAM, including the 1 um gap
# between back-to-back SRAMs, so no short row is left there without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# REPORT
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
set core [expr {$core_width * $core_height}]
set north_top [expr {$core_bottom + $core_height}]
set south_top [expr {$core_bottom + $south_depth}]
file mkdir [stage_dir floorplan]
set report [open [stage_dir floorplan]/floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um at y %.3f (%d rows, %d sites)" $core_width $core_height \
  $core_bottom $row_count $site_count]
puts $report [format "aspect         %.3f (die)" [expr {$die_width / $die_height}]]
puts $report [format "scan cells     %.1f um2 (%d flops at %s)" $cell_area $flop_count $scan_flop]
puts $report [format "srams          %.1f um2" $sram_area]
puts $report [format "taps           %.1f um2" $tap_area]
puts $report [format "utilization    %.2f %% of the core (scan netlist and SRAMs)" [expr {100.0 * ($cell_area + $sram_area) / $core}]]
puts $report [format "with taps      %.2f %%" [expr {100.0 * ($cell_area + $sram_area + $tap_area) / $core}]]
puts $report [format "west end       x 0 to %.3f" $west_end_length]
puts $report [format "south band     y %.3f to %.3f" $core_bottom $south_top]
puts $report [format "middle band    y %.3f to %.3f" $south_top [expr {$south_top + $middle_depth}]]
puts $report [format "north band     y %.3f to %.3f (%.3f deep)" [expr {$south_top + $middle_depth}] $north_top $north_depth]
puts $report [format "slice width    %.3f" $slice_width]
foreach key [lsort -dictionary [dict keys $placed]] {
  set inst [$block findInst [dict get $placed $key]]
  set box [$inst getBBox]
  puts $report [format "sram %-4s %-4s x %8.3f y %8.3f  %s" $key [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getName]]
}
close $report

save_stage floorplan
