// Original merge unit on free inputs, checking that the total is the sum of the pt operands behind the phi weights.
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

  // PHI OPERAND SHADOWS
  // The shadows take the held pt operands at every edge of the unit's position
  // clock, as the total and the phi multipliers' pt inputs do. The task multiplier
  // bounds each phi weight by 2047 times its shadow, and this task ties the total
  // to the two shadows.
  logic [13:0] shadow_pt_i;
  logic [13:0] shadow_pt_j;

  always_ff @(posedge merge.position_clk) begin
    shadow_pt_i <= merge.held_pt_i;
    shadow_pt_j <= merge.held_pt_j;
  end

  always_comb begin
    assert (merge.total == 15'(shadow_pt_i) + 15'(shadow_pt_j));
  end

endmodule
