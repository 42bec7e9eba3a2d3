module xpc_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int HERE = rows_after(level);

    logic [HERE*WIDTH-1:0] rows_here;

    if (level == 0) begin : g_input
      assign rows_here = rows;
    end else begin : g_compress
      // three rows to two
      localparam int COUNT = rows_after(level - 1);
      localparam int GROUPS = COUNT / 3;

      logic [COUNT*WIDTH-1:0] rows_before;

      assign rows_before = g_level[level-1].rows_here;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = rows_before[(3*group)*WIDTH +: WIDTH];
        assign second = rows_before[(3*group+1)*WIDTH +: WIDTH];
        assign third = rows_before[(3*group+2)*WIDTH +: WIDTH];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign rows_here[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
        assign rows_here[(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
        assign rows_here[(row-GROUPS)*WIDTH +: WIDTH] = rows_before[row*WIDTH +: WIDTH];
      end
    end
  end

  assign sum = g_level[LEVELS].rows_here[WIDTH-1:0];

  if (ROWS > 1) begin : g_two
    assign carry = g_level[LEVELS].rows_here[2*WIDTH-1:WIDTH];
  end else begin : g_one
    assign carry = '0;
  end

endmodule
