source flow/settings.tcl
set_thread_count $::env(PNR_THREADS)
set ::clock_tree_built 1

# ONE CORNER
# Each corner's model is written in a session of its own. With both corners
# loaded, the fast model takes the slow clock-to-output delays.
set corner $::env(VIEW_CORNER)
foreach lib [dict get [list SS $slow_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
read_db [stage_dir final]/$design.odb
read_spef [stage_dir final]/$design.spef
read_sdc constraints/${design}_views.sdc
puts [format "%s: setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design [stage_dir views]/${design}_$corner.lib
