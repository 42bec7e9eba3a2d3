# The change's own check must refuse a patch that leaves the base unlike the new netlist: here the stage's
# patch of a new base, which is empty, set against the new netlist with one NAND turned into a NOR.
ECO_BAD_CASE := tests/cases/xpc_lane_eco_bad.sed
ECO_BAD_FINDINGS := "FAIL still differs: " "FAIL patched base equals the new netlist"

.PHONY: lane-eco-bad
lane-eco-bad: $(lane_DIR)/7_eco.odb
	rm -rf $(lane_ECO)/bad && mkdir -p $(lane_ECO)/bad
	sed -f $(ECO_BAD_CASE) $(lane_DIR)/1_synth/synth.v > $(lane_ECO)/bad/synth.v
	! cmp -s $(lane_DIR)/1_synth/synth.v $(lane_ECO)/bad/synth.v
	cp $(lane_ECO)/patch.json $(lane_ECO)/bad/
	@$(call refused,$(PYTHON) flow/eco_patch.py place --base $(lane_ECO_BASE).v --new $(lane_ECO)/bad/synth.v \
	  --base-def $(lane_ECO_BASE).def --settings $(lane_SETTINGS) $(foreach lib,$(LIB_FILES) $(lane_ADDITIONAL_LIBS),--lib $(lib)) \
	  --mapped $(lane_ECO)/bad/mapped.v --skip-port 'scan_out*' --out $(lane_ECO)/bad,$(lane_ECO)/bad/place.log,$(ECO_BAD_FINDINGS))
	@echo "the change's check refuses the bad patch"

# Hold in a metal-only change is repaired with spare cells and new metal alone. Each level's case wires a
# register or pin straight from a neighbour, which misses hold: with the spares free the stage must mend it
# and leave every base cell as it was, and with none to take it must stop and name the end, its net and its
# slack. The lane's case takes a memory pin, whose end is known; the top's finds its pair on the base and
# names it in its log.
lane_ECO_HOLD_CASE := tests/cases/xpc_lane_eco_short_path.tcl
top_ECO_HOLD_CASE := tests/cases/xpc_top_eco_short_path.tcl
ECO_HOLD_END := g_macro[0].u_sram.u_macro/B_BIST_ADDR[2]
lane_eco_hold_end = echo '$(ECO_HOLD_END)'
top_eco_hold_end = sed -n 's|^short path from [^ ]* to \([^ ]*\) near .*|\1|p' $(1)/7_eco.log
FROZEN_BAD_CASE := tests/cases/xpc_lane_frozen_bad.sed
FROZEN_BAD_FINDINGS := "  added: hold_buffer" "  removed: spare0_xor2_1_0" "  resized: spare0_inv_2_0" \
  "  moved: spare0_nand2_1_0" "FAIL base layers: 1 added, 1 removed, 1 resized, 1 moved"
frozen_cells = $(PYTHON) scripts/frozen_cells.py --base $(1) --changed $(2)

# the case of level $(1) in the folder $(2), with the settings $(3)
eco_hold_run = LEVEL_DIR=$(2) ECO_BASE=$($(1)_ECO_BASE) ECO_EDITS=$($(1)_ECO_HOLD_CASE) $(3) \
  $(call layout,flow/eco_route.tcl,$(2)/7_eco.log,placement power_grid routed route_violations antennas hold)

# the targets $(1)-eco-hold and $(1)-eco-hold-bad of the level $(1)
define eco_hold
$(1)_ECO_HOLD := $$($(1)_DIR)/eco_hold
$(1)_ECO_HOLD_BAD := $$($(1)_DIR)/eco_hold_bad
$$($(1)_ECO_HOLD)/7_eco.odb $(1)-eco-hold-bad: private export FAST_LIB_FILES = $$(FAST_CELLS)
$$($(1)_ECO_HOLD)/7_eco.odb $(1)-eco-hold-bad: private export FAST_ADDITIONAL_LIBS = $$($(1)_FAST_LIBS)
$$($(1)_ECO_HOLD)/7_eco.odb $(1)-eco-hold-bad: private export TYP_LIB_FILES = $$(TYP_CELLS)
$$($(1)_ECO_HOLD)/7_eco.odb $(1)-eco-hold-bad: private export TYP_ADDITIONAL_LIBS = $$($(1)_TYP_LIBS)
$$($(1)_ECO_HOLD)/7_eco.odb $(1)-eco-hold-bad: private export MODE_SDC_FILES = $$($(1)_MODE_SDC_FILES)

$$($(1)_ECO_HOLD)/7_eco.odb: $$($(1)_ECO_BASE).odb $$($(1)_ECO_HOLD_CASE) flow/eco_route.tcl flow/load.tcl $$(ECO_ROUTE_OPTIONS_TCL)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call eco_hold_run,$(1),$$(@D),)

.PHONY: $(1)-eco-hold $(1)-eco-hold-bad
$(1)-eco-hold: $$($(1)_ECO_HOLD)/7_eco.odb
	grep "^short path\|^spare hold repair\|spares taken for hold\|after spare hold repair" $$($(1)_ECO_HOLD)/7_eco.log
	end=$$$$($$(call $(1)_eco_hold_end,$$($(1)_ECO_HOLD))); test -n "$$$$end" && \
	  grep -F "  $$$$end (net " $$($(1)_ECO_HOLD)/7_eco.log
	$$(call frozen_cells,$$($(1)_ECO_BASE).def,$$($(1)_ECO_HOLD)/7_eco.def) | tee $$($(1)_ECO_HOLD)/frozen.log
	@echo "the ECO stage mends the short path's hold with spares alone"

$(1)-eco-hold-bad: $$($(1)_ECO_BASE).odb
	rm -rf $$($(1)_ECO_HOLD_BAD) && mkdir -p $$($(1)_ECO_HOLD_BAD)
	status=0; $$(call eco_hold_run,$(1),$$($(1)_ECO_HOLD_BAD),ECO_HOLD_SPARES=0) || status=$$$$?; \
	  grep "hold miss at" $$($(1)_ECO_HOLD_BAD)/7_eco.log; test $$$$status -ne 0
	end=$$$$($$(call $(1)_eco_hold_end,$$($(1)_ECO_HOLD_BAD))); test -n "$$$$end" && \
	  grep -F "hold miss at $$$$end (net " $$($(1)_ECO_HOLD_BAD)/7_eco.log | grep -q " ns in .*: no free spare is left"
	! test -e $$($(1)_ECO_HOLD_BAD)/7_eco.odb
	@echo "the ECO stage refuses a hold repair that needs a new cell"
endef
$(eval $(call eco_hold,lane))
$(eval $(call eco_hold,top))
LANE_ECO_HOLD := $(lane_ECO_HOLD)

.PHONY: lane-frozen-bad
lane-frozen-bad: $(LANE_ECO_HOLD)/7_eco.odb
	sed -f $(FROZEN_BAD_CASE) $(LANE_ECO_HOLD)/7_eco.def > $(LANE_ECO_HOLD)/frozen_bad.def
	@$(call refused,$(call frozen_cells,$(lane_ECO_BASE).def,$(LANE_ECO_HOLD)/frozen_bad.def),$(LANE_ECO_HOLD)/frozen_bad.log,$(FROZEN_BAD_FINDINGS))
	@echo "the base layer check refuses the bad case"
