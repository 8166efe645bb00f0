# Slice build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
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

.PHONY: synth floorplan place-global place cts route-global route-detail route final clean check-floorplan check-floorplan-bad FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route-global: $(RESULTS)/5_1_grt.odb
route-detail: $(RESULTS)/5_2_route.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Stage inputs, compared by content
# make compares dates, which a checkout or a copy resets. Each stage therefore depends on a stamp that holds
# the checksums of its inputs and is rewritten only when one of them changes. The placement stages time
# with the copy of the constraints that the flow carries from synthesis, and a database need not change
# when the constraints do, so those stages list the constraints too.
NETLIST_INPUTS = $(RTL) flow/config.mk flow/synth.tcl
DATABASE_INPUTS = $(RESULTS)/1_2_yosys.v constraints/fhc_slice_func.sdc flow/synth_units.tcl
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb constraints/fhc_slice_func.sdc flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl
PLACE_GLOBAL_INPUTS = $(RESULTS)/2_floorplan.odb constraints/fhc_slice_func.sdc flow/config.mk flow/scan_stitch.tcl
PLACE_INPUTS = $(RESULTS)/3_3_place_gp.odb constraints/fhc_slice_func.sdc flow/config.mk flow/detail_place.tcl
CTS_INPUTS = $(RESULTS)/3_place.odb flow/config.mk flow/clock_route.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/clock_repair.tcl constraints/fhc_slice_func.sdc
ROUTE_GLOBAL_INPUTS = $(RESULTS)/4_cts.odb flow/config.mk flow/clock_route.mk flow/global_route.tcl
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb flow/config.mk flow/clock_route.mk
ROUTE_REPAIR_INPUTS = $(RESULTS)/5_2_route.odb flow/config.mk flow/clock_route.mk flow/route_repair.tcl flow/route_repair_detail.tcl flow/routed_eco.tcl flow/global_route.tcl
ROUTE_SWAP_INPUTS = $(RESULTS)/5_3_fillcell.odb flow/config.mk flow/routed_eco.tcl flow/route_swap.tcl flow/route_swap_apply.tcl \
  flow/vt_swap.tcl
FINAL_INPUTS = $(RESULTS)/5_route.odb flow/config.mk flow/clock_route.mk flow/final_report.tcl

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

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/route-global.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_GLOBAL_INPUTS))

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/route-repair.sum: $(RESULTS)/5_2_route.odb FORCE
	$(call stamp,$(ROUTE_REPAIR_INPUTS))

$(STAMPS)/route-swap.sum: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$(ROUTE_SWAP_INPUTS))

$(STAMPS)/final.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS))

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

# Clock tree, with the SRAM clock pins hung on the register tree and repair after it
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

# Global routing
# The flow's own route target always repeats global routing, so the two steps have targets of their own.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route-global.sum
	$(ORFS) do-5_1_grt

# Detailed routing
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route

# Repair on the routed database, then routing of the changed nets and fill cells
# The repair and the router run in sessions of their own, because both together do not fit in memory.
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route-repair.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_route_repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_detail.tcl RUN_LOG_NAME_STEM=5_3_route_repair_detail

# Vt swaps for the last hold endpoints, on the final routing
$(RESULTS)/5_route.odb: $(STAMPS)/route-swap.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_swap.tcl RUN_LOG_NAME_STEM=5_4_route_swap
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_swap_apply.tcl RUN_LOG_NAME_STEM=5_4_route_swap_apply
	$(ORFS) do-5_route.sdc

# Metal fill, final report and GDS
$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

# Timing ECO for 1.06 GHz on the routed base database
# The base database is copied in as the ECO variant's start. The rounds write the variant's fill stage,
# from which the flow's final report and GDS follow.
ECO_RESULTS = $(BUILD)/results/asap7/fhc_slice/eco
ECO_INPUTS = $(RESULTS)/6_final.odb flow/config.mk flow/clock_route.mk flow/routed_eco.tcl flow/global_route.tcl eco/timing_eco.tcl \
  eco/timing_eco_route.tcl constraints/fhc_slice_func.sdc
# Routing the block again after the repair took 11 ps from one path in run 15, so setup keeps 15 ps in hand.
ECO_SETTINGS = FLOW_VARIANT=eco FHC_PERIOD_PS=943 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=15

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco.sum: $(RESULTS)/6_final.gds FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_RESULTS)/6_0_eco_route.odb: $(STAMPS)/eco.sum
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	$(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/timing_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/timing_eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route

# Vt swaps on the ECO's routing
ECO_SWAP_INPUTS = $(ECO_RESULTS)/6_0_eco_route.odb flow/config.mk flow/routed_eco.tcl flow/vt_swap.tcl eco/timing_eco_swap.tcl \
  eco/timing_eco_swap_apply.tcl

$(STAMPS)/eco-swap.sum: $(ECO_RESULTS)/6_0_eco_route.odb FORCE
	$(call stamp,$(ECO_SWAP_INPUTS))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco-swap.sum
	$(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/timing_eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap
	$(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/timing_eco_swap_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_swap_apply

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) $(ECO_SETTINGS) do-6_report do-gds

# Cells the ECO touched, against 3% of the base's cells
.PHONY: eco-touched eco-touched-bad eco-slvt-share eco-signoff
ECO_TOUCHED = ECO_START=$(RESULTS)/6_final.odb ECO_FINAL=$(ECO_RESULTS)/6_final.odb

eco-touched: $(ECO_RESULTS)/6_final.gds
	$(ECO_TOUCHED) ECO_TOUCHED=$(BUILD)/eco_touched.txt openroad -no_splash -exit -threads 1 scripts/eco_touched.tcl

# The same count must fail once one cell in twenty is resized
eco-touched-bad: $(ECO_RESULTS)/6_final.gds
	@status=0; \
	$(ECO_TOUCHED) ECO_TOUCHED=$(BUILD)/eco_touched_bad.txt ECO_SPOIL=tests/cases/eco_bad/spoil.tcl \
	  openroad -no_splash -exit -threads 1 scripts/eco_touched.tcl || status=$$?; \
	if [ $$status = 1 ]; then echo "PASS: the count caught the spoilt database"; \
	else echo "FAIL: the count did not catch the spoilt database (exit $$status)"; exit 1; fi

eco-slvt-share: $(ECO_RESULTS)/6_final.gds
	SLVT_DB=$(ECO_RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/slvt_share.tcl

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

# The SRAM checks must catch a chip enable forced high while the tracker's clock gate is closed
SPOILT_BENCH = build/bench/sram_gate_bad
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: sram-gate-bad
sram-gate-bad:
	@mkdir -p $(SPOILT_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --Mdir $(SPOILT_BENCH) --top-module fhc_slice_tb -o bench sim/*.v $(BENCH_RTL) \
	  tb/fhc_slice_tb.sv tb/fhc_sram_check.sv tests/cases/sram_gate_spoilt/spoil.sv > $(SPOILT_BENCH)/build.log 2>&1
	@$(SPOILT_BENCH)/bench +test=tracker > $(SPOILT_BENCH)/run.log 2>&1 || true
	@grep -E "^(spoil|ERROR)" $(SPOILT_BENCH)/run.log || true
	@if grep -q "chip enable asserted while its clock gate is closed" $(SPOILT_BENCH)/run.log \
	  && grep -q "^BENCH FAIL" $(SPOILT_BENCH)/run.log; then \
	  echo "PASS: the assertion caught the spoilt enable"; \
	else \
	  echo "FAIL: the assertion did not catch the spoilt enable"; exit 1; \
	fi

# Constraints and taps on the placed database
early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/fhc_slice.toml --early $(RESULTS)/3_3_place_gp.odb -j $(THREADS) --out build/signoff/early

# Continuous integration
# The sign-off checks, the model tests and the flow run side by side on THREADS cores in all. The flow gets
# a third of them, because synthesis and most placement steps use one thread.
CI_FLOW_THREADS ?= $(shell echo $$(( $(THREADS) > 2 ? $(THREADS) / 3 : 1 )))
CI_SIGNOFF_THREADS ?= $(shell echo $$(( $(THREADS) - $(CI_FLOW_THREADS) > 1 ? $(THREADS) - $(CI_FLOW_THREADS) - 1 : 1 )))
CI_CHECKS = lock,design,bench,coverage,mutants
CI_TIMES = build/ci/times.txt

# Run one part with its name before each line, and record its time and outcome.
define ci_part
	@mkdir -p $(dir $(CI_TIMES))
	@start=$$(date +%s); status=0; \
	{ $(2); } 2>&1 | sed -u 's/^/$(1): /' || status=$$?; \
	if [ $$status = 0 ]; then outcome=passed; else outcome="FAILED (exit $$status)"; fi; \
	echo "$(1): $$outcome in $$(( $$(date +%s) - start )) s" | tee -a $(CI_TIMES); \
	exit $$status
endef

# The flow's step targets have no order among themselves, so every part that runs the flow
# calls make with one job. A part that only reads a database names it as an old file, so that
# two makes never rewrite the same stamp at once.
CI_FLOW = $(MAKE) --no-print-directory --jobs=1 THREADS=$(CI_FLOW_THREADS)

.PHONY: ci-signoff ci-sram-gate-bad ci-model ci-place-global ci-early ci-place ci-check-floorplan ci-check-floorplan-bad

ci:
	@mkdir -p $(dir $(CI_TIMES))
	@rm -f $(CI_TIMES)
	@echo "ci: sign-off checks on $(CI_SIGNOFF_THREADS) threads, flow on $(CI_FLOW_THREADS), of $(THREADS)"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory --jobs=5 --keep-going ci-signoff ci-model ci-early ci-check-floorplan \
	  ci-check-floorplan-bad ci-sram-gate-bad || status=$$?; \
	echo "ci: parts"; \
	cat $(CI_TIMES); \
	if [ $$status = 0 ]; then outcome=passed; else outcome=FAILED; fi; \
	echo "ci: $$outcome in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-signoff:
	$(call ci_part,signoff,signoff run signoff/fhc_slice.toml --only $(CI_CHECKS) -j $(CI_SIGNOFF_THREADS) --out build/signoff/ci)

ci-sram-gate-bad:
	$(call ci_part,sram-gate-bad,$(MAKE) --no-print-directory THREADS=2 sram-gate-bad)

ci-model:
	$(call ci_part,model,$(MAKE) --no-print-directory model)

ci-place-global:
	$(call ci_part,place-global,$(CI_FLOW) place-global)

ci-early: ci-place-global
	$(call ci_part,early,$(CI_FLOW) --old-file=$(RESULTS)/3_3_place_gp.odb early)

ci-place: ci-place-global
	$(call ci_part,place,$(CI_FLOW) place)

ci-check-floorplan: ci-place
	$(call ci_part,check-floorplan,$(CI_FLOW) --old-file=$(RESULTS)/3_place.odb check-floorplan)

ci-check-floorplan-bad: ci-place
	$(call ci_part,check-floorplan-bad,$(CI_FLOW) --old-file=$(RESULTS)/3_place.odb check-floorplan-bad)

# Layout picture of the placed slice, generated into runs/
layout-image: $(RESULTS)/3_place.odb
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SHAPES=$(BUILD)/layout_shapes.txt openroad -no_splash -exit scripts/layout_shapes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_image.py $(BUILD)/layout_shapes.txt runs/layout.png

# Layout picture of the final database, with units, SRAMs, clock trunk and pins, generated into runs/
LAYOUT_OBJECTS ?= build/layout_objects.txt
.PHONY: layout-picture

layout-picture: $(RESULTS)/6_final.gds
	@mkdir -p $(dir $(LAYOUT_OBJECTS))
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_OBJECTS=$(LAYOUT_OBJECTS) openroad -no_splash -exit -threads 1 scripts/layout_objects.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(LAYOUT_OBJECTS) runs/layout_final.png

# Four-state reset simulation
.PHONY: reset-four-state reset-four-state-bad

reset-four-state:
	scripts/reset_four_state.sh tests/cases/reset_minimum

# The same check must report unknown outputs from a slice that is never reset
reset-four-state-bad:
	@mkdir -p build/fourstate
	@status=0; \
	scripts/reset_four_state.sh tests/cases/reset_missing > build/fourstate/reset_missing.log 2>&1 || status=$$?; \
	grep " is x" build/fourstate/reset_missing.log | head -n 4 || true; \
	if [ $$status = 1 ] && grep -q "s_axis_tready is x" build/fourstate/reset_missing.log; then \
	  echo "PASS: the check caught the slice without reset"; \
	else \
	  echo "FAIL: the check did not catch the slice without reset (exit $$status)"; exit 1; \
	fi

# Four-state reset simulation on the synthesized netlist
RESET_NETLIST ?= $(RESULTS)/1_2_yosys.v

.PHONY: reset-four-state-netlist reset-four-state-netlist-bad

reset-four-state-netlist: $(RESET_NETLIST)
	RESET_NETLIST=$(RESET_NETLIST) RESET_BUILD=build/fourstate/netlist FLOW_HOME=$(FLOW_HOME) \
	  scripts/reset_four_state.sh tests/cases/reset_minimum

# The same check on the netlist must report unknown outputs without reset
reset-four-state-netlist-bad: $(RESET_NETLIST)
	@mkdir -p build/fourstate/netlist_missing
	@status=0; \
	RESET_NETLIST=$(RESET_NETLIST) RESET_BUILD=build/fourstate/netlist_missing FLOW_HOME=$(FLOW_HOME) \
	  scripts/reset_four_state.sh tests/cases/reset_missing > build/fourstate/netlist_missing.log 2>&1 || status=$$?; \
	grep " is x" build/fourstate/netlist_missing.log | head -n 4 || true; \
	if [ $$status = 1 ] && grep -q "s_axis_tready is x" build/fourstate/netlist_missing.log; then \
	  echo "PASS: the check caught the netlist without reset"; \
	else \
	  echo "FAIL: the check did not catch the netlist without reset (exit $$status)"; exit 1; \
	fi

# Scan shift through every chain
# The chain record is the stitcher's report from the same flow run as the netlist.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt

.PHONY: scan-shift scan-shift-broken

scan-shift: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) THREADS=$(THREADS) python3 scripts/scan_shift.py

# The same simulation must catch a chain cut by one flop
scan-shift-broken: $(SCAN_NETLIST)
	@mkdir -p build/scan/broken
	python3 tests/cases/scan_broken/cut_link.py $(SCAN_NETLIST) $(SCAN_CHAINS) build/scan/broken/netlist.v
	@status=0; \
	SCAN_NETLIST=build/scan/broken/netlist.v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=build/scan/broken THREADS=$(THREADS) \
	  python3 scripts/scan_shift.py > build/scan/broken/scan_shift.log 2>&1 || status=$$?; \
	grep "FAIL" build/scan/broken/scan_shift.log || true; \
	if [ $$status = 1 ] && grep -Eq "^ +5 .* FAIL$$" build/scan/broken/scan_shift.log \
	  && [ $$(grep -Ec "^ +[0-9]+ .* PASS$$" build/scan/broken/scan_shift.log) = 15 ]; then \
	  echo "PASS: the scan shift caught the cut in chain 5 alone"; \
	else \
	  echo "FAIL: the scan shift did not catch the cut in chain 5 (exit $$status)"; exit 1; \
	fi

# SLVT share of the final cells
.PHONY: slvt-share slvt-share-bad clock-tree

slvt-share: $(RESULTS)/6_final.gds
	SLVT_DB=$(RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/slvt_share.tcl

# The same count must fail once buffers and inverters are all SLVT
slvt-share-bad: $(RESULTS)/6_final.gds
	@status=0; \
	SLVT_DB=$(RESULTS)/6_final.odb SLVT_SPOIL=tests/cases/slvt_bad/spoil.tcl \
	  openroad -no_splash -exit -threads 1 scripts/slvt_share.tcl || status=$$?; \
	if [ $$status = 1 ]; then echo "PASS: the count caught the spoilt database"; \
	else echo "FAIL: the count did not catch the spoilt database (exit $$status)"; exit 1; fi

# Insertion delay and skew over every sink at both corners
# Both corners run, so that a miss at the slow one still reports the fast one.
define clock_tree_corners
	status=0; \
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(1)/6_final.odb CLOCK_SDC=constraints/fhc_slice_func.sdc \
	    CLOCK_SPEF=$(1)/6_final.spef openroad -no_splash -exit -threads $(THREADS) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status
endef

clock-tree: $(RESULTS)/6_final.gds
	$(call clock_tree_corners,$(RESULTS))

# The ECO revision must read the base's tree unchanged
.PHONY: eco-clock-tree
eco-clock-tree: $(ECO_RESULTS)/6_final.gds
	$(call clock_tree_corners,$(ECO_RESULTS))

# Worst stream port paths of each revision, with the budgets that the constraints leave outside
.PHONY: port-paths port-paths-eco
port-paths: $(RESULTS)/6_final.gds
	PORT_ODB=6_final.odb PORT_SDC=6_final.sdc PORT_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_paths.tcl RUN_LOG_NAME_STEM=port_paths

port-paths-eco: $(ECO_RESULTS)/6_final.gds
	PORT_ODB=6_final.odb PORT_SDC=6_final.sdc PORT_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef \
	  $(ORFS) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/scripts/port_paths.tcl RUN_LOG_NAME_STEM=port_paths

# Slack spread between the first routing and the final one
# The repair stage routes the block again, and its margins must cover what that moves.
.PHONY: route-spread route-spread-bad
SPREAD = $(BUILD)/spread
route-spread: $(RESULTS)/6_final.gds
	@mkdir -p $(SPREAD)
	SPREAD_ODB=5_2_route.odb SPREAD_SDC=5_1_grt.sdc SPREAD_SPEF=$(CURDIR)/$(RESULTS)/5_2_route.spef \
	  SPREAD_OUT=$(CURDIR)/$(SPREAD)/routed.txt $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/route_spread.tcl RUN_LOG_NAME_STEM=route_spread_routed
	SPREAD_ODB=6_final.odb SPREAD_SDC=6_final.sdc SPREAD_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	  SPREAD_OUT=$(CURDIR)/$(SPREAD)/final.txt $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/route_spread.tcl RUN_LOG_NAME_STEM=route_spread_final
	python3 scripts/route_spread.py $(SPREAD)/routed.txt $(SPREAD)/final.txt

# The comparison must refuse a slack file that it cannot read
route-spread-bad:
	@mkdir -p $(SPREAD)
	@echo "u_lanes/sum_q[1][113]\$$_DFFE_PP_/SI 801.3" > $(SPREAD)/broken.txt
	@if python3 scripts/route_spread.py $(SPREAD)/broken.txt $(SPREAD)/broken.txt; then \
	  echo "FAIL: the comparison read a broken slack file"; exit 1; \
	else \
	  echo "PASS: the comparison refused a broken slack file"; \
	fi

# Hand-off views of both revisions: GDS, abstract, timing views at SS and FF, netlist, parasitics and constraints
# The kit has one set of RC rules, so one SPEF serves both corners. The functional constraints take the
# revision's period from FHC_PERIOD_PS, which the copy sets in its first line.
VIEWS = build/views
.PHONY: views views-base views-eco

define revision_views
	@mkdir -p $(VIEWS)/$(1)
	for corner in slow fast; do \
	  FHC_PERIOD_PS=$(3) VIEW_CORNER=$$corner VIEW_DB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    VIEW_SDC=constraints/fhc_slice_func.sdc VIEW_OUT=$(VIEWS)/$(1) \
	    openroad -no_splash -exit -threads $(THREADS) flow/views.tcl || exit 1; \
	done
	cp $(2)/6_final.gds $(VIEWS)/$(1)/fhc_slice.gds
	cp $(2)/6_final.v $(VIEWS)/$(1)/fhc_slice.v
	cp $(2)/6_final.spef $(VIEWS)/$(1)/fhc_slice.spef
	{ echo "set ::env(FHC_PERIOD_PS) $(3)"; cat constraints/fhc_slice_func.sdc; } > $(VIEWS)/$(1)/fhc_slice_func.sdc
	cp constraints/fhc_slice_shift.sdc $(VIEWS)/$(1)/
	ls -l $(VIEWS)/$(1)
endef

views: views-base views-eco

views-base: $(RESULTS)/6_final.gds
	$(call revision_views,base,$(RESULTS),980)

views-eco: $(ECO_RESULTS)/6_final.gds
	$(call revision_views,eco,$(ECO_RESULTS),943)

# Registers timed with the kit's Liberty, on the delivered netlist, parasitics and constraints of both modes
GATE_TIMING = FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit scripts/gate_timing.tcl
GATE_CASES = tests/cases/gate_timing
.PHONY: gate-timing gate-timing-eco gate-timing-cases

define gate_timing_modes
	status=0; \
	for mode in func shift; do \
	  GATE_NETLIST=$(1)/fhc_slice.v GATE_TOP=fhc_slice GATE_SPEF=$(1)/fhc_slice.spef GATE_SDC=$(1)/fhc_slice_$$mode.sdc \
	    $(GATE_TIMING) > $(1)/gate_timing_$$mode.log 2>&1 || status=1; \
	  grep -E "^(Reading|Registers|Unconstrained|PASS|FAIL|  )" $(1)/gate_timing_$$mode.log || status=1; \
	done; \
	exit $$status
endef

gate-timing: views-base
	$(call gate_timing_modes,$(VIEWS)/base)

gate-timing-eco: views-eco
	$(call gate_timing_modes,$(VIEWS)/eco)

# The always-open gate under case analysis of test_mode, low and high, must fail the same count,
# and pass with test_mode timed
gate-timing-cases:
	@mkdir -p build/gate_timing
	@status=0; \
	for case in case_zero case_one timed; do \
	  outcome=0; \
	  GATE_NETLIST=$(GATE_CASES)/icg_case.v GATE_TOP=icg_case GATE_SDC=$(GATE_CASES)/$$case.sdc \
	    GATE_PAIR="u_first/CLK u_second/D" $(GATE_TIMING) > build/gate_timing/$$case.log 2>&1 || outcome=$$?; \
	  echo "$$case:"; \
	  grep -E "^(Unconstrained|setup|hold|FAIL|PASS)" build/gate_timing/$$case.log | sed 's/^/  /'; \
	  if [ $$case = timed ]; then expected=0; else expected=1; fi; \
	  if [ $$outcome = $$expected ]; then echo "  as expected (exit $$outcome)"; \
	  else echo "  not as expected (exit $$outcome, expected $$expected)"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS: the count caught both cases under case analysis"; \
	else echo "FAIL: the count did not tell the three cases apart"; fi; \
	exit $$status

# Full sign-off from a clean checkout
# The command's own checks run first. The project's scripts then run even if the command failed,
# and the summary lists every outcome.
SIGNOFF_OUT = build/signoff/full
# SIGNOFF_RECORD=--record writes the run's main figures to runs/signoff.csv
SIGNOFF_RECORD ?=
SIGNOFF_ECO_OUT = build/signoff/eco
SIGNOFF_BASE_CHECKS = reset-four-state reset-four-state-bad reset-four-state-netlist reset-four-state-netlist-bad \
  scan-shift scan-shift-broken slvt-share slvt-share-bad clock-tree check-floorplan port-paths gate-timing-cases gate-timing \
  sram-gate-bad
SIGNOFF_ECO_CHECKS = eco-touched eco-touched-bad eco-slvt-share eco-clock-tree port-paths-eco gate-timing-eco

# The base's sign-off run and scripts take a third of the cores, beside the ECO's build.
SIGNOFF_SIDE_THREADS ?= $(shell echo $$(( $(THREADS) / 3 > 0 ? $(THREADS) / 3 : 1 )))
SIGNOFF_ECO_THREADS ?= $(shell echo $$(( $(THREADS) - $(SIGNOFF_SIDE_THREADS) > 0 ? $(THREADS) - $(SIGNOFF_SIDE_THREADS) : 1 )))

# Run each script with its log, and list its outcome
define signoff_checks
	status=0; \
	rm -f $(2); \
	for check in $(1); do \
	  echo "Running $$check"; \
	  if $(MAKE) --no-print-directory THREADS=$(3) $$check > build/signoff/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $(2); \
	  else \
	    echo "FAIL $$check (build/signoff/$$check.log)" >> $(2); status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: signoff signoff-base signoff-eco-build

signoff-base: $(RESULTS)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/fhc_slice.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_SIDE_THREADS) --out $(SIGNOFF_OUT) > build/signoff/full.log 2>&1 || true
	tail -n 3 build/signoff/full.log
	@$(call signoff_checks,$(SIGNOFF_BASE_CHECKS),build/signoff/base_checks.txt,$(SIGNOFF_SIDE_THREADS))

# The flow's step targets have no order among themselves, so the ECO's make runs one job, whatever
# the jobs of the make above it.
signoff-eco-build: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory --jobs=1 THREADS=$(SIGNOFF_ECO_THREADS) eco

signoff: $(RESULTS)/6_final.gds
	@mkdir -p build/signoff
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory --jobs=2 signoff-base signoff-eco-build || status=1; \
	signoff run signoff/fhc_slice_eco.toml $(SIGNOFF_RECORD) -j $(THREADS) --out $(SIGNOFF_ECO_OUT) > build/signoff/eco.log 2>&1 || status=1; \
	tail -n 3 build/signoff/eco.log; \
	( $(call signoff_checks,$(SIGNOFF_ECO_CHECKS),build/signoff/eco_checks.txt,$(THREADS)) ) || status=1; \
	grep -q '^SIGNOFF PASS' build/signoff/full.log || status=1; \
	echo "signoff run, base: $$(grep -E '^SIGNOFF' build/signoff/full.log | tail -n 1)" > build/signoff/summary.txt; \
	echo "signoff run, ECO: $$(grep -E '^SIGNOFF' build/signoff/eco.log | tail -n 1)" >> build/signoff/summary.txt; \
	cat build/signoff/base_checks.txt build/signoff/eco_checks.txt >> build/signoff/summary.txt || status=1; \
	grep -q '^FAIL' build/signoff/summary.txt && status=1; \
	echo "time: $$(( $$(date +%s) - start )) s after the base's GDS" >> build/signoff/summary.txt; \
	cat build/signoff/summary.txt; \
	exit $$status

# Bump feed points for the IR analysis, to compare with the [power] table of the sign-off configuration
.PHONY: bump-sources

bump-sources: $(RESULTS)/4_cts.odb
	BUMP_DB=$(RESULTS)/4_cts.odb BUMP_OUT=$(BUILD)/bump_sources.toml openroad -no_splash -exit -threads 1 scripts/bump_sources.tcl
