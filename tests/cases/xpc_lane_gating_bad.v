module xpc_lane (clk, rst_n, enable, scan_en, data, out);
 input clk;
 input rst_n;
 input enable;
 input scan_en;
 input [7:0] data;
 output [7:0] out;

 wire clk_gated;
 wire clk_gated_buffered;
 wire clk_buffered;
 wire clk_inverted;
 wire clk_gated_inverted;
 wire clk_anded;

 sg13g2_slgcp_1 stage_gate (.GATE(enable), .SCE(scan_en), .CLK(clk), .GCLK(clk_gated));
 sg13g2_buf_2 stage_buffer (.A(clk_gated), .X(clk_gated_buffered));
 sg13g2_dfrbpq_1 gated0 (.Q(out[0]), .CLK(clk_gated), .D(data[0]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 gated1 (.Q(out[1]), .CLK(clk_gated_buffered), .D(data[1]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 gated2 (.Q(out[2]), .CLK(clk_gated_buffered), .D(data[2]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 gated3 (.Q(out[3]), .CLK(clk_gated_buffered), .D(data[3]), .RESET_B(rst_n));

 sg13g2_inv_1 root_inverter (.A(clk), .Y(clk_inverted));
 sg13g2_slgcp_1 inverted_gate (.GATE(enable), .SCE(scan_en), .CLK(clk_inverted), .GCLK(clk_gated_inverted));
 sg13g2_dfrbpq_1 gated4 (.Q(out[4]), .CLK(clk_gated_inverted), .D(data[4]), .RESET_B(rst_n));

 sg13g2_buf_2 root_buffer (.A(clk), .X(clk_buffered));
 sg13g2_dfrbpq_1 plain0 (.Q(out[5]), .CLK(clk), .D(data[5]), .RESET_B(rst_n));
 sg13g2_dfrbpq_1 plain1 (.Q(out[6]), .CLK(clk_buffered), .D(data[6]), .RESET_B(rst_n));

 sg13g2_and2_1 discrete_gate (.A(clk), .B(enable), .X(clk_anded));
 sg13g2_dfrbpq_1 plain2 (.Q(out[7]), .CLK(clk_anded), .D(data[7]), .RESET_B(rst_n));
endmodule
