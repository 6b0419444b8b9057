# DESIGN AND PATHS
set design trf
set build_dir build/trf
set netlist build/trf/synth/trf.v
set func_sdc constraints/trf_func.sdc
set shift_sdc constraints/trf_shift.sdc
set views_sdc constraints/trf_views.sdc
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
if {[info exists ::env(FLOW_SDC)]} { set func_sdc $::env(FLOW_SDC) }
if {[info exists ::env(FLOW_VIEWS_SDC)]} { set views_sdc $::env(FLOW_VIEWS_SDC) }

set_thread_count 8

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeregfile_128x64
lappend cell_lefs $lef_dir/$sram_master.lef
set site asap7sc7p5t

# Slow corner: SS, 0.63 V, 100 C. The SRAM model is last because the first
# library sets the units.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                  SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[subst $family]
  }
}
lappend slow_libs $lib_dir/$sram_master.lib

# Fast corner: FF, 0.77 V, 0 C. The SRAM has one view, which serves both.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# Repairs may not add SLVT cells, which synthesis budgets for leakage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* *_ASAP7_75t_SL}

# FLOORPLAN
set die_size {305.64 76.41}     ;# frozen outline, 5660 sites by 283 rows
set core_inset_rows 1           ;# empty rows at the north and south edges
set west_end_length 19.0
set north_band_share 0.35       ;# of the depth left beside the SRAM row
set sram_margin_y 1.2           ;# middle band over the SRAM height, each side
set sram_outer_gap 0.5          ;# slice edge to the SRAM's back edge
set sram_halo_x 1.5
set sram_halo_y 1.2
set slice_count 8
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layers {M8 M9}

# POWER GRID
set rail_width 0.018
set sram_strap_width 0.12
set sram_strap_pitch 2.4
set sram_grid_halo 0.3           ;# core straps stop this close to an SRAM
set m7_width 0.288
set m7_pitch 5.0
set m8_width 1.9                ;# leaves the 1.0 um that M8 needs beside a strap over 1 um wide
set m8_pitch 5.8
set m9_width 2.0                ;# the widest M9 allowed
set m9_pitch 10.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set m6_max_width 0.64          ;# across the layer's direction, in the deck

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5
set array_columns 16
set west_pin_reference {}        ;# LEF whose west pin order a derivative keeps

# SCAN
set scan_flop SDFHx1_ASAP7_75t       ;# the flop's own Vt suffix is added
set scan_swap_pattern DFFHQN*
set chain_count 16
set chain_end_reach 120.0

# SPARE CELLS
# Clusters of spare cells for metal-only changes, placed and fixed before the
# logic is placed. Every instance is named spare_cNN_KIND_K; the cluster's
# tie nets are spare_cNN_lo and spare_cNN_hi. Each entry: kind, master, count,
# tie net of its inputs.
set spare_prefix spare_
set spare_cluster {
  sdfh  SDFHx1_ASAP7_75t_R  2 lo
  nand2 NAND2x1_ASAP7_75t_R 3 hi
  nor2  NOR2x1_ASAP7_75t_R  2 lo
  aoi22 AOI22x1_ASAP7_75t_R 1 hi
  oai22 OAI22x1_ASAP7_75t_R 1 lo
  inv1  INVx1_ASAP7_75t_R   2 hi
  inv3  INVx3_ASAP7_75t_R   1 hi
  buf2  BUFx2_ASAP7_75t_R   1 lo
  buf4  BUFx4_ASAP7_75t_R   1 lo
  xor2  XOR2x1_ASAP7_75t_R  1 lo
}
set spare_sram_pin_clearance 5.0  ;# um kept clear beside an SRAM's pin edge
set spare_tie_lo TIELOx1_ASAP7_75t_R
set spare_tie_hi TIEHIx1_ASAP7_75t_R
# A base grid of columns by rows over the whole core: with pitches of 23.5 by
# 19 um no point of the core lies more than 15.1 um from a grid point.
set spare_base_grid {13 4}
# Denser grids where the control registers sat in release 1.2.1's layout
# (its unit picture, run 019): the op queue and rename at the west end, the
# sequencer in the north band's west half, and the lane controls and the
# sequencer's lane-valid copies in the south band. Each entry: x0 y0 x1 y1 in
# um, then columns and rows, spread evenly inside the box.
set spare_dense_boxes {
  {0.0 0.0 40.0 76.41 3 3}
  {40.0 62.2 120.0 76.41 4 1}
  {19.0 0.27 305.64 10.0 12 1}
}

# CLONING
set clone_name_patterns {*_rot* *_group* *_valid* *_wen*}
# Under the limit of 32: stitching adds the next flop's scan input to every
# clone, and the setup repairs' rebuilt logic added up to 9 loads to one copy
# of u_sequencer.c_group_s1 between cloning and the route (run 017: 30 sinks
# at cloning, 40 loads at sign-off). Halving at 26 gives that register copies
# of about 15 sinks.
set clone_max_fanout 26
set clone_max_span 150.0
set clone_target_span 60.0
# A pipeline of control registers is cloned stage by stage, one pass each.
set clone_max_passes 6
set clone_inverter INVx2_ASAP7_75t_R

# IR ESTIMATE
# SS supply, and the power that the specification gives each SRAM.
set supply_voltage 0.63
set sram_power 0.0015

# PLACEMENT
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set clock_cluster_size 32           ;# registers a leaf buffer may drive; 32 gave 3 ps less spread than 24
set clock_cluster_diameter 40
set clock_buffer_distance {}        ;# um between the tree's cells on long branches, empty for the builder's own
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_leads {rclk 130 wclk 50}  ;# ps ahead of the registers that drive the SRAM's inputs
set sram_tap_reach 30.0         ;# um from an SRAM clock pin to the tree nets that its buffer takes first
set port_gate_limit 15          ;# ps between a gate's port registers and the mean
set port_gate_reach 25.0        ;# um from a port registers' gate to a tree net it may take its clock from

# TIMING REPAIR
set hold_margin 10
set eco_setup_margin 10         ;# ps kept by the ECO for the new wires of touched nets and later changes
set eco_hold_margin 11          ;# ps, the repairs' 10 and 1 for the extraction
set eco_route_layers M2-M3       ;# new nets of a metal-only change, so that it touches few masks

# Swap to SLVT. A grade that may use SLVT sets the setup slack in ps up to
# which paths that still miss after a setup repair get SLVT cells of the same
# footprint, so the cells keep their place and wires. On each such path the
# slowest cells are swapped first, until the gain expected of them covers the
# miss, and the paths are timed again for the next round. Only the data
# path's logic and flops are swapped, never a clock gate, a cell of the clock
# tree, a spare or a macro, and no repair may pick an SLVT cell itself.
set slvt_swap_margin {}
set slvt_swap_rounds 8
set slvt_gain {R 0.30 L 0.15}   ;# share of a cell's delay expected back as SLVT
# A clock gate whose enable comes from an input port takes its setup time
# out of the port's budget, and an RVT gate needs 57 ps of it at SS against
# 34 ps for SLVT. Such gates become SLVT before the tree is built, so that
# the tree balances their branches with the faster gate. A level that swaps
# no paths to SLVT can still ask for these gates alone.
set slvt_port_gates 0
proc swap_port_gates_to_slvt {} {
  if {$::slvt_swap_margin eq {} && !$::slvt_port_gates} return
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "ENA"} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(ICG.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} continue
    $inst swapMaster [$db findMaster ${stem}SL]
    lappend swapped [$inst getName]
  }
  puts "[llength $swapped] clock gates with enables from input ports swapped to SLVT: [lsort $swapped]"
}

proc swap_to_slvt {{margin {}}} {
  if {$::slvt_swap_margin eq {}} return
  if {$margin eq {}} {
    set margin $::slvt_swap_margin
  }
  return [swap_paths_to_slvt $margin]
}

# The paths that path_args picks (-from, -to), or every path, under the
# margin.
proc swap_paths_to_slvt {margin {path_args {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $::slvt_swap_rounds} {incr round} {
    set swapped 0
    set ends [find_timing_paths {*}$path_args -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    foreach path_end $ends {
      set points [get_property $path_end points]

      # Cells of the path with their delays
      set cells {}
      set first [lindex $points 0]
      set start [get_property $first pin]
      if {![get_property $start is_port]} {
        set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
        if {[llength $clock_pin] == 1} {
          lappend cells [list [get_full_name [$start instance]] \
            [expr {[get_property $first arrival] - [get_property $clock_pin arrival_max_rise]}]]
        }
      }
      set previous [get_property $first arrival]
      foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend cells [list [get_full_name [$pin instance]] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }

      # Slowest first, until the miss is covered
      set needed [expr {$margin - 1e12 * [$path_end slack]}]
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        if {$needed <= 0} break
        lassign $cell name delay
        set inst [$block findInst $name]
        set master_name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $master_name]} {
          continue
        }
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavor]} continue
        if {[string match ICG* $master_name] || [string match $::spare_prefix* $name] || [$inst isDoNotTouch]} continue
        set master [$db findMaster ${stem}SL]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        set needed [expr {$needed - $delay * [dict get $::slvt_gain $flavor]}]
        incr swapped
      }
    }
    set total [expr {$total + $swapped}]
    puts [format "SLVT swap round %d: %d paths under %.1f ps, %d cells swapped, setup %.1f ps" $round [llength $ends] \
      $margin $swapped [worst_slack -max]]
    if {$swapped == 0} break
  }
  return $total
}

# ACCUMULATE STAGES
# Each adder stage's worst routed path must lie within 80 ps of the slowest
# stage's, that is each stage's worst slack within 80 ps of the others'. A
# level that sets stage_spread_target (ps) swaps the paths of the stages
# whose worst slack lies further than that below the fastest stage's to
# SLVT in the ECO stage, as swap_to_slvt does, with no cell moved or wire
# changed.
set stage_spread_target {}
proc stage_paths {stage} {
  if {$stage eq "write"} {
    return [list -from [get_pins {g_lane\[*\].u_lane.u_add.r4_*/CLK}] \
      -to [get_pins {u_group_*.g_slice\[*\].sram_wdata*/D}]]
  }
  return [list -to [get_pins "g_lane\\\[*\\\].u_lane.u_add.${stage}_*/D"]]
}
proc balance_stages {} {
  if {$::stage_spread_target eq {}} return
  set slacks {}
  foreach stage {r1 r2 r3 r4 write} {
    set worst [find_timing_paths {*}[stage_paths $stage] -path_delay max -group_path_count 1]
    if {![llength $worst]} {
      error "no timed path in accumulate stage $stage"
    }
    dict set slacks $stage [get_property [lindex $worst 0] slack]
  }
  set margin [expr {[tcl::mathfunc::max {*}[dict values $slacks]] - $::stage_spread_target}]
  puts [format "Stage slacks %s ps, target %.1f ps" [dict map {stage slack} $slacks {format %.1f $slack}] $margin]
  dict for {stage slack} $slacks {
    if {$slack < $margin} {
      swap_paths_to_slvt $margin [stage_paths $stage]
    }
  }
}

# GLOBAL ROUTE
# Share of each layer's tracks kept back from the global router. The M7
# straps take about 15% of that layer, which the router does not see, and
# M2 also carries the pin access of every cell.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.3}
set setup_limit_for_routing -35.0   ;# ps at SS, 5% of the period

# FILL
# Fillers of every Vt, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# STAGES
proc stage_dir {stage} {
  return $::build_dir/$stage
}

proc open_stage {previous} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db [stage_dir $previous]/$::design.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Stages from the clock tree on time setup at SS and hold at FF in one
# session, with the tree's wires estimated on the clock layer. Behind a
# built tree the port budgets count from the registers' mean clock arrival,
# which needs the wires, so the constraints are read again once the wires
# are estimated (parasitics placement or global_routing).
proc open_corners {previous {parasitics none}} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db [stage_dir $previous]/$::design.odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
    read_constraints
  }
}

# The functional constraints hold scan_en at 0. Behind the tree the flow
# leaves it free, so that hold repair also covers the paths from scan_en,
# which the shift mode times. Their setup belongs to the shift mode, where
# scan_en has 3 ns inside the block (5 ns period, 2 ns outside). The flow
# gives them a maximum delay instead of the functional period, so that the
# repairs keep its tree fast, with about 0.7 ns of that to spare.
set scan_enable_max_delay 2700  ;# ps from the clock edge, with the 390 ps outside
proc read_constraints {} {
  read_sdc $::func_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay $::scan_enable_max_delay -from [get_ports scan_en]
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# PORT NETS
# The nets of the signal ports other than clocks, as database nets. Each
# port's buffer stands at its pin: the timing-driven global placement would
# buffer these nets itself and place those buffers along the way to the
# loads, up to 128 um from the pin, so they are held (dont_touch) during
# global placement. The detailed placement stage then puts a buffer at each
# pin and holds the net between them, so that no later repair moves the
# buffer off the pin.
proc port_signal_nets {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "the constraints name no clock port"
  }
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    lappend nets $net
  }
  return $nets
}

proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_dir $stage]/$::design.odb
  write_def [stage_dir $stage]/$::design.def
}

# Setup at SS, hold at FF, area and cells by Vt, with the stage's own lines
# (overflow, DRC) after them. Taps and fill are not counted as cells.
proc write_summary {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {RVT 0 LVT 0 SLVT 0}
  set cell_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts [dict get {R RVT L LVT SL SLVT} $flavor]
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set file [open [stage_dir $stage]/summary.rpt w]
  puts $file [format "%-20s %10.1f ps" "setup slack SS" [worst_slack -max -scene slow]]
  puts $file [format "%-20s %10.1f ps" "setup TNS SS" [total_negative_slack -max -scene slow]]
  puts $file [format "%-20s %10.1f ps" "hold slack FF" [worst_slack -min -scene fast]]
  puts $file [format "%-20s %10.1f ps" "hold TNS FF" [total_negative_slack -min -scene fast]]
  puts $file [format "%-20s %10.1f ps" "hold slack SS" [worst_slack -min -scene slow]]
  puts $file [format "%-20s %10.0f um2" "cell area" $cell_area]
  puts $file [format "%-20s %10.1f %%" "cell share of core" [expr {100.0 * $cell_area / $core_area}]]
  puts $file [format "%-20s %10d" "cells" $cell_count]
  foreach flavor {RVT LVT SLVT} {
    puts $file [format "%-20s %10d  %5.1f %%" $flavor [dict get $counts $flavor] \
      [expr {100.0 * [dict get $counts $flavor] / $cell_count}]]
  }
  foreach line $extra {
    puts $file $line
  }
  close $file
}

# CLOCK REPORT
# Midway between early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latency of the registers at each corner, how far the registers on port
# paths lie from their mean, and how far each SRAM clock pin leads the
# registers that drive its inputs. Clock gates and SRAMs are no registers
# here.
proc write_clock_report {path} {
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell_name [get_property [$pin instance] ref_name]
    if {$cell_name ne $::sram_master && ![string match ICG* $cell_name]} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_full_name [$pin instance]]/CLK
    if {[dict exists $registers $clock_pin]} {
      dict set port_registers $clock_pin [dict get $registers $clock_pin]
    }
  }

  set report [open $path w]
  set worst_port 0.0
  foreach corner {slow fast} {
    set arrivals {}
    dict for {name pin} $registers {
      dict set arrivals $name [clock_arrival $pin $corner]
    }
    set sorted [lsort -real [dict values $arrivals]]
    set centre [mean $sorted]
    set port_gap [tcl::mathfunc::max {*}[lmap name [dict keys $port_registers] {
      expr {abs([dict get $arrivals $name] - $centre)}
    }]]
    set worst_port [expr {max($worst_port, $port_gap)}]
    puts $report [format "%-5s %6d registers at %6.1f to %6.1f ps, mean %6.1f ps; %d on port paths, at most %5.1f ps from the mean" \
      $corner [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $centre [dict size $port_registers] $port_gap]
  }

  # The slowest corner's slew bounds the typical one that sign-off limits.
  set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
  set worst_slew [tcl::mathfunc::max {*}$slews]
  puts $report [format "clock pin slew at most %.1f ps (SS)" $worst_slew]

  puts $report ""
  puts $report [format "%-52s %8s %8s" "SRAM clock pin" "lead SS" "lead FF"]
  set sram_inputs {rclk {raddr_in* ren_in} wclk {waddr_in* wen_in wdata_in* wmask_in*}}
  set leads {}
  foreach inst [get_cells -filter "ref_name == $::sram_master" *] {
    foreach {clock_pin patterns} $sram_inputs {
      set pin [get_pins [get_full_name $inst]/$clock_pin]
      set drivers [get_fanin -to [get_pins [lmap pattern $patterns {string cat [get_full_name $inst] / $pattern}]] \
        -startpoints_only]
      set row {}
      foreach corner {slow fast} {
        set lead [expr {[mean [lmap driver $drivers {clock_arrival $driver $corner}]] - [clock_arrival $pin $corner]}]
        lappend row $lead
        dict lappend leads $corner $lead
      }
      puts $report [format "%-52s %8.1f %8.1f" [get_full_name $pin] {*}$row]
    }
  }
  close $report
  return [list \
    [format "%-20s %10.1f ps" "port register gap" $worst_port] \
    [format "%-20s %10.1f ps" "clock pin slew SS" $worst_slew] \
    [format "%-20s %10.1f ps" "least SRAM lead SS" [tcl::mathfunc::min {*}[dict get $leads slow]]] \
    [format "%-20s %10.1f ps" "least SRAM lead FF" [tcl::mathfunc::min {*}[dict get $leads fast]]]]
}

# SPEED GRADE
# A grade other than trf reads its own settings after these (make GRADE=...).
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
