// Phi weight multiplier on free operands, checking its product against 2047 times the pt operand.
module multiplier_bound (
  input logic        clk,
  input logic [10:0] factor,
  input logic [13:0] pt
);

  logic [24:0] product;
  logic [13:0] pt_before;

  dtf_multiplier #(
    .A_WIDTH(11),
    .B_WIDTH(14),
    .STAGES (1)
  ) multiplier (
    .clk    (clk),
    .a      (factor),
    .b      (pt),
    .product(product)
  );

  always_ff @(posedge clk) begin
    pt_before <= pt;
  end

  // PRODUCT BOUND
  always_comb begin
    assert (product <= 25'(pt_before) * 25'd2047);
  end

endmodule
