export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# SYNTHESIS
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
