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

# Hold in a metal-only change is repaired with spare cells and new metal alone. The case wires a register
# straight from its neighbour, which misses hold: with the spares free the stage must mend it and leave every
# base cell as it was, and with none to take it must stop and name the end, its net and its slack.
ECO_HOLD_CASE := tests/cases/xpc_lane_eco_short_path.tcl
ECO_HOLD_END := g_macro[0].u_sram.u_macro/B_BIST_ADDR[2]
LANE_ECO_HOLD := $(lane_DIR)/eco_hold
LANE_ECO_HOLD_BAD := $(lane_DIR)/eco_hold_bad
FROZEN_BAD_CASE := tests/cases/xpc_lane_frozen_bad.sed
FROZEN_BAD_FINDINGS := "  added: hold_buffer" "  removed: spare0_xor2_1_0" "  resized: spare0_inv_2_0" \
  "  moved: spare0_nand2_1_0" "FAIL base layers: 1 added, 1 removed, 1 resized, 1 moved"

lane_eco_hold_run = LEVEL_DIR=$(1) ECO_BASE=$(lane_ECO_BASE) ECO_EDITS=$(ECO_HOLD_CASE) $(2) \
  $(call layout,flow/eco_route.tcl,$(1)/7_eco.log,placement power_grid routed route_violations antennas hold)
frozen_cells = $(PYTHON) scripts/frozen_cells.py --base $(1) --changed $(2)

$(LANE_ECO_HOLD)/7_eco.odb lane-eco-hold-bad: private export FAST_LIB_FILES = $(FAST_CELLS)
$(LANE_ECO_HOLD)/7_eco.odb lane-eco-hold-bad: private export FAST_ADDITIONAL_LIBS = $(lane_FAST_LIBS)
$(LANE_ECO_HOLD)/7_eco.odb lane-eco-hold-bad: private export TYP_LIB_FILES = $(TYP_CELLS)
$(LANE_ECO_HOLD)/7_eco.odb lane-eco-hold-bad: private export TYP_ADDITIONAL_LIBS = $(lane_TYP_LIBS)
$(LANE_ECO_HOLD)/7_eco.odb lane-eco-hold-bad: private export MODE_SDC_FILES = $(lane_MODE_SDC_FILES)

$(LANE_ECO_HOLD)/7_eco.odb: $(lane_ECO_BASE).odb $(ECO_HOLD_CASE) flow/eco_route.tcl flow/load.tcl $(ECO_ROUTE_OPTIONS_TCL)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call lane_eco_hold_run,$(@D),)

.PHONY: lane-eco-hold lane-eco-hold-bad lane-frozen-bad
lane-eco-hold: $(LANE_ECO_HOLD)/7_eco.odb
	grep "^spare hold repair\|spares taken for hold\|after spare hold repair" $(LANE_ECO_HOLD)/7_eco.log
	grep -F "  $(ECO_HOLD_END) (net " $(LANE_ECO_HOLD)/7_eco.log
	$(call frozen_cells,$(lane_ECO_BASE).def,$(LANE_ECO_HOLD)/7_eco.def) | tee $(LANE_ECO_HOLD)/frozen.log
	@echo "the ECO stage mends the short path's hold with spares alone"

lane-eco-hold-bad: $(lane_ECO_BASE).odb
	rm -rf $(LANE_ECO_HOLD_BAD) && mkdir -p $(LANE_ECO_HOLD_BAD)
	status=0; $(call lane_eco_hold_run,$(LANE_ECO_HOLD_BAD),ECO_HOLD_SPARES=0) || status=$$?; \
	  grep "hold miss at" $(LANE_ECO_HOLD_BAD)/7_eco.log; test $$status -ne 0
	grep -F "hold miss at $(ECO_HOLD_END) (net " $(LANE_ECO_HOLD_BAD)/7_eco.log | grep -q " ns in .*: no free spare is left"
	! test -e $(LANE_ECO_HOLD_BAD)/7_eco.odb
	@echo "the ECO stage refuses a hold repair that needs a new cell"

lane-frozen-bad: $(LANE_ECO_HOLD)/7_eco.odb
	sed -f $(FROZEN_BAD_CASE) $(LANE_ECO_HOLD)/7_eco.def > $(LANE_ECO_HOLD)/frozen_bad.def
	@$(call refused,$(call frozen_cells,$(lane_ECO_BASE).def,$(LANE_ECO_HOLD)/frozen_bad.def),$(LANE_ECO_HOLD)/frozen_bad.log,$(FROZEN_BAD_FINDINGS))
	@echo "the base layer check refuses the bad case"
