# Layout settings for the compact part of cheju_mc at 7.142 ns, over the full
# part's settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/cheju_mc_140.sdc

# Floorplan
# A die of at most 2,145,000 um2 at 3:2 with the 20 um supply margin gives a
# core of 3,654 sites by 304 rows, which leaves a spine of 348 um between the
# SRAM columns (doc/plan.rst, Compact part).
export DIE_AREA = 0 0 1794.24 1194.48
export CORE_AREA = 20.16 22.68 1774.08 1171.8
# The channels between each SRAM pair are 100 um, with a 70 um lane in the
# middle that placement leaves to the tap data running to the spine.
export SRAM_CHANNEL = 100.0
export SRAM_CHANNEL_LANE = 70.0
export FLOORPLAN_UTILIZATION = 58 64
export FINAL_UTILIZATION = 58 75

# Clock tree and ECO
# At 150 um between the tree's buffers, the paths from the clock pin to the
# far corners took a dozen repeaters, the tree 21 to 29 levels, and every
# shorter branch was padded to match within the 0.25 ns of skew. At 300 um
# it has 14 to 19 levels and draws 0.8 mW less. The self-test's gates and the
# BIST clock pins on the port clocks cost the workload 0.8 mW more, most of
# it in the trunk's padding, so this part's tree may skew by 0.30 ns: its
# setup paths have 0.8 ns to spare, the ECO stage repairs hold, and the port
# registers stay well within the 0.5 ns of the port budgets. At 0.35 ns the
# taps behind one gate spread to 0.65 ns after their SRAM's clock, past the
# offset's 0.15 ns tolerance. The ECO stage
# keeps 0.05 ns of hold on extracted parasitics, which track the sign-off's.
# The tree builder times this part at the slow corner and by default aims the
# leaves at the libraries' 84 ps there, about 60 ps at the typical corner,
# where the sign-off allows 150 ps at a clock pin. An aim of 150 ps at the
# slow corner, about 105 ps at the typical one, needs a fifth fewer clock
# buffers, which takes about 1.7 mW of clock power off the same placement
# with every gate open.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 300 \
    -max_skew 0.30 -max_slew 0.15 -repair_clock_nets
export ECO_HOLD_MARGIN = 0.05

# Pins and spares of this outline
export PIN_PLACES = $(FLOW_DIR)/pins_compact.tcl
export SELF_TEST_PIN_PLACES = $(FLOW_DIR)/pins_self_test_compact.tcl
export SPARE_SITES = $(FLOW_DIR)/spare_sites_compact.tcl
