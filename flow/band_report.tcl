source flow/settings.tcl
set_thread_count $::env(PNR_THREADS)

# DESIGN
# BAND_STAGE names the stage whose database is read. BAND_CONGESTION, when
# set, names a congestion report of the global router to sort by region.
set stage $::env(BAND_STAGE)
set layout [stage_dir $stage]/$design.odb
if {![file exists $layout]} {
  error "no database $layout"
}
set congestion_file {}
if {[info exists ::env(BAND_CONGESTION)] && $::env(BAND_CONGESTION) ne ""} {
  set congestion_file $::env(BAND_CONGESTION)
  if {![file exists $congestion_file]} {
    error "no congestion report $congestion_file"
  }
}
read_db $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# BANDS
# The bands follow the floorplan's rule on this database's core, and the
# SRAMs must sit inside the middle band that it gives.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2 * $slice_count} {
  error "found [llength $srams] instances of $sram_master, expected [expr {2 * $slice_count}]"
}
set sram_cell [[lindex $srams 0] getMaster]
set sram_height [um [$sram_cell getHeight]]
set middle_depth [expr {$sram_height + 2 * $sram_margin_y}]
set south_depth [expr {($core_height - $middle_depth) * (1.0 - $north_band_share)}]
set north_depth [expr {$core_height - $middle_depth - $south_depth}]
set south_top [expr {$core_y0 + $south_depth}]
set north_bottom [expr {$south_top + $middle_depth}]
set west_x [expr {$core_x0 + $west_end_length}]
set slice_width [expr {($core_x1 - $west_x) / $slice_count}]

set sram_boxes {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {group_?(\d+)\D+(\d+)} $name -> group slice] || $group > 1 || $slice >= $slice_count} {
    error "cannot tell group and slice from $name"
  }
  set box [$inst getBBox]
  set sram_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $sram_box x0 y0 x1 y1
  if {$y0 < $south_top - 1e-6 || $y1 > $north_bottom + 1e-6} {
    error "$name at y $y0 to $y1 lies outside the middle band $south_top to $north_bottom"
  }
  dict set sram_boxes $group,$slice $sram_box
}
set sram_y0 [lindex [dict get $sram_boxes 0,0] 1]
set sram_y1 [lindex [dict get $sram_boxes 0,0] 3]

# REGIONS
# Each region is a list of rectangles. The middle band east of the west end
# is cut at the SRAM edges: the channel of a slice lies between its two
# SRAMs, and the SRAMs, the gaps between back-to-back SRAMs and the strips
# at the ends form one more region.
set regions {}
dict set regions "west end" [list [list $core_x0 $core_y0 $west_x $core_y1]]
dict set regions "south band" [list [list $west_x $core_y0 $core_x1 $south_top]]
set channel_names {}
set other_middle {}
set x $west_x
for {set slice 0} {$slice < $slice_count} {incr slice} {
  lassign [dict get $sram_boxes 0,$slice] west_x0 - west_x1
  lassign [dict get $sram_boxes 1,$slice] east_x0 - east_x1
  if {$west_x1 >= $east_x0} {
    error "slice $slice has no channel between its SRAMs ($west_x1 to $east_x0)"
  }
  lappend other_middle [list $x $south_top $west_x1 $north_bottom]
  set name "channel $slice"
  lappend channel_names $name
  dict set regions $name [list [list $west_x1 $south_top $east_x0 $north_bottom]]
  set x $east_x0
}
lappend other_middle [list $x $south_top $core_x1 $north_bottom]
dict set regions "SRAMs and gaps" $other_middle
dict set regions "north band" [list [list $west_x $north_bottom $core_x1 $core_y1]]
set region_names [dict keys $regions]

# Points on the core's far edges or outside it go to the nearest region.
proc region_at {x y} {
  set x [expr {min(max($x, $::core_x0), $::core_x1 - 1e-6)}]
  set y [expr {min(max($y, $::core_y0), $::core_y1 - 1e-6)}]
  foreach {name rectangles} $::regions {
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  error "no region holds $x $y"
}

# Summary columns for the wide tables: the channels together.
set columns {"west end" "south band" channels "SRAMs and gaps" "north band"}
proc column_of {region} {
  if {[string match "channel *" $region]} {
    return channels
  }
  return $region
}

# CONGESTION
# Parsed before the long work so that a bad report fails early. Every line
# must be one of the four of an entry, and every entry must have each of
# them once. The router's own congestion figure is not always usage less
# capacity, so both are kept.
set congestion {}
set congestion_count 0
set congestion_odd 0
if {$congestion_file ne ""} {
  set file [open $congestion_file]
  set line_number 0
  set entry {}
  set entries {}
  while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
      if {$entry ne {}} {
        lappend entries $entry
      }
      set entry [dict create direction $direction line $line_number]
      continue
    } elseif {$entry eq {}} {
      error "$congestion_file line $line_number before the first entry: $line"
    } elseif {[regexp {^\s+srcs:} $line]} {
      set key sources
      set value 1
    } elseif {[regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)$} $line -> capacity usage reported]} {
      set key figures
      set value [list [expr {$usage - $capacity}] $reported]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+$} $line -> \
                 x0 y0 x1 y1]} {
      set key point
      set value [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
      error "$congestion_file line $line_number not understood: $line"
    }
    if {[dict exists $entry $key]} {
      error "$congestion_file line $line_number repeats the $key line of the entry at line [dict get $entry line]"
    }
    dict set entry $key $value
  }
  close $file
  if {$entry ne {}} {
    lappend entries $entry
  }
  foreach entry $entries {
    foreach key {sources figures point} {
      if {![dict exists $entry $key]} {
        error "$congestion_file entry at line [dict get $entry line] has no $key line"
      }
    }
    set region [region_at {*}[dict get $entry point]]
    set direction [dict get $entry direction]
    lassign [dict get $entry figures] excess reported
    dict incr congestion "$region,$direction,count"
    dict incr congestion "$region,$direction,excess" $excess
    dict incr congestion "$region,$direction,reported" $reported
    if {$excess != $reported} {
      incr congestion_odd
    }
    lassign [dict get $entry point] x y
    dict for {key box} $sram_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict incr congestion "over SRAMs,$direction,count"
        dict incr congestion "over SRAMs,$direction,excess" $excess
        dict incr congestion "over SRAMs,$direction,reported" $reported
        break
      }
    }
  }
  set congestion_count [llength $entries]
}

# FREE ROWS
# Row sites less the SRAMs with their halos and any placement blockage. A
# row that touches a keep-out over any part of its height loses the width
# of it. Row area goes to the region holding the row's middle line.
set keep_outs {}
dict for {key box} $sram_boxes {
  lassign $box x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $sram_halo_x}] [expr {$y0 - $sram_halo_y}] \
    [expr {$x1 + $sram_halo_x}] [expr {$y1 + $sram_halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

set free {}
set row_total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [um [$box xMin]]
  set row_x1 [um [$box xMax]]
  set row_y0 [um [$box yMin]]
  set row_y1 [um [$box yMax]]
  set row_height [expr {$row_y1 - $row_y0}]
  set row_middle [expr {($row_y0 + $row_y1) / 2}]
  set row_total [expr {$row_total + ($row_x1 - $row_x0) * $row_height}]

  set blocked {}
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[overlap $row_y0 $row_y1 $y0 $y1] > 1e-6} {
      lappend blocked [list $x0 $x1]
    }
  }
  set pieces {}
  set x $row_x0
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend pieces [list $x [expr {min($x0, $row_x1)}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $row_x1} {
    lappend pieces [list $x $row_x1]
  }

  foreach {name rectangles} $regions {
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$row_middle < $y0 || $row_middle >= $y1} continue
      foreach piece $pieces {
        set length [overlap {*}$piece $x0 $x1]
        if {$length > 0} {
          dict set free $name [expr {[lookup $free $name 0.0] + $length * $row_height}]
        }
      }
    }
  }
}

# UNITS
# The first entry whose pattern matches an instance takes it. Indented
# entries are parts of the unit above them and are not added to the total.
set units {
  "lanes"                  {g_lane*}
  "groups"                 {u_group_*}
  "load and rotator"       {u_load.*}
  "  rotator"              {u_load.u_rotator.*}
  "    merge slices"       {u_load.u_rotator.g_merge_slice*}
  "    coarse slices"      {u_load.u_rotator.g_coarse_slice*}
  "store"                  {u_store.*}
  "op queue and rename"    {u_op_queue.* u_rename.*}
  "sequencer"              {u_sequencer.*}
  "array port"             {u_array_port.*}
  "spare cells"            {spare_*}
  "hold buffers"           {hold*}
  "repair buffers"         {rebuffer* split* wire* max_cap* max_length* load_slew* place* fanout* gain*}
  "repair remapped logic"  {remap*}
  "port buffers"           {input* output* *_port_buffer*}
  "clock tree"             {clkbuf* clkload* clkinv* delaybuf* cts_*}
  "other"                  {*}
}

proc unit_of {name} {
  foreach {unit patterns} $::units {
    if {[string match " *" $unit]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
}

proc parts_of {name} {
  set parts {}
  foreach {unit patterns} $::units {
    if {![string match " *" $unit]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend parts $unit
        break
      }
    }
  }
  return $parts
}

# CELLS
# Standard cells by the region of their centre, without taps and fillers.
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area {}
set tap_area {}
set unit_area {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [lsearch -exact $fill_cells $master_name] >= 0} continue
  set region [region_at {*}[centre [$inst getBBox]]]
  set area [master_area $master]
  if {$master_name eq $tap_cell} {
    dict set tap_area $region [expr {[lookup $tap_area $region 0.0] + $area}]
    continue
  }
  incr cell_count
  dict set cell_area $region [expr {[lookup $cell_area $region 0.0] + $area}]
  set name [$inst getName]
  set column [column_of $region]
  foreach unit [concat [list [unit_of $name]] [parts_of $name]] {
    dict set unit_area $unit,$column [expr {[lookup $unit_area $unit,$column 0.0] + $area}]
  }
}

# HOLD BUFFERS
# Each hold buffer is followed through buffers and inverters to the pins it
# finally feeds, and is classed by them. Many SRAM inputs are driven by an
# inverter inside the SRAM wrapper, so stopping at the first inverter would
# hide them. A buffer whose final loads are of more than one class is
# counted as mixed.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc final_loads {net {depth 0}} {
  if {$depth > 64} {
    error "buffer chain from [$net getName] is over 64 deep"
  }
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master_name eq $::sram_master} {
      lappend classes "SRAM input"
    } elseif {[regexp {^(BUF|INV)} $master_name]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend classes {*}[final_loads $next [expr {$depth + 1}]]
      }
    } elseif {$pin eq "SI"} {
      lappend classes "scan input"
    } elseif {$pin eq "SE"} {
      lappend classes "scan enable"
    } elseif {$pin eq "D" && [regexp {^(SDF|DFF)} $master_name]} {
      lappend classes "register data"
    } else {
      lappend classes "other logic"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend classes "output port"
    }
  }
  return [lsort -unique $classes]
}

set hold_classes {"SRAM input" "scan input" "scan enable" "output port" "register data" "other logic" "mixed" "no load"}
set hold {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set net [output_net $inst]
  set classes [expr {$net eq "NULL" ? {} : [final_loads $net]}]
  switch [llength $classes] {
    0 { set class "no load" }
    1 { set class [lindex $classes 0] }
    default { set class mixed }
  }
  set column [column_of [region_at {*}[centre [$inst getBBox]]]]
  dict incr hold "$class,count"
  dict set hold "$class,area" [expr {[lookup $hold "$class,area" 0.0] + [master_area [$inst getMaster]]}]
  dict incr hold "$class,$column"
}

# ROTATOR WIRES
# A rotator net is one whose name is in the rotator or whose driver, traced
# back through the buffers and inverters that the flow added, is a cell of
# the rotator. Gated clocks are left out.
set rotator_pattern u_load.u_rotator.*
set rotator_groups {
  "merge slice outputs"  {u_load.u_rotator.g_merge_slice*}
  "coarse slice outputs" {u_load.u_rotator.g_coarse_slice*}
  "rotate amounts"       {u_load.u_rotator.coarse_rot* u_load.u_rotator.merge_fine* u_load.u_rotator.fine_rot*}
  "other rotator nets"   {*}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc root_driver {net} {
  set inst [driver_of $net]
  for {set depth 0} {$depth < 64 && $inst ne "NULL"} {incr depth} {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master_name] || [string match "u_*" [$inst getName]] ||
        [string match "g_*" [$inst getName]]} {
      return $inst
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $inst
    }
    set inst [driver_of $input]
  }
  return $inst
}

set rotator {}
set slices_length [expr {$core_x1 - $west_x}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set root [root_driver $net]
  set root_name [expr {$root eq "NULL" ? "" : [$root getName]}]
  if {![string match $rotator_pattern [$net getName]] && ![string match $rotator_pattern $root_name]} continue
  if {$root ne "NULL" && [string match ICG* [[$root getMaster] getName]]} continue

  set xs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lappend xs [lindex [centre [$iterm getBBox]] 0]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [lindex [centre [$bterm getBBox]] 0]
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]

  foreach {group patterns} $rotator_groups {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $root_name]} {
        set hit 1
        break
      }
    }
    if {$hit} break
  }
  dict incr rotator "$group,nets"
  if {$span > $slice_width} {
    dict incr rotator "$group,long"
    dict set rotator "$group,span" [expr {[lookup $rotator "$group,span" 0.0] + $span}]
  }
}

# TRACKS
# Horizontal tracks of the signal layers across the north band and across
# the SRAM height, less the global router's adjustment. Over an SRAM a
# layer that its obstructions cover has no track.
set sram_blocked {}
foreach box [$sram_cell getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict set sram_blocked [$layer getName] 1
  }
}
lassign $signal_layers bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

proc tracks_between {grid y0 y1} {
  set count 0
  foreach y [$grid getGridY] {
    set y [um $y]
    if {$y >= $y0 && $y < $y1} {
      incr count
    }
  }
  return $count
}

set tracks {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} continue
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $name"
  }
  set share [lookup $route_adjustments $name 0.0]
  set north_tracks [tracks_between $grid $north_bottom $core_y1]
  set sram_tracks [expr {[dict exists $sram_blocked $name] ? 0 : [tracks_between $grid $sram_y0 $sram_y1]}]
  lappend tracks [list $name $share $north_tracks $sram_tracks]
}

# REPORT
proc area_of {dictionary key} {
  return [lookup $dictionary $key 0.0]
}

proc rectangle_area {rectangles} {
  set area 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

proc density {cells rows} {
  if {$rows <= 0} {
    return [format %8s -]
  }
  return [format "%7.1f%%" [expr {100.0 * $cells / $rows}]]
}

set report [open $::env(BAND_REPORT) w]
puts $report "Bands of $design at stage $stage"
puts $report ""
puts $report [format "%-15s %s" database $layout]
puts $report [format "%-15s %.3f x %.3f um at y %.3f" core [expr {$core_x1 - $core_x0}] $core_height $core_y0]
puts $report [format "%-15s x %.3f to %.3f" "west end" $core_x0 $west_x]
puts $report [format "%-15s y %.3f to %.3f (%.3f deep)" "south band" $core_y0 $south_top $south_depth]
puts $report [format "%-15s y %.3f to %.3f (%.3f deep), SRAMs at y %.3f to %.3f" "middle band" $south_top \
  $north_bottom $middle_depth $sram_y0 $sram_y1]
puts $report [format "%-15s y %.3f to %.3f (%.3f deep)" "north band" $north_bottom $core_y1 $north_depth]
puts $report [format "%-15s %.3f um, %d slices" "slice width" $slice_width $slice_count]
puts $report [format "%-15s %.1f x %.1f um around each SRAM" "halo" $sram_halo_x $sram_halo_y]
if {$congestion_file eq ""} {
  puts $report [format "%-15s %s" congestion "no report given"]
} else {
  puts $report [format "%-15s %s (%d entries)" congestion $congestion_file $congestion_count]
}

puts $report ""
puts $report "REGIONS"
puts $report "Areas in um2. Free rows are row sites outside the SRAMs, their halos and placement blockages, each"
puts $report "row in the region of its middle line, so a band's rows can pass its area by a sliver of a row. Cells"
puts $report "are standard cells by the region of their centre, without taps and fillers. Density is cells over free rows."
puts $report ""
set format "%-16s %8s %8s %8s %8s %10s %11s %9s %10s %8s"
puts $report [format $format region x0 x1 y0 y1 area "free rows" taps cells density]
proc region_line {label rectangles names} {
  set area [rectangle_area $rectangles]
  set rows 0.0
  set taps 0.0
  set cells 0.0
  foreach name $names {
    set rows [expr {$rows + [area_of $::free $name]}]
    set taps [expr {$taps + [area_of $::tap_area $name]}]
    set cells [expr {$cells + [area_of $::cell_area $name]}]
  }
  if {[llength $rectangles] == 1} {
    lassign [lindex $rectangles 0] x0 y0 x1 y1
    set bounds [list [format %.3f $x0] [format %.3f $x1] [format %.3f $y0] [format %.3f $y1]]
  } else {
    set bounds {- - - -}
  }
  return [format "%-16s %8s %8s %8s %8s %10.1f %11.1f %9.1f %10.1f %s" $label {*}$bounds $area $rows $taps $cells \
    [density $cells $rows]]
}
set all_channels {}
foreach name $channel_names {
  lappend all_channels {*}[dict get $regions $name]
}
foreach name $region_names {
  puts $report [region_line $name [dict get $regions $name] [list $name]]
  if {$name eq [lindex $channel_names end]} {
    puts $report [region_line "channels" $all_channels $channel_names]
  }
}
puts $report [region_line "core" [list [list $core_x0 $core_y0 $core_x1 $core_y1]] $region_names]
puts $report [format "%d cells. The database's rows cover %.1f um2 before the keep-outs are taken off." $cell_count $row_total]

puts $report ""
puts $report "CELL AREA BY UNIT"
puts $report "um2 by the region of the cell's centre. Indented units are parts of the unit above them."
puts $report ""
set format "%-24s [join [lrepeat [expr {[llength $columns] + 1}] %14s]]"
puts $report [format $format unit {*}$columns total]
set column_total {}
foreach column $columns {
  dict set column_total $column 0.0
}
foreach {unit patterns} $units {
  set values {}
  set total 0.0
  foreach column $columns {
    set area [area_of $unit_area $unit,$column]
    lappend values [format %.1f $area]
    set total [expr {$total + $area}]
    if {![string match " *" $unit]} {
      dict set column_total $column [expr {[dict get $column_total $column] + $area}]
    }
  }
  puts $report [format $format $unit {*}$values [format %.1f $total]]
}
set values [lmap column $columns {format %.1f [dict get $column_total $column]}]
puts $report [format $format total {*}$values [format %.1f [tcl::mathop::+ {*}[dict values $column_total]]]]
puts $report ""
puts $report "Instance patterns:"
foreach {unit patterns} $units {
  puts $report [format "  %-24s %s" [string trim $unit] $patterns]
}

puts $report ""
puts $report "HOLD BUFFERS"
puts $report "Instances named hold*, by the pins that they finally feed through any further buffers and"
puts $report "inverters, with their count by region. Scan enable is the SE pin of a flop or clock gate."
puts $report ""
set format "%-16s %7s %10s [join [lrepeat [llength $columns] %14s]]"
puts $report [format $format "final load" count "area um2" {*}$columns]
set hold_count 0
set hold_area 0.0
foreach class $hold_classes {
  set count [lookup $hold "$class,count" 0]
  set area [lookup $hold "$class,area" 0.0]
  set hold_count [expr {$hold_count + $count}]
  set hold_area [expr {$hold_area + $area}]
  puts $report [format $format $class $count [format %.1f $area] {*}[lmap column $columns {
    lookup $hold "$class,$column" 0
  }]]
}
puts $report [format $format total $hold_count [format %.1f $hold_area] {*}[lmap column $columns {
  tcl::mathop::+ 0 {*}[lmap class $hold_classes {lookup $hold "$class,$column" 0}]
}]]

puts $report ""
puts $report "ROTATOR WIRES"
puts $report [format "Signal nets of %s by the cell that drives them, past any buffers that the flow added, and" \
  $rotator_pattern]
puts $report [format "those whose pins span more than a slice (%.3f um) in x. Full-length tracks are the summed span" \
  $slice_width]
puts $report [format "over the slices' length of %.3f um." $slices_length]
puts $report ""
set format "%-22s %8s %14s %14s %18s"
puts $report [format $format group nets "over a slice" "span um" "full-length tracks"]
set long_total 0
set span_total 0.0
set net_total 0
foreach {group patterns} $rotator_groups {
  set nets [lookup $rotator "$group,nets" 0]
  set long [lookup $rotator "$group,long" 0]
  set span [lookup $rotator "$group,span" 0.0]
  incr net_total $nets
  incr long_total $long
  set span_total [expr {$span_total + $span}]
  puts $report [format $format $group $nets $long [format %.1f $span] [format %.1f [expr {$span / $slices_length}]]]
}
puts $report [format $format total $net_total $long_total [format %.1f $span_total] \
  [format %.1f [expr {$span_total / $slices_length}]]]

puts $report ""
puts $report "HORIZONTAL TRACKS"
puts $report [format "Signal layers %s to %s. North band %.3f um deep, SRAMs %.3f um tall. Usable is the tracks less" \
  $bottom_layer $top_layer $north_depth [expr {$sram_y1 - $sram_y0}]]
puts $report "the global router's adjustment. Supply rails, straps and via pads on these layers are not taken off."
puts $report "The SRAMs' obstructions cover [join [lsort [dict keys $sram_blocked]] {, }]."
puts $report ""
set format "%-8s %11s %13s %13s %13s %13s"
puts $report [format $format layer adjustment "north tracks" "north usable" "SRAM tracks" "SRAM usable"]
set sums {0 0.0 0 0.0}
foreach entry $tracks {
  lassign $entry name share north sram
  set north_usable [expr {$north * (1.0 - $share)}]
  set sram_usable [expr {$sram * (1.0 - $share)}]
  set sums [list [expr {[lindex $sums 0] + $north}] [expr {[lindex $sums 1] + $north_usable}] \
    [expr {[lindex $sums 2] + $sram}] [expr {[lindex $sums 3] + $sram_usable}]]
  puts $report [format $format $name [format %.2f $share] $north [format %.1f $north_usable] $sram \
    [format %.1f $sram_usable]]
}
lassign $sums north north_usable sram sram_usable
puts $report [format $format total - $north [format %.1f $north_usable] $sram [format %.1f $sram_usable]]
puts $report ""
puts $report [format "Rotator nets over a slice: %d, %.1f full-length tracks, against %.1f usable in the north band" \
  $long_total [expr {$span_total / $slices_length}] $north_usable]
puts $report [format "and %.1f over the SRAMs." $sram_usable]

puts $report ""
puts $report "CONGESTION"
if {$congestion_file eq ""} {
  puts $report "No congestion report was given."
} else {
  puts $report "Entries of the congestion report by the region of their gcell's centre, horizontal (H) and vertical"
  puts $report "(V). Excess is usage less the adjusted capacity and router is the report's own congestion figure,"
  puts $report [format "each summed. The two differ in %d entries. Over SRAMs is the part of the SRAMs and gaps" $congestion_odd]
  puts $report "whose gcell centre lies on an SRAM."
  puts $report ""
  set format "%-16s %9s %9s %9s %9s %9s %9s"
  puts $report [format $format region "H entries" "H excess" "H router" "V entries" "V excess" "V router"]
  proc congestion_values {names} {
    set values {}
    foreach direction {Horizontal Vertical} {
      foreach figure {count excess reported} {
        lappend values [tcl::mathop::+ 0 {*}[lmap name $names {lookup $::congestion "$name,$direction,$figure" 0}]]
      }
    }
    return $values
  }
  foreach name $region_names {
    puts $report [format $format $name {*}[congestion_values [list $name]]]
    if {$name eq [lindex $channel_names end]} {
      puts $report [format $format channels {*}[congestion_values $channel_names]]
    }
    if {$name eq "SRAMs and gaps"} {
      puts $report [format $format "  over SRAMs" {*}[congestion_values [list "over SRAMs"]]]
    }
  }
  puts $report [format $format total {*}[congestion_values $region_names]]
}
close $report
