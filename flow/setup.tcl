# ======================================================================
# setup.tcl                     Corner views, cell choice and layers
# ======================================================================
set root     [pwd]
set level    $::env(MIB_LEVEL)
set platform $::env(PLATFORM_DIR)
set build    $::env(MIB_BUILD)/$level
set corner   [expr {[info exists ::env(MIB_CORNER)] ? $::env(MIB_CORNER) : "SS"}]
source flow/settings_$level.tcl

# ----------------------------------------------------------------------
# Liberty, SS 0.63 V 100 C unless MIB_CORNER names another
# ----------------------------------------------------------------------
# Standard cells come first, so that the session's units are ps and fF.
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

if {$level eq "mib_bank"} {
  set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib]
} else {
  set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $::env(MIB_BUILD)/mib_bank/views/mib_bank_[string tolower $corner].lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------
# RVT is there for the instantiated clock gate and the port driver only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# The floorplan stages come here before the netlist is linked.
if {[ord::get_db_block] ne "NULL"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
