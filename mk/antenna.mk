# The kit's antenna deck counts a gate as protected when a diode sits anywhere on its net, so it passes
# a lane input whose diode only a higher metal joins. The strict copy, made at run time from the kit's
# deck, counts no diode, and lists every net above a share of each limit, so that the worst ratios show.
# A ratio of up to 220 against the limit of 200 may stand.
ANTENNA_DIR := $(CHECKS_DIR)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
ANTENNA_LISTED_SHARE := 0.5
ANTENNA_MOST := 1.1

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  -e "s/^\(ant_[abcd]_ratio = drc_rules\['Ant_[abcd]'\].to_f\)/\1 * $(ANTENNA_LISTED_SHARE)/" $< > $@
	test $$(grep -c "to_f \* $(ANTENNA_LISTED_SHARE)" $@) -eq 4

antenna_ratios = $(PYTHON) scripts/antenna_ratios.py --report $(1) --listed-share $(ANTENNA_LISTED_SHARE) \
  --most $(ANTENNA_MOST)

# the top's GDS, read as it stands: its rules would rebuild the layout
.PHONY: top-antenna top-antenna-bad
top-antenna: $(ANTENNA_DIR)/strict.drc
	test -f $(top_FINAL).gds
	$(KLAYOUT) -b -r $< -rd input=$(abspath $(top_FINAL).gds) -rd topcell=$(top_DESIGN_NAME) \
	  -rd report=$(abspath $(ANTENNA_DIR))/top.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/top.log 2>&1
	$(call antenna_ratios,$(ANTENNA_DIR)/top.lyrdb) | tee $(ANTENNA_DIR)/top_ratios.log

ANTENNA_BAD_CASE := tests/cases/xpc_top_antenna_bad.lyrdb
ANTENNA_BAD_FINDINGS := "FAIL Ant.b_Metal3:" "PASS Ant.d_Via2:" "FAIL report:"
top-antenna-bad:
	@mkdir -p $(ANTENNA_DIR)
	$(call refused,$(call antenna_ratios,$(ANTENNA_BAD_CASE)),$(ANTENNA_DIR)/top_bad.log,$(ANTENNA_BAD_FINDINGS))
	@echo "the antenna check refuses the bad case"
