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
