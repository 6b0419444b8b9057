source flow/settings.tcl
set_thread_count 4

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [stage_dir final]/$design.def

# UNITS
# Name, highlight group, legend colour and instance patterns. The viewer
# gives each highlight group a fixed colour, and the legend repeats it as it
# shows over the cells, lighter than the group's own blue and purple.
set units {
  "lanes"               2 #00ffff {g_lane*}
  "groups"              4 #ff0000 {u_group_*}
  "load and rotator"    0 #00ff00 {u_load.*}
  "store"               1 #ffff00 {u_store.*}
  "op queue and rename" 7 #3030ff {u_op_queue.* u_rename.*}
  "sequencer"           3 #ff00ff {u_sequencer.*}
  "array port"          6 #a020a0 {u_array_port.*}
  "spare cells"         5 #00a000 {spare_*}
}
set other_colour #a0a0a4
set sram_colour #c9f3a6

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set output $::env(UNITS_IMAGE)

# Supply grid, routing, fill and names hidden, so only cells and SRAMs show.
set options {}
foreach name {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}
              Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $name false]
}

# PICTURE AREA
# A band under the die holds the legend.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set margin 2.0
set legend_columns 5
set legend_depth 16.0
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $legend_depth}] \
  [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
set text_size [expr {max(8, round($width / 90.0))}]
set row_pitch [expr {2.0 * $text_size * $microns_per_pixel}]
set column_pitch [expr {($die_x1 - $die_x0) / $legend_columns}]

# HIGHLIGHTS AND LEGEND
# Highlights and labels are taken only while the viewer runs, so the drawing
# is done in the script that gui::show runs before it returns.
set pattern_groups {}
foreach {unit group colour patterns} $units {
  foreach pattern $patterns {
    lappend pattern_groups $pattern $group
  }
}
gui::show {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {pattern group} $pattern_groups {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
        break
      }
    }
  }

  set legend [list SRAM $sram_colour]
  foreach {unit group colour patterns} $units {
    lappend legend $unit $colour
  }
  lappend legend "other cells" $other_colour
  set index 0
  foreach {text colour} $legend {
    set x [expr {$die_x0 + $margin + ($index % $legend_columns) * $column_pitch}]
    set y [expr {$die_y0 - $legend_depth / 2 + (0.5 - $index / $legend_columns) * $row_pitch}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size $text_size "\u25a0"
    add_label -position [list [expr {$x + 1.5 * $text_size * $microns_per_pixel}] $y] -anchor "left center" \
      -color white -size $text_size $text
    incr index
  }

  save_image -area $area -width $width {*}$options $output
} false
