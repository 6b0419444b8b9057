set load_limit 32
set length_limit 150.0

# Datapath control registers are found by the leaf name that the register
# has in the RTL: rotate amounts (coarse_rot, fine_rot), group selects
# (a_group_s2, c_group_s1), valids of the lane and C pipelines (c_pin_valid,
# write_valid, wb_valid) and write enables (sram_wen). The names are matched
# over the whole block, so a few valids outside the datapath (entry_valid,
# map_valid) are held to the same limits. Every register that reaches a clock
# gate enable through buffers and inverters is a bank enable and counts too.
set control_patterns {*_rot* *_group* *_valid* *_wen*}

proc fail {message} {
  set lines [list "fanout: $message" \
    "CHECK fanout_loads none $::load_limit FAIL" \
    "CHECK fanout_net_length none $::length_limit FAIL"]
  puts [join $lines \n]
  write_report [concat [list "Datapath control registers" ""] $lines]
  exit 1
}

# Returns what went wrong, or nothing once the report is in place.
proc write_report {lines} {
  if {$::report_path eq {}} {
    return {}
  }
  if {[catch {
    file mkdir [file dirname $::report_path]
    set file [open $::report_path.new w]
    puts $file [join $lines \n]
    close $file
    file rename -force $::report_path.new $::report_path
  } message]} {
    puts "fanout: report $::report_path not written: $message"
    return $message
  }
  return {}
}

# An earlier run's report is removed first, so that a run that stops early
# leaves none behind.
set report_path {}
if {[info exists ::env(CHECK_REPORT)]} {
  set report_path $::env(CHECK_REPORT)
  if {[catch {file delete -force $report_path} message]} {
    set report_path {}
    fail "report $::env(CHECK_REPORT) not removed: $message"
  }
}

# DESIGN
source flow/settings.tcl
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
  if {![file exists $layout]} { fail "no layout $layout" }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $layout
} elseif {[info exists ::env(CHECK_DB)]} {
  set layout $::env(CHECK_DB)
  if {![file exists $layout]} { fail "no layout $layout" }
  read_db $layout
} else {
  fail "neither CHECK_DB nor CHECK_DEF is set"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET WALK
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Routed length where the net has wires, half perimeter of its pins before.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr ::routed_nets
    return [expr {double([$wire getLength]) / $::dbu}]
  }
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $::dbu}]
}

# Returns {loads scan_loads longest_net gate_enable} for the tree below a
# net. Every input pin that is not a repeater is a load, the next flop's scan
# input included, and so is every port. The register's own pins are left
# out, because its scan input loops back to its output until the chains are
# stitched.
proc walk {net register} {
  set loads 0
  set scan_loads 0
  set longest [net_length $net]
  set gate_enable 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $register} continue
    set next [output_net $inst]
    if {[is_repeater $inst] && $next ne "NULL"} {
      lassign [walk $next $register] deeper_loads deeper_scan deeper_longest deeper_enable
      incr loads $deeper_loads
      incr scan_loads $deeper_scan
      set longest [expr {max($longest, $deeper_longest)}]
      set gate_enable [expr {$gate_enable || $deeper_enable}]
    } else {
      incr loads
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr scan_loads
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
        set gate_enable 1
      }
    }
  }
  incr loads [llength [$net getBTerms]]
  return [list $loads $scan_loads $longest $gate_enable]
}

# Strips the bit index, the mapped flop's suffix and any clone suffix.
proc leaf_name {name} {
  set plain [regsub {\$.*$} [string map {\\ {}} $name] {}]
  return [lindex [split [regsub -all {\[[^\]]*\]} $plain {}] .] end]
}

# Name of the register that a clone copies, and the clone's number (0 for
# the register itself).
proc clone_source {name} {
  if {[regexp {^(.*)_clone(\d+)$} $name -> source number]} {
    return [list $source $number]
  }
  return [list $name 0]
}

# REGISTERS
set routed_nets 0
set checked 0
set by_kind [dict create named 0 enable 0]
set worst_loads 0
set worst_length 0.0
set violations {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set named 0
  foreach pattern $control_patterns {
    if {[string match $pattern [leaf_name [$inst getName]]]} {
      set named 1
    }
  }
  lassign [walk $net $inst] loads scan_loads longest gate_enable
  if {!$named && !$gate_enable} continue
  incr checked
  dict incr by_kind [expr {$named ? "named" : "enable"}]
  lappend rows [list [string map {\\ {}} [$inst getName]] [expr {$named ? "named" : "enable"}] \
    $loads $scan_loads $longest]
  set worst_loads [expr {max($worst_loads, $loads)}]
  set worst_length [expr {max($worst_length, $longest)}]
  if {$loads > $load_limit || $longest > $length_limit} {
    lappend violations [list [$inst getName] $loads $scan_loads $longest]
  }
}
if {$checked == 0} {
  fail "no control register found"
}

# REPORT
puts "layout: $layout, net lengths [expr {$routed_nets > 0 ? {routed} : {as half perimeters of the placed pins}}]"
puts "control registers: $checked ([dict get $by_kind named] named $control_patterns,\
  [dict get $by_kind enable] more as clock gate enables)"
if {[llength $violations] > 0} {
  puts [format "%-60s %6s %5s %10s" register loads scan longest_um]
  foreach violation [lsort -index 1 -integer -decreasing $violations] {
    lassign $violation name loads scan_loads longest
    puts [format "%-60s %6d %5d %10.1f" $name $loads $scan_loads $longest]
  }
}
puts "violating registers: [llength $violations]"
set check_lines [list \
  [format "CHECK fanout_loads %d %d %s" $worst_loads $load_limit \
    [expr {$worst_loads <= $load_limit ? "PASS" : "FAIL"}]] \
  [format "CHECK fanout_net_length %.1f %.0f %s" $worst_length $length_limit \
    [expr {$worst_length <= $length_limit ? "PASS" : "FAIL"}]]]

# REPORT FILE
# Every checked register, each followed by its clones in order.
set by_source {}
foreach row $rows {
  lassign [clone_source [lindex $row 0]] source number
  dict lappend by_source $source [linsert $row 0 $number]
}
set clone_count 0
set cloned {}
set lines [list "Datapath control registers" "" \
  "layout   $layout" \
  "nets     [expr {$routed_nets > 0 ? {routed length} : {half perimeter of the placed pins}}], longest net of the tree behind each register" \
  "limits   $load_limit loads, $length_limit um" \
  "matched  $control_patterns by name, or driving a clock gate enable" "" \
  [format "%-72s %-6s %6s %5s %10s  %s" register kind loads scan longest_um verdict]]
foreach source [lsort -dictionary [dict keys $by_source]] {
  foreach row [lsort -integer -index 0 [dict get $by_source $source]] {
    lassign $row number name kind loads scan_loads longest
    set verdict [expr {$loads > $load_limit || $longest > $length_limit ? "over" : "ok"}]
    set shown [expr {$number == 0 ? $name : "  $name"}]
    if {$number > 0} {
      incr clone_count
      dict set cloned $source 1
    }
    lappend lines [format "%-72s %-6s %6d %5d %10.1f  %s" $shown $kind $loads $scan_loads $longest $verdict]
  }
}
lappend lines "" \
  "registers  $checked, of which $clone_count are clones of [dict size $cloned] others" \
  "over       [llength $violations]" "" {*}$check_lines
if {[write_report $lines] ne {}} {
  puts "CHECK fanout_loads none $load_limit FAIL"
  puts "CHECK fanout_net_length none $length_limit FAIL"
  exit 1
}
puts [join $check_lines \n]
exit [expr {[llength $violations] > 0}]
