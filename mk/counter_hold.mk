# The telemetry counters near all ones, from a deposit on their registers: the hazard and saturation
# counters must hold there and the accepted counter must wrap, on the RTL and on the final netlists.
COUNTER_DIR := $(CHECKS_DIR)/counter_hold
COUNTER_BENCH := tb/xpc_counter_tb.sv
COUNTER_TB := xpc_counter_tb

# a run of the bench on the files and options $(2), listed in $(1).f, from the project's root
counter_hold = printf '%s\n' $(2) > $(1).f && $(call simulation,$(COUNTER_TB),$(1).f) +period_ns=$(CLK_PERIOD)

# passes only where the run $(1) exits 0 with its log $(2) ending in BENCH PASS
counter_passed = status=0; $(1) > $(2) 2>&1 || status=$$?; grep -h "^FAIL\|^checks:\|^BENCH" $(2); \
  test $$status -eq 0 && grep -q "^BENCH PASS" $(2)

.PHONY: counter-hold counter-hold-bad
counter-hold:
	@mkdir -p $(COUNTER_DIR)
	@$(call counter_passed,$(call counter_hold,$(COUNTER_DIR)/rtl,$(SIM_MODELS) $(TOP_RTL) $(COUNTER_BENCH)),\
	  $(COUNTER_DIR)/rtl.log)

# the RTL with the hold taken out of a copy of the telemetry, which the bench must refuse on the wrap alone
COUNTER_BAD_CASE := tests/cases/xpc_counter_wrap_bad.sed
COUNTER_TELEMETRY := rtl/lane/xpc_lane_telemetry.sv
COUNTER_WRAP := $(COUNTER_DIR)/wrap/$(notdir $(COUNTER_TELEMETRY))
COUNTER_BAD_FINDINGS := "PASS ID: 0x58504302" "PASS lane 0 hazards at all ones: TEL_HAZARDS 0xffffffff" \
  "FAIL lane 0 hazards held: TEL_HAZARDS 0x0000000f" "PASS lane 3 accepted wraps: TEL_ACCEPTED 0x00000001" \
  "FAIL lane 3 saturations held: TEL_SATURATIONS 0x0000001f" "BENCH FAIL"

counter-hold-bad:
	@mkdir -p $(COUNTER_DIR)/wrap
	@$(call bad_copy,$(COUNTER_BAD_CASE),$(COUNTER_TELEMETRY),$(COUNTER_WRAP))
	@$(call refused,$(call counter_hold,$(COUNTER_DIR)/wrap/run,$(SIM_MODELS) \
	  $(patsubst $(COUNTER_TELEMETRY),$(COUNTER_WRAP),$(TOP_RTL)) $(COUNTER_BENCH)),$(COUNTER_DIR)/wrap/run.log,\
	  $(COUNTER_BAD_FINDINGS))
	@echo "the counter bench refuses the wrapping counters"

# The same bench on the final netlists of the top and the lanes. The kit's flop models keep their state in
# a primitive that force and release cannot set, so the bench loads each counter flop through its D pin on
# one edge of its clock gate instead. It takes the flops and gates from a list made of the lane's netlist,
# which must name all 96 flops and 3 gates of the counters.
COUNTER_TOP_NETLIST ?= $(top_FINAL).v
COUNTER_LANE_NETLIST ?= $(lane_FINAL).v
counter_cells = sed -n \
  -e 's/^ *sg13g2_s\{0,1\}df[a-z0-9_]* \(\\u_telemetry\.g_counter\[\([0-2]\)\]\.value\[\([0-9]*\)\][^ ]*\) .*/`COUNTER_FLOP(\2, \3, \1 )/p' \
  -e 's/^ *sg13g2_slgcp_[0-9]* \(\\u_telemetry\.g_counter\[\([0-2]\)\]\.u_gate\.u_cell\) .*/`COUNTER_GATE(\2, \1 )/p' \
  $(1) > $(2)/counter_cells.svh && \
  flops=$$(sed -n 's/^`COUNTER_FLOP(\([0-2], [0-9]*\),.*/\1/p' $(2)/counter_cells.svh | sort -u | wc -l) && \
  gates=$$(grep -c '^`COUNTER_GATE' $(2)/counter_cells.svh); \
  test "$$flops" -eq 96 -a "$$gates" -eq 3 || { echo "FAIL counter cells in $(1): $$flops flops and $$gates gates"; exit 1; }

# the bench on the top's netlist $(1) and the lane's $(2), in the folder $(3)
counter_netlist_files = +define+COUNTER_NETLIST +incdir+$(3) $(SIM_MODELS) $(1) $(2) $(COUNTER_BENCH)
counter_netlists_present = for netlist in $(1) $(2); do test -f $$netlist || { echo "FAIL netlist $$netlist: missing"; exit 1; }; done

.PHONY: counter-hold-netlist
counter-hold-netlist:
	@mkdir -p $(COUNTER_DIR)/netlist
	@$(call counter_netlists_present,$(COUNTER_TOP_NETLIST),$(COUNTER_LANE_NETLIST))
	@$(call counter_cells,$(COUNTER_LANE_NETLIST),$(COUNTER_DIR)/netlist)
	@$(call counter_passed,$(call counter_hold,$(COUNTER_DIR)/netlist/run,$(call counter_netlist_files,\
	  $(COUNTER_TOP_NETLIST),$(COUNTER_LANE_NETLIST),$(COUNTER_DIR)/netlist)),$(COUNTER_DIR)/netlist/run.log)
