# ======================================================================
# mib_bank.mk                   Counter bank synthesis settings for ORFS
# ======================================================================
export DESIGN_NAME     = mib_bank
export DESIGN_NICKNAME = mib_bank
export PLATFORM        = asap7

export VERILOG_FILES      = $(MIB_BANK_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(MIB_ROOT)/constraints/mib_bank.func.sdc

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# LVT carries the logic. RVT is loaded only for the clock gate that the
# RTL instantiates and for the port driver of the constraints, and is
# kept from mapping by DONT_USE_CELLS in flow.mk. SLVT is left to
# timing repair after placement, under the cap of one cell in four.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
