THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

SIGNOFF_SDC_DIR ?= /opt/signoff
export SIGNOFF_SDC_DIR THREADS

# synthesis in the stage folder $(1), which fails on a constraint that names nothing (SDC-002)
synthesize = STAGE_DIR=$(1) $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 && \
  ! grep "SDC-002.*\(nothing is named\|names nothing\)" $(1)/synth.log

# the lines of the synthesis log that give the cell count, the estimated slack and the self-check
synthesis_summary = grep -h "FLOW-040\|PROOF-001" $(1)/synth.log

# a layout script $(1) with its log $(2), judged at its end by the checks $(3) of the place-and-route
# tool. --no-guess ends the run on a name that matches nothing; the note stands for the step itself
layout = $(LAYPNR) -threads $(THREADS) -no_splash --no-guess $(if $(strip $(LAYOUT_ALLOW)),--allow '$(allowed)') -log $(2) \
  -exit <(printf 'source %s\ncheck_run -note {%s pass {step done}} {%s}\n' $(1) $(basename $(notdir $(1))) '$(3)') > /dev/null

# The lanes' views hold every mode, and the top ties their test pins by case analysis in each of its own,
# so a view times more paths than the mode has (STA-3793). The top's reset drives the registers before
# the lanes' configuration pins and the lanes' own reset at once, so a lane takes no sample while those
# pins switch together (STA-3792).
top-%: LAYOUT_ALLOW := STA-3792,STA-3793

# The router and its check name the rules of the kit's LEF that none of their steps holds (DRT-9890): preferred via
# enclosures, metal density and current density. Density is left to the sign-off decks, and current
# density is not judged.
%/5_2_route.odb %/6_final.odb %/7_eco.odb: LAYOUT_ALLOW += DRT-9890

# The final stages time every mode in one session, and the timer notes at each change of mode that a command
# naming no scene takes the mode's first one (STA-1556). The flow names the scene wherever a figure is read
# or judged, and its setup and hold repair take every scene, so the note is let pass there.
%/6_final.odb %/7_eco.odb: private LAYOUT_ALLOW += STA-1556

# The ECO stage's hold repair wires spares onto nets whose extracted parasitics are loaded, which the timer
# notes until the next extraction (STA-3192). Every figure is read after the nets are routed and extracted
# again. The stage's refused case runs under a target of its own and lets the same codes pass.
%/7_eco.odb: private LAYOUT_ALLOW += STA-3192
lane-eco-hold-bad top-eco-hold-bad: private LAYOUT_ALLOW += DRT-9890 STA-1556 STA-3192

# the allowed codes, parted by commas, as added up by several rules
comma := ,
allowed = $(subst $(eval) ,$(comma),$(strip $(LAYOUT_ALLOW)))

# the place-and-route tool's own repair options, sourced by the stages from the clock tree on
export REPAIR_OPTIONS_TCL := tools/repair_options.tcl
# and its routing options for the ECO stage
export ECO_ROUTE_OPTIONS_TCL := tools/eco_route_options.tcl

# a Python script $(1) on DEF files, with its log $(2)
layout_python = $(OPENROAD) -python -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# the equivalence reference of the RTL, without the scan outputs, in the folder $(1)
reference = $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1)/ref.findings -o $(1)/ref.v $(VERILOG_FILES) > $(1)/ref.log 2>&1

# the equivalence job $(2) for the netlist $(1), then the proof, from the job's own folder
equivalence_job = $(PYTHON) tools/equivalence_job.py --netlist $(1) --job $(2) --libs "$(LIB_FILES) $(ADDITIONAL_LIBS)" \
  --top $(DESIGN_NAME) --clocks "$(EQ_CLOCKS)" --hints $(EQ_HINTS) --findings $(dir $(2))in/ref.findings --threads $(THREADS) \
  $(foreach reset,$(EQ_RESETS),--reset $(reset))
equivalence = cd $$(realpath $(dir $(1))) && $(EQCHECK) --config $(notdir $(1)) > eqcheck.log 2>&1

signoff_early = $(SIGNOFF) run $(1) --early $(2)

# the floorplan and scan check of a placed DEF $(1), against the level's settings $(2)
check_floorplan = $(PYTHON) scripts/check_floorplan.py --def $(1) --settings $(2) $(foreach lef,$(TECH_LEF) $(SC_LEF) $(3),--lef $(lef))

# A four-state simulation from all-X of the testbench top $(1) with the files listed in $(2), run from their
# folder. The kit's cell models run without their specify blocks, and the memory's in its functional form.
SIM_THREADS ?= 4
simulation = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS) --top $(1) -f $(2)

# A run $(3) of the testbench top $(1) with the files listed in $(2), from the project's root, that writes the
# net activity of the instance $(4) (parted by /) to $(5) as SAIF
activity_simulation = $(call simulation,$(1),$(2)) $(3) --activity $(5) --activity-scope $(subst /,.,$(4))

# The patch $(1) of a metal-only change, with its constraints $(2), mapped into $(4) onto the cells that the file
# $(3) lists and no others. Synthesis refuses a library without a buffer, so the list holds one, and the step
# that places the patch refuses any cell that is not a free spare.
map_to_spares = dont_use=$$(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\).*/\1/p' $(LIB_FILES) | sort -u | \
  grep -v -x -F -f $(3) | sed 's/^/--dont-use /'); \
  $(GATESYN) --top eco_patch $(foreach lib,$(LIB_FILES),--lib $(lib)) --sdc $(2) $$dont_use \
  --tie-cells $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT) -o $(4) $(1) > $(basename $(4)).log 2>&1
