# Place and route settings for ambiguity_solver

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME = ambiguity_solver
export DESIGN_NICKNAME = ambiguity_solver
export PLATFORM = asap7

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Keep the weak xp cells out, but free the HB delay cells for hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Run
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Floorplan
# Outline fixed from the synthesis of 190,724 cells, see doc/floorplan.rst.
export DIE_AREA = 0 0 332.046 277.02
export CORE_AREA = 1.08 1.08 330.966 275.94
export TARGET_UTILIZATION = 62
export TARGET_ASPECT = 1.2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io_pins.tcl

# Scan
export SCAN_CHAINS = 16
export SCAN_APB_CHAIN = 15
export SCAN_EXCLUDE = u_*_reset.* u_*_reset_*.* *u_sync_*.meta*

# Macro placement and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_STACK_GAP = 0.96
export CHANNEL_MOUTH = 4

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# Hold the track output registers in a strip along the south edge, by their pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/output_region.tcl
export OUTPUT_REGION_PORTS = trk_*
export OUTPUT_REGION_DEPTH = 5.4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Build the scan enable tree once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Repair before routing aims at the clock itself and at 5 ps of hold. The
# routed design is repaired once more on its extraction, with the margins
# that cover sign-off's own reading (Floorplan, Margins).
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 4
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
