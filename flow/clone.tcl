source flow/settings.tcl
open_stage gplace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FANOUT TREES
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB\d|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# Walks a net through buffers and inverters. Each sink is {pin kind polarity}
# with kind iterm or bterm, and the repeaters passed on the way are collected.
# The register's own SI is no sink, even where placement buffered it.
proc fanout_tree {net polarity register} {
  set sinks {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $register} continue
    set output [output_iterm $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend repeaters $inst
      lassign [fanout_tree [$output getNet] [expr {$polarity ^ [is_inverter $inst]}] $register] deeper_sinks deeper_repeaters
      lappend sinks {*}$deeper_sinks
      lappend repeaters {*}$deeper_repeaters
    } else {
      lappend sinks [list $iterm iterm $polarity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list $bterm bterm $polarity]
  }
  return [list $sinks $repeaters]
}

proc sink_location {sink} {
  lassign $sink pin kind
  if {$kind eq "bterm"} {
    return [centre $pin]
  }
  return [centre [$pin getInst]]
}

# Span is the half perimeter of the box around the points, in um.
proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves the sinks at the median of the longer side until every group is
# small and short enough for one copy of the register. The target span is
# well under the limit, because the routed net runs longer than its box.
proc split_sinks {sinks} {
  set points [lmap sink $sinks {sink_location $sink}]
  if {[llength $sinks] <= $::clone_max_fanout && [span $points] <= $::clone_target_span} {
    return [list $sinks]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks point $points {
    lappend keyed [list [lindex $point $axis] $sink]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

# CANDIDATES
# Control registers that reach across the block: rotate amounts, group
# selects, lane valids and write enables by name, and every register that
# drives a clock gate's enable.
proc leaf_name {name} {
  set plain [regsub {\$.*$} [string map {\\ {}} $name] {}]
  return [lindex [split [regsub -all {\[[^\]]*\]} $plain {}] ./] end]
}

proc find_candidates {} {
  set candidates {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} continue
    lassign [fanout_tree $qn 0 $inst] sinks repeaters
    set named 0
    foreach pattern $::clone_name_patterns {
      if {[string match $pattern [leaf_name [$inst getName]]]} {
        set named 1
      }
    }
    foreach sink $sinks {
      lassign $sink pin kind
      if {$kind eq "iterm" && [$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "ENA" && \
          [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        set named 1
      }
    }
    if {!$named || $sinks eq {}} continue
    set points [concat [list [centre $inst]] [lmap sink $sinks {sink_location $sink}]]
    set reach [span $points]
    if {[llength $sinks] > $::clone_max_fanout || $reach > $::clone_max_span} {
      lappend candidates [list $inst $sinks $repeaters $reach]
    }
  }
  return $candidates
}

# CLONING
# The first group keeps the original register. Every copy shares D, CLK and
# SE with it, loops SI to its own QN like the other flops before stitching,
# and sits at the centroid of its sinks. Sinks that were behind an odd number
# of inverters get one new inverter beside their copy.
set inverter_master [[ord::get_db] findMaster $clone_inverter]
file mkdir [stage_dir clone]
set report [open [stage_dir clone]/clone.rpt w]
puts $report [format "%-48s %4s %6s %9s %6s %9s %9s" register pass sinks span copies max_sinks max_span]
set clone_count 0
set register_count 0

# PASSES
# Cloning a register moves its loads apart, and the register that feeds it
# then reaches all of its copies: a second pass finds it, and so on up a
# pipeline of control registers.
set pass 0
while {[llength [set candidates [find_candidates]]] > 0} {
incr pass
if {$pass > $clone_max_passes} {
  close $report
  error "registers still over the limits after $clone_max_passes passes:\
    [lmap candidate $candidates {[lindex $candidate 0] getName}]"
}
foreach candidate $candidates {
  lassign $candidate original sinks repeaters reach
  set name [$original getName]
  set groups [split_sinks $sinks]
  set copy_index 0
  set worst_sinks 0
  set worst_span 0.0
  foreach group $groups {
    set points [lmap sink $group {sink_location $sink}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {$copy_index == 0} {
      set copy $original
      set net [[$original findITerm QN] getNet]
    } else {
      set copy [odb::dbInst_create $block [$original getMaster] ${name}_clone$copy_index]
      set net [odb::dbNet_create $block ${name}_clone${copy_index}_qn]
      foreach pin {D CLK SE} {
        [$copy findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$copy findITerm QN] connect $net
      [$copy findITerm SI] connect $net
      incr clone_count
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED

    set inverted_net NULL
    foreach sink $group {
      lassign $sink pin kind polarity
      set target $net
      if {$polarity} {
        if {$inverted_net eq "NULL"} {
          set inverter [odb::dbInst_create $block $inverter_master ${name}_clone${copy_index}_inv]
          set inverted_net [odb::dbNet_create $block ${name}_clone${copy_index}_n]
          [$inverter findITerm A] connect $net
          [$inverter findITerm Y] connect $inverted_net
          $inverter setLocation [expr {round($x * $dbu)}] [expr {round(($y + 0.27) * $dbu)}]
          $inverter setPlacementStatus PLACED
        }
        set target $inverted_net
      }
      $pin disconnect
      $pin connect $target
    }
    set worst_sinks [expr {max($worst_sinks, [llength $group])}]
    set worst_span [expr {max($worst_span, [span [concat [list [list $x $y]] $points]])}]
    incr copy_index
  }

  # The old repeaters are left with no loads once every sink has moved.
  [$original findITerm SI] disconnect
  [$original findITerm SI] connect [[$original findITerm QN] getNet]
  foreach repeater $repeaters {
    set output_net [[output_iterm $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$output_net ne "NULL" && [$output_net getITerms] eq {} && [$output_net getBTerms] eq {}} {
      odb::dbNet_destroy $output_net
    }
  }
  puts $report [format "%-48s %4d %6d %9.1f %6d %9d %9.1f" $name $pass [llength $sinks] $reach $copy_index \
    $worst_sinks $worst_span]
  incr register_count
}
}
puts $report "registers cloned: $register_count in $pass passes, copies added: $clone_count"
close $report
connect_supplies

save_stage clone
