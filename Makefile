# PAITA-CRU block build

TOP := cru
LEAVES ?= 4
THREADS ?= 4
# Synthesis maps to RVT and LVT; the layout may also use SLVT, which the
# clock trees need to keep insertion under 350 ps
SYNTH_SLVT ?= 0
USE_SLVT ?= 1
BUILD := build

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PARAMETERS := LEAVES=$(LEAVES)
CLOCK_PORTS := clk_tree clk_noc clk_reg scan_clk
# The timing model's constraints serve only the hand-off views
CONSTRAINT_FILES := $(sort $(filter-out constraints/model.sdc,$(wildcard constraints/*.sdc constraints/*.tcl))) /opt/signoff/sdc.tcl

# Kit views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT

kit_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
MACRO_SLOW_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_64x28.lib

# Content stamps
# A stage depends on a stamp that holds the sha256 of its inputs and its
# settings. The stamp is rewritten only when that content changes, so fresh
# timestamps in a new checkout redo nothing and any edit redoes the stage.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

.PHONY: all synth equiv equiv-placed model test FORCE
.DELETE_ON_ERROR:

all: synth

include tools/tools.mk

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINT_FILES) $(SYNTH_TOOL_FILES) $(SLOW_LIBS) $(MACRO_SLOW_LIBS), \
	  $(TOP) $(RTL_PARAMETERS) slvt=$(SYNTH_SLVT) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	$(synthesize)

# Equivalence with the RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET ?= 900
EQUIV_INPUTS := $(RTL_FILES) $(EQUIV_TOOL_FILES) $(SLOW_LIBS) $(MACRO_SLOW_LIBS)
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v

equiv: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,$(EQUIV_INPUTS),$(TOP) $(RTL_PARAMETERS) $(EQUIV_VERSION))

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha256 $(SYNTH_NETLIST)
	$(call prove,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth,plain,$(SYNTH_DIR)/stages)

# The flow's netlist has scan, so scan_en is held at 0 and scan_out is left out
equiv-placed: $(EQUIV_DIR)/placed/pass

$(EQUIV_DIR)/placed/inputs.sha256: FORCE
	$(call stamp,$(EQUIV_INPUTS),$(TOP) $(RTL_PARAMETERS) $(EQUIV_VERSION))

$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed/inputs.sha256 $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove,$(PLACED_NETLIST),$(EQUIV_DIR)/placed,scan,$(SYNTH_DIR)/stages)

# Layout stages
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
.PHONY: floorplan place route
floorplan place route:
	@echo "flow/flow.mk is not there yet, so the layout stages can't run" >&2
	@exit 1
endif
include flow/handoff.mk

# Protocol models, outside CI
model:
	model/protocol/run.sh


# Project checks beside sign-off
CHECK_DIR := $(BUILD)/checks
CHECK_ENV := SIM="$(SIM)" SIM_NETLIST_OPTIONS="$(SIM_NETLIST_OPTIONS)" SIM_PARAMETER="$(SIM_PARAMETER)" FLOW_HOME=$(FLOW_HOME)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
VT_DESIGN ?= $(BUILD)/place/place_detail.def
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAIN_FILE ?= $(BUILD)/place/scan_chains.txt

.PHONY: checks check-cases check-reset-x check-reset-x-netlist check-vt-share check-scan-shift \
  check-reset-x-fault check-vt-share-fault check-scan-shift-case check-scan-shift-fault \
  check-down-latency check-down-latency-fault

checks: check-reset-x check-reset-x-netlist check-vt-share check-scan-shift check-down-latency

check-reset-x:
	$(CHECK_ENV) python3 scripts/check_reset_x.py --leaves $(LEAVES) --out $(CHECK_DIR)/reset_x

check-reset-x-netlist: $(RESET_X_NETLIST)
	$(CHECK_ENV) python3 scripts/check_reset_x.py --netlist $(RESET_X_NETLIST) --out $(CHECK_DIR)/reset_x_netlist

check-vt-share: $(VT_DESIGN)
	python3 scripts/check_vt_share.py $(VT_DESIGN)

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	$(CHECK_ENV) python3 scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) --out $(CHECK_DIR)/scan_shift

# Down-path latency in tree cycles, from the bench's routes run in the
# four-state simulator: it prints FIGURE down_latency_cycles and fails above
# the specification's 6 cycles
LATENCY_DIR := $(BUILD)/checks/down_latency
BENCH_SIM = $(SIM) $(RTL_FILES) $(wildcard macros/*.sv) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v model/cru_model.sv tb/cru_tb_pkg.sv tb/cru_tb.sv --top cru_tb --seed 1
LATENCY_SIM = $(BENCH_SIM) +test=routes +seed=1

check-down-latency:
	@mkdir -p $(LATENCY_DIR)
	$(LATENCY_SIM) > $(LATENCY_DIR)/routes.log 2>&1 || { tail -5 $(LATENCY_DIR)/routes.log >&2; exit 1; }
	grep '^BENCH' $(LATENCY_DIR)/routes.log | tail -1 | grep -qx 'BENCH PASS'
	grep '^FIGURE down_latency_cycles' $(LATENCY_DIR)/routes.log

# A reset pin that falls just before an edge in one copy of the two-clock
# buffers and the register port and just after it in another must leave both
# copies equal after that edge, outside the synchronizers. The bench also runs
# the RTL with the asynchronous assertion put back, which must fail.
.PHONY: check-reset-split
check-reset-split:
	FLOW_HOME=$(FLOW_HOME) tests/unit/resets/run.sh $(CHECK_DIR)/reset_split

# The bench's two_pass run at 5 and 6 leaves, on copies of the RTL whose top
# has that default, since the sign-off bench runs the design's 4 leaves
.PHONY: bench-two-pass-leaves
bench-two-pass-leaves:
	tb/two_pass_leaves.sh 5 $(BUILD)/two_pass_leaves/5
	tb/two_pass_leaves.sh 6 $(BUILD)/two_pass_leaves/6

# The bench's capture run, which holds on the RTL alone, so the sign-off
# configuration does not list it
CAPTURE_DIR := $(BUILD)/checks/capture

.PHONY: bench-capture
bench-capture:
	@mkdir -p $(CAPTURE_DIR)
	$(BENCH_SIM) +test=capture +seed=1 > $(CAPTURE_DIR)/capture.log 2>&1 || { tail -5 $(CAPTURE_DIR)/capture.log >&2; exit 1; }
	grep '^BENCH' $(CAPTURE_DIR)/capture.log | tail -1 | grep -qx 'BENCH PASS'

# Each check on its hand-made inputs, which must make it fail
check-cases: check-reset-x-fault check-vt-share-fault check-scan-shift-case check-scan-shift-fault check-down-latency-fault \
  prove-mutants-fault

check-reset-x-fault:
	$(CHECK_ENV) python3 scripts/check_reset_x.py --leaves $(LEAVES) --patch tests/cases/reset_x_valid_without_reset.patch \
	  --expect-unknown 'link*_tx_valid' --out $(CHECK_DIR)/reset_x_fault

check-vt-share-fault:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_vt_share.py tests/cases/vt_share_slvt.v > $(CHECK_DIR)/vt_share_fault.log; test $$? -eq 1
	grep '^CHECK vt_share FAIL slvt_pct=40.0 ' $(CHECK_DIR)/vt_share_fault.log

# The same run with the bound lowered to 5 cycles, below the 6 it measures
check-down-latency-fault:
	@mkdir -p $(LATENCY_DIR)
	$(LATENCY_SIM) +down_latency_bound=5 > $(LATENCY_DIR)/fault.log 2>&1 || true
	if grep '^BENCH' $(LATENCY_DIR)/fault.log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "the latency check passed a bound of 5 cycles" >&2; exit 1; fi
	grep '^BENCH' $(LATENCY_DIR)/fault.log | tail -1 | grep -q '^BENCH FAIL'
	grep -q "down path took 6 cycles .* the bound is 5" $(LATENCY_DIR)/fault.log

check-scan-shift-case:
	$(CHECK_ENV) python3 scripts/check_scan_shift.py tests/cases/scan_chains.v tests/cases/scan_chains.txt \
	  --out $(CHECK_DIR)/scan_shift_case

check-scan-shift-fault:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) python3 scripts/check_scan_shift.py tests/cases/scan_chains_broken.v tests/cases/scan_chains.txt \
	  --out $(CHECK_DIR)/scan_shift_fault > $(CHECK_DIR)/scan_shift_fault.log; test $$? -eq 1
	grep '^chain 1 .* behaves as 3 stages' $(CHECK_DIR)/scan_shift_fault.log

# Formal proofs that the bench's surviving mutants change no port after
# reset, each a miter of the RTL and a patched copy. A difference or an
# undecided proof fails the target.
PROVE_DIR := $(BUILD)/prove_mutants

.PHONY: prove-mutants prove-mutants-fault
prove-mutants:
	python3 scripts/prove_mutants.py --out $(PROVE_DIR)/survivors

# Patches that lose the reset of the down FIFO's valid flag and open every
# slot gate of the down FIFO at each store write, mutant 29 and the scheduler
# part of mutant 105 without its assumption, which the proofs must find as
# differences at the ports, and a reset synchronizer that lets a one-edge
# reset through
prove-mutants-fault:
	python3 scripts/prove_mutants.py --cases tests/cases/mutant_proofs_fault.toml --expect-fail --out $(PROVE_DIR)/fault

# Clock controllers' testbench, in the simulator and in Verilator
OCC_TB_VERILATOR := $(OCC_TB_DIR)/verilator

.PHONY: occ-tb
occ-tb:
	$(run_occ_tb_simulator)
	@mkdir -p $(OCC_TB_VERILATOR)
	verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique -j $(THREADS) \
	  -f tb/occ_tb.f --top-module occ_tb -Mdir $(OCC_TB_VERILATOR) > $(OCC_TB_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(OCC_TB_DIR)/verilator_build.log >&2; exit 1; }
	@set -e; for seed in 1 2; do \
	  $(OCC_TB_VERILATOR)/Vocc_tb +seed=$$seed > $(OCC_TB_DIR)/verilator_$$seed.log 2>&1; \
	  grep '^BENCH' $(OCC_TB_DIR)/verilator_$$seed.log | tail -1 | grep -qx 'BENCH PASS'; \
	done; \
	for seed in 3 4; do \
	  $(OCC_TB_VERILATOR)/Vocc_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $(OCC_TB_DIR)/verilator_$$seed.log 2>&1; \
	  grep '^BENCH' $(OCC_TB_DIR)/verilator_$$seed.log | tail -1 | grep -qx 'BENCH PASS'; \
	done
	@echo "occ_tb: 4 Verilator runs passed"

# Sign-off groups that CI runs: the bench on the RTL, with mutants, and the
# constraints and taps of the placed layout
SIGNOFF := signoff run signoff/$(TOP).toml

.PHONY: signoff-bench signoff-early test

signoff-bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

signoff-early: $(PLACE_DIR)/place_detail.def
	$(SIGNOFF) --early $(PLACE_DIR)/place_detail.def --out $(BUILD)/signoff/early

# The README's test command
test: signoff-bench bench-capture occ-tb prove-mutants check-reset-x check-reset-split check-cases place check-floorplan-fault equiv-placed signoff-early check-vt-share check-scan-shift
	@echo "test: every step passed"

# The whole sign-off, from a clean checkout to GDS, and the own checks that
# stand beside it. It runs outside CI.
.PHONY: signoff
FINAL_CHECKS := SCAN_NETLIST=$(ROUTE_DIR)/$(TOP).v RESET_X_NETLIST=$(ROUTE_DIR)/$(TOP).v VT_DESIGN=$(ROUTE_DIR)/$(TOP).def
SIGNOFF_CORES ?= 4
# --record after a change that moves the main figures on purpose
SIGNOFF_FLAGS ?=

# Every own check runs, on the final layout, even after one fails. A failure
# is accepted only while signoff/pending lists its key. With nothing listed,
# the sign-off runs with its release bars, except in a run with --record,
# which the sign-off command refuses to combine with them: a release is
# judged against a record that was committed before it.
signoff: $(ROUTE_DIR)/$(TOP).gds
	status=0; \
	scripts/listed.sh floorplan $(MAKE) check-floorplan check-floorplan-fault || status=1; \
	scripts/listed.sh clock_tree $(MAKE) check-clock-tree check-clock-tree-fault || status=1; \
	scripts/listed.sh scan_enable $(MAKE) check-scan-enable check-scan-enable-fault || status=1; \
	scripts/listed.sh scan_shift $(MAKE) check-scan-shift $(FINAL_CHECKS) || status=1; \
	scripts/listed.sh reset_x $(MAKE) check-reset-x check-reset-x-netlist $(FINAL_CHECKS) || status=1; \
	scripts/listed.sh reset_split $(MAKE) check-reset-split || status=1; \
	scripts/listed.sh two_pass_leaves $(MAKE) bench-two-pass-leaves || status=1; \
	scripts/listed.sh vt_share $(MAKE) check-vt-share $(FINAL_CHECKS) || status=1; \
	scripts/listed.sh down_latency $(MAKE) check-down-latency || status=1; \
	scripts/listed.sh mutant_proofs $(MAKE) prove-mutants || status=1; \
	scripts/listed.sh check_cases $(MAKE) check-cases || status=1; \
	scripts/listed.sh pulse_width $(MAKE) check-pulse-width check-pulse-width-fault || status=1; \
	release=""; reason="signoff/pending lists open items"; \
	case " $(SIGNOFF_FLAGS) " in *" --record "*) reason="a run that renews the record is no release";; \
	  *) if [ ! -s signoff/pending ]; then release=--release; fi;; esac; \
	echo "sign-off: signoff run $${release:-without --release, $$reason}"; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) $$release $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status

# The README's picture: the routed layout, scaled down to 400 pixels and 16
# colours so that it stays small in the repository
doc/routed.png: $(ROUTE_DIR)/$(TOP).png
	convert $< -resize 400x -colors 16 $@

# Unit benches of the RTL authors, in Verilator and the four-state simulator
.PHONY: unit
unit:
	SIMULATOR="$(SIMULATOR)" tests/unit/combine/run.sh $(BUILD)/unit/combine all
	SIMULATOR="$(SIMULATOR)" tests/unit/clocks/run.sh $(BUILD)/unit/clocks all
	SIMULATOR="$(SIMULATOR)" tests/unit/links/run.sh $(BUILD)/unit/links all
	$(MAKE) -C tests/unit/align check
	FLOW_HOME=$(FLOW_HOME) tests/unit/resets/run.sh $(BUILD)/unit/resets
