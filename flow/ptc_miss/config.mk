include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

export DESIGN_NAME = ptc_miss
export DESIGN_NICKNAME = ptc_miss

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(RTL_ROOT)/ptc_miss*.v)) \
                       $(RTL_ROOT)/ptc_clock_gate.v \
                       $(RTL_ROOT)/ptc_sync.v \
                       $(RTL_ROOT)/ptc_rf_128x64.v \
                       $(RTL_ROOT)/ptc_rf_64x64.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ptc_miss.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The core stands four rows (1.08 um) inside the die, so the supply straps
# end clear of the signal pins on the die edge.
export DIE_AREA = 0 0 89.2 175
export CORE_AREA = 1.08 1.08 88.12 173.92
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ptc_miss/macro_place.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/ptc_miss/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# FROZEN PINS
# The top and the final drop were built on the pins of the r5 placement. The
# pin placer moved 927 of the 1,052 pins when the partition was placed again
# after an RTL and constraint change (r13), so the base places each pin from
# that placement's boxes.
ifneq ($(FLOW_VARIANT),quota)
export BASE_PIN_FILE = $(PROJECT_ROOT)/flow/ptc_miss/frozen_pins.txt
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/base_pins.tcl
endif

# PLACEMENT
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M6
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk axi_clk
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/ptc_miss/place_resized.tcl
export FILL_REGISTER_REACH = 15

# FLOORPLAN CHECK
export CHECK_UTILIZATION_MAX = 49
export CHECK_MACRO_ORIENT = west:MY east:R0
export CHECK_PIN_SIDES = dsp*:west mrq*:west mrs_*:west frq_*:west mst_*:west qst_*:west \
                         axi_*:south fil_*:south clk:south aclk:south rst_n:south \
                         arst_n:south aresetn:south scan_*:south
