module xpc_lane_telemetry (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        accepted,
  input  logic        dropped,
  input  logic        saturated,
  input  logic        snapshot,
  input  logic [31:0] snapshot_w_hv,
  input  logic [31:0] snapshot_w_vh,
  input  logic [31:0] snapshot_power,

  input  logic [2:0]  tel_sel,
  input  logic        tel_req,
  output logic [31:0] tel_data
);

  // counters, each gated by its increment
  // like the root gate, these gates open in reset
  // A wrapped event counter would read as a few events after a storm of
  // them, so the hazard and saturation counters hold at all ones instead.
  localparam logic [2:0] HOLDS = 3'b110;

  logic [2:0]  count_event;
  logic [2:0]  count_clk;
  logic [31:0] count [0:2];

  assign count_event = {saturated, dropped, accepted};

  for (genvar index = 0; index < 3; index++) begin : g_counter
    logic [31:0] value;
    logic        held;

    assign held = HOLDS[index] && &value;

    xpc_clock_gate u_gate (
      .clk         (root_clk),
      .enable      ((count_event[index] && !held) | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk[index])
    );

    always_ff @(posedge count_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
  end

  // snapshot of the last write-back at the snapshot address
  logic        snapshot_clk;
  logic [31:0] snap_w_hv;
  logic [31:0] snap_w_vh;
  logic [31:0] snap_power;

  xpc_clock_gate u_snapshot_gate (
    .clk         (root_clk),
    .enable      (snapshot | clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_w_hv <= '0;
      snap_w_vh <= '0;
      snap_power <= '0;
    end else if (clear) begin
      snap_w_hv <= '0;
      snap_w_vh <= '0;
      snap_power <= '0;
    end else begin
      snap_w_hv <= snapshot_w_hv;
      snap_w_vh <= snapshot_w_vh;
      snap_power <= snapshot_power;
    end
  end

  // request and select registered at the pins on the free clock
  // A gate for them would need the request pin in its enable.
  logic       request;
  logic [2:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      select <= '0;
    end else begin
      request <= tel_req;
      select <= tel_sel;
    end
  end

  // the word register gates the ungated clock, so it answers while the root gate is closed
  logic        word_clk;
  logic [31:0] selected;

  xpc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (request | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_comb begin
    case (select)
      3'd0: selected = count[0];
      3'd1: selected = count[1];
      3'd2: selected = count[2];
      3'd3: selected = snap_w_hv;
      3'd4: selected = snap_w_vh;
      3'd5: selected = snap_power;
      default: selected = '0;
    endcase
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tel_data <= '0;
    end else begin
      tel_data <= selected;
    end
  end

endmodule
