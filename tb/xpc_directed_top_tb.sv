module xpc_directed_top_tb;
  import xpc_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.31;
  localparam real WATCHDOG_US = 2000.0;
  localparam int MAX_ERRORS = 20;
  localparam int APB_TIMEOUT = 64;
  localparam int DRAIN_CYCLES = 14;
  localparam int OPEN_LIMIT = 3000;
  // a BIST's March stops the lanes for over 5,000 cycles, a sweep for about 350
  localparam int MARCH_LOW = 4000;
  localparam int SWEEP_LOW = 200;
  localparam int BIST_LIMIT = 9000;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_BIST_FAIL = 'h00C;
  localparam int ADDR_RELEASE = 'h018;
  localparam int ADDR_LANE = 'h100;
  localparam int LANE_STRIDE = 'h40;
  localparam int ENABLE_OFFSET = 'h00;
  localparam int ADAPT_OFFSET = 'h04;
  localparam int CLEAR_OFFSET = 'h08;
  localparam int SNAP_OFFSET = 'h0C;
  localparam int TEL_OFFSET = 'h10;
  localparam logic [31:0] ID_VALUE = 32'h58504302;
  // release 3.0, 160 MHz grade
  localparam logic [31:0] RELEASE_VALUE = 32'h030000A0;

  // clocks and resets

  real period_ns = 7.14;
  string test_name = "all";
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
  logic [9:0] in_h_re[LANES] = '{default: 0};
  logic [9:0] in_h_im[LANES] = '{default: 0};
  logic [9:0] in_v_re[LANES] = '{default: 0};
  logic [9:0] in_v_im[LANES] = '{default: 0};
  logic [3:0] in_chan[LANES] = '{default: 0};
  logic [3:0] in_dwell[LANES] = '{default: 0};
  logic out_valid[LANES];
  logic [9:0] out_h_re[LANES];
  logic [9:0] out_h_im[LANES];
  logic [9:0] out_v_re[LANES];
  logic [9:0] out_v_im[LANES];
  logic [3:0] out_chan[LANES];
  logic [3:0] out_dwell[LANES];

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [18:0] scan_out;

  xpc_top dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),

    .in0_valid(in_valid[0]), .in0_ready(in_ready[0]),
    .in0_h_re(in_h_re[0]), .in0_h_im(in_h_im[0]), .in0_v_re(in_v_re[0]), .in0_v_im(in_v_im[0]),
    .in0_chan(in_chan[0]), .in0_dwell(in_dwell[0]),
    .out0_valid(out_valid[0]),
    .out0_h_re(out_h_re[0]), .out0_h_im(out_h_im[0]), .out0_v_re(out_v_re[0]), .out0_v_im(out_v_im[0]),
    .out0_chan(out_chan[0]), .out0_dwell(out_dwell[0]),

    .in1_valid(in_valid[1]), .in1_ready(in_ready[1]),
    .in1_h_re(in_h_re[1]), .in1_h_im(in_h_im[1]), .in1_v_re(in_v_re[1]), .in1_v_im(in_v_im[1]),
    .in1_chan(in_chan[1]), .in1_dwell(in_dwell[1]),
    .out1_valid(out_valid[1]),
    .out1_h_re(out_h_re[1]), .out1_h_im(out_h_im[1]), .out1_v_re(out_v_re[1]), .out1_v_im(out_v_im[1]),
    .out1_chan(out_chan[1]), .out1_dwell(out_dwell[1]),

    .in2_valid(in_valid[2]), .in2_ready(in_ready[2]),
    .in2_h_re(in_h_re[2]), .in2_h_im(in_h_im[2]), .in2_v_re(in_v_re[2]), .in2_v_im(in_v_im[2]),
    .in2_chan(in_chan[2]), .in2_dwell(in_dwell[2]),
    .out2_valid(out_valid[2]),
    .out2_h_re(out_h_re[2]), .out2_h_im(out_h_im[2]), .out2_v_re(out_v_re[2]), .out2_v_im(out_v_im[2]),
    .out2_chan(out_chan[2]), .out2_dwell(out_dwell[2]),

    .in3_valid(in_valid[3]), .in3_ready(in_ready[3]),
    .in3_h_re(in_h_re[3]), .in3_h_im(in_h_im[3]), .in3_v_re(in_v_re[3]), .in3_v_im(in_v_im[3]),
    .in3_chan(in_chan[3]), .in3_dwell(in_dwell[3]),
    .out3_valid(out_valid[3]),
    .out3_h_re(out_h_re[3]), .out3_h_im(out_h_im[3]), .out3_v_re(out_v_re[3]), .out3_v_im(out_v_im[3]),
    .out3_chan(out_chan[3]), .out3_dwell(out_dwell[3]),

    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),

    .test_mode(1'b0), .scan_en(1'b0), .scan_in(19'd0), .scan_out(scan_out)
  );

  // results

  longint cycle = 0;
  int errors = 0;
  int test_errors = 0;
  bit judging = 0;
  int window_cycles = 81;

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

  // scoreboard, one model per lane, with the configuration as written over APB

  lane_model models[LANES];
  lane_cfg_t written[LANES];
  longint written_at[LANES] = '{default: -100000};
  egress_t expected[LANES][$];
  logic [47:0] held[LANES] = '{default: 0};
  int egress_checked = 0;

  function automatic logic [47:0] pack_out(int lane);
    return {out_h_re[lane], out_h_im[lane], out_v_re[lane], out_v_im[lane], out_chan[lane], out_dwell[lane]};
  endfunction

  function automatic logic [47:0] pack_expected(egress_t e);
    return {10'(e.y_h_re), 10'(e.y_h_im), 10'(e.y_v_re), 10'(e.y_v_im), 4'(e.chan), 4'(e.dwell)};
  endfunction

  // the configuration of a sample is exact only outside the window of a write
  function automatic void transfer(int lane, sample_t s, longint t);
    if (written[lane].enable[s.chan] && t - written_at[lane] <= window_cycles)
      fail($sformatf("bench: lane %0d took enabled channel %0d %0d cycles after a write", lane, s.chan,
                     t - written_at[lane]));
    expected[lane].push_back(models[lane].process(s, written[lane], t, 0));
  endfunction

  function automatic void observe(int lane);
    logic [47:0] data;
    data = pack_out(lane);
    if (expected[lane].size() > 0 && expected[lane][0].due < cycle) begin
      fail($sformatf("lane %0d: expected egress of cycle %0d lost", lane, expected[lane][0].due));
      void'(expected[lane].pop_front());
    end
    if (expected[lane].size() > 0 && expected[lane][0].due == cycle) begin
      egress_t e = expected[lane].pop_front();
      if (e.present) begin
        if (out_valid[lane] !== 1'b1 || data !== pack_expected(e))
          fail($sformatf("lane %0d: egress valid %b data 0x%012x, expected 0x%012x (chan %0d dwell %0d)", lane,
                         out_valid[lane], data, pack_expected(e), e.chan, e.dwell));
        else
          egress_checked++;
        held[lane] = pack_expected(e);
      end else if (out_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: egress for disabled channel %0d dwell %0d", lane, e.chan, e.dwell));
      end
    end else if (out_valid[lane] !== 1'b0) begin
      fail($sformatf("lane %0d: egress with no sample due", lane));
    end
    if (out_valid[lane] !== 1'b1 && data !== held[lane])
      fail($sformatf("lane %0d: egress data 0x%012x moved while out_valid is low", lane, data));
  endfunction

  always @(negedge clk)
    if (judging)
      for (int lane = 0; lane < LANES; lane++) observe(lane);

  // stimulus on the falling edge of clk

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

  // one sample on every lane at the next edge
  task automatic send_all(int chan, int dwell);
    for (int lane = 0; lane < LANES; lane++) begin
      sample_t s = make_sample(chan, dwell);
      if (in_ready[lane] !== 1'b1) fail($sformatf("lane %0d: in_ready low in steady traffic", lane));
      in_valid[lane] = 1;
      in_h_re[lane] = 10'(s.h_re);
      in_h_im[lane] = 10'(s.h_im);
      in_v_re[lane] = 10'(s.v_re);
      in_v_im[lane] = 10'(s.v_im);
      in_chan[lane] = 4'(s.chan);
      in_dwell[lane] = 4'(s.dwell);
      transfer(lane, s, cycle + 1);
    end
    step();
    for (int lane = 0; lane < LANES; lane++) in_valid[lane] = 0;
  endtask

  task automatic burst(int dwell, bit [15:0] chans);
    for (int chan = 0; chan < 16; chan++)
      if (chans[chan]) send_all(chan, dwell);
  endtask

  task automatic drain();
    step(DRAIN_CYCLES);
    for (int lane = 0; lane < LANES; lane++)
      if (expected[lane].size() > 0) fail($sformatf("lane %0d: %0d egress samples still due", lane, expected[lane].size()));
  endtask

  // APB master on the falling edge of pclk

  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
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
    if (apb_pready !== 1'b1) fail($sformatf("APB access 0x%03x: no pready", addr));
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic write_reg(int addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1, addr, data, rdata, err);
    if (err) fail($sformatf("APB write 0x%03x: pslverr", addr));
  endtask

  task automatic read_reg(int addr, output logic [31:0] data);
    bit err;
    apb_access(0, addr, 0, data, err);
    if (err) fail($sformatf("APB read 0x%03x: pslverr", addr));
  endtask

  task automatic expect_reg(int addr, logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value) fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", addr, data, value));
  endtask

  task automatic refused_access(bit write, int addr);
    logic [31:0] data;
    bit err;
    apb_access(write, addr, 32'hFFFFFFFF, data, err);
    if (!err) fail($sformatf("APB %s at 0x%03x: no pslverr", write ? "write" : "read", addr));
    if (!write && data !== 0) fail($sformatf("APB refused read 0x%03x returned 0x%08x", addr, data));
  endtask

  function automatic int lane_addr(int lane, int offset);
    return ADDR_LANE + LANE_STRIDE * lane + offset;
  endfunction

  task automatic set_enable(int lane, bit [15:0] value);
    written[lane].enable = value;
    written_at[lane] = cycle;
    write_reg(lane_addr(lane, ENABLE_OFFSET), {16'h0, value});
    written_at[lane] = cycle;
  endtask

  task automatic set_adapt(int lane, int step_shift, int leak, int avg, bit freeze);
    written[lane].step = step_shift;
    written[lane].leak = leak;
    written[lane].avg = avg;
    written[lane].freeze = freeze;
    written_at[lane] = cycle;
    write_reg(lane_addr(lane, ADAPT_OFFSET), {15'h0, freeze, 4'h0, 4'(avg), 4'(leak), 4'(step_shift)});
    written_at[lane] = cycle;
  endtask

  task automatic set_snap(int lane, int address);
    written[lane].snap_addr = address;
    written_at[lane] = cycle;
    write_reg(lane_addr(lane, SNAP_OFFSET), 32'(address));
    written_at[lane] = cycle;
  endtask

  task automatic settle();
    step(window_cycles + 1);
  endtask

  task automatic check_telemetry(int lane);
    logic [31:0] data;
    for (int sel = 0; sel < 6; sel++) begin
      read_reg(lane_addr(lane, TEL_OFFSET + 4 * sel), data);
      if (data !== models[lane].telemetry(sel))
        fail($sformatf("lane %0d telemetry word %0d reads 0x%08x, expected 0x%08x", lane, sel, data,
                       models[lane].telemetry(sel)));
    end
  endtask

  // runs

  // RELEASE and the addresses around it
  task automatic test_release();
    logic [31:0] data;
    int unlisted[8];
    unlisted = '{'h010, 'h014, 'h01C, 'h020, 'h019, 'h01A, 'h01B, 'h058};
    expect_reg(ADDR_RELEASE, RELEASE_VALUE);
    expect_reg(ADDR_ID, ID_VALUE);
    refused_access(1, ADDR_RELEASE);
    expect_reg(ADDR_RELEASE, RELEASE_VALUE);
    foreach (unlisted[i]) begin
      refused_access(0, unlisted[i]);
      refused_access(1, unlisted[i]);
    end
    read_reg(ADDR_RELEASE, data);
    verdict("release register", $sformatf("RELEASE reads 0x%08x (release %0d.%0d, %0d MHz), ID 0x%08x; writes and neighbours refused",
                                          data, data[31:24], data[23:16], data[15:0], ID_VALUE));
  endtask

  // every lane's enable changed in one channel alone, from all off and from all on, through the register file
  task automatic test_enables();
    bit [15:0] values[6];
    for (int chan = 0; chan < 16; chan++) begin
      for (int index = 0; index < 6; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit [15:0] single = 16'h0001 << ((chan + 5 * lane) % 16);
          values = '{single, 16'h0000, 16'hFFFF, ~single, 16'hFFFF, 16'h0000};
          set_enable(lane, values[index]);
        end
        settle();
        if (index != 2 && index != 5) burst(chan, 16'hFFFF);
      end
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) check_telemetry(lane);
    verdict("single enables", $sformatf("ENABLE of each lane changed in one channel alone 64 times, %0d egress samples checked",
                                        egress_checked));
  endtask

  // ADAPT written while only disabled channels stream, so that the change reaches each lane with a
  // disabled sample at its ingress; the enabled samples after it must carry the new values
  task automatic test_disabled_change();
    int configs[3][4] = '{'{3, 0, 2, 0}, '{5, 4, 3, 1}, '{2, 0, 6, 0}};
    for (int lane = 0; lane < LANES; lane++) begin
      set_enable(lane, 16'h00FF);
      set_snap(lane, 8'h23 + lane);
      set_adapt(lane, configs[0][0], configs[0][1], configs[0][2], configs[0][3]);
    end
    settle();
    for (int round = 0; round < 24; round++) burst(2, 16'h00FF);
    for (int change = 1; change < 3; change++) begin
      fork
        for (int lane = 0; lane < LANES; lane++)
          set_adapt(lane, configs[change][0], configs[change][1], configs[change][2], configs[change][3]);
        for (int i = 0; i < 6 * 16; i++) send_all(8 + i % 8, 2);
      join
      while (cycle - written_at[LANES - 1] <= window_cycles) send_all(8 + cycle % 8, 2);
      for (int round = 0; round < 8; round++) burst(2, 16'h00FF);
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) check_telemetry(lane);
    verdict("change at a disabled sample", "ADAPT changed twice under disabled traffic; egress and snapshot follow the new values");
  endtask

  // apb_prdata outside the access phase of a read: the port changes only at the pclk edge that raises
  // apb_pready, to the read word for a read that is taken and to zero for a write or a refused access,
  // and holds that value in idle cycles, setup phases and telemetry waits until the next response
  bit prdata_watch = 0;
  logic [31:0] prdata_last;
  logic prdata_ready_last;
  int prdata_cycles[4];

  always @(negedge pclk)
    if (prdata_watch) begin
      automatic bit rose = apb_pready === 1'b1 && prdata_ready_last !== 1'b1;
      if (apb_prdata !== prdata_last && !rose)
        fail($sformatf("apb_prdata changed from 0x%08x to 0x%08x outside a response (psel %b, penable %b, pready %b)",
                       prdata_last, apb_prdata, apb_psel, apb_penable, apb_pready));
      if (rose && (apb_pwrite === 1'b1 || apb_pslverr === 1'b1) && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata reads 0x%08x at the response of a %s", apb_prdata,
                       apb_pslverr === 1'b1 ? "refused access" : "write"));
      if (apb_psel !== 1'b1) prdata_cycles[0]++;
      else if (apb_penable !== 1'b1) prdata_cycles[1]++;
      else if (apb_pready === 1'b1) prdata_cycles[2]++;
      else prdata_cycles[3]++;
      prdata_last = apb_prdata;
      prdata_ready_last = apb_pready;
    end

  task automatic idle_pclk(int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic expect_prdata(logic [31:0] value, string after);
    idle_pclk(3);
    if (apb_prdata !== value)
      fail($sformatf("apb_prdata reads 0x%08x in idle cycles after %s, expected 0x%08x", apb_prdata, after, value));
  endtask

  task automatic test_prdata();
    logic [31:0] data;
    bit err;
    @(negedge pclk);
    // no access since the resets in a run of its own: zero
    if (test_name == "prdata" && apb_prdata !== 32'h0)
      fail($sformatf("apb_prdata reads 0x%08x before the first access", apb_prdata));
    prdata_last = apb_prdata;
    prdata_ready_last = apb_pready;
    prdata_cycles = '{default: 0};
    prdata_watch = 1;
    idle_pclk(4);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_prdata(ID_VALUE, "a read of ID");
    set_snap(0, 8'h5A);
    expect_prdata(32'h0, "a write");
    expect_reg(lane_addr(0, SNAP_OFFSET), 32'h5A);
    expect_prdata(32'h5A, "a read of SNAP");
    // back to back: a read, a write of another value and a read again, with no idle cycle between
    expect_reg(ADDR_RELEASE, RELEASE_VALUE);
    set_snap(0, 8'hA5);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_prdata(ID_VALUE, "a read after a write");
    refused_access(0, 'h010);
    expect_prdata(32'h0, "a refused read");
    expect_reg(lane_addr(0, SNAP_OFFSET), 32'hA5);
    // a telemetry read waits with pready low, through which the port keeps the previous word
    apb_access(0, lane_addr(0, TEL_OFFSET), 0, data, err);
    if (err || data !== models[0].telemetry(0))
      fail($sformatf("lane 0 telemetry word 0 reads 0x%08x (pslverr %b), expected 0x%08x", data, err,
                     models[0].telemetry(0)));
    expect_prdata(models[0].telemetry(0), "a telemetry read");
    refused_access(1, ADDR_RELEASE);
    expect_prdata(32'h0, "a refused write");
    idle_pclk(2);
    prdata_watch = 0;
    if (prdata_cycles[3] == 0) fail("no telemetry wait was watched");
    verdict("read data outside an access", $sformatf("%0d pclk cycles watched (%0d idle, %0d setup, %0d access, %0d waiting); checked that apb_prdata changes only where apb_pready rises and holds the last response between",
                                                     prdata_cycles.sum(), prdata_cycles[0], prdata_cycles[1],
                                                     prdata_cycles[2], prdata_cycles[3]));
  endtask

  // BIST start over APB while the core reset alone is asserted: the write completes without an error, and
  // the BIST runs exactly once after the release. Each trial puts the CTRL write in another part of the
  // span from the assertion of rst_n until the register file has been sent again: on the first pclk edge
  // after the assertion, before the APB side can see it; six pclk cycles after it, once STATUS bit 6 reads
  // set; and in each of the 16 pclk cycles after the release, which cover the core side's wait for the
  // re-sent word, the fall of STATUS bit 6 and the re-sent transfer. Traffic runs on every channel of
  // every lane, on three edges of four, and egress is not judged here.
  bit free_traffic = 0;
  int traffic_phase = 0;
  int low_run[LANES] = '{default: 0};
  int march_windows[LANES] = '{default: 0};
  int sweep_windows[LANES] = '{default: 0};
  longint low_total[LANES] = '{default: 0};

  always @(negedge clk) begin
    if (free_traffic) begin
      traffic_phase = (traffic_phase + 1) % 4;
      for (int lane = 0; lane < LANES; lane++) begin
        automatic sample_t s = make_sample($urandom_range(15), $urandom_range(15));
        in_valid[lane] = traffic_phase != 3;
        in_h_re[lane] = 10'(s.h_re);
        in_h_im[lane] = 10'(s.h_im);
        in_v_re[lane] = 10'(s.v_re);
        in_v_im[lane] = 10'(s.v_im);
        in_chan[lane] = 4'(s.chan);
        in_dwell[lane] = 4'(s.dwell);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_ready[lane] !== 1'b1) begin
        low_run[lane]++;
        low_total[lane]++;
        if (low_run[lane] == MARCH_LOW) march_windows[lane]++;
        if (low_run[lane] == SWEEP_LOW) sweep_windows[lane]++;
      end else begin
        low_run[lane] = 0;
      end
    end
  end

  task automatic read_status(output logic [31:0] data);
    read_reg(ADDR_STATUS, data);
  endtask

  task automatic bist_reset_trial(string place, int delay = 0);
    logic [31:0] data;
    bit err;
    longint released;
    longint done_at = -1;
    int polls = 0;
    string seen = "";
    bit lost = 0;
    // rst_n falls between two clk edges
    step();
    #(period_ns / 4.0);
    for (int lane = 0; lane < LANES; lane++) begin
      march_windows[lane] = 0;
      low_total[lane] = 0;
    end
    rst_n = 0;
    if (place == "assertion") begin
      apb_access(1, ADDR_CTRL, 32'h1, data, err);
      if (err) fail($sformatf("%s: CTRL write refused", place));
    end
    if (place == "again") begin
      idle_pclk(2);
      apb_access(1, ADDR_CTRL, 32'h1, data, err);
      if (err) fail($sformatf("%s: CTRL write refused", place));
    end
    idle_pclk(6);
    read_status(data);
    if (data[6] !== 1'b1) fail($sformatf("%s: STATUS 0x%02x in the core reset, bit 6 clear", place, data[7:0]));
    if (place == "reset") begin
      apb_access(1, ADDR_CTRL, 32'h1, data, err);
      if (err) fail($sformatf("%s: CTRL write refused", place));
    end
    step(20 + $urandom_range(40));
    rst_n = 1;
    released = cycle;
    if (place == "release") begin
      idle_pclk(delay);
      apb_access(1, ADDR_CTRL, 32'h1, data, err);
      if (err) fail($sformatf("%s: CTRL write refused", place));
      read_status(data);
      seen = $sformatf(", STATUS bit 6 read %0d after it", data[6]);
      place = $sformatf("write %0d pclk cycles after the release", delay);
    end
    if (place == "again") begin
      int reads = 0;
      // STATUS read back to back until bit 6 reads clear, then a second start
      do begin
        read_status(data);
        reads++;
      end while (data[6] !== 1'b0 && reads < 200);
      if (data[4] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%02x once bit 6 reads clear, BIST start not shown", place, data[7:0]));
      idle_pclk(delay);
      apb_access(1, ADDR_CTRL, 32'h1, data, err);
      if (err) fail($sformatf("%s: second CTRL write refused", place));
      place = $sformatf("write two pclk cycles after the assertion and again %0d pclk cycles after STATUS bit 6 read clear, %0d pclk cycles after the release",
                        delay, int'((cycle - released) * period_ns / PCLK_NS));
    end
    if (place == "assertion") place = "write on the first pclk edge after the assertion";
    if (place == "reset") place = "write six pclk cycles after the assertion";
    // STATUS read every ten pclk cycles until BIST done
    while (cycle - released < BIST_LIMIT && done_at < 0) begin
      idle_pclk(8);
      read_status(data);
      polls++;
      if (data[5] === 1'b1) done_at = cycle;
      else if (data[4] !== 1'b1 && data[6] !== 1'b1 && !lost) begin
        lost = 1;
        fail($sformatf("%s: STATUS 0x%02x %0d cycles after the release: BIST neither running nor done", place,
                       data[7:0], cycle - released));
      end
    end
    if (done_at < 0) begin
      fail($sformatf("%s: no BIST done within %0d cycles of the release (%0d reads)", place, BIST_LIMIT, polls));
    end else begin
      read_reg(ADDR_BIST_FAIL, data);
      if (data !== 0) fail($sformatf("%s: BIST_FAIL 0x%06x on fault-free memories", place, data));
      // exactly once: no BIST starts again, and the lanes open after the sweep that follows it
      for (int i = 0; i < 20; i++) begin
        idle_pclk(8);
        read_status(data);
        if (data[4] !== 1'b0 || data[5] !== 1'b1)
          fail($sformatf("%s: STATUS 0x%02x after BIST done", place, data[7:0]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int waited = 0;
        while (in_ready[lane] !== 1'b1 && waited < OPEN_LIMIT) begin
          step();
          waited++;
        end
        if (in_ready[lane] !== 1'b1) fail($sformatf("%s: lane %0d did not open after BIST", place, lane));
      end
      step(100);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (march_windows[lane] != 1)
        fail($sformatf("%s: lane %0d stopped for %0d Marches, in_ready low for %0d cycles", place, lane,
                       march_windows[lane], low_total[lane]));
    verdict($sformatf("BIST start in a core reset, %s", place),
            done_at < 0 ? "no BIST done" :
            $sformatf("write taken without an error%s; BIST done read %0d cycles after the release; each lane stopped once for it (lane 0 in_ready low %0d cycles)",
                      seen, done_at - released, low_total[0]));
  endtask

  task automatic start_free_traffic();
    judging = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      written[lane].enable = 16'hFFFF;
      write_reg(lane_addr(lane, ENABLE_OFFSET), 32'h0000FFFF);
    end
    free_traffic = 1;
    step(200);
  endtask

  task automatic test_bist_reset();
    start_free_traffic();
    bist_reset_trial("assertion");
    bist_reset_trial("reset");
    for (int delay = 0; delay < 16; delay++) bist_reset_trial("release", delay);
    free_traffic = 0;
    for (int lane = 0; lane < LANES; lane++) in_valid[lane] = 0;
  endtask

  // Two writes of one command before a transfer has carried the first. A write of lane 2's ENABLE starts a
  // transfer; on the next pclk cycle a first write of the command, and 0 to 3 or 6 idle pclk cycles later
  // a second, with traffic on every channel of every lane on three edges of four. With up to three idle
  // cycles both writes come before the word that carries the first is loaded; with six the second comes
  // while that word is in flight. A BIST start runs exactly once: STATUS, read every three pclk cycles,
  // shows BIST running from the second write until it shows done, and each lane stops once for a March.
  // A CLEAR sweeps its lane before STATUS shows the lane idle, and no other lane: once (in_ready low for
  // less than two sweeps' worth) when both writes come before the load, and twice when the second comes
  // in flight.
  task automatic command_twice_trial(bit bist, int gap);
    logic [31:0] data;
    longint first;
    longint done_at = -1;
    bit lost = 0;
    int reads = 0;
    int target = (1 + gap) % LANES;
    int addr = bist ? ADDR_CTRL : lane_addr(target, CLEAR_OFFSET);
    string what = bist ? $sformatf("two BIST starts %0d idle pclk cycles apart", gap) :
                         $sformatf("two CLEARs of lane %0d %0d idle pclk cycles apart", target, gap);
    for (int lane = 0; lane < LANES; lane++) begin
      march_windows[lane] = 0;
      sweep_windows[lane] = 0;
      low_total[lane] = 0;
    end
    write_reg(lane_addr(2, ENABLE_OFFSET), 32'h0000FFFF);
    write_reg(addr, 32'h1);
    first = cycle;
    idle_pclk(gap);
    write_reg(addr, 32'h1);
    if (bist) begin
      while (cycle - first < BIST_LIMIT && done_at < 0) begin
        idle_pclk(1);
        read_status(data);
        reads++;
        if (data[5] === 1'b1) done_at = cycle;
        else if (data[4] !== 1'b1 && !lost) begin
          lost = 1;
          fail($sformatf("%s: STATUS 0x%02x %0d cycles after the first write: BIST neither running nor done", what,
                         data[7:0], cycle - first));
        end
      end
      if (done_at < 0) begin
        fail($sformatf("%s: no BIST done within %0d cycles (%0d reads)", what, BIST_LIMIT, reads));
      end else begin
        read_reg(ADDR_BIST_FAIL, data);
        if (data !== 0) fail($sformatf("%s: BIST_FAIL 0x%06x on fault-free memories", what, data));
        for (int i = 0; i < 20; i++) begin
          idle_pclk(8);
          read_status(data);
          if (data[4] !== 1'b0 || data[5] !== 1'b1) fail($sformatf("%s: STATUS 0x%02x after BIST done", what, data[7:0]));
        end
      end
    end else begin
      bit idle = 0;
      while (cycle - first < OPEN_LIMIT && !idle) begin
        idle_pclk(1);
        read_status(data);
        reads++;
        idle = data[target] !== 1'b1;
      end
      if (!idle) fail($sformatf("%s: lane %0d still busy %0d cycles after the first write", what, target, OPEN_LIMIT));
      if (sweep_windows[target] == 0)
        fail($sformatf("%s: STATUS 0x%02x shows lane %0d idle %0d cycles after the first write, and it has not swept",
                       what, data[7:0], target, cycle - first));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int waited = 0;
      while (in_ready[lane] !== 1'b1 && waited < OPEN_LIMIT) begin
        step();
        waited++;
      end
      if (in_ready[lane] !== 1'b1) fail($sformatf("%s: lane %0d did not open", what, lane));
    end
    step(1000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (march_windows[lane] != (bist ? 1 : 0))
        fail($sformatf("%s: lane %0d stopped for %0d Marches, in_ready low for %0d cycles", what, lane,
                       march_windows[lane], low_total[lane]));
      if (!bist && lane != target && sweep_windows[lane] != 0)
        fail($sformatf("%s: lane %0d swept %0d times", what, lane, sweep_windows[lane]));
      if (!bist && lane == target && sweep_windows[lane] == 0)
        fail($sformatf("%s: lane %0d never swept", what, lane));
      if (!bist && lane == target && gap <= 3 && low_total[lane] >= 2 * SWEEP_LOW)
        fail($sformatf("%s: in_ready of lane %0d low for %0d cycles, more than one sweep", what, lane, low_total[lane]));
      if (!bist && lane == target && gap > 3 && low_total[lane] < 2 * SWEEP_LOW)
        fail($sformatf("%s: in_ready of lane %0d low for %0d cycles, one sweep where the second write came in flight",
                       what, lane, low_total[lane]));
    end
    verdict(what, bist ?
            (done_at < 0 ? "no BIST done" :
             $sformatf("STATUS showed BIST running in each of %0d reads until done, %0d cycles after the first write; each lane stopped once for it",
                       reads, done_at - first)) :
            $sformatf("lane %0d in_ready low %0d cycles in the trial (%s); STATUS showed it idle after %0d reads; other lanes' in_ready checked",
                      target, low_total[target], sweep_windows[target] == 0 ? "no sweep" :
                      low_total[target] >= 2 * SWEEP_LOW ? "two sweeps" : "one sweep", reads));
  endtask

  task automatic test_command_twice();
    int gaps[5] = '{0, 1, 2, 3, 6};
    start_free_traffic();
    foreach (gaps[i]) command_twice_trial(1, gaps[i]);
    foreach (gaps[i]) command_twice_trial(0, gaps[i]);
    for (int delay = 0; delay < 4; delay++) bist_reset_trial("again", delay);
    free_traffic = 0;
    for (int lane = 0; lane < LANES; lane++) in_valid[lane] = 0;
  endtask

  // watchdog and run selection

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    // a write reaches the lanes within two transfers; as in the locked bench's window
    window_cycles = int'($ceil(24 * PCLK_NS / period_ns)) + 4;
    $display("[0.0 ns] test %s, clk %0.3f ns, configuration window %0d cycles", test_name, period_ns, window_cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      models[lane] = new();
      written[lane] = '{enable: 16'h0, step: 8, leak: 0, avg: 4, freeze: 0, snap_addr: 0};
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(WATCHDOG_US * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us in test %s", WATCHDOG_US, test_name);
        $fatal(1, "watchdog");
      end
    join_none

    step(4);
    judging = 1;
    #(3 * PCLK_NS + 0.77);
    presetn = 1;
    step(6);
    #1.9;
    rst_n = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      int waited = 0;
      while (in_ready[lane] !== 1'b1 && waited < OPEN_LIMIT) begin
        step();
        waited++;
      end
      if (in_ready[lane] !== 1'b1) fail($sformatf("lane %0d: in_ready did not rise after the resets", lane));
    end

    if (test_name == "all" || test_name == "release") test_release();
    if (test_name == "all" || test_name == "enables") test_enables();
    if (test_name == "all" || test_name == "disabled") test_disabled_change();
    if (test_name == "all" || test_name == "prdata") test_prdata();
    if (test_name == "all" || test_name == "bist-reset") test_bist_reset();
    if (test_name == "all" || test_name == "command-twice") test_command_twice();
    if (!(test_name inside {"all", "release", "enables", "disabled", "prdata", "bist-reset", "command-twice"}))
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
