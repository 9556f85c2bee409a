# Place and route

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/ambiguity_solver.v
PNR_SDC ?= build/synth/ambiguity_solver.sdc
PNR_CONFIG ?= flow/config.mk

PNR_WORK = $(abspath $(PNR_DIR))
PNR_FLOW_SDC = $(PNR_WORK)/flow.sdc
PNR_RESULTS = $(PNR_WORK)/results/asap7/ambiguity_solver/base

# Run OpenROAD-flow-scripts with laypnr as OPENROAD_EXE. Each target starts its
# stage afresh from the saved database of the stage before, so rerun only the
# stage that changed and those after it.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=/usr/local/bin/laypnr PNR_SDC_FILE=$(PNR_FLOW_SDC) \
  SDC_FILE=$(PNR_FLOW_SDC) TMPDIR=/tmp CTS_ARGS="$(PNR_CTS_ARGS)"
# Bound the tree's skew, which it would otherwise spend on timing
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
PNR_DEF = $(PNR_MAKE) $(1).odb.def && cp $(PNR_RESULTS)/$(1).odb.def $(PNR_DIR)/$(1).def
PNR_REPORT = $(PNR_MAKE) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) \
  RUN_LOG_NAME_STEM=$(1)_report STAGE_ODB=$(1).odb STAGE_SDC=$(2).sdc \
  && cp $(PNR_WORK)/logs/asap7/ambiguity_solver/base/$(1)_report.log $(PNR_DIR)/$(1)_report.log
PNR_PICTURE = python3 scripts/layout_picture.py $(PNR_DIR)/$(1).def $(PNR_DIR)/$(1).png

.PHONY: pnr-netlist pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-final pnr-check

# The layout's constraints leave scan_en free, so that the shift paths get
# their hold repair too.
pnr-netlist:
	@echo "pnr: netlist $(PNR_NETLIST)"
	mkdir -p $(PNR_RESULTS)
	sed -e 's|^set_case_analysis.*scan_en.*|# Setup from scan_en is timed in the shift mode at 10 ns, and the clock gates behind it\n# would otherwise be held to 909 ps; its hold paths stay.\nset_false_path -setup -from [get_ports scan_en]|' $(PNR_SDC) > $(PNR_FLOW_SDC)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_FLOW_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) do-1_synth

pnr-floorplan: pnr-netlist
	@echo "pnr: floorplan, macros, taps, grid"
	$(PNR_MAKE) do-floorplan
	$(call PNR_DEF,2_1_floorplan)
	$(call PNR_DEF,2_floorplan)
	$(call PNR_PICTURE,2_floorplan)

pnr-place:
	@echo "pnr: placement, scan stitch, pins"
	$(PNR_MAKE) do-place
	$(call PNR_DEF,3_place)
	$(call PNR_REPORT,3_place,3_place)
	$(call PNR_PICTURE,3_place)

pnr-cts:
	@echo "pnr: clock tree"
	$(PNR_MAKE) do-cts
	$(call PNR_DEF,4_cts)
	$(call PNR_REPORT,4_cts,4_cts)

pnr-grt:
	@echo "pnr: global route alone, to judge overflow and timing"
	$(PNR_MAKE) do-5_1_grt
	$(call PNR_REPORT,5_1_grt,5_1_grt)

pnr-route:
	@echo "pnr: global and detailed route"
	$(PNR_MAKE) do-route
	$(call PNR_DEF,5_route)
	$(call PNR_REPORT,5_route,5_route)

pnr-final:
	@echo "pnr: fill, final report, GDS"
	$(PNR_MAKE) do-finish
	$(PNR_MAKE) do-gds
	cp $(PNR_RESULTS)/6_final.def $(PNR_DIR)/final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds
	$(call PNR_REPORT,6_final,6_final)
	$(call PNR_PICTURE,final)

pnr-check:
	@echo "pnr: floorplan and scan targets"
	python3 scripts/check_layout.py --config $(PNR_CONFIG) \
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed $(PNR_DIR)/3_place.def
