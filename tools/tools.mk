# Synthesis, place and route, simulation and equivalence tools

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# A new tool version redoes the stages that it runs
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

# Synthesis reads a copy of the RTL taken as it starts, and the proofs write
# their reference from that copy. The RTL can change while synthesis runs,
# and a reference from the newer text fails the proof with no answer.
SYNTH_SOURCE = $(SYNTH_DIR)/source
SYNTH_SOURCE_FILES = $(addprefix $(SYNTH_SOURCE)/,$(RTL_FILES))

define synthesize
	@echo "synthesis of $(TOP) with $(RTL_PARAMETERS) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_SOURCE)
	@mkdir -p $(SYNTH_SOURCE)
	@cp --parents $(RTL_FILES) $(SYNTH_SOURCE)
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(SYNTH_SOURCE_FILES)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_SLOW_LIBS)" \
	SYNTH_SLVT=$(SYNTH_SLVT) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log >&2; exit 1; }
endef

# Place and route: a flow script runs as $(PNR) SCRIPT
PNR := $(PNR_TOOL) -no_splash -threads $(THREADS) -exit
PNR_TOOL_FILES := tools/tools.mk

# Simulation: $(SIM) -f FILELIST --top TOP --seed N
SIM := $(SIM_TOOL) sim --threads $(THREADS)
SIM_TOOL_FILES := tools/tools.mk

# Equivalence of a netlist with the RTL
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_TOOL_FILES := $(EQUIV_SCRIPT) tools/equiv.yaml tools/drop_port.py tools/tools.mk

# $(call prove,NETLIST,FOLDER,scan|plain,HINTS)
define prove
	@echo "equivalence of $(1) with the RTL in $(2)"
	@TOP=$(TOP) RTL_FILES="$(SYNTH_SOURCE_FILES)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_SLOW_LIBS)" CLOCKS="$(CLOCK_PORTS)" \
	THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	$(EQUIV_SCRIPT) $(1) $(2) $(3) $(4)
endef

# Netlists with the kit's cell models run with timing off
SIM_NETLIST_OPTIONS := -nospecify
# A testbench parameter: $(SIM_PARAMETER) NAME=VALUE
SIM_PARAMETER := -G
# A random two-state start of every register below a module, with SEED and
# MODULE filled in by the script that runs it
SIM_RANDOM_START := --two-state=random:SEED --two-state-module MODULE

# Clock controllers' testbench in the simulator: four-state starts with
# seeds 1 to 4, random two-state starts of the mux (5, 6) and of the whole
# controller (7, 8)
OCC_TB_DIR = $(BUILD)/occ_tb
OCC_TB_SIM = $(SIM) -f tb/occ_tb.f --top occ_tb

define run_occ_tb_simulator
	@mkdir -p $(OCC_TB_DIR)
	@set -e; for seed in 1 2 3 4; do \
	  $(OCC_TB_SIM) --seed $$seed +seed=$$seed > $(OCC_TB_DIR)/sim_$$seed.log 2>&1 || { tail -5 $(OCC_TB_DIR)/sim_$$seed.log; exit 1; }; \
	  tail -1 $(OCC_TB_DIR)/sim_$$seed.log | grep -qx 'BENCH PASS' || { tail -5 $(OCC_TB_DIR)/sim_$$seed.log; exit 1; }; \
	done; \
	for run in 5:cru_clock_mux 6:cru_clock_mux 7:cru_occ 8:cru_occ; do \
	  seed=$${run%%:*}; module=$${run#*:}; \
	  $(OCC_TB_SIM) --seed $$seed +seed=$$seed --two-state=random:$$seed --two-state-module $$module \
	    > $(OCC_TB_DIR)/sim_$$seed.log 2>&1 || { tail -5 $(OCC_TB_DIR)/sim_$$seed.log; exit 1; }; \
	  tail -1 $(OCC_TB_DIR)/sim_$$seed.log | grep -qx 'BENCH PASS' || { tail -5 $(OCC_TB_DIR)/sim_$$seed.log; exit 1; }; \
	done
	@echo "occ_tb: 8 simulator runs passed"
endef

# The unit benches' scripts take the four-state simulator's command from here
SIMULATOR := $(SIM)
