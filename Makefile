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
corner_libs = $(LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
LIB_FF := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF)
export LIB_FF

CONSTRAINTS := constraints/mgu_common.sdc constraints/mgu_flow.sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STA := sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan scan datapath spares global place check early fourstate scan-shift ci FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, whatever their dates. The stamp is rewritten
# only when its digest differs, so make sees it as new only then. Each make writes its own draft, because the two
# releases are signed off by makes that run side by side.
SETTINGS := $(PLATFORM_DIR) $(THREADS) $(CLOCK_PERIOD_PS)
INPUTS_synth := design.json $(RTL_FILES) flow/synth.tcl
INPUTS_floorplan := $(BUILD)/synth/mgu.v flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(CONSTRAINTS)
INPUTS_scan := $(BUILD)/floorplan/mgu.odb flow/setup.tcl flow/scan.tcl
INPUTS_datapath := $(BUILD)/scan/mgu.odb flow/setup.tcl flow/datapath.tcl
INPUTS_spares := $(BUILD)/datapath/mgu.odb flow/setup.tcl flow/spares.tcl
INPUTS_global := $(BUILD)/spares/mgu.odb flow/setup.tcl flow/global_place.tcl flow/scan_chains.tcl $(CONSTRAINTS)
INPUTS_place := $(BUILD)/global/mgu.odb flow/setup.tcl flow/place.tcl $(CONSTRAINTS)

$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@draft=$@.$$$$; \
	{ sha256sum $(INPUTS_$*) && echo "$(SETTINGS)"; } > $$draft || { rm -f $$draft; exit 1; }; \
	if cmp -s $$draft $@; then rm $$draft; else mv $$draft $@; fi

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth/mgu.v
$(BUILD)/stamps/scan.sum: $(BUILD)/floorplan/mgu.odb
$(BUILD)/stamps/datapath.sum: $(BUILD)/scan/mgu.odb
$(BUILD)/stamps/spares.sum: $(BUILD)/datapath/mgu.odb
$(BUILD)/stamps/global.sum: $(BUILD)/spares/mgu.odb
$(BUILD)/stamps/place.sum: $(BUILD)/global/mgu.odb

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

$(BUILD)/spares/mgu.odb: $(BUILD)/stamps/spares.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/spares/spares.log flow/spares.tcl

$(BUILD)/global/mgu.odb: $(BUILD)/stamps/global.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/global/global.log flow/global_place.tcl

$(BUILD)/place/mgu.odb: $(BUILD)/stamps/place.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

synth: $(BUILD)/synth/mgu.v
floorplan: $(BUILD)/floorplan/mgu.odb
scan: $(BUILD)/scan/mgu.odb
datapath: $(BUILD)/datapath/mgu.odb
spares: $(BUILD)/spares/mgu.odb
global: $(BUILD)/global/mgu.odb
place: $(BUILD)/place/mgu.odb

# BACK END
INPUTS_cts := $(BUILD)/place/mgu.odb flow/corners.tcl flow/cts.tcl $(CONSTRAINTS)
INPUTS_route := $(BUILD)/cts/mgu.odb flow/corners.tcl flow/route.tcl $(CONSTRAINTS)
INPUTS_eco := $(BUILD)/route/mgu.odb $(BUILD)/route/mgu.spef flow/corners.tcl flow/eco.tcl $(CONSTRAINTS)
INPUTS_finish := $(BUILD)/final/mgu.odb flow/corners.tcl flow/finish.tcl flow/stream.py constraints/mgu_func.sdc
INPUTS_views := $(BUILD)/final/mgu.odb $(BUILD)/final/mgu_ss.spef $(BUILD)/final/mgu_ff.spef flow/corners.tcl \
  flow/views.tcl flow/views_derate.tcl flow/port_timing.tcl flow/modes.tcl constraints/mgu_common.sdc \
  constraints/mgu_func.sdc constraints/mgu_shift.sdc /opt/signoff/sdc.tcl
FINAL := $(BUILD)/final
HANDOFF := $(BUILD)/handoff
# The sign-off report joins the hand-off once it exists, so its content is an input of the packaging.
INPUTS_handoff := $(BUILD)/stamps/views.sum $(FINAL)/mgu.gds $(FINAL)/mgu.lef $(FINAL)/mgu_ss.lib $(FINAL)/mgu_ff.lib \
  $(FINAL)/mgu_ss_block.tsv $(FINAL)/mgu_ff_block.tsv $(FINAL)/mgu_func_ports.sdc flow/handoff.py flow/check_sdc.tcl \
  flow/check_lef.tcl flow/check_views.tcl flow/port_timing.tcl flow/datapath.tcl \
  $(wildcard $(BUILD)/signoff/full/report.json)

$(BUILD)/stamps/cts.sum: $(BUILD)/place/mgu.odb
$(BUILD)/stamps/route.sum: $(BUILD)/cts/mgu.odb
$(BUILD)/stamps/eco.sum: $(BUILD)/route/mgu.odb
$(BUILD)/stamps/finish.sum: $(FINAL)/mgu.odb
$(BUILD)/stamps/views.sum: $(FINAL)/mgu.odb $(FINAL)/mgu_ss.spef
$(BUILD)/stamps/handoff.sum: $(FINAL)/mgu_ss.spef $(FINAL)/mgu.lef

$(BUILD)/cts/mgu.odb: $(BUILD)/stamps/cts.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl

$(BUILD)/route/mgu.odb: $(BUILD)/stamps/route.sum
	@mkdir -p $(@D)
	$(OPENROAD) -log $(BUILD)/route/route.log flow/route.tcl

$(FINAL)/mgu.odb: $(BUILD)/stamps/eco.sum
	@mkdir -p $(@D) $(BUILD)/eco
	$(OPENROAD) -log $(BUILD)/eco/eco.log flow/eco.tcl

$(FINAL)/mgu_ss.spef: $(BUILD)/stamps/finish.sum
	$(OPENROAD) -log $(FINAL)/finish.log flow/finish.tcl
	klayout -b -r flow/stream.py > $(FINAL)/stream.log 2>&1 || { tail $(FINAL)/stream.log; exit 1; }

# The mode constraints come first, because the timing views are written and measured against the functional one.
# A derated view that cannot be written removes the abstract, so that the next run starts again.
$(FINAL)/mgu.lef: $(BUILD)/stamps/views.sum
	@mkdir -p $(HANDOFF)
	VIEW_MODE=func $(OPENROAD) -log $(FINAL)/modes_func.log flow/modes.tcl
	VIEW_MODE=shift $(OPENROAD) -log $(FINAL)/modes_shift.log flow/modes.tcl
	VIEW_CORNER=ff $(OPENROAD) -log $(FINAL)/views_ff.log flow/views.tcl
	VIEW_CORNER=ss $(OPENROAD) -log $(FINAL)/views_ss.log flow/views.tcl
	for corner in ff ss; do \
	  log=$(FINAL)/views_derate_$$corner.log; \
	  VIEW_CORNER=$$corner $(STA) flow/views_derate.tcl > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }; \
	  tail -4 $$log; \
	done

# MANIFEST is written last, once every view is in place and the constraints, the abstract and the timing views have
# been read back. The timing views must give no port more slack than the block has at the same corner.
$(HANDOFF)/MANIFEST: $(BUILD)/stamps/handoff.sum
	rm -f $@
	python3 flow/handoff.py package
	for mode in func shift; do \
	  log=$(FINAL)/check_$$mode.log; \
	  VIEW_MODE=$$mode $(STA) flow/check_sdc.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  tail -1 $$log; \
	done
	$(OPENROAD) -log $(FINAL)/check_lef.log flow/check_lef.tcl > /dev/null || { tail -20 $(FINAL)/check_lef.log; exit 1; }
	@tail -1 $(FINAL)/check_lef.log
	status=0; \
	for corner in ff ss; do \
	  log=$(FINAL)/check_views_$$corner.log; \
	  report=$(FINAL)/check_views_$$corner.rpt; \
	  rm -f $$report; \
	  VIEW_CORNER=$$corner $(STA) flow/check_views.tcl > $$log 2>&1 || { tail -20 $$log; status=1; continue; }; \
	  tail -1 $$report; \
	  tail -1 $$report | grep -q '^VIEWS PASS' || { grep -m 10 FAIL $$report; status=1; }; \
	done; \
	exit $$status
	python3 flow/handoff.py manifest

cts: $(BUILD)/cts/mgu.odb
route: $(BUILD)/route/mgu.odb
eco: $(FINAL)/mgu.odb
finish: $(FINAL)/mgu_ss.spef
views: $(HANDOFF)/MANIFEST
	@python3 flow/handoff.py verify

.PHONY: cts route eco finish views check-cts check-final check-spares-fault check-spares-used-fault signoff

# CHECKS
# CI stops the flow after global placement, with the scan chains stitched.
check: $(BUILD)/global/mgu.odb
	CHECK_DB=$(BUILD)/global/mgu.odb CHECK_STAGE=global $(OPENROAD) tests/flow/check_floorplan.tcl
	CHECK_DB=$(BUILD)/global/mgu.odb CHECK_STAGE=global $(OPENROAD) tests/flow/check_spares.tcl

# The floorplan check must fail on copies of the global placement database with one fault each, and name only that
# fault: one standard cell's power pin taken off VDD, a VDD shape that touches no other, and rows from a floorplan
# whose SRAM keep-out is 0 or whose halo arguments are left out.
FLOORPLAN_FAULTS := $(BUILD)/floorplan_faults
.PHONY: check-floorplan-faults
check-floorplan-faults: $(BUILD)/global/mgu.odb
	@rm -rf $(FLOORPLAN_FAULTS) && mkdir -p $(FLOORPLAN_FAULTS)
	CHECK_DB=$(BUILD)/global/mgu.odb FAULT_DB=$(FLOORPLAN_FAULTS)/supply.odb FAULT_KIND=pin $(OPENROAD) \
	  tests/flow/fault_supply.tcl > $(FLOORPLAN_FAULTS)/supply_fault.log
	CHECK_DB=$(BUILD)/global/mgu.odb FAULT_DB=$(FLOORPLAN_FAULTS)/grid.odb FAULT_KIND=grid $(OPENROAD) \
	  tests/flow/fault_supply.tcl > $(FLOORPLAN_FAULTS)/grid_fault.log
	@for halo in zero unset; do \
	  mkdir -p $(FLOORPLAN_FAULTS)/$$halo; \
	  FAULT_DIR=$(FLOORPLAN_FAULTS)/$$halo FAULT_HALO=$$halo $(OPENROAD) tests/flow/fault_floorplan.tcl \
	    > $(FLOORPLAN_FAULTS)/$$halo/floorplan.log 2>&1 || { tail -5 $(FLOORPLAN_FAULTS)/$$halo/floorplan.log; exit 1; }; \
	  CHECK_DB=$(BUILD)/global/mgu.odb FAULT_ROWS=$(FLOORPLAN_FAULTS)/$$halo/rows.tsv FAULT_DB=$(FLOORPLAN_FAULTS)/$$halo.odb \
	    $(OPENROAD) tests/flow/fault_rows.tcl > $(FLOORPLAN_FAULTS)/$$halo/rows.log 2>&1 || { tail -5 $(FLOORPLAN_FAULTS)/$$halo/rows.log; exit 1; }; \
	done
	@pin=$$(sed -n 's/^FAULT supply pin \([^ ]*\) taken off VDD$$/\1/p' $(FLOORPLAN_FAULTS)/supply_fault.log); \
	[ -n "$$pin" ] || { echo "no supply pin was taken off VDD"; exit 1; }; \
	status=0; \
	for case in supply:"FAIL supply pin $$pin is on no net, expected VDD" grid:"FAIL VDD grid is not connected" \
	    zero:"FAIL row at y = " unset:"FAIL row at y = "; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(FLOORPLAN_FAULTS)/$$name.log; \
	  if CHECK_DB=$(FLOORPLAN_FAULTS)/$$name.odb CHECK_STAGE=global $(OPENROAD) tests/flow/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$name: the floorplan check passed"; status=1; \
	  elif ! grep -qF "$$expected" $$log; then \
	    echo "$$name: the floorplan check failed without naming the fault ($$log)"; status=1; \
	  elif grep '^FAIL' $$log | grep -vF "$$expected" | grep -v '^FAIL [0-9]* more ' | grep -q .; then \
	    echo "$$name: the floorplan check also failed on something else ($$log)"; status=1; \
	  else \
	    echo "$$name: floorplan check failed as it should: $$(grep -c '^FAIL' $$log) lines, first: $$(grep -m 1 -F "$$expected" $$log)"; \
	  fi; \
	done; \
	exit $$status

early: $(BUILD)/global/mgu.odb
	$(SIGNOFF) --early $(BUILD)/global/mgu.odb

# Four-state run: no output is unknown once both resets have acted.
fourstate:
	@mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/sim -s fourstate_tb tests/fourstate/fourstate_tb.v $(RTL_FILES) tb/models/*.v
	vvp -n $(BUILD)/fourstate/sim > $(BUILD)/fourstate/fourstate.log
	@cat $(BUILD)/fourstate/fourstate.log
	@grep -q '^FOURSTATE PASS' $(BUILD)/fourstate/fourstate.log

# Scan shift through every chain of a placed or routed database.
SCAN_DB ?= $(BUILD)/place/mgu.odb
SCAN_REPORT ?= $(BUILD)/global/chains.rpt
scan-shift: $(SCAN_DB)
	@mkdir -p $(BUILD)/scan_shift/lib
	@for vt in LVT SLVT; do \
	  for group in AO INVBUF OA SIMPLE; do gzip -dc $(LIB)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz > $(BUILD)/scan_shift/lib/$${group}_$${vt}.lib; done; \
	  cp $(LIB)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(BUILD)/scan_shift/lib/SEQ_$${vt}.lib; \
	done
	yosys -q tests/scan/cell_models.ys
	SCAN_DB=$(SCAN_DB) $(OPENROAD) tests/scan/write_netlist.tcl > $(BUILD)/scan_shift/netlist.log
	iverilog -g2012 -o $(BUILD)/scan_shift/sim -s scan_shift_tb tests/scan/scan_shift_tb.v tests/scan/scan_cells.v \
	  $(BUILD)/scan_shift/cells.v $(BUILD)/scan_shift/mgu.v tb/models/asap7_cells.v tb/models/fakeram7_256x32.v
	vvp -n $(BUILD)/scan_shift/sim $$(awk '$$1 == "chain" { printf "+length%s=%s ", $$2, $$4 }' $(SCAN_REPORT)) \
	  > $(BUILD)/scan_shift/scan_shift.log
	@tail -3 $(BUILD)/scan_shift/scan_shift.log
	@grep -q '^SCAN PASS 17 chains' $(BUILD)/scan_shift/scan_shift.log

# Global placement and the ECO's bench run beside the sign-off checks, and their logs are printed once they are done.
ci:
	@mkdir -p $(BUILD)
	$(MAKE) global > $(BUILD)/ci_place.log 2>&1 & \
	place=$$!; \
	{ $(MAKE) n1-tree && $(SIGNOFF_N1) --only design,bench; } > $(BUILD)/ci_n1.log 2>&1 & \
	eco=$$!; \
	status=0; \
	$(SIGNOFF) --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) bench-checks || status=1; \
	$(MAKE) unit-lane || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD)/ci_n1.log; \
	wait $$place || status=1; \
	cat $(BUILD)/ci_place.log; \
	exit $$status
	$(MAKE) early
	$(MAKE) check

check-cts: $(BUILD)/cts/mgu.odb
	CHECK_DB=$(BUILD)/cts/mgu.odb $(OPENROAD) tests/flow/clock_report.tcl

# The spare-cell check must fail on a copy of the final database with one island taken out.
check-spares-fault: $(FINAL)/mgu.odb
	@mkdir -p $(BUILD)/spares_fault
	CHECK_DB=$(FINAL)/mgu.odb FAULT_DB=$(BUILD)/spares_fault/mgu.odb $(OPENROAD) tests/flow/remove_island.tcl
	if CHECK_DB=$(BUILD)/spares_fault/mgu.odb $(OPENROAD) tests/flow/check_spares.tcl > $(BUILD)/spares_fault/check.log; then \
	  echo "the spare-cell check passed a database with an island missing"; exit 1; \
	fi
	@grep '^FAIL\|^SPARES' $(BUILD)/spares_fault/check.log

# Given a fix's list of used spares, the spare-cell check must fail on the database from before the fix and name
# every listed spare as tied. Both files must be named, so the target never runs on a default.
USED_FAULT := $(BUILD)/spares_used_fault
check-spares-used-fault:
	@[ -n "$(CHECK_DB)" ] && [ -n "$(SPARES_USED)" ] || { echo "check-spares-used-fault needs CHECK_DB and SPARES_USED"; exit 1; }
	@mkdir -p $(USED_FAULT)
	if CHECK_DB=$(CHECK_DB) SPARES_USED=$(SPARES_USED) $(OPENROAD) tests/flow/check_spares.tcl > $(USED_FAULT)/check.log; then \
	  echo "the spare-cell check passed the used spares on a database where they are tied"; exit 1; \
	fi
	@grep '^FAIL\|^SPARES' $(USED_FAULT)/check.log
	@tail -1 $(USED_FAULT)/check.log | grep -q '^SPARES FAIL' && ! grep -q '^SPARES PASS' $(USED_FAULT)/check.log \
	  || { echo "the check did not end in SPARES FAIL ($(USED_FAULT)/check.log)"; exit 1; }
	@names=$$(awk -F '\t' 'NR > 1 { print $$1 }' $(SPARES_USED)); \
	[ -n "$$names" ] || { echo "$(SPARES_USED) lists no spare"; exit 1; }; \
	status=0; \
	for name in $$names; do \
	  grep -q "^FAIL used spare $$name/[A-Z0-9]* is tied by " $(USED_FAULT)/check.log \
	    || { echo "$$name is not reported as tied"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "every listed spare reported as tied"; \
	exit $$status

check-final: $(FINAL)/mgu.odb
	CHECK_DB=$(FINAL)/mgu.odb $(OPENROAD) tests/flow/check_floorplan.tcl
	CHECK_DB=$(FINAL)/mgu.odb $(OPENROAD) tests/flow/check_spares.tcl
	CHECK_DB=$(FINAL)/mgu.odb $(OPENROAD) tests/flow/clock_report.tcl

# BASE LAYERS
# A metal-only ECO leaves every layer below the routing as it was. Both databases must be named, so the check never
# passes on a default.
BASE_DB ?=
NEW_DB ?=
BASE_CHECK := $(BUILD)/compare_base
.PHONY: compare-base compare-base-faults

compare-base:
	@[ -n "$(BASE_DB)" ] && [ -n "$(NEW_DB)" ] || { echo "compare-base needs BASE_DB and NEW_DB"; exit 1; }
	BASE_DB=$(BASE_DB) NEW_DB=$(NEW_DB) $(OPENROAD) tests/flow/compare_base.tcl

# Each faulty copy must end in BASE CHANGED with its own kind of difference, and both clean copies in BASE SAME.
compare-base-faults:
	@[ -n "$(BASE_DB)" ] || { echo "compare-base-faults needs BASE_DB"; exit 1; }
	@mkdir -p $(BASE_CHECK)
	FAULT_DB=$(BASE_DB) FAULT_DIR=$(BASE_CHECK) $(OPENROAD) -log $(BASE_CHECK)/faults.log \
	  tests/flow/compare_base_faults.tcl > /dev/null || { tail -20 $(BASE_CHECK)/faults.log; exit 1; }
	@status=0; \
	for case in self:$(BASE_DB) same:$(BASE_CHECK)/same.odb; do \
	  name=$${case%%:*}; \
	  log=$(BASE_CHECK)/$$name.log; \
	  BASE_DB=$(BASE_DB) NEW_DB=$${case#*:} $(OPENROAD) tests/flow/compare_base.tcl > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && [ "$$(tail -1 $$log)" = "BASE SAME" ]; then \
	    echo "$$name: $$(tail -2 $$log | tr '\n' ' ')"; \
	  else \
	    echo "$$name: expected BASE SAME, got exit $$result ($$log)"; \
	    status=1; \
	  fi; \
	done; \
	for case in moved:moved flipped:orientation resized:master flavor:master unfilled:instance.removed; do \
	  name=$${case%%:*}; \
	  kind=$${case#*:}; \
	  log=$(BASE_CHECK)/$$name.log; \
	  BASE_DB=$(BASE_DB) NEW_DB=$(BASE_CHECK)/$$name.odb $(OPENROAD) tests/flow/compare_base.tcl > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 1 ] && tail -1 $$log | grep -q '^BASE CHANGED' && grep -q "^  $$kind  *1$$" $$log; then \
	    echo "$$name: caught, $$(tail -2 $$log | tr '\n' ' ')"; \
	  else \
	    echo "$$name: not caught as $$kind, exit $$result ($$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# GDS LAYERS
# The streamed layouts are compared layer by layer. Metal and via layers from M1 up may differ and are listed, every
# other layer of the platform's layer map must be the same. Both files must be named, as for the databases.
BASE_GDS ?=
NEW_GDS ?=
PYTHON_EXE ?= python3
GDS_CHECK := $(BUILD)/compare_gds
.PHONY: compare-gds compare-gds-faults

compare-gds:
	@[ -n "$(BASE_GDS)" ] && [ -n "$(NEW_GDS)" ] || { echo "compare-gds needs BASE_GDS and NEW_GDS"; exit 1; }
	timeout 900 $(PYTHON_EXE) tests/flow/compare_gds.py $(BASE_GDS) $(NEW_GDS)

# The moved cell must end in GDS BASE CHANGED, the moved M2 wire in GDS METAL ONLY with M2 alone, both clean copies in
# GDS SAME, and a missing, truncated, foreign or unmapped file in an error.
compare-gds-faults:
	@[ -n "$(BASE_GDS)" ] || { echo "compare-gds-faults needs BASE_GDS"; exit 1; }
	@mkdir -p $(GDS_CHECK)
	timeout 900 $(PYTHON_EXE) tests/flow/compare_gds_faults.py $(BASE_GDS) $(GDS_CHECK) > $(GDS_CHECK)/faults.log 2>&1 \
	  || { tail -20 $(GDS_CHECK)/faults.log; exit 1; }
	@rm -f $(GDS_CHECK)/missing.gds
	@head -c 1000000 $(BASE_GDS) > $(GDS_CHECK)/truncated.gds
	@echo "not a stream" > $(GDS_CHECK)/foreign.gds
	@status=0; \
	for case in self:$(BASE_GDS):0:"GDS SAME" same:$(GDS_CHECK)/same.gds:0:"GDS SAME" \
	  moved:$(GDS_CHECK)/moved.gds:1:"GDS BASE CHANGED (layers: *" \
	  metal:$(GDS_CHECK)/metal.gds:0:"GDS METAL ONLY (layers: M2 drawing 20/0)" \
	  missing:$(GDS_CHECK)/missing.gds:2:"GDS COMPARE ERROR" truncated:$(GDS_CHECK)/truncated.gds:2:"GDS COMPARE ERROR" \
	  foreign:$(GDS_CHECK)/foreign.gds:2:"GDS COMPARE ERROR" unmapped:$(GDS_CHECK)/unmapped.gds:2:"GDS COMPARE ERROR"; do \
	  name=$${case%%:*}; \
	  rest=$${case#*:}; \
	  file=$${rest%%:*}; \
	  rest=$${rest#*:}; \
	  expected=$${rest%%:*}; \
	  pattern=$${rest#*:}; \
	  log=$(GDS_CHECK)/$$name.log; \
	  begin=$$(date +%s); \
	  timeout 900 $(PYTHON_EXE) tests/flow/compare_gds.py $(BASE_GDS) $$file > $$log 2>&1; \
	  result=$$?; \
	  last=$$(tail -1 $$log); \
	  case "$$last" in \
	    $$pattern) matched=1 ;; \
	    *) matched=0 ;; \
	  esac; \
	  if [ $$result -eq $$expected ] && [ $$matched -eq 1 ]; then \
	    echo "$$name: exit $$result in $$(( $$(date +%s) - begin )) s, $$last"; \
	  else \
	    echo "$$name: expected exit $$expected and '$$pattern', got exit $$result, '$$last' ($$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# IDEAL CLOCK EDGES
# The shortest clock-to-output arc of each view against the block, both with ideal edges at the clock pins. A view
# that cannot be read or an output without a path fails the target.
IDEAL_BUILD ?= $(BUILD)
.PHONY: ideal-edge

ideal-edge:
	@mkdir -p $(BUILD)/ideal_edge
	@status=0; \
	for corner in ss ff; do \
	  log=$(BUILD)/ideal_edge/ideal_edge_$$corner.log; \
	  VIEW_CORNER=$$corner IDEAL_BUILD=$(IDEAL_BUILD) IDEAL_DIR=$(BUILD)/ideal_edge $(STA) tests/flow/ideal_edge.tcl \
	    > $$log 2>&1 || { grep -v '^Warning' $$log | tail -3; status=1; continue; }; \
	  tail -1 $$log; \
	done; \
	exit $$status

# RELEASE 1.2: METAL-ONLY ECO FOR FINDING N1
# Release 1.1 is built above from the frozen sources, and its definition file must match the released one, since the
# ECO names nets of that netlist. The RTL and bench changes are patches, applied to a copy of the sources in which the
# flow's own targets synthesize the new RTL, finish the changed database and write its views.
RELEASE_11_DEF := 03ddf3d54eeabfec056f5dd27023c8a58a168df30bd6926ad63a0c5e450fdd88
N1 := $(BUILD)/n1
N1_TREE := $(N1)/tree
N1_BUILD := $(N1)/build
N1_PATCHES := eco/n1_rtl.patch eco/n1_bench.patch
N1_SOURCES := Makefile design.json rtl tb model tests flow constraints
N1_MAKE := GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) -C $(N1_TREE) -o build/final/mgu.odb
INPUTS_n1_tree := $(N1_PATCHES) Makefile design.json $(sort $(shell find rtl tb model tests flow constraints -type f))
INPUTS_n1_eco := $(FINAL)/mgu.def $(FINAL)/mgu_ss.spef eco/n1.tcl flow/corners.tcl constraints/mgu_flow.sdc
SIGNOFF_N1 := signoff run signoff/mgu_n1.toml
.PHONY: check-base n1-tree n1 signoff-base signoff-n1 n1-checks check-n1-final n1-mutants

$(BUILD)/stamps/n1_eco.sum: $(FINAL)/mgu_ss.spef

check-base: $(FINAL)/mgu.odb
	@echo "$(RELEASE_11_DEF)  $(FINAL)/mgu.def" | sha256sum --check --quiet \
	  || { echo "$(FINAL)/mgu.def is not the release 1.1 database"; exit 1; }
	@echo "BASE RELEASE 1.1 $(RELEASE_11_DEF)"

# The copy's build folder lies beside it, so that a new copy keeps what was built.
$(N1)/design.json: $(BUILD)/stamps/n1_tree.sum
	rm -rf $(N1_TREE)
	mkdir -p $(N1_TREE) $(N1_BUILD)
	cp -r $(N1_SOURCES) $(N1_TREE)/
	for patch in $(N1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(N1_TREE) < $$patch || exit 1; done
	ln -s ../build $(N1_TREE)/build
	python3 -c 'import json, sys; tree = sys.argv[1]; design = json.load(open(tree + "/design.json")); \
	  design["files"] = [tree + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [tree + "/" + name for name in design["bench"]["data"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(N1_TREE) $@

n1-tree: $(N1)/design.json

$(N1)/eco/mgu.odb: $(BUILD)/stamps/n1_eco.sum
	$(MAKE) check-base
	@mkdir -p $(@D)
	$(OPENROAD) -log $(N1)/eco/eco.log eco/n1.tcl

$(N1_BUILD)/final/mgu.odb: $(N1)/eco/mgu.odb $(N1)/design.json
	@mkdir -p $(@D)
	cp $(N1)/eco/mgu.odb $(N1)/eco/mgu.def $(@D)/

n1: $(N1_BUILD)/final/mgu.odb
	$(N1_MAKE) synth finish views

check-n1-final: $(N1_BUILD)/final/mgu.odb
	CHECK_DB=$(N1_BUILD)/final/mgu.odb $(OPENROAD) tests/flow/check_floorplan.tcl
	CHECK_DB=$(N1_BUILD)/final/mgu.odb SPARES_USED=eco/n1_spares.tsv $(OPENROAD) tests/flow/check_spares.tcl
	CHECK_DB=$(N1_BUILD)/final/mgu.odb $(OPENROAD) tests/flow/clock_report.tcl

n1-mutants: $(N1)/design.json
	tests/eco/mutants.sh $(N1_TREE) $(N1_BUILD)/mutants

# Every check runs, and the target fails when any of them failed. The sign-off figures go to runs/signoff.csv, which
# is committed with the run record, so that a later run shows any figure that moved. The views are packaged again
# after the command, so that the hand-off carries its report.
signoff-base: finish views
	status=0; \
	$(SIGNOFF) -j $(THREADS) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) check-floorplan-faults || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL)/mgu.odb || status=1; \
	exit $$status

# The ECO's sign-off compares it with release 1.1, in cells, places, base layers and masks.
signoff-n1: n1
	status=0; \
	$(SIGNOFF_N1) -j $(THREADS) --record --out $(N1_BUILD)/signoff/full || status=1; \
	$(N1_MAKE) views || status=1; \
	$(MAKE) check-n1-final || status=1; \
	$(MAKE) compare-base BASE_DB=$(FINAL)/mgu.odb NEW_DB=$(N1_BUILD)/final/mgu.odb || status=1; \
	$(MAKE) compare-gds BASE_GDS=$(FINAL)/mgu.gds NEW_GDS=$(N1_BUILD)/final/mgu.gds || status=1; \
	$(N1_MAKE) scan-shift SCAN_DB=build/final/mgu.odb SCAN_REPORT=$(abspath $(N1)/eco/chains.rpt) || status=1; \
	$(MAKE) ideal-edge IDEAL_BUILD=$(N1_BUILD) || status=1; \
	exit $$status

# The ECO's own checks that need no changed database: each is seen failing once on a bad input, and the four-state
# run covers the changed RTL.
n1-checks: $(FINAL)/mgu_ss.spef n1-tree
	status=0; \
	$(MAKE) check-spares-used-fault CHECK_DB=$(FINAL)/mgu.odb SPARES_USED=eco/n1_spares.tsv || status=1; \
	$(MAKE) compare-gds-faults BASE_GDS=$(FINAL)/mgu.gds || status=1; \
	$(N1_MAKE) fourstate || status=1; \
	$(MAKE) n1-mutants || status=1; \
	exit $$status

# Release 1.1 and the ECO are signed off side by side once release 1.1 is finished.
signoff: finish
	$(MAKE) -j 3 signoff-base signoff-n1 n1-checks

# RTL CHECKS AND UNIT TESTS
# The bench runs of design.json again, with checkers bound into the RTL modules. The checkers name RTL registers that
# synthesis renames, so the sign-off bench and its gate-level runs leave tb/mgu_checks.sv out.
.PHONY: bench-checks unit-lane
CHECKS_DIR := $(BUILD)/bench_checks

bench-checks:
	@mkdir -p $(CHECKS_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module mgu_tb -Mdir $(CHECKS_DIR)/obj -o bench tb/mgu_tb.sv tb/mgu_checks.sv $(RTL_FILES) tb/models/*.v \
	  > $(CHECKS_DIR)/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/build.log; exit 1; }
	python3 -c 'import json; bench = json.load(open("design.json")); period = bench["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{run} +period_ns={period}" for run in bench["bench"]["plusargs"]))' > $(CHECKS_DIR)/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r arguments; do \
	  number=$$((number + 1)); \
	  log=$(CHECKS_DIR)/run$$number.log; \
	  $(CHECKS_DIR)/obj/bench $$arguments > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); \
	    echo "PASS $$arguments"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$arguments ($$log)"; \
	    grep -m 5 'BENCH FAIL\|%Error' $$log; \
	  fi; \
	done < $(CHECKS_DIR)/runs.txt; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]

unit-lane:
	$(MAKE) -C tests/unit/lane test BUILD=$(abspath $(BUILD))/unit/lane JOBS=$(THREADS)
