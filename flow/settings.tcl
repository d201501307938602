# Walpolar-DFE layout settings

set design walpolar_dfe
# A self-test points the flow at a scratch folder
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set mode_sdc constraints/wide.sdc

# Kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set slow_libs [concat $slow_libs $macro_libs]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
# The kit's small cells crowd the pins, and all but one clock gate stay out.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  ICGx1_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67* ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L
}

# Floorplan
set core_utilization 0.54
set core_aspect 1.25
set core_margin 2.16
# The outline was sized at RTL freeze, where the frozen netlist with scan flops and the macros filled 54.06%
# of it. A later netlist keeps it, so that the die stays at 31,553 um2, and its own fill is only reported.
set core_size {193.752 154.980}
# Macro corners sit on sites, and on a 2.16 um grid in y so that rows and the M4 pin tracks line up.
set macro_grid_x 0.054
set macro_grid_y 2.16
set macro_halo 2.0
set pin_channel 10.8
set butterfly_band_min 46.0
set edge_band_min 12.0
set macro_orientations {R0 MY MX R180}

# Macros by name
set capture_macros {
  u_capture/u_ram0/u_macro u_capture/u_ram1/u_macro
  u_capture/u_ram2/u_macro u_capture/u_ram3/u_macro
}
set bank_macros(0) {}
set bank_macros(1) {}
for {set index 0} {$index < 8} {incr index} {
  lappend bank_macros(0) u_fft/u_bank0_ram$index/u_macro
  lappend bank_macros(1) u_fft/u_bank1_ram$index/u_macro
}
set twiddle_macros {u_fft/u_twiddle/u_ram0/u_macro u_fft/u_twiddle/u_ram1/u_macro}

# Pins, held in place from release 1.2
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : "constraints/pins.csv"}]
set pll_pins {pll_fast_clk pll_slow_clk}
set pll_pin_gap 0.96

# Power grid
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.416
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# M6 and M8 run alike, so M7 straps at the M6 pitch join them: with M7 at 21.6 um the M6 straps
# carried the current sideways for up to 10.8 um, and the static drop reached 10.6%.
set m7_width 0.544
set m7_spacing 1.0
set m7_pitch 5.4
set m7_offset 2.7
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 10.8
set m8_offset 5.4
set tap_distance 25
# V6 and V7 cuts need 45 nm of space, and pdngen packs them at 34 nm unless told.
set m6_m7_cut_pitch {0.34 0.08}
set m7_m8_cut_pitch {0.08 0.08}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M8

# Routed hold floors by corner, each the largest step to the sign-off's extraction plus 2 ps
# The steps were 4.80 and 5.21 ps at FF and 9.34 and 8.61 ps at SS on two layouts (runs/hold_step.rst).
set hold_floor_ff 7.3
set hold_floor_ss 11.4

# Spare cells, in groups chosen from a 2 um grid of open points, so that every point of logic area lies
# within the reach of a group's centre
# The group's flops are clocked from their domain's mux output through a gate that only scan_en opens.
# The mix holds every kind that a hand change needs, at twice the count of the release 1.4.1 trial.
set spare_reach 16.0
set spare_group_radius 0.0
set spare_sample_step 2.0
set spare_row_reach 6.0
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2  NOR2x1_ASAP7_75t_R  1 low
  inv   INVx1_ASAP7_75t_R   2 low
  buf   BUFx2_ASAP7_75t_R   1 low
  aoi21 AOI21x1_ASAP7_75t_R 1 high
  oai21 OAI21x1_ASAP7_75t_R 1 low
  xor2  XOR2x2_ASAP7_75t_R  1 low
  ao22  AO22x1_ASAP7_75t_R  1 high
  delay HB1xp67_ASAP7_75t_R 1 low
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops_per_domain 2
set spare_clock_gate ICGx2_ASAP7_75t_SL
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_clock_pins {
  core_clk u_clock_ctrl/u_core_mux/g_three.u_or/Y
  hclk     u_clock_ctrl/u_h_mux/g_two.u_or/Y
  rf_clk   u_clock_ctrl/u_rf_mux/g_two.u_or/Y
}
# Groups up to 24 um east of the last RF pin get rf_clk flops, since the FIFO words and the rf reset
# synchronizers stand up to 72 um from the west edge.
set spare_rf_ports rx_*
set spare_rf_reach 24.0
set spare_ahb_ports ahb_hrdata*
set revision_depth 3.0

# Spare coverage report
# A spare is found up to a group's half-size (1.2 um on the release 1.4 placement) beyond its centre, and a
# cell up to 1.4 um from the nearest point of the stage's 2 um grid, so the report allows 3 um over the reach.
set spare_reach_allowance 3.0
# Registers of these clocks have no spare flops of their own, so they are listed but not judged.
set spare_unjudged_clock_pins {
  dfab_clk u_clock_ctrl/u_dfab_mux/g_two.u_or/Y
}
# Cells by kind that the release 1.4.1 change takes from one group, and the cells that it touches
# The release 1.4.1 trial needs no spare gate, since both CTRL.ENABLE outcomes already hold and METAL moves
# only a join (runs/eco_trial.rst). An empty list of needs leaves the trial unchecked.
set spare_trial_needs {}
set spare_trial_cells {
  u_tracking/freq_corr* u_timing_loop/pending* u_ahb_regs/u_revision/*
}

# Placement
set place_density 0.62
set place_pad_left 0
set place_pad_right 0

# Clock mux at the die centre, fed from the PLL pins through a port buffer each
set pll_port_buffer BUFx12f_ASAP7_75t_SL
set clock_mux u_clock_ctrl/u_core_mux/g_three.u_or
set clock_gates {
  pll_fast_clk u_clock_ctrl/u_gate_fast/g_latched.u_icg
  pll_slow_clk u_clock_ctrl/u_gate_slow/g_latched.u_icg
}

# Unit fences, with their cells by name
set passthru_column 3.24
set fence_fill_max 0.85
set unit_cells {
  passthru_in  {^u_passthru/u_stage1_data}
  passthru_out {^u_passthru/u_stage2_data}
  north        {^u_demapper/ ^u_tracking/ ^u_ahb_regs/}
  south_west   {^u_rf_if/ ^u_timing_loop/ ^u_rotator/}
  band         {^u_fft/g_bfu ^u_fft/[^/]+$}
}

# Clock tree
set clock_wire_layer M5
set clock_cells {
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  INVx4_ASAP7_75t_SL INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL
}
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_mux_cell OR3x4_ASAP7_75t_SL
set clock_max_skew 30
# The macro clock gates get a tree of their own, padded to arrive this far ahead of the registers at SS.
# Padding only delays, so a tree that arrives later than the aim stays unpadded. 0 keeps the gates on the
# register tree.
set macro_clock_offset 40
# The routed tree put the macros 8 ps further ahead than the tree stage's estimate (runs/spare_cells.rst), and
# the routed trial of the macro trunk spread all sinks 9 ps wider than its estimate (runs/macro_tree.rst).
set macro_tree_spread_margin 16
set macro_tree_max_skew 10
# The root padding stops once the macros lead by the offset within this, or once a step would gain less
set macro_lead_tolerance 3
# The macro pins are balanced among themselves to within this, after the macro tree is built
set macro_branch_tolerance 3

set clock_limits {pin_to_mux_output 120 tree 230 insertion 350 skew 80 match 25}
# Scan clock branches in shift, one from the scan gate to each mux, matched at FF. hclk and rf are aimed at
# their mux output's arrival after the core mux's, dfab at its registers' mean arrival against the inputs'
# launch from the reference register. The aims are the hold estimate's lowest total need at FF at global
# routing, with the branches moved together, less the step from the placement estimate that this stage
# reads to global routing (2.3, 2.9 and 7.6 ps later there). The dfab aim was meant to put the
# pass-through registers on the reference register, from which dfab_in and dfab_out both count. On the
# final layout they lie 10 ps before it at FF, where they take 520 hold cells against 723 at 1.4 ps
# before it (runs/scan_branches.rst). The spare layout of release 1.4 moved the lowest needs at global
# routing by -8 ps for hclk and +4 ps for dfab, and the aims follow (runs/spare_cells.rst).
set scan_gate u_clock_ctrl/u_gate_scan/g_plain.u_and
set scan_branch_pins {
  core u_clock_ctrl/u_core_mux/g_three.u_or/C
  hclk u_clock_ctrl/u_h_mux/g_two.u_or/B
  rf   u_clock_ctrl/u_rf_mux/g_two.u_or/B
  dfab u_clock_ctrl/u_dfab_mux/g_two.u_or/B
}
set scan_branch_driver_cell BUFx12f_ASAP7_75t_SL
set scan_branch_pad_cell BUFx4_ASAP7_75t_SL
set scan_branch_aim_hclk 42
set scan_branch_aim_rf 64
set scan_branch_aim_dfab -4

# Scan
set scan_chain_count 16
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_domains {
  core_clk {pll_fast_clk pll_slow_clk}
  rf_clk   {rf_clk}
  hclk     {hclk}
  dfab_clk {dfab_clk}
}
set scan_clock_port scan_clk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_gate_pattern {u_scan_gate*}
set sync_pattern {*sync*/stage*}
# Both ties of every metal revision bit stay, loaded or not, so that a metal-only change can move its join.
set metal_revision_cells {u_ahb_regs/u_revision/*}
