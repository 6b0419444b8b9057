source flow/settings.tcl
open_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set slice_width [expr {($die_width - $west_end_length) / $slice_count}]

# TRACKS
proc track_grid {layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr {double($origin) / $::dbu}] [expr {double($step) / $::dbu}]]
}
lassign [track_grid $vertical_pin_layer x] x_origin x_step
lassign [track_grid $horizontal_pin_layer y] y_origin y_step

# Pins sit on tracks of their edge's pin layer, one pin a track. The first
# and last two tracks of an edge stay free.
set used_tracks {}
proc edge_tracks {edge} {
  if {$edge eq "west"} {
    return [list $::y_origin $::y_step [expr {int(($::die_height - $::y_origin) / $::y_step) - 2}]]
  }
  return [list $::x_origin $::x_step [expr {int(($::die_width - $::x_origin) / $::x_step) - 2}]]
}

proc place_at_track {name edge track} {
  lassign [edge_tracks $edge] origin step
  dict set ::used_tracks $edge,$track $name
  set along [expr {$origin + $track * $step}]
  switch $edge {
    west {place_pin -pin_name $name -layer $::horizontal_pin_layer -location [list 0 $along] -force_to_die_boundary}
    south {place_pin -pin_name $name -layer $::vertical_pin_layer -location [list $along 0] -force_to_die_boundary}
    north {place_pin -pin_name $name -layer $::vertical_pin_layer -location [list $along $::die_height] -force_to_die_boundary}
  }
  lappend ::pin_order [list $edge $name $along]
}

# Places one pin on the free track nearest the given spot.
proc place_near {name edge position} {
  lassign [edge_tracks $edge] origin step last
  set ideal [expr {round(($position - $origin) / $step)}]
  for {set offset 0} {$offset <= $last} {incr offset} {
    foreach track [list [expr {$ideal + $offset}] [expr {$ideal - $offset}]] {
      if {$track >= 2 && $track <= $last && ![dict exists $::used_tracks $edge,$track]} {
        place_at_track $name $edge $track
        return
      }
    }
  }
  error "no free track for $name on the $edge edge"
}

# SUPPLY STACKS
# A via stack on a rail within a pin's length of the top or bottom edge has
# a pad on the pin layer, so the tracks beside it are taken before any pin
# is placed. With the core inset by a row no stack comes that close.
set clearance 0.06
set pin_reach 0.15
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {$vertical_pin_layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$y0 < $pin_reach} {
        set edge south
      } elseif {$y1 > $die_height - $pin_reach} {
        set edge north
      } else {
        continue
      }
      set first [expr {int(ceil(((double([$box xMin]) / $dbu - $clearance) - $x_origin) / $x_step))}]
      set last [expr {int(floor(((double([$box xMax]) / $dbu + $clearance) - $x_origin) / $x_step))}]
      for {set track $first} {$track <= $last} {incr track} {
        dict set used_tracks $edge,$track $net_name
      }
    }
  }
}

# Spreads the pins evenly over the free tracks of a stretch of an edge, in
# the order given.
proc place_row {names edge start end} {
  lassign [edge_tracks $edge] origin step last
  set free {}
  for {set track [expr {max(2, int(ceil(($start - $origin) / $step)))}]} \
      {$track <= min($last, int(floor(($end - $origin) / $step)))} {incr track} {
    if {![dict exists $::used_tracks $edge,$track]} {
      lappend free $track
    }
  }
  set count [llength $names]
  if {[llength $free] < $count} {
    error "$count pins for [llength $free] free tracks on the $edge edge from $start to $end"
  }
  set index 0
  foreach name $names {
    place_at_track $name $edge [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    incr index
  }
}

# PORTS BY BUS
set buses {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base $bit $name
  } else {
    dict set buses $name 0 $name
  }
}
proc bus_bits {base first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    if {![dict exists $::buses $base $bit]} {
      error "port $base\[$bit\] is missing"
    }
    lappend names [dict get $::buses $base $bit]
    dict unset ::buses $base $bit
  }
  return $names
}
proc whole_bus {base} {
  if {![dict exists $::buses $base]} {
    error "port $base is missing"
  }
  set names {}
  foreach bit [lsort -integer [dict keys [dict get $::buses $base]]] {
    lappend names [dict get $::buses $base $bit]
  }
  dict unset ::buses $base
  return $names
}
set pin_order {}

# NORTH EDGE
# The clock takes the centre, with the store ready beside it. Byte j of a
# line lies over SRAM slice j/8, and the request and store address pins take
# the stretch over the west end.
place_near [whole_bus clk] north [expr {$die_width / 2}]
place_near [whole_bus cache_st_ready] north [expr {$die_width / 2 + 4 * $x_step}]
set names [concat [whole_bus cache_req_valid] [whole_bus cache_req_ready] [whole_bus cache_req_addr] \
  [whole_bus cache_rsp_valid] [whole_bus cache_st_valid] [whole_bus cache_st_addr]]
place_row $names north 0 $west_end_length
set bytes_per_slice [expr {64 / $slice_count}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set names {}
  for {set byte [expr {$slice * $bytes_per_slice}]} {$byte < ($slice + 1) * $bytes_per_slice} {incr byte} {
    lappend names {*}[bus_bits cache_rsp_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend names {*}[bus_bits cache_st_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend names {*}[bus_bits cache_st_mask $byte $byte]
  }
  set start [expr {$west_end_length + $slice * $slice_width}]
  place_row $names north $start [expr {$start + $slice_width}]
}
foreach base {cache_rsp_data cache_st_data cache_st_mask} {
  if {[dict get $buses $base] ne {}} {
    error "bits of $base are left over: [dict values [dict get $buses $base]]"
  }
  dict unset buses $base
}

# SOUTH EDGE
# Column i of the array takes bits 32i to 32i+31 of the A, B and sum buses in
# its sixteenth of the edge, column 0 at the west end. The other array pins
# lead column 0.
set column_width [expr {$die_width / $array_columns}]
set array_other {}
foreach base [lsort -dictionary [dict keys $buses]] {
  if {[string match array_* $base] && $base ni {array_a_data array_b_data array_sum_data}} {
    lappend array_other {*}[whole_bus $base]
  }
}
for {set column 0} {$column < $array_columns} {incr column} {
  set names [expr {$column == 0 ? $array_other : {}}]
  for {set bit [expr {32 * $column}]} {$bit < 32 * ($column + 1)} {incr bit} {
    lappend names {*}[bus_bits array_a_data $bit $bit]
    lappend names {*}[bus_bits array_b_data $bit $bit]
    lappend names {*}[bus_bits array_sum_data $bit $bit]
  }
  place_row $names south [expr {$column * $column_width}] [expr {($column + 1) * $column_width}]
}
foreach base {array_a_data array_b_data array_sum_data} {
  dict unset buses $base
}

# WEST EDGE
# A derivative takes the west edge's order from its reference's LEF, south
# to north, and spreads it over its own edge.
if {$west_pin_reference ne {}} {
  set file [open $west_pin_reference]
  set west_pins {}
  set pin {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set signal 1
    } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
      set signal 0
    } elseif {$pin ne {} && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+\S+\s+(\S+)} $line -> x0 y0 y1] && $x0 == 0} {
      lappend west_pins [list $pin [expr {($y0 + $y1) / 2.0}]]
      set pin {}
    }
  }
  close $file
  set names {}
  foreach entry [lsort -real -index 1 $west_pins] {
    set name [lindex $entry 0]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    if {![dict exists $buses $base $bit]} {
      error "west pin $name of $west_pin_reference is not a port here"
    }
    dict unset buses $base $bit
    if {![dict size [dict get $buses $base]]} {
      dict unset buses $base
    }
    lappend names $name
  }
  if {[dict size $buses]} {
    error "ports [dict keys $buses] are not on the west edge of $west_pin_reference"
  }
  place_row $names west 0 $die_height
} else {
  # Scan port i sits at the height of chain i, whose strip starts and ends
  # near the west edge. The op port and the rest fill the edge around them.
  set strip_height [expr {$die_height / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set middle [expr {($chain + 0.5) * $strip_height}]
    place_near [bus_bits scan_in $chain $chain] west [expr {$middle - 2 * $y_step}]
    place_near [bus_bits scan_out $chain $chain] west [expr {$middle + 2 * $y_step}]
  }
  dict unset buses scan_in
  dict unset buses scan_out
  set names [concat [whole_bus rst_n] [whole_bus scan_en] [whole_bus op_valid] [whole_bus op_ready] \
    [whole_bus op_idle] [whole_bus op_data]]
  foreach base [lsort -dictionary [dict keys $buses]] {
    if {[string match cache_* $base] || [string match array_* $base]} {
      error "port $base has no place in the pin plan"
    }
    lappend names {*}[whole_bus $base]
  }
  place_row $names west 0 $die_height
}

# REPORT
file mkdir [stage_dir pins]
set report [open [stage_dir pins]/pin_order.txt w]
foreach pin $pin_order {
  puts $report [format "%-6s %-24s %9.3f" {*}$pin]
}
close $report

save_stage pins
