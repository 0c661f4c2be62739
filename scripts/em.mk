# Current density of the supply nets

KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
EM_CORNER := fast_1p32V_m40C
EM_DIR ?= $(OWN_BUILD)/em
EM_FIXTURE := $(OWN_BUILD)/em_fixture
EM_CASES := $(sort $(wildcard tests/cases/em_supply_*.case))

# The supply currents come from the sign-off's power and drop steps at the
# fast corner, in a run of the analysis configuration alone: once for the
# workload and once for the testbench's memory self-test run.
$(EM_OUT)/report.json: $(FINAL_DEF) $(FINAL_GDS) $(EM_CONFIG) $(CONFIG)
	signoff run $(EM_CONFIG) --only power,ir --out $(EM_OUT) -j $(THREADS) > $(EM_OUT).log 2>&1 \
	    || { tail -5 $(EM_OUT).log; exit 1; }
	@grep -q '^PASS  ir' $(EM_OUT).log || { tail -5 $(EM_OUT).log; exit 1; }

$(EM_BIST_OUT)/report.json: $(FINAL_DEF) $(FINAL_GDS) $(EM_BIST_CONFIG)
	signoff run $(EM_BIST_CONFIG) --only power,ir --out $(EM_BIST_OUT) -j $(THREADS) > $(EM_BIST_OUT).log 2>&1 \
	    || { tail -5 $(EM_BIST_OUT).log; exit 1; }
	@grep -q '^PASS  ir' $(EM_BIST_OUT).log || { tail -5 $(EM_BIST_OUT).log; exit 1; }

# $(1): current folder, $(2): DEF, $(3): technology LEF, $(4): instance power,
# $(5): expected SRAM current, $(6): output folder
em_check = python3 scripts/check_em.py --def $(2) --tech-lef $(3) --cell-lef $(KIT_CELL_LEF) \
    --macro-lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef --ir $(1) --power $(4) \
    --corner $(EM_CORNER) --sram-ma $(5) --out $(6)

# Each case spoils one input, a current file, the DEF or the technology LEF,
# of the set $(1) to $(5) as em_check takes them, in folder $(6).
define em_cases
	@test -n "$(strip $(6))" || { echo "FAIL $(7): no folder for the cases"; exit 1; }
	@passed=0; failed=0; for case in $(EM_CASES); do \
	    work=$(strip $(6))/$$(basename $$case .case); rm -rf $$work && mkdir -p $$work/ir; \
	    file=$$(sed -n 's/^file: //p' $$case); expect=$$(sed -n 's/^expect: //p' $$case); \
	    for net in VDD VSS; do for kind in current.csv tcl; do ln -s $(abspath $(1))/$$net.$$kind $$work/ir/; done; done; \
	    def=$(strip $(2)); lef=$(strip $(3)); \
	    case $$file in \
	    *.csv) rm $$work/ir/$$file; source=$(strip $(1))/$$file; target=$$work/ir/$$file;; \
	    *.def) source=$(strip $(2)); target=$$work/$$file; def=$$target;; \
	    *.lef) source=$(strip $(3)); target=$$work/$$file; lef=$$target;; \
	    esac; \
	    python3 $(OWN_SCRIPTS)/spoil.py $$case $$source $$target || { failed=$$((failed + 1)); continue; }; \
	    output=$$($(call em_check,$$work/ir,$$def,$$lef,$(strip $(4)),$(strip $(5)),$$work/out) 2>&1); status=$$?; \
	    grep '^FAIL' <<< "$$output" | sed 's/^/    /'; \
	    if [ $$status -ne 0 ] && grep -q "^$$expect" <<< "$$output"; then \
	        echo "PASS $$(basename $$case .case): the check fails with '$$expect'"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$(basename $$case .case): the check did not fail with '$$expect'"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(strip $(7)): $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
endef

.PHONY: check-em check-em-selftest check-em-fixture-selftest
check-em: $(EM_OUT)/report.json $(EM_BIST_OUT)/report.json
	@mkdir -p $(EM_DIR) $(EM_DIR)_bist
	@$(call em_check,$(EM_OUT)/ir,$(FINAL_DEF),$(KIT_TECH_LEF),$(EM_OUT)/power/instances.tsv,$(EM_SRAM_MA),$(EM_DIR)) \
	    > $(EM_DIR)/check.log 2>&1; status=$$?; echo "== workload"; cat $(EM_DIR)/check.log; \
	    $(call em_check,$(EM_BIST_OUT)/ir,$(FINAL_DEF),$(KIT_TECH_LEF),$(EM_BIST_OUT)/power/instances.tsv,$(EM_BIST_SRAM_MA),$(EM_DIR)_bist) \
	    > $(EM_DIR)_bist/check.log 2>&1; bist=$$?; echo "== memory self-test"; cat $(EM_DIR)_bist/check.log; \
	    grep -h 'power\|drop' $(EM_BIST_OUT).log | sed 's/^/    /'; \
	    test $$status -eq 0 -a $$bist -eq 0

check-em-selftest: $(EM_OUT)/report.json
	$(call em_cases,$(EM_OUT)/ir,$(FINAL_DEF),$(KIT_TECH_LEF),$(EM_OUT)/power/instances.tsv,$(EM_SRAM_MA),\
	    $(EM_DIR)_selftest,check-em-selftest)

# The same cases on a miniature grid, where no routed layout is built. The
# grid itself must pass.
EM_FIXTURE_MA := $(shell sed -n 's/^SRAM_MA = //p' scripts/em_fixture.py)

check-em-fixture-selftest: scripts/em_fixture.py scripts/check_em.py
	@rm -rf $(EM_FIXTURE) && python3 scripts/em_fixture.py --out $(EM_FIXTURE)
	@$(call em_check,$(EM_FIXTURE)/ir,$(EM_FIXTURE)/6_final.def,$(KIT_TECH_LEF),$(EM_FIXTURE)/instances.tsv,\
	    $(EM_FIXTURE_MA),$(EM_FIXTURE)/out) > $(EM_FIXTURE)/check.log 2>&1; status=$$?; tail -1 $(EM_FIXTURE)/check.log; \
	    test $$status -eq 0 && tail -1 $(EM_FIXTURE)/check.log | grep -q '^PASS em:'
	$(call em_cases,$(EM_FIXTURE)/ir,$(EM_FIXTURE)/6_final.def,$(KIT_TECH_LEF),$(EM_FIXTURE)/instances.tsv,\
	    $(EM_FIXTURE_MA),$(EM_FIXTURE)/selftest,check-em-fixture-selftest)
