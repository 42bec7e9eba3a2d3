module xpc_lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        clear,
  input  logic        bist_port,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,

  output logic        a_enable,
  output logic        a_write,
  output logic        a_read,
  output logic        b_enable,
  output logic        b_write,
  output logic        b_read,
  output logic [7:0]  address,
  output logic [31:0] data,
  input  logic [31:0] a_read_data,
  input  logic [31:0] b_read_data,

  output logic [1:0]  fail
);

  logic operation;
  logic operation_clk;
  logic background;
  logic collar_clk;
  logic collar_busy;

  assign operation = enable & (bist_write | bist_read);

  // collar registers next to the macro
  xpc_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (operation),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    address <= bist_addr;
    background <= bist_data;
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_read <= 1'b0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
      b_read <= 1'b0;
    end else begin
      a_enable <= operation & !bist_port;
      a_write <= enable & bist_write & !bist_port;
      a_read <= enable & bist_read & !bist_port;
      b_enable <= operation & bist_port;
      b_write <= enable & bist_write & bist_port;
      b_read <= enable & bist_read & bist_port;
    end
  end

  assign data = {32{background}};

  // In mission mode the collar's registers are all zero and stay so, so their
  // gate opens only for BIST, a clear of the fail bits, and until they have
  // returned to zero. Like the root gate, it also opens in reset.
  logic        check_a;
  logic        check_b;
  logic        compare_a;
  logic        compare_b;
  logic        check_background;
  logic        expected;
  logic        word_a_clk;
  logic        word_b_clk;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic        differ_a;
  logic        differ_b;

  assign collar_busy = a_enable | b_enable | check_a | check_b | compare_a | compare_b;

  xpc_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (enable | clear | collar_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // the macro latches an operation one edge after the collar, its read data is registered on the edge after
  // that with nothing in front, and the fail bit takes the compare of the whole word one edge later

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      check_background <= 1'b0;
      compare_a <= 1'b0;
      compare_b <= 1'b0;
      expected <= 1'b0;
    end else begin
      check_a <= a_read;
      check_b <= b_read;
      check_background <= background;
      compare_a <= check_a;
      compare_b <= check_b;
      expected <= check_background;
    end
  end

  // read data registers, one per port
  xpc_clock_gate u_word_a_gate (
    .clk         (clk),
    .enable      (check_a),
    .test_enable (scan_en),
    .gated_clk   (word_a_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a <= a_read_data;
  end

  xpc_clock_gate u_word_b_gate (
    .clk         (clk),
    .enable      (check_b),
    .test_enable (scan_en),
    .gated_clk   (word_b_clk)
  );

  always_ff @(posedge word_b_clk) begin
    word_b <= b_read_data;
  end

  assign differ_a = |(word_a ^ {32{expected}});
  assign differ_b = |(word_b ^ {32{expected}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else begin
      fail[0] <= fail[0] | (compare_a & differ_a);
      fail[1] <= fail[1] | (compare_b & differ_b);
    end
  end

endmodule
