# ======================================================================
# settings_mib_engine.tcl       Engine floorplan and layer settings
# ======================================================================
set die_width      303.6
set die_height     303.6
set bank_width     145.8
set bank_height    129.6
set spine_height   44.4
set channel_width  12.0
set macro_halo     2.0
set place_density  0.6
# Buffers that repair puts on the wires of the south pins fall in the
# south channel, which has no rows, and move up to 130 um into the spine.
set dpl_displacement {30 140}
set setup_margin   50
set signal_layers  M2-M7
set clock_layers   M4-M7
set supply_layer   M9

# ----------------------------------------------------------------------
# Status data masks
# ----------------------------------------------------------------------
# Each data bus with the valid bus that masks it at the intake. The 48
# mask inputs of a stream (22 fF of pin at SS) get a buffer of their own.
set status_masks     {rx_status_data rx_status_valid tx_status_data tx_status_valid}
set mask_buffer_cell BUFx4_ASAP7_75t_L
# Each output on the south edge drives 130 um of wire down the channel.
set south_output_buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
set cts_cluster_size      24
set cts_cluster_diameter  20
set cts_setup_margin      20
# The free clock's tree spans the spine, and two of its BUFx16f drivers
# read 99 and 113 ps at loads 100 um away at SS. No load of a tree net
# lies further than this from its driver.
set clock_branch_reach    60
set clock_repeater_cell   BUFx12f_ASAP7_75t_L
# The top's free branch had five leaves at 80 to 93 ps at TT.
set clock_slew_limit      70
set clock_leaf_length     30
set clock_driver_rounds   4
# The tree's drivers are sized against the placement estimate, which read
# 4 tree pins over 70 ps at SS where the global route's estimate read 49
# (run 40). They are sized to this lower figure instead.
set clock_build_slew      55
set port_gate_window      25
set port_gate_reach       80
# The ungated port registers' own leaves (design review R35): a leaf
# whose port registers lie further than the window from the mean gets a
# buffer beside a free tree pin at most the reach from them, chosen first
# for the delay at SS. The reach stays under clock_branch_reach, so that
# no repeater lands on the new leaf.
set port_leaf_cell        BUFx6f_ASAP7_75t_L
set port_leaf_window      15
set port_leaf_reach       50
set port_leaf_delay       22
# After the tree, each chain runs from its latest leaf to its earliest.
# A hop goes to a leaf with at most 5 ps of hold skew at SS where one is
# left, and the hop itself has about 15 ps of hold slack at FF. The
# flops at the chain ends are port registers and lie within 15 ps of the
# mean.
set scan_leaf_chains      {16 17 18 19}
set scan_leaf_tolerance   5
set scan_leaf_window      10
set scan_chain_ends       15
# Most of the top's flops sit on a scan chain whose QN to SI hop has 0
# to 15 ps of hold slack at FF. A margin of 15 ps gave 4,616 such shift
# paths a buffer, so the top repairs to 5 ps and the ECO mends the rest.
set delay_chain_cell      BUFx6f_ASAP7_75t_L
set hold_margin           5
# Hold repair keeps this much setup slack on every path that it
# delays. Without it, two HB4 cells on a status valid input left the
# input clock gate 7 ps of setup at SS (design review R15).
set hold_setup_margin     40
set hold_buffer_percent   20
set block_hold_margin     10
set hold_cells            {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_gate_cell        ICGx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------
set gated_macros          {fakeregfile_64x64 {wclk rclk}}
set balanced_blocks       {mib_bank}
set block_view            $::env(MIB_BUILD)/mib_bank/views/mib_bank_ss.lib
set root_buffer_cell      BUFx12f_ASAP7_75t_L
# A BUFx4 stage gave the four bank clock pins 105 ps of slew at SS, so
# the delay stages are as strong as the root.
set delay_buffer_cell     BUFx12f_ASAP7_75t_L
set delay_buffer_cells    {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Each block's clock pin gets its own buffer beside it (13.8 fF of pin).
set block_pin_buffer_cell BUFx8_ASAP7_75t_L
# Clock port repeaters in rows of the south channel, about 50 um apart,
# in the order of their pins from west to east (design review R27 to
# R29). Each entry is the bottom of a row, in um. The lowest keeps its
# supply vias 0.8 um from the die edge, where the south pins arrive.
set clock_site_ports      {mgmt_clk clk}
set clock_site_rows       {0.81 50.22 99.9}
set clock_site_cell       BUFx16f_ASAP7_75t_L
set balance_step          25.0
set balance_limit         12

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------
set route_adjustment      0.25
set clock_rule_off        1
set grt_setup_margin      10
# The flow now reads sign-off's hold after routing, so the ECO mends
# only endpoints that miss, to the margin of the earlier repairs. Asked
# for 16 ps wherever one endpoint was under 12, run 36's ECO put 5,748
# hold buffers on scan hops that were met.
set eco_hold_target       0
set eco_hold_margin       5
set eco_route_rounds      4
# The ECO reads the tree's slew on the routed extraction, which the clock
# slew target also reads, and keeps a few ps under the flow's limit.
set clock_eco_slew        65
# Sign-off holds register clock pins to 60 ps at TT. On a leaf's long
# wire the slew is the wire's more than the driver's, so SS reads only
# about 5% over TT: the combiner 3 leaf that missed at 62.2 ps at TT
# read 65.5 ps at SS. Register clock pins are held to a tighter limit
# at SS, which leaves margin for the layout to change between runs.
set clock_eco_register_slew 55

# Filler and decap of every Vt in use, so that each implant row is filled.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
