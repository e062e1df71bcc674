# ======================================================================
# timing_model.tcl              Engine timing view at one corner
# ======================================================================
# One corner per session, as for the bank, since a session with several
# corners gives every view the slow clock-to-output.
source flow/checks.tcl
read_db $::env(MIB_BUILD)/mib_engine/final.odb
source flow/setup.tcl
set work $::env(HANDOFF_WORK)
set tag  [string tolower $corner]
read_spef $work/mib_engine.spef

# The top's SDC sets a driving cell on every input without the guard of
# the bank's, and write_timing_model would fold it into every arc. The
# command is stubbed for this session instead.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set build $work/lib_$tag
set ::mib_view 1
set ::clock_tree_built 1
read_constraints $root/constraints/mib_engine.func.sdc
write_timing_model -library_name mib_engine_$tag -cell_name mib_engine $work/mib_engine_$tag.lib.part
file rename -force $work/mib_engine_$tag.lib.part $work/mib_engine_$tag.lib
