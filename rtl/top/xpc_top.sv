module xpc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [9:0]  in0_h_re,
  input  logic [9:0]  in0_h_im,
  input  logic [9:0]  in0_v_re,
  input  logic [9:0]  in0_v_im,
  input  logic [3:0]  in0_chan,
  input  logic [3:0]  in0_dwell,

  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [9:0]  in1_h_re,
  input  logic [9:0]  in1_h_im,
  input  logic [9:0]  in1_v_re,
  input  logic [9:0]  in1_v_im,
  input  logic [3:0]  in1_chan,
  input  logic [3:0]  in1_dwell,

  input  logic        in2_valid,
  output logic        in2_ready,
  input  logic [9:0]  in2_h_re,
  input  logic [9:0]  in2_h_im,
  input  logic [9:0]  in2_v_re,
  input  logic [9:0]  in2_v_im,
  input  logic [3:0]  in2_chan,
  input  logic [3:0]  in2_dwell,

  input  logic        in3_valid,
  output logic        in3_ready,
  input  logic [9:0]  in3_h_re,
  input  logic [9:0]  in3_h_im,
  input  logic [9:0]  in3_v_re,
  input  logic [9:0]  in3_v_im,
  input  logic [3:0]  in3_chan,
  input  logic [3:0]  in3_dwell,

  output logic        out0_valid,
  output logic [9:0]  out0_h_re,
  output logic [9:0]  out0_h_im,
  output logic [9:0]  out0_v_re,
  output logic [9:0]  out0_v_im,
  output logic [3:0]  out0_chan,
  output logic [3:0]  out0_dwell,

  output logic        out1_valid,
  output logic [9:0]  out1_h_re,
  output logic [9:0]  out1_h_im,
  output logic [9:0]  out1_v_re,
  output logic [9:0]  out1_v_im,
  output logic [3:0]  out1_chan,
  output logic [3:0]  out1_dwell,

  output logic        out2_valid,
  output logic [9:0]  out2_h_re,
  output logic [9:0]  out2_h_im,
  output logic [9:0]  out2_v_re,
  output logic [9:0]  out2_v_im,
  output logic [3:0]  out2_chan,
  output logic [3:0]  out2_dwell,

  output logic        out3_valid,
  output logic [9:0]  out3_h_re,
  output logic [9:0]  out3_h_im,
  output logic [9:0]  out3_v_re,
  output logic [9:0]  out3_v_im,
  output logic [3:0]  out3_chan,
  output logic [3:0]  out3_dwell,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic             rst_core_n;
  logic             rst_apb_n;

  logic [3:0]       lane_in_valid;
  logic [3:0]       lane_in_ready;
  logic [3:0][9:0]  lane_in_h_re;
  logic [3:0][9:0]  lane_in_h_im;
  logic [3:0][9:0]  lane_in_v_re;
  logic [3:0][9:0]  lane_in_v_im;
  logic [3:0][3:0]  lane_in_chan;
  logic [3:0][3:0]  lane_in_dwell;

  logic [3:0]       lane_out_valid;
  logic [3:0][9:0]  lane_out_h_re;
  logic [3:0][9:0]  lane_out_h_im;
  logic [3:0][9:0]  lane_out_v_re;
  logic [3:0][9:0]  lane_out_v_im;
  logic [3:0][3:0]  lane_out_chan;
  logic [3:0][3:0]  lane_out_dwell;

  logic [3:0][15:0] cfg_enable;
  logic [3:0][3:0]  cfg_step;
  logic [3:0][3:0]  cfg_leak;
  logic [3:0][3:0]  cfg_avg;
  logic [3:0]       cfg_freeze;
  logic [3:0][7:0]  cfg_snap_addr;
  logic [3:0]       cfg_clear;
  logic             cfg_stale;

  logic [3:0][2:0]  tel_sel;
  logic [3:0]       tel_req;
  logic [3:0][31:0] tel_data;
  logic [3:0]       tel_busy;

  logic             bist_req;
  logic [3:0]       bist_idle;
  logic             bist_en;
  logic             bist_port;
  logic             bist_write;
  logic             bist_read;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic [3:0][5:0]  bist_fail;
  logic             bist_start;
  logic             bist_running;
  logic             bist_done;
  logic [23:0]      bist_fail_held;

  logic             cfg_req;
  logic             cfg_ack;
  logic             apb_reset;
  logic [3:0][15:0] word_enable;
  logic [3:0][3:0]  word_step;
  logic [3:0][3:0]  word_leak;
  logic [3:0][3:0]  word_avg;
  logic [3:0]       word_freeze;
  logic [3:0][7:0]  word_snap_addr;
  logic [4:0]       word_toggle;
  logic             tel_xfer_req;
  logic             tel_xfer_ack;
  logic [1:0]       tel_xfer_lane;
  logic [2:0]       tel_xfer_word;
  logic [31:0]      tel_value;
  logic [3:0]       lane_busy;
  logic             core_in_reset;

  // reset synchronizers
  xpc_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  xpc_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_apb_n)
  );

  // ingress banks
  xpc_ingress u_ingress0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (in0_valid),
    .in_ready   (in0_ready),
    .in_h_re    (in0_h_re),
    .in_h_im    (in0_h_im),
    .in_v_re    (in0_v_re),
    .in_v_im    (in0_v_im),
    .in_chan    (in0_chan),
    .in_dwell   (in0_dwell),
    .lane_ready (lane_in_ready[0]),
    .accept     (~cfg_stale),
    .lane_valid (lane_in_valid[0]),
    .lane_h_re  (lane_in_h_re[0]),
    .lane_h_im  (lane_in_h_im[0]),
    .lane_v_re  (lane_in_v_re[0]),
    .lane_v_im  (lane_in_v_im[0]),
    .lane_chan  (lane_in_chan[0]),
    .lane_dwell (lane_in_dwell[0])
  );

  xpc_ingress u_ingress1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (in1_valid),
    .in_ready   (in1_ready),
    .in_h_re    (in1_h_re),
    .in_h_im    (in1_h_im),
    .in_v_re    (in1_v_re),
    .in_v_im    (in1_v_im),
    .in_chan    (in1_chan),
    .in_dwell   (in1_dwell),
    .lane_ready (lane_in_ready[1]),
    .accept     (~cfg_stale),
    .lane_valid (lane_in_valid[1]),
    .lane_h_re  (lane_in_h_re[1]),
    .lane_h_im  (lane_in_h_im[1]),
    .lane_v_re  (lane_in_v_re[1]),
    .lane_v_im  (lane_in_v_im[1]),
    .lane_chan  (lane_in_chan[1]),
    .lane_dwell (lane_in_dwell[1])
  );

  xpc_ingress u_ingress2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (in2_valid),
    .in_ready   (in2_ready),
    .in_h_re    (in2_h_re),
    .in_h_im    (in2_h_im),
    .in_v_re    (in2_v_re),
    .in_v_im    (in2_v_im),
    .in_chan    (in2_chan),
    .in_dwell   (in2_dwell),
    .lane_ready (lane_in_ready[2]),
    .accept     (~cfg_stale),
    .lane_valid (lane_in_valid[2]),
    .lane_h_re  (lane_in_h_re[2]),
    .lane_h_im  (lane_in_h_im[2]),
    .lane_v_re  (lane_in_v_re[2]),
    .lane_v_im  (lane_in_v_im[2]),
    .lane_chan  (lane_in_chan[2]),
    .lane_dwell (lane_in_dwell[2])
  );

  xpc_ingress u_ingress3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (in3_valid),
    .in_ready   (in3_ready),
    .in_h_re    (in3_h_re),
    .in_h_im    (in3_h_im),
    .in_v_re    (in3_v_re),
    .in_v_im    (in3_v_im),
    .in_chan    (in3_chan),
    .in_dwell   (in3_dwell),
    .lane_ready (lane_in_ready[3]),
    .accept     (~cfg_stale),
    .lane_valid (lane_in_valid[3]),
    .lane_h_re  (lane_in_h_re[3]),
    .lane_h_im  (lane_in_h_im[3]),
    .lane_v_re  (lane_in_v_re[3]),
    .lane_v_im  (lane_in_v_im[3]),
    .lane_chan  (lane_in_chan[3]),
    .lane_dwell (lane_in_dwell[3])
  );

  // egress banks
  xpc_egress u_egress0 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[0]),
    .lane_h_re  (lane_out_h_re[0]),
    .lane_h_im  (lane_out_h_im[0]),
    .lane_v_re  (lane_out_v_re[0]),
    .lane_v_im  (lane_out_v_im[0]),
    .lane_chan  (lane_out_chan[0]),
    .lane_dwell (lane_out_dwell[0]),
    .out_valid  (out0_valid),
    .out_h_re   (out0_h_re),
    .out_h_im   (out0_h_im),
    .out_v_re   (out0_v_re),
    .out_v_im   (out0_v_im),
    .out_chan   (out0_chan),
    .out_dwell  (out0_dwell)
  );

  xpc_egress u_egress1 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[1]),
    .lane_h_re  (lane_out_h_re[1]),
    .lane_h_im  (lane_out_h_im[1]),
    .lane_v_re  (lane_out_v_re[1]),
    .lane_v_im  (lane_out_v_im[1]),
    .lane_chan  (lane_out_chan[1]),
    .lane_dwell (lane_out_dwell[1]),
    .out_valid  (out1_valid),
    .out_h_re   (out1_h_re),
    .out_h_im   (out1_h_im),
    .out_v_re   (out1_v_re),
    .out_v_im   (out1_v_im),
    .out_chan   (out1_chan),
    .out_dwell  (out1_dwell)
  );

  xpc_egress u_egress2 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[2]),
    .lane_h_re  (lane_out_h_re[2]),
    .lane_h_im  (lane_out_h_im[2]),
    .lane_v_re  (lane_out_v_re[2]),
    .lane_v_im  (lane_out_v_im[2]),
    .lane_chan  (lane_out_chan[2]),
    .lane_dwell (lane_out_dwell[2]),
    .out_valid  (out2_valid),
    .out_h_re   (out2_h_re),
    .out_h_im   (out2_h_im),
    .out_v_re   (out2_v_re),
    .out_v_im   (out2_v_im),
    .out_chan   (out2_chan),
    .out_dwell  (out2_dwell)
  );

  xpc_egress u_egress3 (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[3]),
    .lane_h_re  (lane_out_h_re[3]),
    .lane_h_im  (lane_out_h_im[3]),
    .lane_v_re  (lane_out_v_re[3]),
    .lane_v_im  (lane_out_v_im[3]),
    .lane_chan  (lane_out_chan[3]),
    .lane_dwell (lane_out_dwell[3]),
    .out_valid  (out3_valid),
    .out_h_re   (out3_h_re),
    .out_h_im   (out3_h_im),
    .out_v_re   (out3_v_re),
    .out_v_im   (out3_v_im),
    .out_chan   (out3_chan),
    .out_dwell  (out3_dwell)
  );

  // lanes
  xpc_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .in_valid      (lane_in_valid[0]),
    .in_ready      (lane_in_ready[0]),
    .in_h_re       (lane_in_h_re[0]),
    .in_h_im       (lane_in_h_im[0]),
    .in_v_re       (lane_in_v_re[0]),
    .in_v_im       (lane_in_v_im[0]),
    .in_chan       (lane_in_chan[0]),
    .in_dwell      (lane_in_dwell[0]),
    .out_valid     (lane_out_valid[0]),
    .out_h_re      (lane_out_h_re[0]),
    .out_h_im      (lane_out_h_im[0]),
    .out_v_re      (lane_out_v_re[0]),
    .out_v_im      (lane_out_v_im[0]),
    .out_chan      (lane_out_chan[0]),
    .out_dwell     (lane_out_dwell[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_step      (cfg_step[0]),
    .cfg_leak      (cfg_leak[0]),
    .cfg_avg       (cfg_avg[0]),
    .cfg_freeze    (cfg_freeze[0]),
    .cfg_snap_addr (cfg_snap_addr[0]),
    .cfg_clear     (cfg_clear[0]),
    .tel_sel       (tel_sel[0]),
    .tel_req       (tel_req[0]),
    .tel_data      (tel_data[0]),
    .tel_busy      (tel_busy[0]),
    .bist_req      (bist_req),
    .bist_idle     (bist_idle[0]),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail[0])
  );

  xpc_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .in_valid      (lane_in_valid[1]),
    .in_ready      (lane_in_ready[1]),
    .in_h_re       (lane_in_h_re[1]),
    .in_h_im       (lane_in_h_im[1]),
    .in_v_re       (lane_in_v_re[1]),
    .in_v_im       (lane_in_v_im[1]),
    .in_chan       (lane_in_chan[1]),
    .in_dwell      (lane_in_dwell[1]),
    .out_valid     (lane_out_valid[1]),
    .out_h_re      (lane_out_h_re[1]),
    .out_h_im      (lane_out_h_im[1]),
    .out_v_re      (lane_out_v_re[1]),
    .out_v_im      (lane_out_v_im[1]),
    .out_chan      (lane_out_chan[1]),
    .out_dwell     (lane_out_dwell[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_step      (cfg_step[1]),
    .cfg_leak      (cfg_leak[1]),
    .cfg_avg       (cfg_avg[1]),
    .cfg_freeze    (cfg_freeze[1]),
    .cfg_snap_addr (cfg_snap_addr[1]),
    .cfg_clear     (cfg_clear[1]),
    .tel_sel       (tel_sel[1]),
    .tel_req       (tel_req[1]),
    .tel_data      (tel_data[1]),
    .tel_busy      (tel_busy[1]),
    .bist_req      (bist_req),
    .bist_idle     (bist_idle[1]),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail[1])
  );

  xpc_lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .in_valid      (lane_in_valid[2]),
    .in_ready      (lane_in_ready[2]),
    .in_h_re       (lane_in_h_re[2]),
    .in_h_im       (lane_in_h_im[2]),
    .in_v_re       (lane_in_v_re[2]),
    .in_v_im       (lane_in_v_im[2]),
    .in_chan       (lane_in_chan[2]),
    .in_dwell      (lane_in_dwell[2]),
    .out_valid     (lane_out_valid[2]),
    .out_h_re      (lane_out_h_re[2]),
    .out_h_im      (lane_out_h_im[2]),
    .out_v_re      (lane_out_v_re[2]),
    .out_v_im      (lane_out_v_im[2]),
    .out_chan      (lane_out_chan[2]),
    .out_dwell     (lane_out_dwell[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_step      (cfg_step[2]),
    .cfg_leak      (cfg_leak[2]),
    .cfg_avg       (cfg_avg[2]),
    .cfg_freeze    (cfg_freeze[2]),
    .cfg_snap_addr (cfg_snap_addr[2]),
    .cfg_clear     (cfg_clear[2]),
    .tel_sel       (tel_sel[2]),
    .tel_req       (tel_req[2]),
    .tel_data      (tel_data[2]),
    .tel_busy      (tel_busy[2]),
    .bist_req      (bist_req),
    .bist_idle     (bist_idle[2]),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail[2])
  );

  xpc_lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .in_valid      (lane_in_valid[3]),
    .in_ready      (lane_in_ready[3]),
    .in_h_re       (lane_in_h_re[3]),
    .in_h_im       (lane_in_h_im[3]),
    .in_v_re       (lane_in_v_re[3]),
    .in_v_im       (lane_in_v_im[3]),
    .in_chan       (lane_in_chan[3]),
    .in_dwell      (lane_in_dwell[3]),
    .out_valid     (lane_out_valid[3]),
    .out_h_re      (lane_out_h_re[3]),
    .out_h_im      (lane_out_h_im[3]),
    .out_v_re      (lane_out_v_re[3]),
    .out_v_im      (lane_out_v_im[3]),
    .out_chan      (lane_out_chan[3]),
    .out_dwell     (lane_out_dwell[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_step      (cfg_step[3]),
    .cfg_leak      (cfg_leak[3]),
    .cfg_avg       (cfg_avg[3]),
    .cfg_freeze    (cfg_freeze[3]),
    .cfg_snap_addr (cfg_snap_addr[3]),
    .cfg_clear     (cfg_clear[3]),
    .tel_sel       (tel_sel[3]),
    .tel_req       (tel_req[3]),
    .tel_data      (tel_data[3]),
    .tel_busy      (tel_busy[3]),
    .bist_req      (bist_req),
    .bist_idle     (bist_idle[3]),
    .bist_en       (bist_en),
    .bist_port     (bist_port),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail[3])
  );

  assign scan_out[18:16] = 3'b000;

  // register file
  xpc_regfile u_regfile (
    .pclk           (pclk),
    .rst_n          (rst_apb_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .apb_reset      (apb_reset),
    .word_enable    (word_enable),
    .word_step      (word_step),
    .word_leak      (word_leak),
    .word_avg       (word_avg),
    .word_freeze    (word_freeze),
    .word_snap_addr (word_snap_addr),
    .word_toggle    (word_toggle),
    .tel_req        (tel_xfer_req),
    .tel_ack        (tel_xfer_ack),
    .tel_lane       (tel_xfer_lane),
    .tel_word       (tel_xfer_word),
    .tel_value      (tel_value),
    .core_in_reset  (core_in_reset),
    .lane_busy      (lane_busy),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail_held)
  );

  // core side of the crossings
  xpc_crossing u_crossing (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .apb_reset      (apb_reset),
    .word_enable    (word_enable),
    .word_step      (word_step),
    .word_leak      (word_leak),
    .word_avg       (word_avg),
    .word_freeze    (word_freeze),
    .word_snap_addr (word_snap_addr),
    .word_toggle    (word_toggle),
    .cfg_enable     (cfg_enable),
    .cfg_step       (cfg_step),
    .cfg_leak       (cfg_leak),
    .cfg_avg        (cfg_avg),
    .cfg_freeze     (cfg_freeze),
    .cfg_snap_addr  (cfg_snap_addr),
    .cfg_clear      (cfg_clear),
    .bist_start     (bist_start),
    .cfg_stale      (cfg_stale),
    .tel_req        (tel_xfer_req),
    .tel_ack        (tel_xfer_ack),
    .tel_lane       (tel_xfer_lane),
    .tel_word       (tel_xfer_word),
    .tel_value      (tel_value),
    .lane_tel_sel   (tel_sel),
    .lane_tel_req   (tel_req),
    .lane_tel_data  (tel_data),
    .lane_tel_busy  (tel_busy),
    .lane_busy      (lane_busy),
    .core_in_reset  (core_in_reset)
  );

  // memory bist
  xpc_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .lane_idle  (bist_idle),
    .lane_fail  (bist_fail),
    .bist_req   (bist_req),
    .bist_en    (bist_en),
    .bist_port  (bist_port),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .running    (bist_running),
    .done       (bist_done),
    .fail       (bist_fail_held)
  );

endmodule
