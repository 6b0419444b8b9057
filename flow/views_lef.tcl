source flow/settings.tcl
set_thread_count $::env(PNR_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [stage_dir final]/$design.def

set views_dir [stage_dir views]
file mkdir $views_dir

# ARRAY EDGE PIN ORDER
# Every array pin must lie on the south edge, and nothing else may.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south [[$block getDieArea] yMin]
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set on_edge [expr {[$box yMin] == $south}]
  if {$on_edge && ![string match array_* $name]} {
    error "$name is on the array edge"
  }
  if {!$on_edge && [string match array_* $name]} {
    error "$name is off the array edge"
  }
  if {$on_edge} {
    lappend edge_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
}
if {![llength $edge_pins]} {
  error "no pins on the array edge"
}

set file [open $views_dir/pin_order.txt w]
foreach pin [lsort -real -index 1 $edge_pins] {
  puts $file [format "%-20s %9.3f" {*}$pin]
}
close $file
puts "[llength $edge_pins] pins on the array edge"

# ABSTRACT
# Signal wires fill M1 to M7 over the whole block, so those layers are
# blocked whole and only the pins stay open. The M8 and M9 straps are the
# supply pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
