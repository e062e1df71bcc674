# ======================================================================
# abstract.tcl                  Counter bank LEF and timing view
# ======================================================================
# One corner per session, because a session with several corners gives
# every view the slow clock-to-output, which hides hold at the top.
source flow/checks.tcl
set source_odb [expr {[info exists ::env(MIB_ODB)] ? $::env(MIB_ODB) : "$::env(MIB_BUILD)/mib_bank/final.odb"}]
read_db $source_odb
source flow/setup.tcl

# The view is written without input drivers, since write_timing_model
# folds the clock driver into every arc (about 25 ps).
set ::mib_view 1
set ::clock_tree_built 1
read_constraints $root/constraints/mib_bank.func.sdc
set tag [string tolower $corner]
extract_routed $build/abstract_$tag.spef

file mkdir $build/views
write_timing_model -library_name mib_bank_$tag -cell_name mib_bank $build/views/mib_bank_$tag.lib.part
file rename -force $build/views/mib_bank_$tag.lib.part $build/views/mib_bank_$tag.lib

# The mean clock arrival at the bank's registers from its pin, which the
# top balances its own registers to. The view gives only the least and
# greatest clock tree paths.
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times [lmap time [dict values $registers] {lindex $time 1}]
set handle [open $build/views/mib_bank_$tag.latency w]
puts $handle [format "%.1f" [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]]
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mib_bank.lef
}
