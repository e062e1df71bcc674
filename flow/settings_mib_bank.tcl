# ======================================================================
# settings_mib_bank.tcl         Counter bank floorplan and layer settings
# ======================================================================

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------
set die_width      145.8
set die_height     129.6
set macro_halo     2.0
set place_density  0.6
set dpl_displacement {30 30}
set setup_margin   50

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
set signal_layers  M2-M5
set clock_layers   M4-M5
set pin_layer      M5
set supply_layer   M5

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
set cts_cluster_size      24
set cts_cluster_diameter  20
set cts_setup_margin      20
set clock_slew_limit      {}
set clock_leaf_length     {}
set clock_driver_rounds   0
set port_gate_window      {}
set port_gate_reach       {}
set delay_chain_cell      BUFx6f_ASAP7_75t_L
set hold_margin           15
set hold_setup_margin     0
set hold_buffer_percent   20
set block_hold_margin     0
set hold_cells            {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_gate_cell        ICGx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------
set route_adjustment      0.25
set clock_rule_off        0
set grt_setup_margin      10
# Sign-off read the bank's worst hold 6.8 ps below the flow's estimate
# after its ECO (run 25: +2.3 ps at FF on a scan input, the flow +9.1),
# and flat timing reads a block's hold 4 to 6 ps worse than alone, so
# the ECO repairs hold to 16 ps wherever any endpoint is under 12.
set eco_hold_target       12
set eco_hold_margin       16
set eco_route_rounds      4

# Filler and decap of every Vt in use, so that each implant row is filled.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------
set gated_macros          {fakeram7_64x256 clk}
set balanced_blocks       {}
