# Metal-only change of a routed layout by laypnr

# The release's layout folder, the change script and the change's own folder
ECO_FROM ?= $(PNR_DIR)
ECO_EDITS ?= flow/eco_trial.tcl
ECO_DIR ?= build/eco
ECO_METAL_ONLY ?= 1

# The held wiring is read with odb::dbWireShapeItr, which laypnr's Tcl has and
# openroad's lacks, so with openroad the stage stops at its first step.
ECO_ROUTER ?= /usr/local/bin/laypnr

# Cure antennas with metal bridges alone, so that routing adds no cell
ECO_ROUTE_ARGS ?= $(if $(filter %laypnr,$(ECO_ROUTER)),-no_timing -bridge_antennas)

ECO_OUT = $(abspath $(ECO_DIR))
ECO_WORK = $(ECO_OUT)/work
ECO_RESULTS = $(ECO_OUT)/results/asap7/ambiguity_solver/base
ECO_LOGS = $(ECO_OUT)/logs/asap7/ambiguity_solver/base

# Run OpenROAD-flow-scripts in the change's folder, for the flow's settings
# and its GDS merge
ECO_FLOW = env MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(ECO_OUT) OPENROAD_EXE=$(ECO_ROUTER) TMPDIR=/tmp

ECO_TIME = /usr/bin/time -a -o $(ECO_WORK)/times.txt -f "$(1) %e"

# Run one session of flow/metal_eco.tcl for the step $(1), with the settings $(2)
define eco_session
	@echo "eco: $(1) session, log in $(ECO_LOGS)/eco_$(1).log"
	@$(call ECO_TIME,$(1) session) $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) \
	  RUN_LOG_NAME_STEM=eco_$(1) ECO_STEP=$(1) ECO_WORK=$(ECO_WORK) $(2) > /dev/null 2>&1; \
	status=$$?; grep -E "^(metal_eco|eco_trial)" $(ECO_LOGS)/eco_$(1).log; \
	test $$status -eq 0 || { tail -20 $(ECO_LOGS)/eco_$(1).log; echo "eco: $(1) session failed"; exit 1; }
endef

.PHONY: eco

# The release is read and never built: ECO_FROM may name a kept layout.
eco:
	@echo "eco: $(ECO_EDITS) on $(ECO_FROM)/final.def into $(ECO_DIR)"
	@test -s $(ECO_FROM)/final.def || { echo "eco: no layout $(ECO_FROM)/final.def"; exit 1; }
	@test -s $(ECO_FROM)/final.gds || { echo "eco: no layout $(ECO_FROM)/final.gds"; exit 1; }
	@test -s $(ECO_EDITS) || { echo "eco: no change script $(ECO_EDITS)"; exit 1; }
	@case "$(notdir $(ECO_OUT))" in eco*) ;; *) echo "eco: ECO_DIR must be a folder named eco*"; exit 1;; esac
	@test "$(ECO_OUT)" != "$(abspath $(ECO_FROM))" -a "$(ECO_OUT)" != "$(PNR_WORK)" \
	  || { echo "eco: ECO_DIR must not be the release's folder"; exit 1; }
	rm -rf $(ECO_OUT)
	@mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_LOGS)
	$(call eco_session,route,ECO_DEF=$(abspath $(ECO_FROM)/final.def) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)")
	@echo "eco: splicing the new wiring and comparing with the release, log in $(ECO_LOGS)/eco_splice.log"
	@$(call ECO_TIME,splice and compare) python3 scripts/eco_splice.py --release $(ECO_FROM)/final.def \
	  --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def --changed $(ECO_WORK)/changed_nets.txt \
	  --output $(ECO_RESULTS)/6_final.def --report $(ECO_WORK)/compare.txt --figures $(ECO_WORK)/figures.json \
	  --drop-rule metal_eco_spacing $(if $(filter 1,$(ECO_METAL_ONLY)),--metal-only) > $(ECO_LOGS)/eco_splice.log 2>&1; \
	status=$$?; grep "^ECO SPLICE" $(ECO_LOGS)/eco_splice.log; \
	test $$status -eq 0 || { tail -30 $(ECO_LOGS)/eco_splice.log; exit 1; }
	$(call eco_session,write,ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_UNLOADED=$(ECO_OUT)/unloaded_cells.txt)
	$(call eco_session,check,ECO_DEF=$(abspath $(ECO_FROM)/final.def))
	@echo "eco: GDS by the flow's merge, log in $(ECO_LOGS)/eco_gds.log"
	@$(call ECO_TIME,GDS merge) $(ECO_FLOW) do-gds > $(ECO_LOGS)/eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	@set -o pipefail; python3 scripts/eco_summary.py --work $(ECO_WORK) --release-gds $(ECO_FROM)/final.gds \
	  --gds $(ECO_OUT)/final.gds --unloaded $(ECO_OUT)/unloaded_cells.txt | tee $(ECO_OUT)/summary.txt
