lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]

set_thread_count 8

# LIBRARIES
# The first library sets the time unit (ps), so the register file's Liberty, which is in ns, is read last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Flops are limited to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 the scan swap puts in their place.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_*.lef] $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_keep_hierarchy -all -across

# RTL AND CONSTRAINTS
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, so a zero network latency keeps synthesis from crediting
# the clock tree's depth to port paths.
set_clock_latency 0 [get_clocks clk]

# Clock gates stand only in the wrapper, as u_icg. An always-enabled gate would be removed without dont_touch.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 100000 -format end > $out_dir/endpoints.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt

write_netlist -flat -paths $out_dir/$top.v

# CELLS BY MODULE
set total_cells -1
set flavors {R RVT L LVT SL SLVT}
set vt_cells {RVT 0 LVT 0 SLVT 0}
set usage [open $out_dir/cell_usage_flat.txt]
while {[gets $usage line] >= 0} {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
    set total_cells $count
  } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(SL|L|R)$} $line -> count suffix]} {
    dict incr vt_cells [dict get $flavors $suffix] $count
  }
}
close $usage
if {$total_cells < 0} {
  error "no cell total in the flat cell usage of $top"
}

# Each module's own cells, times its instances, so that the rows add up to the flat total.
set module ""
set own_cells {}
set children {}
set usage [open $out_dir/cell_usage.txt]
while {[gets $usage line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    continue
  }
  if {$module ne "design hierarchy" && [regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
    dict set own_cells $module $count
  } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)\s*$} $line -> count child]} {
    dict set children $module $child $count
  }
}
close $usage
if {![dict exists $own_cells $top]} {
  error "no cells of $top in the cell usage by module"
}

set instances {}
dict for {name count} $own_cells {
  dict set instances $name 0
}
dict set instances $top 1
foreach pass [dict keys $own_cells] {
  set counted [dict create $top 1]
  dict for {parent kids} $children {
    dict for {child count} $kids {
      dict incr counted $child [expr {[dict get $instances $parent] * $count}]
    }
  }
  set instances [dict merge $instances $counted]
}

set row_instances {}
set row_cells {}
dict for {name count} $own_cells {
  regsub {(__[0-9a-f]+)?(\$v?\d+)?$} $name {} base
  dict incr row_instances $base [dict get $instances $name]
  dict incr row_cells $base [expr {$count * [dict get $instances $name]}]
}
set sum 0
set table [open $out_dir/cells_by_module.txt w]
puts $table [format "%-24s %9s %9s %7s" module instances cells share]
foreach base [lsort [dict keys $row_cells]] {
  set cells [dict get $row_cells $base]
  incr sum $cells
  puts $table [format "%-24s %9d %9d %6.1f%%" $base [dict get $row_instances $base] $cells [expr {100.0 * $cells / $total_cells}]]
}
puts $table [format "%-24s %9s %9d" total "" $total_cells]

# Threshold mix over the standard cells, for the SLVT limit of 25%.
set standard_cells [expr [join [dict values $vt_cells] +]]
puts $table ""
foreach vt {RVT LVT SLVT} {
  set count [dict get $vt_cells $vt]
  puts $table [format "%-24s %9s %9d %6.1f%%" $vt "" $count [expr {100.0 * $count / $standard_cells}]]
}
close $table

if {$sum != $total_cells} {
  error "cells by module add up to $sum, against $total_cells in the flat netlist"
}

# WORST PATH BY REGISTER
# One line for each register word (bit index dropped), its worst endpoint first, so that long stages stand out.
set worst {}
set ends [open $out_dir/endpoints.txt]
while {[gets $ends line] >= 0} {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> endpoint slack start]} {
    continue
  }
  regsub -all {\[\d+\]} $endpoint {} word
  if {![regsub {\$[^/]*/[^/]*$} $word {} word]} {
    regsub {/[^/]*$} $word {} word
  }
  if {![dict exists $worst $word]} {
    dict set worst $word [list $slack $endpoint $start]
  }
}
close $ends
set report [open $out_dir/worst_by_register.txt w]
puts $report [format "%10s  %-48s %s" slack endpoint startpoint]
foreach entry [lsort -real -index 0 [dict values $worst]] {
  lassign $entry slack endpoint start
  puts $report [format "%10.1f  %-48s %s" $slack $endpoint $start]
}
close $report
