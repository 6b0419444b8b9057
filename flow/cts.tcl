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
swap_port_gates_to_slvt
estimate_parasitics -placement
set buffer_distance [expr {$clock_buffer_distance eq {} ? {} : [list -distance_between_buffers $clock_buffer_distance]}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$buffer_distance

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

# PORT REGISTER GATES
# Port budgets count from the registers' mean clock arrival, so a port
# register far from that mean takes its lead or lag out of the budget. A
# clock gate whose port registers lie on average more than port_gate_limit
# from the mean at SS takes its clock from the net of the free-running tree
# nearby whose arrival brings them nearest the mean, at least 5 ps nearer.
# One that lies ahead and finds no such net gets a buffer in front of it.
# Up to four rounds. Port
# registers on the free-running clock are handled the same way through the
# leaf buffer that clocks them (the store's buffer_ready and head_ptr lay
# 42 ps behind the mean on one leaf in the first build of release 1.2.1).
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
set gate_inputs {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  # A clock gate's enable is an endpoint too, but the gate is no register.
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set net [$clock_iterm getNet]
  set leaf NULL
  set gate NULL
  while {$net ne "NULL" && [$net getBTerms] eq {}} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      dict set gate_inputs [$gate getName] CLK
      break
    }
    if {$leaf eq "NULL"} {
      set leaf [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$gate eq "NULL" && $leaf ne "NULL"} {
    set gate $leaf
    dict set gate_inputs [$gate getName] A
  }
  if {$gate ne "NULL"} {
    dict lappend port_gates [$gate getName] [get_pins [get_full_name [$pin instance]]/CLK]
  }
}
set delay_master [[ord::get_db] findMaster $sram_clock_buffer]

# Nets of the free-running tree: each is driven by a buffer whose chain of
# buffers reaches the clock port, and none is held. Each entry holds the net, the names of the
# buffers up to the port, its loads' mean clock arrival at SS and the box of
# its pins.
proc free_tree_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    # The SRAM clock nets are held (dont_touch) and keep their lead.
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set chain [list [$inst getName]]
    set up [[$inst findITerm A] getNet]
    while {$up ne "NULL" && [$up getBTerms] eq {}} {
      set driver [driver_iterm $up]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set up NULL
        break
      }
      lappend chain [[$driver getInst] getName]
      set up [[[$driver getInst] findITerm A] getNet]
    }
    if {$up eq "NULL"} continue
    set loads [lrange [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [sta::db_to_sta_pin $iterm] : [continue]}
    }] 0 3]
    if {$loads eq {}} continue
    lappend nets [list $net $chain [mean [lmap pin $loads {clock_arrival $pin slow}]] [$net getTermBBox] \
      [$output getBBox]]
  }
  return $nets
}

# The net of the free-running tree, within port_gate_reach of the gate or
# leaf buffer, whose arrival brings its port registers nearest the mean, at
# least 5 ps nearer than now; NULL if none does. A buffer never takes a net
# below itself.
proc tree_net_for {gate clock_iterm offset tree_nets} {
  set now [clock_arrival [sta::db_to_sta_pin $clock_iterm] slow]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {round($::port_gate_reach * $::dbu)}]
  set best NULL
  set best_offset [expr {abs($offset) - 5.0}]
  foreach entry $tree_nets {
    lassign $entry net chain arrival net_box
    if {$net eq [$clock_iterm getNet] || [$gate getName] in $chain} continue
    set dx [expr {max([$net_box xMin] - $x, $x - [$net_box xMax], 0)}]
    set dy [expr {max([$net_box yMin] - $y, $y - [$net_box yMax], 0)}]
    if {$dx + $dy > $reach} continue
    set new_offset [expr {$offset + $arrival - $now}]
    if {abs($new_offset) < $best_offset} {
      set best $net
      set best_offset [expr {abs($new_offset)}]
    }
  }
  return $best
}

# Returns the number of gates and leaf buffers moved. The first call comes
# right after the tree. The timing repairs then change the tree a little
# (u_load.g_rsp_slice[2] went from within the limit to 24 ps behind the mean
# in the first build of release 1.2.1), so a second call follows them.
proc align_port_registers {call} {
  set gate_moves 0
  for {set round 0} {$round < 4} {incr round} {
    set centre [mean [lmap pin $::clock_registers {clock_arrival $pin slow}]]
    set tree_nets [free_tree_nets]
    if {$tree_nets eq {}} {
      error "no net of the free-running clock tree found"
    }
    set moved 0
    dict for {gate_name pins} $::port_gates {
      set offset [expr {[mean [lmap pin [lsort -unique $pins] {clock_arrival $pin slow}]] - $centre}]
      set gate [$::block findInst $gate_name]
      if {$gate eq "NULL"} {
        error "the clock tree lost $gate_name, which clocks port registers"
      }
      set clock_iterm [$gate findITerm [dict get $::gate_inputs $gate_name]]
      set net [$clock_iterm getNet]
      set driver [driver_iterm $net]
      set target NULL
      if {abs($offset) > $::port_gate_limit} {
        set target [tree_net_for $gate $clock_iterm $offset $tree_nets]
      }
      if {$target ne "NULL"} {
        $clock_iterm disconnect
        $clock_iterm connect $target
        # The move changes the chains of the nets below it. With the chains
        # of the round's start, two leaf buffers moved in one round can each
        # take a net below the other and close a loop (trf-dense, release
        # 4.2), so the nets are listed again.
        set tree_nets [free_tree_nets]
      } elseif {$offset < -$::port_gate_limit} {
        # The buffer and its net need names of their own, or the netlist's readers refuse it.
        set label [regsub -all {[^A-Za-z0-9_]+} $gate_name _]_clock_delay${call}_$round
        set buffer [odb::dbInst_create $::block $::delay_master $label]
        set output [odb::dbNet_create $::block ${label}_out]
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
      puts [format "port registers behind %s at %+.1f ps from the mean, call %d round %d" $gate_name $offset $call $round]
      incr moved
    }
    if {$moved == 0} break
    incr gate_moves $moved
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
  }
  puts "moved $gate_moves clock gates and leaf buffers of port registers, call $call"
  return $gate_moves
}

# SRAM CLOCK TAPS
# Each SRAM clock pin gets its own buffer beside the pin, fed from a net of
# the free-running tree near the pin, at most two taps to a net (an SRAM's
# two clock pins lie side by side). The net is picked so that the pin leads
# the mean arrival at SS of the registers that drive its inputs by its lead
# in sram_clock_leads, with the buffer counted as one leaf stage at first and
# as measured after. The read clock leads by more than the write clock
# because the C read runs on from the SRAM output through the lanes' first
# stage in the same cycle. Nets whose driver lies within sram_tap_reach of
# the pin come first, and those within four times that where none comes
# within 10 ps. A net's driver counts and not its extent: a tap on a leaf net
# that spans the die put 100 ps of global-routed wire ahead of one SRAM's
# read clock, which then missed hold by 50 ps at FF. Up to four
# rounds pick again where the lead lies more than 5 ps under its aim or more
# than a leaf stage over it. Taps on the clock path of those registers, as
# in release 1.2.1, hung up to eight buffers and their wires on one net and
# put the registers behind it up to 40 ps late (first build of release 1.3).
set sram_inputs {rclk {raddr_in* ren_in} wclk {waddr_in* wen_in wdata_in* wmask_in*}}
set leaf_stage 35.0
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set tree_nets [free_tree_nets]
set sram_taps {}
set taken {}

proc tap_net {iterm wanted} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach scale {1 4} {
    set reach [expr {round($scale * $::sram_tap_reach * $::dbu)}]
    set best NULL
    set best_gap 0.0
    foreach entry $::tree_nets {
      lassign $entry net chain arrival net_box driver_box
      if {[dict exists $::taken [$net getName]] && [dict get $::taken [$net getName]] >= 2} continue
      set dx [expr {max([$driver_box xMin] - $x, $x - [$driver_box xMax], 0)}]
      set dy [expr {max([$driver_box yMin] - $y, $y - [$driver_box yMax], 0)}]
      if {$dx + $dy > $reach} continue
      set gap [expr {abs($arrival - $wanted)}]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best ne "NULL" && $best_gap <= 10.0} break
  }
  if {$best eq "NULL"} {
    error "no free net of the clock tree near [[$iterm getInst] getName]"
  }
  dict incr ::taken [$best getName]
  return $best
}

foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set inputs [get_pins [lmap pattern [dict get $sram_inputs [[$iterm getMTerm] getName]] \
    {string cat [$inst getName] / $pattern}]]
  set registers [get_fanin -to $inputs -startpoints_only -flat]
  if {$registers eq {}} {
    error "no register drives the inputs of $pin_name"
  }
  set mean_arrival [mean [lmap register $registers {clock_arrival $register slow}]]
  set lead [dict get $sram_clock_leads [[$iterm getMTerm] getName]]
  set net [tap_net $iterm [expr {$mean_arrival - $lead - $leaf_stage}]]

  set name [regsub -all {[^A-Za-z0-9_]+} $pin_name _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  [$buffer findITerm A] connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  dict set sram_taps $pin_name [list $registers $buffer $lead]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# TAP ROUNDS
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {pin_name tap} $sram_taps {
    lassign $tap registers buffer wanted_lead
    set pin [get_pins $pin_name]
    set mean_arrival [mean [lmap register $registers {clock_arrival $register slow}]]
    set lead [expr {$mean_arrival - [clock_arrival $pin slow]}]
    if {$lead >= $wanted_lead - 5.0 && $lead <= $wanted_lead + $leaf_stage} continue
    set input [$buffer findITerm A]
    set net [$input getNet]
    set stage [expr {[clock_arrival $pin slow] - [clock_arrival [sta::db_to_sta_pin $input] slow]}]
    dict incr taken [$net getName] -1
    set new_net [tap_net [sta::sta_to_db_pin $pin] [expr {$mean_arrival - $wanted_lead - $stage}]]
    if {$new_net eq $net} continue
    $input disconnect
    $input connect $new_net
    incr moved
  }
  estimate_parasitics -placement
  if {$moved == 0} break
}
set leads {}
dict for {pin_name tap} $sram_taps {
  lassign $tap registers buffer wanted_lead
  set_dont_touch [$buffer getName]
  set_dont_touch [[[$buffer findITerm Y] getNet] getName]
  lappend leads [expr {[mean [lmap register $registers {clock_arrival $register slow}]] - \
    [clock_arrival [get_pins $pin_name] slow]}]
}
puts [format "SRAM clock pins lead their registers by %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

align_port_registers 0

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
repair_timing -setup
swap_to_slvt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
read_constraints
if {[align_port_registers 1] > 0} {
  estimate_parasitics -placement
  read_constraints
  repair_timing -setup
  swap_to_slvt
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
}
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
