# Flow settings

# Design
set design_name scu
set build_dir build/scu
if {[info exists ::env(SCU_BUILD_DIR)]} {
  set build_dir $::env(SCU_BUILD_DIR)
}
set rtl_files [lsort [glob -nocomplain rtl/*.sv]]
set func_sdc constraints/scu_func.sdc
set shift_sdc constraints/scu_shift.sdc

# Run the same thread count everywhere, so that every run repeats exactly
set thread_count 8
if {[info exists ::env(SCU_THREADS)]} {
  set thread_count $::env(SCU_THREADS)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R

# List RVT first: flops, ties, taps and clock buffers come from it
set vt_flavors {RVT LVT SLVT}
set cell_lefs {}
foreach vt $vt_flavors {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [kit_libs SS]
set fast_libs [kit_libs FF]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The macros have only a typical view, which serves both corners
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Cells kept out: the kit's small and 1p cells, flops without a scan twin, latches (which appear
# only inside the clock gate cell), and every sequential cell but RVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# Synthesis
# Kept through synthesis for the cell report and for placement by column
set report_modules {scu_pair_in scu_sched scu_fcache scu_weights scu_axi
  scu_mac_array scu_ocache scu_cfg scu_ring_node}
set keep_modules {scu_mac_column}
set clock_gate_cell ICGx1_ASAP7_75t_R
set synth_delay_target_ps 900
set synth_ocache_delay_target_ps 550
set synth_input_load_ff 3.9

# Floorplan
set core_utilization 0.54
set core_aspect 1.5

# Outline fixed at RTL freeze: the frozen netlist's 8,634 um2 of cells with scan flops and 4,284 um2
# of macros at 54% and 3:2, on the site and row grid
set frozen_core_width 189.432
set frozen_core_height 126.360
set core_margin 1.08

# Scan: the reset synchronizers keep their plain flops
set reset_sync_patterns {u_core_reset.* u_ring_reset.*}
set utilization_range {52 60}

# Macro keep-out and channels (um)
set macro_halo 1.5
set feature_channel 12.0
# Gap between the two banks of a stack: their facing edge pins are a track apart when they abut,
# and the router left M4 spacing faults there (run R10). Two halos wide, so no row lies between.
set feature_gap [expr {2 * $macro_halo}]
set output_channel 15.0
set north_band 18.0
set scheduler_width 21.0

# Pin layers: M7 is left to the SoC's buses above the north edge
set north_pin_layers {M5 M3}
set side_pin_layers {M4 M6}
set pin_spacing 0.4
set signal_layers M1-M7
set m7_reserved_fraction [expr {1.0 / 3.0}]
set m7_channel_count 9

# Power grid (um)
# M5 and M6 pairs follow the kit's stock pitch. M8 straps sit in the gaps between M6 pairs, so the
# M5 to M8 stacks never touch an M6 strap of the other net. No stack stands under the M7 channels.
# With the 8-row stacks that M6.W.2 allows, the R10 grid (0.12 um M5, M9 every 21.6 um) read
# 5.1% static drop on VSS on the R10 placement; 0.216 um M5 (three columns of cuts in each stack)
# and an M9 strap of each net every 5.4 um read 1.9% on VSS and 1.8% on VDD.
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set top_width 1.6
set m8_pitch 10.8
set m8_spacing [expr {$m6_pitch - $top_width}]
set m8_offset [expr {$m6_offset + 2 * $m6_width + $m6_spacing + ($m6_pitch - 2 * $m6_width - $m6_spacing - $top_width) / 2}]
set m9_pitch 5.4
set m9_spacing [expr {$m9_pitch / 2 - $top_width}]
set m9_offset 5.0

# Cut pitches that keep V6, V7 and V8 arrays within the spacing rules
set stack_cut_pitch {0.078 0.078}
# Rows of cuts in each M5 to M8 stack. The stack's M6 and M7 pads are as tall as its cut array,
# and the deck allows M6 at most 640 nm across (M6.W.2); 20 rows under the 1.6 um M8 strap gave
# 1.536 um pads (run R10). Eight rows at the 78 nm pitch give 0.6 um.
set stack_max_rows 8
set top_cut_pitch {0.114 0.114}
set m8_m9_rc {{M8 8.4e-3} {M9 8.9e-3}}

# Placement
set place_density 0.62
set cell_padding 1
set tap_distance 25
set hold_margin_ps 15
set setup_margin_ps 0
# Slew and capacitance margins (percent) of the repairs after the tree and at global route, and of
# the closure ECO on extracted parasitics. Run R10 repaired without margins and ended with eight
# pins up to 12.5% over the slew limit at SS once extracted.
set grt_slew_margin 15
set grt_cap_margin 15
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin_ps 5
