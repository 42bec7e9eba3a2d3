module xpc_lane_cross_weight #(
  parameter int WEIGHT_BITS = 14
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          valid_capture,
  input  logic                          valid_product,

  input  logic signed [9:0]             h_re,
  input  logic signed [9:0]             h_im,
  input  logic signed [9:0]             v_re,
  input  logic signed [9:0]             v_im,
  input  logic signed [WEIGHT_BITS-1:0] a_re,
  input  logic signed [WEIGHT_BITS-1:0] a_im,
  input  logic signed [WEIGHT_BITS-1:0] b_re,
  input  logic signed [WEIGHT_BITS-1:0] b_im,

  output logic signed [9:0]             y_h_re,
  output logic signed [9:0]             y_h_im,
  output logic signed [9:0]             y_v_re,
  output logic signed [9:0]             y_v_im
);

  localparam int PRODUCT_BITS = WEIGHT_BITS + 11;
  localparam int HIGH_BITS = 12;

  logic product_clk;
  logic output_clk;

  xpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_capture),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  xpc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // products, upper bits in carry-save
  logic [PRODUCT_BITS-1:0] h_re_sum;
  logic [PRODUCT_BITS-1:0] h_re_carry;
  logic [PRODUCT_BITS-1:0] h_im_sum;
  logic [PRODUCT_BITS-1:0] h_im_carry;
  logic [PRODUCT_BITS-1:0] v_re_sum;
  logic [PRODUCT_BITS-1:0] v_re_carry;
  logic [PRODUCT_BITS-1:0] v_im_sum;
  logic [PRODUCT_BITS-1:0] v_im_carry;

  xpc_booth_multiplier #(
    .TERMS             (2),
    .MULTIPLICAND_BITS (WEIGHT_BITS),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (HIGH_BITS)
  ) u_h_re (
    .clk          (product_clk),
    .multiplicand ({a_im, a_re}),
    .multiplier   ({v_im, v_re}),
    .subtract     (2'b10),
    .addend       ('0),
    .sum          (h_re_sum),
    .carry        (h_re_carry)
  );

  xpc_booth_multiplier #(
    .TERMS             (2),
    .MULTIPLICAND_BITS (WEIGHT_BITS),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (HIGH_BITS)
  ) u_h_im (
    .clk          (product_clk),
    .multiplicand ({a_im, a_re}),
    .multiplier   ({v_re, v_im}),
    .subtract     (2'b00),
    .addend       ('0),
    .sum          (h_im_sum),
    .carry        (h_im_carry)
  );

  xpc_booth_multiplier #(
    .TERMS             (2),
    .MULTIPLICAND_BITS (WEIGHT_BITS),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (HIGH_BITS)
  ) u_v_re (
    .clk          (product_clk),
    .multiplicand ({b_im, b_re}),
    .multiplier   ({h_im, h_re}),
    .subtract     (2'b10),
    .addend       ('0),
    .sum          (v_re_sum),
    .carry        (v_re_carry)
  );

  xpc_booth_multiplier #(
    .TERMS             (2),
    .MULTIPLICAND_BITS (WEIGHT_BITS),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (HIGH_BITS)
  ) u_v_im (
    .clk          (product_clk),
    .multiplicand ({b_im, b_re}),
    .multiplier   ({h_re, h_im}),
    .subtract     (2'b00),
    .addend       ('0),
    .sum          (v_im_sum),
    .carry        (v_im_carry)
  );

  logic signed [9:0] h_re_product;
  logic signed [9:0] h_im_product;
  logic signed [9:0] v_re_product;
  logic signed [9:0] v_im_product;

  always_ff @(posedge product_clk) begin
    h_re_product <= h_re;
    h_im_product <= h_im;
    v_re_product <= v_re;
    v_im_product <= v_im;
  end

  // final add, rounding and clip
  function automatic logic signed [9:0] cancel(
    input logic signed [9:0]        own,
    input logic [PRODUCT_BITS-1:0]  product_sum,
    input logic [PRODUCT_BITS-1:0]  product_carry
  );
    logic signed [PRODUCT_BITS-1:0]               product;
    logic signed [PRODUCT_BITS-WEIGHT_BITS:0]     quotient;
    logic [WEIGHT_BITS-2:0]                       fraction;
    logic                                         round_up;
    logic signed [PRODUCT_BITS-WEIGHT_BITS+1:0]   total;
    product = product_sum + product_carry;
    quotient = product[PRODUCT_BITS-1:WEIGHT_BITS-1];
    fraction = product[WEIGHT_BITS-2:0];
    round_up = fraction[WEIGHT_BITS-2] & (~product[PRODUCT_BITS-1] | (|fraction[WEIGHT_BITS-3:0]));
    total = $bits(total)'(own) + $bits(total)'(quotient) + $bits(total)'(round_up);
    if (total > 511) begin
      return 10'sd511;
    end else if (total < -511) begin
      return -10'sd511;
    end
    return total[9:0];
  endfunction

  always_ff @(posedge output_clk) begin
    y_h_re <= cancel(h_re_product, h_re_sum, h_re_carry);
    y_h_im <= cancel(h_im_product, h_im_sum, h_im_carry);
    y_v_re <= cancel(v_re_product, v_re_sum, v_re_carry);
    y_v_im <= cancel(v_im_product, v_im_sum, v_im_carry);
  end

endmodule
