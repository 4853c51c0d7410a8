# ORFS synthesis of the hardened tile; the later stages are the scripts in flow/scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = malambo_tile
export PLATFORM    = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.v))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/malambo_tile.func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Map at the slow corner, with the core period as the ABC delay target
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# Keep every module so that cells report per unit and the placer sees the hierarchy in the names
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock FAx1/HAxp5 adder map and the generic ABC pass give slow 16-bit adders and multipliers
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
