# utilization of each level, held to the plan at placement and reported at the final stage
UTILIZATION_DIR := $(CHECKS_DIR)/utilization

# the placed DEF $(1) and final DEF $(2) of a level with the settings $(3) and its blocks' LEFs $(4); the DEFs
# stay off the prerequisites, so that this check never starts a layout stage
utilization = $(PYTHON) scripts/utilization.py --placed $(1) --final $(2) --settings $(3) \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(4),--lef $(lef))

.PHONY: lane-utilization top-utilization
lane-utilization:
	@mkdir -p $(UTILIZATION_DIR)
	$(call utilization,$(lane_PLACED).def,$(lane_FINAL).def,$(lane_SETTINGS),$(lane_ADDITIONAL_LEFS)) \
	  | tee $(UTILIZATION_DIR)/lane.log

top-utilization:
	@mkdir -p $(UTILIZATION_DIR)
	$(call utilization,$(top_PLACED).def,$(top_FINAL).def,$(top_SETTINGS),$(top_ADDITIONAL_LEFS)) \
	  | tee $(UTILIZATION_DIR)/top.log

# the floorplan check's bad lane as the placed layout, and a final layout on another core, with a moved macro
# and an unplaced cell
LANE_UTILIZATION_BAD_FINAL := tests/cases/xpc_lane_utilization_bad.def
LANE_UTILIZATION_BAD_FINDINGS := "PASS instances placement:" "FAIL instances final:" "FAIL utilization at placement:" \
  "FAIL core:" "FAIL blocks:"

.PHONY: lane-utilization-bad
lane-utilization-bad:
	@mkdir -p $(UTILIZATION_DIR)
	$(call refused,$(call utilization,$(LANE_BAD_CASE),$(LANE_UTILIZATION_BAD_FINAL),$(lane_SETTINGS),$(lane_ADDITIONAL_LEFS)),$(UTILIZATION_DIR)/lane_bad.log,$(LANE_UTILIZATION_BAD_FINDINGS))
	@echo "the utilization check refuses the bad case"
