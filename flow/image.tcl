source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def [stage_dir $stage]/$design.def

# The supply grid covers the cells, so it is left out of every picture.
set hide_grid [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 2400 {*}$hide_grid [stage_dir $stage]/$design.png
save_image -width 2400 {*}$hide_grid -display_option [list "Heat Maps/Placement Density" true] \
  [stage_dir $stage]/${design}_density.png
save_image -width 2400 {*}$hide_grid -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  [stage_dir $stage]/${design}_congestion.png
