# Cordoba-FDB synthesis on ASAP7 (ORFS, synthesis only)

export DESIGN_NAME     = cordoba_fdb
export DESIGN_NICKNAME = cordoba_fdb
export PLATFORM        = asap7

# Sources
# RTL_FILES lets a bring-up run point synthesis at other sources.
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CURDIR)/constraints/cordoba_fdb_func.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries
# The first threshold voltage gives the flops and the clock buffers.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER        = WC

# Mapping
# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders go through ABC.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export SYNTH_HIERARCHICAL = 0

# ORFS takes ABC's target from the SDC's text, where the period is a variable.
export ABC_CLOCK_PERIOD_IN_PS ?= 925.9
