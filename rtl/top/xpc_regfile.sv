module xpc_regfile (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  output logic             cfg_req,
  input  logic             cfg_ack,
  output logic             apb_reset,
  output logic [3:0][15:0] word_enable,
  output logic [3:0][3:0]  word_step,
  output logic [3:0][3:0]  word_leak,
  output logic [3:0][3:0]  word_avg,
  output logic [3:0]       word_freeze,
  output logic [3:0][7:0]  word_snap_addr,
  output logic [4:0]       word_toggle,

  output logic             tel_req,
  input  logic             tel_ack,
  output logic [1:0]       tel_lane,
  output logic [2:0]       tel_word,
  input  logic [31:0]      tel_value,

  input  logic             core_in_reset,
  input  logic [3:0]       lane_busy,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic [23:0]      bist_fail
);

  localparam logic [23:0] ID_BASE = 24'h58_5043;
  localparam logic [7:0]  RELEASE_MAJOR = 8'd3;
  localparam logic [7:0]  RELEASE_MINOR = 8'd0;
  localparam logic [15:0] GRADE_MHZ = 16'd160;

  logic [7:0]       revision;
  logic [3:0][15:0] enable_q;
  logic [3:0][3:0]  step_q;
  logic [3:0][3:0]  leak_q;
  logic [3:0][3:0]  avg_q;
  logic [3:0]       freeze_q;
  logic [3:0][7:0]  snap_addr_q;
  logic [4:0]       toggle_q;
  logic [23:0]      bist_fail_q;

  logic             core_in_reset_seen;
  logic             core_in_reset_last;
  logic [3:0]       lane_busy_seen;
  logic             running_seen;
  logic             running_last;
  logic             done_seen;
  logic             done_last;
  logic             cfg_ack_seen;
  logic             tel_ack_seen;
  logic [2:0]       settle_count;
  logic             settled;
  logic             settle_clk;

  logic             take;
  logic             access_end;
  logic [1:0]       lane;
  logic [3:0]       index;
  logic             aligned;
  logic             global_space;
  logic             release_space;
  logic             lane_space;
  logic             telemetry;
  logic             read_only;
  logic             error;
  logic             write_ok;
  logic             ctrl_write;
  logic [3:0]       enable_write;
  logic [3:0]       adapt_write;
  logic [3:0]       clear_write;
  logic [3:0]       snap_write;
  logic [4:0]       command;
  logic [4:0]       command_flip;
  logic [7:0]       status;
  logic [31:0]      read_data;

  logic             respond;
  logic             response_error;
  logic [31:0]      response_data;
  logic             response_clk;

  logic             cfg_pending;
  logic             cfg_load;
  logic             cfg_drop;
  logic             cfg_idle;
  logic             cfg_start;
  logic             cfg_done;
  logic             resend;
  logic             reference_due;
  logic [4:0]       command_hold;
  logic [4:0]       command_wait;
  logic [4:0]       command_wait_next;
  logic [4:0]       command_sent;
  logic             word_clk;
  logic             command_wait_clk;

  logic             tel_wait;
  logic             tel_load;
  logic             tel_go;
  logic             tel_launch;
  logic             tel_finish;
  logic             tel_abort;
  logic             tel_clk;

  logic             fail_load;
  logic             fail_clear;
  logic             fail_clk;
  logic             command_clk;

  // core status synchronizers
  xpc_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_in_reset_seen)
  );

  xpc_sync u_running_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (bist_running),
    .q     (running_seen)
  );

  xpc_sync u_done_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_busy
    xpc_sync u_busy_sync (
      .clk   (pclk),
      .rst_n (rst_n),
      .d     (lane_busy[i]),
      .q     (lane_busy_seen[i])
    );
  end

  // acknowledge synchronizers
  // These take no presetn reset. After a short presetn pulse they still show an
  // acknowledge that the core side holds, so no new transfer starts before the
  // core side has seen the request fall and dropped its acknowledge.
  xpc_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  xpc_sync u_tel_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (tel_ack),
    .q     (tel_ack_seen)
  );

  // quiet period after reset
  // A request that presetn cut short may still be answered by the core side
  // after the release. Neither handshake starts until no acknowledge has been
  // seen for four cycles, so that such an answer is never taken for the next
  // request's. Four cycles cover that answer while clk is faster than pclk.
  xpc_clock_gate u_settle_gate (
    .clk         (pclk),
    .enable      (~settled | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (cfg_ack_seen || tel_ack_seen) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count[2];

  // address decode
  assign take = apb_psel & ~apb_pready & ~tel_wait;
  assign access_end = apb_psel & apb_penable & apb_pready;
  assign lane = apb_paddr[7:6];
  assign index = apb_paddr[5:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign global_space = apb_paddr[11:4] == 8'h00;
  assign lane_space = apb_paddr[11:8] == 4'h1 && index <= 4'd9;
  assign release_space = apb_paddr[11:2] == 10'h006;
  assign telemetry = lane_space && index >= 4'd4;
  assign read_only = (global_space && apb_paddr[3:2] != 2'b01) || release_space || telemetry;
  assign error = !aligned || !(global_space || release_space || lane_space) || (apb_pwrite && read_only);
  assign write_ok = take && apb_pwrite && !error;
  assign ctrl_write = write_ok && global_space && apb_paddr[3:2] == 2'b01;

  for (genvar i = 0; i < 4; i++) begin : gen_write
    assign enable_write[i] = write_ok && lane_space && lane == 2'(i) && index == 4'd0;
    assign adapt_write[i] = write_ok && lane_space && lane == 2'(i) && index == 4'd1;
    assign clear_write[i] = write_ok && lane_space && lane == 2'(i) && index == 4'd2;
    assign snap_write[i] = write_ok && lane_space && lane == 2'(i) && index == 4'd3;
  end

  assign command = {ctrl_write, clear_write} & {5{apb_pwdata[0]}};

  // the identification's low byte is the metal revision
  xpc_metal_revision #(
    .VALUE (8'h02)
  ) u_revision (
    .revision (revision)
  );

  // read data
  assign status[3:0] = command_wait[3:0] | lane_busy_seen;
  assign status[4] = command_wait[4] | running_seen;
  assign status[5] = done_seen & ~command_wait[4];
  assign status[6] = core_in_reset_seen;
  assign status[7] = cfg_pending | cfg_load | cfg_req | cfg_ack_seen;

  always_comb begin
    read_data = '0;
    if (global_space) begin
      case (apb_paddr[3:2])
        2'd0: read_data = {ID_BASE, revision};
        2'd2: read_data = {24'd0, status};
        2'd3: read_data = {8'd0, bist_fail_q};
        default: read_data = '0;
      endcase
    end else if (release_space) begin
      read_data = {RELEASE_MAJOR, RELEASE_MINOR, GRADE_MHZ};
    end else begin
      case (index)
        4'd0: read_data = {16'd0, enable_q[lane]};
        4'd1: read_data = {15'd0, freeze_q[lane], 4'd0, avg_q[lane], leak_q[lane], step_q[lane]};
        4'd3: read_data = {24'd0, snap_addr_q[lane]};
        default: read_data = '0;
      endcase
    end
  end

  // lane registers
  // Gates are held open during reset, so that gated flops also take their
  // reset values in a simulation that starts with the reset already low.
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    logic        enable_clk;
    logic        adapt_clk;
    logic        snap_clk;
    logic [15:0] enable_value;
    logic [3:0]  step_value;
    logic [3:0]  leak_value;
    logic [3:0]  avg_value;
    logic        freeze_value;
    logic [7:0]  snap_addr_value;

    xpc_clock_gate u_enable_gate (
      .clk         (pclk),
      .enable      (enable_write[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_value <= '0;
      end else begin
        enable_value <= apb_pwdata[15:0];
      end
    end

    xpc_clock_gate u_adapt_gate (
      .clk         (pclk),
      .enable      (adapt_write[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (adapt_clk)
    );

    always_ff @(posedge adapt_clk or negedge rst_n) begin
      if (!rst_n) begin
        step_value <= 4'd8;
        leak_value <= 4'd0;
        avg_value <= 4'd4;
        freeze_value <= 1'b0;
      end else begin
        step_value <= apb_pwdata[3:0];
        leak_value <= apb_pwdata[7:4];
        avg_value <= apb_pwdata[11:8];
        freeze_value <= apb_pwdata[16];
      end
    end

    xpc_clock_gate u_snap_gate (
      .clk         (pclk),
      .enable      (snap_write[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (snap_clk)
    );

    always_ff @(posedge snap_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_addr_value <= '0;
      end else begin
        snap_addr_value <= apb_pwdata[7:0];
      end
    end

    assign enable_q[i] = enable_value;
    assign step_q[i] = step_value;
    assign leak_q[i] = leak_value;
    assign avg_q[i] = avg_value;
    assign freeze_q[i] = freeze_value;
    assign snap_addr_q[i] = snap_addr_value;
  end

  // command toggles
  // A write of a command flips its toggle, unless the same command already waits for a transfer that has
  // not yet carried it: the word that carries the first write then serves both, so a second write never
  // undoes the first. A write while the word that carries the command is in flight flips it again, and
  // the next transfer carries it as a command of its own.
  assign command_flip = command & ~(command_wait & ~command_sent);

  xpc_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (command != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= '0;
    end else begin
      toggle_q <= toggle_q ^ command_flip;
    end
  end

  // bist fail bits
  assign fail_load = done_seen & ~done_last;
  assign fail_clear = running_seen & ~running_last;

  xpc_clock_gate u_fail_gate (
    .clk         (pclk),
    .enable      (fail_load | fail_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_q <= '0;
    end else if (fail_load) begin
      bist_fail_q <= bist_fail;
    end else begin
      bist_fail_q <= '0;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset_last <= 1'b0;
      running_last <= 1'b0;
      done_last <= 1'b0;
      apb_reset <= 1'b1;
    end else begin
      core_in_reset_last <= core_in_reset_seen;
      running_last <= running_seen;
      done_last <= done_seen;
      apb_reset <= 1'b0;
    end
  end

  // configuration transfer
  // After a core reset the core side takes the first word it captures only as the reference of its
  // command toggles, so a toggle in that word is never carried out. A BIST start still waiting is
  // therefore held out of the first transfer that starts after the APB side has seen a core reset, and
  // that transfer is followed by another, which carries it. Whatever part of the core reset the CTRL
  // write meets, from before the APB side sees the assertion until the re-sent word is taken, the BIST
  // then runs once after the release. A CLEAR in the same span is left to the sweep that follows every
  // core reset. The flag starts set after presetn, since the APB side cannot tell then whether the core
  // side takes its next word as the reference; holding a start back when it does not only delays it by
  // one transfer.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reference_due <= 1'b1;
    end else if (core_in_reset_seen) begin
      reference_due <= 1'b1;
    end else if (cfg_start) begin
      reference_due <= 1'b0;
    end
  end

  assign command_hold = {reference_due & command_wait[4], 4'b0000};

  assign cfg_idle = ~cfg_load & ~cfg_req & ~cfg_ack_seen;
  assign cfg_start = cfg_pending & cfg_idle & settled & ~core_in_reset_seen;
  assign cfg_done = cfg_drop & ~cfg_ack_seen;
  assign resend = core_in_reset_last & ~core_in_reset_seen;
  assign command_wait_next = command | (command_wait & ~({5{cfg_done}} & command_sent));

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b1;
      cfg_load <= 1'b0;
      cfg_req <= 1'b0;
      cfg_drop <= 1'b0;
    end else begin
      cfg_pending <= write_ok | resend | (cfg_pending & (~cfg_start | command_hold[4]));
      cfg_load <= cfg_start;
      cfg_req <= cfg_load | (cfg_req & ~cfg_ack_seen & ~core_in_reset_seen);
      cfg_drop <= (cfg_req | cfg_drop) & cfg_ack_seen;
    end
  end

  // commands in flight
  xpc_clock_gate u_command_wait_gate (
    .clk         (pclk),
    .enable      (command != '0 || cfg_start || cfg_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_wait_clk)
  );

  always_ff @(posedge command_wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_wait <= '0;
      command_sent <= '0;
    end else begin
      command_wait <= command_wait_next;
      if (cfg_start) begin
        command_sent <= command_wait_next & ~command_flip & ~command_hold;
      end else if (cfg_done) begin
        command_sent <= '0;
      end else begin
        command_sent <= command_sent & ~command_flip;
      end
    end
  end

  // transfer registers, without reset
  xpc_clock_gate u_word_gate (
    .clk         (pclk),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_enable <= enable_q;
    word_step <= step_q;
    word_leak <= leak_q;
    word_avg <= avg_q;
    word_freeze <= freeze_q;
    word_snap_addr <= snap_addr_q;
    word_toggle <= toggle_q ^ command_hold;
  end

  // telemetry read
  assign tel_go = take && telemetry && !error && !core_in_reset_seen;
  assign tel_launch = tel_wait & ~tel_load & ~tel_req & ~tel_ack_seen & settled & ~core_in_reset_seen;
  assign tel_abort = tel_wait & core_in_reset_seen;
  assign tel_finish = tel_wait & tel_req & tel_ack_seen & ~tel_abort;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      tel_wait <= 1'b0;
      tel_load <= 1'b0;
      tel_req <= 1'b0;
    end else begin
      tel_wait <= tel_go | (tel_wait & ~tel_finish & ~tel_abort);
      tel_load <= tel_launch;
      tel_req <= ~tel_abort & (tel_load | (tel_req & ~tel_ack_seen));
    end
  end

  xpc_clock_gate u_tel_gate (
    .clk         (pclk),
    .enable      (tel_launch),
    .test_enable (scan_en),
    .gated_clk   (tel_clk)
  );

  always_ff @(posedge tel_clk) begin
    tel_lane <= lane;
    tel_word <= 3'(index - 4'd4);
  end

  // apb response
  assign respond = (take & ~tel_go) | tel_finish | tel_abort;
  assign response_error = tel_abort | (take & error) | (take & telemetry & core_in_reset_seen);

  always_comb begin
    response_data = '0;
    if (tel_finish) begin
      response_data = tel_value;
    end else if (take && !apb_pwrite && !error && !telemetry) begin
      response_data = read_data;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_pready <= 1'b1;
      apb_pslverr <= response_error;
    end else if (access_end) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  xpc_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_data;
    end
  end

  // checks
  word_held_in_transfer: assert property (@(posedge pclk) disable iff (!rst_n) (cfg_load | cfg_req | cfg_ack_seen) |=> $stable({word_enable, word_step, word_leak, word_avg, word_freeze, word_snap_addr, word_toggle}));
  tel_word_held_in_transfer: assert property (@(posedge pclk) disable iff (!rst_n) (tel_load | tel_req | tel_ack_seen) |=> $stable({tel_lane, tel_word}));
  request_waits_for_ack_low: assert property (@(posedge pclk) disable iff (!rst_n) $rose(cfg_req) |-> !cfg_ack_seen);
  error_with_ready: assert property (@(posedge pclk) disable iff (!rst_n) apb_pslverr |-> apb_pready);
  ready_one_cycle: assert property (@(posedge pclk) disable iff (!rst_n) access_end |=> !apb_pready);
  ready_only_selected: assert property (@(posedge pclk) disable iff (!rst_n) apb_pready |-> apb_psel);

endmodule
