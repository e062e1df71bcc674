# ======================================================================
# settings_mib_engine.tcl       Engine floorplan and layer settings
# ======================================================================
set die_width      292.0
set die_height     292.0
set bank_width     140.0
set bank_height    130.0
set spine_height   32.0
set channel_width  12.0
set macro_halo     2.0
set place_density  0.6
set setup_margin   50
set signal_layers  M2-M7
set clock_layers   M4-M7
set supply_layer   M9
