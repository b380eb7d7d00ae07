include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

export DESIGN_NAME = ptc_bank
export DESIGN_NICKNAME = ptc_bank

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(RTL_ROOT)/ptc_bank*.v)) \
                       $(RTL_ROOT)/ptc_clock_gate.v \
                       $(RTL_ROOT)/ptc_sram_256x128.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ptc_bank.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The core stands four rows (1.08 um) inside the die, so the supply straps
# end clear of the signal pins on the die edge. The width is set by global
# route over the middle of the logic column, where the write and address
# pins of all four macros meet: at 54.8 um (55% on the final drop) the best
# arrangement still overflowed by about 800 after 13 rounds, at 56 um by
# 516 and at 58 um by 34 (run r4).
export BANK_WIDTH ?= 58
export BANK_MACROS ?= edges
export BANK_EAST_COLUMN ?= 5.4
export BANK_UPPER_FLIP ?= 1
export BANK_PIN_SPAN ?= column
export DIE_AREA = 0 0 $(BANK_WIDTH) 175
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(BANK_WIDTH) - 1.08 }') 173.92
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ptc_bank/macro_place.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/ptc_bank/pins.tcl

# FROZEN PINS
# The top and the final drop were built on the pins of the r4 placement. The
# pin placer moved them by up to 1.6 um when the bank was placed again after
# an RTL change (r11), so the base places each pin from that placement's boxes.
ifneq ($(FLOW_VARIANT),quota)
export BASE_PIN_FILE = $(PROJECT_ROOT)/flow/ptc_bank/frozen_pins.txt
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/base_pins.tcl
endif
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PLACE_DENSITY ?= 0.48
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk

# ROUTING
# The overflow at 58 um was all on vertical tracks in the band where the
# macros' write and address pins meet, and M5 there carries no pin access,
# only wires across the macros. Global route takes 90% of M5 instead of the
# platform's 75%: overflow went from 34 after nine rounds to 0 in the first
# (run r4).
export GRT_LAYER_ADJUSTMENTS = M5 0.10

# FLOORPLAN CHECK
export CHECK_UTILIZATION_MAX = 51
ifeq ($(BANK_MACROS),inner)
export CHECK_MACRO_ORIENT = west:R0,MX east:MY,R180
# The east logic column is too narrow for half the fill beat on M5 alone.
export IO_PLACER_V = M3 M5
else
export CHECK_MACRO_ORIENT = west:MY,R180 east:R0,MX
endif
export CHECK_PIN_SIDES = dsp*:north bank_id*:north ret_*:north qst_*:north \
                         fil_*:south clk:south rst_n:south scan_*:south
