PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS := 8
CLOCK_PERIOD_PS := 943
BUILD := build
SIGNOFF := signoff run signoff/mgu.toml

# LIBRARIES
LIB := $(PLATFORM_DIR)/lib/NLDM
libs_of = $(LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(call libs_of,LVT)
LIB_SS := $(call libs_of,LVT) $(call libs_of,SLVT)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export PLATFORM_DIR THREADS CLOCK_PERIOD_PS SYNTH_LIBS LIB_SS RTL_FILES

CONSTRAINTS := constraints/mgu_common.sdc constraints/mgu_flow.sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan scan datapath place check early ci FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, whatever their dates. The stamp is rewritten
# only when its digest differs, so make sees it as new only then.
SETTINGS := $(PLATFORM_DIR) $(THREADS) $(CLOCK_PERIOD_PS)
INPUTS_synth := design.json $(RTL_FILES) flow/synth.tcl
INPUTS_floorplan := $(BUILD)/synth/mgu.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(CONSTRAINTS)
INPUTS_scan := $(BUILD)/floorplan/mgu.odb flow/setup.tcl flow/scan.tcl
INPUTS_datapath := $(BUILD)/scan/mgu.odb flow/setup.tcl flow/datapath.tcl
INPUTS_place := $(BUILD)/datapath/mgu.odb flow/setup.tcl flow/place.tcl flow/scan_chains.tcl $(CONSTRAINTS)

$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) && echo "$(SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth/mgu.v
$(BUILD)/stamps/scan.sum: $(BUILD)/floorplan/mgu.odb
$(BUILD)/stamps/datapath.sum: $(BUILD)/scan/mgu.odb
$(BUILD)/stamps/place.sum: $(BUILD)/datapath/mgu.odb

# STAGES
$(BUILD)/synth/mgu.v: $(BUILD)/stamps/synth.sum
	@mkdir -p $(@D)
	yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl

$(BUILD)/floorplan/mgu.odb: $(BUILD)/stamps/floorplan.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(BUILD)/scan/mgu.odb: $(BUILD)/stamps/scan.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/scan/scan.log flow/scan.tcl

$(BUILD)/datapath/mgu.odb: $(BUILD)/stamps/datapath.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/datapath/datapath.log flow/datapath.tcl

$(BUILD)/place/mgu.odb: $(BUILD)/stamps/place.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

synth: $(BUILD)/synth/mgu.v
floorplan: $(BUILD)/floorplan/mgu.odb
scan: $(BUILD)/scan/mgu.odb
datapath: $(BUILD)/datapath/mgu.odb
place: $(BUILD)/place/mgu.odb

# CHECKS
check: $(BUILD)/place/mgu.odb
	$(OPENROAD) tests/flow/check_floorplan.tcl

early: $(BUILD)/place/mgu.odb
	$(SIGNOFF) --early $(BUILD)/place/mgu.odb

ci:
	$(SIGNOFF) --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check
