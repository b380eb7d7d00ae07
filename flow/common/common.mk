export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# FINAL DROP
# FLOW_VARIANT = quota builds the final drop from the patched copy of the RTL
# that make eco-quota writes, and keeps the base revision's pins exactly: the
# pin placement step copies each pin from the base's placed database
# (results/.../base/3_place.odb), so the base must be placed first.
ifeq ($(FLOW_VARIANT),quota)
export RTL_ROOT ?= $(PROJECT_ROOT)/build/eco/quota/rtl
export BASE_PIN_DATABASE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/3_place.odb
export PRE_IO_PLACEMENT_TCL = $(FLOW_COMMON)/base_pins.tcl
endif

# SYNTHESIS
export RTL_ROOT ?= $(PROJECT_ROOT)/rtl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_RESIZE_TCL = $(FLOW_COMMON)/setup_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/connect_supplies.tcl

# CLOCK TREE
# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after the
# SDC is read again. ORFS has unset SDC_FILE by then.
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_COMMON)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Clusters sized by the buffer's load limit gave leaves of 80 ps at SS.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20

# TIMING REPAIR
# Hold inside a partition reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
# Repair met the 320 ps slew limit on its own estimate, and sign-off read
# 332 to 336 ps on extracted nets in the bank and the miss partition (r2, r3).
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_report.tcl
