include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk

export DESIGN_NAME = ptc_top
export DESIGN_NICKNAME = ptc_top

# SYNTHESIS
# The partitions come in as views of their placed layouts (BLOCKS), so their RTL is not read here.
export VERILOG_FILES = $(sort $(wildcard $(RTL_ROOT)/ptc_top*.v)) \
                       $(RTL_ROOT)/ptc_clock_gate.v \
                       $(RTL_ROOT)/ptc_reset_sync.v \
                       $(RTL_ROOT)/ptc_rf_128x64.v
# In the final drop the banks' qst_full pins carry the quota status, so its
# constraints leave them free (eco/quota/constraints.patch).
ifeq ($(FLOW_VARIANT),quota)
export SDC_FILE ?= $(PROJECT_ROOT)/build/eco/quota/constraints/ptc_top.func.sdc
endif
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ptc_top.func.sdc
export BLOCKS = ptc_bank ptc_miss
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# TIMING CORNERS
# Each partition gives one view per corner, written in a session of its own.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ADDITIONAL_FAST_LIBS)

# FLOORPLAN
# The die follows the partition outlines: the 30 um top zone, a 12 um gap
# before each partition, a 7 um east margin, and 12 um channels north and
# south of the 175 um row. place_macro puts u_miss 32 nm lower than the banks,
# so the die is 32 nm short of 199 um to keep its north channel at 12 um.
BANK_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(WORK_HOME)/results/$(PLATFORM)/ptc_top_ptc_bank/base/ptc_bank.lef)
MISS_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(WORK_HOME)/results/$(PLATFORM)/ptc_top_ptc_miss/base/ptc_miss.lef)
ifeq ($(and $(BANK_WIDTH),$(MISS_WIDTH)),)
  $(error no partition views under $(WORK_HOME)/results/$(PLATFORM): make abstract-ptc_bank abstract-ptc_miss)
endif
TOP_DIE_WIDTH := $(shell awk 'BEGIN { print 30 + 12 + $(MISS_WIDTH) + 4 * (12 + $(BANK_WIDTH)) + 7 }')
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) 198.968
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(TOP_DIE_WIDTH) - 1.08 }') 197.888
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ptc_top/macro_place.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/ptc_top/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/ptc_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/ptc_top/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk core_clk axi_clk

# Partition outputs with a net longer than 40 um drive it through a top
# buffer beside the pin (flow/ptc_top/partition_outputs.tcl).
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/ptc_top/partition_outputs.tcl
export PARTITION_OUTPUT_SPAN = 40
export PARTITION_OUTPUT_BUFFER = BUFx4f_ASAP7_75t_L

# CLOCK TREE
# The partitions' core clock pins get a trunk of their own along the south
# channel (flow/common/partition_clock.tcl), balanced against their views'
# internal latency.
export PARTITION_CLOCK_PINS = u_miss/clk u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk
# Registers and clock gates east of u_miss's middle hang on that trunk too, so
# that the top's own tree stays in the top zone and its channels by u_miss.
export FAR_CLOCK_SINK_X = 100

# Leaves in the top zone reached 66 ps of clock slew at TT once routed (r7),
# so the top's clusters are smaller than the partitions'.
export CTS_CLUSTER_SIZE = 12

# TIMING REPAIR
# Detailed route lengthened long top nets after the repair at global route,
# and 42 pins reached 420 ps of slew at SS (r7). A scan hop in the top zone
# missed hold at FF by 0.3 ps with the partitions' 10 ps margin.
export SLEW_MARGIN = 30
export HOLD_SLACK_MARGIN = 15

# ROUTING
# Nets that cross a partition go round it at global route, so the repair
# after global route runs, on the worst fifth of the failing endpoints. (In
# r2, with the stock clock tree, it stalled at -125 ps of hold and was
# skipped.)
export TNS_END_PERCENT = 20
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/ptc_top/global_route.tcl
