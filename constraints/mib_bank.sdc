# ======================================================================
# mib_bank.sdc                  Counter bank clocks and port budgets
# ======================================================================
# Units are ps and fF. The mode file sets the period, the scan value and
# the port delays.

# ----------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------
create_clock -name clk -period $mib_clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Clocks are ideal until the tree is built, then propagated at every step.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# In capture, scan_en holds every scan flop and clock gate at 0. In
# shift it holds the scan flops' SE pins at 1 and leaves the clock
# gates' test enables free, since OpenSTA passes no clock edge through
# an ICG whose SE is held at 1 and would leave every register behind a
# gate untimed. An open gate delays the clock as it does in shift, and
# the path from scan_en to each gate's SE pin is timed. A netlist
# without scan flops, before they are swapped in, holds no pin in shift.
set mib_scan_case [get_ports scan_en]
if {$mib_scan_enable} {
  set mib_scan_case [get_pins -quiet -filter "direction == input && name == SE" -of_objects \
    [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]]
}
if {[llength $mib_scan_case]} {
  # Capture or shift, as the mode sets: the scan_en port in capture, the
  # scan flops' SE pins in shift.
  set_case_analysis $mib_scan_enable $mib_scan_case
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its arcs carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# Timing views are written with mib_view set, since write_timing_model
# would fold the clock driver into every arc of the view.
if {![info exists ::mib_view] || !$::mib_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Crossbar and register port interface
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hop_inputs  [get_ports {delta_valid delta_row[*] delta_data[*] req_* rst_n}]
set hop_outputs [get_ports {delta_credit rsp_*}]
set_input_delay  {*}$outside -max $mib_hop_delay $hop_inputs
set_input_delay  {*}$outside -min 0              $hop_inputs
set_output_delay {*}$outside -max $mib_hop_delay $hop_outputs
set_output_delay {*}$outside -min 0              $hop_outputs

# ----------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------
set_input_delay  {*}$outside -max $mib_scan_delay [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0               [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $mib_scan_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0               [get_ports scan_out[*]]
