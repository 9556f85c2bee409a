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
  SDC_FILE=$(PNR_FLOW_SDC) TMPDIR=/tmp CTS_ARGS="$(PNR_CTS_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/route_hook.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair_hook.tcl)
# Bound the tree's skew well inside the 60 ps limit, which it would otherwise
# spend on timing, and leave room for routing's spread and later loads
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 35 -max_slew 35 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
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
	cp $(PNR_RESULTS)/spare_cells.csv $(PNR_RESULTS)/spare_clusters.csv $(PNR_DIR)/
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
	  --floorplan $(PNR_DIR)/2_1_floorplan.def --placed $(PNR_DIR)/3_place.def --spares $(SPARES)

# Equivalence of the final netlist with the RTL. Scan is held off, and the
# chain outputs, which the RTL ties low, leave both designs. Tap, fill and
# decap cells carry no function and are taken out of the copy.
PNR_EQ_DIR := build/eqcheck-final
PNR_EQ_LIBS := $(SYNTH_LIBS) $(foreach vt,RVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: pnr-equivalence

$(PNR_EQ_DIR)/inputs.md5: $(PNR_DIR)/final.def design.json $(RTL_FILES) tools/pnr.mk FORCE
	$(call content_stamp,$(SYNTH_TOOL) $(EQ_TOOL) $(shell md5sum < $(PNR_RESULTS)/6_final.v))

$(PNR_EQ_DIR)/passed: $(PNR_EQ_DIR)/inputs.md5
	@echo "eqcheck: $(PNR_RESULTS)/6_final.v against the RTL, log in $(PNR_EQ_DIR)/eqcheck.log"
	@rm -rf $(PNR_EQ_DIR)/in $(PNR_EQ_DIR)/passed
	@mkdir -p $(PNR_EQ_DIR)/in
	@gatesyn ref --top ambiguity_solver $(addprefix --lib ,$(PNR_EQ_LIBS)) --remove-port scan_out \
	  -o $(PNR_EQ_DIR)/in/ref.v --findings $(PNR_EQ_DIR)/in/ref.findings $(RTL_FILES) > $(PNR_EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(PNR_EQ_DIR)/ref.log; exit 1; }
	@python3 scripts/netlist_without_scan_out.py $(PNR_RESULTS)/6_final.v $(PNR_EQ_DIR)/in/final.v
	@cp -r $(SYNTH_DIR)/stages $(PNR_EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/final.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ambiguity_solver'"; \
	  echo "verilog_design2_top: 'ambiguity_solver'"; \
	  libs=$$(printf "'%s', " $(PNR_EQ_LIBS)); echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'apb_pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {core_rst_n: 0, apb_presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; } > $(PNR_EQ_DIR)/job.yaml
	@cd -P $(PNR_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; echo "eqcheck: exit $$status"; test $$status -eq 0
	@touch $@

pnr-equivalence: $(PNR_EQ_DIR)/passed
