# power tables and static IR drop of both levels, on the power check's runs
POWER_TABLES_DIR := $(CHECKS_DIR)/power_tables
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
	@sha256sum $$($(1)_FINAL).def $$($(1)_GRID_LEFS) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/grid.done: THREADS = $$(POWER_THREADS)
$(2)/grid.done: $(2)/cases.stamp $(2)/layout.stamp scripts/power_grid.tcl
	GRID_LEFS="$$($(1)_GRID_LEFS)" GRID_DEF=$$($(1)_FINAL).def GRID_DIR=$(2) GRID_CASES="$$(GRID_CASES)" \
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
  --$(level)-def $($(level)_FINAL).def $(foreach block,$($(level)_POWER_BLOCK_INSTANCES),--$(level)-block $(block))) \
  --lane-grid $(1) --top-grid $(2) --lane-signoff $(3) --top-signoff $(SIGNOFF_DIR)/$(top_LEVEL)/report.json \
  --volts $(POWER_VOLTS) --scale $(IR_SCALE) --limit $(IR_LIMIT) --annotated $(POWER_ANNOTATED) $(if $(4),--out $(4))

.PHONY: power-tables power-tables-bad
power-tables: $(lane_GRID_DIR)/grid.done $(top_GRID_DIR)/grid.done
	$(call power_tables,$(lane_GRID_DIR),$(top_GRID_DIR),$(SIGNOFF_DIR)/$(lane_LEVEL)/report.json,$(POWER_TABLES_DIR)/power_tables.rst) \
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

# full load at the slow, typical and fast corners, on the same activity
POWER_CORNER_LIBS = $(foreach corner,$(POWER_CORNER) $(POWER_CORNERS),\
  $(foreach lib,$(call power_libs,$(corner)),--lib $(corner)=$(lib)))
POWER_CORNER_PARASITICS = $(foreach level,lane top,\
  $(foreach file,$(call power_parasitics,$(level)),--parasitics $(level):$(POWER_CORNER)=$(file)) \
  $(foreach corner,$(POWER_CORNERS),$(foreach file,$(call power_parasitics,$(level),$(call corner_speed,$(corner))),\
  --parasitics $(level):$(corner)=$(file))))
POWER_CORNER_RUNS = $(foreach level,lane top,$($(level)_POWER_DIR)/full.json \
  $(foreach corner,$(POWER_CORNERS),$($(level)_POWER_DIR)/full_$(call corner_speed,$(corner)).json))
power_corner_reports = --report $(1):$(POWER_CORNER)=$(2)/full \
  $(foreach corner,$(POWER_CORNERS),--report $(1):$(corner)=$(2)/full_$(call corner_speed,$(corner)))

# the check on the lane's reports in $(1) and the top's in $(2), each corner's libraries $(3) and each run's
# parasitics $(4) as expected, tables to $(5)
power_corners = $(PYTHON) scripts/power_tables.py corners $(call power_corner_reports,lane,$(1)) \
  $(call power_corner_reports,top,$(2)) $(foreach block,$(top_POWER_BLOCK_INSTANCES),--top-block $(block)) \
  --reference $(POWER_CORNER) $(3) $(4) --annotated $(POWER_ANNOTATED) $(if $(5),--out $(5))

.PHONY: power-corners power-corners-bad
power-tables: power-corners
power-corners: $(POWER_CORNER_RUNS)
	@mkdir -p $(POWER_TABLES_DIR)
	$(call power_corners,$(lane_POWER_DIR),$(top_POWER_DIR),$(POWER_CORNER_LIBS),$(POWER_CORNER_PARASITICS),$(POWER_TABLES_DIR)/power_corners.rst) \
	  | tee $(POWER_TABLES_DIR)/power_corners.log

# The check must refuse the memory's fast view named at -40 C, which the kit lacks, and apart from that a lane
# without its fast parasitics beside a top whose slow report holds a line it cannot read. The bad report is a
# copy of the top's with a column added to the count of unannotated pins.
POWER_CORNERS_BAD_DIR := $(POWER_TABLES_DIR)/bad/corners
POWER_CORNERS_LIBRARY_FINDINGS := "FAIL lane fast library:" "FAIL top fast library:" "PASS lane slow power:" \
  "PASS top slow power:"
POWER_CORNERS_REPORT_FINDINGS := "FAIL lane fast parasitics:" "FAIL top slow report:" "PASS lane slow power:" \
  "PASS top fast power:"

power-tables-bad: power-corners-bad
power-corners-bad: $(POWER_CORNER_RUNS)
	rm -rf $(POWER_CORNERS_BAD_DIR) && mkdir -p $(POWER_CORNERS_BAD_DIR)
	cp $(top_POWER_DIR)/full{,_slow,_fast}.{json,annotation,parasitics,instances,inputs} $(POWER_CORNERS_BAD_DIR)
	sed -i 's/^unannotated .*/& (0.0%)/' $(POWER_CORNERS_BAD_DIR)/full_slow.annotation
	$(call refused,$(call power_corners,$(lane_POWER_DIR),$(top_POWER_DIR),$(subst _m55C.lib,_m40C.lib,$(POWER_CORNER_LIBS)),\
	  $(POWER_CORNER_PARASITICS),),$(POWER_CORNERS_BAD_DIR)/library.log,$(POWER_CORNERS_LIBRARY_FINDINGS))
	$(call refused,$(call power_corners,$(lane_POWER_DIR),$(POWER_CORNERS_BAD_DIR),$(POWER_CORNER_LIBS),\
	  $(subst $(lane_FINAL)_fast.spef,$(POWER_CORNERS_BAD_DIR)/6_final_fast.spef,$(POWER_CORNER_PARASITICS)),),\
	  $(POWER_CORNERS_BAD_DIR)/report.log,$(POWER_CORNERS_REPORT_FINDINGS))
	@echo "the corner check refuses the bad cases"
