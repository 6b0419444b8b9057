proc fail {message} {
  puts "scan: $message"
  puts "CHECK scan none 16 FAIL"
  exit 1
}

foreach name {CHECK_DB CHECK_WORK CHECK_STITCH_REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set layout $::env(CHECK_DB)
set work $::env(CHECK_WORK)
if {![file exists $layout]} { fail "no layout $layout" }

source flow/settings.tcl
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}
read_db $layout
set block [ord::get_db_block]

# TRACE
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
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

# Scan targets below a net, through buffers and inverters: the SI pins and
# the scan_out ports, each with the inversions on the way.
proc scan_targets {net inversions} {
  set targets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend targets {*}[scan_targets [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend targets [list flop $inst $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets [list port $bterm $inversions]
    }
  }
  return $targets
}

set chains {}
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { fail "chain $chain: scan_in\[$chain\] is not connected" }
  set net [$input getNet]
  set flops {}
  set inversions 0
  while 1 {
    set targets [scan_targets $net 0]
    if {[llength $targets] != 1} {
      fail "chain $chain: [llength $targets] scan targets after [llength $flops] flops on net [$net getName]"
    }
    lassign [lindex $targets 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$object getName]"
      }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      fail "chain $chain: [$object getName] is reached twice"
    }
    dict set chained [$object getName] $chain
    lappend flops $object
    # Every scan flop of this kit has only QN, so each one inverts.
    incr inversions
    set net [[output_iterm $object] getNet]
  }
  lappend chains [list $chain [llength $flops] $inversions [lindex $flops 0] [lindex $flops 1] [lindex $flops end]]
}

# UNSCANNED FLOPS
# Spare flops stay off the chains, with SE and SI on their cluster's low tie.
set unscanned {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]] || \
      [dict exists $chained [$inst getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    foreach pin {SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        fail "spare flop [$inst getName] has $pin off its low tie"
      }
    }
    incr spares
    continue
  }
  lappend unscanned [$inst getName]
}
puts "flops on chains: [dict size $chained], spare flops: $spares, flops outside them: [llength $unscanned]"
if {[llength $unscanned] > 0} {
  fail "[llength $unscanned] flops are on no chain, such as [lindex $unscanned 0]"
}

# STITCH REPORT
# Its lengths must agree with the trace, or the flow and the layout differ.
set report [open $::env(CHECK_STITCH_REPORT)]
set reported [dict create]
gets $report
while {[gets $report line] >= 0} {
  if {![regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
    fail "unparsed line of the stitch report: $line"
  }
  dict set reported $chain $length
}
close $report

file mkdir $work
set listing [open $work/chains.txt w]
foreach entry $chains {
  lassign $entry chain length inversions first second last
  if {![dict exists $reported $chain] || [dict get $reported $chain] != $length} {
    fail "chain $chain: $length flops traced, the stitch report says [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : {nothing}}]"
  }
  puts $listing "$chain $length $inversions [$first getName] [$second getName] [$last getName]"
  puts [format "chain %2d: %5d flops, %5d inversions, %s to %s" $chain $length $inversions [$first getName] [$last getName]]
}
close $listing

# NETLIST
write_verilog $work/trf.v
