# Cheju-MC's own sign-off checks and their self-tests

OWN_BUILD ?= build/scripts
OWN_SCRIPTS := scripts/signoff
OWN_THREADS ?= 4
RESULTS ?= build/flow/orfs/results/ihp-sg13g2/cheju_mc/base
REPORTS ?= build/flow/reports
SYNTH_NETLIST ?= build/flow/synth/cheju_mc.v
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OWN_ENV := env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) THREADS=$(OWN_THREADS)
OPENROAD_BATCH := openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
CELL_MODELS := $(OWN_BUILD)/cells/sg13g2_cells.v
FLOW_CONFIG ?= flow/config.mk
FLOW_SETTINGS := scripts/flow_settings.py

include tools/own_checks.mk

OWN_CHECKS ?= check-scan check-reset-x check-power-idle check-power-idle-140 check-clock-tree check-utilization check-spares \
              check-em check-signal-em

.PHONY: check-own check-own-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them fails.
check-own:
	@status=0; for check in $(OWN_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-own-selftest:
	@status=0; for check in $(OWN_CHECKS); do \
	    echo "== $$check-selftest"; $(MAKE) --no-print-directory $$check-selftest || status=1; done; exit $$status

# A self-test runs a check on a bad input: a copy that a case in tests/cases
# spoils, or a layout of the wrong stage. It passes when the check fails and
# prints the expected line.
case_expect = $(shell sed -n 's/^expect: //p' $(1))
case_file = $(shell sed -n 's/^file: //p' $(1))
case_config = $(shell sed -n 's/^config: //p' $(1))

# A case that names a flow configuration belongs to that part alone.
part_cases = $(foreach case,$(sort $(wildcard tests/cases/$(1)_*.case)),$(if $(call case_config,$(case)),\
    $(if $(filter $(abspath $(FLOW_CONFIG)),$(abspath $(call case_config,$(case)))),$(case)),$(case)))

define expect_failure
	@$(3) > $(4) 2>&1; status=$$?; \
	grep -v '^\[INFO\|^\[WARNING' $(4) | tail -12 | sed 's/^/    /'; \
	if [ $$status -ne 0 ] && grep -q '^$(2)' $(4); then \
	    echo "PASS $(1): the check fails with '$(2)'"; \
	else \
	    echo "FAIL $(1): the check did not fail with '$(2)'"; exit 1; \
	fi
endef

# Cell models from the typical Liberty
# read_liberty leaves out the clock gates, whose models are in clock_gate_cells.v.
$(CELL_MODELS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Scan shift
SCAN_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_3_place_gp.v)
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt
SCAN_DIR := $(OWN_BUILD)/scan

# Self-test flags and record, read through the chains after a run with one
# faulty SRAM, at the places that the final layout's chain list gives
SCAN_LIST ?= $(HANDOFF)/cheju_mc_scan.txt
SCAN_FLAG_SRAMS ?= 0 1 2 3 4 5 6 7
SCAN_FLAG_DIR := $(OWN_BUILD)/scan_flags
SCAN_FLAG_ENV = $(OWN_ENV) CORE_PERIOD_NS=$(CORE_PERIOD) FAULT_MODEL=tb/sram_fault_shell.sv

check-scan: $(CELL_MODELS)
	@status=0; \
	$(OWN_ENV) $(OWN_SCRIPTS)/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODELS) $(SCAN_DIR) || status=1; \
	$(SCAN_FLAG_ENV) SCAN_FLAG_SRAMS="$(SCAN_FLAG_SRAMS)" $(OWN_SCRIPTS)/scan_flags.sh $(SCAN_NETLIST) $(SCAN_LIST) \
	    $(CELL_MODELS) $(SCAN_FLAG_DIR) || status=1; \
	exit $$status

# The flag case swaps the places of flag[0] and flag[4], and runs a fault in
# each of those two SRAMs.
SCAN_FLAG_CASE := tests/cases/scan_flags_swapped.case

check-scan-selftest: $(CELL_MODELS) $(SCAN_LIST)
	@python3 $(OWN_SCRIPTS)/spoil.py tests/cases/scan_cut_link.case $(SCAN_NETLIST) $(SCAN_DIR)_selftest/netlist.v
	$(call expect_failure,scan_cut_link,$(call case_expect,tests/cases/scan_cut_link.case),\
	    $(OWN_ENV) $(OWN_SCRIPTS)/scan_shift.sh $(SCAN_DIR)_selftest/netlist.v $(SCAN_REPORT) $(CELL_MODELS) \
	    $(SCAN_DIR)_selftest/run,$(SCAN_DIR)_selftest/check.log)
	@python3 $(OWN_SCRIPTS)/spoil.py $(SCAN_FLAG_CASE) $(SCAN_LIST) $(SCAN_FLAG_DIR)_selftest/cheju_mc_scan.txt
	$(call expect_failure,scan_flags_swapped,$(call case_expect,$(SCAN_FLAG_CASE)),\
	    $(SCAN_FLAG_ENV) SCAN_FLAG_SRAMS="0 4" $(OWN_SCRIPTS)/scan_flags.sh $(SCAN_NETLIST) \
	    $(SCAN_FLAG_DIR)_selftest/cheju_mc_scan.txt $(CELL_MODELS) $(SCAN_FLAG_DIR)_selftest/run,\
	    $(SCAN_FLAG_DIR)_selftest/check.log)

# Four-state reset
# The RTL runs with the kit's SRAM model and clock-gate cell, whose models
# need the kit's primitives first.
RESET_DIR ?= $(OWN_BUILD)/reset_x
RESET_SEEDS ?= 1 2
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

define reset_files
	@mkdir -p $(dir $(2))
	@{ echo -DFUNCTIONAL; \
	   echo $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	   echo $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v; \
	   echo $(KIT_CELLS)/sg13g2_udp.v; \
	   echo $(KIT_CELLS)/sg13g2_stdcell.v; \
	   for file in $(1); do echo $$file; done; \
	   echo $(OWN_SCRIPTS)/reset_x_tb.sv; } > $(2)
endef

RESET_RTL ?= $(RTL_FILES)

check-reset-x:
	$(call reset_files,$(RESET_RTL),$(RESET_DIR)/files.f)
	@status=0; for seed in $(RESET_SEEDS); do \
	    $(call four_state_simulation,$(RESET_DIR)/files.f,reset_x_tb,$$seed) > $(RESET_DIR)/seed_$$seed.log 2>&1; \
	    echo "seed $$seed"; grep '^FAIL\|^reset-x\|^RESET\|rror' $(RESET_DIR)/seed_$$seed.log | head -8; \
	    tail -1 $(RESET_DIR)/seed_$$seed.log | grep -qx 'RESET PASS' || status=1; \
	done; exit $$status

RESET_CASE := tests/cases/reset_x_pix_valid.case
RESET_SPOILED = $(call case_file,$(RESET_CASE))

check-reset-x-selftest:
	@python3 $(OWN_SCRIPTS)/spoil.py $(RESET_CASE) $(RESET_SPOILED) $(RESET_DIR)_selftest/$(notdir $(RESET_SPOILED))
	$(call expect_failure,reset_x_pix_valid,$(call case_expect,$(RESET_CASE)),\
	    $(MAKE) --no-print-directory check-reset-x RESET_DIR=$(RESET_DIR)_selftest/run \
	    RESET_RTL="$(patsubst $(RESET_SPOILED),$(RESET_DIR)_selftest/$(notdir $(RESET_SPOILED)),$(RTL_FILES))",\
	    $(RESET_DIR)_selftest/check.log)

# Idle power
# The idle and full-load reports in build/scripts/power are hand-off views.
POWER_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_3_place_gp.v)
POWER_DEF ?= $(basename $(POWER_NETLIST)).def
POWER_SPEF ?= $(wildcard $(basename $(POWER_NETLIST)).spef)
POWER_DIR ?= $(OWN_BUILD)/power
POWER_CASE := tests/cases/power_idle_clock_running.case
POWER_DESIGN ?= design.json
POWER_SDC ?= constraints/cheju_mc.sdc

SIGNOFF_REPORT ?= build/signoff/cheju_mc/report.json
POWER_BENCH ?= tb

check-power-idle: $(CELL_MODELS)
	@$(OWN_ENV) SIGNOFF_REPORT=$(SIGNOFF_REPORT) POWER_BENCH=$(abspath $(POWER_BENCH)) POWER_DESIGN=$(POWER_DESIGN) \
	    POWER_SDC=$(POWER_SDC) $(OWN_SCRIPTS)/idle_power.sh $(POWER_NETLIST) $(POWER_DEF) "$(POWER_SPEF)" $(CELL_MODELS) \
	    $(POWER_DIR)

# The same layout on the bench at the specification's 7.142 ns
POWER_DIR_140 := $(OWN_BUILD)/power_140
POWER_140 = POWER_DIR=$(POWER_DIR_140) POWER_DESIGN=design_140.json POWER_SDC=constraints/cheju_mc_140.sdc \
            SIGNOFF_REPORT=build/signoff/cheju_mc_140/report.json

check-power-idle-140:
	@$(MAKE) --no-print-directory check-power-idle $(POWER_140)

check-power-idle-140-selftest:
	@$(MAKE) --no-print-directory check-power-idle-selftest $(POWER_140)

check-power-idle-selftest:
	@test -s $(POWER_DIR)/work/idle.saif -a -s $(POWER_DIR)/full_load_power.rpt || $(MAKE) --no-print-directory check-power-idle || true
	@python3 $(OWN_SCRIPTS)/spoil.py $(POWER_CASE) $(POWER_DIR)/work/idle.saif $(POWER_DIR)_selftest/idle.saif
	@$(OWN_ENV) POWER_DEF=$(POWER_DEF) POWER_SPEF="$(POWER_SPEF)" POWER_SDC=$(POWER_SDC) \
	    POWER_SCOPE=TOP/cheju_mc_tb/dut POWER_SAIF=$(POWER_DIR)_selftest/idle.saif POWER_WINDOW=idle \
	    POWER_REPORT=$(POWER_DIR)_selftest/idle_power.rpt \
	    $(OPENROAD_BATCH) $(OWN_SCRIPTS)/window_power.tcl > $(POWER_DIR)_selftest/power.log 2>&1 \
	    || { tail -5 $(POWER_DIR)_selftest/power.log; echo "FAIL $(notdir $(POWER_CASE)): no report"; exit 1; }
	$(call expect_failure,power_idle_clock_running,$(call case_expect,$(POWER_CASE)),\
	    python3 $(OWN_SCRIPTS)/power_ratio.py $(POWER_DIR)/full_load_power.rpt $(POWER_DIR)_selftest/idle_power.rpt,\
	    $(POWER_DIR)_selftest/check.log)

# Clock tree
# Insertion delay: at most 3.0 ns at the slow corner,
# because the 5% derate on the clock network grows with the part of the tree
# that launch and capture do not share. Spread: the tree is built for low skew apart
# from the taps, so every other register and each SRAM clock pin keeps the
# 0.5 ns that the plan allows port registers about the mean. Taps: clocked
# the planned 0.45 ns after their SRAM's B_CLK at the slow corner, within
# 0.15 ns, which the tap-to-filter hop gives back (doc/plan.rst, SRAM read
# budget).
CLOCK_DEF ?= $(RESULTS)/6_final.def
CLOCK_PLACED_DEF ?= $(RESULTS)/3_5_place_dp.def
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_DEF)).spef)
CLOCK_CORNERS ?= slow typ fast
TAP_OFFSET_PLANNED ?= 0.45
CLOCK_LIMITS = CLOCK_INSERTION_NS=3.0 CLOCK_WINDOW_NS=0.5 TAP_OFFSET_PLANNED_NS=$(TAP_OFFSET_PLANNED) \
               TAP_OFFSET_TOLERANCE_NS=0.15
CLOCK_DIR ?= $(OWN_BUILD)/clock_tree
CLOCK_USED_SPARES ?=
CLOCK_SDC ?= constraints/cheju_mc.sdc

define clock_tree
	@mkdir -p $(2)
	@test -s $(1) || { echo "FAIL clock tree: no layout $(1)"; exit 1; }; \
	echo "clock tree: $(1) with $(if $(3),$(3),parasitics estimated from placement)"; \
	status=0; for corner in $(CLOCK_CORNERS); do \
	    $(OWN_ENV) $(CLOCK_LIMITS) CLOCK_CORNER=$$corner CLOCK_DEF=$(1) CLOCK_SPEF="$(3)" CLOCK_USED_SPARES="$(CLOCK_USED_SPARES)" \
	        CLOCK_SDC=$(CLOCK_SDC) $(OPENROAD_BATCH) $(OWN_SCRIPTS)/clock_tree.tcl \
	        > $(2)/$$corner.log 2>&1 || status=1; \
	    grep '^PASS\|^FAIL\|^note: tap\|^note: latency\|^note: make-up\|^clock-tree' $(2)/$$corner.log; \
	    tail -1 $(2)/$$corner.log | grep -q "^clock-tree $$corner: .* 0 failed" || status=1; \
	done; exit $$status
endef

check-clock-tree:
	$(call clock_tree,$(CLOCK_DEF),$(CLOCK_DIR),$(CLOCK_SPEF))

# The placed design has no tree yet, a spare flop must not be clocked, and
# taps built for the release's plan are off a plan of 0.15 ns.
check-clock-tree-selftest:
	@mkdir -p $(CLOCK_DIR)_selftest
	$(call expect_failure,placed design,FAIL tree,\
	    $(MAKE) --no-print-directory check-clock-tree CLOCK_DEF=$(CLOCK_PLACED_DEF) \
	    CLOCK_SPEF= CLOCK_DIR=$(CLOCK_DIR)_selftest/run,$(CLOCK_DIR)_selftest/check.log)
	@python3 $(OWN_SCRIPTS)/spoil.py tests/cases/clock_spare_flop_clocked.case $(CLOCK_DEF) \
	    $(CLOCK_DIR)_selftest/spare.def
	$(call expect_failure,clock_spare_flop_clocked,$(call case_expect,tests/cases/clock_spare_flop_clocked.case),\
	    $(MAKE) --no-print-directory check-clock-tree CLOCK_DEF=$(CLOCK_DIR)_selftest/spare.def \
	    CLOCK_SPEF= CLOCK_CORNERS=slow CLOCK_DIR=$(CLOCK_DIR)_selftest/spare,$(CLOCK_DIR)_selftest/spare.log)
	$(call expect_failure,taps off the plan,FAIL tap offset,\
	    $(MAKE) --no-print-directory check-clock-tree TAP_OFFSET_PLANNED=0.15 CLOCK_CORNERS=slow \
	    CLOCK_DIR=$(CLOCK_DIR)_selftest/plan,$(CLOCK_DIR)_selftest/plan.log)

# Utilization
# Each part's flow configuration gives its bands, FLOORPLAN_UTILIZATION for
# the synthesized cells and SRAMs against the core and FINAL_UTILIZATION for
# the final layout, which must still leave room for routing.
UTILIZATION_NETLIST ?= $(SYNTH_NETLIST)
UTILIZATION_PLACED_DEF ?= $(RESULTS)/3_3_place_gp.def
UTILIZATION_FINAL_DEF ?= $(RESULTS)/6_final.def
UTILIZATION_DIR ?= $(OWN_BUILD)/utilization
UTILIZATION_CONFIG ?= $(FLOW_CONFIG)

define utilization
	@mkdir -p $(UTILIZATION_DIR)
	@test -s $(2) || { echo "FAIL utilization $(1): no DEF $(2)"; exit 1; }; \
	band=$$(python3 $(FLOW_SETTINGS) value --band $(UTILIZATION_CONFIG) $(4) 2>&1) \
	    || { echo "FAIL utilization $(1): $$band"; exit 1; }; \
	$(OWN_ENV) UTILIZATION_STAGE=$(1) UTILIZATION_DEF=$(2) UTILIZATION_NETLIST=$(3) \
	    UTILIZATION_MIN=$${band% *} UTILIZATION_MAX=$${band#* } $(OPENROAD_BATCH) $(OWN_SCRIPTS)/utilization.tcl \
	    > $(UTILIZATION_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^PASS\|^FAIL\|^note' $(UTILIZATION_DIR)/$(1).log || tail -3 $(UTILIZATION_DIR)/$(1).log; \
	test $$status -eq 0 && grep -q '^PASS' $(UTILIZATION_DIR)/$(1).log
endef

check-utilization:
	@test -s $(UTILIZATION_NETLIST) || { echo "FAIL utilization floorplan: no netlist $(UTILIZATION_NETLIST)"; exit 1; }
	$(call utilization,floorplan,$(UTILIZATION_PLACED_DEF),$(UTILIZATION_NETLIST),FLOORPLAN_UTILIZATION)
	$(call utilization,final,$(UTILIZATION_FINAL_DEF),,FINAL_UTILIZATION)

# A case spoils either the placed DEF or the flow configuration, which is
# copied with the files it includes.
UTILIZATION_CASES ?= $(call part_cases,utilization)

define utilization_case
	@rm -rf $(UTILIZATION_DIR)_selftest/$(2)
	@$(if $(filter config,$(call case_file,$(1))),\
	    python3 $(FLOW_SETTINGS) spoil $(1) $(FLOW_CONFIG) $(UTILIZATION_DIR)_selftest/$(2)/config,\
	    python3 $(OWN_SCRIPTS)/spoil.py $(1) $(UTILIZATION_PLACED_DEF) $(UTILIZATION_DIR)_selftest/$(2)/placed.def)
	$(call expect_failure,$(2),$(call case_expect,$(1)),\
	    $(MAKE) --no-print-directory check-utilization UTILIZATION_DIR=$(UTILIZATION_DIR)_selftest/$(2) \
	    $(if $(filter config,$(call case_file,$(1))),\
	        UTILIZATION_CONFIG=$(UTILIZATION_DIR)_selftest/$(2)/config/$(notdir $(FLOW_CONFIG)),\
	        UTILIZATION_PLACED_DEF=$(UTILIZATION_DIR)_selftest/$(2)/placed.def),\
	    $(UTILIZATION_DIR)_selftest/$(2).log)

endef

check-utilization-selftest:
	@test -n "$(UTILIZATION_CASES)" || { echo "FAIL utilization selftest: no case for $(FLOW_CONFIG)"; exit 1; }
	$(foreach case,$(UTILIZATION_CASES),$(call utilization_case,$(case),$(basename $(notdir $(case)))))

# Spare cells
# Every standard cell must have a spare cluster within 280 um (x + y), the
# reach of a metal-only fix (doc/plan.rst).
SPARES_DEF ?= $(RESULTS)/6_final.def
SPARES_PLACED_DEF ?= $(RESULTS)/3_3_place_gp.def
SPARES_PATCH ?=
SPARES_DIR := $(OWN_BUILD)/spares
SPARES_REACH := 280

check-spares:
	@python3 $(OWN_SCRIPTS)/spares.py --def $(SPARES_DEF) --placed $(SPARES_PLACED_DEF) --scan $(SCAN_REPORT) \
	    --reach $(SPARES_REACH) $(if $(SPARES_PATCH),--patch $(SPARES_PATCH))

check-spares-selftest:
	@python3 $(OWN_SCRIPTS)/spoil.py tests/cases/spares_floating_input.case $(SPARES_DEF) $(SPARES_DIR)_selftest/final.def
	$(call expect_failure,spares_floating_input,$(call case_expect,tests/cases/spares_floating_input.case),\
	    $(MAKE) --no-print-directory check-spares SPARES_DEF=$(SPARES_DIR)_selftest/final.def,\
	    $(SPARES_DIR)_selftest/check.log)

include scripts/signal_em.mk
