module xpc_egress (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       lane_valid,
  input  logic [9:0] lane_h_re,
  input  logic [9:0] lane_h_im,
  input  logic [9:0] lane_v_re,
  input  logic [9:0] lane_v_im,
  input  logic [3:0] lane_chan,
  input  logic [3:0] lane_dwell,

  output logic       out_valid,
  output logic [9:0] out_h_re,
  output logic [9:0] out_h_im,
  output logic [9:0] out_v_re,
  output logic [9:0] out_v_im,
  output logic [3:0] out_chan,
  output logic [3:0] out_dwell
);

  logic sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_valid;
    end
  end

  // sample registers
  // Gates are held open during reset, so that gated flops also take their
  // reset values in a simulation that starts with the reset already low.
  xpc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (lane_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_h_re <= '0;
      out_h_im <= '0;
      out_v_re <= '0;
      out_v_im <= '0;
      out_chan <= '0;
      out_dwell <= '0;
    end else begin
      out_h_re <= lane_h_re;
      out_h_im <= lane_h_im;
      out_v_re <= lane_v_re;
      out_v_im <= lane_v_im;
      out_chan <= lane_chan;
      out_dwell <= lane_dwell;
    end
  end

endmodule
