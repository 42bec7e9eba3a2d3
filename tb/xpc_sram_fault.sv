module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] a_data;
  wire [31:0] b_data;
  logic [31:0] a_out;
  logic [31:0] b_out;
  int place;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DLY (A_DLY),
    .A_DIN (A_DIN), .A_DOUT (a_data), .A_BM (A_BM), .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN), .A_BIST_WEN (A_BIST_WEN), .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM),
    .B_CLK (B_CLK), .B_MEN (B_MEN), .B_WEN (B_WEN), .B_REN (B_REN), .B_ADDR (B_ADDR), .B_DLY (B_DLY),
    .B_DIN (B_DIN), .B_DOUT (b_data), .B_BM (B_BM), .B_BIST_CLK (B_BIST_CLK), .B_BIST_EN (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN), .B_BIST_WEN (B_BIST_WEN), .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR), .B_BIST_DIN (B_BIST_DIN), .B_BIST_BM (B_BIST_BM)
  );

  // lane and macro from the instance path, as in RTL and in netlists
  initial place = xpc_tb_model::fault_register($sformatf("%m"));

  // faults that the bench arms for BIST tests, none by default: a read data bit of one port
  // held at a value, or a stuck cell, set again after every edge so that each read finds it
  always_comb begin
    a_out = a_data;
    b_out = b_data;
    if (xpc_tb_model::fault_place == place && place >= 0) begin
      if (xpc_tb_model::fault_port == xpc_tb_model::FAULT_PORT_A) a_out[xpc_tb_model::fault_bit] = xpc_tb_model::fault_value;
      if (xpc_tb_model::fault_port == xpc_tb_model::FAULT_PORT_B) b_out[xpc_tb_model::fault_bit] = xpc_tb_model::fault_value;
    end
  end

  always @(negedge A_CLK)
    if (xpc_tb_model::fault_place == place && place >= 0 && xpc_tb_model::fault_port == xpc_tb_model::FAULT_CELL)
      u_core.mem_arr[xpc_tb_model::fault_address][xpc_tb_model::fault_bit] = xpc_tb_model::fault_value;

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

endmodule
