ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane
VERILATOR ?= verilator
PYTHON ?= python3
JOBS ?= 2

RTL := $(ROOT)/rtl/mgu_clock_gate.v $(ROOT)/tb/models/asap7_cells.v $(ROOT)/rtl/mgu_fmul.v $(ROOT)/rtl/mgu_fadd.v
LANE_RTL := $(RTL) $(ROOT)/rtl/mgu_filter_lane.v
VFLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique

.PHONY: test fmul_weight fmul_float fadd lane vectors clean

test: fmul_weight fmul_float fadd lane

vectors: $(BUILD)/vectors/lane.hex

$(BUILD)/vectors/lane.hex: gen_vectors.py $(ROOT)/model/mgu_model.py
	$(PYTHON) gen_vectors.py $(BUILD)/vectors

$(BUILD)/fmul_weight/Vtb_fmul: tb_fmul.sv $(RTL)
	mkdir -p $(BUILD)/fmul_weight
	$(VERILATOR) $(VFLAGS) --top-module tb_fmul -GWEIGHT_OPERAND=1 -Mdir $(BUILD)/fmul_weight tb_fmul.sv $(RTL)

$(BUILD)/fmul_float/Vtb_fmul: tb_fmul.sv $(RTL)
	mkdir -p $(BUILD)/fmul_float
	$(VERILATOR) $(VFLAGS) --top-module tb_fmul -GWEIGHT_OPERAND=0 -Mdir $(BUILD)/fmul_float tb_fmul.sv $(RTL)

$(BUILD)/fadd/Vtb_fadd: tb_fadd.sv $(RTL)
	mkdir -p $(BUILD)/fadd
	$(VERILATOR) $(VFLAGS) --top-module tb_fadd -Mdir $(BUILD)/fadd tb_fadd.sv $(RTL)

$(BUILD)/lane/Vtb_filter_lane: tb_filter_lane.sv $(LANE_RTL)
	mkdir -p $(BUILD)/lane
	$(VERILATOR) $(VFLAGS) --top-module tb_filter_lane -Mdir $(BUILD)/lane tb_filter_lane.sv $(LANE_RTL)

# Each run must print its PASS line; a crash, a missing file or a time-out fails.
fmul_weight: $(BUILD)/fmul_weight/Vtb_fmul vectors
	$< +vectors=$(BUILD)/vectors/fmul_weight.hex +verilator+seed+1 > $(BUILD)/fmul_weight.log 2>&1 || (cat $(BUILD)/fmul_weight.log; false)
	grep "^PASS" $(BUILD)/fmul_weight.log

fmul_float: $(BUILD)/fmul_float/Vtb_fmul vectors
	$< +vectors=$(BUILD)/vectors/fmul_float.hex +verilator+seed+2 > $(BUILD)/fmul_float.log 2>&1 || (cat $(BUILD)/fmul_float.log; false)
	grep "^PASS" $(BUILD)/fmul_float.log

fadd: $(BUILD)/fadd/Vtb_fadd vectors
	$< +vectors=$(BUILD)/vectors/fadd.hex +verilator+seed+3 > $(BUILD)/fadd.log 2>&1 || (cat $(BUILD)/fadd.log; false)
	grep "^PASS" $(BUILD)/fadd.log

lane: $(BUILD)/lane/Vtb_filter_lane vectors
	$< +vectors=$(BUILD)/vectors/lane.hex +verilator+seed+4 > $(BUILD)/lane.log 2>&1 || (cat $(BUILD)/lane.log; false)
	grep "^PASS" $(BUILD)/lane.log

clean:
	rm -rf $(BUILD)
