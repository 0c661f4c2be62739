# Layout settings for cheju_mc, read by OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export FLOW_REPORTS ?= $(PROJECT_DIR)/build/flow/reports
export DESIGN_NAME = cheju_mc
export DESIGN_NICKNAME = cheju_mc
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/cheju_mc.sdc

# Memories
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Corners
export CORNERS = slow fast

# Floorplan
# Release 1.0's die and core, which the chip has placed: there the core held
# the synthesized cells and the eight SRAMs at 54%, 3 wide by 2 high, and the
# margin of 20 um carries the supply ring on Metal5 and TopMetal1. The gated
# netlist of release 1.1 fills it to about 51%.
export DIE_AREA = 0 0 1935.625 1303.815
export CORE_AREA = 20.16 22.68 1915.2 1281.42
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_only.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The macro script draws its own halos, so the macro placer adds none.
export MACRO_PLACE_HALO = 0 0
# Each SRAM pair faces a channel of address and tap registers, and the other
# three sides of every SRAM keep a halo free of cells (um).
export SRAM_CHANNEL = 60.0
export SRAM_HALO = 20.0
# Height of a lane in the middle of each channel that placement leaves to
# the router (um), none in the full outline
export SRAM_CHANNEL_LANE = 0
# Synthesized cells and SRAMs against the core at the floorplan, and all
# cells at the end, in percent
export FLOORPLAN_UTILIZATION = 49 56
export FINAL_UTILIZATION = 54 75
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_check.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Spares, fixed before global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_SITES = $(FLOW_DIR)/spare_sites.tcl

# Pins and scan
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_PLACES = $(FLOW_DIR)/pins_release_1_0.tcl
export SELF_TEST_PIN_PLACES = $(FLOW_DIR)/pins_self_test.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/legal.tcl

# Clock tree
# IHP's fanout limit of 8 binds the clock too, and the tree's skew is bounded
# so that the port registers stay within reach of the mean arrival. The
# registers of one clock gate span about 100 um (x + y) once grouped by place,
# so a leaf cluster may span 100 um and one leaf serves most gates; at 60 um
# the tree built three leaves behind a gate on average.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 150 \
    -max_skew 0.25 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
# Tap registers clocked after their SRAM's read port (ns, slow corner)
export TAP_CLOCK_OFFSET = 0.45
export POST_CTS_TCL = $(FLOW_DIR)/repair.tcl
# The flow unsets SDC_FILE after synthesis, so the hooks that read the
# constraints again take them under a name of their own.
export CONSTRAINTS = $(SDC_FILE)

# Repair, after the tree and at global route
# Hold into the SRAMs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# The ECO stage times hold on extracted parasitics and may keep a smaller
# margin (ns).
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Its extraction reads long scan hops up to 0.054 ns faster than the
# sign-off's, so it repairs setup up to 0.06 ns (make eco-correlation).
export ECO_SETUP_MARGIN = 0.06

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Fill
# Decap cells go into the row gaps before detailed routing (decaps.tcl), so
# the fill after routing is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
