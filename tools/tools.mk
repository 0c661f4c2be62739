# Tool commands for the Makefile: gatesyn synthesizes, laypnr lays out through
# OpenROAD-flow-scripts, eqcheck proves the layout's netlist against the RTL

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME := RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
TOOL_SCRIPTS := tools/tools.mk tools/synth.tcl tools/ungated_registers.tcl tools/drop_ports.py
empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis
define synthesize
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	env DESIGN_NAME=cheju_mc SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    SYNTH_THREADS=$(THREADS) NODE_FIFO_QUADS=$(NODE_FIFO_QUADS) RTL_FILES="$(RTL_FILES)" \
	    SIGNOFF_MODE=synthesis SDC_FILE=$(SDC) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]\|^Cells:" $(SYNTH_DIR)/synth.log
endef

# Layout
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ORFS_DIR)) \
    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) FLOW_REPORTS=$(abspath $(REPORTS))

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
define prove_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top cheju_mc $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) -G NODE_FIFO_QUADS=$(NODE_FIFO_QUADS) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py cheju_mc scan_out < $(PLACED_NETLIST) > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: cheju_mc"; \
	  echo "verilog_design2_top: cheju_mc"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_ring]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "clock_gates: as_enables"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status
endef

# Script sessions on a layout database
SCRIPT_SESSION = laypnr -no_init -no_splash -exit -threads $(THREADS)
