# Hand-off views by the router

VIEWS_TOOL = $(shell laypnr --version)

# Read the flow's library lists without touching the layout's folder
VIEWS_FLOW = MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(abspath $(VIEWS_WORK))/flow

# Run one laypnr session for the corner $(1), whose flow variable is
# $(2)_LIB_FILES, with the extra settings $(3)
define views_session
	@echo "views: $(1) corner, log in $(VIEWS_WORK)/$(1).log"
	@rm -f $@
	@libraries="$$($(VIEWS_FLOW) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')"; \
	test -n "$$libraries" || { echo "views: the flow names no $(1) libraries"; exit 1; }; \
	VIEWS_CORNER=$(1) VIEWS_LIBRARIES="$$libraries" VIEWS_ODB=$(VIEWS_WORK)/ambiguity_solver.odb \
	  VIEWS_SDC=$(VIEWS_WORK)/timing.sdc VIEWS_SPEF=$(VIEWS_DIR)/ambiguity_solver.spef \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/ambiguity_solver_$(1).lib $(3) \
	  laypnr -exit -no_init -no_splash -threads 4 flow/write_views.tcl > $(VIEWS_WORK)/$(1).log 2>&1; \
	status=$$?; grep -E "^(write_views|worst slack)" $(VIEWS_WORK)/$(1).log; \
	test $$status -eq 0 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
	@test -s $(VIEWS_DIR)/ambiguity_solver_$(1).lib
endef

# Drop the driving cells, which write_timing_model counts into every arc
$(VIEWS_WORK)/timing.sdc: $(VIEWS_DIR)/ambiguity_solver_func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Write the slow timing view and the abstract in one session
$(VIEWS_DIR)/ambiguity_solver_slow.lib $(VIEWS_DIR)/ambiguity_solver.lef &: $(VIEWS_WORK)/timing.sdc \
  $(VIEWS_DIR)/ambiguity_solver.spef $(VIEWS_WORK)/ambiguity_solver.odb flow/write_views.tcl
	@rm -f $(VIEWS_DIR)/ambiguity_solver.lef
	$(call views_session,slow,SLOW,VIEWS_LEF=$(VIEWS_DIR)/ambiguity_solver.lef)
	@test -s $(VIEWS_DIR)/ambiguity_solver.lef

# Write the fast timing view after the slow one, never beside it
$(VIEWS_DIR)/ambiguity_solver_fast.lib: $(VIEWS_WORK)/timing.sdc \
  $(VIEWS_DIR)/ambiguity_solver.spef $(VIEWS_WORK)/ambiguity_solver.odb flow/write_views.tcl \
  | $(VIEWS_DIR)/ambiguity_solver_slow.lib
	$(call views_session,fast,FAST)
