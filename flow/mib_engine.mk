# ======================================================================
# mib_engine.mk                 Engine top synthesis settings for ORFS
# ======================================================================
export DESIGN_NAME     = mib_engine
export DESIGN_NICKNAME = mib_engine
export PLATFORM        = asap7

export VERILOG_FILES      = $(MIB_ENGINE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(MIB_ROOT)/constraints/mib_engine.func.sdc

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# The bank is a hard macro here. Its RTL gives the ports, and the
# placed bank gives the LEF and Liberty from the floorplan on. The row
# SRAM view is read only so that the bank's own RTL elaborates.
export SYNTH_BLACKBOXES       = mib_bank
export SYNTH_CANONICALIZE_TCL = $(MIB_ROOT)/flow/synth_blackbox.tcl
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# Vt choice as for the bank: LVT logic, RVT for the clock gate only.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
