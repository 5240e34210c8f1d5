# Hand-off views of the routed block

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift capture
MODEL_SDC := constraints/model.sdc
HANDOFF_COMMON := flow/settings.tcl $(CONSTRAINT_FILES) $(PNR_TOOL_FILES)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff check-handoff check-handoff-fault occ-netlist

handoff: $(ROUTE_DIR)/$(TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_DIR)/check.pass $(HANDOFF_DIR)/occ_netlist.pass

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

# Abstract, pin list and the modes' constraints, in one session
$(HANDOFF_DIR)/abstract.sha256: $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef FORCE
	$(call stamp,flow/handoff_abstract.tcl $(HANDOFF_COMMON) $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef, \
	  slvt=$(USE_SLVT) $(PNR_VERSION))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/abstract.sha256
	rm -f $@
	$(call run_handoff,handoff_abstract,,abstract)

$(HANDOFF_DIR)/$(TOP).pins.rpt $(addprefix $(HANDOFF_DIR)/$(TOP)_,$(addsuffix .sdc,$(HANDOFF_MODES))): $(HANDOFF_DIR)/$(TOP).lef ;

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

check-handoff: $(HANDOFF_DIR)/check.pass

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
