// Two merge units that differ only in the q_j they see while start is low.
module merge_pair (
  input logic              rst_n,
  input logic              scan_en,
  input logic              start,
  input logic [13:0]       pt_i,
  input logic [13:0]       pt_j,
  input logic signed [9:0] eta_i,
  input logic signed [9:0] eta_j,
  input logic signed [9:0] phi_i,
  input logic signed [9:0] phi_j,
  input logic [23:0]       q_i,
  input logic [23:0]       q_j,
  input logic [4:0]        prongs_i,
  input logic [4:0]        prongs_j,
  input logic [23:0]       stale_q
);

  logic clk;
  logic first_step;

  step_clock clock (
    .clk  (clk),
    .first(first_step)
  );

  // The twin reads the mutant's q, which may hold anything while start is low.
  logic [23:0] twin_q_j;

  assign twin_q_j = start ? q_j : stale_q;

  // TWO MERGE UNITS
  `define MERGE_OUTPUTS(name) \
    logic              name``_done; \
    logic [13:0]       name``_pt; \
    logic signed [9:0] name``_eta; \
    logic signed [9:0] name``_phi; \
    logic [4:0]        name``_pt2_exponent; \
    logic [9:0]        name``_pt2_mantissa; \
    logic [4:0]        name``_prongs; \
    logic              name``_q_done; \
    logic [23:0]       name``_q;

  `define MERGE_PORTS(name, j_charge) \
    .clk         (clk), \
    .rst_n       (rst_n), \
    .scan_en     (scan_en), \
    .start       (start), \
    .pt_i        (pt_i), \
    .pt_j        (pt_j), \
    .eta_i       (eta_i), \
    .eta_j       (eta_j), \
    .phi_i       (phi_i), \
    .phi_j       (phi_j), \
    .q_i         (q_i), \
    .q_j         (j_charge), \
    .prongs_i    (prongs_i), \
    .prongs_j    (prongs_j), \
    .done        (name``_done), \
    .pt          (name``_pt), \
    .eta         (name``_eta), \
    .phi         (name``_phi), \
    .pt2_exponent(name``_pt2_exponent), \
    .pt2_mantissa(name``_pt2_mantissa), \
    .prongs      (name``_prongs), \
    .q_done      (name``_q_done), \
    .q           (name``_q)

  `define MERGE_ALL(name) { \
    name``_done, name``_pt, name``_eta, name``_phi, name``_pt2_exponent, name``_pt2_mantissa, \
    name``_prongs, name``_q_done, name``_q}

  `MERGE_OUTPUTS(merge)
  `MERGE_OUTPUTS(twin)

  dtf_merge merge (
    `MERGE_PORTS(merge, q_j)
  );

  dtf_merge twin (
    `MERGE_PORTS(twin, twin_q_j)
  );

  // ONE STATE
  // Every register of the merge unit, held equal from the first step on.
  `define DIVIDER_STATE(divider) \
    divider.running, divider.finishing, divider.done, divider.count, divider.divisor_normalized, \
    divider.remainder_sum, divider.remainder_carry, divider.feed_a, divider.digits, \
    divider.digits_less, divider.digits_more, divider.saturate, divider.quotient

  `define PRODUCT_STATE(multiplier) \
    multiplier.save_sum, multiplier.save_carry

  `define MERGE_STATE(copy) { \
    copy.held_pt_i, copy.held_pt_j, copy.held_eta_i, copy.held_eta_j, copy.held_phi_i, \
    copy.held_phi_j, copy.held_q_i, copy.held_q_j, copy.held_prongs_i, copy.held_prongs_j, \
    copy.busy, copy.count, copy.position_enable, copy.mass_enable, copy.total, copy.pt, \
    copy.prongs, copy.pt2_exponent, copy.pt2_mantissa, copy.separation_eta, \
    copy.separation_phi, copy.separation, copy.q_sum, copy.q, copy.q_done, \
    `PRODUCT_STATE(copy.square), copy.square.product, `PRODUCT_STATE(copy.pt_multiplier), \
    copy.pt_multiplier.product, `PRODUCT_STATE(copy.eta_product_i), \
    `PRODUCT_STATE(copy.eta_product_j), `PRODUCT_STATE(copy.phi_product_i), \
    `PRODUCT_STATE(copy.phi_product_j), `PRODUCT_STATE(copy.eta_squarer), \
    `PRODUCT_STATE(copy.phi_squarer), `PRODUCT_STATE(copy.mass_multiplier), \
    `DIVIDER_STATE(copy.eta_divider), copy.eta_divider.second.feed_b, \
    `DIVIDER_STATE(copy.phi_divider), copy.phi_divider.second.feed_b, \
    `DIVIDER_STATE(copy.mass_divider), copy.position_gate.gate.enable_latched, \
    copy.mass_gate.gate.enable_latched}

  always_comb begin
    if (first_step) begin
      assume (`MERGE_STATE(merge) == `MERGE_STATE(twin));
    end
  end

  always_comb begin
    assert (`MERGE_STATE(merge) == `MERGE_STATE(twin));
    assert (`MERGE_ALL(merge) == `MERGE_ALL(twin));
  end

endmodule

config merge_pair_config;
  design work.merge_pair;
  instance merge_pair.merge liblist gold_rtl work;
  instance merge_pair.twin liblist gold_rtl work;
endconfig
