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
# the core clock's period, as the design files give it to the sign-off (which passes it to the bench as
# +period_ns); every own check that times or runs the bench takes this one figure
CLK_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('designs/xpc_lane.json'))['clocks'][0]['period_ns'])")
ifeq ($(CLK_PERIOD),)
$(error the core clock's period cannot be read from designs/xpc_lane.json)
endif
# The outline that the levels are built in: the standard one, which keeps the requirements' floorplan figures,
# or the compact one of release 4.0 in at least 15% less area. Both take the same synthesized netlists and the
# same flow scripts; each outline has its own settings, pin tables, sign-off configurations and build folders.
OUTLINE ?= standard
ifeq ($(OUTLINE),standard)
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := _compact
else
$(error OUTLINE is standard or compact, not $(OUTLINE))
endif
# the own checks' folder of the outline
CHECKS_DIR := build/checks$(OUTLINE_SUFFIX)

KIT_FILES = $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(SET_RC_TCL)
KIT_WORDS = $(DONT_USE_CELLS) $(SCAN_CELLS) $(CLOCK_GATE_CELL) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) \
  $(PORT_BUFFER_CELL) $(DFT_GATE_CELL)

# from the clock tree on: the corners, the extraction rules and the cells' layout
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FAST_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KLAYOUT ?= klayout
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
KLAYOUT_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# lane level
LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/common/*.v)) $(sort $(wildcard rtl/lane/*.sv rtl/lane/*.v))
LANE_SIGNOFF ?= signoff/xpc_lane$(OUTLINE_SUFFIX).toml
lane_DESIGN_NAME := xpc_lane
lane_LEVEL := xpc_lane$(OUTLINE_SUFFIX)
lane_VERILOG_FILES = $(LANE_RTL)
lane_ADDITIONAL_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
lane_ADDITIONAL_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
lane_SDC_FILE := constraints/xpc_lane_func.sdc
lane_SDC_DEPS := $(wildcard constraints/xpc_lane*.sdc)
lane_SETTINGS := flow/settings/xpc_lane$(OUTLINE_SUFFIX).tcl
# the compact outline's settings read the standard ones and set what differs
lane_SETTINGS_DEPS := $(if $(OUTLINE_SUFFIX),flow/settings/xpc_lane.tcl) $(lane_SETTINGS)
lane_SIGNOFF := $(LANE_SIGNOFF)
lane_EQ_CLOCKS := clk
# the proof starts from the core reset, since synthesis codes the stores' slot counters anew
lane_EQ_RESETS := rst_n=0
lane_FAST_LIBS := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
lane_corner_libs = $(call corner_sram,$(1))
lane_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
lane_ASYNC_INPUTS := rst_n

FLOORPLAN_SCRIPTS := flow/load.tcl flow/floorplan.tcl flow/tracks.tcl flow/place_macros_pins.py flow/pin_table.py \
  flow/settings_file.py flow/settings/xpc_lane$(OUTLINE_SUFFIX)_pins.txt flow/power_grid.tcl flow/scan_swap.tcl flow/supplies.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/load.tcl flow/lane_regions.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.py flow/settings_file.py \
  flow/repair.tcl flow/buffer_tree.tcl flow/detail_place.tcl

# a stamp $(1) whose date moves only when the content of the files $(2) or the words $(3) change
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# a level's synthesis in the compact outline: the standard outline's, made there and copied whole
shared_synthesis = $(MAKE) --no-print-directory OUTLINE=standard $(1)-synth && cp -r build/$(2)/1_synth/. $(3)/ && \
  cmp build/$(2)/1_synth/synth.v $(3)/synth.v

# the stages of one level: $(1) the target prefix, $(2) the level, which names its build folder, $(3) the design
define level
$(1)_DIR := build/$(2)
# the settings files that the level's settings read, its own last
$(1)_SETTINGS_DEPS ?= $$($(1)_SETTINGS)

$(1)-% $$($(1)_DIR)/%: export DESIGN_NAME := $$($(1)_DESIGN_NAME)
$(1)-% $$($(1)_DIR)/%: export VERILOG_FILES := $$($(1)_VERILOG_FILES)
$(1)-% $$($(1)_DIR)/%: export ADDITIONAL_LEFS := $$($(1)_ADDITIONAL_LEFS)
$(1)-% $$($(1)_DIR)/%: export ADDITIONAL_LIBS := $$($(1)_ADDITIONAL_LIBS)
$(1)-% $$($(1)_DIR)/%: export SDC_FILE := $$($(1)_SDC_FILE)
$(1)-% $$($(1)_DIR)/%: export FLOW_SETTINGS := $$($(1)_SETTINGS)
$(1)-% $$($(1)_DIR)/%: export LEVEL_DIR := $$($(1)_DIR)
$(1)-% $$($(1)_DIR)/%: export BLACKBOXES := $$($(1)_BLACKBOXES)
$(1)-% $$($(1)_DIR)/%: EQ_CLOCKS := $$($(1)_EQ_CLOCKS)
$(1)-% $$($(1)_DIR)/%: EQ_RESETS := $$($(1)_EQ_RESETS)
$(1)-% $$($(1)_DIR)/%: EQ_HINTS := $$(abspath $$($(1)_DIR)/1_synth/stages)

$(1)_KIT_FILES = $$(KIT_FILES) $$($(1)_ADDITIONAL_LEFS) $$($(1)_ADDITIONAL_LIBS)
# the level's final layout and its placed one, which a metal-only change takes from another build
$(1)_FINAL ?= $$($(1)_DIR)/6_final
$(1)_PLACED ?= $$($(1)_DIR)/3_place
$(1)_PROOF_NETLIST ?= $$($(1)_PLACED).v
$(1)_FLOORPLAN_TCL ?= flow/floorplan.tcl
$(1)_MACROS_PINS ?= flow/place_macros_pins.py
$(1)_FLOORPLAN_SCRIPTS ?= $$(FLOORPLAN_SCRIPTS)
$(1)_PLACE_SCRIPTS ?= $$(PLACE_SCRIPTS)

$(call stamp,$$($(1)_DIR)/1_synth.stamp,$$($(1)_VERILOG_FILES) $$($(1)_SDC_DEPS) tools/synth.tcl $$($(1)_KIT_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/1_synth/synth.v: $$($(1)_DIR)/1_synth.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(if $$(OUTLINE_SUFFIX),$$(call shared_synthesis,$(1),$(3),$$(@D)),$$(call synthesize,$$(@D)))
	$$(call synthesis_summary,$$(@D))

$(call stamp,$$($(1)_DIR)/2_floorplan.stamp,$$($(1)_DIR)/1_synth/synth.v $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) $$($(1)_FLOORPLAN_SCRIPTS) $$($(1)_KIT_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$(call layout,$$($(1)_FLOORPLAN_TCL),$$($(1)_DIR)/2_1_floorplan.log,)
	$$(call layout_python,$$($(1)_MACROS_PINS),$$($(1)_DIR)/2_2_macros_pins.log)
	$$(call layout,flow/power_grid.tcl,$$($(1)_DIR)/2_3_power_grid.log,power_grid)

$(call stamp,$$($(1)_DIR)/3_place.stamp,$$($(1)_DIR)/2_floorplan.def $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) $$($(1)_PLACE_SCRIPTS) $$($(1)_KIT_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.stamp
	$$(call layout,flow/global_place.tcl,$$($(1)_DIR)/3_1_global_place.log,clocked)
	$$(call layout,flow/scan_stitch.tcl,$$($(1)_DIR)/3_2_scan_stitch.log,clocked)
	$$(call layout_python,flow/spare_cells.py,$$($(1)_DIR)/3_2_spare_cells.log)
	$$(call layout,flow/repair.tcl,$$($(1)_DIR)/3_3_repair.log,clocked)
	$$(call layout,flow/detail_place.tcl,$$($(1)_DIR)/3_4_detail_place.log,placement)

$(call stamp,$$($(1)_DIR)/4_eq.stamp,$$($(1)_PROOF_NETLIST) $$($(1)_VERILOG_FILES) tools/equivalence_job.py $$($(1)_KIT_FILES),$$(THREADS) $$($(1)_EQ_RESETS))
$$($(1)_DIR)/4_eq/proof.done: $$($(1)_DIR)/4_eq.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$$(call reference,$$(@D)/in)
	$$(call equivalence_job,$$($(1)_PROOF_NETLIST),$$(@D)/job.yaml)
	$$(call equivalence,$$(@D)/job.yaml)
	touch $$@

$$($(1)_DIR)/2_floorplan.def: $$($(1)_DIR)/2_floorplan.odb
$$($(1)_DIR)/3_place.def $$($(1)_DIR)/3_place.v: $$($(1)_DIR)/3_place.odb

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-eq $(1)-early $(1)-check
$(1)-synth: $$($(1)_DIR)/1_synth/synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-eq: $$($(1)_DIR)/4_eq/proof.done
$(1)-early: $$($(1)_PLACED).def
	$$(call signoff_early,$$($(1)_SIGNOFF),$$<)
$(1)-check: $$($(1)_PLACED).def
	$$(call check_floorplan,$$<,$$($(1)_SETTINGS),$$($(1)_ADDITIONAL_LEFS)) | tee $$($(1)_DIR)/check_floorplan.log

# from the clock tree on, every stage repairs and times at the slow and the fast corner together
$(1)_CORNER_FILES = $$($(1)_KIT_FILES) $$(FAST_CELLS) $$($(1)_FAST_LIBS)
$(1)_ROUTED := $$(addprefix $$($(1)_DIR)/,4_cts.odb 5_1_grt.odb 5_2_route.odb 6_final.odb)
$$($(1)_ROUTED): private export FAST_LIB_FILES = $$(FAST_CELLS)
$$($(1)_ROUTED): private export FAST_ADDITIONAL_LIBS = $$($(1)_FAST_LIBS)
# the final stages time and repair the typical corner too
$(1)_TYP_LIBS = $$(call $(1)_corner_libs,typ_1p20V_25C)
$(1)_FINAL_CORNER_FILES = $$($(1)_CORNER_FILES) $$(TYP_CELLS) $$($(1)_TYP_LIBS)
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/7_eco.odb: private export TYP_LIB_FILES = $$(TYP_CELLS)
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/7_eco.odb: private export TYP_ADDITIONAL_LIBS = $$($(1)_TYP_LIBS)
# and every mode, the constraints' own first
$(1)_MODES := func shift bist
$(1)_MODE_SDC_FILES = $$(foreach mode,$$($(1)_MODES),$$(mode) constraints/$(3)_$$(mode).sdc)
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/7_eco.odb: private export MODE_SDC_FILES = $$($(1)_MODE_SDC_FILES)
$(1)_CTS_TCL ?= flow/cts.tcl

$(call stamp,$$($(1)_DIR)/4_cts.stamp,$$($(1)_DIR)/3_place.def $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) flow/load.tcl $$($(1)_CTS_TCL) flow/shift_repair.tcl $$(REPAIR_OPTIONS_TCL) $$($(1)_CORNER_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.stamp
	$$(call layout,$$($(1)_CTS_TCL),$$($(1)_DIR)/4_1_cts.log,placement)
	$$(call layout,flow/shift_repair.tcl,$$($(1)_DIR)/4_2_shift_repair.log,placement)

$(call stamp,$$($(1)_DIR)/5_1_grt.stamp,$$($(1)_DIR)/4_cts.def $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) flow/load.tcl flow/global_route.tcl $$(REPAIR_OPTIONS_TCL) $$($(1)_CORNER_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.stamp
	$$(call layout,flow/global_route.tcl,$$($(1)_DIR)/5_1_grt.log,placement)

$(call stamp,$$($(1)_DIR)/5_2_route.stamp,$$($(1)_DIR)/5_1_grt.def $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) flow/load.tcl flow/detail_route.tcl $$($(1)_CORNER_FILES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/5_2_route.stamp
	$$(call layout,flow/detail_route.tcl,$$($(1)_DIR)/5_2_route.log,routed route_violations antennas)

$(call stamp,$$($(1)_DIR)/6_final.stamp,$$($(1)_DIR)/5_2_route.def $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) flow/load.tcl flow/final.tcl $$(REPAIR_OPTIONS_TCL) $$($(1)_FINAL_CORNER_FILES) $$(RCX_RULES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	$$(call layout,flow/final.tcl,$$($(1)_DIR)/6_final.log,placement power_grid routed route_violations antennas hold)

# The DEF reader looks for a relative LEF path beside the DEF and, not finding it, makes a block of no
# size, which puts a mirrored block a block's height off its place. The LEFs are therefore named in full.
$$($(1)_FINAL).gds: $$($(1)_FINAL).odb flow/merge_gds.py $$(CELL_GDS) $$($(1)_GDS) $$(KLAYOUT_TECH) $$(KLAYOUT_MAP)
	$$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$$($(1)_FINAL).def -rd out=$$@ -rd tech=$$(KLAYOUT_TECH) -rd layer_map=$$(KLAYOUT_MAP) \
	  -rd lefs="$$(abspath $$(TECH_LEF) $$(SC_LEF) $$($(1)_ADDITIONAL_LEFS))" -rd gds="$$(CELL_GDS) $$($(1)_GDS)" \
	  -rd allow_empty="$$($(1)_GDS_ALLOW_EMPTY)" > $$($(1)_FINAL)_gds.log 2>&1

$$($(1)_FINAL).png: $$($(1)_FINAL).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_FINAL).def PICTURE=$$@ PICTURE_WIDTH=400 \
	  $$(OPENROAD) -no_splash -threads $$(THREADS) -exit flow/picture.tcl > $$($(1)_DIR)/6_picture.log 2>&1

$$($(1)_DIR)/4_cts.def: $$($(1)_DIR)/4_cts.odb
$$($(1)_DIR)/5_1_grt.def: $$($(1)_DIR)/5_1_grt.odb
$$($(1)_DIR)/5_2_route.def: $$($(1)_DIR)/5_2_route.odb
$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.sdc: $$($(1)_DIR)/6_final.odb

# A metal-only change on the routed base $(1)_ECO_BASE: the new RTL's synthesis against the base's netlist,
# the difference mapped onto spare cells, then only the touched nets routed again.
ifneq ($$($(1)_ECO_BASE),)
$(1)_ECO := $$($(1)_DIR)/7_eco
$(call stamp,$$($(1)_DIR)/7_eco.stamp,$$($(1)_ECO_BASE).def $$($(1)_ECO_BASE).v $$($(1)_DIR)/1_synth/synth.v $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) flow/load.tcl flow/eco_patch.py flow/settings_file.py flow/eco_route.tcl scripts/netlist.py tools/tools.mk $$(REPAIR_OPTIONS_TCL) $$(ECO_ROUTE_OPTIONS_TCL) $$($(1)_FINAL_CORNER_FILES) $$(RCX_RULES),$$(THREADS) $$(KIT_WORDS))
$$($(1)_DIR)/7_eco.odb: private export FAST_LIB_FILES = $$(FAST_CELLS)
$$($(1)_DIR)/7_eco.odb: private export FAST_ADDITIONAL_LIBS = $$($(1)_FAST_LIBS)
$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/7_eco.stamp
	rm -rf $$($(1)_ECO) && mkdir -p $$($(1)_ECO)
	$$(PYTHON) flow/eco_patch.py find --base $$($(1)_ECO_BASE).v --new $$($(1)_DIR)/1_synth/synth.v \
	  --settings $$($(1)_SETTINGS) $$(foreach lib,$$(LIB_FILES) $$($(1)_ADDITIONAL_LIBS),--lib $$(lib)) --out $$($(1)_ECO) \
	  --skip-port 'scan_out*' --period $$(ECO_PERIOD) --buffer $$(ECO_BUFFER) | tee $$($(1)_ECO)/find.log
	if [ -e $$($(1)_ECO)/patch.v ]; then \
	  $$(call map_to_spares,$$($(1)_ECO)/patch.v,$$($(1)_ECO)/patch.sdc,$$($(1)_ECO)/cells.txt,$$($(1)_ECO)/mapped.v); fi
	$$(PYTHON) flow/eco_patch.py place --base $$($(1)_ECO_BASE).v --new $$($(1)_DIR)/1_synth/synth.v \
	  --base-def $$($(1)_ECO_BASE).def --settings $$($(1)_SETTINGS) $$(foreach lib,$$(LIB_FILES) $$($(1)_ADDITIONAL_LIBS),--lib $$(lib)) \
	  --mapped $$($(1)_ECO)/mapped.v --skip-port 'scan_out*' --out $$($(1)_ECO) | tee $$($(1)_ECO)/place.log
	ECO_BASE=$$($(1)_ECO_BASE) ECO_EDITS=$$($(1)_ECO)/edits.tcl \
	  $$(call layout,flow/eco_route.tcl,$$($(1)_DIR)/7_eco.log,placement power_grid routed route_violations antennas hold)
	$$(PYTHON) flow/eco_patch.py hold --record $$($(1)_DIR)/7_eco_hold.txt --out $$($(1)_ECO) | tee -a $$($(1)_ECO)/place.log

$$($(1)_DIR)/7_eco.def $$($(1)_DIR)/7_eco.v $$($(1)_DIR)/7_eco.sdc: $$($(1)_DIR)/7_eco.odb

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_DIR)/7_eco.gds
endif

# the hand-off views of the final layout, each timing view and each mode's constraints from a session of its
# own; the products of a stage hang on its database, whose recipe writes them all
$(1)_VIEWS := $$($(1)_DIR)/7_views
$(1)_VIEW_DEPS = $$($(1)_FINAL).odb $$($(1)_SDC_DEPS) $$($(1)_SETTINGS_DEPS) flow/write_views.tcl flow/load.tcl
$(1)_VIEW_MODES := $$($(1)_MODES)

$$($(1)_VIEWS)/$(3).lef: $$($(1)_VIEW_DEPS)
	$$(call final_view,$(1),abstract,slow_1p08V_125C)

$$($(1)_VIEWS)/$(3)_%.lib: $$($(1)_VIEW_DEPS)
	$$(call final_view,$(1),$$*,$$*)

# a corner's view also reads the blocks' views of that corner
$$(foreach corner,$$(CORNERS),$$(eval $$($(1)_VIEWS)/$(3)_$$(corner).lib: $$(call $(1)_corner_libs,$$(corner))))

# each mode's constraints as signed off, written out whole at the slow corner
$$($(1)_VIEWS)/$(3)_%.sdc: $$($(1)_VIEW_DEPS)
	$$(call final_view,$(1),$$*,slow_1p08V_125C,$$*)
	! grep -n "^ *source" $$@

$$($(1)_VIEWS)/$(3)_%.spef: $$($(1)_FINAL).odb
	mkdir -p $$(@D) && cp $$($(1)_FINAL)_$$(call corner_speed,$$*).spef $$@

$$($(1)_VIEWS)/$(3).v: $$($(1)_FINAL).odb
	mkdir -p $$(@D) && cp $$($(1)_FINAL).v $$@

$$($(1)_VIEWS)/$(3).gds: $$($(1)_FINAL).gds
	mkdir -p $$(@D) && cp $$< $$@

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-views $(1)-picture
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-groute: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_FINAL).gds
$(1)-views: $$(addprefix $$($(1)_VIEWS)/$(3),.gds .lef .v $$(foreach corner,$$(CORNERS),_$$(corner).lib _$$(corner).spef) \
  $$(foreach mode,$$($(1)_VIEW_MODES),_$$(mode).sdc))
$(1)-picture: $$($(1)_FINAL).png
endef

# the slow, typ or fast part of a corner's name
corner_speed = $(firstword $(subst _, ,$(1)))

# the view $(2) of the final layout of the level $(1), with the libraries and wires of the corner $(3), or
# the constraints of the mode $(4)
final_view = mkdir -p $($(1)_VIEWS) && DESIGN_NAME=$($(1)_DESIGN_NAME) FLOW_SETTINGS=$($(1)_SETTINGS) \
  LEVEL_DIR=$($(1)_DIR) SDC_FILE=$($(1)_SDC_FILE) ADDITIONAL_LEFS="$($(1)_ADDITIONAL_LEFS)" \
  LIB_FILES=$(call corner_cells,$(3)) ADDITIONAL_LIBS="$(call $(1)_corner_libs,$(3))" VIEW_DIR=$($(1)_VIEWS) VIEW=$(2) \
  VIEW_ASYNC_INPUTS="$($(1)_ASYNC_INPUTS)" VIEW_STEP=$(notdir $($(1)_FINAL)) VIEW_SPEF=$($(1)_FINAL)_$(call corner_speed,$(3)).spef \
  $(if $(4),VIEW_MODE=$(4)) $(call layout,flow/write_views.tcl,$($(1)_VIEWS)/$(2).log,)

# The final layout of each level is its ECO stage on its own routed base. Release 2.0 is a new base, so the
# stage finds no difference there and touches no net; a later change in metal alone runs the same stage.
# the patch is timed at the core clock, and synthesis of it needs a buffer, which no spare is
ECO_PERIOD = $(CLK_PERIOD)
ECO_BUFFER := sg13g2_buf_1

lane_ECO_BASE = $(lane_DIR)/6_final
lane_FINAL = $(lane_DIR)/7_eco
lane_PROOF_NETLIST = $(lane_DIR)/7_eco.v
top_ECO_BASE = $(top_DIR)/6_final
top_FINAL = $(top_DIR)/7_eco
top_PROOF_NETLIST = $(top_DIR)/7_eco.v

$(eval $(call level,lane,$(lane_LEVEL),$(lane_DESIGN_NAME)))

# the floorplan check must refuse a layout that misses its targets: this passes only where it fails
LANE_BAD_CASE := tests/cases/xpc_lane_bad.def
LANE_BAD_FINDINGS := utilization "keep-out u_mem_pow.u_macro u_mem_wvh.u_macro" "orientation w_vh" \
  "pins south" "ingress west" "scan chain 1" "scan stitched" "spare cells" "tracks Metal3" "outline frozen" "pins frozen"
.PHONY: lane-check-bad
lane-check-bad:
	@mkdir -p $(lane_DIR)
	status=0; $(call check_floorplan,$(LANE_BAD_CASE),$(lane_SETTINGS),$(lane_ADDITIONAL_LEFS)) \
	  > $(lane_DIR)/check_bad.log || status=$$?; cat $(lane_DIR)/check_bad.log; test $$status -eq 1
	for finding in $(LANE_BAD_FINDINGS); do \
	  grep -q "^FAIL $$finding:" $(lane_DIR)/check_bad.log || { echo "the bad case passes: $$finding"; exit 1; }; \
	done
	@echo "the floorplan check refuses the bad case"

# The placed lane with its spare islands marked, found by the settings' prefix. A stage's DEF is written with its
# database and has no recipe of its own, so make would keep the old date of a DEF built here. The picture hangs
# on a stamp of the DEF's content instead.
LANE_SPARE_PICTURE := $(lane_DIR)/3_place_spares.png
$(eval $(call stamp,$(lane_DIR)/3_place_spares.stamp,$(lane_PLACED).def $(lane_SETTINGS) scripts/spare_picture.py scripts/check_floorplan.py,))
$(LANE_SPARE_PICTURE): $(lane_DIR)/3_place_spares.stamp
	$(PYTHON) scripts/spare_picture.py --def $(lane_PLACED).def --settings $(lane_SETTINGS) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(lane_ADDITIONAL_LEFS),--lef $(lef)) --width 1000 --out $@ \
	  | tee $(lane_DIR)/3_place_spares.log

.PHONY: lane-spare-picture
lane-spare-picture: $(LANE_SPARE_PICTURE)

# each corner's cells and memory
corner_cells = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
# the memory's fast view is taken at -55 C, the nearest to the cells' fast corner
corner_sram = $(KIT)/sg13g2_sram/lib/$(SRAM)_$(subst m40C,m55C,$(1)).lib

# top level, with the lanes as hardened blocks
TOP_RTL ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv rtl/top/*.v))
TOP_SIGNOFF ?= signoff/xpc_top$(OUTLINE_SUFFIX).toml
top_DESIGN_NAME := xpc_top
top_LEVEL := xpc_top$(OUTLINE_SUFFIX)
top_VERILOG_FILES = $(TOP_RTL)
top_BLACKBOXES := xpc_lane
# the routed lane's hand-off views and GDS
top_ADDITIONAL_LEFS := $(lane_VIEWS)/xpc_lane.lef
top_ADDITIONAL_LIBS := $(lane_VIEWS)/xpc_lane_slow_1p08V_125C.lib
top_FAST_LIBS := $(lane_VIEWS)/xpc_lane_fast_1p32V_m40C.lib
top_corner_libs = $(lane_VIEWS)/xpc_lane_$(1).lib
top_GDS = $(lane_FINAL).gds
top_ASYNC_INPUTS := rst_n presetn
top_SDC_FILE := constraints/xpc_top_func.sdc
top_SDC_DEPS := $(wildcard constraints/xpc_top*.sdc)
top_SETTINGS := flow/settings/xpc_top$(OUTLINE_SUFFIX).tcl
top_SETTINGS_DEPS := $(if $(OUTLINE_SUFFIX),flow/settings/xpc_top.tcl) $(top_SETTINGS)
top_SIGNOFF := $(TOP_SIGNOFF)
top_EQ_CLOCKS := clk pclk
top_FLOORPLAN_TCL := flow/top_floorplan.tcl
top_MACROS_PINS := flow/place_lanes_pins.py
top_CTS_TCL := flow/top_cts.tcl
top_FLOORPLAN_SCRIPTS := flow/load.tcl flow/top_floorplan.tcl flow/tracks.tcl flow/place_lanes_pins.py flow/pin_table.py \
  flow/settings_file.py flow/settings/xpc_top$(OUTLINE_SUFFIX)_pins.txt flow/power_grid.tcl flow/scan_swap.tcl flow/supplies.tcl flow/top_pdn.tcl
top_PLACE_SCRIPTS := $(PLACE_SCRIPTS) flow/top_regions.tcl

$(eval $(call level,top,$(top_LEVEL),$(top_DESIGN_NAME)))

# the hand-off views of both levels
.PHONY: views
views: lane-views top-views

# checks of every landing: the model's tests, the function checks of both levels on the RTL, the counter
# bench on the RTL with its bad case, the directed benches with theirs, the base
# layouts and the metal-only change of both levels with the change's bad case and the proof of each changed
# netlist against the RTL,
# the floorplan checks of the base placement, the lane's hand-off views, which the top's early run reads at
# every corner, with their comparison against the lane's layout and its bad case, both levels' constraints on
# their layouts, the current density check's bad cases and the compact outline's floorplan checks
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-test lane-function top-function ci
model-test:
	$(PYTHON) -m unittest discover -s model

lane-function:
	$(SIGNOFF) run $(lane_SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/xpc_lane.function -j $(THREADS)

top-function:
	$(SIGNOFF) run $(top_SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/xpc_top.function -j $(THREADS)

ci: model-test lane-function top-function bench-schedule bench-schedule-bad counter-hold counter-hold-bad directed directed-bad lane-eco lane-eco-bad lane-eco-hold lane-eco-hold-bad top-eco-hold top-eco-hold-bad lane-frozen-bad lane-eq lane-check lane-check-bad \
  lane-early lane-views lane-views-compare lane-views-compare-bad top-eco top-eq top-check top-early current-density-bad \
  lane-clock-activity-bad compact-check

# the compact outline's floorplan checks, on its lane's placement and, with that lane routed for its views,
# the top's
.PHONY: compact-check
compact-check:
	$(MAKE) --no-print-directory OUTLINE=compact lane-check top-check

# own checks of a placed netlist: the scan shift through every chain, the control outputs from all-X through
# the resets, and the share of flops behind clock gates
LANE_NETLIST ?= $(lane_PLACED).v
TOP_NETLIST ?= $(top_PLACED).v
GATING_TARGET := 90
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v
netlist_args = --netlist $(1) $(foreach lib,$(LIB_FILES) $(lane_ADDITIONAL_LIBS),--lib $(lib))
simulation_args = $(foreach model,$(SIM_MODELS),--model $(model)) --out $(1) --simulate '$(call simulation,tb,files.f)'

# shift with test_mode and scan_en high and the resets released, both clocks at the shift period
lane_SCAN := --chains 4 --clock clk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1
top_SCAN := --chains 19 --clock clk --clock pclk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold presetn=1
SPARE_PREFIX := spare
scan_shift = $(PYTHON) scripts/scan_shift.py $(call netlist_args,$(1)) $(2) $(call simulation_args,$(3)) --spare-prefix $(SPARE_PREFIX)

# mission mode at the func periods, every other input at 0
lane_XPROP := --clock clk=$(CLK_PERIOD) --reset rst_n --hold test_mode=0 --hold scan_en=0 \
  $(foreach output,in_ready out_valid tel_busy bist_idle bist_fail scan_out,--control $(output))
top_XPROP := --clock clk=$(CLK_PERIOD) --clock pclk=20 --reset rst_n --reset presetn --hold test_mode=0 --hold scan_en=0 \
  $(foreach output,'in*_ready' 'out*_valid' apb_pready apb_pslverr scan_out 'u_lane*/tel_busy' 'u_lane*/bist_idle' \
  'u_lane*/bist_fail',--control $(output))
reset_xprop = $(PYTHON) scripts/reset_xprop.py $(call netlist_args,$(1)) $(2) $(call simulation_args,$(3))

clock_gating = $(PYTHON) scripts/clock_gating.py $(call netlist_args,$(1)) $(2) --clock-gate $(CLOCK_GATE_CELL) \
  --target $(GATING_TARGET) --spare-prefix $(SPARE_PREFIX)

.PHONY: lane-scan top-scan lane-xprop top-xprop lane-gating top-gating
lane-scan:
	@mkdir -p $(lane_DIR)
	$(call scan_shift,$(LANE_NETLIST),$(lane_SCAN),$(lane_DIR)/scan_shift) | tee $(lane_DIR)/scan_shift.log

top-scan:
	@mkdir -p $(top_DIR)
	$(call scan_shift,$(TOP_NETLIST),--block $(LANE_NETLIST) $(top_SCAN),$(top_DIR)/scan_shift) | tee $(top_DIR)/scan_shift.log

lane-xprop:
	@mkdir -p $(lane_DIR)
	$(call reset_xprop,$(LANE_NETLIST),$(lane_XPROP),$(lane_DIR)/reset_xprop) | tee $(lane_DIR)/reset_xprop.log

top-xprop:
	@mkdir -p $(top_DIR)
	$(call reset_xprop,$(TOP_NETLIST),--block $(LANE_NETLIST) $(top_XPROP),$(top_DIR)/reset_xprop) | tee $(top_DIR)/reset_xprop.log

lane-gating:
	@mkdir -p $(lane_DIR)
	$(call clock_gating,$(LANE_NETLIST),--clock clk) | tee $(lane_DIR)/clock_gating.log

top-gating:
	@mkdir -p $(top_DIR)
	$(call clock_gating,$(TOP_NETLIST),--block $(LANE_NETLIST) --clock clk --clock pclk) | tee $(top_DIR)/clock_gating.log

# each check must refuse its bad case: these pass only where the check $(1) exits 1 with its log $(2)
# holding every line that starts as in $(3)
refused = status=0; $(1) > $(2) || status=$$?; cat $(2); test $$status -eq 1 && \
  for line in $(3); do grep -q "^$$line" $(2) || { echo "the bad case is not refused: $$line"; exit 1; }; done

LANE_SCAN_BAD_CASE := tests/cases/xpc_lane_scan_bad.v
LANE_SCAN_BAD_FINDINGS := "FAIL scan chain 2:" "FAIL scan stitched:" "FAIL scan shift 2:" "PASS scan shift 3:"
LANE_XPROP_BAD_CASE := tests/cases/xpc_lane_xprop_bad.v
LANE_XPROP_BAD_FINDINGS := "FAIL tel_busy: x under reset" "PASS in_ready:"
LANE_GATING_BAD_CASE := tests/cases/xpc_lane_gating_bad.v
LANE_GATING_BAD_FINDINGS := "FAIL clock gating: 8 flops, 5 gated"

.PHONY: lane-scan-bad lane-xprop-bad lane-gating-bad
lane-scan-bad:
	@mkdir -p $(lane_DIR)
	$(call refused,$(call scan_shift,$(LANE_SCAN_BAD_CASE),$(lane_SCAN),$(lane_DIR)/scan_shift_bad),$(lane_DIR)/scan_shift_bad.log,$(LANE_SCAN_BAD_FINDINGS))
	@echo "the scan shift check refuses the bad case"

lane-xprop-bad:
	@mkdir -p $(lane_DIR)
	$(call refused,$(call reset_xprop,$(LANE_XPROP_BAD_CASE),$(lane_XPROP),$(lane_DIR)/reset_xprop_bad),$(lane_DIR)/reset_xprop_bad.log,$(LANE_XPROP_BAD_FINDINGS))
	@echo "the reset check refuses the bad case"

lane-gating-bad:
	@mkdir -p $(lane_DIR)
	$(call refused,$(call clock_gating,$(LANE_GATING_BAD_CASE),--clock clk),$(lane_DIR)/clock_gating_bad.log,$(LANE_GATING_BAD_FINDINGS))
	@echo "the clock gating check refuses the bad case"

# own checks of the routed design
include $(wildcard mk/*.mk)

# The whole sign-off from a clean checkout, for each outline in turn (the standard one first, whose synthesized
# netlists the compact one takes): both levels to GDS, the sign-off command on each level, the lane first
# because the top reads its run, then the own checks on the final netlists. Every part runs, and the target
# fails at the end if any of them failed.
OWN_CHECKS := lane-scan top-scan lane-xprop top-xprop lane-gating top-gating flat-timing clock-insertion \
  power-ratio power-tables lane-utilization top-utilization bist-netlist top-antenna top-abstract-check \
  lane-views-compare top-views-compare current-density counter-hold-netlist lane-clock-activity spine-budget
.PHONY: signoff signoff-outline
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff:
	status=0; for outline in standard compact; do $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline || status=1; done; \
	exit $$status

signoff-outline: lane-route lane-views top-route top-views top-picture
	status=0; \
	$(SIGNOFF) run $(lane_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(top_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) LANE_NETLIST=$(lane_FINAL).v TOP_NETLIST=$(top_FINAL).v || status=1; \
	exit $$status
