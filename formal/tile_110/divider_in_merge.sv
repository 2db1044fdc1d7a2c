// Original merge unit with a mutant phi divider beside its own, both on the unit's signals.
module divider_in_merge (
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

  // INPUT RULES
  // The tile controller never raises start in two cycles running, and the
  // tile's reset, once asserted, stays low for at least three clock cycles.
  // Tasks start_rule and reset_rule prove both of the tile.
  logic       start_before = 1'b0;
  logic [2:0] reset_history = 3'b111;

  always_ff @(posedge clk) begin
    start_before <= start;
    reset_history <= {reset_history[1:0], rst_n};
  end

  always_comb begin
    assume (!(start && start_before));
    if (rst_n && !reset_history[0]) begin
      assume (reset_history == 3'b000);
    end
  end

  // ORIGINAL UNIT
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

  // MUTANT DIVIDER
  // It takes the clock, start and operands of the unit's phi divider. Everything
  // else in a mutant unit is the original logic, so equal done and quotient
  // give equal outputs.
  logic        mutant_done;
  logic [10:0] mutant_quotient;

  dtf_divider #(
    .NUMERATOR_WIDTH (25),
    .DIVISOR_WIDTH   (15),
    .QUOTIENT_WIDTH  (11),
    .RUNNING_AT_RESET(1'b1)
  ) mutant (
    .clk        (merge.position_clk),
    .rst_n      (rst_n),
    .start      (merge.position_start),
    .numerator_a(merge.phi_weight_i),
    .numerator_b(merge.phi_weight_j),
    .divisor    (merge.total),
    .done       (mutant_done),
    .quotient   (mutant_quotient)
  );

  // OUTPUTS AGREE
  always_comb begin
    assert (mutant_done == merge.phi_done);
    assert (mutant_quotient == merge.phi_quotient);
  end

  // INDUCTIVE STRENGTHENING
  // The registers agree while the original runs and in its finishing cycle.
  always_comb begin
    assert (mutant.finishing == merge.phi_divider.finishing);
    assert (mutant.divisor_normalized == merge.phi_divider.divisor_normalized);
    if (merge.phi_divider.running) begin
      assert (mutant.running);
      assert (mutant.count == merge.phi_divider.count);
    end
    if (merge.phi_divider.running || merge.phi_divider.finishing) begin
      assert (mutant.remainder_sum == merge.phi_divider.remainder_sum);
      assert (mutant.remainder_carry == merge.phi_divider.remainder_carry);
      assert (mutant.feed_a == merge.phi_divider.feed_a);
      assert (mutant.second.feed_b == merge.phi_divider.second.feed_b);
      assert (mutant.digits == merge.phi_divider.digits);
      assert (mutant.digits_less == merge.phi_divider.digits_less);
      assert (mutant.digits_more == merge.phi_divider.digits_more);
      assert (mutant.saturate == merge.phi_divider.saturate);
    end
  end

endmodule

config divider_in_merge_config;
  design work.divider_in_merge;
  instance divider_in_merge.merge liblist gold work;
  instance divider_in_merge.mutant liblist mutant work;
endconfig
