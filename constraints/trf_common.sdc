# CLOCK
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM DERATES
# The register file macro has a typical view only (0.7 V, 25 C). Its arcs are
# taken to a corner by the ratios of the kit's flop tables, with the 5% derate
# on top: delay 1.52 at SS and 0.71 at FF, hold check 1.50 at SS. Late delay,
# setup check and hold check take the SS figure at SS, early delay the FF one
# at FF. The hold check keeps its typical value at FF and TT, and the other
# sides keep 10%. timing_corner names the corner of a session (slow, fast or
# typical); a session that holds both corners takes the slow figures late and
# the fast ones early, the hold check included.
if {![info exists ::timing_corner]} {
  set ::timing_corner [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "both"}]
}
set ::sram_derates {
  slow    {late 1.60 early 0.90 setup 1.60 hold 1.58}
  fast    {late 1.10 early 0.67 setup 1.00 hold 1.00}
  typical {late 1.10 early 0.90 setup 1.00 hold 1.00}
  both    {late 1.60 early 0.67 setup 1.60 hold 1.00}
}
set sram_derate [dict get $::sram_derates $::timing_corner]
set_timing_derate -late -cell_delay [dict get $sram_derate late] [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay [dict get $sram_derate early] [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check [dict get $sram_derate setup] [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check [dict get $sram_derate hold] [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]
