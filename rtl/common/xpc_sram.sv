module xpc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        bist_en,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic        bist_b_enable,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data,
  output logic [31:0] bist_b_read_data
);

  logic bist_en_q;
  logic bist_en_pin;
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  // BIST_EN register next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  // scan shift must never reach the array
  assign bist_en_pin = bist_en_q & ~test_mode;
  assign a_men = read_enable & ~test_mode;
  assign b_men = write_enable & ~test_mode;
  assign a_bist_men = bist_a_enable & ~test_mode;
  assign b_bist_men = bist_b_enable & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'hFFFF_FFFF),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (32'hFFFF_FFFF),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (bist_b_read_data),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   (32'hFFFF_FFFF)
  );

  // access rules of the datasheet
  logic any_access;

  assign any_access = a_men | b_men | a_bist_men | b_bist_men;

  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en_pin) |-> !any_access && !$past(any_access))
    else $error("sram access next to a change of BIST_EN");

  assert property (@(posedge clk)
    test_mode |-> !a_men && !b_men && !a_bist_men && !b_bist_men && !bist_en_pin)
    else $error("sram enabled in test mode");

endmodule
