# Clock and macro activity of the lane's final netlist in the full, quarter and idle runs of the power check,
# against the rules of constraints/xpc_lane_clock_activity.txt. The runs are those of the power check, and a
# missing one fails the check.
ACTIVITY_DIR := build/checks/clock_activity
ACTIVITY_RULES := constraints/xpc_lane_clock_activity.txt
ACTIVITY_READ_PINS := A_MEN A_REN
clock_activity = $(PYTHON) scripts/clock_activity.py --rules $(1) $(foreach run,$(2),--workload $(run)) \
  --scope $(lane_POWER_SCOPE) --netlist $(lane_FINAL).v $(foreach lib,$(POWER_LIBS),--lib $(lib)) --clock clk \
  --macro-cell $(SRAM) $(foreach pin,$(ACTIVITY_READ_PINS),--read-pin $(pin)) --spare-prefix $(SPARE_PREFIX)
lane_ACTIVITY_RUNS = $(foreach run,full quarter idle,$(run)=$(lane_POWER_DIR)/$(run).pins.saif)

.PHONY: lane-clock-activity
lane-clock-activity: $(foreach run,full quarter idle,$(lane_POWER_DIR)/$(run).pins.saif)
	@mkdir -p $(ACTIVITY_DIR)
	$(call clock_activity,$(ACTIVITY_RULES),$(lane_ACTIVITY_RUNS)) | tee $(ACTIVITY_DIR)/xpc_lane.log
