# ======================================================================
# pins_mib_bank.tcl             Counter bank pin edge
# ======================================================================
# Every pin is on M5 in the east half of the south edge, the half that
# faces the die centre in orientation R0. The other placements mirror
# it, so all four banks see the same distance to the crossbar.

set block [ord::get_db_block]
set signals [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name eq "clk"} continue
  set name
}]

# clk sits at the inner end of the pin group, on an M5 track.
set track [expr {0.012 + 0.048 * floor(($width - 1.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer $pin_layer -location "$track 0" -pin_size {0.024 0.084} \
  -force_to_die_boundary

set_io_pin_constraint -pin_names $signals -region "bottom:[expr {$width / 2}]-[expr {$width - 2.0}]"
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
