source flow/settings.tcl
open_corners dplace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM CLOCK PINS
# The SRAMs come off the clock while the tree is built, so the tree builder
# does not balance them with the registers. They are hung on the tree after.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# PORT BUFFER
# The root buffer is the port's only load. It moves next to the clock pin,
# so the port drives it over a short wire.
set port_net [[$block findBTerm clk] getNet]
set root_iterms [$port_net getITerms]
set root_buffer [[lindex $root_iterms 0] getInst]
if {[llength $root_iterms] != 1 || ![string match BUF* [[$root_buffer getMaster] getName]]} {
  error "the clock port drives [llength $root_iterms] pins after the tree, not one buffer"
}
set port_box [[$block findBTerm clk] getBBox]
set root_width [[$root_buffer getMaster] getWidth]
set root_height [[$root_buffer getMaster] getHeight]
$root_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax] - $root_width) / 2}] \
  [expr {[$port_box yMin] - 2 * $root_height}]
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM clock pin gets its own buffer, fed from a net on the clock path
# of one of the registers that drive the pin's inputs, above any clock gate.
# The first pick counts the buffer as one leaf stage. Up to four rounds then
# move a tap one net up where the pin leads the mean arrival of those
# registers at SS by less than least_lead, and one net down where it leads
# by more than most_lead.
set sram_inputs {rclk {raddr_in* ren_in} wclk {waddr_in* wen_in wdata_in* wmask_in*}}
set leaf_stage 35.0
set least_lead [expr {$sram_clock_lead - 5.0}]
set most_lead [expr {$sram_clock_lead + $leaf_stage}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_taps {}
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set inputs [get_pins [lmap pattern [dict get $sram_inputs [[$iterm getMTerm] getName]] \
    {string cat [$inst getName] / $pattern}]]
  set registers [get_fanin -to $inputs -startpoints_only -flat]
  if {$registers eq {}} {
    error "no register drives the inputs of $pin_name"
  }
  set arrivals [lmap register $registers {clock_arrival $register slow}]
  set mean_arrival [mean $arrivals]
  set nearest [lindex [lsort -real -index 0 [lmap register $registers arrival $arrivals \
    {list [expr {abs($arrival - $mean_arrival)}] $register}]] 0 1]

  # Clock path of that register, from its leaf net up to the port buffer.
  # Nets below a clock gate are dropped when the walk passes the gate.
  set path {}
  set net [[sta::sta_to_db_pin $nearest] getNet]
  while {[$net getBTerms] eq {}} {
    set driver [driver_iterm $net]
    set driver_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $driver_name]} {
      set path {}
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* $driver_name]} {
      lappend path [list $net [clock_arrival [sta::db_to_sta_pin $driver] slow]]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $driver_name"
    }
  }
  if {$path eq {}} {
    error "no ungated net of the tree leads to the registers of $pin_name"
  }
  set step 0
  while {$step < [llength $path] - 1 && \
      [lindex $path $step 1] + $leaf_stage > $mean_arrival - $sram_clock_lead} {
    incr step
  }

  set name [regsub -all {[^A-Za-z0-9_]+} $pin_name _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  [$buffer findITerm A] connect [lindex $path $step 0]
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  dict set sram_taps $pin_name [list $registers $path $step $buffer]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# TAP ROUNDS
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {pin_name tap} $sram_taps {
    lassign $tap registers path step buffer
    set lead [expr {[mean [lmap register $registers {clock_arrival $register slow}]] - \
      [clock_arrival [get_pins $pin_name] slow]}]
    if {$lead < $least_lead && $step < [llength $path] - 1} {
      incr step
    } elseif {$lead > $most_lead && $step > 0} {
      incr step -1
    } else {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $path $step 0]
    dict set sram_taps $pin_name [list $registers $path $step $buffer]
    incr moved
  }
  estimate_parasitics -placement
  if {$moved == 0} break
}
dict for {pin_name tap} $sram_taps {
  set buffer [lindex $tap 3]
  set_dont_touch [$buffer getName]
  set_dont_touch [[[$buffer findITerm Y] getNet] getName]
}

# PORT REGISTER GATES
# Port budgets count from the registers' mean clock arrival, so a port
# register far from that mean takes its lead or lag out of the budget. A
# clock gate whose port registers lie on average more than port_gate_limit
# behind the mean at SS takes its clock from the net one buffer higher up
# the tree, where that brings them at least 5 ps nearer the mean. One that
# lies as far ahead gets a buffer in front of it. Up to four rounds.
set clock_registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell_name [get_property [$pin instance] ref_name]
  if {$cell_name ne $sram_master && ![string match ICG* $cell_name]} {
    lappend clock_registers $pin
  }
}
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
set port_gates {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  set clock_iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set net [$clock_iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq {}} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend port_gates [[$driver getInst] getName] [get_pins [get_full_name [$pin instance]]/CLK]
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set delay_master [[ord::get_db] findMaster $sram_clock_buffer]
set gate_moves 0
for {set round 0} {$round < 4} {incr round} {
  set centre [mean [lmap pin $clock_registers {clock_arrival $pin slow}]]
  set moved 0
  dict for {gate_name pins} $port_gates {
    set offset [expr {[mean [lmap pin [lsort -unique $pins] {clock_arrival $pin slow}]] - $centre}]
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set net [$clock_iterm getNet]
    set driver [driver_iterm $net]
    if {$offset > $port_gate_limit && $driver ne "NULL" && \
        [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[$parent getBTerms] ne {}} continue
      set stage [expr {[clock_arrival [sta::db_to_sta_pin $clock_iterm] slow] - \
        [clock_arrival [sta::db_to_sta_pin [[$driver getInst] findITerm A]] slow]}]
      if {abs($offset - $stage) > $offset - 5.0} continue
      $clock_iterm disconnect
      $clock_iterm connect $parent
    } elseif {$offset < -$port_gate_limit} {
      set buffer [odb::dbInst_create $block $delay_master ${gate_name}_clock_delay$round]
      set output [odb::dbNet_create $block ${gate_name}_clock_delay$round]
      $output setSigType CLOCK
      $clock_iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $clock_iterm connect $output
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
    } else {
      continue
    }
    puts [format "port registers behind %s at %+.1f ps from the mean, round %d" $gate_name $offset $round]
    incr moved
  }
  if {$moved == 0} break
  incr gate_moves $moved
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
puts "moved $gate_moves clock gates of port registers"

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_constraints

# REPORTS
set report_dir [stage_dir cts]
file mkdir $report_dir
set clock_lines [write_clock_report $report_dir/clock.rpt]
report_clock_skew -digits 1 > $report_dir/skew.rpt
report_clock_latency -digits 1 >> $report_dir/skew.rpt
report_cts > $report_dir/cts.rpt
report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/timing_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 1 > $report_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
write_summary cts $clock_lines

save_stage cts
