module xpc_lane_update #(
  parameter int WEIGHT_BITS = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [6:1]                    stage_valid,

  input  logic [2*WEIGHT_BITS-1:0]      w_hv_read,
  input  logic [2*WEIGHT_BITS-1:0]      w_vh_read,
  input  logic signed [8:0]             old_mantissa,
  input  logic [4:0]                    old_exponent,
  input  logic signed [19:0]            c_re,
  input  logic signed [19:0]            c_im,
  input  logic [3:0]                    step_shift,
  input  logic [3:0]                    leak_shift,
  input  logic                          freeze,

  output logic [2*WEIGHT_BITS-1:0]      w_hv_write,
  output logic [2*WEIGHT_BITS-1:0]      w_vh_write,
  output logic                          saturated
);

  localparam int W = WEIGHT_BITS;
  localparam int PRODUCT_BITS = 29;
  localparam int STEP_BITS = W + 1;
  localparam int ROUND_BITS = ((31 - W > 17) ? 31 - W : 17) + 2;
  localparam int LEAK_BITS = ((W > 15) ? W : 15) + 2;
  localparam logic signed [LEAK_BITS-1:0] WEIGHT_LIMIT = LEAK_BITS'((1 << (W - 1)) - 1);
  localparam logic signed [LEAK_BITS-1:0] WEIGHT_FLOOR = -WEIGHT_LIMIT;

  logic [6:1] stage_clk;

  for (genvar stage = 1; stage < 7; stage++) begin : g_gate
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // weights wait for the update in a store of five entries, each written once
  // The slot counter advances on every edge while a sample is in flight, so the
  // entry written at R + 2 is current again at R + 7, when the update register
  // loads it on the edge at which the next sample overwrites it.
  localparam int SLOTS = 5;

  logic [2:0]     slot;
  logic [4*W-1:0] stored [0:SLOTS-1];
  logic [4*W-1:0] weights;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == 3'(SLOTS - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_store
    logic           entry_clk;
    logic [4*W-1:0] word;

    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[1] && (slot == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {w_vh_read, w_hv_read};
    end

    assign stored[entry] = word;
  end

  always_ff @(posedge stage_clk[6]) begin
    weights <= stored[slot];
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[6] |-> $past(stage_valid[1], 5) && ($past(slot, 5) == slot))
    else $error("weights read other than five edges after their write");

  // old reciprocal for the normalization
  logic signed [8:0] mantissa_4;
  logic signed [8:0] mantissa_5;
  logic [4:0]        exponent_5;
  logic [4:0]        exponent_6;

  always_ff @(posedge stage_clk[3]) begin
    mantissa_4 <= old_mantissa;
  end

  always_ff @(posedge stage_clk[4]) begin
    mantissa_5 <= mantissa_4;
    exponent_5 <= old_exponent;
  end

  always_ff @(posedge stage_clk[5]) begin
    exponent_6 <= exponent_5;
  end

  // c m, with the rounding by e - 5 added ahead of the shift
  function automatic logic [PRODUCT_BITS-1:0] scale_bias(
    input logic       negative,
    input logic [4:0] exponent
  );
    logic [PRODUCT_BITS-1:0] bias;
    bias = '0;
    if (exponent >= 5'd6) begin
      bias[exponent-5'd6] = 1'b1;
      if (negative) begin
        bias = bias - 1;
      end
    end
    return bias;
  endfunction

  // the sign of c m is taken from the operands, because where one of them is zero the product is zero and either bias rounds it to zero
  logic                    re_negative;
  logic                    im_negative;
  logic [PRODUCT_BITS-1:0] re_sum;
  logic [PRODUCT_BITS-1:0] re_carry;
  logic [PRODUCT_BITS-1:0] im_sum;
  logic [PRODUCT_BITS-1:0] im_carry;

  assign re_negative = c_re[19] ^ mantissa_5[8];
  assign im_negative = c_im[19] ^ mantissa_5[8];

  xpc_booth_multiplier #(
    .TERMS             (1),
    .MULTIPLICAND_BITS (20),
    .MULTIPLIER_BITS   (9),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1)
  ) u_re (
    .clk          (stage_clk[5]),
    .multiplicand (c_re),
    .multiplier   (mantissa_5),
    .subtract     (1'b0),
    .addend       (scale_bias(re_negative, exponent_5)),
    .sum          (re_sum),
    .carry        (re_carry)
  );

  xpc_booth_multiplier #(
    .TERMS             (1),
    .MULTIPLICAND_BITS (20),
    .MULTIPLIER_BITS   (9),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1)
  ) u_im (
    .clk          (stage_clk[5]),
    .multiplicand (c_im),
    .multiplier   (mantissa_5),
    .subtract     (1'b0),
    .addend       (scale_bias(im_negative, exponent_5)),
    .sum          (im_sum),
    .carry        (im_carry)
  );

  // Q1.15 clip, then the normalized step
  // rounding adds the bit below the shift to the shifted value, so that no add comes ahead of the shift
  function automatic logic signed [STEP_BITS-1:0] normalized_step(
    input logic [PRODUCT_BITS-1:0] product_sum,
    input logic [PRODUCT_BITS-1:0] product_carry,
    input logic [4:0]              exponent,
    input logic [3:0]              step
  );
    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [PRODUCT_BITS+4:0] scaled;
    logic signed [ROUND_BITS-1:0]   clipped;
    logic [4:0]                     shift;
    logic signed [ROUND_BITS-1:0]   shifted;
    logic                           half;
    logic                           sticky;
    logic                           round_up;
    product = product_sum + product_carry;
    scaled = $signed({product, 5'b00000}) >>> exponent;
    if (scaled > 32767) begin
      clipped = ROUND_BITS'(32767);
    end else if (scaled < -32767) begin
      clipped = -ROUND_BITS'(32767);
    end else begin
      clipped = ROUND_BITS'(scaled);
    end
    shift = {1'b0, step} + 5'(16 - W);
    if (shift == 5'd0) begin
      return STEP_BITS'(clipped);
    end
    half = clipped[shift-5'd1];
    sticky = (clipped & ((ROUND_BITS'(1) << (shift - 5'd1)) - ROUND_BITS'(1))) != '0;
    round_up = half & ((clipped >= 0) | sticky);
    shifted = clipped >>> shift;
    return STEP_BITS'(shifted + ROUND_BITS'(round_up));
  endfunction

  logic signed [STEP_BITS-1:0] step_re;
  logic signed [STEP_BITS-1:0] step_im;

  always_ff @(posedge stage_clk[6]) begin
    step_re <= normalized_step(re_sum, re_carry, exponent_6, step_shift);
    step_im <= normalized_step(im_sum, im_carry, exponent_6, step_shift);
  end

  // leakage, update and clip of one component
  function automatic logic [W:0] update(
    input logic signed [W-1:0]         weight,
    input logic signed [STEP_BITS-1:0] step,
    input logic                        add_step,
    input logic [3:0]                  leak
  );
    logic signed [LEAK_BITS-1:0] extended;
    logic                        half;
    logic                        sticky;
    logic                        round_up;
    logic signed [LEAK_BITS-1:0] leakage;
    logic signed [LEAK_BITS-1:0] updated;
    logic                        clip_high;
    logic                        clip_low;
    logic signed [W-1:0]         result;
    extended = LEAK_BITS'(weight);
    half = 1'b0;
    sticky = 1'b0;
    round_up = 1'b0;
    leakage = '0;
    if (leak != 4'd0) begin
      half = extended[leak-4'd1];
      sticky = (extended & ((LEAK_BITS'(1) << (leak - 4'd1)) - LEAK_BITS'(1))) != '0;
      round_up = half & ((weight >= 0) | sticky);
      leakage = extended >>> leak;
      leakage = leakage + LEAK_BITS'(round_up);
    end
    if (add_step) begin
      updated = extended - leakage + LEAK_BITS'(step);
    end else begin
      updated = extended - leakage - LEAK_BITS'(step);
    end
    clip_high = updated > WEIGHT_LIMIT;
    clip_low = updated < -WEIGHT_LIMIT;
    if (clip_high) begin
      result = WEIGHT_LIMIT[W-1:0];
    end else if (clip_low) begin
      result = WEIGHT_FLOOR[W-1:0];
    end else begin
      result = updated[W-1:0];
    end
    return {clip_high | clip_low, result};
  endfunction

  logic [W:0] a_re_next;
  logic [W:0] a_im_next;
  logic [W:0] b_re_next;
  logic [W:0] b_im_next;

  // b takes the conjugate step
  assign a_re_next = update(weights[W-1:0], step_re, 1'b0, leak_shift);
  assign a_im_next = update(weights[2*W-1:W], step_im, 1'b0, leak_shift);
  assign b_re_next = update(weights[3*W-1:2*W], step_re, 1'b0, leak_shift);
  assign b_im_next = update(weights[4*W-1:3*W], step_im, 1'b1, leak_shift);

  assign saturated = a_re_next[W] | a_im_next[W] | b_re_next[W] | b_im_next[W];

  // frozen weights stay as read
  assign w_hv_write = freeze ? weights[2*W-1:0] : {a_im_next[W-1:0], a_re_next[W-1:0]};
  assign w_vh_write = freeze ? weights[4*W-1:2*W] : {b_im_next[W-1:0], b_re_next[W-1:0]};

endmodule
