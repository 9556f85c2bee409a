# Track ambiguity solver

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
CASE_FILES := $(shell find tests/cases -type f | sort)
# The views script and the metal-only change read the final layout and change
# no stage of it
FLOW_FILES := $(sort $(filter-out flow/write_views.tcl flow/metal_eco.tcl flow/eco_trial.tcl,$(wildcard flow/*))) \
  tools/pnr.mk tools/route_hook.tcl tools/route_repair_hook.tcl
SIGNOFF_CONFIG := signoff/ambiguity_solver.toml

# Stamp the content of the prerequisites and of $(1), and touch the stamp only
# when that changes, because build/ outlives checkouts and file dates mislead.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all model cases bench directed arith synth equivalence floorplan place cts route final early early-tree placement-units check-layout check-flow ci ci-layout signoff clean FORCE

all: bench equivalence early final

include tools/synth.mk
include tools/pnr.mk
include tools/trials.mk

# Reference model and its cases
model:
	@echo "model: self-checks and the chi-square bound"
	python3 model/test_model.py
	python3 model/check_chi.py

cases:
	@echo "cases: every bench run's folder from the model"
	python3 model/make_cases.py

# Testbench on the RTL, every run of the design's list
build/make/bench.md5: design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/models/*.sv) $(CASE_FILES) scripts/run_bench.sh FORCE
	$(content_stamp)

build/make/bench.passed: build/make/bench.md5
	rm -f $@
	scripts/run_bench.sh
	touch $@

bench: build/make/bench.passed

# Directed benches of core resets: the cases with several cut events, and
# SNAPSHOT writes and counter reads swept across the fall of core_rst_n
directed:
	scripts/run_directed.sh

# Unit bench of the fit arithmetic on the vectors in tests/cases/arith
arith:
	scripts/run_arith_bench.sh

# Synthesis and its proof against the RTL
synth: synth-netlist

equivalence: synth-equivalence

# Layout, each stage redone when the content of its inputs changes
$(PNR_DIR)/floorplan.md5: $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_FILES) FORCE
	$(content_stamp)

$(PNR_DIR)/2_floorplan.def: $(PNR_DIR)/floorplan.md5
	$(MAKE) --no-print-directory pnr-floorplan

$(PNR_DIR)/place.md5: $(PNR_DIR)/2_floorplan.def $(FLOW_FILES) FORCE
	$(content_stamp)

$(PNR_DIR)/3_place.def: $(PNR_DIR)/place.md5
	$(MAKE) --no-print-directory pnr-place

$(PNR_DIR)/cts.md5: $(PNR_DIR)/3_place.def $(FLOW_FILES) FORCE
	$(content_stamp)

$(PNR_DIR)/4_cts.def: $(PNR_DIR)/cts.md5
	$(MAKE) --no-print-directory pnr-cts

$(PNR_DIR)/route.md5: $(PNR_DIR)/4_cts.def $(FLOW_FILES) FORCE
	$(content_stamp)

$(PNR_DIR)/5_route.def: $(PNR_DIR)/route.md5
	$(MAKE) --no-print-directory pnr-route

$(PNR_DIR)/final.md5: $(PNR_DIR)/5_route.def $(FLOW_FILES) FORCE
	$(content_stamp)

$(PNR_DIR)/final.def: $(PNR_DIR)/final.md5
	$(MAKE) --no-print-directory pnr-final

floorplan: $(PNR_DIR)/2_floorplan.def

place: $(PNR_DIR)/3_place.def

cts: $(PNR_DIR)/4_cts.def

route: $(PNR_DIR)/5_route.def

final: $(PNR_DIR)/final.def

# Sign-off, the early run redone when the netlist or the constraints change
build/make/early.md5: $(SYNTH_NETLIST) $(wildcard constraints/*) $(wildcard signoff/*) design.json FORCE
	$(content_stamp)

build/make/early.passed: build/make/early.md5
	@echo "early: constraints of both modes on $(SYNTH_NETLIST)"
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out build/signoff-early
	touch $@

early: build/make/early.passed

# The constraints and taps on the design with its clock tree, in every mode
# and corner. The spare clock gates' inputs stay open until the tree stage,
# so on the placed design the spare flops read as unclocked.
early-tree: cts
	@echo "early: constraints and taps of both modes on $(PNR_DIR)/4_cts.def"
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_cts.def --out build/signoff-early-tree

# The final layout's slack, on its extracted wires, and the router's
# violations against the open items
check-flow: final
	@echo "check-flow: final layout against signoff/pending"
	python3 scripts/check_flow.py --report $(PNR_DIR)/6_final_report.log \
	  --route-log $(PNR_DIR)/logs/asap7/ambiguity_solver/base/5_2_route.log --pending signoff/pending

# What each unit of the placed layout holds and where, in a table and a picture
placement-units: place
	@echo "placement-units: units of $(PNR_DIR)/3_place.def"
	python3 scripts/placement_by_unit.py $(PNR_DIR)/3_place.def --json $(PNR_DIR)/3_place_units.json \
	  > $(PNR_DIR)/3_place_units.txt
	cat $(PNR_DIR)/3_place_units.txt
	python3 scripts/unit_picture.py $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place_units.png

# Checks of every landing
# The bench checks and the layout share no files, so the bench checks run in
# the background and their log is shown once the layout's checks are done.
ci:
	@echo "ci: reference model, the unit bench of the fit arithmetic and the directed core reset benches"
	$(MAKE) --no-print-directory model arith directed
	@echo "ci: design, bench, coverage and mutants in the background, log in build/ci-bench.log"
	@mkdir -p build
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci \
	  > build/ci-bench.log 2>&1 & bench=$$!; \
	  $(MAKE) --no-print-directory ci-layout; layout=$$?; \
	  echo "ci: waiting for the bench checks"; wait $$bench; status=$$?; \
	  cat build/ci-bench.log; echo "ci: bench checks exit $$status, layout checks exit $$layout"; \
	  test $$status -eq 0 && test $$layout -eq 0

ci-layout:
	@echo "ci: synthesis and its equivalence with the RTL"
	$(MAKE) --no-print-directory synth equivalence
	@echo "ci: layout at full size through detailed routing to the final database"
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory early-tree
	$(MAKE) --no-print-directory pnr-check
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory cells-by-stage
	@echo "ci: the final netlist's equivalence with the RTL, and the own layout checks"
	$(MAKE) --no-print-directory pnr-equivalence
	$(MAKE) --no-print-directory check-clock-layers check-vt-mix check-clock-skew

check-layout: final
	@echo "check-layout: floorplan and scan targets, then the layout checks"
	$(MAKE) --no-print-directory pnr-check
	signoff run $(SIGNOFF_CONFIG) --only layout --out build/signoff-layout

# Record the main figures in runs/signoff.csv, four checks at a time
SIGNOFF_FLAGS ?= --record -j 4

signoff: final
	@echo "signoff: every check, log in build/signoff"
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff

clean:
	rm -rf build/make build/synth $(EQ_DIR) build/bench build/pnr build/signoff build/signoff-early build/signoff-layout build/views

FORCE:

# Spare cells for metal-only changes, listed by the placement in the layout's
# folder. Give SPARES=none for a release without them, such as release 1.1.
# The report reads the layout as it stands and builds nothing. Tables and CSV
# files in build/spare-report/.
.PHONY: spare-report

SPARES ?= $(PNR_DIR)/spare_cells.csv
SPARE_CLUSTERS ?= $(PNR_DIR)/spare_clusters.csv
SPARE_DEF ?= $(PNR_DIR)/final.def
SPARE_NETLIST ?= $(PNR_RESULTS)/6_final.v
SPARE_REPORT_DIR ?= build/spare-report

spare-report:
	@echo "spare-report: spares of $(SPARE_DEF), tables in $(SPARE_REPORT_DIR)"
	python3 scripts/spare_report.py --def $(SPARE_DEF) --spares $(SPARES) --clusters $(SPARE_CLUSTERS) \
	  --netlist $(SPARE_NETLIST) --out $(SPARE_REPORT_DIR)

# Scan shift and unknown values, the simulator's commands in tools/sim.mk
include tools/sim.mk

.PHONY: scan-report scan-sim xprop-sim

SCAN_DIR ?= build/scansim

scan-report:
	@echo "scan-report: chains of $(FINAL_NETLIST), spares from $(SPARES)"
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --spares $(SPARES) --report $(SCAN_DIR)/chains.txt \
	  --plusargs $(SCAN_DIR)/chains.args; status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status

scan-sim:
	@echo "scan-sim: shift through every chain of $(FINAL_NETLIST)"
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" SPARES="$(SPARES)" scripts/scan_shift_sim $(FINAL_NETLIST) $(SCAN_DIR)

xprop-sim:
	@echo "xprop-sim: control outputs after reset, RTL and final netlist"
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xprop_sim rtl
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/xprop_sim netlist $(FINAL_NETLIST)

# Own checks of the final layout, for targets that sign-off does not measure
.PHONY: own-checks check-vt-mix check-clock-layers check-clock-skew check-power-ratio

OWN_CHECKS_DIR := build/own-checks

check-vt-mix: final
	@echo "check-vt-mix: SLVT share of the logic cells"
	python3 scripts/check_vt_mix.py --def $(PNR_DIR)/final.def

check-clock-layers: final
	@echo "check-clock-layers: clock trunk up to the root gates on M6 and M7"
	python3 scripts/check_clock_layers.py --def $(PNR_DIR)/final.def

# Time the clock tree of the layout $(1) on the extracted wires $(2) in both
# corners, logs in the folder $(3). A corner passes only on its own PASS line.
define clock_skew
	@echo "$@: skew, insertion delay and clock transitions of $(1), logs in $(3)"
	@test -n "$(1)" -a -n "$(2)" -a -n "$(3)" || { echo "$@: give the layout, the extraction and the log folder"; exit 1; }
	@mkdir -p $(3)
	@status=0; \
	for corner in slow fast; do \
	  echo "$@: $$corner corner"; \
	  log=$(3)/clock_skew_$$corner.log; \
	  SKEW_CORNER=$$corner SKEW_DEF=$(1) SKEW_SPEF=$(2) \
	    openroad -exit -no_init -threads 4 scripts/check_clock_skew.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(check_clock_skew|FIGURE|CLOCK SKEW)" $$log; \
	  grep -q "^CLOCK SKEW PASS" $$log || status=1; \
	done; \
	exit $$status
endef

# The clock is timed on OpenROAD's extraction of the final DEF with the kit's
# via resistance (flow/extract_open.tcl), as sign-off extracts it; the
# router's own extraction reads the clock edges up to 7 ps sharper.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x34,$(KIT_DIR)/lef/$(m).lef)

$(OWN_CHECKS_DIR)/final_open.spef: $(PNR_DIR)/final.def flow/extract_open.tcl flow/via_resistance.tcl
	@echo "open extraction: $(PNR_DIR)/final.def, log in $(OWN_CHECKS_DIR)/extract_open.log"
	@mkdir -p $(OWN_CHECKS_DIR)
	@rm -f $@
	EXTRACT_LEFS="$(KIT_LEFS)" EXTRACT_DEF=$(PNR_DIR)/final.def EXTRACT_SPEF=$@.new \
	  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules SET_RC_TCL=$(KIT_DIR)/setRC.tcl \
	  openroad -exit -no_init -threads 4 flow/extract_open.tcl > $(OWN_CHECKS_DIR)/extract_open.log 2>&1 \
	  || { tail -5 $(OWN_CHECKS_DIR)/extract_open.log; exit 1; }
	@test -s $@.new || { echo "open extraction: no SPEF written"; exit 1; }
	@mv $@.new $@

check-clock-skew: final $(OWN_CHECKS_DIR)/final_open.spef
	$(call clock_skew,$(PNR_DIR)/final.def,$(OWN_CHECKS_DIR)/final_open.spef,$(OWN_CHECKS_DIR))

# The same check on a kept layout, which builds nothing
.PHONY: check-clock-skew-of

check-clock-skew-of:
	$(call clock_skew,$(SKEW_DEF),$(SKEW_SPEF),$(SKEW_OUT))

check-power-ratio: final bench
	@echo "check-power-ratio: idle to full-load standard-cell power on the routed netlist"
	python3 scripts/power_ratio.py --netlist $(PNR_RESULTS)/6_final.v --definition $(PNR_DIR)/final.def \
	  --spef $(PNR_RESULTS)/6_final.spef --work build/power

own-checks: final
	@echo "own-checks: every own check of the final layout"
	$(MAKE) --no-print-directory -k check-vt-mix check-clock-layers check-clock-skew check-power-ratio

# Cells, registers and area of each unit, from the synthesized and the final
# netlist, against the plan. Tables and CSV files in build/size-by-unit/.
.PHONY: size-by-unit size-by-unit-synth

SIZE_DIR := build/size-by-unit

size-by-unit-synth: synth-netlist
	@echo "size-by-unit: $(SYNTH_NETLIST), table in $(SIZE_DIR)/synth.txt"
	@mkdir -p $(SIZE_DIR)
	@python3 scripts/size_by_unit.py $(SYNTH_NETLIST) --csv $(SIZE_DIR)/synth.csv > $(SIZE_DIR)/synth.txt \
	  || { cat $(SIZE_DIR)/synth.txt; exit 1; }
	@sed -n '/^Against the plan/,$$p' $(SIZE_DIR)/synth.txt

size-by-unit: size-by-unit-synth final
	@echo "size-by-unit: $(FINAL_NETLIST), table in $(SIZE_DIR)/final.txt"
	@python3 scripts/size_by_unit.py $(FINAL_NETLIST) --def $(PNR_DIR)/final.def \
	  --csv $(SIZE_DIR)/final.csv > $(SIZE_DIR)/final.txt || { cat $(SIZE_DIR)/final.txt; exit 1; }
	@sed -n '/^Against the plan/,$$p' $(SIZE_DIR)/final.txt

# Cells of the final layout by the stage that added them, the repair cells by
# the net they serve, and every cell that drives nothing. It reads the layout
# as it stands and builds nothing, so PNR_DIR and SYNTH_NETLIST may point at a
# kept release. Tables and CSV files in build/cells-by-stage/.
.PHONY: cells-by-stage

CELLS_DIR ?= build/cells-by-stage

# Cells that a metal-only change leaves without a load, one name a line
UNLOADED_ALLOWED ?=

cells-by-stage:
	@echo "cells-by-stage: $(PNR_DIR)/final.def, spares from $(SPARES), tables in $(CELLS_DIR)"
	@mkdir -p $(CELLS_DIR)
	python3 scripts/cells_by_stage.py --def $(PNR_DIR)/final.def --netlist $(PNR_RESULTS)/6_final.v \
	  --synthesized $(SYNTH_NETLIST) --spares $(SPARES) $(if $(UNLOADED_ALLOWED),--unloaded-allowed $(UNLOADED_ALLOWED)) \
	  --out $(CELLS_DIR)

# Hand-off views of the final layout, the router's sessions in tools/views.mk
.PHONY: views

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/ambiguity_solver_$(mode)_%.sdc))
VIEWS := $(addprefix $(VIEWS_DIR)/ambiguity_solver,.gds .lef .v .spef $(VIEWS_CORNERS:%=_%.lib)) $(VIEWS_SDC)

include tools/views.mk

# Stamp the final layout's files, which views never rebuilds
$(VIEWS_DIR)/inputs.md5: $(PNR_DIR)/final.gds $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.v \
  $(PNR_RESULTS)/6_final.spef constraints/func.sdc constraints/shift.sdc constraints/long_life_grade.tcl FORCE
	$(call content_stamp,$(VIEWS_TOOL))

# Copy the layout's files at once, so that a new layout can't mix into the views
# The flow extracts one SPEF, with the kit's single set of rules, for both corners.
$(VIEWS_DIR)/ambiguity_solver.gds $(VIEWS_DIR)/ambiguity_solver.v $(VIEWS_DIR)/ambiguity_solver.spef \
  $(VIEWS_WORK)/ambiguity_solver.odb &: $(VIEWS_DIR)/inputs.md5
	@echo "views: copying the final layout from $(PNR_DIR)"
	@mkdir -p $(VIEWS_WORK)
	cp $(PNR_DIR)/final.gds $(VIEWS_DIR)/ambiguity_solver.gds
	cp $(PNR_RESULTS)/6_final.v $(VIEWS_DIR)/ambiguity_solver.v
	cp $(PNR_RESULTS)/6_final.spef $(VIEWS_DIR)/ambiguity_solver.spef
	cp $(PNR_RESULTS)/6_final.odb $(VIEWS_WORK)/ambiguity_solver.odb
	cd $(VIEWS_DIR) && md5sum ambiguity_solver.gds ambiguity_solver.v ambiguity_solver.spef work/ambiguity_solver.odb > copied.md5

# Write the long-life grade into the functional constraints for the router's
# sessions, as synthesis does
$(VIEWS_WORK)/func.sdc: $(VIEWS_DIR)/inputs.md5
	@echo "views: functional constraints with the long-life grade, for the router's sessions"
	@mkdir -p $(@D)
	@{ echo "# Generated by make views from constraints/func.sdc and constraints/long_life_grade.tcl"; \
	  sed -e '/long_life_grade.tcl/{r constraints/long_life_grade.tcl' -e 'd}' constraints/func.sdc; } > $@

# Write each mode's hand-off constraints for the corner $(1), with plain port
# delays from the mean clock arrivals that the corner's session measured
define views_sdc
$(VIEWS_DIR)/ambiguity_solver_%_$(1).sdc: constraints/%.sdc constraints/long_life_grade.tcl scripts/handoff_sdc.py \
  $(VIEWS_WORK)/$(1).arrival
	@echo "views: $$* mode hand-off constraints, $(1) corner"
	python3 scripts/handoff_sdc.py $$< --grade constraints/long_life_grade.tcl \
	  --corner $(1) --arrivals $(VIEWS_WORK)/$(1).arrival --output $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(corner))))

# Time the hand-off files afresh in each mode and corner, the router's
# sessions in tools/views.mk
VIEWS_CHECKS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_WORK)/check_$(mode)_%.figures))

views: $(VIEWS) $(VIEWS_CHECKS)
	@echo "views: checking $(VIEWS_DIR)"
	python3 scripts/check_views.py --views $(VIEWS_DIR)
	python3 scripts/check_handoff_timing.py --work $(VIEWS_WORK) --spares $(SPARES)
include tools/eco.mk
