module xpc_lane #(
  parameter int WEIGHT_BITS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [9:0]  in_h_re,
  input  logic [9:0]  in_h_im,
  input  logic [9:0]  in_v_re,
  input  logic [9:0]  in_v_im,
  input  logic [3:0]  in_chan,
  input  logic [3:0]  in_dwell,

  output logic        out_valid,
  output logic [9:0]  out_h_re,
  output logic [9:0]  out_h_im,
  output logic [9:0]  out_v_re,
  output logic [9:0]  out_v_im,
  output logic [3:0]  out_chan,
  output logic [3:0]  out_dwell,

  input  logic [15:0] cfg_enable,
  input  logic [3:0]  cfg_step,
  input  logic [3:0]  cfg_leak,
  input  logic [3:0]  cfg_avg,
  input  logic        cfg_freeze,
  input  logic [7:0]  cfg_snap_addr,
  input  logic        cfg_clear,

  input  logic [2:0]  tel_sel,
  input  logic        tel_req,
  output logic [31:0] tel_data,
  output logic        tel_busy,

  input  logic        bist_req,
  output logic        bist_idle,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [5:0]  bist_fail
);

  localparam int W = WEIGHT_BITS;

  // scan chains are stitched after the floorplan, so scan_in is unread here
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  logic reset_n;

  xpc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // requests registered at the pins on the free clock, since they open the root gate
  // A gate that opened on a change would need the pins in its enable.
  logic [15:0] enable;
  logic        clear;
  logic        bist_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= '0;
      clear <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      enable <= cfg_enable;
      clear <= cfg_clear;
      bist_request <= bist_req;
    end
  end

  logic root_enable;
  logic root_clk;

  xpc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // sequencing
  logic              read_weight;
  logic              read_power;
  logic [7:0]        read_address;
  logic [31:0]       w_hv_read_data;
  logic [31:0]       w_vh_read_data;
  logic [31:0]       power_read_data;
  logic              write_weight;
  logic              write_power;
  logic [7:0]        write_address;
  logic [31:0]       w_hv_write_data;
  logic [31:0]       w_vh_write_data;
  logic [31:0]       power_write_data;
  logic [6:0]        stage_valid;
  logic signed [9:0] sample_h_re;
  logic signed [9:0] sample_h_im;
  logic signed [9:0] sample_v_re;
  logic signed [9:0] sample_v_im;
  logic signed [9:0] capture_h_re;
  logic signed [9:0] capture_h_im;
  logic signed [9:0] capture_v_re;
  logic signed [9:0] capture_v_im;
  logic [2*W-1:0]    capture_w_hv;
  logic [2*W-1:0]    capture_w_vh;
  logic [31:0]       capture_power;
  logic [3:0]        average_shift;
  logic [3:0]        step_shift;
  logic [3:0]        leak_shift;
  logic              freeze;
  logic [2*W-1:0]    w_hv_update;
  logic [2*W-1:0]    w_vh_update;
  logic              saturated;
  logic [31:0]       power_update;
  logic signed [9:0] y_h_re;
  logic signed [9:0] y_h_im;
  logic signed [9:0] y_v_re;
  logic signed [9:0] y_v_im;
  logic              ingress_valid;
  logic              sample_write;
  logic              accepted;
  logic              sweep_start;
  logic              write_back_dropped;
  logic              write_back_saturated;
  logic              snapshot_taken;
  logic              bist_start;

  xpc_lane_sequencer #(
    .WEIGHT_BITS (W)
  ) u_sequencer (
    .clk                  (root_clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_h_re              (in_h_re),
    .in_h_im              (in_h_im),
    .in_v_re              (in_v_re),
    .in_v_im              (in_v_im),
    .in_chan              (in_chan),
    .in_dwell             (in_dwell),
    .in_ready             (in_ready),
    .cfg_enable           (enable),
    .cfg_step             (cfg_step),
    .cfg_leak             (cfg_leak),
    .cfg_avg              (cfg_avg),
    .cfg_freeze           (cfg_freeze),
    .cfg_snap_addr        (cfg_snap_addr),
    .cfg_clear            (clear),
    .bist_req             (bist_request),
    .bist_idle            (bist_idle),
    .bist_start           (bist_start),
    .tel_busy             (tel_busy),
    .root_enable          (root_enable),
    .read_weight          (read_weight),
    .read_power           (read_power),
    .read_address         (read_address),
    .w_hv_read_data       (w_hv_read_data),
    .w_vh_read_data       (w_vh_read_data),
    .power_read_data      (power_read_data),
    .write_weight         (write_weight),
    .write_power          (write_power),
    .write_address        (write_address),
    .w_hv_write_data      (w_hv_write_data),
    .w_vh_write_data      (w_vh_write_data),
    .power_write_data     (power_write_data),
    .pipeline_valid       (stage_valid),
    .sample_h_re          (sample_h_re),
    .sample_h_im          (sample_h_im),
    .sample_v_re          (sample_v_re),
    .sample_v_im          (sample_v_im),
    .capture_h_re         (capture_h_re),
    .capture_h_im         (capture_h_im),
    .capture_v_re         (capture_v_re),
    .capture_v_im         (capture_v_im),
    .capture_w_hv         (capture_w_hv),
    .capture_w_vh         (capture_w_vh),
    .capture_power        (capture_power),
    .average_shift        (average_shift),
    .step_shift           (step_shift),
    .leak_shift           (leak_shift),
    .freeze               (freeze),
    .w_hv_update          (w_hv_update),
    .w_vh_update          (w_vh_update),
    .saturated            (saturated),
    .power_update         (power_update),
    .y_h_re               (y_h_re),
    .y_h_im               (y_h_im),
    .y_v_re               (y_v_re),
    .y_v_im               (y_v_im),
    .out_valid            (out_valid),
    .out_h_re             (out_h_re),
    .out_h_im             (out_h_im),
    .out_v_re             (out_v_re),
    .out_v_im             (out_v_im),
    .out_chan             (out_chan),
    .out_dwell            (out_dwell),
    .ingress_valid        (ingress_valid),
    .sample_write         (sample_write),
    .accepted             (accepted),
    .sweep_start          (sweep_start),
    .write_back_dropped   (write_back_dropped),
    .write_back_saturated (write_back_saturated),
    .snapshot_taken       (snapshot_taken)
  );

  // data path
  xpc_lane_cross_weight #(
    .WEIGHT_BITS (W)
  ) u_cross_weight (
    .clk           (root_clk),
    .scan_en       (scan_en),
    .valid_capture (stage_valid[1]),
    .valid_product (stage_valid[2]),
    .h_re          (capture_h_re),
    .h_im          (capture_h_im),
    .v_re          (capture_v_re),
    .v_im          (capture_v_im),
    .a_re          (capture_w_hv[W-1:0]),
    .a_im          (capture_w_hv[2*W-1:W]),
    .b_re          (capture_w_vh[W-1:0]),
    .b_im          (capture_w_vh[2*W-1:W]),
    .y_h_re        (y_h_re),
    .y_h_im        (y_h_im),
    .y_v_re        (y_v_re),
    .y_v_im        (y_v_im)
  );

  logic signed [19:0] c_re;
  logic signed [19:0] c_im;

  xpc_lane_correlator u_correlator (
    .clk           (root_clk),
    .scan_en       (scan_en),
    .valid_output  (stage_valid[3]),
    .valid_product (stage_valid[4]),
    .y_h_re        (y_h_re),
    .y_h_im        (y_h_im),
    .y_v_re        (y_v_re),
    .y_v_im        (y_v_im),
    .c_re          (c_re),
    .c_im          (c_im)
  );

  logic signed [8:0] old_mantissa;
  logic [4:0]        old_exponent;

  xpc_lane_power u_power (
    .clk           (root_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[6:0]),
    .h_re          (sample_h_re),
    .h_im          (sample_h_im),
    .v_re          (sample_v_re),
    .v_im          (sample_v_im),
    .power_read    (capture_power),
    .average_shift (average_shift),
    .old_mantissa  (old_mantissa),
    .old_exponent  (old_exponent),
    .power_write   (power_update)
  );

  xpc_lane_update #(
    .WEIGHT_BITS (W)
  ) u_update (
    .clk          (root_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[6:1]),
    .w_hv_read    (capture_w_hv),
    .w_vh_read    (capture_w_vh),
    .old_mantissa (old_mantissa),
    .old_exponent (old_exponent),
    .c_re         (c_re),
    .c_im         (c_im),
    .step_shift   (step_shift),
    .leak_shift   (leak_shift),
    .freeze       (freeze),
    .w_hv_write   (w_hv_update),
    .w_vh_write   (w_vh_update),
    .saturated    (saturated)
  );

  // BIST registers at the pins, clocked only in the lane's BIST state and to clear the fail bits
  // The controller raises bist_en and starts operations only after every lane
  // is idle, and ends them before it lowers bist_req.
  logic       bist_mode;
  logic [5:0] collar_fail;
  logic       bist_pin_clk;
  logic       bist_en_q;
  logic       bist_port_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  assign bist_mode = bist_idle;

  xpc_clock_gate u_bist_pin_gate (
    .clk         (root_clk),
    .enable      (bist_mode | bist_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (bist_pin_clk)
  );

  always_ff @(posedge bist_pin_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_en_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_fail <= bist_start ? 6'b000000 : collar_fail;
    end
  end

  always_ff @(posedge bist_pin_clk) begin
    bist_port_q <= bist_port;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // state macros and their collars
  logic        macro_bist_en;
  logic [2:0]  collar_a_enable;
  logic [2:0]  collar_a_write;
  logic [2:0]  collar_a_read;
  logic [2:0]  collar_b_enable;
  logic [2:0]  collar_b_write;
  logic [2:0]  collar_b_read;
  logic [7:0]  collar_address [0:2];
  logic [31:0] collar_data [0:2];
  logic [31:0] a_read_data [0:2];
  logic [31:0] b_read_data [0:2];
  logic [2:0]  macro_read;
  logic [2:0]  macro_write;
  logic [31:0] macro_write_data [0:2];

  // bist_en reaches the macros only while the lane is in BIST
  assign macro_bist_en = bist_en_q & bist_mode;

  assign macro_read = {read_power, read_weight, read_weight};
  assign macro_write = {write_power, write_weight, write_weight};
  assign macro_write_data[0] = w_hv_write_data;
  assign macro_write_data[1] = w_vh_write_data;
  assign macro_write_data[2] = power_write_data;
  assign w_hv_read_data = a_read_data[0];
  assign w_vh_read_data = a_read_data[1];
  assign power_read_data = a_read_data[2];

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    xpc_lane_bist u_collar (
      .clk         (root_clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .enable      (bist_mode),
      .clear       (bist_start),
      .bist_port   (bist_port_q),
      .bist_write  (bist_write_q),
      .bist_read   (bist_read_q),
      .bist_addr   (bist_addr_q),
      .bist_data   (bist_data_q),
      .a_enable    (collar_a_enable[macro]),
      .a_write     (collar_a_write[macro]),
      .a_read      (collar_a_read[macro]),
      .b_enable    (collar_b_enable[macro]),
      .b_write     (collar_b_write[macro]),
      .b_read      (collar_b_read[macro]),
      .address     (collar_address[macro]),
      .data        (collar_data[macro]),
      .a_read_data (a_read_data[macro]),
      .b_read_data (b_read_data[macro]),
      .fail        (collar_fail[2*macro+1:2*macro])
    );

    xpc_sram u_sram (
      .clk              (root_clk),
      .rst_n            (reset_n),
      .test_mode        (test_mode),
      .read_enable      (macro_read[macro]),
      .read_address     (read_address),
      .read_data        (a_read_data[macro]),
      .write_enable     (macro_write[macro]),
      .write_address    (write_address),
      .write_data       (macro_write_data[macro]),
      .bist_en          (macro_bist_en),
      .bist_a_enable    (collar_a_enable[macro]),
      .bist_a_write     (collar_a_write[macro]),
      .bist_a_read      (collar_a_read[macro]),
      .bist_b_enable    (collar_b_enable[macro]),
      .bist_b_write     (collar_b_write[macro]),
      .bist_b_read      (collar_b_read[macro]),
      .bist_address     (collar_address[macro]),
      .bist_data        (collar_data[macro]),
      .bist_b_read_data (b_read_data[macro])
    );
  end

  // telemetry
  xpc_lane_telemetry u_telemetry (
    .clk            (clk),
    .root_clk       (root_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear          (sweep_start),
    .accepted       (accepted),
    .dropped        (write_back_dropped),
    .saturated      (write_back_saturated),
    .snapshot       (snapshot_taken),
    .snapshot_w_hv  (w_hv_write_data),
    .snapshot_w_vh  (w_vh_write_data),
    .snapshot_power (power_write_data),
    .tel_sel        (tel_sel),
    .tel_req        (tel_req),
    .tel_data       (tel_data)
  );

  // write nine edges after read
  assert property (@(posedge clk) disable iff (!reset_n)
    sample_write |-> $past(ingress_valid, 9) && ($past(read_address, 9) == write_address))
    else $error("write-back not nine edges after its read");

  // the controller takes the fail bits on the edge at which it lowers bist_req
  assert property (@(posedge clk) disable iff (!reset_n)
    !bist_req |-> !$past(bist_read_q, 1) && !$past(bist_read_q, 2) && !$past(bist_read_q, 3) && !$past(bist_read_q, 4)
                  && !$past(bist_read_q, 5))
    else $error("BIST read still in a collar when the fail bits are taken");

  assert property (@(posedge clk) disable iff (!reset_n)
    WEIGHT_BITS >= 4 && WEIGHT_BITS <= 16)
    else $error("WEIGHT_BITS outside 4 to 16");

endmodule
