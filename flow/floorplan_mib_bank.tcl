# ======================================================================
# floorplan_mib_bank.tcl        Counter bank outline, SRAMs and taps
# ======================================================================
source flow/checks.tcl

# ----------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
source flow/setup.tcl

read_verilog $build/synth.v
link_design mib_bank
read_constraints $root/constraints/mib_bank.func.sdc

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The partition is its own core, so that four copies tile the top with
# 12 um channels. The rows start one row up, because a supply rail on
# the die edge would get no vias to the straps.
set width  $die_width
set height $die_height
set row    0.27
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row $width $height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
# Two columns of two against the west and east edges, flush with the
# north edge, pins facing the centre column where the slot datapaths sit.
set rams [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  $inst getName
}]]
if {[llength $rams] != 4} { fail_stage "expected 4 SRAMs, found [llength $rams]" }

# The rows stop 0.13 um below the north edge, so the SRAMs are placed
# by odb rather than place_macro, which keeps macros inside the rows.
set ram_width  33.25
set ram_height 46.8
# The SRAM pins lie on the M4 tracks only when the macro's origin is on
# the 48 nm M4 pitch, so the stack sits 16 nm below the north edge. The
# lowest pin of an SRAM is 48 nm above its edge, which is closer than
# the M4 spacing to the obstruction of an abutting SRAM, so the two of a
# column are kept two pitches apart.
set pitch 0.048
set upper [expr {floor(($height - $ram_height) / $pitch) * $pitch}]
set lower [expr {$upper - $ram_height - 2 * $pitch}]
set east  [expr {$width - $ram_width}]
set block [ord::get_db_block]
foreach name $rams x [list 0 0 $east $east] y [list $upper $lower $upper $lower] \
        orient {MY MY R0 R0} {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
check_macros

# ----------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------
# Rows stop 2 um short of every SRAM, so that no cell blocks the access
# to its pins and the grid gets room to drop onto its supply bars.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
