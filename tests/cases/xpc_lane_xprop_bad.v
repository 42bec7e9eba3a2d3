module xpc_lane (clk, rst_n, test_mode, scan_en, scan_in, scan_out, in_valid, in_ready, out_valid, tel_req, tel_busy,
    bist_req, bist_idle, bist_fail);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input in_valid;
 output in_ready;
 output out_valid;
 input tel_req;
 output tel_busy;
 input bist_req;
 output bist_idle;
 output [5:0] bist_fail;

 wire zero;
 wire one;
 wire reset_n;
 wire tel_busy_next;

 sg13g2_tielo tie_zero (.L_LO(zero));
 sg13g2_tiehi tie_one (.L_HI(one));
 sg13g2_buf_1 reset_buffer (.A(rst_n), .X(reset_n));

 sg13g2_sdfrbpq_1 in_ready_reg (.Q(in_ready), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(one), .SCE(scan_en));
 sg13g2_sdfrbpq_1 out_valid_reg (.Q(out_valid), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(in_valid), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_idle_reg (.Q(bist_idle), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(bist_req), .SCE(scan_en));
 sg13g2_mux2_1 tel_busy_hold (.A0(tel_busy), .A1(one), .S(tel_req), .X(tel_busy_next));
 sg13g2_sdfrbpq_1 tel_busy_reg (.Q(tel_busy), .CLK(clk), .RESET_B(one), .SCD(zero), .D(tel_busy_next), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_fail_reg0 (.Q(bist_fail[0]), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_fail_reg1 (.Q(bist_fail[1]), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_fail_reg2 (.Q(bist_fail[2]), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_fail_reg3 (.Q(bist_fail[3]), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_fail_reg4 (.Q(bist_fail[4]), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(zero), .SCE(scan_en));
 sg13g2_sdfrbpq_1 bist_fail_reg5 (.Q(bist_fail[5]), .CLK(clk), .RESET_B(reset_n), .SCD(zero), .D(zero), .SCE(scan_en));
 sg13g2_and2_1 scan_out_gate0 (.A(bist_fail[0]), .B(test_mode), .X(scan_out[0]));
 sg13g2_and2_1 scan_out_gate1 (.A(bist_fail[1]), .B(test_mode), .X(scan_out[1]));
 sg13g2_and2_1 scan_out_gate2 (.A(bist_fail[2]), .B(test_mode), .X(scan_out[2]));
 sg13g2_and2_1 scan_out_gate3 (.A(bist_fail[3]), .B(test_mode), .X(scan_out[3]));
endmodule
