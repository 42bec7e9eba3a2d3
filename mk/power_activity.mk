# Clock and macro activity of the lane's final netlist in the full, quarter and idle runs of the power check,
# against the rules of constraints/xpc_lane_clock_activity.txt. The runs are those of the power check, and a
# missing one fails the check.
ACTIVITY_DIR := $(CHECKS_DIR)/clock_activity
ACTIVITY_RULES := constraints/xpc_lane_clock_activity.txt
ACTIVITY_READ_PINS := A_MEN A_REN
clock_activity = $(PYTHON) scripts/clock_activity.py --rules $(1) $(foreach run,$(2),--workload $(run)) \
  --scope $(lane_POWER_SCOPE) --netlist $(lane_FINAL).v $(foreach lib,$(POWER_LIBS),--lib $(lib)) --clock clk \
  --macro-cell $(SRAM) $(foreach pin,$(ACTIVITY_READ_PINS),--read-pin $(pin)) --spare-prefix $(SPARE_PREFIX)
lane_ACTIVITY_RUNS = $(foreach run,full quarter idle,$(run)=$(lane_POWER_DIR)/$(run).pins.saif)

.PHONY: lane-clock-activity lane-clock-activity-bad
lane-clock-activity: $(foreach run,full quarter idle,$(lane_POWER_DIR)/$(run).pins.saif)
	@mkdir -p $(ACTIVITY_DIR)
	$(call clock_activity,$(ACTIVITY_RULES),$(lane_ACTIVITY_RUNS)) | tee $(ACTIVITY_DIR)/xpc_lane.log

# Each run with the counter's gate left open, the macros reading while the pipeline is empty and the root gate
# toggling at idle must fail every rule kind, while the full run's reads, which the edit lowers, still pass.
# Rules that the check can't apply and a missing run must fail too.
ACTIVITY_BAD_CASE := tests/cases/xpc_clock_activity_bad.sed
ACTIVITY_BAD_RULES := tests/cases/xpc_clock_activity_bad_rules.txt
ACTIVITY_BAD_FINDINGS := "FAIL clock full u_telemetry.g_counter" "PASS macro-reads full" \
  "FAIL macro-reads quarter" "FAIL macro-reads idle" "FAIL root-gate idle u_root_gate:"
ACTIVITY_UNRUN_FINDINGS := "FAIL idle activity:" "FAIL clock full u_telemetry.g_counter.7.\.value: the pattern" \
  "FAIL clock slow" "FAIL root-gate full u_telemetry: the instance"
ACTIVITY_UNREAD_RULES := tests/cases/xpc_clock_activity_unread_rules.txt
ACTIVITY_UNREAD_FINDINGS := "FAIL clock activity inputs:"

lane-clock-activity-bad: $(foreach run,full quarter idle,$(lane_POWER_DIR)/$(run).pins.saif)
	@mkdir -p $(ACTIVITY_DIR)/bad
	@for run in full quarter idle; do \
	  $(call bad_copy,$(ACTIVITY_BAD_CASE),$(lane_POWER_DIR)/$$run.pins.saif,$(ACTIVITY_DIR)/bad/$$run.pins.saif); done
	@$(call refused,$(call clock_activity,$(ACTIVITY_RULES),$(foreach run,full quarter idle,\
	  $(run)=$(ACTIVITY_DIR)/bad/$(run).pins.saif)),$(ACTIVITY_DIR)/bad.log,$(ACTIVITY_BAD_FINDINGS))
	@$(call refused,$(call clock_activity,$(ACTIVITY_BAD_RULES),full=$(lane_POWER_DIR)/full.pins.saif \
	  idle=$(ACTIVITY_DIR)/bad/missing.pins.saif),$(ACTIVITY_DIR)/unrun.log,$(ACTIVITY_UNRUN_FINDINGS))
	@$(call refused,$(call clock_activity,$(ACTIVITY_UNREAD_RULES),$(lane_ACTIVITY_RUNS)),$(ACTIVITY_DIR)/unread.log,\
	  $(ACTIVITY_UNREAD_FINDINGS))
	@echo "the clock activity check refuses the bad cases"
