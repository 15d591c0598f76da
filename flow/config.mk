ULC_ROOT := $(or $(ULC_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..))

export DESIGN_NAME = ulc_slice
export DESIGN_NICKNAME = ulc_slice
export PLATFORM = asap7

# sources
export ULC_RTL_FILES ?= $(sort $(wildcard $(ULC_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(ULC_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ULC_ROOT)/constraints/func.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# mapping
# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are left to abc.
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 889

# hierarchy
# The floorplan finds u_rf and u_lane by instance name, so their modules must survive flattening.
# The SystemVerilog front end names each instance's module apart (ulc_lane$ulc_slice.g_lane[0].u_lane),
# which SYNTH_KEEP_MODULES does not match, so every module is kept by size 0 instead.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
