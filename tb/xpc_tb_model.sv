package xpc_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEIGHT_BITS = 12;
  localparam int WEIGHT_MAX = (1 << (WEIGHT_BITS - 1)) - 1;
  localparam int CLEAR_POWER = 255 << 23;

  // state loop W - R
  localparam int LOOP = 9;

  typedef struct {
    int h_re, h_im, v_re, v_im;
    int chan, dwell;
  } sample_t;

  typedef struct {
    bit [15:0] enable;
    int step, leak, avg;
    bit freeze;
    int snap_addr;
  } lane_cfg_t;

  typedef struct {
    logic [31:0] whv, wvh, power;
  } state_t;

  typedef struct {
    state_t next;
    int y_h_re, y_h_im, y_v_re, y_v_im;
    bit saturated;
  } update_t;

  // free: the outputs have no defined value, only the sample's presence, channel and dwell
  typedef struct {
    longint due;
    bit present;
    bit free;
    int y_h_re, y_h_im, y_v_re, y_v_im;
    int chan, dwell;
  } egress_t;

  // one fault in one macro's model, at lane * 3 + macro; -1 is none
  localparam int FAULT_PORT_A = 0;
  localparam int FAULT_PORT_B = 1;
  localparam int FAULT_CELL = 2;
  int fault_place = -1;
  int fault_port = 0;
  int fault_bit = 0;
  int fault_address = 0;
  bit fault_value = 0;
  bit [11:0] fault_models = '0;

  function automatic int fault_register(string path);
    int lane, macro;
    lane = -1;
    macro = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") lane = path[i + 6] - "0";
      if (path.substr(i, i + 7) == "g_macro[" && path[i + 8] >= "0" && path[i + 8] <= "2") macro = path[i + 8] - "0";
    end
    if (lane < 0 || macro < 0) return -1;
    fault_models[lane * 3 + macro] = 1;
    return lane * 3 + macro;
  endfunction

  // arithmetic of the specification

  function automatic longint rnd(longint x, int s);
    longint mag;
    if (s <= 0) return x;
    mag = (x < 0) ? -x : x;
    mag = (mag + (longint'(1) << (s - 1))) >>> s;
    return (x < 0) ? -mag : mag;
  endfunction

  function automatic longint sat(longint x, longint m);
    if (x > m) return m;
    if (x < -m) return -m;
    return x;
  endfunction

  function automatic int field(logic [31:0] word, int lsb, int width, bit signed_field);
    longint v;
    v = (word >> lsb) & ((longint'(1) << width) - 1);
    if (signed_field && v[width-1]) v = v - (longint'(1) << width);
    return int'(v);
  endfunction

  function automatic logic [31:0] weight_word(longint re, longint im);
    logic [31:0] word;
    word = '0;
    word[WEIGHT_BITS-1:0] = re[WEIGHT_BITS-1:0];
    word[WEIGHT_BITS+15:16] = im[WEIGHT_BITS-1:0];
    return word;
  endfunction

  function automatic logic [31:0] power_word(longint p, longint e, longint m);
    logic [31:0] word;
    word[17:0] = p[17:0];
    word[22:18] = e[4:0];
    word[31:23] = m[8:0];
    return word;
  endfunction

  function automatic int floor_log2(longint x);
    int k;
    k = 0;
    while ((x >> (k + 1)) != 0) k++;
    return k;
  endfunction

  function automatic longint leakage(longint w, int leak);
    return (leak == 0) ? 0 : rnd(w, leak);
  endfunction

  function automatic update_t lane_update(sample_t s, state_t st, lane_cfg_t c);
    update_t u;
    longint ar, ai, br, bi, yhr, yhi, yvr, yvi, cr, ci, p;
    longint power, e, m, power_next, e_next, m_next, q, n, e_seed, m_seed;
    longint gr, gi, dr, di;
    longint next[4];
    int shift;

    ar = field(st.whv, 0, WEIGHT_BITS, 1);
    ai = field(st.whv, 16, WEIGHT_BITS, 1);
    br = field(st.wvh, 0, WEIGHT_BITS, 1);
    bi = field(st.wvh, 16, WEIGHT_BITS, 1);
    power = field(st.power, 0, 18, 0);
    e = field(st.power, 18, 5, 0);
    m = field(st.power, 23, 9, 1);

    // outputs
    yhr = sat(s.h_re + rnd(ar * s.v_re - ai * s.v_im, WEIGHT_BITS - 1), 511);
    yhi = sat(s.h_im + rnd(ar * s.v_im + ai * s.v_re, WEIGHT_BITS - 1), 511);
    yvr = sat(s.v_re + rnd(br * s.h_re - bi * s.h_im, WEIGHT_BITS - 1), 511);
    yvi = sat(s.v_im + rnd(br * s.h_im + bi * s.h_re, WEIGHT_BITS - 1), 511);

    // correlation and power
    cr = yhr * yvr + yhi * yvi;
    ci = yhi * yvr - yhr * yvi;
    p = (longint'(s.h_re) * s.h_re + longint'(s.h_im) * s.h_im
         + longint'(s.v_re) * s.v_re + longint'(s.v_im) * s.v_im + 2) >>> 2;
    if (p > 262143) p = 262143;
    power_next = power + rnd(p - power, c.avg);

    // reseed, then one Newton step
    if (power == 0) begin
      e_next = 0;
      m_next = 255;
    end else begin
      e_seed = e;
      m_seed = m;
      q = 0;
      if (m_seed > 0) begin
        q = rnd(power * m_seed * 4, int'(e_seed));
        if (q > 4095) q = 4095;
      end
      if (m_seed <= 0 || q >= 1536) begin
        e_seed = floor_log2(power);
        m_seed = 128;
        q = rnd(power * m_seed * 4, int'(e_seed));
        if (q > 4095) q = 4095;
      end
      n = rnd(m_seed * (2048 - q), 10);
      if (n >= 256) begin
        if (e_seed == 0) begin
          e_next = 0;
          m_next = 255;
        end else begin
          e_next = e_seed - 1;
          m_next = rnd(n, 1);
          if (m_next > 255) m_next = 255;
        end
      end else if (n < 128) begin
        if (e_seed == 31) begin
          e_next = 31;
          m_next = 128;
        end else begin
          e_next = e_seed + 1;
          m_next = 2 * n;
        end
      end else begin
        e_next = e_seed;
        m_next = n;
      end
    end

    // normalized step with the old reciprocal
    gr = sat(rnd(cr * m * 32, int'(e)), 32767);
    gi = sat(rnd(ci * m * 32, int'(e)), 32767);
    shift = c.step + 16 - WEIGHT_BITS;
    dr = rnd(gr, shift);
    di = rnd(gi, shift);

    // leaky update of both cross weights
    next[0] = ar - leakage(ar, c.leak) - dr;
    next[1] = ai - leakage(ai, c.leak) - di;
    next[2] = br - leakage(br, c.leak) - dr;
    next[3] = bi - leakage(bi, c.leak) + di;
    u.saturated = 0;
    foreach (next[i]) begin
      if (next[i] > WEIGHT_MAX || next[i] < -WEIGHT_MAX) u.saturated = 1;
      next[i] = sat(next[i], WEIGHT_MAX);
    end

    u.y_h_re = int'(yhr);
    u.y_h_im = int'(yhi);
    u.y_v_re = int'(yvr);
    u.y_v_im = int'(yvi);
    u.next.power = power_word(power_next, e_next, m_next);
    if (c.freeze) begin
      u.next.whv = weight_word(ar, ai);
      u.next.wvh = weight_word(br, bi);
    end else begin
      u.next.whv = weight_word(next[0], next[1]);
      u.next.wvh = weight_word(next[2], next[3]);
    end
    return u;
  endfunction

  // state macros, hazard rule, counters and snapshot of one lane
  class lane_model;
    state_t mem[256];
    state_t prior[256];
    longint last_write[256];
    longint idle_at[256];
    bit written[256];
    int unsigned accepted, hazards, saturations;
    logic [31:0] snap[3];
    // telemetry words that samples on idle macros left without a defined value
    bit [5:0] unknown;
    string fault;
    longint unsigned sig;
    int stage;
    longint switched_at;
    egress_t pending[$];

    function new();
      clear();
      stage = 0;
      switched_at = -1;
      sig = 64'h6a09e667f3bcc908;
    endfunction

    function lane_model copy();
      lane_model twin = new this;
      return twin;
    endfunction

    function void mix(longint unsigned value);
      sig = (sig ^ value) * 64'h100000001b3;
      sig = sig ^ (sig >> 29);
    endfunction

    function void clear();
      foreach (mem[a]) begin
        mem[a].whv = '0;
        mem[a].wvh = '0;
        mem[a].power = CLEAR_POWER;
        prior[a] = mem[a];
        written[a] = 0;
        last_write[a] = 0;
        idle_at[a] = -1000;
      end
      unknown = '0;
      fault = "";
      accepted = 0;
      hazards = 0;
      saturations = 0;
      snap[0] = '0;
      snap[1] = '0;
      snap[2] = '0;
      sig = 64'h6a09e667f3bcc908;
    endfunction

    // A sample taken at edge t, which leaves after edge t + 7. With idle set, test_mode keeps
    // the macros from being read or written, so its outputs, its saturation and its write data
    // have no defined value. Its write-back still counts for the hazard rule.
    function egress_t process(sample_t s, lane_cfg_t c, longint t, bit idle);
      egress_t out;
      update_t u;
      int addr;
      bit dropped;
      state_t read;

      out.due = t + 7;
      out.chan = s.chan;
      out.dwell = s.dwell;
      out.present = c.enable[s.chan];
      out.free = 0;
      out.y_h_re = 0;
      out.y_h_im = 0;
      out.y_v_re = 0;
      out.y_v_im = 0;
      if (!out.present) begin
        mix(64'h1);
        return out;
      end

      addr = s.dwell * 16 + s.chan;
      accepted++;
      dropped = written[addr] && (t - last_write[addr] >= 1) && (t - last_write[addr] < LOOP);

      // a later read of this address could meet the undefined write data
      if (t - idle_at[addr] <= LOOP)
        fault = $sformatf("address 0x%02x taken again %0d cycles after a sample on idle macros", addr,
                          t - idle_at[addr]);
      if (idle) begin
        out.free = 1;
        idle_at[addr] = t;
        if (dropped) begin
          if (hazards != '1) hazards++;
        end else begin
          unknown[2] = 1;
          if (addr == c.snap_addr) unknown[5:3] = '1;
          prior[addr] = mem[addr];
          written[addr] = 1;
          last_write[addr] = t;
        end
        mix({32'(addr), 31'(0), dropped});
        mix(64'h1d1e);
        return out;
      end

      read = dropped ? prior[addr] : mem[addr];
      u = lane_update(s, read, c);
      out.y_h_re = u.y_h_re;
      out.y_h_im = u.y_h_im;
      out.y_v_re = u.y_v_re;
      out.y_v_im = u.y_v_im;

      if (dropped) begin
        if (hazards != '1) hazards++;
      end else begin
        if (u.saturated && saturations != '1) saturations++;
        prior[addr] = mem[addr];
        mem[addr] = u.next;
        written[addr] = 1;
        last_write[addr] = t;
        if (addr == c.snap_addr) begin
          snap[0] = u.next.whv;
          snap[1] = u.next.wvh;
          snap[2] = u.next.power;
          unknown[5:3] = '0;
        end
      end
      mix({32'(addr), 31'(0), dropped});
      mix({u.next.whv, u.next.wvh});
      mix({u.next.power, 12'(0), 10'(out.y_h_re), 10'(out.y_h_im)});
      mix({44'(0), 10'(out.y_v_re), 10'(out.y_v_im)});
      return out;
    endfunction

    // the word as read, for a word that had no defined value
    function void learn(int sel, logic [31:0] value);
      if (sel == 2) saturations = value;
      if (sel >= 3 && sel <= 5) snap[sel - 3] = value;
      unknown[sel] = 0;
    endfunction

    function logic [31:0] telemetry(int sel);
      case (sel)
        0: return accepted;
        1: return hazards;
        2: return saturations;
        3: return snap[0];
        4: return snap[1];
        5: return snap[2];
        default: return '0;
      endcase
    endfunction

    function bit same_state(lane_model other);
      if (accepted != other.accepted || hazards != other.hazards
          || saturations != other.saturations || snap != other.snap || unknown != other.unknown) return 0;
      foreach (mem[a])
        if (mem[a] != other.mem[a] || written[a] != other.written[a]) return 0;
      return 1;
    endfunction
  endclass

endpackage
