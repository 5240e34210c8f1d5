# Layout from the synthesized netlist through the first legal placement

PLACE_DIR := $(BUILD)/place
FLOW_SDC := constraints/func.sdc
FLOW_HOOKS ?= tools/hooks
OPENROAD ?= openroad -no_init -threads $(THREADS) -exit

FLOW_STAGES := floorplan macros pins pdn scan_swap place_global scan_stitch place_detail
FLOW_COMMON := flow/settings.tcl $(CONSTRAINT_FILES) $(PNR_TOOL_FILES) $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: floorplan place check-floorplan check-floorplan-fault picture

floorplan: $(PLACE_DIR)/pdn.odb
place: $(PLACE_DIR)/place_detail.odb $(PLACE_DIR)/check_floorplan.pass
picture: $(PLACE_DIR)/place_detail.png

define run_stage
	SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FLOW_SDC) PLACE_DIR=$(PLACE_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
	USE_SLVT=$(USE_SLVT) $(PNR) flow/$(1).tcl > $(PLACE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/$(1).log >&2; exit 1; }
endef

# Each stage reads the database of the one before
$(PLACE_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST),slvt=$(USE_SLVT) $(PNR_VERSION))

define stage_rules
$(PLACE_DIR)/$(2).sha256: $(PLACE_DIR)/$(1).odb FORCE
	$$(call stamp,flow/$(2).tcl $(FLOW_COMMON) $(PLACE_DIR)/$(1).odb,slvt=$(USE_SLVT) $(PNR_VERSION))
endef
$(eval $(call stage_rules,floorplan,macros))
$(eval $(call stage_rules,macros,pins))
$(eval $(call stage_rules,pins,pdn))
$(eval $(call stage_rules,pdn,scan_swap))
$(eval $(call stage_rules,scan_swap,place_global))
$(eval $(call stage_rules,place_global,scan_stitch))
$(eval $(call stage_rules,scan_stitch,place_detail))

$(foreach stage,$(FLOW_STAGES),$(eval $(PLACE_DIR)/$(stage).odb: $(PLACE_DIR)/$(stage).sha256))
$(PLACE_DIR)/%.odb:
	rm -f $@
	$(call run_stage,$*)

$(PLACE_DIR)/place_detail.def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/place_detail.odb

# Floorplan and scan rules on the placed design
$(PLACE_DIR)/check_floorplan.pass: $(PLACE_DIR)/place_detail.odb scripts/check_floorplan.tcl flow/settings.tcl
	rm -f $@
	SYNTH_NETLIST=$(SYNTH_NETLIST) PLACE_DIR=$(PLACE_DIR) USE_SLVT=$(USE_SLVT) \
	$(OPENROAD) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Floorplan check)' $(PLACE_DIR)/check_floorplan.log >&2; exit 1; }
	grep -E '^(PASS|FAIL)' $(PLACE_DIR)/check_floorplan.log > $@

check-floorplan: $(PLACE_DIR)/check_floorplan.pass

# The check must fail on a placement with planted faults
check-floorplan-fault: $(PLACE_DIR)/place_detail.odb
	mkdir -p $(PLACE_DIR)/fault
	SYNTH_NETLIST=$(SYNTH_NETLIST) PLACE_DIR=$(PLACE_DIR) USE_SLVT=$(USE_SLVT) FAULT_DIR=$(PLACE_DIR)/fault \
	$(OPENROAD) tests/cases/floorplan_faults.tcl > $(PLACE_DIR)/fault/plant.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/fault/plant.log >&2; exit 1; }
	if SYNTH_NETLIST=$(SYNTH_NETLIST) PLACE_DIR=$(PLACE_DIR) USE_SLVT=$(USE_SLVT) CHECK_DEF=$(PLACE_DIR)/fault/faults.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(PLACE_DIR)/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a placement with planted faults" >&2; exit 1; fi
	for rule in orientation keep-out pins chains; do \
	  grep -q "^FAIL $$rule" $(PLACE_DIR)/fault/check.log \
	    || { echo "check_floorplan missed the planted $$rule fault" >&2; exit 1; }; \
	done

# Layout picture
$(PLACE_DIR)/place_detail.png: $(PLACE_DIR)/place_detail.odb flow/picture.tcl
	PLACE_DIR=$(PLACE_DIR) USE_SLVT=$(USE_SLVT) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log >&2; exit 1; }
