# flat timing of the routed top through the lanes' own netlists, with each level's parasitics as its
# sign-off run extracted them, every mode at every corner, one session each
FLAT_DIR := $(CHECKS_DIR)/flat_timing
# A sign-off folder of an earlier commit is timed with that commit's constraints, since port names may
# have changed since.
SIGNOFF_DIR ?= build/signoff
FLAT_SDC_DIR ?= constraints
FLAT_MODES := func shift bist
FLAT_CORNERS := $(CORNERS)
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
flat_layout = $(SIGNOFF_DIR)/$($(1)_LEVEL)/layout/final.v
FLAT_NETLISTS = $(call flat_layout,top) $(call flat_layout,lane)

# the parasitics of the level $(1) at the corner $(2), maximum RC at slow and minimum at fast
flat_spef = $(SIGNOFF_DIR)/$($(1)_LEVEL)/parasitics/$(2).spef
flat_lanes = $(foreach lane,$(FLAT_LANES),$(lane) $(call flat_spef,lane,$(1)))

# A session in mode $(1) at corner $(2), named $(3), on the netlists $(4) and the lanes' parasitics $(5).
# The inputs stay off the prerequisites, so that these checks never start a layout stage or a sign-off
# run. The session itself fails on a file that is missing, a parasitics file of another level or corner,
# or a loaded net without parasitics.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(call corner_speed,$(2)) FLAT_DESIGN=$(top_DESIGN_NAME) \
  FLAT_LIBS="$(call corner_cells,$(2)) $(call corner_sram,$(2))" FLAT_NETLISTS="$(4)" \
  FLAT_SDC=$(FLAT_SDC_DIR)/xpc_top_$(1).sdc FLAT_SPEF=$(call flat_spef,top,$(2)) FLAT_BLOCK_SPEFS="$(5)" \
  FLAT_REPORT=$(3).rpt $(call layout,scripts/flat_timing.tcl,$(3).log,)

# every session runs and prints its figures before the target fails on any of them
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  run=$(FLAT_DIR)/$(mode)_$(call corner_speed,$(corner)); \
	  $(call flat_session,$(mode),$(corner),$$run,$(FLAT_NETLISTS),$(call flat_lanes,$(corner))) || status=1; \
	  grep -h "^PASS $(mode) [a-z]*:\|^FAIL" $$run.log || { echo "FAIL $(mode) $(corner): no figures in $$run.log"; status=1; };)) \
	exit $$status

# clock arrival at every clk register and SRAM clock pin, flat at the slow corner with the tree propagated
INSERTION_DIR := $(CHECKS_DIR)/clock_insertion
INSERTION_CORNER := $(filter slow_%,$(CORNERS))
CLOCK_INSERTION_NS := 5.1
CLOCK_SKEW_NS := 0.7

# the arrivals $(1).txt on the netlists $(2), and their judgement
flat_slow_lanes = $(call flat_lanes,$(INSERTION_CORNER))
clock_arrivals = FLAT_ARRIVALS=$(1).txt FLAT_CLOCK=clk \
  $(call flat_session,func,$(INSERTION_CORNER),$(1),$(2),$(flat_slow_lanes)) || { grep -h "^FAIL" $(1).log; exit 1; }
clock_insertion = $(PYTHON) scripts/clock_insertion.py --arrivals $(1).txt --insertion $(CLOCK_INSERTION_NS) \
  --skew $(CLOCK_SKEW_NS) --macro $(SRAM)

.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(INSERTION_DIR)
	@$(call clock_arrivals,$(INSERTION_DIR)/clock_arrivals,$(FLAT_NETLISTS))
	@$(call clock_insertion,$(INSERTION_DIR)/clock_arrivals) | tee $(INSERTION_DIR)/clock_insertion.log

# Both checks must refuse their bad cases: the lanes' parasitics with one lane's of the fast corner and
# another given the top's file, and a copy of the lane's netlist whose clock tree is built of the smallest
# buffer. The files of the first case are named within the sign-off folder. A case that no longer changes
# the netlist fails here. Flat timing must also fail on a parasitics file that is not there.
FLAT_BAD_PARASITICS := tests/cases/xpc_top_lane_parasitics_bad.txt
CLOCK_BAD_CASE := tests/cases/xpc_lane_clock_bad.sed
flat_bad_netlist = sed -f $(CLOCK_BAD_CASE) $(call flat_layout,lane) > $(1) && ! cmp -s $(call flat_layout,lane) $(1) || \
  { echo "$(CLOCK_BAD_CASE) changes nothing in $(call flat_layout,lane)"; exit 1; }

# passes only where the session $(1) fails with its log $(2) holding every line that starts as in $(3)
flat_refused = status=0; $(1) || status=$$?; grep -h "^PASS\|^FAIL" $(2); test $$status -ne 0 && \
  for line in $(3); do grep -q "^$$line" $(2) || { echo "the bad case is not refused: $$line"; exit 1; }; done

.PHONY: flat-timing-bad clock-insertion-bad
flat-timing-bad: flat_bad_lanes = $(foreach word,$(file <$(FLAT_BAD_PARASITICS)),$(if $(findstring /,$(word)),$(SIGNOFF_DIR)/)$(word))
flat-timing-bad: flat_bad_netlists = $(call flat_layout,top) $(FLAT_DIR)/xpc_lane_clock_bad.v
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_refused,$(call flat_session,func,$(INSERTION_CORNER),$(FLAT_DIR)/parasitics_bad,$(FLAT_NETLISTS),$(flat_bad_lanes)),$(FLAT_DIR)/parasitics_bad.log,"FAIL func slow annotation:" "FAIL func slow parasitics:")
	@$(call flat_refused,$(call flat_session,func,$(INSERTION_CORNER),$(FLAT_DIR)/missing_bad,$(FLAT_NETLISTS),u_lane0 $(FLAT_DIR)/missing.spef),$(FLAT_DIR)/missing_bad.log,"FAIL func slow files:")
	@$(call flat_bad_netlist,$(FLAT_DIR)/xpc_lane_clock_bad.v)
	@$(call flat_refused,$(call flat_session,func,$(INSERTION_CORNER),$(FLAT_DIR)/clock_bad,$(flat_bad_netlists),$(flat_slow_lanes)),$(FLAT_DIR)/clock_bad.log,"FAIL func slow setup:" "FAIL func slow hold:" "FAIL func slow:")
	@echo "flat timing refuses the three bad cases"

clock-insertion-bad:
	@mkdir -p $(INSERTION_DIR)
	@$(call flat_bad_netlist,$(INSERTION_DIR)/xpc_lane_clock_bad.v)
	@$(call clock_arrivals,$(INSERTION_DIR)/clock_bad,$(call flat_layout,top) $(INSERTION_DIR)/xpc_lane_clock_bad.v)
	@$(call refused,$(call clock_insertion,$(INSERTION_DIR)/clock_bad),$(INSERTION_DIR)/clock_bad.judged,"FAIL clock insertion:" "FAIL clock skew:")
	@echo "the clock insertion check refuses the bad case"

# the outside part of every setup path over a lane's edge, flat at the slow corner, against the lane's
# port budgets
SPINE_DIR := $(CHECKS_DIR)/spine_budget
SPINE_INPUT_NS := 3.6
SPINE_REGISTERED_INPUT_NS := 4.2
SPINE_OUTPUT_NS := 4.8
# the inputs behind the channel enable lookup and the ingress clock gate, and those registered straight at
# their pins; an input in neither list fails the check
SPINE_CONTROL_INPUTS := in_valid in_chan*
SPINE_REGISTERED_INPUTS := in_h_* in_v_* in_dwell* cfg_* tel_sel* tel_req bist_*
spine_budgets = FLAT_SPINE_BUDGET="input $(1) registered_input $(2) output $(3)" \
  FLAT_SPINE_CONTROL="$(SPINE_CONTROL_INPUTS)" FLAT_SPINE_REGISTERED="$(SPINE_REGISTERED_INPUTS)"
SPINE_UNCERTAINTY_NS := 0.2

.PHONY: spine-budget
spine-budget:
	@mkdir -p $(SPINE_DIR)
	@FLAT_SPINE=$(SPINE_DIR)/spine.txt FLAT_CLOCK=clk \
	  $(call spine_budgets,$(SPINE_INPUT_NS),$(SPINE_REGISTERED_INPUT_NS),$(SPINE_OUTPUT_NS)) \
	  FLAT_SPINE_UNCERTAINTY=$(SPINE_UNCERTAINTY_NS) \
	  $(call flat_session,func,$(INSERTION_CORNER),$(SPINE_DIR)/spine,$(FLAT_NETLISTS),$(flat_slow_lanes)) || \
	  { grep -h "^FAIL" $(SPINE_DIR)/spine.log $(SPINE_DIR)/spine.txt | head -20; exit 1; }
	@grep -h "^block" $(SPINE_DIR)/spine.txt
	@for direction in input output; do \
	  awk -v direction=$$direction '$$2 == direction && (line == "" || $$8 - $$5 < least) { least = $$8 - $$5; line = $$0 } \
	  END { printf "least margin %.3f ns: %s\n", least, line }' $(SPINE_DIR)/spine.txt; done
	@echo "PASS spine budget: $$(grep -c '^PASS' $(SPINE_DIR)/spine.txt) lane pins within their outside budgets ($(SPINE_INPUT_NS) ns before $(SPINE_CONTROL_INPUTS), $(SPINE_REGISTERED_INPUT_NS) ns before $(SPINE_REGISTERED_INPUTS), $(SPINE_OUTPUT_NS) ns after an output)"

# the same layouts against budgets of 1 ns each way, which no spine meets
.PHONY: spine-budget-bad
spine-budget-bad:
	@mkdir -p $(SPINE_DIR)
	@$(call flat_refused,FLAT_SPINE=$(SPINE_DIR)/spine_bad.txt FLAT_CLOCK=clk $(call spine_budgets,1.0,1.0,1.0) \
	  FLAT_SPINE_UNCERTAINTY=$(SPINE_UNCERTAINTY_NS) \
	  $(call flat_session,func,$(INSERTION_CORNER),$(SPINE_DIR)/spine_bad,$(FLAT_NETLISTS),$(flat_slow_lanes)),$(SPINE_DIR)/spine_bad.log,"FAIL func slow spine:")
	@grep -c "^FAIL input" $(SPINE_DIR)/spine_bad.txt | sed 's/$$/ inputs over 1 ns/'
	@echo "the spine budget check refuses the bad case"
