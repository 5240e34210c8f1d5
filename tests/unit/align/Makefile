# Unit tests of the alignment scheduler, leaf select, route tables and register port

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/align
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

# The reset synchronizer is built from kit flip-flops, whose models the kit ships
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SEEDS ?= 1 2 3
ALIGN_LEAVES ?= 4 5 6
ALIGN_TESTS := random rate rate_snoop rate_local two_pass barrier mismatch unrouted flush flush_busy

BENCHES := $(BUILD)/route/tb $(BUILD)/leaf_select_6/tb $(BUILD)/leaf_select_4/tb $(BUILD)/reg_port/tb \
           $(foreach leaves,$(ALIGN_LEAVES),$(BUILD)/align_$(leaves)/tb)

.PHONY: all build check clean

all: check

build: $(BENCHES)

$(BUILD)/route/tb: route.f tb_route.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/route --top-module tb_route -F route.f -o tb > $(BUILD)/route.log 2>&1

$(BUILD)/leaf_select_%/tb: leaf_select.f tb_leaf_select.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GLEAVES=$* --Mdir $(BUILD)/leaf_select_$* --top-module tb_leaf_select -F leaf_select.f -o tb > $(BUILD)/leaf_select_$*.log 2>&1

$(BUILD)/reg_port/tb: reg_port.f tb_reg_port.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/reg_port --top-module tb_reg_port $(KIT_CELLS) -F reg_port.f -o tb > $(BUILD)/reg_port.log 2>&1

$(BUILD)/align_%/tb: align.f tb_align.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GLEAVES=$* --Mdir $(BUILD)/align_$* --top-module tb_align -F align.f -o tb > $(BUILD)/align_$*.log 2>&1

# Every run counts, and a run that fails to start or finish fails
check: build
	@passed=0; failed=0; \
	run() { if "$$@" > $(BUILD)/last.log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$*"; tail -5 $(BUILD)/last.log; fi; }; \
	for seed in $(SEEDS); do \
	  run $(BUILD)/route/tb +seed=$$seed +cycles=20000; \
	  run $(BUILD)/reg_port/tb +seed=$$seed; \
	  for leaves in $(ALIGN_LEAVES); do \
	    for test in $(ALIGN_TESTS); do run $(BUILD)/align_$$leaves/tb +test=$$test +seed=$$seed; done; \
	  done; \
	done; \
	run $(BUILD)/reg_port/tb +seed=1 +slow_tree; \
	run $(BUILD)/leaf_select_6/tb; \
	run $(BUILD)/leaf_select_4/tb; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
