module xpc_lane_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [6:0]         stage_valid,

  input  logic signed [9:0]  h_re,
  input  logic signed [9:0]  h_im,
  input  logic signed [9:0]  v_re,
  input  logic signed [9:0]  v_im,
  input  logic [31:0]        power_read,
  input  logic [3:0]         average_shift,

  output logic signed [8:0]  old_mantissa,
  output logic [4:0]         old_exponent,
  output logic [31:0]        power_write
);

  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // instantaneous power, four squares in carry-save
  logic [20:0] square_sum;
  logic [20:0] square_carry;

  xpc_booth_multiplier #(
    .TERMS             (4),
    .MULTIPLICAND_BITS (10),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (21),
    .RESOLVED          (1'b0)
  ) u_squares (
    .clk          (stage_clk[0]),
    .multiplicand ({v_im, v_re, h_im, h_re}),
    .multiplier   ({v_im, v_re, h_im, h_re}),
    .subtract     (4'b0000),
    .addend       (21'd2),
    .sum          (square_sum),
    .carry        (square_carry)
  );

  // read word
  logic [17:0]       read_average;
  logic [4:0]        read_exponent;
  logic signed [8:0] read_mantissa;

  assign read_average = power_read[17:0];
  assign read_exponent = power_read[22:18];
  assign read_mantissa = power_read[31:23];

  // old reciprocal check, P m in carry-save
  logic [28:0] check_addend;
  logic [28:0] check_sum;
  logic [28:0] check_carry;

  // the rounding of P m 4 by e goes into the tree, ahead of the shift
  always_comb begin
    check_addend = '0;
    if (read_exponent >= 5'd3) begin
      check_addend[read_exponent-5'd3] = 1'b1;
    end
  end

  xpc_booth_multiplier #(
    .TERMS             (1),
    .MULTIPLICAND_BITS (19),
    .MULTIPLIER_BITS   (9),
    .PRODUCT_BITS      (29),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (8)
  ) u_check (
    .clk          (stage_clk[1]),
    .multiplicand ({1'b0, read_average}),
    .multiplier   (read_mantissa),
    .subtract     (1'b0),
    .addend       (check_addend),
    .sum          (check_sum),
    .carry        (check_carry)
  );

  // reseed value, normalized P
  logic [17:0] normalized;
  logic [4:0]  leading_zeros;

  always_comb begin
    normalized = read_average;
    leading_zeros = '0;
    if (normalized[17:2] == '0) begin
      normalized = normalized << 16;
      leading_zeros[4] = 1'b1;
    end
    if (normalized[17:10] == '0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[17:14] == '0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[17:16] == '0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[17]) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  logic [17:0]       power_now_2;
  logic [10:0]       seed_top_2;
  logic [4:0]        seed_exponent_2;
  logic              average_zero_2;
  logic              mantissa_nonpositive_2;
  logic [17:0]       average_2;
  logic [4:0]        exponent_2;
  logic signed [8:0] mantissa_2;
  logic [18:0]       square_quarter;

  assign square_quarter = 19'((square_sum + square_carry) >> 2);

  always_ff @(posedge stage_clk[1]) begin
    power_now_2 <= square_quarter[18] ? 18'h3FFFF : square_quarter[17:0];
    seed_top_2 <= normalized[17:7];
    seed_exponent_2 <= 5'd17 - leading_zeros;
    average_zero_2 <= read_average == '0;
    mantissa_nonpositive_2 <= read_mantissa[8] | (read_mantissa == '0);
    average_2 <= read_average;
    exponent_2 <= read_exponent;
    mantissa_2 <= read_mantissa;
  end

  // q, reseed mantissa and the average difference
  logic [28:0] check_total;
  logic [30:0] check_scaled;
  logic [10:0] seed_check;
  logic [7:0]  seed_newton;

  assign check_total = check_sum + check_carry;
  assign check_scaled = {check_total, 2'b00} >> exponent_2;
  assign seed_check = {1'b0, seed_top_2[10:1]} + {10'd0, seed_top_2[0]};
  assign seed_newton = 8'((12'd2052 - {1'b0, seed_check}) >> 3);

  logic [11:0]        check_3;
  logic [7:0]         seed_mantissa_3;
  logic [4:0]         seed_exponent_3;
  logic               average_zero_3;
  logic               mantissa_nonpositive_3;
  logic [4:0]         exponent_3;
  logic signed [8:0]  mantissa_3;
  logic signed [18:0] difference_3;
  logic [17:0]        average_3;

  always_ff @(posedge stage_clk[2]) begin
    check_3 <= (|check_scaled[30:12]) ? 12'hFFF : check_scaled[11:0];
    seed_mantissa_3 <= seed_newton;
    seed_exponent_3 <= seed_exponent_2;
    average_zero_3 <= average_zero_2;
    mantissa_nonpositive_3 <= mantissa_nonpositive_2;
    exponent_3 <= exponent_2;
    mantissa_3 <= mantissa_2;
    difference_3 <= $signed({1'b0, power_now_2}) - $signed({1'b0, average_2});
    average_3 <= average_2;
  end

  assign old_mantissa = mantissa_3;

  // Newton step m (2048 - q), rounded by 10
  logic [19:0] newton_sum;
  logic [19:0] newton_carry;

  xpc_booth_multiplier #(
    .TERMS             (1),
    .MULTIPLICAND_BITS (13),
    .MULTIPLIER_BITS   (9),
    .PRODUCT_BITS      (20),
    .RESOLVED          (1'b1)
  ) u_newton (
    .clk          (stage_clk[3]),
    .multiplicand (13'd2048 - {1'b0, check_3}),
    .multiplier   (mantissa_3),
    .subtract     (1'b0),
    .addend       (20'd512),
    .sum          (newton_sum),
    .carry        (newton_carry)
  );

  // power average
  logic signed [19:0] average_bias;
  logic [17:0]        average_step;
  logic [17:0]        average_next;

  always_comb begin
    average_bias = '0;
    if (average_shift != 4'd0) begin
      average_bias[{1'b0, average_shift}-5'd1] = 1'b1;
      if (difference_3 < 0) begin
        average_bias = average_bias - 20'sd1;
      end
    end
  end

  assign average_step = 18'((difference_3 + average_bias) >>> average_shift);
  assign average_next = average_3 + average_step;

  logic               reseed_4;
  logic [7:0]         seed_mantissa_4;
  logic [4:0]         seed_exponent_4;
  logic               average_zero_4;
  logic [4:0]         exponent_4;
  logic [17:0]        average_4;

  always_ff @(posedge stage_clk[3]) begin
    reseed_4 <= !average_zero_3 & ((check_3 >= 12'd1536) | mantissa_nonpositive_3);
    seed_mantissa_4 <= seed_mantissa_3;
    seed_exponent_4 <= seed_exponent_3;
    average_zero_4 <= average_zero_3;
    exponent_4 <= exponent_3;
    average_4 <= average_next;
  end

  assign old_exponent = exponent_4;

  // refined reciprocal
  logic [9:0]        newton;
  logic [9:0]        newton_half;
  logic [4:0]        refined_exponent;
  logic signed [8:0] refined_mantissa;

  assign newton = 10'((newton_sum + newton_carry) >> 10);
  assign newton_half = (newton + 10'd1) >> 1;

  always_comb begin
    refined_exponent = exponent_4;
    refined_mantissa = $signed({1'b0, newton[7:0]});
    if (average_zero_4) begin
      refined_exponent = 5'd0;
      refined_mantissa = 9'sd255;
    end else if (reseed_4) begin
      refined_exponent = seed_exponent_4;
      refined_mantissa = $signed({1'b0, seed_mantissa_4});
    end else if (newton >= 10'd256) begin
      if (exponent_4 == 5'd0) begin
        refined_exponent = 5'd0;
        refined_mantissa = 9'sd255;
      end else begin
        refined_exponent = exponent_4 - 5'd1;
        refined_mantissa = (newton_half > 10'd255) ? 9'sd255 : $signed({1'b0, newton_half[7:0]});
      end
    end else if (newton < 10'd128) begin
      if (exponent_4 == 5'd31) begin
        refined_exponent = 5'd31;
        refined_mantissa = 9'sd128;
      end else begin
        refined_exponent = exponent_4 + 5'd1;
        refined_mantissa = $signed({1'b0, newton[6:0], 1'b0});
      end
    end
  end

  // The power word waits for the write in a store of three entries, each written once at R + 5. A
  // counter of three slots advances on every edge, so the write stage reads the entry in the cycle
  // before R + 8, when the counter has come round to it again.
  localparam int SLOTS = 3;

  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic [1:0]  read_slot;
  logic        read_clk;
  logic [31:0] stored [0:SLOTS-1];

  assign slot_next = (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_store
    logic        entry_clk;
    logic [31:0] word;

    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[4] && (slot == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {refined_mantissa, refined_exponent, average_4};
    end

    assign stored[entry] = word;
  end

  // the read select moves only with a sample
  xpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage_valid[6] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else begin
      read_slot <= slot_next;
    end
  end

  assign power_write = stored[read_slot];

endmodule
