# Memory BIST over APB on the top's netlist with the lanes' netlists. The specification gives the March
# (5,120 accesses) but no total, so the run is held to the 5,200 cycles of the integration notes.
BIST_DIR := $(CHECKS_DIR)/bist_netlist
BIST_CYCLES := 5200
bist_netlist = $(PYTHON) scripts/bist_netlist.py $(call netlist_args,$(TOP_NETLIST)) --block $(LANE_NETLIST) \
  --cycle-limit $(BIST_CYCLES) --clk-ns $(CLK_PERIOD) $(1) $(call simulation_args,$(2))

.PHONY: bist-netlist bist-netlist-bad
bist-netlist:
	@mkdir -p $(BIST_DIR)
	$(call bist_netlist,,$(BIST_DIR)) | tee $(BIST_DIR)/bist_netlist.log

# a stuck read data bit on port A of lane 2's w_vh macro must set its fail bit alone
BIST_BAD_CASE := tests/cases/xpc_bist_netlist_bad.txt
BIST_BAD_FINDINGS := "FAIL macro lane 2 w_vh: port A set, port B clear" "FAIL BIST_FAIL: 0x004000, 1 of 24" \
  "PASS macro lane 2 w_hv:" "PASS macro lane 1 w_vh:" "PASS BIST done:" "PASS BIST cycles:" "PASS BIST simulation:"

bist-netlist-bad:
	@mkdir -p $(BIST_DIR)_bad
	$(call refused,$(call bist_netlist,--fault $(BIST_BAD_CASE),$(BIST_DIR)_bad),$(BIST_DIR)_bad/bist_netlist_bad.log,$(BIST_BAD_FINDINGS))
	@echo "the BIST check refuses the bad case"
