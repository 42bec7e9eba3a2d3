# current density of every supply wire and via at 1.25 times full load, from the currents of each level's
# sign-off IR run, against the DC limits of the technology LEF
CURRENT_DIR ?= $(CHECKS_DIR)/current_density
CURRENT_SIGNOFF_DIR ?= build/signoff
CURRENT_SCALE := 1.25

# The lane's straps are the top's grid too: its abstract gives their shapes. The top's supply enters at
# its TopMetal2 taps.
lane_CURRENT_OPTIONS = $(foreach lef,$(SC_LEF) $(lane_ADDITIONAL_LEFS),--lef $(lef))
top_CURRENT_OPTIONS = --lef $(SC_LEF) $(foreach lef,$(top_ADDITIONAL_LEFS),--block-lef $(lef)) --tap-layer TopMetal2

current_density = $(PYTHON) scripts/current_density.py --ir-dir $(1) --def $(2) --tech-lef $(3) --design $(4) \
  --scale $(CURRENT_SCALE) $(5)

# the run's currents and the final DEF stay off the prerequisites, so that this check never starts a
# layout stage or a sign-off run
level_current_density = $(call current_density,$(CURRENT_SIGNOFF_DIR)/$($(1)_LEVEL)/ir,$($(1)_FINAL).def,\
  $(TECH_LEF),$($(1)_DESIGN_NAME),$($(1)_CURRENT_OPTIONS) --table $(CURRENT_DIR)/$($(1)_DESIGN_NAME).rst)

.PHONY: lane-current-density top-current-density current-density current-density-bad
lane-current-density:
	@mkdir -p $(CURRENT_DIR)
	$(call level_current_density,lane) | tee $(CURRENT_DIR)/lane.log

top-current-density:
	@mkdir -p $(CURRENT_DIR)
	$(call level_current_density,top) | tee $(CURRENT_DIR)/top.log

current-density: lane-current-density top-current-density

# A small grid whose rail, via and tap carry more than their limits, with a resistor off the grid and a
# log that counts one resistor more. Then inputs that must stop the check: a layer that the LEF lacks, a
# word where a number belongs, a missing log, and the kit's LEF without any limit or without Metal1's.
CURRENT_BAD_CASE := tests/cases/xpc_current_density_bad
CURRENT_BAD_DIR = $(CURRENT_DIR)/bad
CURRENT_BAD_FINDINGS := "FAIL VDD resistors:" "FAIL VDD attributed:" "FAIL tap VDD 1:" "PASS VDD tap total:" \
  "FAIL Metal1:" "FAIL Via1:" "PASS Metal2:"
bad_current_density = $(call current_density,$(CURRENT_BAD_DIR)/$(1),$(CURRENT_BAD_CASE).def,$(2),\
  xpc_current_density_bad,--tap-layer Metal2)

current-density-bad:
	rm -rf $(CURRENT_BAD_DIR)
	mkdir -p $(addprefix $(CURRENT_BAD_DIR)/,grid layer number log)
	for case in grid layer number; do cp $(CURRENT_BAD_CASE).log $(CURRENT_BAD_DIR)/$$case/VDD.log; done
	cp $(CURRENT_BAD_CASE).csv $(CURRENT_BAD_DIR)/grid/VDD.current.csv
	cp $(CURRENT_BAD_CASE).csv $(CURRENT_BAD_DIR)/log/VDD.current.csv
	sed 's/^Metal3,/Metal9,/' $(CURRENT_BAD_CASE).csv > $(CURRENT_BAD_DIR)/layer/VDD.current.csv
	sed 's/^Metal3,80.0000,/Metal3,8O.0000,/' $(CURRENT_BAD_CASE).csv > $(CURRENT_BAD_DIR)/number/VDD.current.csv
	sed '/DCCURRENTDENSITY/d' $(TECH_LEF) > $(CURRENT_BAD_DIR)/unlimited.lef
	sed '/^LAYER Metal1/,/^END Metal1/{/DCCURRENTDENSITY/d}' $(TECH_LEF) > $(CURRENT_BAD_DIR)/metal1_unlimited.lef
	$(call refused,$(call bad_current_density,grid,$(TECH_LEF)),$(CURRENT_BAD_DIR)/grid.log,$(CURRENT_BAD_FINDINGS))
	$(call refused,$(call bad_current_density,layer,$(TECH_LEF)),$(CURRENT_BAD_DIR)/layer.log,\
	  "FAIL input: .*layer Metal9 is not in")
	$(call refused,$(call bad_current_density,number,$(TECH_LEF)),$(CURRENT_BAD_DIR)/number.log,\
	  "FAIL input: .*'8O.0000' is not a number")
	$(call refused,$(call bad_current_density,log,$(TECH_LEF)),$(CURRENT_BAD_DIR)/log.log,\
	  "FAIL input: cannot read .*VDD.log")
	$(call refused,$(call bad_current_density,grid,$(CURRENT_BAD_DIR)/unlimited.lef),$(CURRENT_BAD_DIR)/unlimited.log,\
	  "FAIL input: .*gives no DCCURRENTDENSITY for any layer")
	$(call refused,$(call bad_current_density,grid,$(CURRENT_BAD_DIR)/metal1_unlimited.lef),\
	  $(CURRENT_BAD_DIR)/metal1_unlimited.log,"FAIL input: .*gives no DCCURRENTDENSITY for Metal1")
	@echo "the current density check refuses the bad cases"
