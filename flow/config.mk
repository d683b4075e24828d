# ORFS synthesis of the bank; the later stages are the scripts beside this file
export DESIGN_NAME = komarom_bank
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/func.sdc

# macros, black boxes in synthesis
export MACROS = fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LVT gives the flops and clock buffers, SLVT is kept for the paths that need it (at most 28% of cells)
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map gives ripple chains of FAx1 that miss the period, so Yosys keeps its own adders.
export ADDER_MAP_FILE =

# The rtl check pairs flops by name, so synthesis keeps the RTL's registers: no recoded state
# machines, no counter address flops moved into read ports, no merged flops.
export SYNTH_ARGS = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/keep_registers.tcl
