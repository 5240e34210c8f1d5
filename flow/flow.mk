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

$(PLACE_DIR)/place_detail.def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt: $(PLACE_DIR)/place_detail.odb ;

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
	for rule in outline orientation keep-out pins chains; do \
	  grep -q "^FAIL $$rule" $(PLACE_DIR)/fault/check.log \
	    || { echo "check_floorplan missed the planted $$rule fault" >&2; exit 1; }; \
	done

# Layout picture
$(PLACE_DIR)/place_detail.png: $(PLACE_DIR)/place_detail.odb flow/picture.tcl
	PLACE_DIR=$(PLACE_DIR) USE_SLVT=$(USE_SLVT) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log >&2; exit 1; }

# Clock trees, routing and the hand-off files

ROUTE_DIR := $(BUILD)/route
ROUTE_THREADS ?= $(THREADS)
ROUTE_STAGES := cts repair_post_cts route_global route_detail fill eco
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram7_64x28.lef

.PHONY: cts route eco final gds check-clock-tree check-clock-tree-fault

cts: $(ROUTE_DIR)/repair_post_cts.odb
route: $(ROUTE_DIR)/fill.odb
eco: $(ROUTE_DIR)/eco.odb
final: $(ROUTE_DIR)/$(TOP).odb
gds: $(ROUTE_DIR)/$(TOP).gds

define run_route_stage
	SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FLOW_SDC) PLACE_DIR=$(PLACE_DIR) ROUTE_DIR=$(ROUTE_DIR) \
	FLOW_HOOKS=$(FLOW_HOOKS) USE_SLVT=$(USE_SLVT) ROUTE_THREADS=$(ROUTE_THREADS) \
	$(PNR) flow/$(1).tcl > $(ROUTE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/$(1).log >&2; exit 1; }
endef

# Each stage reads the database of the one before, the tree that of placement
$(ROUTE_DIR)/cts.sha256: $(PLACE_DIR)/place_detail.odb FORCE
	$(call stamp,flow/cts.tcl $(FLOW_COMMON) $(PLACE_DIR)/place_detail.odb,slvt=$(USE_SLVT) $(PNR_VERSION))

define route_stage_rules
$(ROUTE_DIR)/$(2).sha256: $(ROUTE_DIR)/$(1).odb FORCE
	$$(call stamp,flow/$(2).tcl $(FLOW_COMMON) $(ROUTE_DIR)/$(1).odb,slvt=$(USE_SLVT) threads=$(ROUTE_THREADS) $(PNR_VERSION))
endef
$(eval $(call route_stage_rules,cts,repair_post_cts))
$(eval $(call route_stage_rules,repair_post_cts,route_global))
$(eval $(call route_stage_rules,route_global,route_detail))
$(eval $(call route_stage_rules,route_detail,fill))
$(eval $(call route_stage_rules,fill,eco))
$(eval $(call route_stage_rules,eco,final))

$(foreach stage,$(ROUTE_STAGES),$(eval $(ROUTE_DIR)/$(stage).odb: $(ROUTE_DIR)/$(stage).sha256))
$(ROUTE_DIR)/%.odb:
	rm -f $@
	$(call run_route_stage,$*)

# The ECO reads the parasitics that detailed routing extracted
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/route_detail.odb

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/final.sha256
	rm -f $@
	$(call run_route_stage,final)

# Files that a stage writes beside its database get an empty recipe. Without
# one, make keeps their old dates and leaves the GDS and checks stale.
$(ROUTE_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).v $(ROUTE_DIR)/$(TOP).spef: $(ROUTE_DIR)/$(TOP).odb ;

# The routed layout picture
$(ROUTE_DIR)/$(TOP).png: $(ROUTE_DIR)/$(TOP).def flow/picture.tcl
	PLACE_DIR=$(PLACE_DIR) PICTURE_DEF=$(ROUTE_DIR)/$(TOP).def PICTURE_FILE=$@ USE_SLVT=$(USE_SLVT) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/picture.log >&2; exit 1; }

# GDS from the final DEF and the kit's cell layouts. The macros have no
# layout in the kit and stay empty cells.
$(ROUTE_DIR)/$(TOP).gds: $(ROUTE_DIR)/$(TOP).def scripts/merge_gds.py
	rm -f $@
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --top $(TOP) --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --output $@ > $(ROUTE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/gds.log >&2; exit 1; }

# Insertion delay and skew of each tree in every mode and corner
CLOCK_TREE_CHECK := ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) CHECK_OPENROAD="$(OPENROAD)"

$(ROUTE_DIR)/check_clock_tree.pass: $(ROUTE_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).spef scripts/check_clock_tree.tcl \
    flow/settings.tcl $(CONSTRAINT_FILES)
	rm -f $@
	$(CLOCK_TREE_CHECK) $(OPENROAD) scripts/check_clock_tree.tcl > $(ROUTE_DIR)/check_clock_tree.log 2>&1 \
	  || { grep -E '^(FAIL|CHECK)' $(ROUTE_DIR)/check_clock_tree.log >&2; exit 1; }
	grep -E '^CHECK' $(ROUTE_DIR)/check_clock_tree.log > $@

check-clock-tree: $(ROUTE_DIR)/check_clock_tree.pass

# The check must fail once its limits are tighter than the layout
check-clock-tree-fault: $(ROUTE_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).spef
	if $(CLOCK_TREE_CHECK) CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=5 \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $(ROUTE_DIR)/check_clock_tree_fault.log 2>&1; then \
	  echo "check_clock_tree passed limits of 100 and 5 ps" >&2; exit 1; fi
	grep -q '^FAIL .*insertion' $(ROUTE_DIR)/check_clock_tree_fault.log
	grep -q '^FAIL .*skew' $(ROUTE_DIR)/check_clock_tree_fault.log
	grep -q '^CHECK clock_tree FAIL' $(ROUTE_DIR)/check_clock_tree_fault.log

# Spread of scan_en against the capture window, and its fault case with a
# window shorter than the layout's spread
.PHONY: check-scan-enable check-scan-enable-fault
SCAN_ENABLE_INPUTS := $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef flow/report_scan_enable.tcl flow/settings.tcl

$(ROUTE_DIR)/scan_enable.pass: $(SCAN_ENABLE_INPUTS) constraints/derates.tcl constraints/boundary.tcl
	rm -f $@
	ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) $(PNR) flow/report_scan_enable.tcl > $(ROUTE_DIR)/scan_enable.log 2>&1 \
	  || { grep -E '^(FAIL|Error|scan enable)' $(ROUTE_DIR)/scan_enable.log >&2; exit 1; }
	grep -E '^(PASS|scan enable)' $(ROUTE_DIR)/scan_enable.log > $@

check-scan-enable: $(ROUTE_DIR)/scan_enable.pass

check-scan-enable-fault: $(SCAN_ENABLE_INPUTS)
	if ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) SCAN_ENABLE_BUDGET=100 SCAN_ENABLE_REPORT=$(ROUTE_DIR)/scan_enable_fault.rpt \
	  $(PNR) flow/report_scan_enable.tcl > $(ROUTE_DIR)/scan_enable_fault.log 2>&1; then \
	  echo "report_scan_enable passed a window of 100 ps" >&2; exit 1; fi
	grep -q '^FAIL scan_en' $(ROUTE_DIR)/scan_enable_fault.log

# Narrowest clock phases at the controller outputs in every mode and corner,
# and its fault case, in which controller B's test-clock OR is the weakest
# NOR of the kit and drives 5 fF more wire
.PHONY: check-pulse-width check-pulse-width-fault
PULSE_WIDTH_INPUTS := $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef flow/report_pulse_width.tcl flow/settings.tcl $(CONSTRAINT_FILES)
PULSE_WIDTH_CHECK := ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) PULSE_WIDTH_TIMER="$(PNR)"

$(ROUTE_DIR)/pulse_width.pass: $(PULSE_WIDTH_INPUTS)
	rm -f $@
	$(PULSE_WIDTH_CHECK) $(PNR) flow/report_pulse_width.tcl > $(ROUTE_DIR)/pulse_width.log 2>&1 \
	  || { grep -E '^(FAIL|CHECK|Error)' $(ROUTE_DIR)/pulse_width.log >&2; exit 1; }
	grep -E '^CHECK pulse_width PASS' $(ROUTE_DIR)/pulse_width.log > $@

check-pulse-width: $(ROUTE_DIR)/pulse_width.pass

# Controller B's OR of the test clocks as its weakest cell, with 40 fF more
# load, narrows the low phase at the stream root below 45% at capture SS
check-pulse-width-fault: $(PULSE_WIDTH_INPUTS)
	if $(PULSE_WIDTH_CHECK) PULSE_WIDTH_FAULT="u_occ_noc 1 NOR2xp33_ASAP7_75t_R 40" \
	  PULSE_WIDTH_REPORT=$(ROUTE_DIR)/pulse_width_fault.rpt \
	  $(PNR) flow/report_pulse_width.tcl > $(ROUTE_DIR)/pulse_width_fault.log 2>&1; then \
	  echo "report_pulse_width passed a weak, loaded OR in controller B" >&2; exit 1; fi
	grep -q '^FAIL capture slow u_occ_noc: the low phase' $(ROUTE_DIR)/pulse_width_fault.log
	grep -q '^CHECK pulse_width FAIL' $(ROUTE_DIR)/pulse_width_fault.log

# Worst slack of the paths that the memory macros launch or capture, per mode
# and corner, one session each; the integration notes quote its table
.PHONY: report-macro-slack
MACRO_SLACK_INPUTS := $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).spef flow/report_macro_slack.tcl flow/settings.tcl $(CONSTRAINT_FILES)

$(ROUTE_DIR)/macro_slack.rpt: $(MACRO_SLACK_INPUTS)
	rm -f $@
	ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) MACRO_SLACK_TIMER="$(PNR)" \
	  $(PNR) flow/report_macro_slack.tcl > $(ROUTE_DIR)/macro_slack.log 2>&1 \
	  || { grep -E '^(FAIL|REPORT|Error)' $(ROUTE_DIR)/macro_slack.log >&2; rm -f $@; exit 1; }

report-macro-slack: $(ROUTE_DIR)/macro_slack.rpt

# Its fault case: a pattern that names no macro must fail every mode and corner
.PHONY: report-macro-slack-fault
report-macro-slack-fault: $(MACRO_SLACK_INPUTS)
	if ROUTE_DIR=$(ROUTE_DIR) USE_SLVT=$(USE_SLVT) MACRO_SLACK_TIMER="$(PNR)" MACRO_SLACK_CELLS=no_such_macro \
	  MACRO_SLACK_REPORT=$(ROUTE_DIR)/macro_slack_fault.rpt \
	  $(PNR) flow/report_macro_slack.tcl > $(ROUTE_DIR)/macro_slack_fault.log 2>&1; then \
	  echo "report_macro_slack passed with no macro" >&2; exit 1; fi
	test `grep -c '^FAIL .*: no path of kind' $(ROUTE_DIR)/macro_slack_fault.log` -eq 24
	grep -q '^REPORT macro_slack FAIL' $(ROUTE_DIR)/macro_slack_fault.log
