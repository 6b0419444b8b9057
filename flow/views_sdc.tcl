source flow/settings.tcl
set_thread_count $::env(PNR_THREADS)
set ::clock_tree_built 1

# The constraints are read on the delivered netlist, which has no supply
# ports, so that the written file names only its ports.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog [stage_dir final]/$design.v
link_design $design
read_spef [stage_dir final]/$design.spef

# ONE MODE
# The port budgets are written against the register nearest the mean clock
# arrival at SS, so the written file stands alone, without the common
# constraints or the helper that picks that register.
set mode $::env(VIEW_MODE)
read_sdc constraints/${design}_$mode.sdc
puts [format "%s: setup slack %.1f ps, hold slack %.1f ps" $mode [worst_slack -max] [worst_slack -min]]
write_sdc [stage_dir views]/${design}_$mode.sdc
