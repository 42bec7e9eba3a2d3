# each level's hand-off views against its routed layout, and the tables of the top's pins and supply taps
VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
SIGNOFF_DIR ?= build/signoff
VIEW_PORT_TOLERANCE := 0.02
VIEW_LATENCY_TOLERANCE := 0.1
VIEW_TRANSITION := 0.1
VIEW_LOAD := 0.01
lane_VIEW_CLOCKS = clk $(CLK_PERIOD)
top_VIEW_CLOCKS = clk $(CLK_PERIOD) pclk 20.0
TOP_PIN_TABLE := doc/top_pins$(OUTLINE_SUFFIX).rst
TOP_TAP_TABLE := doc/top_taps$(OUTLINE_SUFFIX).rst

# The inputs stay off the prerequisites, so that these targets never start a layout stage; a missing
# one stops its session. $(1) is the level, $(2) the report without its extension.
view_session = VIEW_DESIGN=$($(1)_DESIGN_NAME) VIEW_CLOCKS="$($(1)_VIEW_CLOCKS)" VIEW_ASYNC_INPUTS="$($(1)_ASYNC_INPUTS)" \
  VIEW_TRANSITION=$(VIEW_TRANSITION) VIEW_LOAD=$(VIEW_LOAD) VIEW_REPORT=$(2).txt $(3) \
  $(call layout,scripts/view_timing.tcl,$(2).log,)

# the routed level $(1) at the corner $(2) with its wires and its macros' views, and the model $(3) of that
# corner, reported under the name $(4) (model by default)
view_layout = $(call view_session,$(1),$(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME)/layout_$(2),VIEW_SIDE=layout \
  VIEW_LIBS="$(call corner_cells,$(2)) $(call $(1)_corner_libs,$(2))" VIEW_LEFS="$($(1)_ADDITIONAL_LEFS)" \
  VIEW_DB=$($(1)_FINAL).odb VIEW_SPEF=$($(1)_FINAL)_$(call corner_speed,$(2)).spef)
view_model = $(call view_session,$(1),$(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME)/$(or $(4),model)_$(2),VIEW_SIDE=model \
  VIEW_LIBS="$(call corner_cells,$(2)) $(3)" VIEW_NETLIST=$($(1)_VIEWS)/$($(1)_DESIGN_NAME).v \
  VIEW_WRAPPER=$(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME)/$(or $(4),model)_$(2).v)
view_compare = $(PYTHON) scripts/view_compare.py --layout $(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME)/layout_$(2).txt \
  --model $(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME)/$(or $(3),model)_$(2).txt --corner $(2) \
  --tolerance $(VIEW_PORT_TOLERANCE) --latency-tolerance $(VIEW_LATENCY_TOLERANCE)

# every corner runs and prints its figures before the target fails on any of them
views_compare = mkdir -p $(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME); status=0; $(foreach corner,$(CORNERS),\
  { $(call view_layout,$(1),$(corner)) && $(call view_model,$(1),$(corner),$($(1)_VIEWS)/$($(1)_DESIGN_NAME)_$(corner).lib) && \
  $(call view_compare,$(1),$(corner)); } || { echo "FAIL $($(1)_DESIGN_NAME) $(corner): see $(VIEWS_CHECK_DIR)/$($(1)_DESIGN_NAME)"; status=1; };) \
  exit $$status

.PHONY: lane-views-compare top-views-compare top-abstract-check top-pin-table
lane-views-compare:
	@$(call views_compare,lane)

top-views-compare:
	@$(call views_compare,top)

top-abstract-check:
	$(PYTHON) scripts/pin_table.py abstract --def $(top_FINAL).def --lef $(top_VIEWS)/$(top_DESIGN_NAME).lef \
	  --design $(top_DESIGN_NAME)

# the committed tables of doc/, from the final DEF and the sign-off run's IR analysis
top-pin-table:
	$(PYTHON) scripts/pin_table.py table --def $(top_FINAL).def --design $(top_DESIGN_NAME) --out $(TOP_PIN_TABLE)
	$(PYTHON) scripts/pin_table.py taps --def $(top_FINAL).def --design $(top_DESIGN_NAME) \
	  --config $(top_SIGNOFF) --ir-dir $(SIGNOFF_DIR)/$(top_LEVEL)/ir --out $(TOP_TAP_TABLE)

# Each must refuse its bad case: a slow model of each level with one input's setup arc turned to hold, one
# output moved to another clock or edge and the latest clk arrival at 4 ns, an abstract with a smaller
# outline and a moved pin, a DEF with a pin off the edge, and taps of which one is moved and one is missing.
lane_VIEW_LIB_BAD_CASE := tests/cases/xpc_lane_lib_bad.sed
lane_VIEW_LIB_BAD_FINDINGS := "FAIL slow_1p08V_125C in_valid: setup" "FAIL slow_1p08V_125C output setup:" \
  "FAIL slow_1p08V_125C clk arrival:"
top_VIEW_LIB_BAD_CASE := tests/cases/xpc_top_lib_bad.sed
top_VIEW_LIB_BAD_FINDINGS := "FAIL slow_1p08V_125C in0_valid: setup" "FAIL slow_1p08V_125C output setup:" \
  "FAIL slow_1p08V_125C clk arrival:" "PASS slow_1p08V_125C pclk arrival:"
VIEW_LEF_BAD_CASE := tests/cases/xpc_top_lef_bad.sed
VIEW_LEF_BAD_FINDINGS := "FAIL outline:" "FAIL pins whose direction, layer or shape differ: 1: test_mode"
PIN_TABLE_BAD_CASE := tests/cases/xpc_top_pins_bad.sed
PIN_TABLE_BAD_FINDINGS := "FAIL table: pin test_mode lies on no single edge"
TAP_TABLE_BAD_CASE := tests/cases/xpc_top_taps_bad.toml
TAP_TABLE_BAD_FINDINGS := "FAIL tap VDD 2:" "FAIL tap VSS:"
bad_copy = sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "$(1) changes nothing in $(2)"; exit 1; }

.PHONY: lane-views-compare-bad top-views-compare-bad top-abstract-check-bad top-pin-table-bad
lane-views-compare-bad top-views-compare-bad: corner = $(firstword $(CORNERS))
lane-views-compare-bad top-views-compare-bad: %-views-compare-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)/$($*_DESIGN_NAME)
	@$(call bad_copy,$($*_VIEW_LIB_BAD_CASE),$($*_VIEWS)/$($*_DESIGN_NAME)_$(corner).lib,$(VIEWS_CHECK_DIR)/$($*_DESIGN_NAME)/bad.lib)
	@$(call view_layout,$*,$(corner))
	@$(call view_model,$*,$(corner),$(VIEWS_CHECK_DIR)/$($*_DESIGN_NAME)/bad.lib,bad_model)
	@$(call refused,$(call view_compare,$*,$(corner),bad_model),$(VIEWS_CHECK_DIR)/$($*_DESIGN_NAME)/compare_bad.log,$($*_VIEW_LIB_BAD_FINDINGS))
	@echo "the view comparison refuses the bad case"

top-abstract-check-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call bad_copy,$(VIEW_LEF_BAD_CASE),$(top_VIEWS)/$(top_DESIGN_NAME).lef,$(VIEWS_CHECK_DIR)/bad.lef)
	@$(call refused,$(PYTHON) scripts/pin_table.py abstract --def $(top_FINAL).def --lef $(VIEWS_CHECK_DIR)/bad.lef \
	  --design $(top_DESIGN_NAME),$(VIEWS_CHECK_DIR)/abstract_bad.log,$(VIEW_LEF_BAD_FINDINGS))
	@echo "the abstract check refuses the bad case"

top-pin-table-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call bad_copy,$(PIN_TABLE_BAD_CASE),$(top_FINAL).def,$(VIEWS_CHECK_DIR)/bad.def)
	@$(call refused,$(PYTHON) scripts/pin_table.py table --def $(VIEWS_CHECK_DIR)/bad.def --design $(top_DESIGN_NAME) \
	  --out $(VIEWS_CHECK_DIR)/pins_bad.rst,$(VIEWS_CHECK_DIR)/pins_bad.log,$(PIN_TABLE_BAD_FINDINGS))
	@$(call refused,$(PYTHON) scripts/pin_table.py taps --def $(top_FINAL).def --design $(top_DESIGN_NAME) \
	  --config $(TAP_TABLE_BAD_CASE) --out $(VIEWS_CHECK_DIR)/taps_bad.rst,$(VIEWS_CHECK_DIR)/taps_bad.log,$(TAP_TABLE_BAD_FINDINGS))
	@echo "the pin and tap tables refuse the bad cases"
