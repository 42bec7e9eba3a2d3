# Standard-cell power at idle and power with macros at quarter load, each against full load, from the
# testbench's full, quarter and idle runs on the final netlists at the typical corner
POWER_DIR := $(CHECKS_DIR)/power
POWER_THREADS := 4
POWER_CORNER := typ_1p20V_25C
POWER_BENCH := tb/xpc_tb_model.sv tb/xpc_tb.sv
IDLE_POWER_LIMIT := 15
QUARTER_POWER_LIMIT := 40
# signoff's own power check asks the same share of its full run, below which the power tool's default
# activity would stand in for too many pins
POWER_ANNOTATED := 95
POWER_LEFS = $(TECH_LEF) $(SC_LEF) $(lane_ADDITIONAL_LEFS)
power_libs = $(call corner_cells,$(1)) $(call corner_sram,$(1))
POWER_LIBS = $(call power_libs,$(POWER_CORNER))
corner_spef = $($(1)_FINAL)_$(call corner_speed,$(2)).spef
power_spef = $(call corner_spef,$(1),$(POWER_CORNER))

# the flat top with each lane's netlist and parasitics, in the bench as it stands
top_POWER_NETLISTS = $(top_FINAL).v $(lane_FINAL).v
top_POWER_SIM_FILES = $(SIM_MODELS) $(top_POWER_NETLISTS) $(POWER_BENCH)
top_POWER_SCOPE := xpc_tb/dut
top_POWER_SDC := $(top_SDC_FILE)
top_POWER_SDC_DEPS := $(top_SDC_DEPS)
top_POWER_BLOCK_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
top_POWER_LEVELS := top lane
top_POWER_LAYOUT = $(top_POWER_NETLISTS) $(call power_spef,top) $(call power_spef,lane)

# a lane alone, as the lane's own sign-off takes it: u_lane0 of the bench with the top's RTL around it
lane_POWER_NETLISTS = $(lane_FINAL).v
lane_POWER_SIM_FILES = $(SIM_MODELS) $(lane_POWER_NETLISTS) $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) \
  $(POWER_BENCH)
lane_POWER_SCOPE := xpc_tb/dut/u_lane0
lane_POWER_SDC := $(lane_SDC_FILE)
lane_POWER_SDC_DEPS := $(lane_SDC_DEPS)
lane_POWER_BLOCK_INSTANCES :=
lane_POWER_LEVELS := lane
lane_POWER_LAYOUT = $(lane_POWER_NETLISTS) $(call power_spef,lane)

# the bench's run $(2) at the core clock's period with the files listed in $(3), writing the net activity of the level $(1)'s scope to $(4)
power_simulation = $(call activity_simulation,xpc_tb,$(3),+test=$(2) +period_ns=$(CLK_PERIOD),$($(1)_POWER_SCOPE),$(4)) > $(dir $(4))$(2).sim.log 2>&1

# the run $(2)'s net activity $(3) on every cell pin of the netlists $(4) of the level $(1), into $(5)
pin_activity = $(PYTHON) scripts/power_ratio.py activity --workload $(2) --saif $(3) --log $(dir $(3))$(2).sim.log \
  --scope $($(1)_POWER_SCOPE) $(foreach netlist,$(4),--netlist $(netlist)) --top $($(1)_DESIGN_NAME) --out $(5)

power_check = $(PYTHON) scripts/power_ratio.py check $(foreach run,$(1),--workload $(run)) \
  --idle-limit $(IDLE_POWER_LIMIT) --quarter-limit $(QUARTER_POWER_LIMIT) --annotated $(POWER_ANNOTATED)

# the power check of one level: $(1) the level, $(2) the design
define power_level
$(1)_POWER_DIR := $(POWER_DIR)/$(2)
$(1)_POWER_REPORTS = $$(foreach run,full quarter idle,$$(run)=$$($(1)_POWER_DIR)/$$(run))

# The final netlists and parasitics are judged by content and not named as prerequisites, because their
# rules would rebuild the layout. A missing one stops the check here.
$$($(1)_POWER_DIR)/layout.stamp: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_POWER_LAYOUT) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_POWER_DIR)/files.f: $$($(1)_POWER_DIR)/layout.stamp \
  $$(filter-out $$($(1)_POWER_NETLISTS),$$($(1)_POWER_SIM_FILES))
	printf '%s\n' $$($(1)_POWER_SIM_FILES) > $$@

# each run's net activity, then the same on every cell pin
$$($(1)_POWER_DIR)/%.nets.saif: $$($(1)_POWER_DIR)/files.f
	$$(call power_simulation,$(1),$$*,$$<,$$@)

$$($(1)_POWER_DIR)/%.pins.saif: $$($(1)_POWER_DIR)/%.nets.saif scripts/power_ratio.py scripts/netlist.py
	$$(call pin_activity,$(1),$$*,$$<,$$($(1)_POWER_NETLISTS),$$@)

# the top's and the blocks' parasitics without the nets that cross between them, and those nets' loads
ifneq ($$($(1)_POWER_BLOCK_INSTANCES),)
$(1)_POWER_SPEF := $$($(1)_POWER_DIR)/top.spef
$(1)_POWER_BLOCKS = $$(foreach instance,$$($(1)_POWER_BLOCK_INSTANCES),$$(instance) $$($(1)_POWER_DIR)/block.spef)
$(1)_POWER_WIRE_LOADS := $$($(1)_POWER_DIR)/wire_loads.txt

$$($(1)_POWER_DIR)/wire_loads.txt: $$($(1)_POWER_DIR)/layout.stamp scripts/power_ratio.py
	$$(PYTHON) scripts/power_ratio.py parasitics --spef $$(call power_spef,$(1)) --block-spef $$(call power_spef,lane) \
	  $$(foreach instance,$$($(1)_POWER_BLOCK_INSTANCES),--instance $$(instance)) --out-spef $$($(1)_POWER_SPEF) \
	  --out-block-spef $$($(1)_POWER_DIR)/block.spef --out-loads $$@ > $$(@D)/parasitics.log
else
$(1)_POWER_SPEF = $$(call power_spef,$(1))
$(1)_POWER_BLOCKS :=
$(1)_POWER_WIRE_LOADS :=
endif

$$($(1)_POWER_DIR)/%.json: $$($(1)_POWER_DIR)/%.pins.saif $$($(1)_POWER_DIR)/layout.stamp $$($(1)_POWER_WIRE_LOADS) \
  scripts/power_ratio.tcl $$($(1)_POWER_SDC_DEPS)
	POWER_LEFS="$$(POWER_LEFS)" POWER_LIBS="$$(POWER_LIBS)" POWER_NETLISTS="$$($(1)_POWER_NETLISTS)" \
	  POWER_DESIGN=$(2) POWER_SDC=$$($(1)_POWER_SDC) POWER_SPEF=$$($(1)_POWER_SPEF) \
	  POWER_BLOCK_SPEFS="$$($(1)_POWER_BLOCKS)" POWER_WIRE_LOADS="$$($(1)_POWER_WIRE_LOADS)" \
	  POWER_ACTIVITY=$$< POWER_SCOPE=$$($(1)_POWER_SCOPE) POWER_REPORT=$$(basename $$@) \
	  $$(OPENROAD) -no_splash -threads $$(POWER_THREADS) -exit scripts/power_ratio.tcl > $$(basename $$@).log 2>&1

.SECONDARY: $$(foreach run,full quarter idle,$$($(1)_POWER_DIR)/$$(run).nets.saif $$($(1)_POWER_DIR)/$$(run).pins.saif)

.PHONY: $(1)-power-ratio $(1)-power-ratio-bad
$(1)-power-ratio: $$(foreach run,full quarter idle,$$($(1)_POWER_DIR)/$$(run).json)
	$$(call power_check,$$($(1)_POWER_REPORTS)) | tee $$($(1)_POWER_DIR)/power_ratio.log

# The check must refuse the full run's activity given as idle, where the pipeline still toggles, and an
# activity file whose names are not the netlist's. Both pass through the same power run as the workloads.
$$($(1)_POWER_DIR)/idle_bad.pins.saif: $$($(1)_POWER_DIR)/full.pins.saif
	cp $$< $$@

$$($(1)_POWER_DIR)/quarter_bad.pins.saif: $$(POWER_FOREIGN_CASE)
	mkdir -p $$(@D) && cp $$< $$@

$(1)-power-ratio-bad: $$(foreach run,full quarter_bad idle_bad,$$($(1)_POWER_DIR)/$$(run).json)
	$$(call refused,$$(call power_check,full=$$($(1)_POWER_DIR)/full quarter=$$($(1)_POWER_DIR)/quarter_bad \
	  idle=$$($(1)_POWER_DIR)/idle_bad),$$($(1)_POWER_DIR)/power_ratio_bad.log,$$(POWER_BAD_FINDINGS))
	$$(call refused,$$(PYTHON) scripts/power_ratio.py activity --workload cut --saif $$(POWER_CUT_CASE) \
	  --scope $$($(1)_POWER_SCOPE) $$(foreach netlist,$$($(1)_POWER_NETLISTS),--netlist $$(netlist)) --top $(2) \
	  --out $$($(1)_POWER_DIR)/cut.pins.saif,$$($(1)_POWER_DIR)/power_cut_bad.log,$$(POWER_CUT_FINDINGS))
	@echo "the power check refuses the bad cases"
endef

POWER_FOREIGN_CASE := tests/cases/xpc_power_foreign.saif
POWER_CUT_CASE := tests/cases/xpc_power_cut.saif
POWER_BAD_FINDINGS := "FAIL quarter activity:" "FAIL idle ratio:" "FAIL quarter ratio:" "PASS full activity:"
POWER_CUT_FINDINGS := "FAIL cut activity:"

$(eval $(call power_level,top,xpc_top))
$(eval $(call power_level,lane,xpc_lane))

.PHONY: power-ratio power-ratio-bad
power-ratio: top-power-ratio
power-ratio-bad: top-power-ratio-bad

# Full load at the slow and fast corners, on the full run's activity at the typical corner, with each corner's
# cells, memory and parasitics: $(1) the level, $(2) the design, $(3) the corner, $(4) its speed
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C

define power_corner
$(1)_POWER_$(4) := $$($(1)_POWER_DIR)/full_$(4)
$(1)_POWER_LIBS_$(4) := $$(call power_libs,$(3))
$(1)_POWER_LAYOUT_$(4) = $$($(1)_POWER_NETLISTS) $$(foreach level,$$($(1)_POWER_LEVELS),$$(call corner_spef,$$(level),$(3)))

# a missing library or parasitics file stops the run here
$$($(1)_POWER_DIR)/$(4).stamp: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_POWER_LAYOUT_$(4)) $$($(1)_POWER_LIBS_$(4)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

ifneq ($$($(1)_POWER_BLOCK_INSTANCES),)
$(1)_POWER_SPEF_$(4) := $$($(1)_POWER_DIR)/top_$(4).spef
$(1)_POWER_BLOCKS_$(4) = $$(foreach instance,$$($(1)_POWER_BLOCK_INSTANCES),$$(instance) $$($(1)_POWER_DIR)/block_$(4).spef)
$(1)_POWER_WIRE_LOADS_$(4) := $$($(1)_POWER_DIR)/wire_loads_$(4).txt

$$($(1)_POWER_WIRE_LOADS_$(4)): $$($(1)_POWER_DIR)/$(4).stamp scripts/power_ratio.py
	$$(PYTHON) scripts/power_ratio.py parasitics --spef $$(call corner_spef,$(1),$(3)) --block-spef $$(call corner_spef,lane,$(3)) \
	  $$(foreach instance,$$($(1)_POWER_BLOCK_INSTANCES),--instance $$(instance)) --out-spef $$($(1)_POWER_SPEF_$(4)) \
	  --out-block-spef $$($(1)_POWER_DIR)/block_$(4).spef --out-loads $$@ > $$(@D)/parasitics_$(4).log
else
$(1)_POWER_SPEF_$(4) = $$(call corner_spef,$(1),$(3))
$(1)_POWER_BLOCKS_$(4) :=
$(1)_POWER_WIRE_LOADS_$(4) :=
endif

$$($(1)_POWER_$(4)).json: $$($(1)_POWER_DIR)/full.pins.saif $$($(1)_POWER_DIR)/$(4).stamp $$($(1)_POWER_WIRE_LOADS_$(4)) \
  scripts/power_ratio.tcl $$($(1)_POWER_SDC_DEPS)
	POWER_LEFS="$$(POWER_LEFS)" POWER_LIBS="$$($(1)_POWER_LIBS_$(4))" POWER_NETLISTS="$$($(1)_POWER_NETLISTS)" \
	  POWER_DESIGN=$(2) POWER_SDC=$$($(1)_POWER_SDC) POWER_SPEF=$$($(1)_POWER_SPEF_$(4)) \
	  POWER_BLOCK_SPEFS="$$($(1)_POWER_BLOCKS_$(4))" POWER_WIRE_LOADS="$$($(1)_POWER_WIRE_LOADS_$(4))" \
	  POWER_ACTIVITY=$$< POWER_SCOPE=$$($(1)_POWER_SCOPE) POWER_REPORT=$$($(1)_POWER_$(4)) \
	  $$(OPENROAD) -no_splash -threads $$(POWER_THREADS) -exit scripts/power_ratio.tcl > $$($(1)_POWER_$(4)).log 2>&1
endef

$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner,top,xpc_top,$(corner),$(call corner_speed,$(corner)))))
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner,lane,xpc_lane,$(corner),$(call corner_speed,$(corner)))))

# the parasitics that the power run of the level $(1) reads, with $(2) empty at the typical corner or the
# speed of another, as the corner check expects them
power_parasitics = $($(1)_POWER_SPEF$(if $(2),_$(2))) \
  $(sort $(filter-out $($(1)_POWER_BLOCK_INSTANCES),$($(1)_POWER_BLOCKS$(if $(2),_$(2))))) \
  $($(1)_POWER_WIRE_LOADS$(if $(2),_$(2)))
