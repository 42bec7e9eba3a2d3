# The directed benches, on the lane alone and on the top, for the cases that the locked bench leaves open,
# at the core clock's period.
DIRECTED_DIR := $(CHECKS_DIR)/directed
DIRECTED_lane_TB := xpc_directed_lane_tb
DIRECTED_top_TB := xpc_directed_top_tb
DIRECTED_lane_FILES = $(SIM_MODELS) $(LANE_RTL) tb/xpc_tb_model.sv tb/$(DIRECTED_lane_TB).sv
DIRECTED_top_FILES = $(SIM_MODELS) $(TOP_RTL) tb/xpc_tb_model.sv tb/$(DIRECTED_top_TB).sv

# a run $(4) of the level $(1)'s bench on the files $(2), listed in $(3).f
directed_run = printf '%s\n' $(2) > $(3).f && $(call simulation,$(DIRECTED_$(1)_TB),$(3).f) +test=$(4) +period_ns=$(CLK_PERIOD)

# passes only where the run $(1) exits 0 with its log $(2) holding BENCH PASS and no FAIL
directed_passed = status=0; $(1) > $(2) 2>&1 || status=$$?; grep -h "^PASS\|^FAIL\|^BENCH" $(2); \
  test $$status -eq 0 && grep -q "^BENCH PASS" $(2) && ! grep -q "^FAIL\|^BENCH FAIL" $(2)

.PHONY: directed directed-bad
directed:
	@mkdir -p $(DIRECTED_DIR)/lane $(DIRECTED_DIR)/top
	@$(call directed_passed,$(call directed_run,lane,$(DIRECTED_lane_FILES),$(DIRECTED_DIR)/lane/run,all),\
	  $(DIRECTED_DIR)/lane/run.log)
	@$(call directed_passed,$(call directed_run,top,$(DIRECTED_top_FILES),$(DIRECTED_DIR)/top/run,all),\
	  $(DIRECTED_DIR)/top/run.log)

# A bad case $(1) is a copy of the RTL file $(3) edited by tests/cases/$(2). The level $(4)'s bench runs $(5) on
# it and must fail there on the check $(6).
define directed_case
.PHONY: directed-bad-$(1)
directed-bad-$(1):
	@mkdir -p $(DIRECTED_DIR)/$(1)
	@$$(call bad_copy,tests/cases/$(2),$(3),$(DIRECTED_DIR)/$(1)/$(notdir $(3)))
	@$$(call refused,$$(call directed_run,$(4),$$(patsubst $(3),$(DIRECTED_DIR)/$(1)/$(notdir $(3)),\
	  $$(DIRECTED_$(4)_FILES)),$(DIRECTED_DIR)/$(1)/run,$(5)) 2>&1 | grep "^PASS\|^FAIL\|^BENCH",\
	  $(DIRECTED_DIR)/$(1)/run.log,"FAIL $(6)" "BENCH FAIL")
	@echo "the directed bench refuses $(2)"
directed-bad: directed-bad-$(1)
endef

$(eval $(call directed_case,request-lane,xpc_lane_request_bad.sed,rtl/lane/xpc_lane.sv,lane,enables,single enables))
$(eval $(call directed_case,request-top,xpc_lane_request_bad.sed,rtl/lane/xpc_lane.sv,top,enables,single enables))
$(eval $(call directed_case,config-mark,xpc_lane_config_mark_bad.sed,rtl/lane/xpc_lane_sequencer.sv,lane,disabled,change at a disabled sample))
$(eval $(call directed_case,drain,xpc_lane_drain_bad.sed,rtl/lane/xpc_lane_sequencer.sv,lane,late,sample on the last edge before drain))
$(eval $(call directed_case,egress-gate,xpc_lane_egress_gate_bad.sed,rtl/lane/xpc_lane_sequencer.sv,lane,egress,egress after a core reset))
$(eval $(call directed_case,collar-reset,xpc_lane_collar_reset_bad.sed,rtl/lane/xpc_lane_bist.sv,lane,collar,collar after a reset pulse in BIST))
$(eval $(call directed_case,release,xpc_regfile_release_bad.sed,rtl/top/xpc_regfile.sv,top,release,release register))
$(eval $(call directed_case,prdata,xpc_regfile_prdata_bad.sed,rtl/top/xpc_regfile.sv,top,prdata,read data outside an access))
$(eval $(call directed_case,bist-pin-gate,xpc_lane_bist_pin_gate_bad.sed,rtl/lane/xpc_lane.sv,lane,early,BIST inputs outside bist_idle))
$(eval $(call directed_case,fail-clear,xpc_lane_fail_clear_bad.sed,rtl/lane/xpc_lane.sv,lane,sticky,fail bits held and cleared))
$(eval $(call directed_case,bist-hold,xpc_regfile_bist_hold_bad.sed,rtl/top/xpc_regfile.sv,top,bist-reset,BIST start in a core reset))
$(eval $(call directed_case,command-twice,xpc_regfile_command_twice_bad.sed,rtl/top/xpc_regfile.sv,top,command-twice,two BIST starts 0 idle pclk cycles apart))
