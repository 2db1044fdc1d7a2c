// Original and mutant phi dividers on the same free inputs, within the operand bound that the merge unit guarantees.
module divider_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [24:0] numerator_a,
  input  logic [24:0] numerator_b,
  input  logic [14:0] divisor,
  input  logic [13:0] pt_i,
  input  logic [13:0] pt_j
);

  // OPERAND BOUND
  // Tasks bound and multiplier prove this of the merge unit's phi weights and total
  // at every cycle, with pt_i and pt_j the operands they were last loaded from.
  always_comb begin
    assume (divisor == 15'(pt_i) + 15'(pt_j));
    assume (numerator_a <= 25'(pt_i) * 25'd2047);
    assume (numerator_b <= 25'(pt_j) * 25'd2047);
  end

  // BOTH DIVIDERS
  logic        gold_done;
  logic [10:0] gold_quotient;
  logic        mutant_done;
  logic [10:0] mutant_quotient;

  dtf_divider #(
    .NUMERATOR_WIDTH(25),
    .DIVISOR_WIDTH  (15),
    .QUOTIENT_WIDTH (11)
  ) gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .numerator_a(numerator_a),
    .numerator_b(numerator_b),
    .divisor    (divisor),
    .done       (gold_done),
    .quotient   (gold_quotient)
  );

  dtf_divider #(
    .NUMERATOR_WIDTH (25),
    .DIVISOR_WIDTH   (15),
    .QUOTIENT_WIDTH  (11),
    .THRESHOLD_RAISED(1'b1)
  ) mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .numerator_a(numerator_a),
    .numerator_b(numerator_b),
    .divisor    (divisor),
    .done       (mutant_done),
    .quotient   (mutant_quotient)
  );

  // OUTPUTS AGREE
  always_comb begin
    assert (gold_done == mutant_done);
    assert (gold_quotient == mutant_quotient);
  end

  // INDUCTIVE STRENGTHENING
  // Only the saturation threshold differs, so every register agrees. The first
  // digit's estimate stays below the original threshold, which never saturates.
  always_comb begin
    assert (gold.running == mutant.running);
    assert (gold.finishing == mutant.finishing);
    assert (gold.count == mutant.count);
    assert (gold.divisor_normalized == mutant.divisor_normalized);
    assert (gold.remainder_sum == mutant.remainder_sum);
    assert (gold.remainder_carry == mutant.remainder_carry);
    assert (gold.feed_a == mutant.feed_a);
    assert (gold.second.feed_b == mutant.second.feed_b);
    assert (gold.digits == mutant.digits);
    assert (gold.digits_less == mutant.digits_less);
    assert (gold.digits_more == mutant.digits_more);
    assert (gold.saturate == mutant.saturate);
    assert (!gold.running || gold.count <= 3'd5);
    assert (!(gold.running && gold.first) || gold.estimate < gold.saturation_threshold);
  end

endmodule

config divider_pair_config;
  design work.divider_pair;
  instance divider_pair.gold liblist gold work;
  instance divider_pair.mutant liblist mutant work;
endconfig
