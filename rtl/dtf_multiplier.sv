// Radix-4 Booth multiplier with carry-save reduction of the partial products.
module dtf_multiplier #(
  parameter int A_WIDTH = 10,
  parameter int B_WIDTH = 17,
  parameter bit A_SIGNED = 0,
  parameter bit B_SIGNED = 0,
  parameter int STAGES = 1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,        // Booth-recoded, best the narrower operand
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = A_SIGNED ? (A_WIDTH + 1) / 2 : A_WIDTH / 2 + 1;
  localparam int PARTIAL_WIDTH = B_WIDTH + 2;
  localparam int FIELD_WIDTH = PRODUCT_WIDTH + PARTIAL_WIDTH + 2;
  localparam int BOOTH_ROWS = A_SIGNED ? DIGITS + 1 : DIGITS;
  localparam int ROWS = BOOTH_ROWS < 2 ? 2 : BOOTH_ROWS;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int node_offset(input int levels);
    int offset;
    offset = 0;
    for (int level = 0; level < levels; level++) begin
      offset += rows_after(level);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = node_offset(LEVELS) + 2;

  // Bits of the final pair that can be nonzero, found by following the
  // occupied columns through the tree. The others are not registered.
  function automatic logic [PRODUCT_WIDTH-1:0] occupied(input bit carry_row);
    logic [PRODUCT_WIDTH-1:0] mask [NODES];
    logic [PRODUCT_WIDTH-1:0] row;
    logic [PRODUCT_WIDTH-1:0] x;
    logic [PRODUCT_WIDTH-1:0] y;
    logic [PRODUCT_WIDTH-1:0] z;
    int                       base_in;
    int                       base_out;
    for (int n = 0; n < NODES; n++) begin
      row = '0;
      for (int position = 0; position < PRODUCT_WIDTH; position++) begin
        if (n == 0 && position <= PARTIAL_WIDTH + 1) begin
          row[position] = 1'b1;
        end
        if (n > 0 && n < DIGITS && position >= 2 * n && position <= 2 * n + PARTIAL_WIDTH) begin
          row[position] = 1'b1;
        end
        if (n > 0 && n < DIGITS && position == 2 * n - 2) begin
          row[position] = 1'b1;
        end
        if (A_SIGNED && n == DIGITS && position == 2 * DIGITS - 2) begin
          row[position] = 1'b1;
        end
      end
      mask[n] = row;
    end
    for (int level = 0; level < LEVELS; level++) begin
      base_in = node_offset(level);
      base_out = node_offset(level + 1);
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        x = mask[base_in+3*group];
        y = mask[base_in+3*group+1];
        z = mask[base_in+3*group+2];
        mask[base_out+2*group] = x | y | z;
        mask[base_out+2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int rest = 0; rest < rows_after(level) % 3; rest++) begin
        mask[base_out+2*(rows_after(level)/3)+rest] = mask[base_in+3*(rows_after(level)/3)+rest];
      end
    end
    return carry_row ? mask[NODES-1] : mask[NODES-2];
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SUM_OCCUPIED = occupied(1'b0);
  localparam logic [PRODUCT_WIDTH-1:0] CARRY_OCCUPIED = occupied(1'b1);

  // OPERAND EXTENSION
  logic [2*DIGITS:0]        multiplier;
  logic [PARTIAL_WIDTH-1:0] multiplicand;

  assign multiplier = {(2 * DIGITS)'(signed'({A_SIGNED & a[A_WIDTH-1], a})), 1'b0};
  assign multiplicand = {{2{B_SIGNED & b[B_WIDTH-1]}}, b};

  // BOOTH PARTIAL PRODUCTS
  // Each digit adds 0, 1 or 2 times b, or subtracts it, as in "The Arithmetic
  // Unit", section 4.1. Row k carries digit k with its sign bit inverted and the
  // constant ones that replace sign extension, and the +1 of digit k-1's
  // complement at bit 2k-2.
  logic [PRODUCT_WIDTH-1:0] node [NODES];
  logic [DIGITS-1:0]        negative;

  for (genvar k = 0; k < DIGITS; k++) begin : booth
    logic [2:0]               triplet;
    logic                     one;
    logic                     two;
    logic [PARTIAL_WIDTH-1:0] partial;
    logic                     sign;

    assign triplet = multiplier[2*k+2:2*k];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[k] = triplet[2];
    assign partial = (({PARTIAL_WIDTH{one}} & multiplicand) | ({PARTIAL_WIDTH{two}} & (multiplicand << 1)))
                   ^ {PARTIAL_WIDTH{negative[k]}};
    assign sign = partial[PARTIAL_WIDTH-1];

    if (k == 0) begin : first
      assign node[k] = PRODUCT_WIDTH'(FIELD_WIDTH'({~sign, sign, sign, partial[PARTIAL_WIDTH-2:0]}));
    end else begin : other
      assign node[k] = PRODUCT_WIDTH'((FIELD_WIDTH'({1'b1, ~sign, partial[PARTIAL_WIDTH-2:0]}) << (2 * k))
                     | (FIELD_WIDTH'(negative[k-1]) << (2 * k - 2)));
    end
  end

  if (A_SIGNED) begin : last_increment
    assign node[DIGITS] = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  if (BOOTH_ROWS < 2) begin : pad
    assign node[1] = '0;
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int BASE_IN = node_offset(level);
    localparam int BASE_OUT = node_offset(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [PRODUCT_WIDTH-1:0] x;
      logic [PRODUCT_WIDTH-1:0] y;
      logic [PRODUCT_WIDTH-1:0] z;

      assign x = node[BASE_IN + 3 * group];
      assign y = node[BASE_IN + 3 * group + 1];
      assign z = node[BASE_IN + 3 * group + 2];
      assign node[BASE_OUT + 2 * group] = x ^ y ^ z;
      assign node[BASE_OUT + 2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : pass
      assign node[BASE_OUT + 2 * GROUPS + rest] = node[BASE_IN + 3 * GROUPS + rest];
    end
  end

  // FINAL ADDER
  logic [PRODUCT_WIDTH-1:0] save_sum;
  logic [PRODUCT_WIDTH-1:0] save_carry;

  if (STAGES == 0) begin : combinational
    assign save_sum = node[NODES-2];
    assign save_carry = node[NODES-1];
    assign product = save_sum + save_carry;
  end else begin : pipelined
    for (genvar position = 0; position < PRODUCT_WIDTH; position++) begin : save
      if (SUM_OCCUPIED[position]) begin : sum_held
        always_ff @(posedge clk) begin
          save_sum[position] <= node[NODES-2][position];
        end
      end else begin : sum_empty
        assign save_sum[position] = 1'b0;
      end

      if (CARRY_OCCUPIED[position]) begin : carry_held
        always_ff @(posedge clk) begin
          save_carry[position] <= node[NODES-1][position];
        end
      end else begin : carry_empty
        assign save_carry[position] = 1'b0;
      end
    end

    if (STAGES == 1) begin : adder_output
      assign product = save_sum + save_carry;
    end else begin : registered_output
      // STAGES 2 registers the product after the final adder
      always_ff @(posedge clk) begin
        product <= save_sum + save_carry;
      end
    end
  end

endmodule
