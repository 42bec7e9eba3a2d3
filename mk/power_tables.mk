# power tables and static IR drop of both levels, on the power check's runs
POWER_TABLES_DIR := build/checks/power_tables
SIGNOFF_DIR := build/signoff
POWER_VOLTS := 1.2
IR_SCALE := 1.25
# percent of the supply per rail, for the lane's and the top's drops together
IR_LIMIT := 2
GRID_CASES := full quarter idle full_125
# the sign-off's ir check feeds the top at squares of the TopMetal2 straps' width
POWER_TAP_SIZE := 8

lane_GRID_LEFS = $(POWER_LEFS)
lane_GRID_TAPS :=
top_GRID_LEFS = $(POWER_LEFS) $(top_ADDITIONAL_LEFS)
top_GRID_TAPS = $(top_SIGNOFF)

# the grid analysis of the level $(1) on the cases in the folder $(2)
define power_grid
$(2)/layout.stamp: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_DIR)/6_final.def $$($(1)_GRID_LEFS) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/grid.done: THREADS = $$(POWER_THREADS)
$(2)/grid.done: $(2)/cases.stamp $(2)/layout.stamp scripts/power_grid.tcl
	GRID_LEFS="$$($(1)_GRID_LEFS)" GRID_DEF=$$($(1)_DIR)/6_final.def GRID_DIR=$(2) GRID_CASES="$$(GRID_CASES)" \
	  GRID_VOLTS=$$(POWER_VOLTS) GRID_SOURCES="$$(if $$($(1)_GRID_TAPS),VDD $(2)/VDD.vsrc VSS $(2)/VSS.vsrc)" \
	  $$(call layout,scripts/power_grid.tcl,$(2)/grid.log,power_grid)
	touch $$@
endef

# each case's power, from the power check's runs, with each lane summed at the top
define power_cases
$(1)_GRID_DIR := $(POWER_TABLES_DIR)/$(2)

$$($(1)_GRID_DIR)/cases.stamp: $$(foreach run,full quarter idle,$$($(1)_POWER_DIR)/$$(run).json) scripts/power_tables.py \
  $$($(1)_GRID_TAPS)
	mkdir -p $$(@D)
	$$(PYTHON) scripts/power_tables.py prepare $$(foreach run,full quarter idle,--case $$(run)=$$($(1)_POWER_DIR)/$$(run)) \
	  --case full_125=$$($(1)_POWER_DIR)/full@$$(IR_SCALE) $$(foreach block,$$($(1)_POWER_BLOCK_INSTANCES),--block $$(block)) \
	  $$(if $$($(1)_GRID_TAPS),--taps $$($(1)_GRID_TAPS) --tap-size $$(POWER_TAP_SIZE) --rail VDD=$$(POWER_VOLTS) --rail VSS=0) \
	  --out $$(@D) > $$(@D)/prepare.log
	touch $$@
endef

$(eval $(call power_cases,lane,xpc_lane))
$(eval $(call power_cases,top,xpc_top))
$(eval $(call power_grid,lane,$(lane_GRID_DIR)))
$(eval $(call power_grid,top,$(top_GRID_DIR)))

# the judgement with the lane's grid $(1), the top's grid $(2) and the lane's sign-off report $(3), tables to $(4)
power_tables = $(PYTHON) scripts/power_tables.py check \
  $(foreach level,lane top,--$(level)-power $($(level)_POWER_DIR) --$(level)-settings $($(level)_SIGNOFF) \
  --$(level)-def $($(level)_DIR)/6_final.def $(foreach block,$($(level)_POWER_BLOCK_INSTANCES),--$(level)-block $(block))) \
  --lane-grid $(1) --top-grid $(2) --lane-signoff $(3) --top-signoff $(SIGNOFF_DIR)/xpc_top/report.json \
  --volts $(POWER_VOLTS) --scale $(IR_SCALE) --limit $(IR_LIMIT) --annotated $(POWER_ANNOTATED) $(if $(4),--out $(4))

.PHONY: power-tables power-tables-bad
power-tables: $(lane_GRID_DIR)/grid.done $(top_GRID_DIR)/grid.done
	$(call power_tables,$(lane_GRID_DIR),$(top_GRID_DIR),$(SIGNOFF_DIR)/xpc_lane/report.json,$(POWER_TABLES_DIR)/power_tables.rst) \
	  | tee $(POWER_TABLES_DIR)/power_tables.log

# The check must refuse a top whose lanes draw far more at 1.25 times full load than the power runs give, and
# a lane's sign-off report of another layout. The top's bad grid runs every case, so that only that one is bad.
GRID_OVERLOAD_CASE := tests/cases/xpc_top_grid_overload.txt
SIGNOFF_FOREIGN_CASE := tests/cases/xpc_lane_signoff_foreign.json
POWER_TABLES_BAD_FINDINGS := "FAIL top full_125 power:" "FAIL VDD sum:" "FAIL VSS sum:" "FAIL lane signoff:" \
  "PASS lane full_125 power:" "PASS top full power:"
top_BAD_GRID_DIR := $(POWER_TABLES_DIR)/bad/xpc_top
POWER_TABLES_BAD_CHECK = $(call power_tables,$(lane_GRID_DIR),$(top_BAD_GRID_DIR),$(SIGNOFF_FOREIGN_CASE),)

$(top_BAD_GRID_DIR)/cases.stamp: $(top_GRID_DIR)/cases.stamp $(GRID_OVERLOAD_CASE)
	mkdir -p $(@D)
	cp $(foreach case,$(GRID_CASES),$(top_GRID_DIR)/$(case).power) $(top_GRID_DIR)/VDD.vsrc $(top_GRID_DIR)/VSS.vsrc $(@D)
	awk -F '\t' -v OFS='\t' 'NR == FNR { watts[$$1] = $$2; next } $$1 in watts { $$2 = watts[$$1] } { print }' \
	  $(GRID_OVERLOAD_CASE) $(top_GRID_DIR)/full_125.power > $(@D)/full_125.power
	touch $@

$(eval $(call power_grid,top,$(top_BAD_GRID_DIR)))

power-tables-bad: $(lane_GRID_DIR)/grid.done $(top_BAD_GRID_DIR)/grid.done
	$(call refused,$(POWER_TABLES_BAD_CHECK),$(POWER_TABLES_DIR)/power_tables_bad.log,$(POWER_TABLES_BAD_FINDINGS))
	@echo "the power tables check refuses the bad cases"
