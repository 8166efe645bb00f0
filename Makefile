# Slice build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD = build/flow
RESULTS = $(BUILD)/results/asap7/fhc_slice/base
REPORTS = $(BUILD)/reports/asap7/fhc_slice/base
STAMPS = $(BUILD)/stamps
RTL ?= $(sort $(wildcard rtl/*.sv))

# Keep DFFHQx4 out of synthesis, because it has no scan twin.
# The platform overwrites DONT_USE_CELLS, so it is given on the command line with the platform's own list.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(RTL))" \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place-global place clean check-floorplan check-floorplan-bad FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# Stage inputs, compared by content
# make compares dates, which a checkout or a copy resets. Each stage therefore depends on a stamp that holds
# the checksums of its inputs and is rewritten only when one of them changes.
NETLIST_INPUTS = $(RTL) flow/config.mk flow/synth.tcl
DATABASE_INPUTS = $(RESULTS)/1_2_yosys.v constraints/fhc_slice_func.sdc flow/synth_units.tcl
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl
PLACE_GLOBAL_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl
PLACE_INPUTS = $(RESULTS)/3_3_place_gp.odb flow/config.mk

define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "DONT_USE_CELLS $(DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/netlist.sum: FORCE
	$(call stamp,$(NETLIST_INPUTS))

$(STAMPS)/database.sum: $(RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(DATABASE_INPUTS))

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place-global.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_GLOBAL_INPUTS))

$(STAMPS)/place.sum: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

# Synthesis
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sum
	$(ORFS) do-yosys-canonicalize do-yosys

# Netlist database with its constraints, and its cells by unit
# A change of constraints alone reloads the netlist and skips synthesis.
$(RESULTS)/1_synth.odb: $(STAMPS)/database.sum
	cp constraints/fhc_slice_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	RESULTS_DIR=$(RESULTS) openroad -no_splash -exit -threads 1 flow/synth_units.tcl | tee $(REPORTS)/synth_units.txt

# Floorplan, macros, taps and power grid
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# Global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place-global.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and detailed placement
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The same check must catch a turned SRAM and a pin on the wrong edge
check-floorplan-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/check
	@status=0; \
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SPOIL=tests/cases/floorplan_bad/spoil.tcl \
	  openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(BUILD)/check/floorplan_bad.log 2>&1 || status=$$?; \
	grep "^FAIL" $(BUILD)/check/floorplan_bad.log || true; \
	if [ $$status = 1 ] && grep -q "^FAIL: orientation" $(BUILD)/check/floorplan_bad.log \
	  && grep -q "^FAIL: pin side" $(BUILD)/check/floorplan_bad.log; then \
	  echo "PASS: the check caught the spoilt floorplan"; \
	else \
	  echo "FAIL: the check did not catch the spoilt floorplan (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

FORCE:

# Model, cases and bench
.PHONY: model cases bench mutants early ci layout-image

model:
	python3 model/fhc_model.py
	python3 model/test_tracking.py

cases:
	python3 model/reciprocal_table.py rtl/fhc_reciprocal_table.sv
	python3 model/generate_cases.py

bench:
	signoff run signoff/fhc_slice.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run signoff/fhc_slice.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# Constraints and taps on the placed database
early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/fhc_slice.toml --early $(RESULTS)/3_3_place_gp.odb -j $(THREADS) --out build/signoff/early

# Continuous integration
ci:
	signoff run signoff/fhc_slice.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/ci
	$(MAKE) model
	$(MAKE) place-global
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

# Layout picture of the placed slice, generated into runs/
layout-image: $(RESULTS)/3_place.odb
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SHAPES=$(BUILD)/layout_shapes.txt openroad -no_splash -exit scripts/layout_shapes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_image.py $(BUILD)/layout_shapes.txt runs/layout.png
