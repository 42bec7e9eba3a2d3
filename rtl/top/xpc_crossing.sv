module xpc_crossing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cfg_req,
  output logic             cfg_ack,
  input  logic             apb_reset,
  input  logic [3:0][15:0] word_enable,
  input  logic [3:0][3:0]  word_step,
  input  logic [3:0][3:0]  word_leak,
  input  logic [3:0][3:0]  word_avg,
  input  logic [3:0]       word_freeze,
  input  logic [3:0][7:0]  word_snap_addr,
  input  logic [4:0]       word_toggle,

  output logic [3:0][15:0] cfg_enable,
  output logic [3:0][3:0]  cfg_step,
  output logic [3:0][3:0]  cfg_leak,
  output logic [3:0][3:0]  cfg_avg,
  output logic [3:0]       cfg_freeze,
  output logic [3:0][7:0]  cfg_snap_addr,
  output logic [3:0]       cfg_clear,
  output logic             bist_start,
  output logic             cfg_stale,

  input  logic             tel_req,
  output logic             tel_ack,
  input  logic [1:0]       tel_lane,
  input  logic [2:0]       tel_word,
  output logic [31:0]      tel_value,
  output logic [3:0][2:0]  lane_tel_sel,
  output logic [3:0]       lane_tel_req,
  input  logic [3:0][31:0] lane_tel_data,
  input  logic [3:0]       lane_tel_busy,

  output logic [3:0]       lane_busy,
  output logic             core_in_reset
);

  logic       req_seen;
  logic       apb_reset_seen;
  logic       capture;
  logic       capture_clk;
  logic       capture_q;
  logic       resync;
  logic [4:0] toggle_held;
  logic [4:0] toggle_ref;
  logic [4:0] command;
  logic       reference_clk;

  logic       tel_seen;
  logic       tel_start;
  logic [1:0] tel_phase;
  logic [1:0] tel_lane_q;
  logic       tel_request_clk;
  logic       tel_select_clk;
  logic       tel_value_clk;

  logic [3:0] clear_pending;
  logic [4:0] hold_count;
  logic       hold_clk;

  // request and presetn synchronizers
  xpc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_seen)
  );

  xpc_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_reset),
    .q     (apb_reset_seen)
  );

  // four-phase acknowledge
  assign capture = req_seen & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= req_seen;
    end
  end

  // configuration copy
  // Gates are held open during reset, so that gated flops also take their
  // reset values in a simulation that starts with the reset already low.
  xpc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      toggle_held <= '0;
    end else begin
      cfg_enable <= word_enable;
      toggle_held <= word_toggle;
    end
  end

  // The lanes register the enables at their pins and take the other fields into their ingress register with
  // each sample, so the other fields leave here one edge later and a transfer reaches every sample whole.
  logic adapt_clk;

  xpc_clock_gate u_adapt_gate (
    .clk         (clk),
    .enable      (capture_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (adapt_clk)
  );

  always_ff @(posedge adapt_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step <= {4{4'd8}};
      cfg_leak <= '0;
      cfg_avg <= {4{4'd4}};
      cfg_freeze <= '0;
      cfg_snap_addr <= '0;
    end else begin
      cfg_step <= word_step;
      cfg_leak <= word_leak;
      cfg_avg <= word_avg;
      cfg_freeze <= word_freeze;
      cfg_snap_addr <= word_snap_addr;
    end
  end

  // clear and bist commands
  // The first word after a core reset only sets the reference, because the
  // apb side kept its toggles; the apb side holds a waiting BIST start out of
  // that word and sends it with the next. An apb reset clears both sides to
  // zero instead, so a command written right after its release is not lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      command <= '0;
    end else begin
      capture_q <= capture;
      if (capture_q && !apb_reset_seen && !resync) begin
        command <= toggle_held ^ toggle_ref;
      end else begin
        command <= '0;
      end
    end
  end

  xpc_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (capture_q | apb_reset_seen | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      toggle_ref <= '0;
    end else begin
      resync <= 1'b0;
      if (apb_reset_seen) begin
        toggle_ref <= '0;
      end else begin
        toggle_ref <= toggle_held;
      end
    end
  end

  assign cfg_clear = command[3:0];
  assign bist_start = command[4];

  // stale configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stale <= 1'b1;
    end else if (apb_reset_seen) begin
      cfg_stale <= 1'b1;
    end else if (capture) begin
      cfg_stale <= 1'b0;
    end
  end

  // telemetry handshake
  xpc_sync u_tel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tel_req),
    .q     (tel_seen)
  );

  assign tel_start = tel_seen & ~tel_ack & (tel_phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tel_phase <= '0;
      tel_ack <= 1'b0;
      lane_tel_req <= '0;
    end else begin
      if (tel_start || tel_phase != 2'd0) begin
        tel_phase <= tel_phase + 2'd1;
      end
      if (tel_phase == 2'd3) begin
        tel_ack <= 1'b1;
      end else if (!tel_seen) begin
        tel_ack <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_tel_req[lane] <= tel_start && tel_lane == 2'(lane);
      end
    end
  end

  xpc_clock_gate u_tel_request_gate (
    .clk         (clk),
    .enable      (tel_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tel_request_clk)
  );

  always_ff @(posedge tel_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      tel_lane_q <= '0;
    end else begin
      tel_lane_q <= tel_lane;
    end
  end

  // The lanes register the request and the select at their pins, so both leave here on the edge that
  // starts the handshake, and the word still arrives for the edge that ends it.
  xpc_clock_gate u_tel_select_gate (
    .clk         (clk),
    .enable      (tel_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tel_select_clk)
  );

  always_ff @(posedge tel_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tel_sel <= '0;
    end else begin
      lane_tel_sel[tel_lane] <= tel_word;
    end
  end

  // The word has no reset, so that a core reset cannot change it while the
  // apb side is still taking it.
  xpc_clock_gate u_tel_value_gate (
    .clk         (clk),
    .enable      (tel_phase == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (tel_value_clk)
  );

  always_ff @(posedge tel_value_clk) begin
    tel_value <= lane_tel_data[tel_lane_q];
  end

  // lane busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= '0;
      lane_busy <= '0;
    end else begin
      clear_pending <= (clear_pending | cfg_clear) & ~lane_tel_busy;
      lane_busy <= clear_pending | cfg_clear | lane_tel_busy;
    end
  end

  // core reset indication
  // Held for 32 cycles after the release, so that the apb side sees even a
  // short reset, and so that a request left over from before it has been
  // answered and withdrawn before the apb side starts another.
  xpc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (core_in_reset | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      core_in_reset <= 1'b1;
    end else begin
      hold_count <= hold_count + 5'd1;
      if (&hold_count) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  // checks
  capture_once: assert property (@(posedge clk) disable iff (!rst_n) capture |=> !capture);
  command_pulse: assert property (@(posedge clk) disable iff (!rst_n) command != '0 |=> command == '0);
  tel_request_pulse: assert property (@(posedge clk) disable iff (!rst_n) lane_tel_req != '0 |=> lane_tel_req == '0);
  tel_request_single: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_tel_req));
  stale_after_apb_reset: assert property (@(posedge clk) disable iff (!rst_n) apb_reset_seen |=> cfg_stale);

endmodule
