# ORFS synthesis of the top level; the later stages are the scripts in flow/scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = malambo_top
export PLATFORM    = asap7

# The tile is read for its ports only and stays a black box, placed later from its abstract
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.v))
export SYNTH_BLACKBOXES   = malambo_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_blackbox.tcl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/malambo_top.func.sdc

# Reference-window store. The tile's SRAM views only let the front end resolve the SRAM wrappers in
# rtl/common, which it checks even where the tile is a black box.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Map at the slow corner, with the core period as the ABC delay target
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# Keep every module so that cells report per unit and the placer sees the hierarchy in the names
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock FAx1/HAxp5 adder map and the generic ABC pass give slow adders
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
