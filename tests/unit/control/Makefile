ROOT := $(abspath ../../..)
HERE := $(ROOT)/tests/unit/control
BUILD ?= $(ROOT)/build/unit/control
RTL := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models/asap7_cells.v $(ROOT)/tb/models/fakeram7_256x32.v
CASES ?= $(ROOT)/tests/cases/workload.hex
VERILATOR := verilator --binary --timing -Wno-fatal -j 2
SEEDS := 1 2 3

# Each run must print TEST PASS, and a missing file, tool or line fails it.
PASS = grep -q '^TEST PASS'

.PHONY: all skid bridge read_issue smoke

all: skid bridge read_issue smoke

skid:
	$(VERILATOR) --top-module skid_buffer_tb -Mdir $(BUILD)/skid $(HERE)/skid_buffer_tb.sv \
	  $(RTL)/mgu_skid_buffer.v $(RTL)/mgu_clock_gate.v $(MODELS) > $(BUILD)/skid.build.log 2>&1 || (tail -20 $(BUILD)/skid.build.log; false)
	for seed in $(SEEDS); do \
	  $(BUILD)/skid/Vskid_buffer_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/skid.$$seed.log 2>&1; \
	  cat $(BUILD)/skid.$$seed.log | head -3; $(PASS) $(BUILD)/skid.$$seed.log || exit 1; \
	done

bridge:
	$(VERILATOR) --top-module apb_bridge_tb -Mdir $(BUILD)/bridge $(HERE)/apb_bridge_tb.sv \
	  $(RTL)/mgu_apb_bridge.v $(RTL)/mgu_registers.v $(RTL)/mgu_sync.v $(RTL)/mgu_reset_sync.v $(RTL)/mgu_clock_gate.v \
	  $(MODELS) > $(BUILD)/bridge.build.log 2>&1 || (tail -20 $(BUILD)/bridge.build.log; false)
	for seed in $(SEEDS); do \
	  $(BUILD)/bridge/Vapb_bridge_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/bridge.$$seed.log 2>&1; \
	  cat $(BUILD)/bridge.$$seed.log | head -3; $(PASS) $(BUILD)/bridge.$$seed.log || exit 1; \
	done

read_issue:
	mkdir -p $(BUILD)
	python3 $(HERE)/read_order.py $(BUILD)/read_order.hex
	$(VERILATOR) --top-module read_issue_tb -Mdir $(BUILD)/read_issue $(HERE)/read_issue_tb.sv \
	  $(RTL)/mgu_read_issue.v > $(BUILD)/read_issue.build.log 2>&1 || (tail -20 $(BUILD)/read_issue.build.log; false)
	for seed in $(SEEDS); do \
	  $(BUILD)/read_issue/Vread_issue_tb +order=$(BUILD)/read_order.hex +verilator+seed+$$seed > $(BUILD)/read_issue.$$seed.log 2>&1; \
	  cat $(BUILD)/read_issue.$$seed.log | head -6; $(PASS) $(BUILD)/read_issue.$$seed.log || exit 1; \
	done

smoke:
	test -f $(CASES)
	$(VERILATOR) --top-module top_smoke_tb -Mdir $(BUILD)/smoke $(HERE)/top_smoke_tb.sv \
	  $(wildcard $(RTL)/*.v) $(MODELS) > $(BUILD)/smoke.build.log 2>&1 || (tail -20 $(BUILD)/smoke.build.log; false)
	$(BUILD)/smoke/Vtop_smoke_tb +cases=$(CASES) > $(BUILD)/smoke.log 2>&1; head -12 $(BUILD)/smoke.log; $(PASS) $(BUILD)/smoke.log
	$(BUILD)/smoke/Vtop_smoke_tb +cases=$(CASES) +back_to_back +random_ready > $(BUILD)/smoke_back_to_back.log 2>&1; \
	  head -4 $(BUILD)/smoke_back_to_back.log; $(PASS) $(BUILD)/smoke_back_to_back.log
