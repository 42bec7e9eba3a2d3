module xpc_counter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  real period_ns = 6.25;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.31;
  localparam real WATCHDOG_US = 150.0;
  localparam int APB_TIMEOUT = 64;
  localparam int TEL_WAIT_MAX = 40;
  // the counters trail the transfers that change them by up to 12 cycles
  localparam int DRAIN_CYCLES = 16;
  localparam int CONFIG_CYCLES = 100;
  localparam int WRITE_DISTANCE = 9;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_LANE = 'h100;
  localparam int LANE_STRIDE = 'h40;
  localparam int ENABLE_OFFSET = 'h00;
  localparam int ADAPT_OFFSET = 'h04;
  localparam int CLEAR_OFFSET = 'h08;
  localparam int TEL_OFFSET = 'h10;
  localparam logic [31:0] ID_VALUE = 32'h58504302;
  localparam string COUNTER_NAMES[3] = '{"TEL_ACCEPTED", "TEL_HAZARDS", "TEL_SATURATIONS"};

  // With step 0, no leakage, averaging shift 15 and freeze, the weights stay at zero and the power of
  // these samples rounds away, which leaves every power word clear and its reciprocal at full scale.
  // Every sample whose write-back is not dropped therefore saturates its update.
  localparam logic [31:0] ADAPT_SATURATING = 32'h00010F00;
  localparam logic [9:0] SAMPLE = 10'd100;

  // values placed in the counters, a few events below all ones
  localparam logic [31:0] DEPOSIT[3] = '{32'hFFFFFFE0, 32'hFFFFFFF5, 32'hFFFFFFF8};

  // clocks and resets

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  initial begin
    #0.5;
    rst_n = 0;
    presetn = 0;
  end

  // design ports

  logic in_valid[LANES] = '{default: 0};
  logic in_ready[LANES];
  logic [3:0] in_chan[LANES] = '{default: 0};
  logic [3:0] in_dwell[LANES] = '{default: 0};

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  xpc_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),

    .in0_valid(in_valid[0]), .in0_ready(in_ready[0]),
    .in0_h_re(SAMPLE), .in0_h_im(SAMPLE), .in0_v_re(SAMPLE), .in0_v_im(SAMPLE),
    .in0_chan(in_chan[0]), .in0_dwell(in_dwell[0]),
    .out0_valid(), .out0_h_re(), .out0_h_im(), .out0_v_re(), .out0_v_im(),
    .out0_chan(), .out0_dwell(),

    .in1_valid(in_valid[1]), .in1_ready(in_ready[1]),
    .in1_h_re(SAMPLE), .in1_h_im(SAMPLE), .in1_v_re(SAMPLE), .in1_v_im(SAMPLE),
    .in1_chan(in_chan[1]), .in1_dwell(in_dwell[1]),
    .out1_valid(), .out1_h_re(), .out1_h_im(), .out1_v_re(), .out1_v_im(),
    .out1_chan(), .out1_dwell(),

    .in2_valid(in_valid[2]), .in2_ready(in_ready[2]),
    .in2_h_re(SAMPLE), .in2_h_im(SAMPLE), .in2_v_re(SAMPLE), .in2_v_im(SAMPLE),
    .in2_chan(in_chan[2]), .in2_dwell(in_dwell[2]),
    .out2_valid(), .out2_h_re(), .out2_h_im(), .out2_v_re(), .out2_v_im(),
    .out2_chan(), .out2_dwell(),

    .in3_valid(in_valid[3]), .in3_ready(in_ready[3]),
    .in3_h_re(SAMPLE), .in3_h_im(SAMPLE), .in3_v_re(SAMPLE), .in3_v_im(SAMPLE),
    .in3_chan(in_chan[3]), .in3_dwell(in_dwell[3]),
    .out3_valid(), .out3_h_re(), .out3_h_im(), .out3_v_re(), .out3_v_im(),
    .out3_chan(), .out3_dwell(),

    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),

    .test_mode(1'b0), .scan_en(1'b0), .scan_in(19'd0), .scan_out()
  );

  // results

  int checks = 0;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  function automatic void judge(bit ok, string line);
    checks++;
    if (!ok) errors++;
    $display("%s %s", ok ? "PASS" : "FAIL", line);
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $display("FAIL bench: %s", message);
  endfunction

  // expected counters, from the transfers seen at the ports

  logic [31:0] expected[LANES][3];
  // the same events on counters that wrap, to show that a step crosses all ones
  logic [31:0] wrapped[LANES][3];
  longint last_writer[LANES][256];

  function automatic void set_expected(int lane, int counter, logic [31:0] value);
    expected[lane][counter] = value;
    wrapped[lane][counter] = value;
  endfunction

  function automatic void count(int lane, int counter);
    if (counter == 0 || expected[lane][counter] != '1) expected[lane][counter]++;
    wrapped[lane][counter]++;
  endfunction

  function automatic void forget_writers(int lane);
    for (int address = 0; address < 256; address++) last_writer[lane][address] = -1000;
  endfunction

  // A later sample of an address within eight cycles of the last one that wrote it drops its
  // write-back. Every other sample writes back and, with the saturating setting, saturates.
  function automatic void transfer(int lane, int address, longint at);
    count(lane, 0);
    if (at - last_writer[lane][address] < WRITE_DISTANCE) begin
      count(lane, 1);
    end else begin
      last_writer[lane][address] = at;
      count(lane, 2);
    end
  endfunction

  // samples, offered on the falling edge for the next rising one

  int queue[LANES][$];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_valid[lane] = queue[lane].size() > 0;
      if (queue[lane].size() > 0) begin
        in_chan[lane] = 4'(queue[lane][0] % 16);
        in_dwell[lane] = 4'(queue[lane][0] / 16);
        if (in_ready[lane] === 1'b1) transfer(lane, queue[lane].pop_front(), cycle + 1);
      end
    end
  end

  // the same address on consecutive cycles
  task automatic burst(int address, int length);
    for (int lane = 0; lane < LANES; lane++)
      repeat (length) queue[lane].push_back(address);
    drain();
  endtask

  // consecutive channels of one dwell, each address once
  task automatic round_robin(int dwell, int first_chan, int length);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < length; index++) queue[lane].push_back(16 * dwell + (first_chan + index) % 16);
    drain();
  endtask

  task automatic drain();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (queue[lane].size() > 0) busy = 1;
    end while (busy);
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  task automatic wait_open();
    bit open;
    do begin
      @(negedge clk);
      open = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (in_ready[lane] !== 1'b1) open = 0;
    end while (!open);
  endtask

  // APB master, driven on the falling edge of pclk

  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output int waits);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = 12'(addr);
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    #1;
    while (apb_pready !== 1'b1 && waits <= APB_TIMEOUT) begin
      @(negedge pclk);
      #1;
      waits++;
    end
    rdata = apb_prdata;
    err = apb_pslverr !== 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic write_reg(int addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int waits;
    apb_access(1, addr, data, rdata, err, waits);
    if (err || waits != 0)
      bench_error($sformatf("APB write 0x%03x: pslverr %0b after %0d wait cycles", addr, err, waits));
  endtask

  task automatic read_reg(int addr, output logic [31:0] data, output bit ok);
    bit err;
    int waits;
    bit telemetry;
    apb_access(0, addr, 0, data, err, waits);
    telemetry = addr >= ADDR_LANE && (addr - ADDR_LANE) % LANE_STRIDE >= TEL_OFFSET;
    ok = !err && (telemetry ? waits >= 2 && waits <= TEL_WAIT_MAX : waits == 0);
    if (!ok)
      judge(0, $sformatf("APB read 0x%03x: pslverr %0b after %0d wait cycles", addr, err, waits));
  endtask

  function automatic int lane_addr(int lane, int offset);
    return ADDR_LANE + LANE_STRIDE * lane + offset;
  endfunction

  // the three counters of every lane against the expected values
  task automatic check_counters(string step);
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 3; counter++) begin
        logic [31:0] data;
        bit ok;
        logic [31:0] want;
        read_reg(lane_addr(lane, TEL_OFFSET + 4 * counter), data, ok);
        want = expected[lane][counter];
        if (ok)
          judge(data === want, $sformatf("lane %0d %s: %s 0x%08x%s", lane, step, COUNTER_NAMES[counter], data,
                                         data === want ? "" : $sformatf(", expected 0x%08x", want)));
      end
  endtask

  // a step whose events must carry a counter past all ones
  function automatic void expect_crossing(string step, int counter);
    for (int lane = 0; lane < LANES; lane++) begin
      bit crossed = counter == 0 ? expected[lane][0] < 32'h100 : wrapped[lane][counter] != expected[lane][counter];
      if (!crossed)
        bench_error($sformatf("step %s leaves %s of lane %0d at 0x%08x, short of a wrap", step,
                              COUNTER_NAMES[counter], lane, expected[lane][counter]));
    end
  endfunction

  // deposit

`ifdef COUNTER_NETLIST
  // The cell models keep a flop's state in a primitive, which force and release cannot set. Each counter
  // flop takes its bit through D instead, on one edge of its own clock gate held open for that edge.
  // The include lists the counters' flops and gates as named in the lane's netlist.
  `define COUNTER_FORCE(lane, counter, index, cell) force dut.u_lane``lane``.cell .D = DEPOSIT[counter][index];
  `define COUNTER_RELEASE(lane, counter, index, cell) release dut.u_lane``lane``.cell .D;
  `define COUNTER_OPEN(lane, counter, cell) force dut.u_lane``lane``.cell .GATE = 1'b1;
  `define COUNTER_CLOSE(lane, counter, cell) release dut.u_lane``lane``.cell .GATE;

  task automatic deposit();
    longint start;
    @(negedge clk);
    #1;
    start = cycle;
    `define COUNTER_FLOP(counter, index, cell) \
      `COUNTER_FORCE(0, counter, index, cell) `COUNTER_FORCE(1, counter, index, cell) \
      `COUNTER_FORCE(2, counter, index, cell) `COUNTER_FORCE(3, counter, index, cell)
    `define COUNTER_GATE(counter, cell) \
      `COUNTER_OPEN(0, counter, cell) `COUNTER_OPEN(1, counter, cell) \
      `COUNTER_OPEN(2, counter, cell) `COUNTER_OPEN(3, counter, cell)
    `include "counter_cells.svh"
    `undef COUNTER_FLOP
    `undef COUNTER_GATE

    // the gate's latch holds its enable through the high phase, so the edge just taken is the only one
    @(posedge clk);
    #1;
    `define COUNTER_FLOP(counter, index, cell)
    `define COUNTER_GATE(counter, cell) \
      `COUNTER_CLOSE(0, counter, cell) `COUNTER_CLOSE(1, counter, cell) \
      `COUNTER_CLOSE(2, counter, cell) `COUNTER_CLOSE(3, counter, cell)
    `include "counter_cells.svh"
    `undef COUNTER_FLOP
    `undef COUNTER_GATE

    @(negedge clk);
    #1;
    `define COUNTER_FLOP(counter, index, cell) \
      `COUNTER_RELEASE(0, counter, index, cell) `COUNTER_RELEASE(1, counter, index, cell) \
      `COUNTER_RELEASE(2, counter, index, cell) `COUNTER_RELEASE(3, counter, index, cell)
    `define COUNTER_GATE(counter, cell)
    `include "counter_cells.svh"
    `undef COUNTER_FLOP
    `undef COUNTER_GATE
    if (cycle != start + 1) bench_error($sformatf("the deposit spans %0d clock edges, not one", cycle - start));
  endtask
`else
  // Force and release of a counter register within one low phase of clk, where no edge of its gated
  // clock can fall. The register keeps the forced value until its next increment.
  `define COUNTER_FORCE(lane) \
    force dut.u_lane``lane``.u_telemetry.g_counter[0].value = DEPOSIT[0]; \
    force dut.u_lane``lane``.u_telemetry.g_counter[1].value = DEPOSIT[1]; \
    force dut.u_lane``lane``.u_telemetry.g_counter[2].value = DEPOSIT[2];
  `define COUNTER_RELEASE(lane) \
    release dut.u_lane``lane``.u_telemetry.g_counter[0].value; \
    release dut.u_lane``lane``.u_telemetry.g_counter[1].value; \
    release dut.u_lane``lane``.u_telemetry.g_counter[2].value;

  task automatic deposit();
    longint start;
    @(negedge clk);
    #0.5;
    start = cycle;
    `COUNTER_FORCE(0)
    `COUNTER_FORCE(1)
    `COUNTER_FORCE(2)
    `COUNTER_FORCE(3)
    #1;
    `COUNTER_RELEASE(0)
    `COUNTER_RELEASE(1)
    `COUNTER_RELEASE(2)
    `COUNTER_RELEASE(3)
    if (cycle != start) bench_error("a clock edge fell between force and release");
  endtask
`endif

  // run

  task automatic start_of_run();
    repeat (4) @(negedge clk);
    #(3 * PCLK_NS + 0.77);
    presetn = 1;
    repeat (6) @(negedge clk);
    #1.9;
    rst_n = 1;
    wait_open();
  endtask

  task automatic configure();
    logic [31:0] status;
    bit ok;
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane_addr(lane, ADAPT_OFFSET), ADAPT_SATURATING);
      write_reg(lane_addr(lane, ENABLE_OFFSET), 32'hFFFF);
    end
    repeat (CONFIG_CYCLES) @(negedge clk);
    read_reg(ADDR_STATUS, status, ok);
    if (ok && status !== 32'h0) bench_error($sformatf("STATUS 0x%08x after the configuration", status));
  endtask

  task automatic clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      write_reg(lane_addr(lane, CLEAR_OFFSET), 1);
      for (int counter = 0; counter < 3; counter++) set_expected(lane, counter, '0);
      forget_writers(lane);
    end
    // in_ready falls within the configuration window and rises after the sweep
    repeat (CONFIG_CYCLES) @(negedge clk);
    wait_open();
  endtask

  initial begin
    logic [31:0] id;
    bit ok;

    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(WATCHDOG_US * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us", WATCHDOG_US);
        $fatal(1, "watchdog");
      end
    join_none

    for (int lane = 0; lane < LANES; lane++) begin
      for (int counter = 0; counter < 3; counter++) set_expected(lane, counter, '0);
      forget_writers(lane);
    end
    start_of_run();

    read_reg(ADDR_ID, id, ok);
    if (ok)
      judge(id === ID_VALUE, $sformatf("ID: 0x%08x%s", id,
                                       id === ID_VALUE ? "" : $sformatf(", expected 0x%08x", ID_VALUE)));
    configure();
    check_counters("after reset");

    // every counter a few events below all ones
    deposit();
    for (int lane = 0; lane < LANES; lane++)
      for (int counter = 0; counter < 3; counter++) set_expected(lane, counter, DEPOSIT[counter]);
    check_counters("deposit");

    // eight hazards, two more to all ones, then sixteen more
    burst(16 * 1 + 3, 9);
    check_counters("hazards below all ones");
    burst(16 * 1 + 4, 3);
    check_counters("hazards at all ones");
    burst(16 * 1 + 5, 18);
    expect_crossing("hazards held", 1);
    check_counters("hazards held");

    // single samples take the accepted count through all ones and zero
    round_robin(2, 0, 1);
    check_counters("accepted at all ones");
    round_robin(2, 1, 1);
    check_counters("accepted at zero");
    round_robin(2, 2, 1);
    expect_crossing("accepted wraps", 0);
    check_counters("accepted wraps");

    // thirty-two saturations past all ones, then hazards and saturations together
    round_robin(3, 0, 32);
    expect_crossing("saturations held", 2);
    check_counters("saturations held");
    burst(16 * 4 + 6, 18);
    round_robin(5, 0, 16);
    check_counters("both held");

    // a sweep clears held counters, which then count again
    clear_lanes();
    check_counters("cleared");
    burst(16 * 6 + 7, 3);
    check_counters("after clear");

    $display("checks: %0d, failed: %0d, %0.1f us simulated", checks, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "counter hold bench failed");
    end
  end

endmodule
