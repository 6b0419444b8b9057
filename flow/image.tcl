source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def [stage_dir $stage]/$design.def

# The supply grid covers the cells, so it is left out of every picture.
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set hide_grid [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width $width {*}$hide_grid [stage_dir $stage]/$design.png

# HEAT MAPS
# A routed layout gets the plain picture only.
if {$stage ne "final"} {
  save_image -width $width {*}$hide_grid -display_option [list "Heat Maps/Placement Density" true] \
    [stage_dir $stage]/${design}_density.png
  save_image -width $width {*}$hide_grid -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    [stage_dir $stage]/${design}_congestion.png
}

# The global routes are not kept in the database, so a global-route picture
# routes again with the stage's layers and adjustments to show the router's
# own congestion.
if {$stage eq "grt"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -allow_congestion
  gui::show {
    gui::set_heatmap Routing rebuild
    save_image -width $width {*}$hide_grid -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
      -display_option [list "Heat Maps/Routing Congestion" true] [stage_dir grt]/${design}_routing.png
  } false
}
