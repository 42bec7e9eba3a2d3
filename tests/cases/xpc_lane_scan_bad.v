module xpc_lane (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire zero;
 wire test_mode_buffered;
 wire chain0_q0, chain0_q1, chain0_q2;
 wire chain1_q0, chain1_q1, chain1_q2;
 wire chain2_q0, chain2_q1, chain2_q2;
 wire chain3_q0, chain3_q1, chain3_q2, chain3_hold;

 sg13g2_tielo tie_zero (.L_LO(zero));
 sg13g2_buf_1 test_mode_buffer (.A(test_mode), .X(test_mode_buffered));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain0_q0), .D(chain0_q0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain0_q1), .D(chain0_q1), .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate0 (.A(chain0_q2), .B(test_mode_buffered), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[1]), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain1_q0), .D(chain1_q0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain1_q1), .D(chain1_q1), .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate1 (.A(chain1_q2), .B(test_mode_buffered), .X(scan_out[1]));
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[2]), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1), .CLK(clk), .RESET_B(rst_n), .SCD(zero), .D(chain2_q0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain2_q1), .D(chain2_q1), .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate2 (.A(chain2_q2), .B(test_mode_buffered), .X(scan_out[2]));
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[3]), .D(zero), .SCE(scan_en));
 sg13g2_buf_1 chain3_hold_buffer (.A(chain3_q0), .X(chain3_hold));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain3_hold), .D(chain3_q0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain3_q1), .D(chain3_q1), .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate3 (.A(chain3_q2), .B(test_mode_buffered), .X(scan_out[3]));
endmodule
