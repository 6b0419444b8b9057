source flow/settings.tcl
open_stage clone

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# FLOPS BY HEIGHT
set flops {}
foreach inst [$block getInsts] {
  # Spare flops stay off the chains: their SE and SI are tied low.
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
    lappend flops [concat [list $inst] [centre $inst]]
  }
}
set flops [lsort -real -index 2 $flops]
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# CHAIN ORDER
# Chain i takes the i-th horizontal strip of flops. It runs east along the
# lower half of the strip and returns west along the upper half, so both of
# its ends lie near the scan pins on the west edge.
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {($length + 1) / 2}]
  set eastward [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set westward [lsort -real -decreasing -index 1 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $eastward $westward] {lindex $flop 0}]
}

# The RTL drives each scan_out from a tie cell, often through a port buffer.
# The pin that the tie cell drives is moved to the chain's last QN, and the
# tie cell goes once nothing is left on it.
proc tie_load {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "[$bterm getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match TIELO* $master_name]} {
      return [list $pin $driver]
    }
    if {![string match BUF* $master_name]} {
      error "[$bterm getName] is driven by $master_name, not by a tie cell"
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

# STITCHING
file mkdir [stage_dir stitch]
set report [open [stage_dir stitch]/chains.rpt w]
puts $report [format "%-5s %6s %-40s %8s %8s  %-40s %8s %8s %10s" chain flops first x y last x y wire_um]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set wire 0.0
  set last_point [centre [lindex $order 0]]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    set point [centre $flop]
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }
  lassign [tie_load $scan_out] pin tie
  $pin disconnect
  $pin connect $previous
  set tie_net [[$tie findITerm L] getNet]
  if {$tie_net eq "NULL" || ([$tie_net getITerms] eq [list [$tie findITerm L]] && [$tie_net getBTerms] eq {})} {
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }

  set head [lindex $order 0]
  set tail [lindex $order end]
  puts $report [format "%-5d %6d %-40s %8.1f %8.1f  %-40s %8.1f %8.1f %10.0f" $chain [llength $order] \
    [$head getName] {*}[centre $head] [$tail getName] {*}[centre $tail] $wire]
}
close $report

save_stage stitch
