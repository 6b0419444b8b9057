source flow/settings.tcl

# The nets that a metal-only change touched, highlighted over the west end
# of the final layout, with every other net's wires hidden.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [stage_dir final]/$design.def

set changed {}
set file [open [stage_dir metal_eco]/nets_changed.rpt]
foreach line [split [read $file] \n] {
  if {[llength $line] > 0} {
    lappend changed [lindex $line 0]
  }
}
close $file
if {[llength $changed] == 0} {
  error "no changed nets in [stage_dir metal_eco]/nets_changed.rpt"
}
set spares {}
set file [open [stage_dir metal_eco]/spares_used.csv]
foreach line [lrange [split [read $file] \n] 1 end] {
  if {$line ne ""} {
    lappend spares [lindex [split $line ,] 0]
  }
}
close $file

# Every net's wires, the fill and the names hidden, so the cells show as
# outlines under the changed nets.
set options {}
foreach name {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}
              Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $name false]
}
set area $::env(ECO_IMAGE_AREA)
set output [stage_dir final]/${design}_eco.png

# Highlights are taken only while the viewer runs, so the drawing is done in
# the script that gui::show runs before it returns.
gui::show {
  foreach name $changed {
    gui::highlight_net $name 0
  }
  foreach name $spares {
    gui::highlight_inst $name 1
  }
  save_image -width 1600 -area $area {*}$options $output
} false
