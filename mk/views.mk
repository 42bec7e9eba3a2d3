# the top's hand-off views against its routed layout, and the tables of its pins and supply taps
VIEWS_CHECK_DIR ?= build/checks/views
SIGNOFF_DIR ?= build/signoff
VIEW_PORT_TOLERANCE := 0.02
VIEW_LATENCY_TOLERANCE := 0.1
VIEW_TRANSITION := 0.1
VIEW_LOAD := 0.01
VIEW_CLOCKS := clk 7.14 pclk 20.0
TOP_PIN_TABLE := doc/top_pins.rst
TOP_TAP_TABLE := doc/top_taps.rst

# The inputs stay off the prerequisites, so that these targets never start a layout stage; a missing
# one stops its session.
view_session = VIEW_DESIGN=$(top_DESIGN_NAME) VIEW_CLOCKS="$(VIEW_CLOCKS)" VIEW_ASYNC_INPUTS="$(top_ASYNC_INPUTS)" \
  VIEW_TRANSITION=$(VIEW_TRANSITION) VIEW_LOAD=$(VIEW_LOAD) VIEW_REPORT=$(1).txt $(2) \
  $(call layout,scripts/view_timing.tcl,$(1).log,)

# the routed top at the corner $(1) with its wires and the lanes' views, and the model $(2) of that corner
view_layout = $(call view_session,$(VIEWS_CHECK_DIR)/layout_$(1),VIEW_SIDE=layout \
  VIEW_LIBS="$(call corner_cells,$(1)) $(call top_corner_libs,$(1))" VIEW_LEFS="$(top_ADDITIONAL_LEFS)" \
  VIEW_DB=$(top_FINAL).odb VIEW_SPEF=$(top_FINAL)_$(call corner_speed,$(1)).spef)
view_model = $(call view_session,$(VIEWS_CHECK_DIR)/model_$(1),VIEW_SIDE=model \
  VIEW_LIBS="$(call corner_cells,$(1)) $(2)" VIEW_NETLIST=$(top_VIEWS)/$(top_DESIGN_NAME).v \
  VIEW_WRAPPER=$(VIEWS_CHECK_DIR)/$(top_DESIGN_NAME)_model_$(1).v)
view_compare = $(PYTHON) scripts/view_compare.py --layout $(VIEWS_CHECK_DIR)/layout_$(1).txt \
  --model $(VIEWS_CHECK_DIR)/model_$(1).txt --corner $(1) --tolerance $(VIEW_PORT_TOLERANCE) \
  --latency-tolerance $(VIEW_LATENCY_TOLERANCE)

# every corner runs and prints its figures before the target fails on any of them
.PHONY: top-views-compare top-abstract-check top-pin-table
top-views-compare:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; $(foreach corner,$(CORNERS),\
	  { $(call view_layout,$(corner)) && $(call view_model,$(corner),$(top_VIEWS)/$(top_DESIGN_NAME)_$(corner).lib) && \
	  $(call view_compare,$(corner)); } || { echo "FAIL $(corner): see $(VIEWS_CHECK_DIR)"; status=1; };) \
	exit $$status

top-abstract-check:
	$(PYTHON) scripts/pin_table.py abstract --def $(top_FINAL).def --lef $(top_VIEWS)/$(top_DESIGN_NAME).lef \
	  --design $(top_DESIGN_NAME)

# the committed tables of doc/, from the final DEF and the sign-off run's IR analysis
top-pin-table:
	$(PYTHON) scripts/pin_table.py table --def $(top_FINAL).def --design $(top_DESIGN_NAME) --out $(TOP_PIN_TABLE)
	$(PYTHON) scripts/pin_table.py taps --def $(top_FINAL).def --design $(top_DESIGN_NAME) \
	  --config $(top_SIGNOFF) --ir-dir $(SIGNOFF_DIR)/$(top_DESIGN_NAME)/ir --out $(TOP_TAP_TABLE)

# Each must refuse its bad case: a slow model with one input's setup arc turned to hold, one output moved
# to pclk and the latest clk arrival at 4 ns, an abstract with a smaller outline and a moved pin, a DEF
# with a pin off the edge, and taps of which one is moved and one is missing.
VIEW_LIB_BAD_CASE := tests/cases/xpc_top_lib_bad.sed
VIEW_LIB_BAD_FINDINGS := "FAIL slow_1p08V_125C in0_valid: setup" "FAIL slow_1p08V_125C output setup:" \
  "FAIL slow_1p08V_125C clk arrival:" "PASS slow_1p08V_125C pclk arrival:"
VIEW_LEF_BAD_CASE := tests/cases/xpc_top_lef_bad.sed
VIEW_LEF_BAD_FINDINGS := "FAIL outline:" "FAIL pins whose direction, layer or shape differ: 1: test_mode"
PIN_TABLE_BAD_CASE := tests/cases/xpc_top_pins_bad.sed
PIN_TABLE_BAD_FINDINGS := "FAIL table: pin test_mode lies on no single edge"
TAP_TABLE_BAD_CASE := tests/cases/xpc_top_taps_bad.toml
TAP_TABLE_BAD_FINDINGS := "FAIL tap VDD 2:" "FAIL tap VSS:"
bad_copy = sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "$(1) changes nothing in $(2)"; exit 1; }

.PHONY: top-views-compare-bad top-abstract-check-bad top-pin-table-bad
top-views-compare-bad: corner = $(firstword $(CORNERS))
top-views-compare-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call bad_copy,$(VIEW_LIB_BAD_CASE),$(top_VIEWS)/$(top_DESIGN_NAME)_$(corner).lib,$(VIEWS_CHECK_DIR)/bad.lib)
	@$(call view_layout,$(corner))
	@$(call view_model,$(corner),$(VIEWS_CHECK_DIR)/bad.lib)
	@$(call refused,$(call view_compare,$(corner)),$(VIEWS_CHECK_DIR)/compare_bad.log,$(VIEW_LIB_BAD_FINDINGS))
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
