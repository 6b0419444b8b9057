source flow/settings.tcl
set_thread_count $::env(PNR_THREADS)

# DESIGN
# CLASS_STAGE names the stage whose database is read; its SPEF is read where
# the stage wrote one, else the wires are estimated from the placement.
set stage $::env(CLASS_STAGE)
set layout [stage_dir $stage]/$design.odb
if {![file exists $layout]} {
  error "no database $layout"
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_net getITerms]] <= 64}]
read_sdc $func_sdc
set spef [stage_dir $stage]/$design.spef
if {[file exists $spef]} {
  read_spef $spef
  set timing "routed, parasitics from $spef"
} elseif {$stage eq "grt"} {
  # The database keeps no global routes, so they are made again with the
  # stage's own layers and adjustments, as the flow's last global route.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route
  estimate_parasitics -global_routing
  read_sdc $func_sdc
  set timing "wires from global routes"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set timing "wires estimated from placement"
}

# CLASSES
# Each class is named by the pattern of its endpoints' full names and, where
# it matters, of its startpoints'. The first class that matches an endpoint
# takes it.
set classes {
  r1        {*u_add.r1_*}                          {}
  r2        {*u_add.r2_*}                          {}
  r3        {*u_add.r3_*}                          {}
  r4        {*u_add.r4_*}                          {}
  write     {*.sram_w*}                            {}
  sram_pins {*u_macro/*}                           {}
  op_in     {*}                                    {op_*}
  cache_in  {*}                                    {cache_*}
  array_in  {*}                                    {array_*}
  op_out    {op_*}                                 {}
  cache_out {cache_*}                              {}
  array_out {array_*}                              {}
  reset     {*}                                    {rst_n}
  op_queue  {u_op_queue.*}                         {}
  rename    {u_rename.*}                           {}
  sequencer {u_sequencer.*}                        {}
  rotator   {u_rotator.*}                          {}
  load      {u_load.*}                             {}
  store     {u_store.*}                            {}
  lanes     {g_lane*}                              {}
  read_regs {u_group_*}                            {}
  array_regs {u_array_port.*}                      {}
  other     {*}                                    {}
}

proc class_of {end start} {
  foreach {name end_pattern start_pattern} $::classes {
    if {[string match $end_pattern $end] && ($start_pattern eq {} || [string match $start_pattern $start])} {
      return $name
    }
  }
  return other
}

# PATHS
# The worst path of every setup endpoint at SS. The worst path of each class
# is split into its launch (clock to output of a register or the SRAM's
# access, or the input delay), the delays of its cells and of its wires, the
# clock skew between capture and launch, and the setup time with the
# uncertainty.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
if {[llength $ends] == 0} {
  error "no setup paths"
}
set stats {}
set worst {}
foreach path_end $ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start_name [get_full_name [get_property $path_end startpoint]]
  set class [class_of $end_name $start_name]
  set slack [expr {1e12 * [$path_end slack]}]
  dict lappend stats $class $slack
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $path_end $start_name $end_name]
  }
}

set period [get_property [get_clocks clk] period]
proc split_path {path_end} {
  set points [get_property $path_end points]
  set capture_latency [expr {1e12 * [$path_end target_clk_delay]}]
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    set launch_latency [mean_clock_arrival clk]
  } else {
    set instance [get_full_name [$start instance]]
    set clock_pins [get_pins -quiet [list $instance/CLK $instance/rclk]]
    if {[llength $clock_pins] != 1} {
      error "no clock pin on $instance"
    }
    set launch_latency [get_property $clock_pins arrival_max_rise]
  }
  set skew [expr {$capture_latency - $launch_latency}]
  set first [get_property [lindex $points 0] arrival]
  set cells 0.0
  set wires 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  set setup [expr {$::period + $capture_latency - 1e12 * [$path_end data_required_time]}]
  return [list [expr {$first - $launch_latency}] $cells $wires $skew $setup]
}

# REPORT
set report [open $::env(CLASS_REPORT) w]
puts $report "Setup by path class at SS, stage $stage"
puts $report "timing: $timing, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks, period [format %.0f $period] ps"
puts $report ""
puts $report [format "%-10s %7s %7s %8s %10s | %7s %7s %7s %7s %7s" class ends failing "WNS ps" "TNS ps" \
  launch cells wires skew capture]
foreach {class end_pattern start_pattern} $classes {
  if {![dict exists $stats $class]} continue
  set slacks [dict get $stats $class]
  set failing [llength [lsearch -all -inline -real -exact -not [lmap slack $slacks {expr {$slack < 0 ? -1 : 1}}] 1]]
  set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
  lassign [dict get $worst $class] slack path_end start_name end_name
  puts $report [format "%-10s %7d %7d %8.1f %10.1f | %7.1f %7.1f %7.1f %7.1f %7.1f" $class [llength $slacks] $failing \
    $slack $tns {*}[split_path $path_end]]
}
puts $report ""
puts $report "Worst path of each class"
foreach {class end_pattern start_pattern} $classes {
  if {![dict exists $worst $class]} continue
  lassign [dict get $worst $class] slack path_end start_name end_name
  puts $report [format "%-10s %8.1f  %s -> %s" $class $slack $start_name $end_name]
}
set all [concat {*}[dict values $stats]]
puts $report ""
puts $report [format "all        %7d endpoints, WNS %.1f ps, TNS %.1f ps" [llength $all] [tcl::mathfunc::min {*}$all] \
  [tcl::mathop::+ 0.0 {*}[lmap slack $all {expr {min($slack, 0.0)}}]]]
close $report
