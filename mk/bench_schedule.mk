# The bench's resets run at the design's period, on the bench and on a copy with the trial schedule of its
# earlier revision, which placed CLEAR trial n at n common periods of clk and pclk after the first. At
# 6.25 ns that period is 0.1 us, shorter than a trial, so the copy must fail on its schedule.
BENCH_SCHEDULE_DIR := $(CHECKS_DIR)/bench_schedule
BENCH_SCHEDULE_BAD_CASE := tests/cases/xpc_tb_schedule_bad.sed
BENCH_SCHEDULE_BAD_FINDINGS := "ERROR [0-9.]* ns cycle [0-9]*: bench: trial due at" "BENCH FAIL"

# the resets run of the bench $(1), with the files listed in $(2).f
bench_resets = printf '%s\n' $(filter-out %/$(SRAM).v,$(SIM_MODELS)) tb/xpc_sram_fault.sv $(TOP_RTL) tb/xpc_tb_model.sv $(1) > $(2).f && \
  $(call simulation,xpc_tb,$(2).f) +test=resets +period_ns=$(CLK_PERIOD)

.PHONY: bench-schedule bench-schedule-bad
bench-schedule:
	@mkdir -p $(BENCH_SCHEDULE_DIR)
	@status=0; $(call bench_resets,tb/xpc_tb.sv,$(BENCH_SCHEDULE_DIR)/run) > $(BENCH_SCHEDULE_DIR)/run.log 2>&1 || status=$$?; \
	  grep -h "^ERROR\|in_ready fell\|^BENCH" $(BENCH_SCHEDULE_DIR)/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(BENCH_SCHEDULE_DIR)/run.log

bench-schedule-bad:
	@mkdir -p $(BENCH_SCHEDULE_DIR)/bad
	@$(call bad_copy,$(BENCH_SCHEDULE_BAD_CASE),tb/xpc_tb.sv,$(BENCH_SCHEDULE_DIR)/bad/xpc_tb.sv)
	@$(call bench_resets,$(BENCH_SCHEDULE_DIR)/bad/xpc_tb.sv,$(BENCH_SCHEDULE_DIR)/bad/run) > $(BENCH_SCHEDULE_DIR)/bad/run.log 2>&1 || true
	@grep -h "in_ready fell\|^BENCH" $(BENCH_SCHEDULE_DIR)/bad/run.log; grep -h -m 2 "^ERROR" $(BENCH_SCHEDULE_DIR)/bad/run.log
	@! grep -q "^BENCH PASS" $(BENCH_SCHEDULE_DIR)/bad/run.log
	@for line in $(BENCH_SCHEDULE_BAD_FINDINGS); do grep -q "^$$line" $(BENCH_SCHEDULE_DIR)/bad/run.log || \
	  { echo "the bad case is not refused: $$line"; exit 1; }; done
	@echo "the resets run refuses the earlier trial schedule"
