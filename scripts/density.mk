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
fill-fixture-selftest: scripts/fill_fixture.py scripts/fill_copy.py
	@rm -rf $(FILL_FIXTURE) && mkdir -p $(FILL_FIXTURE)
	@$(PYTHON_EXE) scripts/fill_fixture.py --out $(FILL_FIXTURE)/block.gds
	@$(PYTHON_EXE) scripts/fill_copy.py --gds $(FILL_FIXTURE)/block.gds --out $(FILL_FIXTURE)/filled.gds \
	    --macro $(FILL_MACRO) > $(FILL_FIXTURE)/fill.log 2>&1; status=$$?; tail -1 $(FILL_FIXTURE)/fill.log; \
	    test $$status -eq 0 && tail -1 $(FILL_FIXTURE)/fill.log | grep -q '^PASS fill:'
	$(foreach case,$(FILL_CASES),$(call fill_case,$(case),$(basename $(notdir $(case))),$(FILL_FIXTURE)/block.gds,$(FILL_FIXTURE)))
