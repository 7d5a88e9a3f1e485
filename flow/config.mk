# DESIGN
export DESIGN_NAME     = dcm
export PLATFORM        = asap7
export PROJECT_ROOT
export DESIGN_HOME     = $(PROJECT_ROOT)
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
MACROS = fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The slow corner is
# mapped against, because sign-off holds setup at SS.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) is slow at SS, and ABC's own netlist is
# faster when Yosys leaves the fine mapping to it.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export SYNTH_HIERARCHICAL = 0
