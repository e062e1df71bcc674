# ======================================================================
# mib_engine.sdc                Engine clocks, crossings and port budgets
# ======================================================================
# Units are ps and fF. The mode file sets the periods and scan values.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk      -period $mib_clk_period  [get_ports clk]
create_clock -name mgmt_clk -period $mib_mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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

# The FIFO SRAM has a typical view only, so its arcs carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Flat timing across both levels sees the banks' registers too, which
# would move the mean 51 ps late. There the flat check names the
# register nearest the mean of the top's own registers.
if {[info exists ::mib_port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::mib_port_reference clk]]]
  set mgmt [list -clock mgmt_clk -reference_pin [get_pins [dict get $::mib_port_reference mgmt_clk]]]
}

# ----------------------------------------------------------------------
# Status interface, clk
# ----------------------------------------------------------------------
set status_inputs  [get_ports {rx_status_valid[*] rx_status_data[*] tx_status_valid[*] tx_status_data[*]}]
set status_outputs [get_ports {rx_status_ready[*] tx_status_ready[*]}]
set_input_delay  {*}$core -max 500 $status_inputs
set_input_delay  {*}$core -min 0   $status_inputs
set_output_delay {*}$core -max 550 $status_outputs
set_output_delay {*}$core -min 0   $status_outputs

# ----------------------------------------------------------------------
# Register port, mgmt_clk
# ----------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_clear reg_addr[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay  {*}$mgmt -max 1600 $register_inputs
set_input_delay  {*}$mgmt -min 0    $register_inputs
set_output_delay {*}$mgmt -max 1600 $register_outputs
set_output_delay {*}$mgmt -min 0    $register_outputs

# ----------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------
# Chains 0 to 18 shift on clk and chain 19 on mgmt_clk.
set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chain_in  "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports [concat scan_en $core_chain_in]]
set core_scan_outputs [get_ports $core_chain_out]
set mgmt_scan_inputs  [get_ports {scan_in[19]}]
set mgmt_scan_outputs [get_ports {scan_out[19]}]
set_input_delay  {*}$core -max $mib_scan_input  $core_scan_inputs
set_input_delay  {*}$core -min 0                $core_scan_inputs
set_output_delay {*}$core -max $mib_scan_output $core_scan_outputs
set_output_delay {*}$core -min 0                $core_scan_outputs
set_input_delay  {*}$mgmt -max $mib_scan_input  $mgmt_scan_inputs
set_input_delay  {*}$mgmt -min 0                $mgmt_scan_inputs
set_output_delay {*}$mgmt -max $mib_scan_output $mgmt_scan_outputs
set_output_delay {*}$mgmt -min 0                $mgmt_scan_outputs

# ----------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------
# The domains exchange request and done levels through two-stage
# synchronizers, and the held address and response are stable when
# captured. Each path is bounded to one core period instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Same crossings as above, without a hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Reverse direction, bounded for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Reverse direction, no hold relation between the clocks.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Both reset inputs are asynchronous and enter through a two-stage
# synchronizer in their own domain, so their delay is bounded instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# No hold relation between an asynchronous reset and either clock.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]
