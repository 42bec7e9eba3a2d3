include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export LIB_FILES := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SET_RC_TCL := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*
export SCAN_CELLS := sg13g2_sdf*
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
export PORT_BUFFER_CELL := sg13g2_buf_4
export DFT_GATE_CELL := sg13g2_and2_1 A B X
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_FILES = $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(SET_RC_TCL)
KIT_WORDS = $(DONT_USE_CELLS) $(SCAN_CELLS) $(CLOCK_GATE_CELL) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) \
  $(PORT_BUFFER_CELL) $(DFT_GATE_CELL)

# lane level
LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/common/*.v)) $(sort $(wildcard rtl/lane/*.sv rtl/lane/*.v))
LANE_SIGNOFF ?= signoff/xpc_lane.toml
lane_DESIGN_NAME := xpc_lane
lane_VERILOG_FILES = $(LANE_RTL)
lane_ADDITIONAL_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
lane_ADDITIONAL_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
lane_SDC_FILE := constraints/xpc_lane_func.sdc
lane_SDC_DEPS := $(wildcard constraints/xpc_lane*.sdc)
lane_SETTINGS := flow/settings/xpc_lane.tcl
lane_SIGNOFF := $(LANE_SIGNOFF)
lane_EQ_CLOCKS := clk

FLOORPLAN_SCRIPTS := flow/load.tcl flow/floorplan.tcl flow/tracks.tcl flow/place_macros_pins.py flow/power_grid.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/load.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/buffer_tree.tcl \
  flow/detail_place.tcl

# a stamp $(1) whose date moves only when the content of the files $(2) or the words $(3) change
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the stages of one level: $(1) the target prefix, $(2) the design
define level
$(1)_DIR := build/$(2)

$(1)-%: export DESIGN_NAME := $$($(1)_DESIGN_NAME)
$(1)-%: export VERILOG_FILES := $$($(1)_VERILOG_FILES)
$(1)-%: export ADDITIONAL_LEFS := $$($(1)_ADDITIONAL_LEFS)
$(1)-%: export ADDITIONAL_LIBS := $$($(1)_ADDITIONAL_LIBS)
$(1)-%: export SDC_FILE := $$($(1)_SDC_FILE)
$(1)-%: export FLOW_SETTINGS := $$($(1)_SETTINGS)
$(1)-%: export LEVEL_DIR := $$($(1)_DIR)
$(1)-%: export BLACKBOXES := $$($(1)_BLACKBOXES)
$(1)-%: EQ_CLOCKS := $$($(1)_EQ_CLOCKS)
$(1)-%: EQ_HINTS := $$(abspath $$($(1)_DIR)/1_synth/stages)

$(1)_KIT_FILES = $$(KIT_FILES) $$($(1)_ADDITIONAL_LEFS) $$($(1)_ADDITIONAL_LIBS)
$(1)_FLOORPLAN_TCL ?= flow/floorplan.tcl
$(1)_MACROS_PINS ?= flow/place_macros_pins.py
$(1)_FLOORPLAN_SCRIPTS ?= $$(FLOORPLAN_SCRIPTS)
$(1)_PLACE_SCRIPTS ?= $$(PLACE_SCRIPTS)

$(call stamp,$$($(1)_DIR)/1_synth.stamp,$$($(1)_VERILOG_FILES) $$($(1)_SDC_DEPS) tools/synth.tcl $$($(1)_KIT_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/1_synth/synth.v: $$($(1)_DIR)/1_synth.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call synthesize,$$(@D))
	$$(call synthesis_summary,$$(@D))

$(call stamp,$$($(1)_DIR)/2_floorplan.stamp,$$($(1)_DIR)/1_synth/synth.v $$($(1)_SDC_DEPS) $$($(1)_SETTINGS) $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_KIT_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$(call layout,$$($(1)_FLOORPLAN_TCL),$$($(1)_DIR)/2_1_floorplan.log,)
	$$(call layout_python,$$($(1)_MACROS_PINS),$$($(1)_DIR)/2_2_macros_pins.log)
	$$(call layout,flow/power_grid.tcl,$$($(1)_DIR)/2_3_power_grid.log,power_grid)

$(call stamp,$$($(1)_DIR)/3_place.stamp,$$($(1)_DIR)/2_floorplan.def $$($(1)_SDC_DEPS) $$($(1)_SETTINGS) $$($(1)_PLACE_SCRIPTS) $$($(1)_KIT_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.stamp
	$$(call layout,flow/global_place.tcl,$$($(1)_DIR)/3_1_global_place.log,clocked)
	$$(call layout,flow/scan_stitch.tcl,$$($(1)_DIR)/3_2_scan_stitch.log,clocked)
	$$(call layout,flow/repair.tcl,$$($(1)_DIR)/3_3_repair.log,clocked)
	$$(call layout,flow/detail_place.tcl,$$($(1)_DIR)/3_4_detail_place.log,placement)

$(call stamp,$$($(1)_DIR)/4_eq.stamp,$$($(1)_DIR)/3_place.v $$($(1)_VERILOG_FILES) tools/equivalence_job.py $$($(1)_KIT_FILES),$$(THREADS))
$$($(1)_DIR)/4_eq/proof.done: $$($(1)_DIR)/4_eq.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$$(call reference,$$(@D)/in)
	$$(call equivalence_job,$$($(1)_DIR)/3_place.v,$$(@D)/job.yaml)
	$$(call equivalence,$$(@D)/job.yaml)
	touch $$@

$$($(1)_DIR)/2_floorplan.def: $$($(1)_DIR)/2_floorplan.odb
$$($(1)_DIR)/3_place.def $$($(1)_DIR)/3_place.v: $$($(1)_DIR)/3_place.odb

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-eq $(1)-early $(1)-check
$(1)-synth: $$($(1)_DIR)/1_synth/synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-eq: $$($(1)_DIR)/4_eq/proof.done
$(1)-early: $$($(1)_DIR)/3_place.def
	$$(call signoff_early,$$($(1)_SIGNOFF),$$<)
$(1)-check: $$($(1)_DIR)/3_place.def
	$$(call check_floorplan,$$<,$$($(1)_SETTINGS),$$($(1)_ADDITIONAL_LEFS)) | tee $$($(1)_DIR)/check_floorplan.log
endef

$(eval $(call level,lane,xpc_lane))

# the floorplan check must refuse a layout that misses its targets: this passes only where it fails
LANE_BAD_CASE := tests/cases/xpc_lane_bad.def
LANE_BAD_FINDINGS := utilization "keep-out u_mem_pow.u_macro u_mem_wvh.u_macro" "orientation w_vh" \
  "pins south" "ingress west" "scan chain 1" "scan stitched" "tracks Metal3"
.PHONY: lane-check-bad
lane-check-bad:
	@mkdir -p $(lane_DIR)
	status=0; $(call check_floorplan,$(LANE_BAD_CASE),$(lane_SETTINGS),$(lane_ADDITIONAL_LEFS)) \
	  > $(lane_DIR)/check_bad.log || status=$$?; cat $(lane_DIR)/check_bad.log; test $$status -eq 1
	for finding in $(LANE_BAD_FINDINGS); do \
	  grep -q "^FAIL $$finding:" $(lane_DIR)/check_bad.log || { echo "the bad case passes: $$finding"; exit 1; }; \
	done
	@echo "the floorplan check refuses the bad case"

# the lane's views for the top: its abstract, and its timing at each corner from a session of its own
LANE_VIEWS := build/xpc_top/lane_views
LANE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_VIEW_DEPS = $(lane_DIR)/3_place.odb $(lane_SDC_DEPS) $(lane_SETTINGS) flow/write_views.tcl flow/load.tcl \
  $(KIT_FILES) $(lane_ADDITIONAL_LEFS)
corner_cells = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
# the memory's fast view is taken at -55 C, the nearest to the cells' fast corner
corner_sram = $(KIT)/sg13g2_sram/lib/$(SRAM)_$(subst m40C,m55C,$(1)).lib

# the view $(1) of the placed lane, with the libraries of the corner $(2)
lane_view = mkdir -p $(LANE_VIEWS) && DESIGN_NAME=$(lane_DESIGN_NAME) FLOW_SETTINGS=$(lane_SETTINGS) \
  LEVEL_DIR=$(lane_DIR) SDC_FILE=$(lane_SDC_FILE) ADDITIONAL_LEFS="$(lane_ADDITIONAL_LEFS)" \
  LIB_FILES=$(call corner_cells,$(2)) ADDITIONAL_LIBS=$(call corner_sram,$(2)) \
  VIEW_DIR=$(LANE_VIEWS) VIEW=$(1) VIEW_ASYNC_INPUTS=rst_n $(call layout,flow/write_views.tcl,$(LANE_VIEWS)/$(1).log,)

$(LANE_VIEWS)/xpc_lane.lef: $(LANE_VIEW_DEPS)
	$(call lane_view,abstract,slow_1p08V_125C)

$(LANE_VIEWS)/xpc_lane_%.lib: $(LANE_VIEW_DEPS)
	$(call lane_view,$*,$*)

.PHONY: top-views
top-views: $(LANE_VIEWS)/xpc_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/xpc_lane_$(corner).lib)

# top level, with the lanes as hardened blocks
TOP_RTL ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv rtl/top/*.v))
TOP_SIGNOFF ?= signoff/xpc_top.toml
top_DESIGN_NAME := xpc_top
top_VERILOG_FILES = $(TOP_RTL)
top_BLACKBOXES := xpc_lane
top_ADDITIONAL_LEFS := $(LANE_VIEWS)/xpc_lane.lef
top_ADDITIONAL_LIBS := $(LANE_VIEWS)/xpc_lane_slow_1p08V_125C.lib
top_SDC_FILE := constraints/xpc_top_func.sdc
top_SDC_DEPS := $(wildcard constraints/xpc_top*.sdc)
top_SETTINGS := flow/settings/xpc_top.tcl
top_SIGNOFF := $(TOP_SIGNOFF)
top_EQ_CLOCKS := clk pclk
top_FLOORPLAN_TCL := flow/top_floorplan.tcl
top_MACROS_PINS := flow/place_lanes_pins.py
top_FLOORPLAN_SCRIPTS := flow/load.tcl flow/top_floorplan.tcl flow/tracks.tcl flow/place_lanes_pins.py \
  flow/power_grid.tcl flow/scan_swap.tcl flow/top_pdn.tcl
top_PLACE_SCRIPTS := $(PLACE_SCRIPTS) flow/top_regions.tcl

$(eval $(call level,top,xpc_top))
