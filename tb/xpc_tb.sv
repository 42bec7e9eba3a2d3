module xpc_tb;
  import xpc_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEIGHT_BITS = xpc_tb_model::WEIGHT_BITS;
  localparam int LANES = 4;
  localparam real PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.31;
  localparam int SWEEP_CYCLES = 256;
  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_CANDIDATES = 256;
  localparam int APB_TIMEOUT = 64;
  localparam int TEL_WAIT_MAX = 40;
  // in_ready falls within three cycles of the core side seeing the APB reset, which takes
  // up to three cycles through its synchronizer, plus the port register
  localparam int PRESET_STOP_CYCLES = 8;
  localparam string VECTOR_FILES[2] = '{"tests/cases/lane_vectors.txt", "tests/cases/lane_vectors_freeze.txt"};

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CTRL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_BIST_FAIL = 'h00C;
  localparam int ADDR_LANE = 'h100;
  localparam int LANE_STRIDE = 'h40;
  localparam int ENABLE_OFFSET = 'h00;
  localparam int ADAPT_OFFSET = 'h04;
  localparam int CLEAR_OFFSET = 'h08;
  localparam int SNAP_OFFSET = 'h0C;
  localparam int TEL_OFFSET = 'h10;
  localparam logic [31:0] ID_VALUE = 32'h58504302;
  localparam logic [31:0] ADAPT_RESET = 32'h00000408;

  // clocks and resets

  real period_ns = 7.14;
  logic clk = 0;
  logic pclk = 0;
  // both resets fall just after time 0, so that every asynchronous clear acts from any start state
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

  logic test_mode = 0;
  logic scan_en = 0;
  logic [18:0] scan_in = 0;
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

    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run state

  string test_name = "full";
  int unsigned seed = 1;
  int errors = 0;
  bit judging = 0;
  longint cycle = 0;
  int window_cycles = 72;
  longint slowest_config = 0;

  longint pclk_cycle = 0;
  longint last_take = 0;

  always @(posedge clk) cycle++;
  always @(posedge pclk) pclk_cycle++;

  function automatic void fail(string message);
    if (errors >= MAX_ERRORS) return;
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // register file as written over APB

  bit [15:0] reg_enable[LANES] = '{default: 0};
  bit [31:0] reg_adapt[LANES] = '{default: ADAPT_RESET};
  bit [7:0] reg_snap[LANES] = '{default: 0};

  function automatic lane_cfg_t cfg_of(int lane);
    lane_cfg_t c;
    c.enable = reg_enable[lane];
    c.step = reg_adapt[lane][3:0];
    c.leak = reg_adapt[lane][7:4];
    c.avg = reg_adapt[lane][11:8];
    c.freeze = reg_adapt[lane][16];
    c.snap_addr = reg_snap[lane];
    return c;
  endfunction

  // Each lane keeps every model candidate that still agrees with what the design has shown.
  // There is more than one only while a configuration change is on its way to the lane.

  lane_model candidates[LANES][$];
  lane_cfg_t stages[LANES][$];
  longint stage_deadline[LANES][$];
  longint stage_written[LANES][$];

  logic [47:0] last_out[LANES] = '{default: 0};
  longint transfers[LANES] = '{default: 0};
  longint egress_seen[LANES] = '{default: 0};
  longint last_transfer[LANES] = '{default: -1000};
  bit tel_reading[LANES] = '{default: 0};

  // telemetry words after each transfer, for reads under traffic
  typedef struct {
    longint t;
    logic [31:0] words[6];
  } tel_history_t;
  tel_history_t tel_history[LANES][$];
  bit history_on = 0;

  // expected columns of the vector file, checked at egress
  typedef struct {
    longint due;
    int line;
    int y[4];
  } file_check_t;
  file_check_t file_checks[LANES][$];
  int file_lines_checked = 0;

  function automatic logic [47:0] pack_out(int lane);
    return {out_h_re[lane], out_h_im[lane], out_v_re[lane], out_v_im[lane],
            out_chan[lane], out_dwell[lane]};
  endfunction

  function automatic logic [47:0] pack_expected(egress_t e);
    return {10'(e.y_h_re), 10'(e.y_h_im), 10'(e.y_v_re), 10'(e.y_v_im), 4'(e.chan), 4'(e.dwell)};
  endfunction

  function automatic string show(logic [47:0] v);
    return $sformatf("h=(%0d,%0d) v=(%0d,%0d) chan %0d dwell %0d",
                     $signed(v[47:38]), $signed(v[37:28]), $signed(v[27:18]), $signed(v[17:8]),
                     v[7:4], v[3:0]);
  endfunction

  function automatic void reset_scoreboard();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_model m = new();
      candidates[lane].delete();
      candidates[lane].push_back(m);
      stages[lane].delete();
      stage_deadline[lane].delete();
      stage_written[lane].delete();
      stages[lane].push_back(cfg_of(lane));
      stage_deadline[lane].push_back(0);
      stage_written[lane].push_back(0);
      file_checks[lane].delete();
    end
  endfunction

  function automatic void dedupe(int lane);
    lane_model keep[$];
    foreach (candidates[lane][i]) begin
      bit twin = 0;
      foreach (keep[j])
        if (keep[j].stage == candidates[lane][i].stage && keep[j].sig == candidates[lane][i].sig
            && keep[j].pending.size() == candidates[lane][i].pending.size()
            && keep[j].same_state(candidates[lane][i]))
          twin = 1;
      if (!twin) keep.push_back(candidates[lane][i]);
    end
    candidates[lane] = keep;
    if (candidates[lane].size() > MAX_CANDIDATES) begin
      fail($sformatf("lane %0d: %0d configurations still fit the egress; the test leaves too much open",
                     lane, candidates[lane].size()));
      candidates[lane] = '{candidates[lane][0]};
    end
  endfunction

  function automatic void push_stage(int lane);
    stages[lane].push_back(cfg_of(lane));
    stage_deadline[lane].push_back(cycle + window_cycles);
    stage_written[lane].push_back(cycle);
  endfunction

  // Past its deadline a configuration holds for every later sample, so the candidates
  // that have not switched yet switch now.
  function automatic void advance_stages(int lane);
    while (stages[lane].size() > 1) begin
      bit behind = 0;
      foreach (candidates[lane][i])
        if (candidates[lane][i].stage == 0) behind = 1;
      if (behind && cycle <= stage_deadline[lane][1]) break;
      if (!behind && candidates[lane].size() == 1 && candidates[lane][0].switched_at >= 0) begin
        longint latency = candidates[lane][0].switched_at - stage_written[lane][1];
        if (latency > slowest_config) slowest_config = latency;
      end
      foreach (candidates[lane][i])
        if (candidates[lane][i].stage == 0) begin
          candidates[lane][i].stage = 1;
          candidates[lane][i].switched_at = -1;
        end
      stages[lane].pop_front();
      stage_deadline[lane].pop_front();
      stage_written[lane].pop_front();
      foreach (candidates[lane][i]) candidates[lane][i].stage--;
      dedupe(lane);
    end
  endfunction

  function automatic void record_telemetry(int lane, longint t);
    tel_history_t h;
    h.t = t;
    for (int sel = 0; sel < 6; sel++) h.words[sel] = candidates[lane][0].telemetry(sel);
    tel_history[lane].push_back(h);
  endfunction

  function automatic void transfer(int lane, sample_t s, longint t);
    lane_model grown[$];
    int last;
    last = stages[lane].size() - 1;
    transfers[lane]++;
    last_transfer[lane] = t;
    foreach (candidates[lane][i]) begin
      lane_model c = candidates[lane][i];
      for (int st = c.stage + 1; st <= last; st++) begin
        lane_model twin = c.copy();
        twin.stage = st;
        twin.switched_at = t;
        twin.pending.push_back(twin.process(s, stages[lane][st], t, test_mode));
        grown.push_back(twin);
      end
      c.pending.push_back(c.process(s, stages[lane][c.stage], t, test_mode));
    end
    if (candidates[lane][0].fault != "") begin
      fail($sformatf("bench: lane %0d: %s", lane, candidates[lane][0].fault));
      foreach (candidates[lane][i]) candidates[lane][i].fault = "";
    end
    foreach (grown[i]) candidates[lane].push_back(grown[i]);
    if (grown.size() > 0) dedupe(lane);
    if (history_on) record_telemetry(lane, t);
    if (tel_reading[lane] && stages[lane][last].enable[s.chan])
      fail($sformatf("bench: lane %0d took a sample during a telemetry read", lane));
  endfunction

  function automatic void flush_pending(int lane);
    foreach (candidates[lane][i]) candidates[lane][i].pending.delete();
    file_checks[lane].delete();
  endfunction

  function automatic void clear_models(int lane);
    foreach (candidates[lane][i]) candidates[lane][i].clear();
    dedupe(lane);
  endfunction

  // output statistics
  bit stats_on = 0;
  real corr_re[LANES][16];
  real corr_im[LANES][16];
  real power_h[LANES][16];
  real power_v[LANES][16];

  function automatic void clear_stats();
    for (int lane = 0; lane < LANES; lane++)
      for (int ch = 0; ch < 16; ch++) begin
        corr_re[lane][ch] = 0.0;
        corr_im[lane][ch] = 0.0;
        power_h[lane][ch] = 0.0;
        power_v[lane][ch] = 0.0;
      end
  endfunction

  function automatic real mean_rho2();
    real total = 0.0;
    for (int lane = 0; lane < LANES; lane++)
      for (int ch = 0; ch < 16; ch++)
        if (power_h[lane][ch] > 0.0 && power_v[lane][ch] > 0.0)
          total += (corr_re[lane][ch] ** 2 + corr_im[lane][ch] ** 2)
                   / (power_h[lane][ch] * power_v[lane][ch]);
    return total / (LANES * 16);
  endfunction

  function automatic void observe(int lane);
    logic [47:0] data;
    bit shown;
    lane_model keep[$];
    egress_t first;
    bit first_has;

    data = pack_out(lane);
    shown = out_valid[lane];

    if (!rst_n) begin
      if (shown) fail($sformatf("lane %0d: egress valid high while the core reset is asserted", lane));
      if (data !== '0) fail($sformatf("lane %0d: egress data %s not zero in reset", lane, show(data)));
      flush_pending(lane);
      last_out[lane] = '0;
      return;
    end

    first_has = 0;
    foreach (candidates[lane][i]) begin
      lane_model c = candidates[lane][i];
      egress_t e;
      bit has, ok;
      has = c.pending.size() > 0 && c.pending[0].due == cycle;
      if (c.pending.size() > 0 && c.pending[0].due < cycle)
        fail($sformatf("bench: lane %0d lost track of an expected sample", lane));
      if (has) e = c.pending.pop_front();
      if (i == 0) begin
        first = e;
        first_has = has;
      end
      if (has && e.present && e.free) ok = shown && data[7:0] == {4'(e.chan), 4'(e.dwell)};
      else if (has && e.present) ok = shown && data == pack_expected(e);
      else ok = !shown;
      if (ok) keep.push_back(c);
    end

    if (keep.size() == 0) begin
      if (first_has && first.present)
        fail($sformatf("lane %0d: egress %s%s, expected %s (sample taken at cycle %0d)",
                       lane, shown ? "" : "missing, last ", show(data), show(pack_expected(first)),
                       first.due - 7));
      else if (first_has)
        fail($sformatf("lane %0d: egress %s for a sample of disabled channel %0d dwell %0d",
                       lane, show(data), first.chan, first.dwell));
      else
        fail($sformatf("lane %0d: egress %s with no sample taken at cycle %0d", lane, show(data), cycle - 7));
    end else begin
      candidates[lane] = keep;
    end

    if (file_checks[lane].size() > 0 && file_checks[lane][0].due == cycle) begin
      file_check_t f = file_checks[lane].pop_front();
      logic [47:0] want;
      want = {10'(f.y[0]), 10'(f.y[1]), 10'(f.y[2]), 10'(f.y[3]), data[7:0]};
      file_lines_checked++;
      if (!shown || data != want)
        fail($sformatf("lane %0d: vector file line %0d expects %s, egress %s%s", lane, f.line,
                       show(want), shown ? "" : "missing, last ", show(data)));
      if (!first_has || !first.present || first.free || pack_expected(first) != want)
        fail($sformatf("model and vector file disagree at line %0d: model %s, file %s", f.line,
                       show(pack_expected(first)), show(want)));
    end

    if (!shown) begin
      if (data !== last_out[lane])
        fail($sformatf("lane %0d: egress data changed to %s while valid is low (held %s)",
                       lane, show(data), show(last_out[lane])));
    end else begin
      last_out[lane] = data;
      egress_seen[lane]++;
      if (stats_on) begin
        int ch = data[7:4];
        real yhr = $signed(data[47:38]), yhi = $signed(data[37:28]);
        real yvr = $signed(data[27:18]), yvi = $signed(data[17:8]);
        corr_re[lane][ch] += yhr * yvr + yhi * yvi;
        corr_im[lane][ch] += yhi * yvr - yhr * yvi;
        power_h[lane][ch] += yhr * yhr + yhi * yhi;
        power_v[lane][ch] += yvr * yvr + yvi * yvi;
      end
    end
  endfunction

  // in_ready around sweeps, BIST and resets

  bit ready_expected[LANES] = '{default: 0};
  int sweeps_expected[LANES] = '{default: 0};
  int sweep_min_low[LANES] = '{default: SWEEP_CYCLES};
  longint sweep_deadline[LANES] = '{default: 0};
  longint fall_deadline[LANES] = '{default: 0};
  bit fell[LANES] = '{default: 0};
  bit low[LANES] = '{default: 0};
  longint low_since[LANES] = '{default: 0};
  longint low_cycles[LANES] = '{default: 0};
  longint opened_at[LANES] = '{default: 0};
  longint presetn_at = -1;
  // after a core reset exactly one sweep runs, so in_ready must rise within two sweeps of it
  longint core_reset_at = -1;

  function automatic void expect_sweep(int lane, int min_low, int limit);
    sweeps_expected[lane]++;
    sweep_min_low[lane] = min_low;
    ready_expected[lane] = 0;
    fell[lane] = low[lane];
    fall_deadline[lane] = cycle + window_cycles + 8;
    sweep_deadline[lane] = cycle + limit;
  endfunction

  function automatic void track_ready(int lane);
    if (!rst_n && in_ready[lane])
      fail($sformatf("lane %0d: in_ready high while the core reset is asserted", lane));
    if (!presetn && presetn_at >= 0 && cycle > presetn_at + PRESET_STOP_CYCLES && in_ready[lane])
      fail($sformatf("lane %0d: in_ready still high %0d cycles into the APB reset", lane,
                     cycle - presetn_at));

    if (!in_ready[lane] && !low[lane]) begin
      low[lane] = 1;
      fell[lane] = 1;
      low_since[lane] = cycle;
      if (ready_expected[lane]) begin
        fail($sformatf("lane %0d: in_ready fell with no clear, BIST or reset pending", lane));
        ready_expected[lane] = 0;
      end
    end else if (in_ready[lane] && low[lane]) begin
      longint span = cycle - low_since[lane];
      low[lane] = 0;
      low_cycles[lane] = span;
      opened_at[lane] = cycle;
      if (core_reset_at >= 0 && cycle - core_reset_at >= 2 * SWEEP_CYCLES)
        fail($sformatf("lane %0d: in_ready rose %0d cycles after the core reset, time for a second sweep where one is due",
                       lane, cycle - core_reset_at));
      if (sweeps_expected[lane] > 0) begin
        if (span < sweep_min_low[lane]) begin
          fail($sformatf("lane %0d: in_ready low for %0d cycles, too short for the expected sweep (%0d)",
                         lane, span, sweep_min_low[lane]));
          sweeps_expected[lane]--;
        end else begin
          int done = int'(span / sweep_min_low[lane]);
          sweeps_expected[lane] -= (done < sweeps_expected[lane]) ? done : sweeps_expected[lane];
          sweep_min_low[lane] = SWEEP_CYCLES;
          clear_models(lane);
        end
      end
      if (sweeps_expected[lane] == 0 && presetn) ready_expected[lane] = 1;
    end

    if (sweeps_expected[lane] > 0) begin
      if (!fell[lane] && cycle > fall_deadline[lane]) begin
        fail($sformatf("lane %0d: in_ready did not fall for the requested sweep", lane));
        fall_deadline[lane] = cycle + 1000000;
      end
      if (cycle > sweep_deadline[lane]) begin
        fail($sformatf("lane %0d: expected sweep not finished in time", lane));
        sweep_deadline[lane] = cycle + 1000000;
      end
    end
  endfunction

  // stimulus sources

  typedef enum {SRC_OFF, SRC_STREAM, SRC_QUEUE} source_t;

  typedef struct {
    int gap;
    sample_t s;
    bit check;
    int line;
    int y[4];
    int block;
  } queued_t;

  typedef struct {
    int step, leak, avg, freeze;
  } vector_config_t;

  source_t source[LANES] = '{default: SRC_OFF};
  int stream_chan[LANES] = '{default: 0};
  int stream_dwell[LANES] = '{default: 0};
  bit stream_dwell_advance[LANES] = '{default: 0};
  int stream_span[LANES] = '{default: 16};
  bit stream_random[LANES] = '{default: 0};
  int bubble_percent[LANES] = '{default: 0};
  int repeat_percent[LANES] = '{default: 0};
  int extreme_percent[LANES] = '{default: 0};
  real level[LANES] = '{default: 128.0};
  real leak_re[LANES][16];
  real leak_im[LANES][16];
  real back_re[LANES][16];
  real back_im[LANES][16];

  sample_t held[LANES];
  bit held_valid[LANES] = '{default: 0};
  sample_t previous[LANES];
  queued_t queue[LANES][$];
  longint queue_next_at[LANES] = '{default: 0};
  bit queue_strict[LANES] = '{default: 0};
  bit queue_head_ready[LANES] = '{default: 0};

  bit measuring = 0;
  longint measured = 0;
  real measure_start = 0.0;

  real spare = 0.0;
  bit spare_valid = 0;

  function automatic real uniform();
    return ($urandom() + 0.5) / 4294967296.0;
  endfunction

  function automatic real gauss();
    real r, phi;
    if (spare_valid) begin
      spare_valid = 0;
      return spare;
    end
    r = $sqrt(-2.0 * $ln(uniform()));
    phi = 2.0 * 3.14159265358979 * uniform();
    spare = r * $sin(phi);
    spare_valid = 1;
    return r * $cos(phi);
  endfunction

  function automatic int quantize(real x);
    int v;
    v = (x >= 0.0) ? int'($floor(x + 0.5)) : -int'($floor(-x + 0.5));
    if (v > 511) v = 511;
    if (v < -512) v = -512;
    return v;
  endfunction

  // coupling [[1, L], [K, 1]] with L and K about db below the co-polar path; the
  // canceller can remove it in full only when K = conj(L)
  function automatic void set_leakage(int lane, real db, bit hermitian = 1);
    for (int ch = 0; ch < 16; ch++) begin
      real mag = 10.0 ** ((db + 4.0 * uniform() - 2.0) / 20.0);
      real phi = 2.0 * 3.14159265358979 * uniform();
      leak_re[lane][ch] = mag * $cos(phi);
      leak_im[lane][ch] = mag * $sin(phi);
      back_re[lane][ch] = leak_re[lane][ch];
      back_im[lane][ch] = -leak_im[lane][ch];
      if (!hermitian) begin
        mag = 10.0 ** ((db + 4.0 * uniform() - 2.0) / 20.0);
        phi = 2.0 * 3.14159265358979 * uniform();
        back_re[lane][ch] = mag * $cos(phi);
        back_im[lane][ch] = mag * $sin(phi);
      end
    end
  endfunction

  function automatic sample_t make_sample(int lane, int chan, int dwell);
    sample_t s;
    real hr, hi, vr, vi, lr, li, kr, ki;
    hr = level[lane] * gauss();
    hi = level[lane] * gauss();
    vr = level[lane] * gauss();
    vi = level[lane] * gauss();
    lr = leak_re[lane][chan];
    li = leak_im[lane][chan];
    kr = back_re[lane][chan];
    ki = back_im[lane][chan];
    s.h_re = quantize(hr + lr * vr - li * vi);
    s.h_im = quantize(hi + lr * vi + li * vr);
    s.v_re = quantize(vr + kr * hr - ki * hi);
    s.v_im = quantize(vi + kr * hi + ki * hr);
    // full-scale samples, which clip the outputs and the instantaneous power
    if (extreme_percent[lane] > 0 && $urandom_range(99) < extreme_percent[lane]) begin
      s.h_re = $urandom_range(1) ? 511 : -512;
      s.h_im = $urandom_range(1) ? 511 : -512;
      s.v_re = $urandom_range(1) ? 511 : -512;
      s.v_im = $urandom_range(1) ? 511 : -512;
    end
    s.chan = chan;
    s.dwell = dwell;
    return s;
  endfunction

  function automatic sample_t next_stream_sample(int lane);
    int chan, dwell;
    if (repeat_percent[lane] > 0 && transfers[lane] > 0 && $urandom_range(99) < repeat_percent[lane])
      return make_sample(lane, previous[lane].chan, previous[lane].dwell);
    if (stream_random[lane]) begin
      chan = $urandom_range(stream_span[lane] - 1);
      dwell = stream_dwell[lane];
    end else begin
      chan = stream_chan[lane];
      dwell = stream_dwell[lane];
      stream_chan[lane] = (chan + 1) % stream_span[lane];
      if (stream_chan[lane] == 0 && stream_dwell_advance[lane])
        stream_dwell[lane] = (stream_dwell[lane] + 1) % 16;
    end
    return make_sample(lane, chan, dwell);
  endfunction

  function automatic void present(int lane, bit valid, sample_t s);
    in_valid[lane] = valid;
    if (valid) begin
      in_h_re[lane] = 10'(s.h_re);
      in_h_im[lane] = 10'(s.h_im);
      in_v_re[lane] = 10'(s.v_re);
      in_v_im[lane] = 10'(s.v_im);
      in_chan[lane] = 4'(s.chan);
      in_dwell[lane] = 4'(s.dwell);
    end
  endfunction

  // what the lane's port shows at the next rising edge
  function automatic void drive(int lane);
    longint edge_at = cycle + 1;
    bit taken;
    sample_t none;
    none = '{default: 0};

    case (source[lane])
      SRC_OFF: begin
        held_valid[lane] = 0;
        present(lane, 0, none);
      end
      SRC_STREAM: begin
        if (!held_valid[lane] && $urandom_range(99) >= bubble_percent[lane]) begin
          held[lane] = next_stream_sample(lane);
          held_valid[lane] = 1;
        end
        present(lane, held_valid[lane], held[lane]);
        if (held_valid[lane] && in_ready[lane]) begin
          transfer(lane, held[lane], edge_at);
          previous[lane] = held[lane];
          held_valid[lane] = 0;
          if (measuring) measured++;
        end
      end
      SRC_QUEUE: begin
        held_valid[lane] = 0;
        if (queue[lane].size() == 0) begin
          present(lane, 0, none);
        end else begin
          queued_t q = queue[lane][0];
          if (!queue_head_ready[lane]) begin
            queue_next_at[lane] = (transfers[lane] == 0 || last_transfer[lane] < 0)
                                  ? edge_at : last_transfer[lane] + q.gap;
            if (queue_next_at[lane] < edge_at) queue_next_at[lane] = edge_at;
            queue_head_ready[lane] = 1;
          end
          if (edge_at < queue_next_at[lane]) begin
            present(lane, 0, none);
          end else begin
            present(lane, 1, q.s);
            taken = in_ready[lane];
            if (queue_strict[lane] && edge_at != queue_next_at[lane])
              fail($sformatf("lane %0d: in_ready low, scripted sample %0d cycles late", lane,
                             edge_at - queue_next_at[lane]));
            if (taken) begin
              transfer(lane, q.s, edge_at);
              if (q.check) begin
                file_check_t f;
                f.due = edge_at + 7;
                f.line = q.line;
                f.y = q.y;
                file_checks[lane].push_back(f);
              end
              void'(queue[lane].pop_front());
              queue_head_ready[lane] = 0;
            end
          end
        end
      end
    endcase
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (judging) begin
        observe(lane);
        track_ready(lane);
        advance_stages(lane);
      end
      drive(lane);
    end
  end

  // APB master, driven on the falling edge of pclk

  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output int waits);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = 12'(addr);
    apb_pwdata = wdata;
    last_take = pclk_cycle + 1;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    #1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      #1;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s at 0x%03x: no pready after %0d cycles", write ? "write" : "read",
                       addr, waits));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  function automatic bit is_telemetry(int addr);
    return addr >= ADDR_LANE && addr < ADDR_LANE + LANES * LANE_STRIDE
           && (addr % LANE_STRIDE) >= TEL_OFFSET && (addr % LANE_STRIDE) <= TEL_OFFSET + 5 * 4
           && addr[1:0] == 0;
  endfunction

  task automatic write_reg(int addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int waits;
    apb_access(1, addr, data, rdata, err, waits);
    if (err) fail($sformatf("APB write 0x%03x: pslverr", addr));
    if (waits != 0) fail($sformatf("APB write 0x%03x: pready after %0d wait cycles, not the first", addr, waits));
  endtask

  task automatic read_reg(int addr, output logic [31:0] data);
    bit err;
    int waits;
    apb_access(0, addr, 0, data, err, waits);
    if (err) fail($sformatf("APB read 0x%03x: pslverr", addr));
    if (is_telemetry(addr)) begin
      if (waits < 2 || waits > TEL_WAIT_MAX)
        fail($sformatf("APB telemetry read 0x%03x completed after %0d wait cycles", addr, waits));
    end else if (waits != 0) begin
      fail($sformatf("APB read 0x%03x: pready after %0d wait cycles, not the first", addr, waits));
    end
  endtask

  task automatic expect_reg(int addr, logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value) fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", addr, data, value));
  endtask

  task automatic refused_access(bit write, int addr, logic [31:0] wdata);
    logic [31:0] data;
    bit err;
    int waits;
    apb_access(write, addr, wdata, data, err, waits);
    if (!err) fail($sformatf("APB %s at 0x%03x: no pslverr", write ? "write" : "read", addr));
    if (waits != 0) fail($sformatf("APB refused access 0x%03x: %0d wait cycles", addr, waits));
    if (!write && data !== 0) fail($sformatf("APB refused read 0x%03x returned 0x%08x", addr, data));
  endtask

  function automatic int lane_addr(int lane, int offset);
    return ADDR_LANE + LANE_STRIDE * lane + offset;
  endfunction

  task automatic check_lane_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, ENABLE_OFFSET), {16'h0, reg_enable[lane]});
      expect_reg(lane_addr(lane, ADAPT_OFFSET), reg_adapt[lane]);
      expect_reg(lane_addr(lane, SNAP_OFFSET), {24'h0, reg_snap[lane]});
    end
  endtask

  task automatic set_enable(int lane, bit [15:0] value);
    reg_enable[lane] = value;
    push_stage(lane);
    write_reg(lane_addr(lane, ENABLE_OFFSET), {16'h0, value});
  endtask

  task automatic set_adapt(int lane, int step, int leak, int avg, bit freeze);
    reg_adapt[lane] = {15'h0, freeze, 4'h0, 4'(avg), 4'(leak), 4'(step)};
    push_stage(lane);
    write_reg(lane_addr(lane, ADAPT_OFFSET), reg_adapt[lane]);
  endtask

  task automatic set_snap(int lane, int dwell, int chan);
    reg_snap[lane] = 8'(dwell * 16 + chan);
    push_stage(lane);
    write_reg(lane_addr(lane, SNAP_OFFSET), {24'h0, reg_snap[lane]});
  endtask

  task automatic clear_lane(int lane);
    expect_sweep(lane, SWEEP_CYCLES, 4000);
    write_reg(lane_addr(lane, CLEAR_OFFSET), 1);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_config();
    bit settled;
    do begin
      @(negedge clk);
      settled = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (stages[lane].size() > 1) settled = 0;
    end while (!settled);
  endtask

  task automatic wait_open(bit [LANES-1:0] mask);
    bit open;
    do begin
      @(negedge clk);
      open = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && (sweeps_expected[lane] > 0 || !in_ready[lane])) open = 0;
    end while (!open);
  endtask

  task automatic stream(int lane, int dwell);
    stream_dwell[lane] = dwell;
    stream_chan[lane] = 0;
    source[lane] = SRC_STREAM;
  endtask

  // stops traffic until the last egress is due
  task automatic pause(bit [LANES-1:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) source[lane] = SRC_OFF;
    wait_cycles(12);
  endtask

  task automatic read_telemetry(int lane, int sel, output logic [31:0] data);
    lane_model keep[$];
    tel_reading[lane] = 1;
    read_reg(lane_addr(lane, TEL_OFFSET + 4 * sel), data);
    tel_reading[lane] = 0;
    // a word that samples on idle macros left undefined is taken as read
    if (candidates[lane][0].unknown[sel]) begin
      foreach (candidates[lane][i]) candidates[lane][i].learn(sel, data);
      return;
    end
    foreach (candidates[lane][i])
      if (candidates[lane][i].telemetry(sel) == data) keep.push_back(candidates[lane][i]);
    if (keep.size() == 0)
      fail($sformatf("lane %0d telemetry word %0d reads 0x%08x, expected 0x%08x", lane, sel, data,
                     candidates[lane][0].telemetry(sel)));
    else
      candidates[lane] = keep;
  endtask

  // A word read under traffic is taken at some edge of the read, and the lane's counters and
  // snapshot trail the transfers that change them by up to TEL_LAG cycles. The word must be one
  // that the lane held between those bounds.
  localparam int TEL_LAG = 12;

  task automatic read_telemetry_live(int lane, int sel);
    logic [31:0] data;
    longint first, last;
    bit found;
    string seen;
    first = cycle;
    read_reg(lane_addr(lane, TEL_OFFSET + 4 * sel), data);
    last = cycle;
    found = 0;
    seen = "";
    foreach (tel_history[lane][i]) begin
      bit current = i == tel_history[lane].size() - 1 || tel_history[lane][i + 1].t > first - TEL_LAG;
      if (tel_history[lane][i].t <= last && current) begin
        if (tel_history[lane][i].words[sel] == data) found = 1;
        if (seen.len() < 60) seen = {seen, $sformatf(" %08x", tel_history[lane][i].words[sel])};
      end
    end
    if (!found)
      fail($sformatf("lane %0d telemetry word %0d read under traffic gives 0x%08x, held in cycles %0d to %0d:%s",
                     lane, sel, data, first - TEL_LAG, last, seen));
  endtask

  task automatic check_telemetry(int lane, int sel);
    logic [31:0] data;
    read_telemetry(lane, sel, data);
  endtask

  task automatic check_lane_telemetry(int lane);
    for (int sel = 0; sel < 6; sel++) check_telemetry(lane, sel);
  endtask

  function automatic lane_model model_of(int lane);
    return candidates[lane][0];
  endfunction

  typedef int weights_t[4];

  function automatic weights_t snap_weights(int lane);
    weights_t w;
    w[0] = field(model_of(lane).snap[0], 0, WEIGHT_BITS, 1);
    w[1] = field(model_of(lane).snap[0], 16, WEIGHT_BITS, 1);
    w[2] = field(model_of(lane).snap[1], 0, WEIGHT_BITS, 1);
    w[3] = field(model_of(lane).snap[1], 16, WEIGHT_BITS, 1);
    return w;
  endfunction

  // resets

  // the lanes leave a core reset through identical synchronizers and sweeps
  task automatic check_opened_together(string after);
    for (int lane = 1; lane < LANES; lane++)
      if (opened_at[lane] != opened_at[0])
        fail($sformatf("lanes 0 and %0d opened %0d cycles apart after %s", lane, opened_at[lane] - opened_at[0],
                       after));
    core_reset_at = -1;
  endtask

  // test_mode changes only while no sample is in flight
  task automatic set_test_mode(bit value);
    for (int lane = 0; lane < LANES; lane++)
      if (cycle - last_transfer[lane] < 12)
        fail($sformatf("bench: test_mode changed %0d cycles after lane %0d took a sample", cycle - last_transfer[lane],
                       lane));
    test_mode = value;
  endtask

  // one scripted sample per lane, then until its egress is due
  task automatic send_samples(sample_t samples[LANES]);
    bit busy;
    for (int lane = 0; lane < LANES; lane++) begin
      queued_t q;
      q.gap = 1;
      q.s = samples[lane];
      q.check = 0;
      q.line = 0;
      q.y = '{0, 0, 0, 0};
      q.block = 0;
      queue[lane].push_back(q);
      queue_strict[lane] = 0;
      queue_head_ready[lane] = 0;
      source[lane] = SRC_QUEUE;
    end
    do begin
      @(negedge clk);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (queue[lane].size() > 0) busy = 1;
    end while (busy);
    pause('1);
  endtask

  task automatic core_reset_pulse(longint at);
    wait (cycle >= at);
    @(negedge clk);
    #0.8;
    rst_n = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      flush_pending(lane);
      last_out[lane] = '0;
    end
    #1.5;
    rst_n = 1;
    core_reset_at = cycle;
  endtask

  // A CLEAR of one lane, started at start_ps, with a core reset pulse pulse cycles after the
  // start unless pulse is negative. It returns the cycle, counted from the start, at which
  // in_ready fell.
  task automatic clear_trial(int lane, longint start_ps, longint pulse, output longint fall);
    longint now_ps, start;
    now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
    if (start_ps <= now_ps) begin
      fail($sformatf("bench: trial due at %0d ps starts at %0d ps", start_ps, now_ps));
      return;
    end
    #((start_ps - now_ps) / 1000.0);
    start = cycle;
    for (int other = 0; other < LANES; other++)
      if (other == lane || pulse >= 0) expect_sweep(other, SWEEP_CYCLES, 4000);
    if (pulse >= 0)
      fork
        core_reset_pulse(start + pulse);
      join_none
    write_reg(lane_addr(lane, CLEAR_OFFSET), 1);
    wait_open('1);
    fall = low_since[lane] - start;
    if (pulse >= 0) begin
      if (core_reset_at < 0) fail("bench: core reset pulse not applied in its trial");
      check_opened_together($sformatf("a core reset pulse %0d cycles after the CLEARs started", pulse));
    end
  endtask

  function automatic longint common_period_ps();
    longint clk_ps, pclk_ps, a, b;
    clk_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    pclk_ps = longint'($rtoi(PCLK_NS * 1000.0 + 0.5));
    a = clk_ps;
    b = pclk_ps;
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    return clk_ps / a * pclk_ps;
  endfunction

  // In test_mode the reset port acts at once, so a core reset pulse shorter than a clk period
  // can fall in any single cycle. For each lane, pulses are placed in each of the three cycles
  // before in_ready falls for its CLEAR, which a first CLEAR without a pulse measures. The reset
  // cancels the CLEAR wherever it meets it, and exactly one sweep follows. Every trial starts
  // at the same phase of clk and pclk, so its CLEAR reaches the lane in the same cycle.
  task automatic clear_meets_reset();
    longint common_ps, first_ps, trial;
    longint fall, fell_at;
    common_ps = common_period_ps();
    if (common_ps > 20000000) begin
      fail($sformatf("bench: clk and pclk realign only every %0d ps", common_ps));
      return;
    end

    pause('1);
    set_test_mode(1);
    first_ps = (longint'($rtoi($realtime * 1000.0)) / common_ps + 1) * common_ps;
    clear_trial(0, first_ps, -1, fell_at);
    note($sformatf("in_ready fell %0d cycles after the CLEAR started", fell_at));

    trial = 1;
    for (int lane = 0; lane < LANES; lane++)
      for (int ahead = 1; ahead <= 3; ahead++) begin
        first_ps = (longint'($rtoi($realtime * 1000.0)) / common_ps + 1) * common_ps;
        clear_trial(lane, first_ps, fell_at - ahead, fall);
        trial++;
      end
    set_test_mode(0);

    // the sweeps in test_mode wrote nothing
    for (int lane = 0; lane < LANES; lane++) clear_lane(lane);
    wait_open('1);
  endtask

  // commands cut off by presetn

  typedef enum {CUT_BEFORE_SETUP, CUT_SETUP, CUT_ACCESS, CUT_FIRST_WAIT, CUT_SECOND_WAIT, CUT_AFTER, CUT_CROSSING,
                CUT_LAST_CYCLE, CUT_TAKEN} cut_timing_t;

  localparam string CUT_NAMES[9] = '{"before the setup phase", "in the setup phase", "in the access cycle",
                                     "in the first wait state of a release", "in the second wait state of a release",
                                     "after the transfer, before the request", "while the request crosses",
                                     "in the clk cycle before C", "after C"};

  // BIST_FAIL with the fault that the cut-off BIST starts meet
  localparam logic [31:0] CUT_FAIL_BITS = 32'h00000800;

  typedef struct {
    longint setup, take, done, request, taken;
  } cut_edges_t;

  bit bist_done_held = 0;
  logic [31:0] bist_fail_held = '0;

  // $realtime inside a product is taken in whole ns by Verilator, so it is read into a real first
  function automatic longint time_ps();
    real now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint clk_period_ps();
    return longint'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint pclk_period_ps();
    return longint'($rtoi(PCLK_NS * 1000.0 + 0.5));
  endfunction

  // Edges of a write that starts its setup phase at the fourth falling pclk edge after a start
  // on the common period, in ps from that start. After a release just before the setup phase,
  // the register file takes the write two cycles later. C (taken) is the second rising clk edge
  // after the request rises.
  function automatic cut_edges_t cut_edges(bit early);
    cut_edges_t e;
    longint clk_ps, pclk_ps, rise;
    clk_ps = clk_period_ps();
    pclk_ps = pclk_period_ps();
    e.setup = longint'($rtoi(PCLK_PHASE_NS * 1000.0 + 0.5)) + 3 * pclk_ps;
    e.take = e.setup + pclk_ps / 2 + (early ? 2 * pclk_ps : 0);
    e.done = e.take + pclk_ps;
    e.request = e.done + pclk_ps;
    rise = clk_ps / 2 + ((e.request - clk_ps / 2) / clk_ps + 1) * clk_ps;
    e.taken = rise + clk_ps;
    return e;
  endfunction

  function automatic cut_timing_t cut_timing(longint fall, bit early);
    cut_edges_t e;
    longint pclk_ps;
    e = cut_edges(early);
    pclk_ps = pclk_period_ps();
    if (fall < e.setup) return CUT_BEFORE_SETUP;
    if (early && fall > e.setup + pclk_ps / 2 && fall < e.take)
      return fall < e.take - pclk_ps ? CUT_FIRST_WAIT : CUT_SECOND_WAIT;
    if (fall < e.take) return CUT_SETUP;
    if (fall < e.done) return CUT_ACCESS;
    if (fall < e.request) return CUT_AFTER;
    if (fall < e.taken - clk_period_ps()) return CUT_CROSSING;
    if (fall < e.taken) return CUT_LAST_CYCLE;
    return CUT_TAKEN;
  endfunction

  function automatic void apb_reset_fall(bit hold);
    presetn = 0;
    presetn_at = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 0;
      reg_enable[lane] = 0;
      reg_adapt[lane] = ADAPT_RESET;
      reg_snap[lane] = 0;
    end
    // a master that the same reset clears leaves the bus idle
    if (!hold) begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
    end
  endfunction

  function automatic void apb_reset_release();
    presetn = 1;
    presetn_at = -1;
    for (int lane = 0; lane < LANES; lane++) push_stage(lane);
  endfunction

  // A CLEAR of one lane, or a BIST start, written at the same phase of clk and pclk in every
  // trial, with presetn falling 1 ns after the step-th falling clk edge of the trial. With hold
  // set the master keeps its transfer up through the reset. With early set, a first presetn
  // pulse ends just before the setup phase, so that the write meets the wait states of the
  // release.
  task automatic cut_trial(bit bist, int lane, int step, bit hold, bit early);
    cut_edges_t e;
    cut_timing_t timing;
    longint clk_ps, pclk_ps, start_ps, fall_ps, start_cycle, released;
    bit carried, served, err;
    int waits, addr;
    logic [31:0] status, data, expected;
    string what, outcome;

    clk_ps = clk_period_ps();
    pclk_ps = pclk_period_ps();
    e = cut_edges(early);
    fall_ps = step * clk_ps + 1000;
    timing = cut_timing(fall_ps, early);
    carried = fall_ps > e.taken || (hold && fall_ps < e.done);
    addr = bist ? ADDR_CTRL : lane_addr(lane, CLEAR_OFFSET);
    what = $sformatf("CLEAR of lane %0d", lane);
    if (bist) what = "BIST start";
    if ((e.request - clk_ps / 2) % clk_ps == 0) fail("bench: the request rises on a clk edge");
    // the master below takes pready 1 ns after the falling edge that starts the access phase
    if (hold && fall_ps > e.setup + pclk_ps + 1000 && fall_ps < e.done)
      fail("bench: a held transfer is cut after its master has seen pready");

    // a register value that the reset must undo
    set_adapt(lane, 6, 3, 5, 1);
    wait_config();
    start_ps = (time_ps() / common_period_ps() + 1) * common_period_ps();
    #((start_ps - time_ps()) / 1000.0);
    start_cycle = cycle;
    if (carried && !hold)
      for (int other = 0; other < LANES; other++)
        if (bist) expect_sweep(other, MARCH_CYCLES + SWEEP_CYCLES, 20000);
        else if (other == lane) expect_sweep(other, SWEEP_CYCLES, 4000);

    served = 0;
    err = 0;
    waits = 0;
    fork
      begin
        if (early) begin
          apb_reset_fall(0);
          repeat (3) @(negedge pclk);
          @(posedge pclk);
          #2;
          apb_reset_release();
          @(negedge pclk);
        end else begin
          repeat (4) @(negedge pclk);
        end
        if (time_ps() != start_ps + e.setup)
          fail($sformatf("bench: setup phase at %0d ps, planned at %0d ps", time_ps() - start_ps, e.setup));
        if (presetn || hold) begin
          apb_psel = 1;
          apb_penable = 0;
          apb_pwrite = 1;
          apb_paddr = 12'(addr);
          apb_pwdata = 1;
          @(negedge pclk);
          if (apb_psel) begin
            apb_penable = 1;
            #1;
            while (apb_psel && apb_pready !== 1'b1 && waits <= APB_TIMEOUT) begin
              @(negedge pclk);
              #1;
              waits++;
            end
            served = apb_psel && apb_pready === 1'b1;
            err = apb_pslverr;
            @(posedge pclk);
            #1;
            apb_psel = 0;
            apb_penable = 0;
            apb_pwrite = 0;
          end
        end
      end
      begin
        #((start_ps + fall_ps - time_ps()) / 1000.0);
        apb_reset_fall(hold);
        repeat (3) @(posedge pclk);
        #4.1;
        apb_reset_release();
        released = pclk_cycle;
      end
    join

    outcome = carried ? "carried out" : "dropped";
    if (hold) outcome = {outcome, ", transfer held through the reset"};
    note($sformatf("presetn %s, %0d ps after the setup phase starts: %s %s", CUT_NAMES[timing], fall_ps - e.setup,
                   what, outcome));
    if ((hold || fall_ps > e.done) && (!served || err))
      fail($sformatf("%s: transfer not served (pready %0b, pslverr %0b, %0d wait states)", what, served, err, waits));
    if (!hold && !early && fall_ps > e.done && waits != 0)
      fail($sformatf("%s: %0d wait states before presetn fell", what, waits));

    fork
      begin
        // STATUS and BIST_FAIL follow the core side again from the fourth pclk edge after the release
        wait (pclk_cycle >= released + 4);
        expected = 32'h80;
        if (carried && bist) begin
          expected[4:0] = 5'h1F;
        end else begin
          if (carried) expected[lane] = 1;
          expected[5] = bist_done_held;
        end
        read_reg(ADDR_STATUS, status);
        if (status !== expected)
          fail($sformatf("%s, presetn %s: STATUS 0x%08x after the release, expected 0x%08x", what, CUT_NAMES[timing],
                         status, expected));
        expected = bist_done_held && !(carried && bist) ? bist_fail_held : '0;
        read_reg(ADDR_BIST_FAIL, data);
        if (data !== expected)
          fail($sformatf("%s, presetn %s: BIST_FAIL 0x%08x after the release, expected 0x%08x", what,
                         CUT_NAMES[timing], data, expected));
      end
      begin
        // A held transfer is served after the release, so the word sent again carries the CLEAR.
        // in_ready then opens for a few cycles before the lane stops for the sweep.
        if (hold && carried) begin
          do @(negedge clk); while (in_ready[lane] !== 1'b1);
          @(negedge clk);
          if (in_ready[lane] !== 1'b1)
            fail($sformatf("lane %0d: in_ready open for one cycle only before the sweep", lane));
          expect_sweep(lane, SWEEP_CYCLES, 4000);
        end
      end
    join

    // the spans of the rise that wait_open saw are recorded on the same edge
    wait_open('1);
    wait_cycles(1);
    if (carried && bist) begin
      bist_done_held = 1;
      bist_fail_held = CUT_FAIL_BITS;
    end
    for (int other = 0; other < LANES; other++) begin
      bit swept = carried && (bist || other == lane);
      int once = bist ? MARCH_CYCLES + SWEEP_CYCLES : SWEEP_CYCLES;
      if (low_since[other] < start_cycle)
        fail($sformatf("lane %0d: in_ready did not fall for presetn %s", other, CUT_NAMES[timing]));
      else if (!swept && low_cycles[other] >= SWEEP_CYCLES)
        fail($sformatf("lane %0d: in_ready low for %0d cycles after a %s dropped by presetn %s", other,
                       low_cycles[other], what, CUT_NAMES[timing]));
      else if (swept && low_cycles[other] >= 2 * once)
        fail($sformatf("lane %0d: in_ready low for %0d cycles after a %s with presetn %s, time for a second one",
                       other, low_cycles[other], what, CUT_NAMES[timing]));
    end
    check_lane_registers();
    expect_reg(ADDR_STATUS, bist_done_held ? 32'h20 : 32'h0);
    expect_reg(ADDR_BIST_FAIL, bist_done_held ? bist_fail_held : 32'h0);
  endtask

  // The CLEAR steps cover every clk cycle from before the setup phase to the end of the
  // handshake, the BIST starts every cycle up to three past C and the last step. Then the two
  // wait states of a release, and a master that holds its transfer through the reset.
  task automatic command_meets_apb_reset();
    cut_edges_t e;
    longint clk_ps, pclk_ps;
    int first, last;
    bit [8:0] seen, wanted;

    clk_ps = clk_period_ps();
    pclk_ps = pclk_period_ps();
    e = cut_edges(0);
    first = int'((e.setup - 2000) / clk_ps);
    last = int'((e.request + 8 * pclk_ps) / clk_ps);
    pause('1);

    seen = '0;
    for (int step = first; step <= last; step++) begin
      seen[cut_timing(step * clk_ps + 1000, 0)] = 1;
      cut_trial(0, step % LANES, step, 0, 0);
    end
    wanted = '0;
    foreach (wanted[i])
      if (i != CUT_FIRST_WAIT && i != CUT_SECOND_WAIT) wanted[i] = 1;
    if (seen != wanted) fail($sformatf("bench: presetn steps met the timings %09b only", seen));

    if (fault_models != 12'hFFF) begin
      fail($sformatf("macro models with fault injection found at %03x of the twelve macros", fault_models));
      return;
    end
    // port B of lane 1's power macro reads bit 9 as 1
    fault_port = FAULT_PORT_B;
    fault_address = 0;
    fault_bit = 9;
    fault_value = 1;
    fault_place = 3 * 1 + 2;
    for (int step = first; step <= last; step++)
      if (step * clk_ps + 1000 < e.taken + 3 * clk_ps || step == last) cut_trial(1, step % LANES, step, 0, 0);
    fault_place = -1;

    for (int wait_state = CUT_FIRST_WAIT; wait_state <= CUT_SECOND_WAIT; wait_state++) begin
      int step = first;
      while (cut_timing(step * clk_ps + 1000, 1) != cut_timing_t'(wait_state) && step < last) step++;
      if (cut_timing(step * clk_ps + 1000, 1) != cut_timing_t'(wait_state))
        fail($sformatf("bench: no presetn step %s", CUT_NAMES[wait_state]));
      else
        cut_trial(0, 1, step, 0, 1);
    end
    for (int held = CUT_SETUP; held <= CUT_ACCESS; held++) begin
      int step = first;
      while (cut_timing(step * clk_ps + 1000, 0) != cut_timing_t'(held) && step < last) step++;
      if (cut_timing(step * clk_ps + 1000, 0) != cut_timing_t'(held))
        fail($sformatf("bench: no presetn step %s", CUT_NAMES[held]));
      else
        cut_trial(0, 2, step, 1, 0);
    end
  endtask

  task automatic start_of_run();
    for (int lane = 0; lane < LANES; lane++) begin
      sweeps_expected[lane] = 1;
      sweep_deadline[lane] = 100000;
      fall_deadline[lane] = 100000;
      fell[lane] = 1;
      low[lane] = 1;
      low_since[lane] = 0;
    end
    reset_scoreboard();
    wait_cycles(4);
    judging = 1;
    #(3 * PCLK_NS + 0.77);
    presetn = 1;
    wait_cycles(6);
    #1.9;
    rst_n = 1;
    core_reset_at = cycle;
    for (int lane = 0; lane < LANES; lane++) sweep_deadline[lane] = cycle + 3000;
    wait_open('1);
    note($sformatf("lanes open %0d cycles after the core reset", opened_at[0] - core_reset_at));
    check_opened_together("the first core reset");
  endtask

  task automatic finish_run();
    pause('1);
    wait_cycles(16);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      if (candidates[lane][0].pending.size() > 0)
        fail($sformatf("lane %0d: %0d expected egress samples never appeared", lane,
                       candidates[lane][0].pending.size()));
      if (sweeps_expected[lane] > 0) fail($sformatf("lane %0d: expected sweep never seen", lane));
    end
    if (slowest_config > 0)
      note($sformatf("configuration changes seen at the lanes at most %0d cycles after the write (bound %0d)",
                     slowest_config, window_cycles));
    for (int lane = 0; lane < LANES; lane++)
      note($sformatf("lane %0d: %0d samples taken, %0d egress samples checked, %0d hazards, %0d saturations",
                     lane, transfers[lane], egress_seen[lane], model_of(lane).hazards, model_of(lane).saturations));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic enable_all(bit [15:0] value);
    for (int lane = 0; lane < LANES; lane++) set_enable(lane, value);
  endtask

  // every channel of every lane at operating backoff, with the throughput figure
  task automatic test_full();
    real msps;
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -20.0, 0);
      set_adapt(lane, 7, 10, 4, 0);
      set_snap(lane, 1 + lane, 3 * lane);
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 1 + lane);
    end
    wait_cycles(300);
    measured = 0;
    measure_start = $realtime;
    measuring = 1;
    wait_cycles(4000);
    measuring = 0;
    msps = measured / (($realtime - measure_start) / 1000.0);
    $display("FIGURE throughput_msps %0.1f", msps);
    if (msps < 0.999 * LANES * 1000.0 / period_ns)
      fail($sformatf("throughput %0.1f MS/s per polarization, below one sample per cycle and lane", msps));

    // every word of every lane read while all channels stream
    for (int lane = 0; lane < LANES; lane++) record_telemetry(lane, cycle);
    history_on = 1;
    for (int sel = 0; sel < 6; sel++)
      for (int lane = 0; lane < LANES; lane++) read_telemetry_live(lane, sel);
    history_on = 0;
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
  endtask

  // four channels enabled per lane and all sixteen offered
  task automatic test_quarter();
    bit [15:0] sets[LANES] = '{16'h1111, 16'h0C0C, 16'h8421, 16'hF000};
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -20.0);
      set_adapt(lane, 5, 9, 3, 0);
      set_enable(lane, sets[lane]);
    end
    wait_config();
    bubble_percent[2] = 15;
    bubble_percent[3] = 30;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 7);
    end
    wait_cycles(1500);
    set_enable(1, 16'h00F0);
    set_enable(3, 16'h000F);
    wait_cycles(1500);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
  endtask

  // nothing enabled while traffic is offered
  task automatic test_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -20.0);
      ready_expected[lane] = 1;
      stream(lane, lane);
    end
    bubble_percent[1] = 50;
    stream_dwell_advance[3] = 1;
    wait_cycles(2000);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
    wait_cycles(200);
  endtask

  // The output cross-correlation is first measured with the weights frozen. The step is
  // reduced twice once the weights have been acquired, and the XPD comes from snapshot weights.
  task automatic test_converge();
    real first_rho2, last_rho2, fall_db;
    real leaked, residual, improve_db;
    int snap_chans[3];
    snap_chans = '{5, 12, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -20.0);
      set_adapt(lane, 4, 0, 4, 1);
      set_snap(lane, 5, snap_chans[0]);
    end
    enable_all(16'hFFFF);
    wait_config();
    clear_stats();
    stats_on = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 5);
    end
    wait_cycles(64 * 16);
    stats_on = 0;
    first_rho2 = mean_rho2();

    pause('1);
    for (int lane = 0; lane < LANES; lane++) set_adapt(lane, 4, 0, 4, 0);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 5);
    wait_cycles(136 * 16);

    pause('1);
    for (int lane = 0; lane < LANES; lane++) set_adapt(lane, 6, 0, 4, 0);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 5);
    wait_cycles(144 * 16);

    pause('1);
    for (int lane = 0; lane < LANES; lane++) set_adapt(lane, 8, 0, 4, 0);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 5);
    wait_cycles(200 * 16);
    clear_stats();
    stats_on = 1;
    wait_cycles(256 * 16);
    stats_on = 0;
    last_rho2 = mean_rho2();
    pause('1);

    leaked = 0.0;
    residual = 0.0;
    foreach (snap_chans[pass]) begin
      if (pass > 0) begin
        for (int lane = 0; lane < LANES; lane++) set_snap(lane, 5, snap_chans[pass]);
        wait_config();
        for (int lane = 0; lane < LANES; lane++) stream(lane, 5);
        wait_cycles(20);
        pause('1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int ch = snap_chans[pass];
        weights_t weights;
        real ar, ai, br, bi;
        for (int sel = (pass == 0) ? 0 : 3; sel < 6; sel++) check_telemetry(lane, sel);
        weights = snap_weights(lane);
        foreach (weights[i])
          if (weights[i] >= WEIGHT_MAX || weights[i] <= -WEIGHT_MAX)
            fail($sformatf("lane %0d chan %0d: weight component %0d pinned at saturation", lane, ch, weights[i]));
        if (model_of(lane).saturations != 0)
          fail($sformatf("lane %0d: %0d saturated updates while converging", lane, model_of(lane).saturations));
        ar = weights[0] / 2.0 ** (WEIGHT_BITS - 1);
        ai = weights[1] / 2.0 ** (WEIGHT_BITS - 1);
        br = weights[2] / 2.0 ** (WEIGHT_BITS - 1);
        bi = weights[3] / 2.0 ** (WEIGHT_BITS - 1);
        // residual coupling L + a into y_h and K + b into y_v
        leaked += leak_re[lane][ch] ** 2 + leak_im[lane][ch] ** 2 + back_re[lane][ch] ** 2 + back_im[lane][ch] ** 2;
        residual += (leak_re[lane][ch] + ar) ** 2 + (leak_im[lane][ch] + ai) ** 2;
        residual += (back_re[lane][ch] + br) ** 2 + (back_im[lane][ch] + bi) ** 2;
      end
    end

    fall_db = 10.0 * $log10(first_rho2 / last_rho2);
    improve_db = 10.0 * $log10(leaked / residual);
    note($sformatf("output cross-correlation |rho|^2 %0.4f -> %0.4f (%0.1f dB), XPD improved by %0.1f dB",
                   first_rho2, last_rho2, fall_db, improve_db));
    if (fall_db < 6.0) fail($sformatf("output cross-correlation fell by only %0.1f dB", fall_db));
    if (improve_db < 6.0) fail($sformatf("XPD improved by only %0.1f dB", improve_db));
  endtask

  // a +20 dB step, silence and the return of the signal, with no saturated update
  task automatic test_powerstep();
    int steps[LANES] = '{3, 2, 4, 8};
    logic [31:0] saturated[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -20.0);
      set_adapt(lane, steps[lane], (lane == 2) ? 11 : 0, 4, 0);
      set_snap(lane, 2, 4 + lane);
      level[lane] = 12.8;
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 2);
    end
    wait_cycles(100 * 16);
    for (int lane = 0; lane < LANES; lane++) level[lane] = 128.0;
    wait_cycles(100 * 16);
    for (int lane = 0; lane < LANES; lane++) level[lane] = 0.0;
    wait_cycles(100 * 16);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) begin
      check_telemetry(lane, 2);
      saturated[lane] = model_of(lane).saturations;
      level[lane] = 128.0;
      stream(lane, 2);
    end
    wait_cycles(100 * 16);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) begin
      weights_t weights;
      real pr;
      check_lane_telemetry(lane);
      if (model_of(lane).saturations != saturated[lane])
        fail($sformatf("lane %0d: %0d weights saturated on the return from silence", lane,
                       model_of(lane).saturations - saturated[lane]));
      if (model_of(lane).saturations != 0)
        fail($sformatf("lane %0d: %0d saturated updates over the power step", lane, model_of(lane).saturations));
      weights = snap_weights(lane);
      foreach (weights[i])
        if (weights[i] >= WEIGHT_MAX || weights[i] <= -WEIGHT_MAX)
          fail($sformatf("lane %0d: weight component %0d pinned at saturation", lane, weights[i]));
      // P r of the snapshot word, near one once the power has settled
      pr = field(model_of(lane).snap[2], 0, 18, 0) * field(model_of(lane).snap[2], 23, 9, 1)
           / 2.0 ** (8 + field(model_of(lane).snap[2], 18, 5, 0));
      if (pr < 0.5 || pr > 1.5) fail($sformatf("lane %0d: reciprocal off after the return, P r = %0.2f", lane, pr));
    end
  endtask

  // all channels off and on again in mid-traffic, then every telemetry word
  task automatic test_disable();
    int order[$];
    int leaks[LANES] = '{0, 6, 9, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -3.0 - lane);
      set_adapt(lane, lane % 2, leaks[lane], 2 + lane, 0);
      set_snap(lane, 9, 2 * lane + 1);
      repeat_percent[lane] = 3 + 4 * lane;
      bubble_percent[lane] = 5 * lane;
      level[lane] = 150.0;
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 9);
    end
    wait_cycles(1200);
    enable_all(16'h0000);
    wait_cycles(600);
    enable_all(16'hFFFF);
    wait_cycles(1200);
    enable_all(16'h0000);
    wait_config();
    wait_cycles(16);

    // lanes and words interleaved so that a stale word never equals the next one expected
    for (int pass = 0; pass < 2; pass++)
      for (int sel = 0; sel < 6; sel++)
        for (int lane = 0; lane < LANES; lane++)
          order.push_back(lane * 8 + (pass == 0 ? (sel + lane) % 6 : 5 - (sel + 2 * lane) % 6));
    for (int i = 1; i < order.size(); i++)
      if (model_of(order[i] / 8).telemetry(order[i] % 8) == model_of(order[i - 1] / 8).telemetry(order[i - 1] % 8))
        fail($sformatf("bench: telemetry words %0d and %0d match, the stale-word check is blind there",
                       order[i - 1], order[i]));
    foreach (order[i]) check_telemetry(order[i] / 8, order[i] % 8);
  endtask

  // sweeps in mid-traffic, with traffic over every address after each
  task automatic test_clear();
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -10.0);
      set_adapt(lane, 2, 8, 3, 0);
      set_snap(lane, 4, 4);
      stream_dwell_advance[lane] = 1;
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 0);
    end
    wait_cycles(1100);

    // two lanes in one transfer
    clear_lane(1);
    clear_lane(2);
    read_reg(ADDR_STATUS, status);
    if (status[2:1] != 2'b11) fail($sformatf("STATUS 0x%08x: lanes 1 and 2 not busy after CLEAR", status));
    wait_open(4'b0110);
    wait_cycles(3 * 256);

    // counters and snapshot after a sweep without traffic
    pause(4'b0001);
    clear_lane(0);
    wait_open(4'b0001);
    wait_cycles(4);
    check_lane_telemetry(0);
    stream(0, 0);

    // a second CLEAR during the sweep
    for (int lane = 0; lane < LANES; lane++) clear_lane(lane);
    wait_cycles(window_cycles + 60);
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_ready[lane]) fail($sformatf("lane %0d: no sweep under way after CLEAR", lane));
      clear_lane(lane);
    end
    wait_open('1);
    wait_cycles(3 * 256);
    wait_cycles(8);
    read_reg(ADDR_STATUS, status);
    if (status[3:0] != 0) fail($sformatf("STATUS 0x%08x: lanes still busy after their sweeps", status));
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
  endtask

  // core reset alone, then APB reset alone, both in mid-traffic
  task automatic test_resets();
    logic [31:0] status, data;
    bit err;
    int waits;
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -12.0);
      set_adapt(lane, 3 + lane, 9, 2, lane == 2);
      set_snap(lane, 6, lane);
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 6);
    end
    wait_cycles(700);

    // lanes 1 and 3 keep an odd count of CLEARs through both resets
    clear_lane(1);
    clear_lane(3);
    wait_open(4'b1010);
    wait_cycles(300);

    // rst_n alone, with a transfer in flight
    set_enable(0, 16'hFFFF);
    @(posedge pclk);
    @(posedge clk);
    #1.3;
    for (int lane = 0; lane < LANES; lane++) begin
      sweeps_expected[lane] = 1;
      sweep_min_low[lane] = SWEEP_CYCLES;
      sweep_deadline[lane] = cycle + 100000;
      fell[lane] = 1;
      ready_expected[lane] = 0;
    end
    rst_n = 0;
    note("core reset asserted");
    #1;
    for (int lane = 0; lane < LANES; lane++)
      if (out_valid[lane]) fail($sformatf("lane %0d: egress valid still high after the core reset", lane));
    // The APB side learns of the core reset through a synchronizer, as STATUS does.
    repeat (4) @(posedge pclk);
    apb_access(0, lane_addr(1, TEL_OFFSET), 0, data, err, waits);
    if (!err || data != 0 || waits != 0)
      fail($sformatf("telemetry read in core reset: pslverr %0d data 0x%08x after %0d waits", err, data, waits));
    // dropped, so only the sweep after the reset follows
    write_reg(lane_addr(2, CLEAR_OFFSET), 1);
    wait_cycles(30);
    read_reg(ADDR_STATUS, status);
    if (!status[6]) fail($sformatf("STATUS 0x%08x: core reset not shown", status));
    @(negedge clk);
    #2.2;
    rst_n = 1;
    core_reset_at = cycle;
    note("core reset released");
    for (int lane = 0; lane < LANES; lane++) sweep_deadline[lane] = cycle + 3000;
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (in_ready[lane] || !in_valid[lane])
        fail($sformatf("lane %0d: first cycle after the core reset: ready %0b valid offered %0b",
                       lane, in_ready[lane], in_valid[lane]));
    wait_open('1);
    check_opened_together("the core reset in mid-traffic");
    wait_cycles(10);
    read_reg(ADDR_STATUS, status);
    if (status[6]) fail($sformatf("STATUS 0x%08x: core reset still shown after reopening", status));
    wait_cycles(600);

    // presetn alone
    #3.7;
    presetn = 0;
    presetn_at = cycle;
    for (int lane = 0; lane < LANES; lane++) ready_expected[lane] = 0;
    note("APB reset asserted");
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_enable[lane] = 0;
      reg_adapt[lane] = ADAPT_RESET;
      reg_snap[lane] = 0;
    end
    @(posedge pclk);
    #4.1;
    presetn = 1;
    presetn_at = -1;
    note("APB reset released");
    for (int lane = 0; lane < LANES; lane++) push_stage(lane);
    // an access in the first cycle after release
    reg_enable[2] = 16'h5A5A;
    push_stage(2);
    apb_access(1, lane_addr(2, ENABLE_OFFSET), 32'h5A5A, data, err, waits);
    if (err || waits > 2)
      fail($sformatf("write right after the APB reset: pslverr %0d, %0d wait cycles", err, waits));
    expect_reg(lane_addr(2, ENABLE_OFFSET), 32'h5A5A);
    expect_reg(lane_addr(0, ADAPT_OFFSET), ADAPT_RESET);
    expect_reg(ADDR_ID, ID_VALUE);
    wait_config();
    wait_open('1);
    for (int lane = 0; lane < LANES; lane++) ready_expected[lane] = 1;
    wait_cycles(600);

    clear_meets_reset();
    command_meets_apb_reset();
    set_enable(2, 16'h5A5A);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 6);
    wait_cycles(200);

    // the lanes follow the register file again
    set_adapt(0, 2, 7, 3, 0);
    set_enable(0, 16'hFFFF);
    set_enable(1, 16'h8001);
    set_adapt(3, 6, 0, 5, 1);
    set_enable(3, 16'h7FFE);
    wait_config();
    wait_cycles(900);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
  endtask

  // patterns around the nine-cycle state loop
  task automatic queue_pattern(int lane, int dwell, int hits[$], int length);
    int filler = 1;
    for (int t = 0; t < length; t++) begin
      queued_t q;
      bit hit = 0;
      foreach (hits[i])
        if (hits[i] == t) hit = 1;
      q.gap = 1;
      q.check = 0;
      q.line = 0;
      q.y = '{0, 0, 0, 0};
      q.block = 0;
      if (hit) begin
        q.s = make_sample(lane, 0, dwell);
      end else begin
        q.s = make_sample(lane, filler, dwell);
        filler = (filler == 15) ? 1 : filler + 1;
      end
      queue[lane].push_back(q);
    end
  endtask

  // a vector file holds blocks, each a configuration line (step leak avg freeze) and its samples
  task automatic load_vectors(string path, output vector_config_t configs[$], output queued_t vectors[$]);
    int fd, count, line_no;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("vector file %s cannot be opened", path));
      return;
    end
    line_no = 0;
    while ($fgets(line, fd) != 0) begin
      int v[11];
      line_no++;
      while (line.len() > 0 && (line[0] == " " || line[0] == "\t")) line = line.substr(1, line.len() - 1);
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r") continue;
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d",
                      v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10]);
      if (count != 11 && $sscanf(line, "%d %d %d %d", v[0], v[1], v[2], v[3]) == 4) begin
        vector_config_t c;
        c.step = v[0];
        c.leak = v[1];
        c.avg = v[2];
        c.freeze = v[3];
        configs.push_back(c);
        continue;
      end
      if (count != 11 || configs.size() == 0) begin
        fail($sformatf("%s line %0d: %0d fields, expected 11 after a configuration line", path, line_no, count));
        continue;
      end
      begin
        queued_t q;
        q.gap = v[0];
        q.s.h_re = v[1];
        q.s.h_im = v[2];
        q.s.v_re = v[3];
        q.s.v_im = v[4];
        q.s.chan = v[5];
        q.s.dwell = v[6];
        q.y = '{v[7], v[8], v[9], v[10]};
        q.check = 1;
        q.line = line_no;
        q.block = configs.size() - 1;
        vectors.push_back(q);
      end
    end
    $fclose(fd);
    if (vectors.size() == 0) fail($sformatf("vector file %s holds no samples", path));
  endtask

  // Each file starts from a cleared state on all four lanes. Between its blocks every
  // write-back lands before the configuration changes, and the next block starts at once.
  task automatic play_vectors(string path);
    vector_config_t configs[$];
    queued_t vectors[$];
    int checked_before;
    load_vectors(path, configs, vectors);
    if (vectors.size() == 0) return;
    checked_before = file_lines_checked;
    foreach (configs[b]) begin
      vector_config_t c = configs[b];
      int count = 0;
      note($sformatf("%s block %0d: step %0d leak %0d avg %0d freeze %0d", path, b, c.step, c.leak, c.avg, c.freeze));
      if (b > 0) pause('1);
      for (int lane = 0; lane < LANES; lane++) set_adapt(lane, c.step, c.leak, c.avg, c.freeze != 0);
      wait_config();
      if (b == 0) begin
        for (int lane = 0; lane < LANES; lane++) clear_lane(lane);
        wait_open('1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (vectors[i])
          if (vectors[i].block == b) begin
            queue[lane].push_back(vectors[i]);
            if (lane == 0) count++;
          end
        queue_strict[lane] = 1;
        queue_head_ready[lane] = 0;
        last_transfer[lane] = -1;
        source[lane] = SRC_QUEUE;
      end
      if (count == 0) fail($sformatf("%s block %0d holds no samples", path, b));
      while (queue[0].size() > 0 || queue[LANES - 1].size() > 0) wait_cycles(16);
    end
    wait_cycles(16);
    if (file_lines_checked - checked_before != LANES * vectors.size())
      fail($sformatf("%s: %0d of %0d samples checked", path, file_lines_checked - checked_before,
                     LANES * vectors.size()));
    else
      note($sformatf("%s: all %0d samples match on each lane", path, vectors.size()));
  endtask

  task automatic test_hazard();
    int steps[LANES] = '{1, 1, 2, 0};
    int leaks[LANES] = '{7, 7, 0, 5};
    int avgs[LANES] = '{3, 3, 0, 1};
    int patterns[7][$];
    patterns[0] = '{0, 1};
    patterns[1] = '{0, 8, 16};
    patterns[2] = '{0, 9, 18, 27};
    patterns[3] = '{0, 10, 20};
    patterns[4] = '{0, 16, 32};
    patterns[5] = '{0, 1, 2, 9, 10, 19, 27, 28, 37};
    patterns[6] = '{0, 9, 10, 18, 19, 28};

    // scripted distances, lanes 1 and 3 frozen
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -6.0);
      set_adapt(lane, steps[lane], leaks[lane], avgs[lane], lane % 2 == 1);
      set_snap(lane, 3, 0);
      level[lane] = 140.0;
      extreme_percent[lane] = 4;
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      foreach (patterns[p]) queue_pattern(lane, p % 6, patterns[p], 60);
      queue_strict[lane] = 1;
      queue_head_ready[lane] = 0;
      source[lane] = SRC_QUEUE;
    end
    wait_cycles(7 * 60 + 20);

    // random traffic over four channels
    for (int lane = 0; lane < LANES; lane++) begin
      stream_random[lane] = 1;
      stream_span[lane] = 4;
      bubble_percent[lane] = 40;
      stream(lane, 11);
    end
    wait_cycles(400);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_telemetry(lane);
      if (model_of(lane).hazards == 0) fail($sformatf("bench: lane %0d saw no hazard", lane));
    end

    // reference vectors from the Python model on all four lanes
    foreach (VECTOR_FILES[f]) play_vectors(VECTOR_FILES[f]);
  endtask

  // register map, reset values, refused accesses and writes while a transfer is pending
  task automatic test_apb();
    logic [31:0] data, status;
    int bad[$];
    for (int lane = 0; lane < LANES; lane++) ready_expected[lane] = 1;

    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CTRL, 0);
    expect_reg(ADDR_STATUS, 0);
    expect_reg(ADDR_BIST_FAIL, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, ENABLE_OFFSET), 0);
      expect_reg(lane_addr(lane, ADAPT_OFFSET), ADAPT_RESET);
      expect_reg(lane_addr(lane, CLEAR_OFFSET), 0);
      expect_reg(lane_addr(lane, SNAP_OFFSET), 0);
      check_lane_telemetry(lane);
    end

    // read-write registers keep their fields only, and a write reaches no other register
    for (int round = 0; round < 2; round++)
      for (int lane = 0; lane < LANES; lane++)
        for (int offset = 0; offset < 'h10; offset += 4) begin
          logic [31:0] value = $urandom();
          if (offset == CLEAR_OFFSET) continue;
          case (offset)
            ENABLE_OFFSET: reg_enable[lane] = value[15:0];
            ADAPT_OFFSET: reg_adapt[lane] = value & 32'h00010FFF;
            default: reg_snap[lane] = value[7:0];
          endcase
          push_stage(lane);
          write_reg(lane_addr(lane, offset), value);
          check_lane_registers();
        end
    wait_config();

    // read-only registers refuse writes and keep their value
    refused_access(1, ADDR_ID, 32'h0);
    refused_access(1, ADDR_STATUS, 32'hFFFFFFFF);
    refused_access(1, ADDR_BIST_FAIL, 32'hFFFFFFFF);
    for (int lane = 0; lane < LANES; lane++)
      for (int sel = 0; sel < 6; sel++) refused_access(1, lane_addr(lane, TEL_OFFSET + 4 * sel), 32'hFFFFFFFF);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_BIST_FAIL, 0);

    // unlisted and unaligned addresses; 0x28 and 0x2C of each lane would select telemetry words 6 and 7
    bad = '{'h010, 'h014, 'h040, 'h080, 'h0FC, 'h128, 'h12C, 'h13C, 'h168, 'h16C, 'h1A8, 'h1AC,
            'h1E8, 'h1EC, 'h200, 'h204, 'h20C, 'h300, 'h7FC, 'h800, 'hFFC, 'h001, 'h002, 'h003,
            'h005, 'h009, 'h101, 'h102, 'h103, 'h105, 'h106, 'h109, 'h10E, 'h14A, 'h1C1, 'h113};
    foreach (bad[i]) begin
      refused_access(0, bad[i], 0);
      refused_access(1, bad[i], 32'hFFFFFFFF);
    end
    check_lane_registers();
    expect_reg(ADDR_ID, ID_VALUE);

    // traffic, then writes that meet a pending transfer
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -15.0);
      set_adapt(lane, 5, 0, 4, 0);
      set_enable(lane, 16'hFFFF);
    end
    wait_config();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 12);
    wait_cycles(300);
    set_enable(0, 16'h00FF);
    set_enable(0, 16'h0F0F);
    set_enable(1, 16'h3333);
    read_reg(ADDR_STATUS, status);
    if (!status[7]) fail($sformatf("STATUS 0x%08x: no transfer pending right after three writes", status));
    expect_reg(lane_addr(0, ENABLE_OFFSET), 32'h0F0F);
    expect_reg(lane_addr(1, ENABLE_OFFSET), 32'h3333);
    wait_cycles(window_cycles + 10);
    read_reg(ADDR_STATUS, status);
    if (status[7]) fail($sformatf("STATUS 0x%08x: transfer still pending", status));
    if (status[6:0] != 0) fail($sformatf("STATUS 0x%08x: unexpected bits", status));
    wait_cycles(400);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
    expect_reg(ADDR_CTRL, 0);
    for (int lane = 0; lane < LANES; lane++) expect_reg(lane_addr(lane, CLEAR_OFFSET), 0);
  endtask

  // BIST start, STATUS until done, fail bits
  task automatic run_bist(logic [31:0] expected_fail);
    logic [31:0] status;
    bit running_seen;
    int polls;
    for (int lane = 0; lane < LANES; lane++) expect_sweep(lane, MARCH_CYCLES + SWEEP_CYCLES, 20000);
    write_reg(ADDR_CTRL, 1);
    running_seen = 0;
    polls = 0;
    do begin
      wait_cycles(100);
      read_reg(ADDR_STATUS, status);
      polls++;
      if (status[4]) begin
        if (!running_seen) begin
          if (status[3:0] != 4'hF) fail($sformatf("STATUS 0x%08x: lanes not busy during BIST", status));
          if (status[5]) fail($sformatf("STATUS 0x%08x: BIST done while running", status));
          // a second start while BIST runs is ignored
          write_reg(ADDR_CTRL, 1);
        end
        running_seen = 1;
      end
    end while (!(status[5] && !status[4]) && polls < 200);
    if (!running_seen) fail("BIST never shown as running");
    if (!status[5]) fail("BIST done never shown");
    expect_reg(ADDR_BIST_FAIL, expected_fail);
    wait_open('1);
    for (int lane = 0; lane < LANES; lane++)
      if (low_cycles[lane] < MARCH_CYCLES)
        fail($sformatf("lane %0d: stopped for %0d cycles, shorter than the March", lane, low_cycles[lane]));
  endtask

  // With test_mode high the wrapper keeps every macro from being read or written. Two samples
  // with the same data at two addresses that hold different words must then give the same
  // outputs and write data, since neither reads its own address. Once test_mode is low, both
  // addresses still hold the words from before.
  task automatic idle_macros();
    int pair[LANES][2];
    sample_t samples[LANES];
    logic [39:0] outputs[2][LANES];
    logic [31:0] words[2][LANES][3];

    for (int lane = 0; lane < LANES; lane++) begin
      lane_model m = model_of(lane);
      lane_cfg_t c = stages[lane][stages[lane].size() - 1];
      bit apart = 0;
      samples[lane] = make_sample(lane, 0, 0);
      // a pair on which a read of either address would change the outputs and the power word
      for (int step = 1; step < 256 && !apart; step += 37) begin
        sample_t first = samples[lane], second = samples[lane];
        update_t one, other;
        pair[lane][0] = (16 * (lane + 2) + 5) % 256;
        pair[lane][1] = (pair[lane][0] + step) % 256;
        first.dwell = pair[lane][0] / 16;
        first.chan = pair[lane][0] % 16;
        second.dwell = pair[lane][1] / 16;
        second.chan = pair[lane][1] % 16;
        one = lane_update(first, m.mem[pair[lane][0]], c);
        other = lane_update(second, m.mem[pair[lane][1]], c);
        apart = one.y_h_re != other.y_h_re && one.next.power != other.next.power
                && one.next.whv != other.next.whv && one.next.wvh != other.next.wvh;
      end
      if (!apart) fail($sformatf("bench: lane %0d: no address pair on which a macro read would show", lane));
    end

    set_test_mode(1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_snap(lane, pair[lane][pass] / 16, pair[lane][pass] % 16);
        samples[lane].dwell = pair[lane][pass] / 16;
        samples[lane].chan = pair[lane][pass] % 16;
      end
      wait_config();
      send_samples(samples);
      for (int lane = 0; lane < LANES; lane++) begin
        outputs[pass][lane] = last_out[lane][47:8];
        for (int sel = 3; sel < 6; sel++) read_telemetry(lane, sel, words[pass][lane][sel - 3]);
      end
    end
    set_test_mode(0);
    for (int lane = 0; lane < LANES; lane++)
      if (outputs[0][lane] != outputs[1][lane] || words[0][lane] != words[1][lane])
        fail($sformatf("lane %0d: with test_mode high, like samples at 0x%02x and 0x%02x gave %s and %s, snapshot %08x %08x %08x and %08x %08x %08x",
                       lane, pair[lane][0], pair[lane][1], show({outputs[0][lane], 8'h0}),
                       show({outputs[1][lane], 8'h0}), words[0][lane][0], words[0][lane][1], words[0][lane][2],
                       words[1][lane][0], words[1][lane][1], words[1][lane][2]));

    // the scoreboard computes these from the words stored before test_mode
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        samples[lane] = make_sample(lane, pair[lane][pass] % 16, pair[lane][pass] / 16);
      end
      send_samples(samples);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int sel = 3; sel < 6; sel++) check_telemetry(lane, sel);
  endtask

  // A BIST started at a fixed phase of clk and pclk, with STATUS and BIST_FAIL read in turn
  // until both show its end. It returns the first take edge, counted from the CTRL write's,
  // at which STATUS showed done and at which BIST_FAIL showed the new bits once cleared.
  task automatic bist_trial(longint start_ps, int polls_after, logic [31:0] old_bits, logic [31:0] new_bits,
                            output longint status_at, output longint fail_at);
    logic [31:0] status, data;
    longint now_ps, start;
    int reads;
    bit cleared;
    now_ps = longint'($rtoi($realtime * 1000.0 + 0.5));
    status_at = -1;
    fail_at = -1;
    if (start_ps <= now_ps) begin
      fail($sformatf("bench: BIST trial due at %0d ps starts at %0d ps", start_ps, now_ps));
      return;
    end
    #((start_ps - now_ps) / 1000.0);
    for (int lane = 0; lane < LANES; lane++) expect_sweep(lane, MARCH_CYCLES + SWEEP_CYCLES, 20000);
    write_reg(ADDR_CTRL, 1);
    start = last_take;
    repeat (polls_after) @(posedge pclk);
    reads = 0;
    cleared = 0;
    while ((status_at < 0 || fail_at < 0) && reads < 4000) begin
      read_reg(ADDR_STATUS, status);
      if (status_at < 0 && status[5] && !status[4]) status_at = last_take - start;
      read_reg(ADDR_BIST_FAIL, data);
      if (data !== old_bits && data !== new_bits && data !== 0)
        fail($sformatf("BIST_FAIL reads 0x%08x during a BIST that turns 0x%08x into 0x%08x", data, old_bits, new_bits));
      if (data === 0) cleared = 1;
      if (fail_at < 0 && cleared && data === new_bits) fail_at = last_take - start;
      reads += 2;
    end
    if (status_at < 0 || fail_at < 0) fail("bench: BIST trial saw no end");
    wait_open('1);
  endtask

  // BIST_FAIL is cleared when a BIST starts and loaded when BIST done rises, so it holds the
  // new bits by the pclk cycle after STATUS first shows done. Reads alternate every two pclk
  // cycles, so four trials, each shifted by one cycle, sample every phase of both registers.
  // All four run with test_mode high, where every fail bit is set.
  task automatic bist_fail_timing();
    longint common_ps, first_ps, status_at[4], fail_at[4], status_first, fail_first;
    bit [3:0] phases;
    int polls_after;
    logic [31:0] words[5];
    words = '{32'h0, 32'h00FFFFFF, 32'h00FFFFFF, 32'h00FFFFFF, 32'h00FFFFFF};
    common_ps = common_period_ps();
    pause('1);
    phases = '0;
    polls_after = 0;
    for (int trial = 0; trial < 4; trial++) begin
      set_test_mode(1);
      first_ps = (longint'($rtoi($realtime * 1000.0)) / common_ps + 1) * common_ps;
      bist_trial(first_ps, polls_after, words[trial], words[trial + 1], status_at[trial], fail_at[trial]);
      phases[status_at[trial] % 4] = 1;
      // later trials read only around the end, each one cycle later than the one before
      if (trial == 0) polls_after = int'((status_at[0] - 64) / 4 * 4);
      polls_after++;
    end
    set_test_mode(0);
    status_first = status_at[0];
    fail_first = fail_at[0];
    for (int trial = 1; trial < 4; trial++) begin
      if (status_at[trial] < status_first) status_first = status_at[trial];
      if (fail_at[trial] < fail_first) fail_first = fail_at[trial];
    end
    note($sformatf("BIST done shown %0d pclk cycles after the CTRL write, the new BIST_FAIL %0d cycles after it",
                   status_first, fail_first));
    if (phases != 4'hF) fail($sformatf("bench: BIST trials sampled phases %04b only", phases));
    if (fail_first > status_first + 1)
      fail($sformatf("BIST_FAIL took the new bits %0d pclk cycles after STATUS showed done", fail_first - status_first));
    if (fail_first < status_first)
      fail($sformatf("BIST_FAIL took the new bits %0d pclk cycles before STATUS showed done", status_first - fail_first));

    // the sweeps in test_mode wrote nothing
    for (int lane = 0; lane < LANES; lane++) clear_lane(lane);
    wait_open('1);
  endtask

  // One fault in one macro per BIST, in every lane, macro and port: a read data bit held at a
  // value shows on that port's fail bit alone, a stuck cell on both ports of its macro.
  typedef struct {
    int lane, macro, port, address, bit_index;
    bit value;
  } fault_t;

  task automatic bist_faults();
    fault_t faults[4];
    faults = '{'{0, 0, FAULT_PORT_A, 0, 3, 1}, '{1, 2, FAULT_CELL, 'h5A, 12, 0},
               '{2, 1, FAULT_PORT_B, 0, 20, 0}, '{3, 0, FAULT_CELL, 'hC3, 7, 1}};
    if (fault_models != 12'hFFF) begin
      fail($sformatf("macro models with fault injection found at %03x of the twelve macros", fault_models));
      return;
    end
    foreach (faults[i]) begin
      logic [31:0] expected;
      int first;
      first = 6 * faults[i].lane + 2 * faults[i].macro;
      expected = '0;
      if (faults[i].port != FAULT_PORT_B) expected[first] = 1;
      if (faults[i].port != FAULT_PORT_A) expected[first + 1] = 1;
      note($sformatf("BIST with a fault in lane %0d macro %0d, %s bit %0d at %0d", faults[i].lane, faults[i].macro,
                     faults[i].port == FAULT_CELL ? $sformatf("cell 0x%02x", faults[i].address)
                     : faults[i].port == FAULT_PORT_A ? "port A" : "port B", faults[i].bit_index, faults[i].value));
      fault_port = faults[i].port;
      fault_address = faults[i].address;
      fault_bit = faults[i].bit_index;
      fault_value = faults[i].value;
      fault_place = 3 * faults[i].lane + faults[i].macro;
      run_bist(expected);
      // a stuck cell outlives the sweep after BIST, so the lanes sweep once more without it
      fault_place = -1;
      for (int lane = 0; lane < LANES; lane++) clear_lane(lane);
      wait_open('1);
    end
  endtask

  // traffic before and after the faulty BISTs, which must leave every macro as the model has it
  task automatic test_faults();
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -10.0);
      set_adapt(lane, 4, 8, 3, 0);
      set_snap(lane, 12, 3);
      stream_dwell_advance[lane] = 1;
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 0);
    end
    wait_cycles(300);
    pause('1);
    bist_faults();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 10);
    wait_cycles(16 * 16 * 2);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
  endtask

  // BIST runs first with test_mode high, where the wrapper keeps the macros idle and every
  // comparison fails. The last run starts in mid-traffic and must clear the fail bits.
  task automatic test_bist();
    logic [31:0] status;
    for (int lane = 0; lane < LANES; lane++) begin
      set_leakage(lane, -10.0);
      set_adapt(lane, 3, 8, 3, 0);
      set_snap(lane, 0, 0);
      stream_dwell_advance[lane] = 1;
    end
    enable_all(16'hFFFF);
    wait_config();
    for (int lane = 0; lane < LANES; lane++) begin
      ready_expected[lane] = 1;
      stream(lane, 0);
    end
    wait_cycles(300);
    pause('1);
    idle_macros();

    bist_fail_timing();
    for (int lane = 0; lane < LANES; lane++) stream(lane, 0);
    wait_cycles(300);

    run_bist(32'h00000000);
    wait_cycles(3 * 256);
    read_reg(ADDR_STATUS, status);
    if (status[4] || !status[5] || status[3:0] != 0)
      fail($sformatf("STATUS 0x%08x after BIST and sweep", status));
    wait_cycles(200);
    pause('1);
    for (int lane = 0; lane < LANES; lane++) check_lane_telemetry(lane);
  endtask

  // watchdog and run selection

  initial begin
    real limit_us;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    // A register write reaches the lanes within two transfers of about eight pclk cycles
    // each. The window allows 24 pclk cycles for the synchronizer phases and four clk
    // cycles for the lane's configuration ports and its ingress register.
    window_cycles = int'($ceil(24 * PCLK_NS / period_ns)) + 4;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, configuration window %0d cycles",
                   test_name, seed, period_ns, window_cycles));
    case (test_name)
      "converge": limit_us = 300.0;
      "resets": limit_us = 900.0;
      "bist": limit_us = 500.0;
      "faults": limit_us = 400.0;
      default: limit_us = 200.0;
    endcase
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
      end
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us in test %s", limit_us, test_name);
        $finish;
      end
    join_none

    for (int lane = 0; lane < LANES; lane++) set_leakage(lane, -20.0);
    start_of_run();
    case (test_name)
      "full": test_full();
      "quarter": test_quarter();
      "idle": test_idle();
      "converge": test_converge();
      "powerstep": test_powerstep();
      "disable": test_disable();
      "clear": test_clear();
      "resets": test_resets();
      "hazard": test_hazard();
      "apb": test_apb();
      "bist": test_bist();
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
