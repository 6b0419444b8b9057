source flow/settings.tcl
open_stage pins

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# SDFHx1 has QN only, like the flops that synthesis maps to, so D, CLK and QN
# carry over. Each flop keeps its Vt. SI is looped to the flop's own QN until
# stitching, which keeps every SI driven without adding loads to scan_en or
# to a tie net.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $scan_swap_pattern $master_name]} continue
  set flavor [lindex [split $master_name _] end]
  set scan_master [[ord::get_db] findMaster ${scan_flop}_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$scan_master getName]
}
connect_supplies

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops are left without scan"
}
file mkdir [stage_dir scan]
set report [open [stage_dir scan]/scan_swap.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-24s %6d" $master $count]
}
close $report

save_stage scan
