module xpc_lane_sequencer #(
  parameter int WEIGHT_BITS = 14
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  logic [9:0]                    in_h_re,
  input  logic [9:0]                    in_h_im,
  input  logic [9:0]                    in_v_re,
  input  logic [9:0]                    in_v_im,
  input  logic [3:0]                    in_chan,
  input  logic [3:0]                    in_dwell,
  output logic                          in_ready,

  input  logic [15:0]                   cfg_enable,
  input  logic [3:0]                    cfg_step,
  input  logic [3:0]                    cfg_leak,
  input  logic [3:0]                    cfg_avg,
  input  logic                          cfg_freeze,
  input  logic [7:0]                    cfg_snap_addr,
  input  logic                          cfg_clear,

  input  logic                          bist_req,
  output logic                          bist_idle,
  output logic                          bist_start,
  output logic                          tel_busy,
  output logic                          root_enable,

  output logic                          read_weight,
  output logic                          read_power,
  output logic [7:0]                    read_address,
  input  logic [31:0]                   w_hv_read_data,
  input  logic [31:0]                   w_vh_read_data,
  input  logic [31:0]                   power_read_data,
  output logic                          write_weight,
  output logic                          write_power,
  output logic [7:0]                    write_address,
  output logic [31:0]                   w_hv_write_data,
  output logic [31:0]                   w_vh_write_data,
  output logic [31:0]                   power_write_data,

  output logic [6:0]                    pipeline_valid,
  output logic signed [9:0]             sample_h_re,
  output logic signed [9:0]             sample_h_im,
  output logic signed [9:0]             sample_v_re,
  output logic signed [9:0]             sample_v_im,
  output logic signed [9:0]             capture_h_re,
  output logic signed [9:0]             capture_h_im,
  output logic signed [9:0]             capture_v_re,
  output logic signed [9:0]             capture_v_im,
  output logic [2*WEIGHT_BITS-1:0]      capture_w_hv,
  output logic [2*WEIGHT_BITS-1:0]      capture_w_vh,
  output logic [31:0]                   capture_power,
  output logic [3:0]                    average_shift,
  output logic [3:0]                    step_shift,
  output logic [3:0]                    leak_shift,
  output logic                          freeze,
  input  logic [2*WEIGHT_BITS-1:0]      w_hv_update,
  input  logic [2*WEIGHT_BITS-1:0]      w_vh_update,
  input  logic                          saturated,
  input  logic [31:0]                   power_update,
  input  logic [9:0]                    y_h_re,
  input  logic [9:0]                    y_h_im,
  input  logic [9:0]                    y_v_re,
  input  logic [9:0]                    y_v_im,

  output logic                          out_valid,
  output logic [9:0]                    out_h_re,
  output logic [9:0]                    out_h_im,
  output logic [9:0]                    out_v_re,
  output logic [9:0]                    out_v_im,
  output logic [3:0]                    out_chan,
  output logic [3:0]                    out_dwell,

  output logic                          ingress_valid,
  output logic                          sample_write,
  output logic                          accepted,
  output logic                          sweep_start,
  output logic                          write_back_dropped,
  output logic                          write_back_saturated,
  output logic                          snapshot_taken
);

  localparam int W = WEIGHT_BITS;
  localparam int PAD = 16 - W;
  localparam logic [31:0] INITIAL_POWER = {9'd255, 5'd0, 18'd0};
  localparam logic [31:0] WEIGHT_PADDING = ~{{PAD{1'b0}}, {W{1'b1}}, {PAD{1'b0}}, {W{1'b1}}};

  typedef enum logic [2:0] {
    RUN,
    STOP,
    DRAIN,
    SWEEP,
    WAKE,
    BIST
  } lane_state_t;

  lane_state_t state;
  lane_state_t state_next;
  logic [1:0]  stop_count;
  logic [7:0]  sweep_count;
  logic        sweep_request;
  logic        clear_request;
  logic        bist_req_seen;
  logic        accepting;
  logic        pipeline_empty;
  logic        request;
  logic        sweep_write;
  logic        sweep_begin;

  logic [8:0]  stage_valid;

  // stop, drain and sweep
  // samples are taken in RUN and STOP only, as the top's ingress path empties within the three cycles of STOP
  assign accepting = (state == RUN) | (state == STOP);
  assign pipeline_empty = !ingress_valid & !(|stage_valid) & !write_power & !write_weight;
  assign request = sweep_request | clear_request | cfg_clear | bist_req;
  assign sweep_write = state == SWEEP;
  assign sweep_begin = (state == DRAIN) & (state_next == SWEEP);
  assign sweep_start = sweep_write & (sweep_count == 8'd0);
  assign bist_start = bist_req & !bist_req_seen;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (request) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (stop_count == 2'd2) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_empty) begin
          if (bist_req) begin
            state_next = BIST;
          end else if (sweep_request | clear_request) begin
            state_next = SWEEP;
          end else begin
            state_next = WAKE;
          end
        end
      end
      SWEEP: begin
        if (sweep_count == 8'd255) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        if (request) begin
          state_next = STOP;
        end else begin
          state_next = RUN;
        end
      end
      BIST: begin
        if (!bist_req) begin
          state_next = STOP;
        end
      end
      default: begin
        state_next = STOP;
      end
    endcase
  end

  // a clear that arrives during a sweep or BIST is served by a sweep of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOP;
      stop_count <= '0;
      sweep_request <= 1'b1;
      clear_request <= 1'b0;
      bist_req_seen <= 1'b0;
      in_ready <= 1'b0;
      tel_busy <= 1'b0;
      bist_idle <= 1'b0;
    end else begin
      state <= state_next;
      stop_count <= (state == STOP) ? stop_count + 2'd1 : 2'd0;
      if (sweep_begin) begin
        sweep_request <= 1'b0;
      end else if ((state == BIST) & !bist_req) begin
        sweep_request <= 1'b1;
      end
      if (cfg_clear) begin
        clear_request <= 1'b1;
      end else if (sweep_begin & !sweep_request) begin
        clear_request <= 1'b0;
      end
      bist_req_seen <= bist_req;
      in_ready <= state_next == RUN;
      tel_busy <= state_next != RUN;
      bist_idle <= state_next == BIST;
    end
  end

  // the sweep counter is clocked only during a sweep and on its return to zero
  logic sweep_clk;

  xpc_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_write | (|sweep_count) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_write ? sweep_count + 8'd1 : 8'd0;
    end
  end

  // ingress register, with the configuration of the sample
  // Its gate sees in_valid alone. The channel enable goes only into the valid
  // flop, so a disabled channel's sample is loaded and then dropped here.
  logic        ingress_load;
  logic        ingress_clk;
  logic [7:0]  ingress_address;
  logic [9:0]  ingress_h_re;
  logic [9:0]  ingress_h_im;
  logic [9:0]  ingress_v_re;
  logic [9:0]  ingress_v_im;
  logic [12:0] ingress_config;
  logic [7:0]  ingress_snap_address;
  logic        ingress_snap;

  assign ingress_load = in_valid & accepting;

  xpc_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_load),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_address <= {in_dwell, in_chan};
    ingress_h_re <= in_h_re;
    ingress_h_im <= in_h_im;
    ingress_v_re <= in_v_re;
    ingress_v_im <= in_v_im;
    ingress_config <= {cfg_freeze, cfg_avg, cfg_leak, cfg_step};
    ingress_snap_address <= cfg_snap_addr;
  end

  assign ingress_snap = ingress_address == ingress_snap_address;

  // marking against the configuration of R, which holds the last marked one
  logic [12:0] config_0;
  logic        config_fresh;
  logic        config_mark;
  logic        config_0_clk;
  logic [6:0]  config_marker;
  logic        config_clk;

  assign config_mark = ingress_valid & (config_fresh | (ingress_config != config_0));

  xpc_clock_gate u_config_ingress_gate (
    .clk         (clk),
    .enable      (config_mark),
    .test_enable (scan_en),
    .gated_clk   (config_0_clk)
  );

  always_ff @(posedge config_0_clk) begin
    config_0 <= ingress_config;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_fresh <= 1'b1;
    end else if (ingress_valid) begin
      config_fresh <= 1'b0;
    end
  end

  // a marker follows each marked sample from R, and the stage registers behind R shift while one is in flight
  logic marker_clk;

  xpc_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (config_mark | (|config_marker) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_marker <= '0;
    end else begin
      config_marker <= {config_marker[5:0], config_mark};
    end
  end

  xpc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (|config_marker),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // valid flops stay on the root branch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      ingress_valid <= ingress_load & cfg_enable[in_chan];
      stage_valid <= {stage_valid[7:0], ingress_valid};
    end
  end

  assign accepted = ingress_valid;
  assign pipeline_valid = stage_valid[6:0];

  // stage registers
  logic [7:0] address [0:7];
  logic       drop [0:7];
  logic       snap [0:7];
  logic [3:0] leak [0:7];
  logic       frozen [0:7];
  logic [3:0] step [0:6];
  logic [3:0] average [0:3];
  logic [7:0] stage_clk;

  // hazards at distances 1 to 8
  logic [7:0] hit;
  logic       hazard;
  logic       forward_power;
  logic       forward_weight;

  for (genvar stage = 0; stage < 8; stage++) begin : g_hazard
    assign hit[stage] = stage_valid[stage] & !drop[stage] & (address[stage] == ingress_address);
  end

  assign hazard = ingress_valid & (|hit);

  // at distance 9 the read would meet the write on one edge, so it is not issued and the written word is forwarded
  assign forward_power = ingress_valid & write_power & (write_address == ingress_address);
  assign forward_weight = forward_power & write_weight;

  assign read_power = ingress_valid & !forward_power;
  assign read_weight = ingress_valid & !forward_weight;
  assign read_address = ingress_address;

  logic       forward_power_0;
  logic       forward_weight_0;
  logic [7:0] address_0;
  logic       drop_0;
  logic       snap_0;
  logic [3:0] leak_0;
  logic       frozen_0;
  logic [3:0] step_0;
  logic [3:0] average_0;

  assign {frozen_0, average_0, leak_0, step_0} = config_0;

  xpc_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  assign address[0] = address_0;
  assign drop[0] = drop_0;
  assign snap[0] = snap_0;
  assign leak[0] = leak_0;
  assign frozen[0] = frozen_0;
  assign step[0] = step_0;
  assign average[0] = average_0;

  always_ff @(posedge stage_clk[0]) begin
    address_0 <= ingress_address;
    drop_0 <= hazard;
    snap_0 <= ingress_snap;
    forward_power_0 <= forward_power;
    forward_weight_0 <= forward_weight;
    sample_h_re <= ingress_h_re;
    sample_h_im <= ingress_h_im;
    sample_v_re <= ingress_v_re;
    sample_v_im <= ingress_v_im;
  end

  // copy of the word that port B latches, for distance 9
  logic                 forward_clk;
  logic [2*W-1:0]       forward_w_hv;
  logic [2*W-1:0]       forward_w_vh;
  logic [31:0]          forward_power_word;
  logic [2*W-1:0]       w_hv_write;
  logic [2*W-1:0]       w_vh_write;

  xpc_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_power),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_w_hv <= w_hv_write;
    forward_w_vh <= w_vh_write;
    forward_power_word <= power_write_data;
  end

  // capture at the macro pins
  // The macro's clock-to-output leaves room for no more than a setup time, so the
  // capture registers take the pins directly and the distance-9 select follows them.
  logic           unused_padding;
  logic [2*W-1:0] macro_w_hv;
  logic [2*W-1:0] macro_w_vh;
  logic [31:0]    macro_power;
  logic [1:0]     forward_power_1;
  logic [3:0]     forward_weight_1;

  assign unused_padding = ^((w_hv_read_data | w_vh_read_data) & WEIGHT_PADDING);

  always_ff @(posedge stage_clk[1]) begin
    macro_w_hv <= {w_hv_read_data[W+15:16], w_hv_read_data[W-1:0]};
    macro_w_vh <= {w_vh_read_data[W+15:16], w_vh_read_data[W-1:0]};
    macro_power <= power_read_data;
    forward_power_1 <= {2{forward_power_0}};
    forward_weight_1 <= {4{forward_weight_0}};
    capture_h_re <= sample_h_re;
    capture_h_im <= sample_h_im;
    capture_v_re <= sample_v_re;
    capture_v_im <= sample_v_im;
  end

  // the copy is held for R + 1, as a forward of the next sample may load it again on that edge
  logic           hold_clk;
  logic [2*W-1:0] held_w_hv;
  logic [2*W-1:0] held_w_vh;
  logic [31:0]    held_power;

  xpc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[0] & forward_power_0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_w_hv <= forward_w_hv;
    held_w_vh <= forward_w_vh;
    held_power <= forward_power_word;
  end

  // one select flop per component, to keep the fanout of each to a word
  assign capture_w_hv[W-1:0] = forward_weight_1[0] ? held_w_hv[W-1:0] : macro_w_hv[W-1:0];
  assign capture_w_hv[2*W-1:W] = forward_weight_1[1] ? held_w_hv[2*W-1:W] : macro_w_hv[2*W-1:W];
  assign capture_w_vh[W-1:0] = forward_weight_1[2] ? held_w_vh[W-1:0] : macro_w_vh[W-1:0];
  assign capture_w_vh[2*W-1:W] = forward_weight_1[3] ? held_w_vh[2*W-1:W] : macro_w_vh[2*W-1:W];
  assign capture_power[17:0] = forward_power_1[0] ? held_power[17:0] : macro_power[17:0];
  assign capture_power[31:18] = forward_power_1[1] ? held_power[31:18] : macro_power[31:18];

  for (genvar stage = 1; stage < 8; stage++) begin : g_stage
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    logic [7:0] address_q;
    logic       drop_q;
    logic       snap_q;
    logic [3:0] leak_q;
    logic       frozen_q;

    always_ff @(posedge stage_clk[stage]) begin
      address_q <= address[stage-1];
      drop_q <= drop[stage-1];
      snap_q <= snap[stage-1];
    end

    always_ff @(posedge config_clk) begin
      leak_q <= leak[stage-1];
      frozen_q <= frozen[stage-1];
    end

    assign address[stage] = address_q;
    assign drop[stage] = drop_q;
    assign snap[stage] = snap_q;
    assign leak[stage] = leak_q;
    assign frozen[stage] = frozen_q;

    if (stage <= 6) begin : g_step
      logic [3:0] step_q;

      always_ff @(posedge config_clk) begin
        step_q <= step[stage-1];
      end

      assign step[stage] = step_q;
    end

    if (stage <= 3) begin : g_average
      logic [3:0] average_q;

      always_ff @(posedge config_clk) begin
        average_q <= average[stage-1];
      end

      assign average[stage] = average_q;
    end
  end

  assign average_shift = average[3];
  assign step_shift = step[6];
  assign leak_shift = leak[7];
  assign freeze = frozen[7];

  // write register, also loaded by the clear sweep
  logic       write_take;
  logic       saturated_8;
  logic       write_clk;
  logic [7:0] address_8;
  logic       drop_8;
  logic       snap_8;

  assign write_take = stage_valid[7] | sweep_write;

  xpc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (sweep_write) begin
      address_8 <= sweep_count;
      w_hv_write <= '0;
      w_vh_write <= '0;
      power_write_data <= INITIAL_POWER;
    end else begin
      address_8 <= address[7];
      w_hv_write <= w_hv_update;
      w_vh_write <= w_vh_update;
      power_write_data <= power_update;
    end
    drop_8 <= drop[7];
    snap_8 <= snap[7];
    saturated_8 <= saturated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_power <= 1'b0;
      write_weight <= 1'b0;
    end else begin
      write_power <= (stage_valid[7] & !drop[7]) | sweep_write;
      write_weight <= (stage_valid[7] & !drop[7] & !frozen[7]) | sweep_write;
    end
  end

  assign write_address = address_8;
  assign w_hv_write_data = {{PAD{1'b0}}, w_hv_write[2*W-1:W], {PAD{1'b0}}, w_hv_write[W-1:0]};
  assign w_vh_write_data = {{PAD{1'b0}}, w_vh_write[2*W-1:W], {PAD{1'b0}}, w_vh_write[W-1:0]};

  assign sample_write = stage_valid[8] & !drop_8;
  assign write_back_dropped = stage_valid[8] & drop_8;
  assign write_back_saturated = sample_write & saturated_8;
  assign snapshot_taken = sample_write & snap_8;

  // egress register
  logic egress_clk;

  xpc_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (stage_valid[3] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_h_re <= '0;
      out_h_im <= '0;
      out_v_re <= '0;
      out_v_im <= '0;
      out_chan <= '0;
      out_dwell <= '0;
    end else begin
      out_h_re <= y_h_re;
      out_h_im <= y_h_im;
      out_v_re <= y_v_re;
      out_v_im <= y_v_im;
      out_chan <= address[3][3:0];
      out_dwell <= address[3][7:4];
    end
  end

  assign out_valid = stage_valid[4];

  // root gate, open until the pipeline has drained
  // it also opens in reset, so that a reset held from power-up reaches every flop in simulation too
  assign root_enable = (|cfg_enable) | request | (state != RUN) | ingress_valid | (|stage_valid) | write_power | write_weight | !rst_n;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> accepting)
    else $error("sample offered while the lane is closed");

  assert property (@(posedge clk) disable iff (!rst_n) !(hazard && forward_power))
    else $error("hazard and forwarding on one sample");

  assert property (@(posedge clk) disable iff (!rst_n) sweep_write |-> !ingress_valid && !(|stage_valid))
    else $error("sweep write with samples in flight");

  assert property (@(posedge clk) disable iff (!rst_n) stage_valid[0] |-> config_0 == $past(ingress_config))
    else $error("sample at R without the configuration it was taken with");

endmodule
