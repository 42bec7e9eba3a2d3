module xpc_lane_correlator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid_output,
  input  logic               valid_product,

  input  logic signed [9:0]  y_h_re,
  input  logic signed [9:0]  y_h_im,
  input  logic signed [9:0]  y_v_re,
  input  logic signed [9:0]  y_v_im,

  output logic signed [19:0] c_re,
  output logic signed [19:0] c_im
);

  // each sum of two products fits 20 bits because the outputs are clipped to 511
  localparam int PRODUCT_BITS = 20;

  logic product_clk;
  logic result_clk;

  xpc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_output),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  xpc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  logic [PRODUCT_BITS-1:0] re_sum;
  logic [PRODUCT_BITS-1:0] re_carry;
  logic [PRODUCT_BITS-1:0] im_sum;
  logic [PRODUCT_BITS-1:0] im_carry;

  // y_h times the conjugate of y_v
  xpc_booth_multiplier #(
    .TERMS             (2),
    .MULTIPLICAND_BITS (10),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (8)
  ) u_re (
    .clk          (product_clk),
    .multiplicand ({y_h_im, y_h_re}),
    .multiplier   ({y_v_im, y_v_re}),
    .subtract     (2'b00),
    .addend       ('0),
    .sum          (re_sum),
    .carry        (re_carry)
  );

  xpc_booth_multiplier #(
    .TERMS             (2),
    .MULTIPLICAND_BITS (10),
    .MULTIPLIER_BITS   (10),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .RESOLVED          (1'b1),
    .CARRY_SAVE_BITS   (8)
  ) u_im (
    .clk          (product_clk),
    .multiplicand ({y_h_re, y_h_im}),
    .multiplier   ({y_v_im, y_v_re}),
    .subtract     (2'b10),
    .addend       ('0),
    .sum          (im_sum),
    .carry        (im_carry)
  );

  always_ff @(posedge result_clk) begin
    c_re <= re_sum + re_carry;
    c_im <= im_sum + im_carry;
  end

endmodule
