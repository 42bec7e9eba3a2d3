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
  logic       check_a;
  logic       check_b;
  logic       expected;
  logic [3:0] bytes_a;
  logic [3:0] bytes_b;
  logic [3:0] mismatch_a;
  logic [3:0] mismatch_b;

  assign collar_busy = a_enable | b_enable | check_a | check_b | (|mismatch_a) | (|mismatch_b);

  xpc_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (enable | clear | collar_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // the macro latches an operation one edge after the collar; its read data is compared byte by byte on the
  // edge after that, and the fail bit takes the bytes one edge later, since the macro's access time leaves no
  // room for a full 32-bit reduction in the same cycle

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      expected <= 1'b0;
    end else begin
      check_a <= a_read;
      check_b <= b_read;
      expected <= background;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_byte
    assign bytes_a[index] = expected ? !(&a_read_data[8*index+:8]) : (|a_read_data[8*index+:8]);
    assign bytes_b[index] = expected ? !(&b_read_data[8*index+:8]) : (|b_read_data[8*index+:8]);
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_a <= '0;
      mismatch_b <= '0;
    end else begin
      mismatch_a <= check_a ? bytes_a : 4'b0000;
      mismatch_b <= check_b ? bytes_b : 4'b0000;
    end
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else begin
      fail[0] <= fail[0] | (|mismatch_a);
      fail[1] <= fail[1] | (|mismatch_b);
    end
  end

endmodule
