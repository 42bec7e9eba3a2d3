module xpc_booth_multiplier #(
  parameter int TERMS = 1,
  parameter int MULTIPLICAND_BITS = 8,
  parameter int MULTIPLIER_BITS = 8,
  parameter int PRODUCT_BITS = 16,
  parameter bit RESOLVED = 1'b0,
  parameter int CARRY_SAVE_BITS = 0
) (
  input  logic                                 clk,
  input  logic [TERMS*MULTIPLICAND_BITS-1:0]   multiplicand,
  input  logic [TERMS*MULTIPLIER_BITS-1:0]     multiplier,
  input  logic [TERMS-1:0]                     subtract,
  input  logic [PRODUCT_BITS-1:0]              addend,
  output logic [PRODUCT_BITS-1:0]              sum,
  output logic [PRODUCT_BITS-1:0]              carry
);

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int PP_BITS = MULTIPLICAND_BITS + 1;
  localparam int TERM_ROWS = DIGITS + 1;
  localparam int ROWS = TERMS * TERM_ROWS + 1;

  logic [ROWS*PRODUCT_BITS-1:0] rows;
  logic [PRODUCT_BITS-1:0]      tree_sum;
  logic [PRODUCT_BITS-1:0]      tree_carry;

  // radix-4 rows
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [PP_BITS-1:0]   extended;
    logic [2*DIGITS:0]    recoded;
    logic [DIGITS-1:0]    negative;

    assign extended = {multiplicand[(term+1)*MULTIPLICAND_BITS-1], multiplicand[term*MULTIPLICAND_BITS +: MULTIPLICAND_BITS]};

    always_comb begin
      recoded[0] = 1'b0;
      for (int bit_index = 0; bit_index < 2 * DIGITS; bit_index++) begin
        if (bit_index < MULTIPLIER_BITS) begin
          recoded[bit_index+1] = multiplier[term*MULTIPLIER_BITS+bit_index];
        end else begin
          recoded[bit_index+1] = multiplier[(term+1)*MULTIPLIER_BITS-1];
        end
      end
    end

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic               high;
      logic               middle;
      logic               low;
      logic               select_one;
      logic               select_two;
      logic [PP_BITS-1:0] magnitude;
      logic [PP_BITS-1:0] partial;
      logic               sign;
      logic [PRODUCT_BITS-1:0] row;
      logic               previous_negative;

      assign high = recoded[2*digit+2];
      assign middle = recoded[2*digit+1];
      assign low = recoded[2*digit];
      assign select_one = middle ^ low;
      assign select_two = (high & ~middle & ~low) | (~high & middle & low);
      assign negative[digit] = high ^ subtract[term];
      assign magnitude = ({PP_BITS{select_one}} & extended) | ({PP_BITS{select_two}} & {extended[PP_BITS-2:0], 1'b0});
      assign partial = magnitude ^ {PP_BITS{negative[digit]}};
      assign sign = partial[PP_BITS-1];

      if (digit > 0) begin : g_previous
        assign previous_negative = negative[digit-1];
      end else begin : g_first
        assign previous_negative = 1'b0;
      end

      // sign extension as constant bits
      always_comb begin
        for (int position = 0; position < PRODUCT_BITS; position++) begin
          int offset;
          offset = position - 2 * digit;
          row[position] = 1'b0;
          if (offset >= 0 && offset <= PP_BITS - 2) begin
            row[position] = partial[offset];
          end else if (offset == PP_BITS - 1) begin
            row[position] = (digit == 0) ? sign : ~sign;
          end else if (offset == PP_BITS) begin
            row[position] = (digit == 0) ? sign : 1'b1;
          end else if (offset == PP_BITS + 1 && digit == 0) begin
            row[position] = ~sign;
          end else if (offset > PP_BITS && digit == DIGITS - 1) begin
            row[position] = 1'b1;
          end else if (offset == -2 && digit > 0) begin
            row[position] = previous_negative;
          end
        end
      end

      assign rows[(term*TERM_ROWS+digit)*PRODUCT_BITS +: PRODUCT_BITS] = row;
    end

    // the negation bit of the last digit gets a row of its own, as no partial product leaves room for it
    logic [PRODUCT_BITS-1:0] tail;

    always_comb begin
      tail = '0;
      tail[2*(DIGITS-1)] = negative[DIGITS-1];
    end

    assign rows[(term*TERM_ROWS+DIGITS)*PRODUCT_BITS +: PRODUCT_BITS] = tail;
  end

  assign rows[TERMS*TERM_ROWS*PRODUCT_BITS +: PRODUCT_BITS] = addend;

  xpc_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // a resolved product takes the carry-propagate add ahead of its register, which then holds half the bits
  if (RESOLVED && CARRY_SAVE_BITS == 0) begin : g_resolved
    always_ff @(posedge clk) begin
      sum <= tree_sum + tree_carry;
    end

    assign carry = '0;
  end else if (RESOLVED) begin : g_partly_resolved
    // The upper bits stay a sum and a carry, so the add stops short of them. One row of
    // full adders takes the carry out of the low part in, so that no third word is registered.
    localparam int LOW_BITS = PRODUCT_BITS - CARRY_SAVE_BITS;

    logic [LOW_BITS:0]               low;
    logic [3*CARRY_SAVE_BITS-1:0]    high_rows;
    logic [CARRY_SAVE_BITS-1:0]      high_sum;
    logic [CARRY_SAVE_BITS-1:0]      high_carry;

    assign low = {1'b0, tree_sum[LOW_BITS-1:0]} + {1'b0, tree_carry[LOW_BITS-1:0]};
    assign high_rows = {CARRY_SAVE_BITS'(low[LOW_BITS]), tree_carry[PRODUCT_BITS-1:LOW_BITS], tree_sum[PRODUCT_BITS-1:LOW_BITS]};

    xpc_csa_tree #(
      .ROWS  (3),
      .WIDTH (CARRY_SAVE_BITS)
    ) u_high (
      .rows  (high_rows),
      .sum   (high_sum),
      .carry (high_carry)
    );

    logic [CARRY_SAVE_BITS-1:1] carry_q;

    always_ff @(posedge clk) begin
      sum <= {high_sum, low[LOW_BITS-1:0]};
      carry_q <= high_carry[CARRY_SAVE_BITS-1:1];
    end

    assign carry = {carry_q, (LOW_BITS + 1)'(0)};
  end else begin : g_carry_save
    // the lowest carry bit of the tree is always zero
    logic [PRODUCT_BITS-1:1] carry_q;

    always_ff @(posedge clk) begin
      sum <= tree_sum;
      carry_q <= tree_carry[PRODUCT_BITS-1:1];
    end

    assign carry = {carry_q, 1'b0};
  end

endmodule
