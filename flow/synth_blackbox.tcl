# ======================================================================
# synth_blackbox.tcl            Parameter-free bank instances at the top
# ======================================================================
# The black-boxed bank keeps the parameter values of its elaboration,
# which OpenSTA cannot read on an instance, so they are removed here.
set bank_cells [tee -q -s result.string dump t:mib_bank]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $bank_cells] {
  setparam -unset $name t:mib_bank
}
