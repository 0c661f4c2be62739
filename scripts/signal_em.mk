# Average current of the clock nets and the most heavily loaded signal nets

SIGNAL_EM_DIR ?= $(OWN_BUILD)/signal_em
SIGNAL_EM_DEF ?= $(FINAL_DEF)
SIGNAL_EM_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNAL_EM_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
SIGNAL_EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SIGNAL_EM_TABLE := $(SIGNAL_EM_DIR)/nets.tsv
SIGNAL_EM_HEAVIEST ?= 50
# The test controls change between shift and capture, at the shift clock.
SIGNAL_EM_SHIFT_PORTS ?= scan_en test_mode
SIGNAL_EM_CASES := $(sort $(wildcard tests/cases/em_signal_*.case))

# Current at the fast corner's 1.32 V. The wire capacitance is the maximum-RC
# extraction's, the pins' the fast Liberty's, which are the largest.
SIGNAL_EM_VOLTAGE := 1.32
SIGNAL_EM_TIMER = SIGNAL_EM_DEF=$(SIGNAL_EM_DEF) SIGNAL_EM_SDC=$(SDC) SIGNAL_EM_TABLE=$(SIGNAL_EM_TABLE) \
    SIGNAL_EM_LEF="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
    SIGNAL_EM_LIBERTY="$(call corner_liberty,fast)" SIGNAL_EM_SHIFT_PORTS="$(SIGNAL_EM_SHIFT_PORTS)"

# $(1): timer table, DEF, SPEF, technology LEF, activity and output folder, in this order
signal_em_screen = python3 scripts/signal_em.py --table $(word 1,$(1)) --def $(word 2,$(1)) \
    --spef $(word 3,$(1)) --tech-lef $(word 4,$(1)) --activity $(word 5,$(1)) \
    --voltage $(SIGNAL_EM_VOLTAGE) --heaviest $(SIGNAL_EM_HEAVIEST) --out $(word 6,$(1))
SIGNAL_EM_INPUTS = $(SIGNAL_EM_TABLE) $(SIGNAL_EM_DEF) $(SIGNAL_EM_SPEF) $(SIGNAL_EM_TECH_LEF) $(SIGNAL_EM_ACTIVITY)

.PHONY: check-signal-em check-signal-em-selftest check-signal-em-fixture-selftest

check-signal-em:
	@mkdir -p $(SIGNAL_EM_DIR)
	@for file in $(SIGNAL_EM_DEF) $(SIGNAL_EM_SPEF) $(SIGNAL_EM_ACTIVITY) $(SIGNAL_EM_TECH_LEF); do \
	    test -s $$file || { echo "FAIL signal em: no file $$file"; exit 1; }; done
	@rm -f $(SIGNAL_EM_TABLE)
	@$(OWN_ENV) $(SIGNAL_EM_TIMER) $(OPENROAD_BATCH) scripts/signal_em_nets.tcl > $(SIGNAL_EM_DIR)/nets.log 2>&1 \
	    || { grep -v '^\[INFO' $(SIGNAL_EM_DIR)/nets.log | tail -5; \
	         echo "FAIL signal em: the timer step stopped, see $(SIGNAL_EM_DIR)/nets.log"; exit 1; }
	@tail -1 $(SIGNAL_EM_DIR)/nets.log
	@$(call signal_em_screen,$(SIGNAL_EM_INPUTS) $(SIGNAL_EM_DIR)) \
	    > $(SIGNAL_EM_DIR)/check.log 2>&1; status=$$?; cat $(SIGNAL_EM_DIR)/check.log; exit $$status

# Each case spoils the DEF, the extraction or the technology LEF of the input
# set $(1), as signal_em_screen takes it, and the screen runs on the spoiled
# copy in folder $(2).
define signal_em_cases
	@passed=0; failed=0; for case in $(SIGNAL_EM_CASES); do \
	    name=$$(basename $$case .case); work=$(2)/$$name; rm -rf $$work; \
	    file=$$(sed -n 's/^file: //p' $$case); expect=$$(sed -n 's/^expect: //p' $$case); \
	    table=$(word 1,$(1)); def=$(word 2,$(1)); spef=$(word 3,$(1)); lef=$(word 4,$(1)); \
	    if [ "$$file" = "$$(basename $$def)" ]; then source=$$def; def=$$work/$$file; \
	    elif [ "$$file" = "$$(basename $$spef)" ]; then source=$$spef; spef=$$work/$$file; \
	    elif [ "$$file" = "$$(basename $$lef)" ]; then source=$$lef; lef=$$work/$$file; \
	    else echo "FAIL $$name: no input named $$file"; failed=$$((failed + 1)); continue; fi; \
	    python3 $(OWN_SCRIPTS)/spoil.py $$case $$source $$work/$$file > /dev/null \
	        || { echo "FAIL $$name: cannot spoil $$source"; failed=$$((failed + 1)); continue; }; \
	    $(call signal_em_screen,$$table $$def $$spef $$lef $(word 5,$(1)) $$work/out) > $$work.log 2>&1; status=$$?; \
	    grep '^FAIL' $$work.log | head -3 | sed 's/^/    /'; \
	    if [ $$status -ne 0 ] && grep -q "^$$expect" $$work.log; then \
	        echo "PASS $$name: the check fails with '$$expect'"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$name: the check did not fail with '$$expect'"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(3): $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
endef

# The cases run with the timer's table of the last run.
check-signal-em-selftest:
	@test -n "$(SIGNAL_EM_CASES)" || { echo "FAIL signal em selftest: no case"; exit 1; }
	@grep -qx end $(SIGNAL_EM_TABLE) 2>/dev/null || $(MAKE) --no-print-directory check-signal-em > /dev/null || true
	@grep -qx end $(SIGNAL_EM_TABLE) || { echo "FAIL signal em selftest: no timer table $(SIGNAL_EM_TABLE)"; exit 1; }
	$(call signal_em_cases,$(SIGNAL_EM_INPUTS),$(SIGNAL_EM_DIR)_selftest,check-signal-em-selftest)

# The same cases on a miniature block with the kit's technology LEF, where no
# routed layout is built. The block itself must pass.
SIGNAL_EM_FIXTURE := $(OWN_BUILD)/signal_em_fixture
SIGNAL_EM_FIXTURE_INPUTS := $(addprefix $(SIGNAL_EM_FIXTURE)/,nets.tsv 6_final.def slow_1p08V_125C.spef) \
    $(SIGNAL_EM_TECH_LEF) $(SIGNAL_EM_FIXTURE)/activity.tcl

check-signal-em-fixture-selftest: scripts/signal_em_fixture.py scripts/signal_em.py
	@test -n "$(SIGNAL_EM_CASES)" || { echo "FAIL signal em fixture selftest: no case"; exit 1; }
	@rm -rf $(SIGNAL_EM_FIXTURE) && python3 scripts/signal_em_fixture.py --out $(SIGNAL_EM_FIXTURE)
	@$(call signal_em_screen,$(SIGNAL_EM_FIXTURE_INPUTS) $(SIGNAL_EM_FIXTURE)/out) > $(SIGNAL_EM_FIXTURE)/check.log 2>&1; \
	    status=$$?; grep '^FAIL\|^PASS' $(SIGNAL_EM_FIXTURE)/check.log | tail -5; \
	    test $$status -eq 0 && tail -1 $(SIGNAL_EM_FIXTURE)/check.log | grep -q '^PASS signal em:' \
	    || { echo "FAIL check-signal-em-fixture-selftest: the unspoiled block does not pass, see $(SIGNAL_EM_FIXTURE)/check.log"; exit 1; }
	$(call signal_em_cases,$(SIGNAL_EM_FIXTURE_INPUTS),$(SIGNAL_EM_FIXTURE)/selftest,check-signal-em-fixture-selftest)
