# ======================================================================
# settings_mib_bank.tcl         Counter bank floorplan and layer settings
# ======================================================================
set die_width      140.0
set die_height     130.0
set macro_halo     2.0
set place_density  0.6
set setup_margin   50
set signal_layers  M2-M5
set clock_layers   M4-M5
set pin_layer      M5
set supply_layer   M5
