# ======================================================================
# abstract.tcl                  Counter bank LEF and timing view
# ======================================================================
# One corner per session, because a session with several corners gives
# every view the slow clock-to-output.
source flow/checks.tcl
read_db $::env(MIB_BUILD)/mib_bank/4_place.odb
source flow/setup.tcl
source $platform/setRC.tcl

# The view is written without input drivers, since write_timing_model
# folds the clock driver into every arc.
set ::mib_view 1
read_constraints $root/constraints/mib_bank.func.sdc
estimate_parasitics -placement

set tag [string tolower $corner]
set view $build/views/mib_bank_$tag.lib
file mkdir $build/views
write_timing_model -library_name mib_bank_$tag -cell_name mib_bank $view

# ----------------------------------------------------------------------
# Ideal clock in the view
# ----------------------------------------------------------------------
# Before the tree, the clock nets are single unbuffered nets, and the
# model turns their wire delay into a clock tree path of about 3 ns. The
# top then shifts every bank output by that much, so the tree path is
# set to zero, which matches the ideal clocks of the arcs themselves.
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set tree 0
set handle [open $view w]
foreach line $lines {
  if {[string match "*timing_type : max_clock_tree_path;*" $line]} { set tree 2 }
  if {$tree && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
    set line "${head}0.00000$tail"
    incr tree -1
  }
  puts $handle $line
}
close $handle
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mib_bank.lef
}
