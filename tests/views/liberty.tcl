proc fail {message} {
  puts "liberty: $message"
  exit 1
}

foreach name {VIEWS_SIDE VIEWS_CORNER VIEWS_DIR VIEWS_FINAL VIEWS_BUDGETS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set final_dir $::env(VIEWS_FINAL)

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
set ::clock_tree_built 1
source $::env(VIEWS_BUDGETS)

proc port_budget {name} {
  set base [regsub {\[\d+\]$} $name {}]
  if {![dict exists $::port_budgets $base]} {
    return {}
  }
  return [dict get $::port_budgets $base]
}

proc port_group {name} {
  foreach {prefix group} $::port_groups {
    if {[string match $prefix* $name]} {
      return $group
    }
  }
  return {}
}

if {$corner ni {SS FF}} { fail "no corner $corner" }
set libs [dict get [list SS $slow_libs FF $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef

# FLAT BLOCK
# The routed netlist with its parasitics and the committed functional
# constraints, the way sign-off reads them.
if {$side eq "flat"} {
  foreach file [list $final_dir/$design.v $final_dir/$design.spef] {
    if {![file exists $file]} { fail "no $file" }
  }
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $final_dir/$design.v
  link_design $design
  read_spef $final_dir/$design.spef
  read_sdc $func_sdc

  # Port budgets count from the clock arrival at one register. The model's
  # top needs the same arrival as a number.
  set outside [at_mean_arrival $clock_name]
  set reference [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]
  if {$reference eq ""} { fail "the port budgets name no reference pin" }
  with_output_to_variable text {report_arrival -digits 3 $reference}
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no clock arrival at [get_full_name $reference]"
  }
  puts [format "OFFSET %s %.3f %.3f" [get_full_name $reference] $early $late]

# MODEL ON A TOP
# The block's Liberty cell under a top with the same ports, driven and
# loaded as the limits give. The model holds the derates and the clock
# tree, so neither is applied again.
} elseif {$side eq "model"} {
  foreach name {VIEWS_TOP VIEWS_EARLY VIEWS_LATE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  foreach file [list $views_dir/${design}_$corner.lib $views_dir/$design.lef $::env(VIEWS_TOP)] {
    if {![file exists $file]} { fail "no $file" }
  }
  read_liberty $views_dir/${design}_$corner.lib
  read_lef $views_dir/$design.lef
  read_verilog $::env(VIEWS_TOP)
  link_design ${design}_top
  create_clock -name $clock_name -period $clock_period [get_ports $clock_name]
  set_propagated_clock [get_clocks $clock_name]
  set_clock_uncertainty -setup $clock_setup_uncertainty [get_clocks $clock_name]
  set_clock_uncertainty -hold $clock_hold_uncertainty [get_clocks $clock_name]

  # Inputs count from the late arrival for setup and the early one for
  # hold, outputs the other way round, as the flat timing does.
  set early $::env(VIEWS_EARLY)
  set late $::env(VIEWS_LATE)
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set budget [port_budget $name]
    if {$budget eq ""} { fail "no port entry of the limits covers $name" }
    lassign $budget input_min input_max output_min output_max driver load
    set_load $load $port
    if {[get_property $port direction] eq "input"} {
      set_driving_cell -lib_cell $driver -pin Y $port
      if {$name eq $clock_name} continue
      set_input_delay -clock $clock_name -max [expr {$input_max + $late}] $port
      set_input_delay -clock $clock_name -min [expr {$input_min + $early}] $port
    } else {
      set_output_delay -clock $clock_name -max [expr {$output_max - $early}] $port
      set_output_delay -clock $clock_name -min [expr {$output_min - $late}] $port
    }
  }
} else {
  fail "no side $side"
}

# SLACK BY GROUP
# Worst setup and hold slack into the block from each group's inputs and
# out of it to each group's outputs. Clock reconvergence credit is turned
# off, because the flat one takes it between the launching register and the
# budgets' reference register, which stands in for a neighbour's register
# and shares no real clock path with it. That credit is up to 13 ps at SS.
set sta_crpr_enabled 0
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq $clock_name} continue
  set group [port_group $name]
  if {$group eq ""} { fail "port $name is in no interface group" }
  dict lappend groups $group,[get_property $port direction] $port
}
foreach key [lsort [dict keys $groups]] {
  lassign [split $key ,] group direction
  set ports [dict get $groups $key]
  set row [list SLACK $group $direction [llength $ports]]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    set where -
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      }
    }
    lappend row [expr {$worst eq "none" ? "none" : [format %.3f $worst]}] $where
  }
  puts [join $row " "]
}
puts "DONE $side $corner"
