# The power of one run of the lane by unit, kind and register group. The flops' clock-pin power comes from a
# second power run of the same activity with every other flop pin held still.
BREAKDOWN_RUN ?= full
BREAKDOWN_DIR := $(CHECKS_DIR)/power_breakdown
BREAKDOWN_OUT ?= $(BREAKDOWN_DIR)/xpc_lane_$(BREAKDOWN_RUN).rst
BREAKDOWN_TITLE ?= Power breakdown of the lane
BREAKDOWN_SOURCE ?= the $(BREAKDOWN_RUN) run of the lane's power check (``$(lane_POWER_DIR)/$(BREAKDOWN_RUN)``)
breakdown_libs = $(foreach lib,$(POWER_LIBS),--lib $(lib))

$(lane_POWER_DIR)/%_clock.pins.saif: $(lane_POWER_DIR)/%.pins.saif scripts/power_breakdown.py scripts/netlist.py
	$(PYTHON) scripts/power_breakdown.py quiet --saif $< --netlist $(lane_FINAL).v $(breakdown_libs) --out $@

.SECONDARY: $(foreach run,full quarter idle,$(lane_POWER_DIR)/$(run)_clock.pins.saif)

.PHONY: lane-power-breakdown
lane-power-breakdown: $(lane_POWER_DIR)/$(BREAKDOWN_RUN).json $(lane_POWER_DIR)/$(BREAKDOWN_RUN)_clock.json
	@mkdir -p $(BREAKDOWN_DIR) $(dir $(BREAKDOWN_OUT))
	$(PYTHON) scripts/power_breakdown.py report --instances $(lane_POWER_DIR)/$(BREAKDOWN_RUN).instances \
	  --clock-instances $(lane_POWER_DIR)/$(BREAKDOWN_RUN)_clock.instances --saif $(lane_POWER_DIR)/$(BREAKDOWN_RUN).pins.saif \
	  --scope $(lane_POWER_SCOPE) --netlist $(lane_FINAL).v $(breakdown_libs) --clock clk --macro-cell $(SRAM) \
	  --spare-prefix $(SPARE_PREFIX) --title "$(BREAKDOWN_TITLE)" --run "$(BREAKDOWN_SOURCE)" --out $(BREAKDOWN_OUT)
