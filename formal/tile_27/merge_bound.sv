// Mutant merge unit on free inputs, checking the phi divider's second addend stays below the cleared bit.
module merge_bound (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [13:0]       pt_i,
  input  logic [13:0]       pt_j,
  input  logic signed [9:0] eta_i,
  input  logic signed [9:0] eta_j,
  input  logic signed [9:0] phi_i,
  input  logic signed [9:0] phi_j,
  input  logic [23:0]       q_i,
  input  logic [23:0]       q_j,
  input  logic [4:0]        prongs_i,
  input  logic [4:0]        prongs_j
);

  logic              done;
  logic [13:0]       pt;
  logic signed [9:0] eta;
  logic signed [9:0] phi;
  logic [4:0]        pt2_exponent;
  logic [9:0]        pt2_mantissa;
  logic [4:0]        prongs;
  logic              q_done;
  logic [23:0]       q;

  dtf_merge merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .pt_i        (pt_i),
    .pt_j        (pt_j),
    .eta_i       (eta_i),
    .eta_j       (eta_j),
    .phi_i       (phi_i),
    .phi_j       (phi_j),
    .q_i         (q_i),
    .q_j         (q_j),
    .prongs_i    (prongs_i),
    .prongs_j    (prongs_j),
    .done        (done),
    .pt          (pt),
    .eta         (eta),
    .phi         (phi),
    .pt2_exponent(pt2_exponent),
    .pt2_mantissa(pt2_mantissa),
    .prongs      (prongs),
    .q_done      (q_done),
    .q           (q)
  );

  // CLEARED BIT NEVER SET
  // The weight and the total are loaded from the same held operands at the same
  // edge, so the weight is at most 2047 times the total and the normalized value
  // stays below 2^26.
  always_comb begin
    assert (!merge.phi_divider.second.aligned_b[26]);
  end

endmodule
