module xpc_ingress (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [9:0] in_h_re,
  input  logic [9:0] in_h_im,
  input  logic [9:0] in_v_re,
  input  logic [9:0] in_v_im,
  input  logic [3:0] in_chan,
  input  logic [3:0] in_dwell,

  input  logic       lane_ready,
  input  logic       accept,
  output logic       lane_valid,
  output logic [9:0] lane_h_re,
  output logic [9:0] lane_h_im,
  output logic [9:0] lane_v_re,
  output logic [9:0] lane_v_im,
  output logic [3:0] lane_chan,
  output logic [3:0] lane_dwell
);

  logic transfer;
  logic sample_clk;

  assign transfer = in_valid & in_ready;

  // ready and valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      in_ready <= lane_ready & accept;
      lane_valid <= transfer;
    end
  end

  // sample registers
  // Gates are held open during reset, so that gated flops also take their
  // reset values in a simulation that starts with the reset already low.
  xpc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_h_re <= '0;
      lane_h_im <= '0;
      lane_v_re <= '0;
      lane_v_im <= '0;
      lane_chan <= '0;
      lane_dwell <= '0;
    end else begin
      lane_h_re <= in_h_re;
      lane_h_im <= in_h_im;
      lane_v_re <= in_v_re;
      lane_v_im <= in_v_im;
      lane_chan <= in_chan;
      lane_dwell <= in_dwell;
    end
  end

  // checks
  ready_follows_accept: assert property (@(posedge clk) disable iff (!rst_n) !accept |=> !in_ready);
  ready_follows_lane: assert property (@(posedge clk) disable iff (!rst_n) !lane_ready |=> !in_ready);

endmodule
