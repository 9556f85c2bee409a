# Trials of one unit alone

# Synthesis and placement of a unit outside the block's build, kept apart from
# synth.mk and pnr.mk so that a change here redoes no stage of the block

# One unit alone with the block's settings, for trials of its arithmetic.
# Give UNIT_TOP, UNIT_FILES, UNIT_SDC and UNIT_DIR, and UNIT_EFFORT for an
# effort other than the block's.
.PHONY: synth-unit

synth-unit:
	$(if $(filter build/%,$(UNIT_DIR)),,$(error UNIT_DIR must lie under build/))
	@echo "synth-unit: gatesyn on $(UNIT_TOP), log in $(UNIT_DIR)/synth.log"
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR)
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_EFFORT="$(UNIT_EFFORT)" gatesyn tools/synth_unit.tcl $(UNIT_TOP) $(UNIT_DIR) $(UNIT_SDC) $(UNIT_FILES) \
	  > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@grep -h "Warning\|ERROR" $(UNIT_DIR)/synth.log || true
	@cat $(UNIT_DIR)/results.txt

# One synthesized unit placed alone, for trials of its arithmetic. Give
# UNIT_TOP, UNIT_SDC and the UNIT_DIR of its make synth-unit run, and
# UNIT_VCD, UNIT_SCOPE and UNIT_VCD_END for power on a simulation's activity.
.PHONY: place-unit

UNIT_PLACE_SCRIPT ?= runs/refit_products/place_unit.tcl

place-unit:
	@echo "place-unit: laypnr on $(UNIT_DIR)/$(UNIT_TOP).v, log in $(UNIT_DIR)/place.log"
	@UNIT_TOP=$(UNIT_TOP) UNIT_DIR=$(UNIT_DIR) UNIT_SDC=$(UNIT_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  UNIT_VCD=$(UNIT_VCD) UNIT_SCOPE=$(UNIT_SCOPE) UNIT_VCD_END=$(UNIT_VCD_END) \
	  laypnr -exit $(UNIT_PLACE_SCRIPT) > $(UNIT_DIR)/place.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/place.log; exit 1; }
	@grep "^place-unit" -A3 $(UNIT_DIR)/place.log | tail -n 8

# Recovery trials of cell choice and router settings, each in build/trial_NAME,
# for runs/recovery_trials. Give the trials' names in TRIALS.
.PHONY: recovery-trials

recovery-trials:
	$(if $(TRIALS),,$(error TRIALS names no trial))
	tools/recovery_trials.sh $(TRIALS)
