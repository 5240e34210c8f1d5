# Hand-off views of the routed block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift capture
MODEL_SDC := constraints/model.sdc
HANDOFF_COMMON := flow/settings.tcl $(CONSTRAINT_FILES) $(PNR_TOOL_FILES)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff check-handoff check-handoff-fault check-handoff-readback-fault handoff-trial occ-netlist

handoff: $(ROUTE_DIR)/$(TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_DIR)/check.pass $(HANDOFF_DIR)/readback.pass \
  $(HANDOFF_DIR)/occ_netlist.pass

# One session at a time, because the abstract's session alone takes 8 GB
.NOTPARALLEL: handoff

define run_handoff
	HANDOFF_DIR=$(HANDOFF_DIR) ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) MODEL_SDC=$(MODEL_SDC) $(2) \
	$(PNR) flow/$(1).tcl > $(HANDOFF_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(3).log >&2; exit 1; }
endef

# Layout and netlist as routed
# The final stage writes the netlist without taps and fillers.
$(HANDOFF_DIR)/$(TOP).gds: $(ROUTE_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(ROUTE_DIR)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

# Abstract and pin list
$(HANDOFF_DIR)/abstract.sha256: $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef FORCE
	$(call stamp,flow/handoff_abstract.tcl $(HANDOFF_COMMON) $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef, \
	  slvt=$(USE_SLVT) $(PNR_VERSION))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/abstract.sha256
	rm -f $@
	$(call run_handoff,handoff_abstract,,abstract)

$(HANDOFF_DIR)/$(TOP).pins.rpt: $(HANDOFF_DIR)/$(TOP).lef ;

# Constraints, one session a mode
define mode_rules
$(HANDOFF_DIR)/sdc_$(1).sha256: $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef FORCE
	$$(call stamp,flow/handoff_sdc.tcl $(HANDOFF_COMMON) $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef, \
	  mode=$(1) slvt=$(USE_SLVT) $(PNR_VERSION))

$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(HANDOFF_DIR)/sdc_$(1).sha256
	rm -f $$@
	$$(call run_handoff,handoff_sdc,HANDOFF_MODE=$(1),sdc_$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_rules,$(mode))))

# Timing model and parasitics, one session a corner
define corner_rules
$(HANDOFF_DIR)/$(1).sha256: $(ROUTE_DIR)/$(TOP).odb FORCE
	$$(call stamp,$(sort flow/handoff.tcl $(MODEL_SDC) $(HANDOFF_COMMON)) $(ROUTE_DIR)/$(TOP).odb, \
	  corner=$(1) slvt=$(USE_SLVT) $(PNR_VERSION))

$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_DIR)/$(1).sha256
	rm -f $$@
	$$(call run_handoff,handoff,HANDOFF_CORNER=$(1),$(1))

$(HANDOFF_DIR)/$(TOP)_$(1).spef $(HANDOFF_DIR)/$(TOP)_$(1).figures: $(HANDOFF_DIR)/$(TOP)_$(1).lib ;
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_rules,$(corner))))

# Each view read back and timed against the routed block
HANDOFF_CHECK_INPUTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).figures)

$(HANDOFF_DIR)/check.pass: $(HANDOFF_CHECK_INPUTS) flow/handoff_check.tcl
	rm -f $@
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	$(PNR) flow/handoff_check.tcl > $(HANDOFF_DIR)/check.log 2>&1 \
	  || { grep -E '^(FAIL|CHECK)' $(HANDOFF_DIR)/check.log >&2; exit 1; }
	grep -E '^(PASS|FAIL|CHECK)' $(HANDOFF_DIR)/check.log > $@

check-handoff: $(HANDOFF_DIR)/check.pass $(HANDOFF_DIR)/readback.pass

# The check must fail when the slow and fast views are swapped
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/fault

check-handoff-fault: $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib \
    $(HANDOFF_DIR)/$(TOP)_slow.figures $(HANDOFF_DIR)/$(TOP)_fast.figures
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)
	cp $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_FAULT_DIR)/$(TOP)_slow.lib
	cp $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_FAULT_DIR)/$(TOP)_fast.lib
	cp $(HANDOFF_DIR)/$(TOP)_slow.figures $(HANDOFF_DIR)/$(TOP)_fast.figures $(HANDOFF_FAULT_DIR)
	if HANDOFF_DIR=$(HANDOFF_FAULT_DIR) HANDOFF_CORNERS="slow fast" \
	  $(PNR) flow/handoff_check.tcl > $(HANDOFF_FAULT_DIR)/check.log 2>&1; then \
	  echo "handoff_check passed swapped slow and fast views" >&2; exit 1; fi
	grep -q '^FAIL slow output_max_ps' $(HANDOFF_FAULT_DIR)/check.log
	grep -q '^FAIL fast clock-to-output' $(HANDOFF_FAULT_DIR)/check.log
	grep -q '^CHECK handoff FAIL' $(HANDOFF_FAULT_DIR)/check.log

# Clock controllers' testbench on the routed netlist: four runs from an
# unknown start, one from a random start of every register, and a run with
# scan_en lowered while scan_clk is high, which must fail
OCC_NETLIST ?= $(ROUTE_DIR)/$(TOP).v
OCC_NETLIST_INPUTS := tb/occ_tb.sv scripts/occ_netlist.py scripts/check_scan_shift.py $(wildcard macros/*.sv) $(SIM_TOOL_FILES)

define run_occ_netlist
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/occ_netlist.pass
	$(CHECK_ENV) SIM_RANDOM_START="$(SIM_RANDOM_START)" python3 scripts/occ_netlist.py $(OCC_NETLIST) \
	  --out $(HANDOFF_DIR)/occ_netlist > $(HANDOFF_DIR)/occ_netlist.log 2>&1 \
	  || { grep -E '^(PROBE|RUN|ERROR|CHECK)' $(HANDOFF_DIR)/occ_netlist.log >&2; exit 1; }
	grep -E '^(PROBE|RUN|CHECK)' $(HANDOFF_DIR)/occ_netlist.log | tee $(HANDOFF_DIR)/occ_netlist.pass
endef

occ-netlist: $(OCC_NETLIST)
	$(run_occ_netlist)

$(HANDOFF_DIR)/occ_netlist.pass: $(OCC_NETLIST) $(OCC_NETLIST_INPUTS)
	$(run_occ_netlist)

# Each mode's constraints read back into the routed block with one corner's
# parasitics, a session for each mode and corner, and timed against the
# flow's own constraints in the same session
READBACK_DIR := $(HANDOFF_DIR)/readback
READBACK_CORNERS := slow fast
READBACK_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS),$(mode)_$(corner)))
READBACK_INPUTS := flow/handoff_readback.tcl $(HANDOFF_COMMON) $(ROUTE_DIR)/$(TOP).odb \
  $(addprefix $(HANDOFF_DIR)/$(TOP)_,$(addsuffix .sdc,$(HANDOFF_MODES)) $(addsuffix .spef,$(READBACK_CORNERS)))

# $(call read_back,MODE,CORNER,SDC,FOLDER) runs one session into
# FOLDER/MODE_CORNER.log and adds its PASS, FAIL, INFO and CHECK lines to
# FOLDER/summary.txt. A session that stops without its verdict line adds a
# FAIL line of its own.
define read_back
HANDOFF_DIR=$(HANDOFF_DIR) ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) \
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) READBACK_DIR=$(4) \
  $(PNR) flow/handoff_readback.tcl > $(4)/$(1)_$(2).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO|CHECK)' $(4)/$(1)_$(2).log >> $(4)/summary.txt; \
  grep -qE "^CHECK readback $(1) $(2) (PASS|FAIL)" $(4)/$(1)_$(2).log \
    || echo "FAIL $(1) $(2) session ended with status $$status and no verdict" >> $(4)/summary.txt
endef

# Every session runs even after one fails, and the verdict counts them all
$(HANDOFF_DIR)/readback.pass: $(READBACK_INPUTS)
	rm -rf $@ $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	touch $(READBACK_DIR)/summary.txt
	for session in $(READBACK_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call read_back,$${mode},$${corner},$(HANDOFF_DIR)/$(TOP)_$${mode}.sdc,$(READBACK_DIR)); \
	done
	faults=$$(grep -c '^FAIL' $(READBACK_DIR)/summary.txt); \
	passed=$$(grep -c '^CHECK readback .* PASS' $(READBACK_DIR)/summary.txt); \
	if [ $$faults -eq 0 ] && [ $$passed -eq $(words $(READBACK_SESSIONS)) ]; then \
	  echo "CHECK handoff_readback PASS, $$passed of $(words $(READBACK_SESSIONS)) sessions" | tee -a $(READBACK_DIR)/summary.txt; \
	  cp $(READBACK_DIR)/summary.txt $@; \
	else \
	  echo "CHECK handoff_readback FAIL, $$faults faults, $$passed of $(words $(READBACK_SESSIONS)) sessions passed" >> $(READBACK_DIR)/summary.txt; \
	  grep -E '^(FAIL|CHECK)' $(READBACK_DIR)/summary.txt >&2; exit 1; \
	fi

# The read-back must fail on two faulty copies of the functional constraints:
# one whose link reference register is renamed, as a later layout can rename
# it, and one whose link budgets are tied to the stream reference register,
# which is on another clock's tree. It must also fail on a copy of the shift
# constraints that leaves the tree and stream domains unclocked.
READBACK_FAULT_DIR := $(HANDOFF_DIR)/readback_fault

check-handoff-readback-fault: $(READBACK_INPUTS) tests/cases/handoff_sdc_faults.tcl tests/cases/handoff_sdc_unclocked.tcl
	rm -rf $(READBACK_FAULT_DIR)
	mkdir -p $(READBACK_FAULT_DIR)/renamed $(READBACK_FAULT_DIR)/moved $(READBACK_FAULT_DIR)/unclocked
	tclsh tests/cases/handoff_sdc_faults.tcl $(HANDOFF_DIR)/$(TOP)_func.sdc $(READBACK_FAULT_DIR)
	tclsh tests/cases/handoff_sdc_unclocked.tcl $(HANDOFF_DIR)/$(TOP)_shift.sdc $(READBACK_FAULT_DIR)/unclocked.sdc
	$(call read_back,func,slow,$(READBACK_FAULT_DIR)/renamed.sdc,$(READBACK_FAULT_DIR)/renamed)
	$(call read_back,func,slow,$(READBACK_FAULT_DIR)/moved.sdc,$(READBACK_FAULT_DIR)/moved)
	$(call read_back,shift,fast,$(READBACK_FAULT_DIR)/unclocked.sdc,$(READBACK_FAULT_DIR)/unclocked)
	grep -h -E '^(FAIL|CHECK)' $(READBACK_FAULT_DIR)/renamed/summary.txt $(READBACK_FAULT_DIR)/moved/summary.txt \
	  $(READBACK_FAULT_DIR)/unclocked/summary.txt
	grep -q "^FAIL func slow hand-off constraints: .*pin '.*_renamed/CLK' not found" $(READBACK_FAULT_DIR)/renamed/summary.txt
	grep -q '^CHECK readback func slow FAIL' $(READBACK_FAULT_DIR)/renamed/summary.txt
	grep -q '^PASS func slow hand-off constraints .* read with 0 warnings or errors' $(READBACK_FAULT_DIR)/moved/summary.txt
	grep -q '^FAIL func slow clk_tree reference register .* not reached by clk_tree' $(READBACK_FAULT_DIR)/moved/summary.txt
	grep -q '^CHECK readback func slow FAIL' $(READBACK_FAULT_DIR)/moved/summary.txt
	grep -q '^PASS shift fast reference constraints: 0 of [0-9]* register clock pins reached by no clock' $(READBACK_FAULT_DIR)/unclocked/summary.txt
	grep -q '^FAIL shift fast handoff constraints: [1-9][0-9]* of [0-9]* register clock pins reached by no clock' $(READBACK_FAULT_DIR)/unclocked/summary.txt
	grep -q '^CHECK readback shift fast FAIL' $(READBACK_FAULT_DIR)/unclocked/summary.txt
	@echo "check-handoff-readback-fault: the read-back failed on all three faulty copies"

# A small top built from the views alone, as chip integration would first
# try them, at the slow corner and then at the fast one in a session of its
# own
TRIAL_DIR := $(HANDOFF_DIR)/trial
TRIAL_CORNERS := slow fast

handoff-trial: $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(TRIAL_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
    flow/handoff_trial.tcl flow/settings.tcl
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	for corner in $(TRIAL_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) TRIAL_DIR=$(TRIAL_DIR) TRIAL_CORNER=$$corner USE_SLVT=$(USE_SLVT) \
	  $(PNR) flow/handoff_trial.tcl > $(TRIAL_DIR)/$$corner.log 2>&1 \
	    || { grep -E '^(FAIL|CHECK)|rror' $(TRIAL_DIR)/$$corner.log >&2; exit 1; }; \
	  grep -E '^(PASS|FAIL|FIGURE|CHECK)' $(TRIAL_DIR)/$$corner.log; \
	done
