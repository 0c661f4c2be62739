# Metal density of the block, on its GDS and on a filled copy

DENSITY_CONFIG := $(CONFIG:.toml=_density.toml)
DENSITY_FILLED_CONFIG := $(CONFIG:.toml=_density_filled.toml)
DENSITY_OUT := $(SIGNOFF_OUT)_density
DENSITY_FILLED_OUT := $(SIGNOFF_OUT)_density_filled
DENSITY_DIR := $(patsubst %/flow,%,$(BUILD))/density
FILLED_GDS := $(DENSITY_DIR)/cheju_mc_filled.gds
FILL_MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
FILL_CASES := $(sort $(wildcard tests/cases/fill_*.case))
DENSITY_THREADS ?= 4
PYTHON_EXE ?= python3

.PHONY: density fill-copy density-filled fill-selftest

# Density runs
# The sign-off command's verdict is the result. On the unfilled GDS it is
# FAIL, since the minimum rules wait for the chip's fill.
density: $(FINAL_GDS)
	@mkdir -p $(DENSITY_DIR)
	signoff run $(DENSITY_CONFIG) --only drc --out $(DENSITY_OUT) -j $(DENSITY_THREADS); status=$$?; \
	    python3 scripts/density_rules.py $(DENSITY_OUT) | tee $(DENSITY_DIR)/density_rules.txt; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; exit $$status

density-filled: $(FILLED_GDS)
	signoff run $(DENSITY_FILLED_CONFIG) --only drc --out $(DENSITY_FILLED_OUT) -j $(DENSITY_THREADS); status=$$?; \
	    python3 scripts/density_rules.py $(DENSITY_FILLED_OUT) | tee $(DENSITY_DIR)/density_filled_rules.txt; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; exit $$status

# Filled copy
fill-copy: $(FILLED_GDS)

$(FILLED_GDS): $(FINAL_GDS) scripts/fill_copy.py
	@mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) scripts/fill_copy.py --gds $(FINAL_GDS) --out $@ --macro $(FILL_MACRO) \
	    > $(DENSITY_DIR)/fill_copy.log 2>&1; status=$$?; cat $(DENSITY_DIR)/fill_copy.log; exit $$status

# Each case runs the fill step with its options, which leave a planned layer
# without fill, on GDS $(3) in folder $(4).
define fill_case
	$(call expect_failure,$(2),$(call case_expect,$(1)),\
	    $(PYTHON_EXE) scripts/fill_copy.py --gds $(3) --out $(4)/$(2)/filled.gds \
	        --macro $(FILL_MACRO) $(shell sed -n 's/^options: //p' $(1)),$(4)/$(2).log)

endef

fill-selftest: $(FINAL_GDS)
	@test -n "$(FILL_CASES)" || { echo "FAIL fill selftest: no case"; exit 1; }
	@rm -rf $(DENSITY_DIR)/selftest && mkdir -p $(DENSITY_DIR)/selftest
	$(foreach case,$(FILL_CASES),$(call fill_case,$(case),$(basename $(notdir $(case))),$(FINAL_GDS),$(DENSITY_DIR)/selftest))

# The same cases on a miniature block, where no layout is built. Its full
# fill must pass.
FILL_FIXTURE := $(OWN_BUILD)/fill_fixture

.PHONY: fill-fixture-selftest
fill-fixture-selftest: scripts/fill_fixture.py scripts/fill_copy.py scripts/fill_flow.py
	@rm -rf $(FILL_FIXTURE) && mkdir -p $(FILL_FIXTURE)
	@$(PYTHON_EXE) scripts/fill_fixture.py --out $(FILL_FIXTURE)/block.gds --fill-list $(FILL_FIXTURE)/flow_fill.txt
	@$(PYTHON_EXE) scripts/fill_copy.py --gds $(FILL_FIXTURE)/block.gds --out $(FILL_FIXTURE)/filled.gds \
	    --macro $(FILL_MACRO) > $(FILL_FIXTURE)/fill.log 2>&1; status=$$?; tail -1 $(FILL_FIXTURE)/fill.log; \
	    test $$status -eq 0 && tail -1 $(FILL_FIXTURE)/fill.log | grep -q '^PASS fill:'
	$(foreach case,$(FILL_CASES),$(call fill_case,$(case),$(basename $(notdir $(case))),$(FILL_FIXTURE)/block.gds,$(FILL_FIXTURE)))
	@$(PYTHON_EXE) scripts/fill_flow.py --gds $(FILL_FIXTURE)/filled.gds --fills $(FILL_FIXTURE)/flow_fill.txt \
	    --out $(FILL_FIXTURE)/filled_flow.gds --macro $(FILL_MACRO) > $(FILL_FIXTURE)/fill_flow.log 2>&1; status=$$?; \
	    tail -1 $(FILL_FIXTURE)/fill_flow.log; test $$status -eq 0 && tail -1 $(FILL_FIXTURE)/fill_flow.log | grep -q '^PASS fill:'
	$(foreach case,$(FLOW_FILL_CASES),$(call flow_fill_case,$(case),$(basename $(notdir $(case))),$(FILL_FIXTURE)/filled.gds,$(FILL_FIXTURE)/flow_fill.txt,$(FILL_FIXTURE)/flow))

# Second filled copy: the flow's density fill on the metal layers
# flow/density_fill.tcl runs the flow's density fill on the final layout under
# the part's rules ($(FLOW_FILL_RULES), set in the Makefile) and lists its
# shapes; scripts/fill_flow.py
# puts them in place of the kit filler's metal fill in the kit-filled copy,
# off the SRAMs and the die's edge. The kit filler's Activ and GatPoly fill
# stay.
DENSITY_FILLED_FLOW_CONFIG := $(CONFIG:.toml=_density_filled_flow.toml)
DENSITY_FILLED_FLOW_OUT := $(SIGNOFF_OUT)_density_filled_flow
FLOW_FILLED_GDS := $(DENSITY_DIR)/cheju_mc_filled_flow.gds
FLOW_FILL_LIST := $(DENSITY_DIR)/flow_fill.txt
FLOW_FILL_CASES := $(sort $(wildcard tests/cases/flowfill_*.case))

.PHONY: fill-copy-flow density-filled-flow fill-flow-selftest

fill-copy-flow: $(FLOW_FILLED_GDS)

$(FLOW_FILL_LIST): $(FINAL_DEF) flow/density_fill.tcl $(FLOW_FILL_RULES)
	@mkdir -p $(DENSITY_DIR)
	@rm -f $@
	env FILL_LEF="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(FILL_MACRO).lef" \
	    FILL_DEF=$(FINAL_DEF) FILL_RULES=$(FLOW_FILL_RULES) FILL_LIST=$@.part \
	    $(SCRIPT_SESSION) flow/density_fill.tcl > $(DENSITY_DIR)/flow_fill.log 2>&1; status=$$?; \
	    grep -v '^\[INFO ODB\|^\[WARNING FIN-0010' $(DENSITY_DIR)/flow_fill.log | tail -12; \
	    test $$status -eq 0 && tail -1 $(DENSITY_DIR)/flow_fill.log | grep -q '^fill list:' || exit 1
	@mv $@.part $@

$(FLOW_FILLED_GDS): $(FILLED_GDS) $(FLOW_FILL_LIST) scripts/fill_flow.py
	$(PYTHON_EXE) scripts/fill_flow.py --gds $(FILLED_GDS) --fills $(FLOW_FILL_LIST) --out $@ \
	    --macro $(FILL_MACRO) > $(DENSITY_DIR)/fill_flow.log 2>&1; status=$$?; cat $(DENSITY_DIR)/fill_flow.log; exit $$status

density-filled-flow: $(FLOW_FILLED_GDS)
	signoff run $(DENSITY_FILLED_FLOW_CONFIG) --only drc --out $(DENSITY_FILLED_FLOW_OUT) -j $(DENSITY_THREADS); status=$$?; \
	    python3 scripts/density_rules.py $(DENSITY_FILLED_FLOW_OUT) | tee $(DENSITY_DIR)/density_filled_flow_rules.txt; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; exit $$status

# Each case runs the merge step on the kit-filled GDS $(3) and a copy of fill
# list $(4), in folder $(5): with its options, which leave a planned layer
# without the flow's fill, or with its 'list: garbled', a line cut short added
# to the copy.
define flow_fill_case
	@mkdir -p $(5)/$(2) && cp $(4) $(5)/$(2)/fill.txt
	$(if $(filter garbled,$(shell sed -n 's/^list: //p' $(1))),@printf 'Metal2 1000 2000\n' >> $(5)/$(2)/fill.txt)
	$(call expect_failure,$(2),$(call case_expect,$(1)),\
	    $(PYTHON_EXE) scripts/fill_flow.py --gds $(3) --fills $(5)/$(2)/fill.txt --out $(5)/$(2)/filled.gds \
	        --macro $(FILL_MACRO) $(shell sed -n 's/^options: //p' $(1)),$(5)/$(2).log)

endef

fill-flow-selftest: $(FILLED_GDS) $(FLOW_FILL_LIST)
	@test -n "$(FLOW_FILL_CASES)" || { echo "FAIL fill flow selftest: no case"; exit 1; }
	@rm -rf $(DENSITY_DIR)/flow_selftest && mkdir -p $(DENSITY_DIR)/flow_selftest
	$(foreach case,$(FLOW_FILL_CASES),$(call flow_fill_case,$(case),$(basename $(notdir $(case))),$(FILLED_GDS),$(FLOW_FILL_LIST),$(DENSITY_DIR)/flow_selftest))
