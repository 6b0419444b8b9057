# DESIGN AND PATHS
set design trf
set build_dir build/trf
set netlist build/trf/synth/trf.v
set func_sdc constraints/trf_func.sdc
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
if {[info exists ::env(FLOW_SDC)]} { set func_sdc $::env(FLOW_SDC) }

set_thread_count 8

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeregfile_128x64
lappend cell_lefs $lef_dir/$sram_master.lef
set site asap7sc7p5t

# Slow corner only: SS, 0.63 V, 100 C. The SRAM model is last because the
# first library sets the units.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                  SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[subst $family]
  }
}
lappend slow_libs $lib_dir/$sram_master.lib
# Repairs may not add SLVT cells, which synthesis budgets for leakage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* *_ASAP7_75t_SL}

# FLOORPLAN
set target_utilization 0.62
set aspect_ratio 4.0
set west_end_length 19.0
set north_band_share 0.35       ;# of the depth left beside the SRAM row
set sram_margin_y 1.2           ;# middle band over the SRAM height, each side
set sram_outer_gap 0.5          ;# slice edge to the SRAM's back edge
set sram_halo_x 1.5
set sram_halo_y 1.2
set slice_count 8
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# ROUTING LAYERS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layers {M8 M9}

# POWER GRID
set rail_width 0.018
set sram_strap_width 0.12
set sram_strap_pitch 2.4
set sram_grid_halo 0.3           ;# core straps stop this close to an SRAM
set m7_width 0.288
set m7_pitch 5.0
set m8_width 1.6
set m8_pitch 5.0
set m9_width 1.6
set m9_pitch 10.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# PINS
set horizontal_pin_layer M4
set vertical_pin_layer M5
set array_columns 16

# SCAN
set scan_flop SDFHx1_ASAP7_75t       ;# the flop's own Vt suffix is added
set scan_swap_pattern DFFHQN*
set chain_count 16
set chain_end_reach 120.0

# CLONING
set clone_name_patterns {*_rot* *_group* *_valid* *_wen*}
set clone_max_fanout 32
set clone_max_span 150.0
set clone_target_span 60.0
set clone_inverter INVx2_ASAP7_75t_R

# IR ESTIMATE
# SS supply, and the power that the specification gives each SRAM.
set supply_voltage 0.63
set sram_power 0.0015

# PLACEMENT
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R

# STAGES
proc stage_dir {stage} {
  return $::build_dir/$stage
}

proc open_stage {previous} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db [stage_dir $previous]/$::design.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_dir $stage]/$::design.odb
  write_def [stage_dir $stage]/$::design.def
}
