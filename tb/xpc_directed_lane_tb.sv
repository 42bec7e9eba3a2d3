module xpc_directed_lane_tb;
  import xpc_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real WATCHDOG_US = 150.0;
  localparam int MAX_ERRORS = 20;
  // The configuration pins reach the ingress register within two edges, and one more is allowed,
  // so no sample of an enabled channel is taken until this many edges after a change.
  localparam int SETTLE_CYCLES = 4;
  // the lane's ingress register is R - 1 and its egress register R + 4
  localparam int LATENCY = 5;
  localparam int DRAIN_CYCLES = 12;
  localparam int SWEEP_LIMIT = 600;
  localparam int STOP_LIMIT = 40;

  // clocks and reset

  real period_ns = 7.14;
  string test_name = "all";
  logic clk = 0;
  logic rst_n = 1;
  logic test_mode = 0;

  initial begin
    #0.5;
    rst_n = 0;
  end

  // design ports

  logic in_valid = 0;
  logic in_ready;
  logic [9:0] in_h_re = 0;
  logic [9:0] in_h_im = 0;
  logic [9:0] in_v_re = 0;
  logic [9:0] in_v_im = 0;
  logic [3:0] in_chan = 0;
  logic [3:0] in_dwell = 0;
  logic out_valid;
  logic [9:0] out_h_re;
  logic [9:0] out_h_im;
  logic [9:0] out_v_re;
  logic [9:0] out_v_im;
  logic [3:0] out_chan;
  logic [3:0] out_dwell;

  logic [15:0] cfg_enable = 0;
  logic [3:0] cfg_step = 8;
  logic [3:0] cfg_leak = 0;
  logic [3:0] cfg_avg = 4;
  logic cfg_freeze = 0;
  logic [7:0] cfg_snap_addr = 0;
  logic cfg_clear = 0;

  logic [2:0] tel_sel = 0;
  logic tel_req = 0;
  logic [31:0] tel_data;
  logic tel_busy;

  logic bist_req = 0;
  logic bist_idle;
  logic bist_en = 0;
  logic bist_port = 0;
  logic bist_write = 0;
  logic bist_read = 0;
  logic [7:0] bist_addr = 0;
  logic bist_data = 0;
  logic [5:0] bist_fail;

  logic [3:0] scan_out;

  xpc_lane dut (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_out),
    .in_valid(in_valid), .in_ready(in_ready),
    .in_h_re(in_h_re), .in_h_im(in_h_im), .in_v_re(in_v_re), .in_v_im(in_v_im),
    .in_chan(in_chan), .in_dwell(in_dwell),
    .out_valid(out_valid), .out_h_re(out_h_re), .out_h_im(out_h_im), .out_v_re(out_v_re), .out_v_im(out_v_im),
    .out_chan(out_chan), .out_dwell(out_dwell),
    .cfg_enable(cfg_enable), .cfg_step(cfg_step), .cfg_leak(cfg_leak), .cfg_avg(cfg_avg),
    .cfg_freeze(cfg_freeze), .cfg_snap_addr(cfg_snap_addr), .cfg_clear(cfg_clear),
    .tel_sel(tel_sel), .tel_req(tel_req), .tel_data(tel_data), .tel_busy(tel_busy),
    .bist_req(bist_req), .bist_idle(bist_idle), .bist_en(bist_en), .bist_port(bist_port),
    .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr), .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

  // results

  longint cycle = 0;
  int errors = 0;
  int test_errors = 0;
  bit judging = 0;

  always @(posedge clk) cycle++;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void verdict(string name, string detail);
    $display("%s %s: %s", test_errors == 0 ? "PASS" : "FAIL", name, detail);
    test_errors = 0;
  endfunction

  // scoreboard

  lane_model model = new();
  egress_t expected[$];
  logic [47:0] held = '0;
  int egress_checked = 0;
  longint config_changed_at = -1000;

  function automatic lane_cfg_t pins();
    lane_cfg_t c;
    c.enable = cfg_enable;
    c.step = cfg_step;
    c.leak = cfg_leak;
    c.avg = cfg_avg;
    c.freeze = cfg_freeze;
    c.snap_addr = cfg_snap_addr;
    return c;
  endfunction

  function automatic logic [47:0] pack_expected(egress_t e);
    return {10'(e.y_h_re), 10'(e.y_h_im), 10'(e.y_v_re), 10'(e.y_v_im), 4'(e.chan), 4'(e.dwell)};
  endfunction

  function automatic void transfer(sample_t s, longint t);
    egress_t e;
    if (cfg_enable[s.chan] && t - config_changed_at <= SETTLE_CYCLES)
      fail($sformatf("bench: enabled channel %0d taken %0d edges after a configuration change", s.chan,
                     t - config_changed_at));
    e = model.process(s, pins(), t, 0);
    e.due = t + LATENCY;
    expected.push_back(e);
  endfunction

  // a reset pulse can fall between two judging edges
  always @(negedge rst_n) begin
    expected.delete();
    held = '0;
  end

  always @(negedge clk) begin
    logic [47:0] data;
    egress_t e;
    data = {out_h_re, out_h_im, out_v_re, out_v_im, out_chan, out_dwell};
    if (judging && !rst_n) begin
      if (out_valid !== 1'b0) fail("out_valid high in reset");
      if (data !== '0) fail($sformatf("egress data 0x%012x not zero in reset", data));
    end else if (judging) begin
      if (expected.size() > 0 && expected[0].due < cycle) begin
        fail($sformatf("expected egress of cycle %0d lost", expected[0].due));
        void'(expected.pop_front());
      end
      if (expected.size() > 0 && expected[0].due == cycle) begin
        e = expected.pop_front();
        if (e.present) begin
          if (out_valid !== 1'b1 || data !== pack_expected(e))
            fail($sformatf("egress valid %b data 0x%012x, expected 0x%012x (chan %0d dwell %0d)", out_valid, data,
                           pack_expected(e), e.chan, e.dwell));
          else
            egress_checked++;
          held = pack_expected(e);
        end else if (out_valid !== 1'b0) begin
          fail($sformatf("egress for disabled channel %0d dwell %0d", e.chan, e.dwell));
        end
      end else if (out_valid !== 1'b0) begin
        fail("egress with no sample due");
      end
      if (out_valid !== 1'b1 && data !== held)
        fail($sformatf("egress data 0x%012x moved while out_valid is low, held 0x%012x", data, held));
    end
  end

  // stimulus, all driven on the falling edge

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic sample_t make_sample(int chan, int dwell);
    sample_t s;
    s.h_re = $urandom_range(700) - 350;
    s.h_im = $urandom_range(700) - 350;
    s.v_re = $urandom_range(700) - 350;
    s.v_im = $urandom_range(700) - 350;
    s.chan = chan;
    s.dwell = dwell;
    return s;
  endfunction

  function automatic void present(sample_t s);
    in_valid = 1;
    in_h_re = 10'(s.h_re);
    in_h_im = 10'(s.h_im);
    in_v_re = 10'(s.v_re);
    in_v_im = 10'(s.v_im);
    in_chan = 4'(s.chan);
    in_dwell = 4'(s.dwell);
  endfunction

  // one sample, taken at the next edge that in_ready allows
  task automatic send(sample_t s);
    int waited = 0;
    while (in_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      in_valid = 0;
      step();
      waited++;
    end
    if (in_ready !== 1'b1) fail("in_ready stays low");
    present(s);
    transfer(s, cycle + 1);
    step();
    in_valid = 0;
  endtask

  task automatic burst(int dwell, bit [15:0] chans);
    for (int chan = 0; chan < 16; chan++)
      if (chans[chan]) send(make_sample(chan, dwell));
  endtask

  task automatic drain();
    in_valid = 0;
    step(DRAIN_CYCLES);
    if (expected.size() > 0) fail($sformatf("%0d egress samples still due after the drain", expected.size()));
  endtask

  task automatic configure(bit [15:0] enable, int step_shift, int leak, int avg, bit freeze);
    cfg_enable = enable;
    cfg_step = 4'(step_shift);
    cfg_leak = 4'(leak);
    cfg_avg = 4'(avg);
    cfg_freeze = freeze;
    config_changed_at = cycle;
  endtask

  task automatic wait_open();
    int waited = 0;
    while (in_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      step();
      waited++;
    end
    if (in_ready !== 1'b1) fail("in_ready did not rise after the sweep");
  endtask

  // telemetry word over the lane's own request, after every write-back has landed
  // The request and the select are registered at the pins, so the word follows on the second edge.
  task automatic read_telemetry(int sel, output logic [31:0] data);
    tel_sel = 3'(sel);
    tel_req = 1;
    step();
    tel_req = 0;
    step();
    data = tel_data;
  endtask

  task automatic check_telemetry(int sel);
    logic [31:0] data;
    read_telemetry(sel, data);
    if (data !== model.telemetry(sel))
      fail($sformatf("telemetry word %0d reads 0x%08x, expected 0x%08x", sel, data, model.telemetry(sel)));
  endtask

  task automatic check_all_telemetry();
    for (int sel = 0; sel < 6; sel++) check_telemetry(sel);
  endtask

  task automatic clear_lane();
    cfg_clear = 1;
    step();
    cfg_clear = 0;
    step(STOP_LIMIT);
    if (in_ready !== 1'b0) fail("in_ready did not fall for the clear");
    wait_open();
    model.clear();
  endtask

  // runs

  // Each channel's enable is changed alone, from all channels off and from all on, in both directions,
  // and every channel is offered after each change.
  task automatic test_enables();
    bit [15:0] values[6];
    configure(16'h0000, 6, 3, 3, 0);
    step(SETTLE_CYCLES + 1);
    for (int chan = 0; chan < 16; chan++) begin
      values = '{16'h0001 << chan, 16'h0000, 16'hFFFF, ~(16'h0001 << chan), 16'hFFFF, 16'h0000};
      foreach (values[i]) begin
        cfg_enable = values[i];
        config_changed_at = cycle;
        step(SETTLE_CYCLES + 1);
        // the steps between the two backgrounds change every channel and are not offered
        if (i != 2 && i != 5) burst(chan, 16'hFFFF);
      end
    end
    drain();
    check_all_telemetry();
    verdict("single enables", $sformatf("each channel raised and lowered alone from all off, lowered and raised alone from all on, %0d egress samples checked",
                                        egress_checked));
  endtask

  // A configuration change reaches the lane while only disabled channels' samples are at ingress, and the
  // next enabled samples must carry it (design review P1). The stretch of disabled samples covers the
  // change's whole settling time.
  task automatic test_disabled_change();
    int configs[3][4] = '{'{3, 0, 2, 0}, '{5, 4, 3, 1}, '{2, 0, 6, 0}};
    cfg_snap_addr = 8'h23;
    configure(16'h00FF, configs[0][0], configs[0][1], configs[0][2], configs[0][3]);
    step(SETTLE_CYCLES + 1);
    for (int round = 0; round < 24; round++) burst(2, 16'h00FF);
    for (int change = 1; change < 3; change++) begin
      for (int i = 0; i < 2 * SETTLE_CYCLES + 4; i++) begin
        if (i == 3)
          configure(16'h00FF, configs[change][0], configs[change][1], configs[change][2], configs[change][3]);
        send(make_sample(8 + i % 8, 2));
      end
      for (int round = 0; round < 8; round++) burst(2, 16'h00FF);
    end
    drain();
    check_all_telemetry();
    verdict("change at a disabled sample", "two changes met only disabled samples at ingress; egress and snapshot follow the new configuration");
  endtask

  // A sample taken on the third edge after in_ready falls for a clear reaches the ingress register as the
  // lane starts to drain. It must complete before the sweep, so the sweep leaves the snapshot zero.
  task automatic test_late_sample();
    int low;
    sample_t late;
    logic [31:0] data;
    configure(16'hFFFF, 4, 0, 3, 0);
    cfg_snap_addr = 8'h49;
    step(SETTLE_CYCLES + 1);
    burst(4, 16'hFFFF);
    drain();
    late = make_sample(9, 4);
    cfg_clear = 1;
    step();
    cfg_clear = 0;
    low = 0;
    while (low < 3) begin
      if (in_ready === 1'b0) low++;
      if (low < 3) step();
      if (cycle > 100000) break;
    end
    present(late);
    transfer(late, cycle + 1);
    step();
    in_valid = 0;
    wait_open();
    if (model.snap[2] == 0) fail("bench: the late sample left no snapshot to clear");
    model.clear();
    check_all_telemetry();
    burst(4, 16'h0200);
    drain();
    check_all_telemetry();
    verdict("sample on the last edge before drain", "the late sample leaves at t + 5, and the sweep after it leaves every telemetry word zero");
  endtask

  // After a core reset the egress data are zero and hold there while out_valid is low.
  task automatic test_egress_reset();
    configure(16'hFFFF, 5, 2, 4, 0);
    step(SETTLE_CYCLES + 1);
    for (int round = 0; round < 3; round++) burst(6, 16'hFFFF);
    drain();
    if (held == 0) fail("bench: the last egress sample was zero");
    #0.8;
    rst_n = 0;
    step(3);
    #1.3;
    rst_n = 1;
    step();
    model = new();
    wait_open();
    step(20);
    burst(6, 16'h8001);
    drain();
    check_all_telemetry();
    verdict("egress after a core reset", "egress data zero from the reset until the next sample");
  endtask

  // A core reset pulse shorter than a clk period under test_mode, while each collar holds a port A read.
  // After it the lane starts BIST again with no operation, so no fail bit may rise.
  task automatic test_collar_reset();
    int waited;
    drain();
    test_mode = 1;
    bist_req = 1;
    waited = 0;
    while (bist_idle !== 1'b1 && waited < SWEEP_LIMIT) begin
      step();
      waited++;
    end
    if (bist_idle !== 1'b1) fail("bist_idle did not rise");
    bist_port = 0;
    bist_read = 1;
    bist_addr = 8'h11;
    bist_data = 1;
    step(6);
    // with test_mode high the wrapper keeps every macro idle, so each port A compare fails
    if (bist_fail !== 6'b010101) fail($sformatf("bench: bist_fail 0b%06b after port A reads, expected 0b010101", bist_fail));
    #0.8;
    rst_n = 0;
    #1.5;
    rst_n = 1;
    bist_read = 0;
    bist_data = 0;
    step();
    if (bist_fail !== 6'b000000) fail($sformatf("bist_fail 0b%06b after the core reset", bist_fail));
    waited = 0;
    while (bist_idle !== 1'b1 && waited < SWEEP_LIMIT) begin
      step();
      waited++;
    end
    if (bist_idle !== 1'b1) fail("bist_idle did not rise again after the reset");
    for (int i = 0; i < 20; i++) begin
      if (bist_fail !== 6'b000000) begin
        fail($sformatf("bist_fail 0b%06b %0d cycles into a BIST with no operation", bist_fail, i));
        break;
      end
      step();
    end
    // the sweep after BIST runs in mission mode, so the macros start from the initial state again
    test_mode = 0;
    step(2);
    bist_req = 0;
    wait_open();
    model = new();
    verdict("collar after a reset pulse in BIST", "no fail bit in a BIST with no operation after a reset that cut off a read");
  endtask

  task automatic wait_bist_idle();
    int waited = 0;
    while (bist_idle !== 1'b1 && waited < SWEEP_LIMIT) begin
      step();
      waited++;
    end
    if (bist_idle !== 1'b1) fail("bist_idle did not rise");
  endtask

  task automatic present_bist(bit port, bit write, bit read, int address, bit data);
    bist_port = port;
    bist_write = write;
    bist_read = read;
    bist_addr = 8'(address);
    bist_data = data;
  endtask

  task automatic check_fail_bits(logic [5:0] value, int cycles, string when);
    for (int i = 0; i < cycles; i++) begin
      if (bist_fail !== value) begin
        fail($sformatf("bist_fail 0b%06b %s, expected 0b%06b", bist_fail, when, value));
        break;
      end
      step();
    end
  endtask

  // BIST operations presented while the lane runs and while it stops, withdrawn on the edge after bist_idle
  // rises. None is registered, so no collar reads and no fail bit rises.
  task automatic test_early_operation();
    configure(16'hFFFF, 4, 0, 3, 0);
    step(SETTLE_CYCLES + 1);
    present_bist(0, 0, 1, 'h11, 1);
    burst(3, 16'hFFFF);
    drain();

    // the edge that clears the fail bits takes the pins, so they are quiet there
    present_bist(0, 0, 0, 0, 0);
    bist_req = 1;
    step(3);
    present_bist(0, 0, 1, 'h11, 1);
    wait_bist_idle();
    present_bist(0, 0, 0, 0, 0);
    check_fail_bits(6'b000000, 12, "after reads presented before bist_idle");

    bist_req = 0;
    wait_open();
    model.clear();
    burst(3, 16'hFFFF);
    drain();
    check_all_telemetry();
    verdict("BIST inputs outside bist_idle", "port A reads presented in mission mode and while the lane stops set no fail bit");
  endtask

  // Failing reads on both ports set all six bits, which hold through the sweep after BIST and clear two
  // edges after bist_req rises again, ahead of any operation.
  task automatic test_fail_clear();
    drain();
    bist_req = 1;
    wait_bist_idle();
    bist_en = 1;
    step(2);
    present_bist(0, 0, 1, 'h11, 1);
    step();
    present_bist(1, 0, 1, 'h11, 1);
    step();
    present_bist(0, 0, 0, 0, 0);
    step(8);
    // weights are zero and the power word is not all ones after the sweep
    if (bist_fail !== 6'b111111) fail($sformatf("bench: bist_fail 0b%06b after reads of ones, expected 0b111111", bist_fail));
    bist_en = 0;
    step(2);
    bist_req = 0;
    wait_open();
    model.clear();
    check_fail_bits(6'b111111, 20, "in mission mode after BIST");

    // the stop and the first cycles of BIST, with no operation
    bist_req = 1;
    step(2);
    check_fail_bits(6'b000000, 16, "after bist_req rose");
    wait_bist_idle();
    bist_req = 0;
    wait_open();
    model.clear();
    verdict("fail bits held and cleared", "six bits set by reads of ones hold through the sweep and clear as bist_req rises");
  endtask

  // watchdog and run selection

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    $display("[0.0 ns] test %s, clk %0.3f ns", test_name, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(WATCHDOG_US * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us in test %s", WATCHDOG_US, test_name);
        $fatal(1, "watchdog");
      end
    join_none

    step(4);
    judging = 1;
    #1.9;
    rst_n = 1;
    wait_open();

    if (test_name == "all" || test_name == "enables") test_enables();
    if (test_name == "all" || test_name == "disabled") test_disabled_change();
    if (test_name == "all" || test_name == "late") test_late_sample();
    if (test_name == "all" || test_name == "egress") test_egress_reset();
    if (test_name == "all" || test_name == "collar") test_collar_reset();
    if (test_name == "all" || test_name == "early") test_early_operation();
    if (test_name == "all" || test_name == "sticky") test_fail_clear();
    if (!(test_name inside {"all", "enables", "disabled", "late", "egress", "collar", "early", "sticky"}))
      fail($sformatf("unknown test %s", test_name));

    drain();
    $display("[%0.1f ns] %0d egress samples checked", $realtime, egress_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "directed bench failed");
    end
  end

endmodule
