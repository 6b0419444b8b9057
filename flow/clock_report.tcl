source flow/settings.tcl
set_thread_count $::env(PNR_THREADS)
set ::clock_tree_built 1

# ONE CORNER
# As for the Liberty views, each corner is read in a session of its own.
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
file delete -force $report_path
foreach lib [dict get [list SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
set layout [stage_dir final]/$design.odb
set parasitics [stage_dir final]/$design.spef
read_db $layout
read_spef $parasitics
read_sdc $func_sdc

# ENTRY POINT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL"} {
  error "the block has no clk port"
}
set shapes {}
foreach bpin [$clock_term getBPins] {
  foreach box [$bpin getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $shapes] != 1} {
  error "clk has [llength $shapes] pin shapes, not one"
}
lassign [lindex $shapes 0] pin_layer x_min y_min x_max y_max
set edges {}
if {$y_max == [$die yMax]} { lappend edges north }
if {$y_min == [$die yMin]} { lappend edges south }
if {$x_min == [$die xMin]} { lappend edges west }
if {$x_max == [$die xMax]} { lappend edges east }
if {[llength $edges] != 1} {
  error "the clk pin touches [llength $edges] die edges"
}
set edge [lindex $edges 0]

# SINKS
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell_name [get_property [$pin instance] ref_name]
  if {$cell_name ne $sram_master && ![string match ICG* $cell_name]} {
    lappend registers $pin
  }
}
# Port registers are those that take an input other than scan_en or drive
# an output, the ones that the port budgets count from.
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "scan_en"} continue
  set port
}]
set port_ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
set port_names {}
foreach pin $port_ends {
  if {![get_property $pin is_port]} {
    dict set port_names [get_full_name [$pin instance]]/CLK 1
  }
}
set port_registers [lmap pin $registers {
  if {![dict exists $port_names [get_full_name $pin]]} continue
  set pin
}]

set sram_pins {}
foreach sram [get_cells -filter "ref_name == $sram_master" *] {
  foreach name {rclk wclk} {
    lappend sram_pins [get_pins [get_full_name $sram]/$name]
  }
}
if {![llength $registers] || ![llength $port_registers] || ![llength $sram_pins]} {
  error "[llength $registers] register, [llength $port_registers] port register and\
    [llength $sram_pins] SRAM clock pins found"
}

# ARRIVALS
# The constraints drive clk by a BUFx4 like every other input, and the
# driver's delay shows as arrival at the input of the root buffer, which
# sits at the pin. Delays are counted from that input.
proc clock_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set port_loads [[$clock_term getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "the clk port drives [llength $port_loads] pins, not the root buffer alone"
}
set root_pin [sta::db_to_sta_pin [lindex $port_loads 0]]
set pin_slew [get_property [get_ports clk] slew_max]

proc arrival_rows {pins} {
  lassign [clock_arrivals $::root_pin] root_early root_late
  set rows {}
  foreach pin $pins {
    lassign [clock_arrivals $pin] early late
    lappend rows [list [expr {$early - $root_early}] [expr {$late - $root_late}]]
  }
  return $rows
}

# The first pass takes the 5% derates of the constraints and the second
# none. Early and late differ even without derates, because the timer takes
# a smaller load on each net for early arrivals than for late ones.
set groups {registers port_registers sram_pins}
foreach group $groups {
  set arrivals($group,derated) [arrival_rows [set $group]]
}
unset_timing_derate
foreach group $groups {
  set arrivals($group,none) [arrival_rows [set $group]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc summary {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $minimum [mean $values] $maximum [expr {$maximum - $minimum}]]
}

# REPORT
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set conditions [dict get {SS "0.63 V, 100 C" FF "0.77 V, 0 C"} $corner]
set lines [list "Clock at $corner ($conditions)" "" \
  "layout       $layout" \
  "parasitics   $parasitics" \
  "constraints  $func_sdc, propagated clock" \
  "SRAM model   $sram_master, one typical corner for every corner" "" \
  "ENTRY POINT" \
  "pin          clk on $pin_layer, $edge edge" \
  "x            [microns $x_min] to [microns $x_max] um, die [microns [$die xMin]] to [microns [$die xMax]] um" \
  "y            [microns $y_min] to [microns $y_max] um, die [microns [$die yMin]] to [microns [$die yMax]] um" "" \
  "INSERTION DELAY" \
  "Rising edge, in ps, from the clk pin driven by a BUFx4_ASAP7_75t_R (pin slew [format %.1f $pin_slew] ps)." \
  "Registers are the flops' CLK pins, clock gates left out. Port registers are those" \
  "on port paths, without scan_en. SRAM pins are rclk and wclk." "" \
  [format "%-10s %-8s %-8s %6s %8s %8s %8s %8s" sinks derates arrival pins min mean max spread]]
foreach group $groups name {registers port SRAM} {
  foreach kind {none derated} label {none 5%} {
    foreach side {early late} column {0 1} {
      set values [lmap row $arrivals($group,$kind) {lindex $row $column}]
      lappend lines [format "%-10s %-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $name $label $side {*}[summary $values]]
    }
  }
}
lappend lines "" "The SRAM clock pins are tapped ahead of the registers that drive them."

file mkdir [file dirname $report_path]
set file [open $report_path.new w]
puts $file [join $lines \n]
close $file
file rename -force $report_path.new $report_path
puts [join $lines \n]
