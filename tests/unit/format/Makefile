REPOSITORY := $(abspath ../../..)
RTL := $(REPOSITORY)/rtl
BUILD ?= $(REPOSITORY)/build/unit/format
PYTHON ?= python3
VERILATOR ?= verilator
JOBS ?= 2

CELL_MODEL := $(REPOSITORY)/tb/models/asap7_cells.v
DECODE_SOURCES := $(RTL)/mgu_decode.v $(RTL)/mgu_clock_gate.v $(RTL)/mgu_srgb_decode_table.v
ENCODE_SOURCES := $(RTL)/mgu_encode.v $(RTL)/mgu_clock_gate.v $(RTL)/mgu_srgb_encode_table.v
RENORM_SOURCES := $(RTL)/mgu_renorm.v $(RTL)/mgu_fmul.v $(RTL)/mgu_fadd.v $(RTL)/mgu_clock_gate.v $(RTL)/mgu_rsqrt_table.v

SIMULATE := $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-LATCH -j $(JOBS)
LINT := $(VERILATOR) --lint-only -Wall lint.vlt

.PHONY: all lint simulate timing clean

all: lint simulate

# LINT

lint:
	$(LINT) --top-module mgu_decode $(DECODE_SOURCES) $(CELL_MODEL)
	$(LINT) --top-module mgu_encode $(ENCODE_SOURCES) $(CELL_MODEL)
	$(LINT) --top-module mgu_renorm $(RENORM_SOURCES) $(CELL_MODEL)

# SIMULATION

$(BUILD)/vectors/decode.hex $(BUILD)/vectors/encode.hex $(BUILD)/vectors/renorm.hex &: gen_vectors.py $(REPOSITORY)/model/mgu_model.py
	$(PYTHON) gen_vectors.py --output-dir $(BUILD)/vectors

$(BUILD)/decode/Vmgu_decode_tb: mgu_decode_tb.sv $(DECODE_SOURCES) $(CELL_MODEL)
	mkdir -p $(BUILD)
	$(SIMULATE) --top-module mgu_decode_tb -Mdir $(BUILD)/decode $^

$(BUILD)/encode/Vmgu_encode_tb: mgu_encode_tb.sv $(ENCODE_SOURCES) $(CELL_MODEL)
	mkdir -p $(BUILD)
	$(SIMULATE) --top-module mgu_encode_tb -Mdir $(BUILD)/encode $^

$(BUILD)/renorm/Vmgu_renorm_tb: mgu_renorm_tb.sv $(RENORM_SOURCES) $(CELL_MODEL)
	mkdir -p $(BUILD)
	$(SIMULATE) --top-module mgu_renorm_tb -Mdir $(BUILD)/renorm $^

simulate: $(BUILD)/decode/Vmgu_decode_tb $(BUILD)/encode/Vmgu_encode_tb $(BUILD)/renorm/Vmgu_renorm_tb $(BUILD)/vectors/decode.hex
	$(BUILD)/decode/Vmgu_decode_tb +vectors=$(BUILD)/vectors/decode.hex
	$(BUILD)/encode/Vmgu_encode_tb +vectors=$(BUILD)/vectors/encode.hex
	$(BUILD)/renorm/Vmgu_renorm_tb +vectors=$(BUILD)/vectors/renorm.hex

# TIMING

# Each unit alone at SS on LVT cells. STAGE_LIMIT_PS is the logic allowed in
# one stage, leaving the rest of the 943 ps period to the placed clock tree
# and wires.
LIBRARY_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBRARIES := AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122
STAGE_LIMIT_PS ?= 750

$(BUILD)/timing/lib/.done:
	mkdir -p $(BUILD)/timing/lib $(BUILD)/timing/tmp
	for name in $(LIBRARIES); do gunzip -c $(LIBRARY_SOURCE)/asap7sc7p5t_$$name.lib.gz > $(BUILD)/timing/lib/asap7sc7p5t_$$name.lib || exit 1; done
	cp $(LIBRARY_SOURCE)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/timing/lib/
	touch $@

timing: timing-mgu_decode timing-mgu_encode timing-mgu_renorm

timing-mgu_decode: SOURCES = $(DECODE_SOURCES)
timing-mgu_encode: SOURCES = $(ENCODE_SOURCES)
timing-mgu_renorm: SOURCES = $(RENORM_SOURCES)

timing-%: $(BUILD)/timing/lib/.done
	TMPDIR=$(BUILD)/timing/tmp UNIT=$* BUILD=$(BUILD)/timing ABC_DELAY_PS=$(STAGE_LIMIT_PS) SOURCES="$(SOURCES)" yosys -q -l $(BUILD)/timing/$*.synth.log -c synth_unit.tcl
	UNIT=$* BUILD=$(BUILD)/timing STAGE_LIMIT_PS=$(STAGE_LIMIT_PS) sta -no_init -exit time_unit.tcl > $(BUILD)/timing/$*.timing.rpt 2>&1 || { tail -n 5 $(BUILD)/timing/$*.timing.rpt; exit 1; }
	tail -n 1 $(BUILD)/timing/$*.timing.rpt
	grep -E ' cells$$' $(BUILD)/timing/$*.cells.rpt

clean:
	rm -rf $(BUILD)
