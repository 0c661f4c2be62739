# Cheju-MC build: synthesis, layout, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

NODE_FIFO_QUADS ?= 2

# Parts
# The full part (release 3.0) has the specification's outline and signs off
# at 6.0 ns and 7.142 ns. The compact part (release 3.1) is the same RTL in a
# smaller outline, laid out and signed off at 7.142 ns only. Every target runs
# on the full part unless PART=compact is given.
PART ?= full
ifeq ($(PART),full)
DESIGN := design.json
SDC := constraints/cheju_mc.sdc
CONFIG := signoff/cheju_mc.toml
FLOW_CONFIG := flow/config.mk
BUILD := build/flow
OWN_BUILD := build/scripts
HANDOFF := build/handoff
SIGNOFF_OUT := build/signoff/cheju_mc
PART_SCRIPTS := flow/pins_release_1_0.tcl flow/pins_self_test.tcl flow/spare_sites.tcl
EM_CONFIG := signoff/cheju_mc_em.toml
EM_SRAM_MA := 4.6
EM_BIST_CONFIG := signoff/cheju_mc_bist_em.toml
# One access a cycle in a run: the compact part's 2.49 mA at 7.142 ns (r53)
# scaled to 6.0 ns
EM_BIST_SRAM_MA := 3.0
FLOW_FILL_RULES := flow/density_fill.json
else ifeq ($(PART),compact)
DESIGN := design_compact.json
SDC := constraints/cheju_mc_140.sdc
CONFIG := signoff/cheju_mc_compact.toml
FLOW_CONFIG := flow/config_compact.mk
BUILD := build/compact/flow
OWN_BUILD := build/compact/scripts
HANDOFF := build/compact/handoff
SIGNOFF_OUT := build/signoff/cheju_mc_compact
PART_SCRIPTS := flow/pins_compact.tcl flow/pins_self_test_compact.tcl flow/spare_sites_compact.tcl
EM_CONFIG := signoff/cheju_mc_compact_em.toml
EM_SRAM_MA := 3.9
EM_BIST_CONFIG := signoff/cheju_mc_compact_bist_em.toml
# One access a cycle in a run, about 60% of the workload's SRAM current (r53)
EM_BIST_SRAM_MA := 2.5
FLOW_FILL_RULES := flow/density_fill_compact.json
# One clock, so one power run, and the tree checked against this part's
# constraints and tap offset
OWN_CHECKS := check-scan check-reset-x check-power-idle check-clock-tree check-utilization check-spares check-em \
              check-signal-em
POWER_DESIGN := $(DESIGN)
POWER_SDC := $(SDC)
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json
CLOCK_SDC := $(SDC)
TAP_OFFSET_PLANNED := $(shell sed -n 's/^export TAP_CLOCK_OFFSET = //p' $(FLOW_CONFIG) flow/config.mk | head -1)
else
$(error PART is full or compact, not $(PART))
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CORE_PERIOD := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(DESIGN)"))["clocks"] if clock["port"] == "clk_core"))')
SDC_140 := constraints/cheju_mc_140.sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/cheju_mc.v
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/cheju_mc/base
LOGS := $(ORFS_DIR)/logs/ihp-sg13g2/cheju_mc/base
REPORTS := $(BUILD)/reports
PLACED_NETLIST := $(RESULTS)/3_3_place_gp.v
GLOBAL_DEF := $(RESULTS)/3_3_place_gp.def
LEGAL_DEF := $(RESULTS)/3_5_place_dp.def
ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/cheju_mc/eco
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_NETLIST := $(ECO_RESULTS)/6_final.v

FINAL_DEF := $(ECO_DEF)
FINAL_GDS := $(ECO_GDS)
FINAL_NETLIST := $(ECO_NETLIST)
CONFIG_140 := signoff/cheju_mc_140.toml

# Earlier releases, each rebuilt from its commit. Release 2.2 is release
# 2.0's layout with a metal-only fix. Its final DEF gives the pins, pin order
# and outline that this layout keeps, and its RTL with its patch the function
# that this RTL must equal. Release 1.3, the first 140 MHz grade, is release
# 1.2's layout with a metal-only patch. Releases 1.0 to 1.2 stay rebuildable,
# as the chip placed 1.0's LEF first.
RELEASE_1_0 := 6a5004088874e5967e50785ca55c82c3af1a3b83
RELEASE_1_1 := 55df77b90738ecc4a2bb0fd3b6598fd9568fb7a3
RELEASE_1_2 := ed04c2088dd954209be4c581e32fecac9570851e
RELEASE_1_3 := 7b7852d939dafbeeed5e000cc20ddb5234bbf28a
RELEASE_2_0 := 81cbf40806fded261f880bbe5cd4565f0255c621
RELEASE_2_2 := f06e06dfa490cf6b42b9821b069ecfe6a4aed584
RELEASE_3_0 := 5ac09304ce065f6904813e3c0de20514b452ec8e
RELEASE_3_1 := 01f96399554ef5623ed180e2b671036148495704
RELEASE_RESULTS := build/flow/orfs/results/ihp-sg13g2/cheju_mc
RELEASE_1_0_DEF := build/release-1.0/$(RELEASE_RESULTS)/eco/6_final.def
RELEASE_1_1_DEF := build/release-1.1/$(RELEASE_RESULTS)/eco/6_final.def
RELEASE_1_2_DEF := build/release-1.2/$(RELEASE_RESULTS)/eco/6_final.def
RELEASE_1_3_DEF := build/release-1.3/$(RELEASE_RESULTS)/patch/6_final.def
RELEASE_2_0_DEF := build/release-2.0/$(RELEASE_RESULTS)/eco/6_final.def
RELEASE_2_2_DEF := build/release-2.2/$(RELEASE_RESULTS)/metal/6_final.def
# Release 3.0 is the full part and release 3.1 the compact part of release
# 3.0's RTL. Their final DEFs give each part of release 4.0 the pins, pin
# order and outline it keeps, and release 3.0's RTL the function that this
# RTL must equal with the self-test left idle.
RELEASE_3_0_DEF := build/release-3.0/$(RELEASE_RESULTS)/eco/6_final.def
RELEASE_3_1_DEF := build/release-3.1/build/compact/flow/orfs/results/ihp-sg13g2/cheju_mc/eco/6_final.def
EQUIVALENCE_DIR := $(BUILD)/equivalence

include tools/tools.mk
include tools/handoff.mk

# Own checks on the final layout
SCAN_NETLIST := $(FINAL_NETLIST)
POWER_NETLIST := $(FINAL_NETLIST)
CLOCK_DEF := $(FINAL_DEF)
UTILIZATION_FINAL_DEF := $(FINAL_DEF)
SPARES_DEF := $(FINAL_DEF)
include scripts/checks.mk
EM_OUT := $(SIGNOFF_OUT)_em
EM_BIST_OUT := $(SIGNOFF_OUT)_bist_em
include scripts/em.mk
include scripts/density.mk

STAMP := scripts/stamp
FLOOR_SCRIPTS := flow/config.mk $(FLOW_CONFIG) flow/scan_only.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl \
                 flow/tracks.tcl flow/pdn.tcl flow/supply_check.tcl flow/flow_reports.tcl $(SDC)
GLOBAL_SCRIPTS := flow/spares.tcl flow/pins.tcl $(PART_SCRIPTS) flow/scan_stitch.tcl flow/placed.tcl flow/gate_groups.tcl flow/port_buffers.tcl
LEGAL_SCRIPTS := flow/legal.tcl
CTS_SCRIPTS := flow/cts.tcl flow/clock_skew.tcl flow/repair.tcl flow/input_diodes.tcl
GLOBAL_ROUTE_SCRIPTS := flow/route.tcl
DETAIL_ROUTE_SCRIPTS := flow/detail_route.tcl flow/decaps.tcl
ECO_SCRIPTS := flow/eco.tcl flow/decaps.tcl scripts/scale_spef.py

.PHONY: synth floorplan global-place place cts global-route route finish eco layout ci-flow equivalence \
        early check-floorplan check-floorplan-selftest check-flow-selftest bench signoff-ci signoff \
        signoff-slack signoff-ci-140 ci handoff handoff-selftest mutant-proofs mutant-proofs-selftest FORCE

# Stamps
# Each holds a hash of its stage's inputs and changes only with their content.
$(BUILD)/synth.stamp: FORCE
	@STAMP_SETTINGS="$(RTL_FILES) $(NODE_FIFO_QUADS)" $(STAMP) $@ $(RTL_FILES) $(SDC) $(TOOL_SCRIPTS)

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOOR_SCRIPTS) $(TOOL_SCRIPTS)

$(BUILD)/global.stamp: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.stamp $(GLOBAL_SCRIPTS)

$(BUILD)/legal.stamp: $(RESULTS)/3_3_place_gp.odb FORCE
	@$(STAMP) $@ $(BUILD)/global.stamp $(LEGAL_SCRIPTS)

$(BUILD)/cts.stamp: $(RESULTS)/3_5_place_dp.odb FORCE
	@$(STAMP) $@ $(BUILD)/legal.stamp $(CTS_SCRIPTS)

$(BUILD)/global_route.stamp: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.stamp $(GLOBAL_ROUTE_SCRIPTS)

$(BUILD)/route.stamp: $(RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_route.stamp $(DETAIL_ROUTE_SCRIPTS)

$(BUILD)/finish.stamp: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/route.stamp

$(BUILD)/eco.stamp: $(RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/finish.stamp $(ECO_SCRIPTS)

$(BUILD)/equivalence.stamp: $(PLACED_NETLIST) FORCE
	@STAMP_SETTINGS="$(RTL_FILES) $(NODE_FIFO_QUADS)" $(STAMP) $@ $(PLACED_NETLIST) $(RTL_FILES) $(TOOL_SCRIPTS)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	$(synthesize)

# Floorplan, macros and grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	$(ORFS) do-yosys do-1_synth do-floorplan

# Global placement, pins and scan chains
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb $(PLACED_NETLIST) $(GLOBAL_DEF) &: $(BUILD)/global.stamp
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Detailed placement
place: $(RESULTS)/3_5_place_dp.odb

$(RESULTS)/3_5_place_dp.odb $(LEGAL_DEF) &: $(BUILD)/legal.stamp
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and timing repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(BUILD)/cts.stamp
	$(ORFS) do-4_1_cts do-4_cts

# Global route with antenna repair
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(BUILD)/global_route.stamp
	$(ORFS) do-5_1_grt

# Detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(BUILD)/route.stamp
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and GDS
finish: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(BUILD)/finish.stamp
	$(ORFS) do-finish do-gds

# Last repairs on the routed database, streamed again
eco: $(ECO_GDS)

$(ECO_DEF) $(ECO_GDS) &: $(BUILD)/eco.stamp
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

layout: eco

# Worst setup and hold paths by class at a stage: place, cts or final (after
# a whole sign-off)
PATHS_DIR := $(BUILD)/paths
PATHS_DB_place := $(RESULTS)/3_5_place_dp.odb
PATHS_DB_cts := $(RESULTS)/4_cts.odb
PATHS_DB_final := $(ECO_RESULTS)/6_final.odb
# The final layout is timed on the sign-off's extraction of each corner.
PATHS_SPEF_final_slow := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
PATHS_SPEF_final_fast := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
paths_settings = PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DB=$(PATHS_DB_$(1)) PATHS_SPEF=$(PATHS_SPEF_$(1)_$(3)) \
                 PATHS_STAGE=$(1) PATHS_CHECK=$(2) PATHS_CORNER=$(3) PATHS_LIBERTY="$(call corner_liberty,$(3))" \
                 PATHS_SDC=$(SDC) SIGNOFF_MODE=func PATHS_REPORT=$(PATHS_DIR)/$(1)_$(2).rpt

define paths_run
	@env $(call paths_settings,$(1),$(2),$(3)) $(SCRIPT_SESSION) flow/path_classes.tcl > $(PATHS_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/$(1)_$(2).log; exit 1; }
	@cat $(PATHS_DIR)/$(1)_$(2).rpt
endef

.PHONY: paths-place paths-cts paths-final
paths-place paths-cts paths-final: paths-%: flow/path_classes.tcl
	@mkdir -p $(PATHS_DIR)
	$(call paths_run,$*,setup,slow)
	$(call paths_run,$*,hold,fast)

# Constraints without a clock leave every class untimed, which must fail.
.PHONY: paths-selftest
paths-selftest:
	@mkdir -p $(PATHS_DIR)/selftest && echo "# no clock" > $(PATHS_DIR)/selftest/no_clock.sdc
	$(call expect_failure,paths_no_clock,FAIL path classes: no timed path,\
	    $(MAKE) --no-print-directory paths-cts SDC=$(PATHS_DIR)/selftest/no_clock.sdc PATHS_DIR=$(PATHS_DIR)/selftest,\
	    $(PATHS_DIR)/selftest/check.log)

# ECO extraction against the sign-off's, on the final layout at the slow
# corner (after a whole sign-off). Both SPEF files are timed in the open
# timer, so that the comparison does not rest on the ECO stage's own tool.
# The ECO stage repairs setup with the margin ECO_SETUP_MARGIN of the flow
# settings, so it may read no endpoint within 1 ns of the worst better than
# the sign-off by more than that.
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_SESSION := openroad -no_init -no_splash -exit -threads 1
ECO_SPEF := $(ECO_RESULTS)/6_0_eco_slow.spef
ECO_REPAIR_MARGIN := $(shell sed -n 's/^export ECO_SETUP_MARGIN = \([0-9.]*\)$$/\1/p' flow/config.mk)
ifeq ($(ECO_REPAIR_MARGIN),)
$(error flow/config.mk sets no ECO_SETUP_MARGIN)
endif
correlation_settings = SIGNOFF_MODE=func RC_LIBERTY="$(call corner_liberty,slow)" RC_DEF=$(FINAL_DEF) RC_SDC=$(SDC) \
                       RC_LEF="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
                       RC_SPEF=$(2) RC_REPORT=$(CORRELATION_DIR)/$(1)
correlation_steps = $(foreach step,$(1),--step $(step) $(CORRELATION_SPEF_$(step)) \
                      $(CORRELATION_DIR)/$(step).stages.tsv $(CORRELATION_DIR)/$(step).endpoints.tsv)
CORRELATION_SPEF_eco = $(ECO_SPEF)
CORRELATION_SPEF_signoff = $(PATHS_SPEF_final_slow)

define correlation_time
	@env $(call correlation_settings,$(1),$(CORRELATION_SPEF_$(1))) $(CORRELATION_SESSION) flow/rc_compare.tcl \
	    > $(CORRELATION_DIR)/$(1).log 2>&1 || { grep -v '^\[INFO\|^\[WARNING\|^Warning' $(CORRELATION_DIR)/$(1).log | tail -5; exit 1; }
	@tail -1 $(CORRELATION_DIR)/$(1).log
endef

.PHONY: eco-correlation eco-correlation-selftest
eco-correlation: flow/rc_compare.tcl scripts/rc_compare.py
	@mkdir -p $(CORRELATION_DIR)
	$(call correlation_time,eco)
	$(call correlation_time,signoff)
	python3 scripts/rc_compare.py --out $(CORRELATION_DIR) --def $(FINAL_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --margin $(ECO_REPAIR_MARGIN) $(call correlation_steps,eco signoff) > $(CORRELATION_DIR)/compare.log 2>&1 \
	    || { tail -5 $(CORRELATION_DIR)/compare.log; exit 1; }
	@tail -1 $(CORRELATION_DIR)/compare.log

# A SPEF cut short must stop both the timer script and the table. With the
# two extractions swapped, the sign-off's reads the endpoints near the worst
# better than the ECO stage's, so the comparison must fail at the margin.
eco-correlation-selftest: eco-correlation
	@mkdir -p $(CORRELATION_DIR)/selftest
	head -n $$(( $$(wc -l < $(ECO_SPEF)) / 2 )) $(ECO_SPEF) > $(CORRELATION_DIR)/selftest/cut.spef
	$(call expect_failure,correlation_cut_timer,FAIL rc compare: SPEF,\
	    env $(call correlation_settings,selftest/cut,$(CORRELATION_DIR)/selftest/cut.spef) \
	        $(CORRELATION_SESSION) flow/rc_compare.tcl,$(CORRELATION_DIR)/selftest/timer.log)
	$(call expect_failure,correlation_cut_table,FAIL rc compare: .* cut short,\
	    python3 scripts/rc_compare.py --out $(CORRELATION_DIR)/selftest \
	        --step eco $(CORRELATION_DIR)/selftest/cut.spef $(CORRELATION_DIR)/eco.stages.tsv $(CORRELATION_DIR)/eco.endpoints.tsv \
	        $(call correlation_steps,signoff),$(CORRELATION_DIR)/selftest/table.log)
	$(call expect_failure,correlation_margin,FAIL rc compare: .* beyond the margin,\
	    python3 scripts/rc_compare.py --out $(CORRELATION_DIR)/selftest --margin $(ECO_REPAIR_MARGIN) \
	        $(call correlation_steps,signoff eco),$(CORRELATION_DIR)/selftest/margin.log)

# Flow checks through global placement
ci-flow: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/check_flow.py --logs $(LOGS) --reports $(REPORTS) --synth-log $(SYNTH_DIR)/synth.log \
	    --stage 3_3_place_gp

# Equivalence of the placed netlist with the RTL
equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/passed: $(BUILD)/equivalence.stamp
	$(prove_equivalence)
	touch $@

# Early sign-off on the placed design
early: $(GLOBAL_DEF)
	signoff run $(CONFIG) --early $(GLOBAL_DEF) --out $(SIGNOFF_OUT)_early -j $(THREADS)

# Floorplan and scan targets
FLOORPLAN_CHECK_ARGS = --def $(GLOBAL_DEF) --config $(FLOW_CONFIG) --netlist $(SYNTH_NETLIST) \
    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef

check-floorplan: $(GLOBAL_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)

check-floorplan-selftest: $(GLOBAL_DEF)
	python3 scripts/check_floorplan_selftest.py $(FLOORPLAN_CHECK_ARGS) --cases tests/cases

# The flow checks must fail on reports with a fault of each kind.
FAULTY := $(BUILD)/flow_faulty

check-flow-selftest:
	@rm -rf $(FAULTY) && python3 scripts/unpack_case.py tests/cases/flow_faulty.case $(FAULTY)
	@output=$$(python3 scripts/check_flow.py --logs $(FAULTY)/logs --reports $(FAULTY)/reports \
	    --synth-log $(FAULTY)/synth.log --stage 3_3_place_gp); status=$$?; \
	    sed 's/^/    expected: /' <<< "$$output"; \
	    test $$status -eq 1 && grep -q "FAIL, 6 faults" <<< "$$output" \
	    && echo "flow-selftest: 1 passed, 0 failed" \
	    || { echo "flow-selftest: 0 passed, 1 failed"; exit 1; }

# Earlier releases' final layouts, each rebuilt from its commit at the thread
# count it was built with. The release's make starts from its own default
# part, whatever part called it.
# $(1): release, $(2): commit, $(3): a command run in the new checkout first,
# $(4): the release's own make target, layout if empty
define release_layout
	@git cat-file -e $(2)^{commit} 2>/dev/null || { \
	    echo "release $(1) ($(2)) is not in this clone: fetch its history (git fetch --unshallow)"; exit 1; }
	rm -rf build/release-$(1) && mkdir -p build/release-$(1)
	git archive $(2) | tar -x -C build/release-$(1)
	$(if $(3),$(3),@true)
	$(MAKE) --no-print-directory -C build/release-$(1) $(if $(4),$(4),layout) PART=full THREADS=8 > build/release-$(1).log 2>&1 \
	    || { tail -20 build/release-$(1).log; exit 1; }
	@test -s $@ && echo "release $(1) layout: $@"
endef

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-2.0 release-2.2 release-3.0 release-3.1
release-1.0: $(RELEASE_1_0_DEF)
release-1.1: $(RELEASE_1_1_DEF)
release-1.2: $(RELEASE_1_2_DEF)
release-1.3: $(RELEASE_1_3_DEF)
release-2.0: $(RELEASE_2_0_DEF)
release-2.2: $(RELEASE_2_2_DEF)
release-3.0: $(RELEASE_3_0_DEF)
release-3.1: $(RELEASE_3_1_DEF)

$(RELEASE_1_0_DEF):
	$(call release_layout,1.0,$(RELEASE_1_0))

$(RELEASE_1_1_DEF):
	$(call release_layout,1.1,$(RELEASE_1_1))

$(RELEASE_1_2_DEF):
	$(call release_layout,1.2,$(RELEASE_1_2))

# Release 1.3 patches release 1.2's layout, which its checkout takes from ours.
$(RELEASE_1_3_DEF): $(RELEASE_1_2_DEF)
	$(call release_layout,1.3,$(RELEASE_1_3),mkdir -p build/release-1.3/build && \
	    ln -s $(abspath build/release-1.2) build/release-1.3/build/release-1.2)

$(RELEASE_2_0_DEF):
	$(call release_layout,2.0,$(RELEASE_2_0))

# Release 2.2's checkout builds release 2.0's layout and its fix.
$(RELEASE_2_2_DEF):
	$(call release_layout,2.2,$(RELEASE_2_2),,metal)

$(RELEASE_3_0_DEF):
	$(call release_layout,3.0,$(RELEASE_3_0))

# Release 3.1 is the compact part of its commit.
$(RELEASE_3_1_DEF):
	$(call release_layout,3.1,$(RELEASE_3_1),,layout-compact)

# Rule M1.b: release 1.1's routed layout with decap cells placed among the
# fill after routing, through the kit's DRC as the sign-off runs it, and the
# kit's Metal1 rules on it and on the final layout, whose decaps were placed
# before detailed routing
M1B := build/m1b
M1B_RESULTS := $(M1B)/orfs/results/ihp-sg13g2/cheju_mc/base
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
PYTHON_EXE ?= python3

.PHONY: decap-after-route
decap-after-route: $(RELEASE_1_1_DEF)
	rm -rf $(M1B) && mkdir -p $(M1B_RESULTS)
	cp build/release-1.1/$(RESULTS)/5_2_route.odb build/release-1.1/$(RESULTS)/5_1_grt.sdc $(M1B_RESULTS)/
	$(ORFS) WORK_HOME=$(abspath $(M1B)/orfs) FLOW_REPORTS=$(abspath $(M1B)/reports) \
	    FILL_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1" \
	    do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	sed -e 's|^def = .*|def = "$(M1B_RESULTS)/6_final.def"|' -e 's|^gds = .*|gds = "$(M1B_RESULTS)/6_final.gds"|' \
	    $(CONFIG) > $(M1B)/cheju_mc.toml
	signoff run $(M1B)/cheju_mc.toml --only drc --out build/signoff/m1b
	@for layout in after:$(M1B_RESULTS)/6_final.gds before:$(FINAL_GDS); do \
	    $(PYTHON_EXE) $(KIT_DRC)/run_drc.py --path=$(abspath $${layout#*:}) --topcell=cheju_mc --table=metal1 \
	        --mp=4 --no_density --run_dir=$(abspath $(M1B))/metal1_$${layout%%:*} > $(M1B)/metal1_$${layout%%:*}.log 2>&1 \
	        || { tail -5 $(M1B)/metal1_$${layout%%:*}.log; exit 1; }; \
	    echo "Metal1 table, decaps $${layout%%:*} routing: $$(grep -c '<item>' $(M1B)/metal1_$${layout%%:*}/*.lyrdb) markers"; \
	done

# The kit's whole rule set, extra rules included, which the sign-off leaves
# out at this size. It runs once on the release layout, for over an hour,
# and density is left to the chip's fill.
EXTRA_DRC := $(patsubst %/flow,%,$(BUILD))/extra_drc

.PHONY: extra-drc
extra-drc: $(FINAL_GDS)
	rm -rf $(EXTRA_DRC) && mkdir -p $(EXTRA_DRC)
	$(PYTHON_EXE) $(KIT_DRC)/run_drc.py --path=$(abspath $(FINAL_GDS)) --topcell=cheju_mc --mp=4 --no_density \
	    --run_dir=$(abspath $(EXTRA_DRC))/run > $(EXTRA_DRC)/run_drc.log 2>&1 || { tail -5 $(EXTRA_DRC)/run_drc.log; exit 1; }
	@python3 scripts/drc_markers.py $(EXTRA_DRC)/run

.PHONY: extra-drc-selftest
extra-drc-selftest:
	@report=$$(ls $(EXTRA_DRC)/run/*.lyrdb | head -1); test -n "$$report" || { echo "FAIL: no report of make extra-drc"; exit 1; }; \
	    rm -rf $(EXTRA_DRC)/selftest; python3 $(OWN_SCRIPTS)/spoil.py tests/cases/extra_drc_marker.case $$report \
	    $(EXTRA_DRC)/selftest/spoiled.lyrdb
	$(call expect_failure,extra_drc_marker,$(call case_expect,tests/cases/extra_drc_marker.case),\
	    python3 scripts/drc_markers.py $(EXTRA_DRC)/selftest,$(EXTRA_DRC)/selftest/check.log)

# Whole sign-off of the final layout, and its timing alone between layouts
# make signoff signs off the full part at both clocks and then the compact
# part, each against its release 3.x layout's pins. SIGNOFF_FLAGS passes
# --release or --record to each whole sign-off.
SIGNOFF_FLAGS ?=
.PHONY: signoff-part layout-compact signoff-compact
ifeq ($(PART),full)
signoff: signoff-part
	$(MAKE) --no-print-directory PART=compact signoff-part SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

signoff-part: $(FINAL_DEF) $(FINAL_GDS) $(RELEASE_3_0_DEF) $(SYNTH_NETLIST)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(CONFIG_140) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory check-em-selftest check-signal-em-selftest
	$(MAKE) --no-print-directory eco-correlation
	$(MAKE) --no-print-directory handoff

layout-compact signoff-compact: %-compact:
	$(MAKE) --no-print-directory PART=compact $*
else
signoff: signoff-part

signoff-part: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(RELEASE_3_1_DEF)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory check-em-selftest check-signal-em-selftest
	$(MAKE) --no-print-directory eco-correlation
	$(MAKE) --no-print-directory handoff
endif

signoff-slack: $(FINAL_DEF)
	signoff run $(CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_OUT)_slack

# Testbench and design files
bench signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage,faults --out build/signoff/bench -j $(THREADS)

# The same at 7.142 ns
signoff-ci-140:
	signoff run $(CONFIG_140) --only lock,design,bench,mutants,coverage,faults --out build/signoff/bench_140 -j $(THREADS)

# Function against release 3.0
# With mbist_start held at 0, this RTL must equal release 3.0's at every
# output and every functional SRAM pin, and the memory self-test must stay
# idle with its BIST enables low. Yosys's equivalence passes make the proof
# (tools/README.rst). The self-test puts the frame-start race back into one
# copy and a request on a low mbist_start into another, and each proof must
# fail with its own message.
RTL_EQUIVALENCE_DIR := $(BUILD)/rtl_equivalence
RELEASE_3_0_RTL := $(RTL_EQUIVALENCE_DIR)/release-3.0
RTL_SPOILED := $(RTL_EQUIVALENCE_DIR)/spoiled
RTL_PROOF ?= $(RTL_EQUIVALENCE_DIR)/proof
RELEASE_3_0_RTL_FILES = $(addprefix $(RELEASE_3_0_RTL)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_3_0_RTL)/design.json"))["files"]))'))
RTL_SPOILER_function := tests/faults/t5_frame_start_race.patch
RTL_SPOILER_idle := tests/faults/mbist_request_on_low_start.patch
RTL_SPOILED_MESSAGE_function := FAIL rtl equivalence: the designs differ
RTL_SPOILED_MESSAGE_idle := FAIL rtl equivalence: the self-test leaves idle with mbist_start at 0

$(RELEASE_3_0_RTL)/done:
	@git cat-file -e $(RELEASE_3_0)^{commit} 2>/dev/null || { \
	    echo "release 3.0 ($(RELEASE_3_0)) is not in this clone: fetch its history (git fetch --unshallow)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(RELEASE_3_0) rtl design.json | tar -x -C $(@D)
	touch $@

.PHONY: rtl-equivalence rtl-equivalence-selftest rtl-equivalence-selftest-function rtl-equivalence-selftest-idle
rtl-equivalence: $(RELEASE_3_0_RTL)/done
	@env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NODE_FIFO_QUADS=$(NODE_FIFO_QUADS) scripts/rtl_equivalence.sh \
	    $(RTL_PROOF) $(RELEASE_3_0_RTL_FILES) -- $(RTL_FILES)

# The two spoiled proofs run side by side, as each takes a few minutes.
rtl-equivalence-selftest: $(RELEASE_3_0_RTL)/done
	@$(MAKE) --no-print-directory -j 2 --output-sync=target RTL_EQUIVALENCE_DIR=$(RTL_EQUIVALENCE_DIR) \
	    rtl-equivalence-selftest-function rtl-equivalence-selftest-idle

rtl-equivalence-selftest-function rtl-equivalence-selftest-idle: rtl-equivalence-selftest-%: $(RELEASE_3_0_RTL)/done
	rm -rf $(RTL_SPOILED)/$* && mkdir -p $(RTL_SPOILED)/$*
	cp -r rtl $(RTL_SPOILED)/$*/
	patch -d $(RTL_SPOILED)/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(RTL_SPOILER_$*)
	$(call expect_failure,rtl_equivalence_$*,$(RTL_SPOILED_MESSAGE_$*),\
	    $(MAKE) --no-print-directory rtl-equivalence RTL_EQUIVALENCE_DIR=$(RTL_EQUIVALENCE_DIR) \
	    RTL_FILES="$(addprefix $(RTL_SPOILED)/$*/,$(RTL_FILES))" RTL_PROOF=$(RTL_SPOILED)/$*/proof,$(RTL_SPOILED)/$*/check.log)

# CI runs both parts' flows side by side. The compact part's bench,
# mutants and faults repeat cheju_mc_140's on the same RTL, bench and clock,
# so they run in its whole sign-off only.
.PHONY: ci-part signoff-design
ci:
	@mkdir -p build/compact
	@$(MAKE) --no-print-directory PART=compact ci-part > build/compact/ci.log 2>&1 & compact=$$!; \
	    $(MAKE) --no-print-directory ci-part; full=$$?; \
	    wait $$compact; compact=$$?; \
	    echo "== compact part"; cat build/compact/ci.log; \
	    echo "ci: full part $$([ $$full -eq 0 ] && echo passed || echo failed), compact part $$([ $$compact -eq 0 ] && echo passed || echo failed)"; \
	    test $$full -eq 0 -a $$compact -eq 0

ifeq ($(PART),full)
ci-part: rtl-equivalence rtl-equivalence-selftest signoff-ci signoff-ci-140 mutant-proofs ci-flow equivalence early \
    check-floorplan check-floorplan-selftest check-flow-selftest check-em-fixture-selftest \
    check-signal-em-fixture-selftest fill-fixture-selftest
else
ci-part: signoff-design ci-flow equivalence early check-floorplan check-floorplan-selftest
endif

signoff-design:
	signoff run $(CONFIG) --only lock,design --out $(SIGNOFF_OUT)_design -j $(THREADS)

# Proofs for the mutants that no port shows, and their run on spoiled inputs
mutant-proofs:
	sh tb/formal/mutant_proofs.sh

mutant-proofs-selftest:
	sh tb/formal/mutant_proofs.sh selftest

# Hand-off views of the final layout
check-scan check-spares: $(HANDOFF)/cheju_mc_scan.txt
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
POWER_REPORTS := $(POWER_DIR)/idle_power.rpt $(POWER_DIR)/full_load_power.rpt
POWER_REPORTS_140 := $(POWER_DIR_140)/idle_power.rpt $(POWER_DIR_140)/full_load_power.rpt
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),cheju_mc_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),cheju_mc_$(corner).spef)
# The full part hands off both clocks, the compact part 7.142 ns alone, with
# the pin places of its own outline.
ifeq ($(PART),full)
HANDOFF_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),cheju_mc_$(mode).sdc)
HANDOFF_PART_FILES := $(HANDOFF_MODE_SDCS) idle_power_140.rpt full_load_power_140.rpt
HANDOFF_CLOCKS := cheju_mc $(CORE_PERIOD) cheju_mc_140 7.142
define handoff_notes
	   echo "constraints: cheju_mc_func.sdc and cheju_mc_shift.sdc as resolved on this layout, from cheju_mc.sdc (6.0 ns)"; \
	   echo "constraints: cheju_mc_140_func.sdc and cheju_mc_140_shift.sdc from cheju_mc_140.sdc (7.142 ns)"; \
	   echo "power: idle_power.rpt and full_load_power.rpt at 6.0 ns, the _140 reports at 7.142 ns";
endef
else
HANDOFF_MODE_SDCS :=
HANDOFF_PART_FILES := cheju_mc_pins.txt
HANDOFF_CLOCKS := cheju_mc_140 7.142
define handoff_notes
	   echo "part: compact, laid out and signed off at 7.142 ns"; \
	   echo "constraints: cheju_mc_140_func.sdc and cheju_mc_140_shift.sdc as resolved on this layout, from cheju_mc_140.sdc (7.142 ns), which sources cheju_mc.sdc"; \
	   echo "power: idle_power.rpt and full_load_power.rpt at 7.142 ns"; \
	   echo "pins: cheju_mc_pins.txt";
endef
endif

HANDOFF_MODE_SDCS_140 := $(foreach mode,$(HANDOFF_MODES),cheju_mc_140_$(mode).sdc)
HANDOFF_FILES := cheju_mc.gds cheju_mc.lef $(HANDOFF_MODELS) $(HANDOFF_SPEFS) \
                 cheju_mc.v cheju_mc_nofill.v cheju_mc_synth.v cheju_mc_scan.txt cheju_mc_spares.txt \
                 cheju_mc.sdc $(HANDOFF_PART_FILES) idle_power.rpt full_load_power.rpt \
                 cheju_mc_140.sdc $(HANDOFF_MODE_SDCS_140)

HANDOFF_ENV = env HANDOFF_DB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
              PLATFORM_DIR=$(PLATFORM_DIR)

# Liberty of each corner, cells then SRAM
# The kit has the SRAM's fast view at -55 C only.
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
corner_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
                 $(SRAM_DIR)/lib/$(SRAM_NAME)_$(SRAM_CORNER_$(1)).lib

# One layout session: script, settings, log
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(2) $(LAYOUT_SESSION) $(1) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

handoff: $(HANDOFF)/MANIFEST handoff-chip

# Flow results as they are
$(HANDOFF)/cheju_mc.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cheju_mc_synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cheju_mc.sdc: constraints/cheju_mc.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cheju_mc_140.sdc: $(SDC_140)
	@mkdir -p $(@D)
	cp $< $@

$(POWER_REPORTS) &: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-power-idle

$(HANDOFF)/%_power.rpt: $(POWER_DIR)/%_power.rpt
	@mkdir -p $(@D)
	cp $< $@

$(POWER_REPORTS_140) &: $(FINAL_DEF)
	$(MAKE) --no-print-directory check-power-idle-140

$(HANDOFF)/%_power_140.rpt: $(POWER_DIR_140)/%_power.rpt
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists with and without fill
$(HANDOFF)/cheju_mc.lef $(HANDOFF)/cheju_mc.v $(HANDOFF)/cheju_mc_nofill.v &: $(FINAL_DEF) flow/handoff_abstract.tcl
	$(call handoff_session,flow/handoff_abstract.tcl,,abstract)

# Scan chains in shift order
$(HANDOFF)/cheju_mc_scan.txt: $(FINAL_DEF) flow/handoff_scan.tcl
	$(call handoff_session,flow/handoff_scan.tcl,,scan)

# Spare cells with their places and tie nets
$(HANDOFF)/cheju_mc_spares.txt: $(FINAL_DEF) flow/handoff_spares.tcl
	$(call handoff_session,flow/handoff_spares.tcl,,spares)

# Constraints of each mode, resolved on the layout
$(addprefix $(HANDOFF)/,$(HANDOFF_MODE_SDCS)): $(HANDOFF)/cheju_mc_%.sdc: $(FINAL_DEF) $(SDC) \
                                               flow/handoff_constraints.tcl
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_LIBERTY="$(call corner_liberty,slow)" \
	    HANDOFF_SDC=$(SDC) HANDOFF_NAME=cheju_mc SIGNOFF_MODE=$*,constraints_$*)

# The same at the specification's 7.142 ns
$(addprefix $(HANDOFF)/,$(HANDOFF_MODE_SDCS_140)): $(HANDOFF)/cheju_mc_140_%.sdc: $(FINAL_DEF) $(SDC) $(SDC_140) \
                                               flow/handoff_constraints.tcl
	$(call handoff_session,flow/handoff_constraints.tcl,HANDOFF_LIBERTY="$(call corner_liberty,slow)" \
	    HANDOFF_SDC=$(SDC_140) HANDOFF_NAME=cheju_mc_140 SIGNOFF_MODE=$*,constraints_140_$*)

# Timing models
# A driving cell on the clock port would be counted into every arc of the
# model, so the models are timed from a copy of the constraints without it.
HANDOFF_SDC := $(HANDOFF_WORK)/cheju_mc_model.sdc

# The 7.142 ns file sets the period and sources the base file, which the copy
# takes in whole.
$(HANDOFF_SDC): $(SDC) constraints/cheju_mc.sdc
	@mkdir -p $(@D)
	{ echo "# Written by make from $(SDC), without its set_driving_cell lines"; \
	  sed -n 's/^set core_period_func .*/&/p' $(SDC); \
	  grep -v set_driving_cell constraints/cheju_mc.sdc; } > $@

# Parasitics of each corner
# One extraction at nominal capacitance with the kit's rules, which the
# sign-off extracts with, scaled for each corner as the sign-off scales its
# own. The slow and fast factors are read from the ECO stage's flow/eco.tcl,
# which times its repairs on the same scaling.
HANDOFF_NOMINAL_SPEF := $(HANDOFF_WORK)/cheju_mc_nominal.spef
HANDOFF_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
eco_capacitance_factor = $(shell sed -n 's/^set capacitance_factor \[dict create .*$(1) \([0-9.]*\).*\]$$/\1/p' flow/eco.tcl)
CAPACITANCE_FACTOR_slow := $(call eco_capacitance_factor,slow)
CAPACITANCE_FACTOR_typ := 1.0
CAPACITANCE_FACTOR_fast := $(call eco_capacitance_factor,fast)

$(HANDOFF_NOMINAL_SPEF): $(FINAL_DEF) flow/handoff_extract.tcl
	$(call handoff_session,flow/handoff_extract.tcl,RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SPEF=$@,extract)

$(addprefix $(HANDOFF)/,$(HANDOFF_SPEFS)): $(HANDOFF)/cheju_mc_%.spef: $(HANDOFF_NOMINAL_SPEF) scripts/scale_spef.py flow/eco.tcl
	@test -n "$(CAPACITANCE_FACTOR_$*)" || { echo "FAIL handoff: no capacitance factor for corner $* in flow/eco.tcl"; exit 1; }
	python3 scripts/scale_spef.py --factor $(CAPACITANCE_FACTOR_$*) $< $@.part && mv $@.part $@

# Each corner and mode gets a session of its own. With several corners
# loaded, the fast model would get the slow clock-to-output and hide hold
# misses at the chip.
corner_settings = HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$(call corner_liberty,$(1))" HANDOFF_SDC=$(HANDOFF_SDC) \
                  SIGNOFF_MODE=$(2)

$(HANDOFF)/cheju_mc_func_%.lib: $(HANDOFF)/cheju_mc_%.spef $(HANDOFF_SDC) flow/handoff_corner.tcl
	$(call handoff_session,flow/handoff_corner.tcl,$(call corner_settings,$*,func),func_$*)

$(HANDOFF)/cheju_mc_shift_%.lib: $(HANDOFF)/cheju_mc_%.spef $(HANDOFF_SDC) flow/handoff_corner.tcl
	$(call handoff_session,flow/handoff_corner.tcl,$(call corner_settings,$*,shift),shift_$*)

# Views read back
# Views in folder $(1), logs in $(2). Every check runs, and the line fails if
# any of them fails.
HANDOFF_STA := env -u SIGNOFF_MODE sta -no_init -no_splash -exit
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1
handoff_checks = \
	failed=0; \
	for check in lef liberty netlist spef; do \
	    case $$check in \
	    lef) env HANDOFF_LEF=$(1)/cheju_mc.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	             $(HANDOFF_OPENROAD) scripts/check_handoff_lef.tcl;; \
	    liberty) env HANDOFF_LEF=$(1)/cheju_mc.lef \
	             HANDOFF_MODELS="$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode) $(corner) $(1)/cheju_mc_$(mode)_$(corner).lib))" \
	             $(HANDOFF_STA) scripts/check_handoff_liberty.tcl;; \
	    netlist) env HANDOFF_DIR=$(1) HANDOFF_LIBERTY="$(call corner_liberty,typ)" HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" \
	             HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
	             $(HANDOFF_STA) scripts/check_handoff_netlist.tcl;; \
	    spef) python3 scripts/check_handoff_spef.py --reference typ \
	             $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(CAPACITANCE_FACTOR_$(corner)) $(1)/cheju_mc_$(corner).spef);; \
	    esac > $(2)/check_$$check.log 2>&1; status=$$?; \
	    grep '^PASS\|^FAIL' $(2)/check_$$check.log || tail -5 $(2)/check_$$check.log; \
	    test $$status -eq 0 && grep -q '^PASS' $(2)/check_$$check.log || failed=1; \
	done; \
	test $$failed -eq 0

HANDOFF_CHECK_SCRIPTS := scripts/check_handoff_lef.tcl scripts/check_handoff_liberty.tcl scripts/check_handoff_netlist.tcl \
                         scripts/check_handoff_spef.py

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_CHECK_SCRIPTS)
	@rm -f $@
	@$(call handoff_checks,$(HANDOFF),$(HANDOFF_WORK))
	@{ echo "Cheju-MC hand-off views"; \
	   echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
	   echo "layout $(FINAL_ODB)"; \
	$(handoff_notes) \
	   echo; \
	   cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $@
	cat $@

# The view checks must fail on each spoiled view. A case spoils one view in a
# folder whose other views link to the real ones.
HANDOFF_SPOILED := $(HANDOFF_WORK)/selftest
# Cases that spoil a view which this part does not hand off are left out.
HANDOFF_CASES := $(sort $(foreach case,$(wildcard tests/cases/handoff_*.case),\
                   $(if $(filter $(call case_file,$(case)),$(HANDOFF_FILES)),$(case))))

# Each case of $(1) spoils one view of $(HANDOFF) into folder $(2), after the
# commands $(3), and the check $(4) must then fail with the case's line. $(5)
# names the self-test.
define spoiled_cases
	@passed=0; failed=0; for case in $(1); do \
	    rm -rf $(2) && mkdir -p $(2); $(3) \
	    file=$$(sed -n 's/^file: //p' $$case); expect=$$(sed -n 's/^expect: //p' $$case); \
	    rm -f $(2)/$$file; \
	    if python3 scripts/signoff/spoil.py $$case $(HANDOFF)/$$file $(2)/$$file; then \
	        output=$$($(4) 2>&1); check=$$?; \
	        sed 's/^/    /' <<< "$$output"; \
	    else \
	        check=0; output=""; \
	    fi; \
	    if [ $$check -ne 0 ] && grep -q "^$$expect" <<< "$$output"; then \
	        echo "PASS $$(basename $$case .case): the check fails with '$$expect'"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$(basename $$case .case): the check did not fail with '$$expect'"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(5): $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
endef

handoff-selftest: $(HANDOFF)/MANIFEST handoff-chip-selftest
	$(call spoiled_cases,$(HANDOFF_CASES),$(HANDOFF_SPOILED),\
	    for view in $(HANDOFF_FILES); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_SPOILED)/$$view; done;,\
	    $(call handoff_checks,$(HANDOFF_SPOILED),$(HANDOFF_SPOILED)),handoff-selftest)

# Signal pins in their order along each edge, for the integration notes
.PHONY: handoff-pins
handoff-pins:
	@test -s $(FINAL_DEF) || { echo "no final DEF $(FINAL_DEF)"; exit 1; }
	@tclsh flow/handoff_pin_table.tcl $(FINAL_DEF)

$(HANDOFF)/cheju_mc_pins.txt: $(FINAL_DEF) flow/handoff_pin_table.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff_pin_table.tcl $(FINAL_DEF) > $@

# Hand-off abstract routed in a test die
# CHIP_DIE gives the die, the block's place, the die pins and the nets across
# the block. The check must fail on the abstract as each
# tests/cases/abstract_chip_*.case spoils it.
CHIP_DIE := tests/cases/abstract_chip.die
CHIP_WORK := $(HANDOFF_WORK)/chip
CHIP_SPOILED := $(CHIP_WORK)/selftest
CHIP_CASES := $(sort $(wildcard tests/cases/abstract_chip_*.case))
CHIP_INPUTS := $(HANDOFF)/cheju_mc.lef $(CHIP_DIE) scripts/check_abstract_chip.tcl

# Abstract $(1), results and log in $(2)
abstract_chip = env HANDOFF_LEF=$(1) PLATFORM_DIR=$(PLATFORM_DIR) CHIP_DIE=$(CHIP_DIE) CHIP_DIR=$(2) \
	    CHIP_THREADS=$(HANDOFF_THREADS) $(LAYOUT_SESSION) scripts/check_abstract_chip.tcl \
	    > $(2)/abstract_chip.log 2>&1; status=$$?; tail -1 $(2)/abstract_chip.log; \
	test $$status -eq 0 && tail -1 $(2)/abstract_chip.log | grep -q '^PASS abstract chip:'

.PHONY: handoff-chip handoff-chip-selftest
handoff-chip: $(CHIP_INPUTS) scripts/abstract_chip_picture.py
	@mkdir -p $(CHIP_WORK)
	@$(call abstract_chip,$(HANDOFF)/cheju_mc.lef,$(CHIP_WORK))
	@$(PYTHON_EXE) scripts/abstract_chip_picture.py --def $(CHIP_WORK)/abstract_chip.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(HANDOFF)/cheju_mc.lef --out $(CHIP_WORK)/abstract_chip.png
	@echo "picture of the routed test die: $(CHIP_WORK)/abstract_chip.png"

handoff-chip-selftest: $(CHIP_INPUTS)
	$(call spoiled_cases,$(CHIP_CASES),$(CHIP_SPOILED),,\
	    $(call abstract_chip,$(CHIP_SPOILED)/cheju_mc.lef,$(CHIP_SPOILED)),handoff-chip-selftest)
