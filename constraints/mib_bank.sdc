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
# Selects capture or shift through every scan flop and clock gate.
set_case_analysis $mib_scan_enable [get_ports scan_en]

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
