# Power of a level's placed or clocked stage, before routing: the bench's full run on the stage's netlist,
# then the typical corner with wires estimated from placement, as make lane-stage-power STAGE=3_place
STAGE_POWER_DIR := $(CHECKS_DIR)/stage_power
STAGE_POWER_STAGES := 3_place 4_cts
# the tree is built in 4_cts, and the stages before it time an ideal clock
stage_clock = $(if $(filter 2_% 3_%,$(1)),ideal,propagated)

# the power session of the level $(1) on the stage's DEF $(2) with the clock $(3), the pin activity $(4)
# and the report prefix $(5)
stage_power_session = POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_DEF=$(2) POWER_SDC=$($(1)_POWER_SDC) \
  POWER_CLOCK=$(3) POWER_ACTIVITY=$(4) POWER_SCOPE=$($(1)_POWER_SCOPE) POWER_REPORT=$(5) \
  $(OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/stage_power.tcl > $(5).log 2>&1

# the one-line result of the run named $(1) with the report prefix $(2) and the clock $(3)
stage_power_check = $(PYTHON) scripts/power_ratio.py stage --stage "$(1)" --report $(2) --clock $(3) \
  --annotated $(POWER_ANNOTATED)

# the stage $(3) of the level $(1), design $(2)
define stage_power
$(1)_STAGE_DIR ?= $$($(1)_DIR)
$(1)_STAGE_POWER_$(3) := $$(STAGE_POWER_DIR)/$(2)/$(3)
$(1)_STAGE_NETLIST_$(3) := $$($(1)_STAGE_POWER_$(3))/$(3).v

# The stage's database and its DEF are judged by content and not named as prerequisites, so that this
# run never starts a layout stage. A missing one stops the run here.
$$($(1)_STAGE_POWER_$(3))/layout.stamp: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_STAGE_DIR)/$(3).odb $$($(1)_STAGE_DIR)/$(3).def | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_STAGE_NETLIST_$(3)): $$($(1)_STAGE_POWER_$(3))/layout.stamp flow/stage_netlist.tcl flow/load.tcl
	DESIGN_NAME=$(2) FLOW_SETTINGS=$$($(1)_SETTINGS) LEVEL_DIR=$$($(1)_STAGE_DIR) SDC_FILE=$$($(1)_SDC_FILE) \
	  ADDITIONAL_LEFS="$$($(1)_ADDITIONAL_LEFS)" ADDITIONAL_LIBS="$$($(1)_ADDITIONAL_LIBS)" \
	  NETLIST_STEP=$(3) NETLIST_OUT=$$@ $$(call layout,flow/stage_netlist.tcl,$$(@D)/netlist.log,)

# the final run's files with the stage's netlist for the level's own
$$($(1)_STAGE_POWER_$(3))/files.f: $$($(1)_STAGE_NETLIST_$(3)) \
  $$(filter-out $$($(1)_POWER_NETLISTS),$$($(1)_POWER_SIM_FILES))
	printf '%s\n' $$(patsubst $$($(1)_FINAL).v,$$<,$$($(1)_POWER_SIM_FILES)) > $$@

$$($(1)_STAGE_POWER_$(3))/full.nets.saif: $$($(1)_STAGE_POWER_$(3))/files.f
	$$(call power_simulation,$(1),full,$$<,$$@)

$$($(1)_STAGE_POWER_$(3))/full.pins.saif: $$($(1)_STAGE_POWER_$(3))/full.nets.saif scripts/power_ratio.py scripts/netlist.py
	$$(call pin_activity,$(1),full,$$<,$$(patsubst $$($(1)_FINAL).v,$$($(1)_STAGE_NETLIST_$(3)),$$($(1)_POWER_NETLISTS)),$$@)

$$($(1)_STAGE_POWER_$(3))/full.json: $$($(1)_STAGE_POWER_$(3))/full.pins.saif $$($(1)_STAGE_POWER_$(3))/layout.stamp \
  scripts/stage_power.tcl $$($(1)_POWER_SDC_DEPS)
	$$(call stage_power_session,$(1),$$($(1)_STAGE_DIR)/$(3).def,$$(call stage_clock,$(3)),$$<,$$(basename $$@))

.SECONDARY: $$($(1)_STAGE_POWER_$(3))/full.nets.saif $$($(1)_STAGE_POWER_$(3))/full.pins.saif

# the one-line result, with each group set against the final run's where that run has a report
$(1)_STAGE_POWER_REFERENCE ?= $$($(1)_POWER_DIR)/full
$$($(1)_STAGE_POWER_$(3))/summary.txt: $$($(1)_STAGE_POWER_$(3))/full.json scripts/power_ratio.py
	$$(call stage_power_check,$(2) $(3),$$(basename $$<),$$(call stage_clock,$(3))) --summary $$@.new \
	  $$(if $$(wildcard $$($(1)_STAGE_POWER_REFERENCE).json),--reference $$($(1)_STAGE_POWER_REFERENCE)) \
	  | tee $$(@D)/stage_power.log
	mv $$@.new $$@
endef

$(foreach stage,$(STAGE_POWER_STAGES),$(eval $(call stage_power,lane,xpc_lane,$(stage))))

.PHONY: lane-stage-power
lane-stage-power: $(if $(filter $(STAGE_POWER_STAGES),$(STAGE)),$(lane_STAGE_POWER_$(STAGE))/summary.txt)
	@test -n "$(filter $(STAGE_POWER_STAGES),$(STAGE))" || \
	  { echo "FAIL stage power: STAGE=$(STAGE) is none of $(STAGE_POWER_STAGES)"; exit 1; }

# The run must refuse activity whose names are not the netlist's, on the clocked stage, and a stage whose
# database is missing.
LANE_STAGE_POWER_BAD := $(STAGE_POWER_DIR)/xpc_lane/bad
STAGE_POWER_BAD_FINDINGS := "FAIL xpc_lane foreign power:"
STAGE_POWER_MISSING_FINDINGS := "sha256sum: $(LANE_STAGE_POWER_BAD)/none/4_cts.odb: No such file"

.PHONY: lane-stage-power-bad
lane-stage-power-bad: $(lane_STAGE_POWER_4_cts)/layout.stamp
	mkdir -p $(LANE_STAGE_POWER_BAD)
	$(call stage_power_session,lane,$(lane_STAGE_DIR)/4_cts.def,propagated,$(POWER_FOREIGN_CASE),$(LANE_STAGE_POWER_BAD)/foreign)
	$(call refused,$(call stage_power_check,xpc_lane foreign,$(LANE_STAGE_POWER_BAD)/foreign,propagated),\
	  $(LANE_STAGE_POWER_BAD)/foreign_check.log,$(STAGE_POWER_BAD_FINDINGS))
	! $(MAKE) --no-print-directory lane-stage-power STAGE=4_cts lane_STAGE_DIR=$(LANE_STAGE_POWER_BAD)/none \
	  STAGE_POWER_DIR=$(LANE_STAGE_POWER_BAD) > $(LANE_STAGE_POWER_BAD)/missing.log 2>&1
	cat $(LANE_STAGE_POWER_BAD)/missing.log
	for line in $(STAGE_POWER_MISSING_FINDINGS); do grep -q "^$$line" $(LANE_STAGE_POWER_BAD)/missing.log || \
	  { echo "the missing stage is not refused: $$line"; exit 1; }; done
	@echo "the stage power run refuses the bad cases"
