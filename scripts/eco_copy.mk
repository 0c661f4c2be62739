# Patched copy of the RTL and bench for the metal-only fix, and its synthesis

ECO_BUILD := build/eco
ECO_COPY := $(ECO_BUILD)/copy
ECO_COPY_DONE := $(ECO_BUILD)/copy.done
ECO_DESIGN := eco/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/cheju_mc.v
ECO_FAULT_DIR := $(ECO_BUILD)/faults

# The bench patch is optional, so the copy keeps tb/ as it is until one lands.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(shell find rtl tb -type f | LC_ALL=C sort)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-copy eco-synth eco-faults

# Stamps
$(ECO_BUILD)/copy.stamp: FORCE
	@STAMP_SETTINGS="$(ECO_PATCHES)" $(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_BUILD)/synth.stamp: $(ECO_COPY_DONE) FORCE
	@STAMP_SETTINGS="$(ECO_RTL_FILES) $(NODE_FIFO_QUADS)" $(STAMP) $@ $(ECO_BUILD)/copy.stamp $(ECO_DESIGN) \
	    $(SDC) $(TOOL_SCRIPTS)

# Copy and patches
# No fuzz is allowed, so a patch written against other sources stops the build
# instead of landing in the wrong place. The copy is marked done only once
# every patch has applied.
eco-copy: $(ECO_COPY_DONE)

$(ECO_COPY_DONE): $(ECO_BUILD)/copy.stamp
	rm -rf $(ECO_COPY) $@ && mkdir -p $(ECO_COPY)
	cp -r rtl tb $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch -d $(ECO_COPY) -p1 < $$patch"; \
	    patch -d $(ECO_COPY) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	        || { echo "FAIL eco copy: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	touch $@

# Synthesis of the copy
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth.stamp
	$(synthesize)

# Planted faults on the copy
# The sign-off plants a fault with patch -p1 from the project's root, so each
# patch of tests/faults, or its version in eco/faults where the patched RTL
# needs another, is written again with the copy's paths. The trial runs inside
# the copy, because patch refuses a path through a linked build folder.
ECO_FAULTS := $(sort $(notdir $(wildcard tests/faults/*.patch eco/faults/*.patch)))
ECO_COPY_STRIP := $(words a $(subst /, ,$(ECO_COPY)))

eco-faults: $(ECO_COPY_DONE)
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	@for name in $(ECO_FAULTS); do \
	    source=eco/faults/$$name; [ -f $$source ] || source=tests/faults/$$name; \
	    sed -e 's,^--- a/,--- a/$(ECO_COPY)/,' -e 's,^+++ b/,+++ b/$(ECO_COPY)/,' $$source > $(ECO_FAULT_DIR)/$$name; \
	    patch -d $(ECO_COPY) -p$(ECO_COPY_STRIP) --batch --forward --fuzz=0 --dry-run < $(ECO_FAULT_DIR)/$$name \
	        > $(ECO_FAULT_DIR)/$$name.log 2>&1 \
	        || { cat $(ECO_FAULT_DIR)/$$name.log; echo "FAIL eco faults: $$source does not apply to the patched copy"; exit 1; }; \
	    echo "$(ECO_FAULT_DIR)/$$name from $$source"; \
	done
