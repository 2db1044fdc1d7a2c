// Original and mutant processing elements, with q compared once it is fresh.
module element_pair (
  input logic              rst_n,
  input logic              test_enable,
  input logic [13:0]       bus_pt,
  input logic signed [9:0] bus_eta,
  input logic signed [9:0] bus_phi,
  input logic [4:0]        bus_pt2_exponent,
  input logic [9:0]        bus_pt2_mantissa,
  input logic [4:0]        bus_prongs,
  input logic [23:0]       q_bus,
  input logic              capture,
  input logic              slot_write,
  input logic              q_write,
  input logic              retire,
  input logic              neighbour_clear,
  input logic              tree_write,
  input logic [3:0]        candidate_index,
  input logic              tree_present,
  input logic [21:0]       tree_distance,
  input logic [3:0]        tree_index
);

  logic clk;
  logic first_step;

  step_clock clock (
    .clk  (clk),
    .first(first_step)
  );

  // GOLD AND MUTANT ELEMENTS
  `define ELEMENT_OUTPUTS(name) \
    logic              name``_valid; \
    logic [13:0]       name``_pt; \
    logic signed [9:0] name``_eta; \
    logic signed [9:0] name``_phi; \
    logic [4:0]        name``_pt2_exponent; \
    logic [9:0]        name``_pt2_mantissa; \
    logic [23:0]       name``_q; \
    logic [4:0]        name``_prongs; \
    logic              name``_neighbour_present; \
    logic [21:0]       name``_neighbour_distance; \
    logic [3:0]        name``_neighbour_index; \
    logic              name``_fresh_valid; \
    logic [21:0]       name``_fresh_distance;

  `define ELEMENT_PORTS(name, present, distance, index) \
    .clk               (clk), \
    .rst_n             (rst_n), \
    .test_enable       (test_enable), \
    .bus_pt            (bus_pt), \
    .bus_eta           (bus_eta), \
    .bus_phi           (bus_phi), \
    .bus_pt2_exponent  (bus_pt2_exponent), \
    .bus_pt2_mantissa  (bus_pt2_mantissa), \
    .bus_prongs        (bus_prongs), \
    .q_bus             (q_bus), \
    .capture           (capture), \
    .slot_write        (slot_write), \
    .q_write           (q_write), \
    .retire            (retire), \
    .neighbour_clear   (neighbour_clear), \
    .tree_write        (tree_write), \
    .candidate_index   (candidate_index), \
    .tree_present      (present), \
    .tree_distance     (distance), \
    .tree_index        (index), \
    .valid             (name``_valid), \
    .pt                (name``_pt), \
    .eta               (name``_eta), \
    .phi               (name``_phi), \
    .pt2_exponent      (name``_pt2_exponent), \
    .pt2_mantissa      (name``_pt2_mantissa), \
    .q                 (name``_q), \
    .prongs            (name``_prongs), \
    .neighbour_present (name``_neighbour_present), \
    .neighbour_distance(name``_neighbour_distance), \
    .neighbour_index   (name``_neighbour_index), \
    .fresh_valid       (name``_fresh_valid), \
    .fresh_distance    (name``_fresh_distance)

  `ELEMENT_OUTPUTS(gold)
  `ELEMENT_OUTPUTS(mutant)

  dtf_pe gold (
    `ELEMENT_PORTS(gold, tree_present, tree_distance, tree_index)
  );

  // slot 1 of tile 6 as the patch sets it
  dtf_pe #(
    .Q_RESET_ENABLE(1'b0)
  ) mutant (
    `ELEMENT_PORTS(mutant, tree_present, tree_distance, tree_index)
  );

  // FRESH SINCE RESET
  // q is fresh after a write taken with reset high. The elements begin in one
  // state, before any reset, so the flag begins set.
  logic q_fresh = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_fresh <= 1'b0;
    end else if (q_write) begin
      q_fresh <= 1'b1;
    end
  end

  // VALID FLAG
  // The rule that the controller's proof takes for slot_valid.
  logic valid_rule;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_rule <= 1'b0;
    end else if (slot_write) begin
      valid_rule <= 1'b1;
    end else if (retire) begin
      valid_rule <= 1'b0;
    end
  end

  // ONE STATE BUT q
  // Every register of the element but q, held equal from the first step on.
  `define ELEMENT_STATE(copy) { \
    copy.live, copy.valid, copy.pt, copy.eta, copy.phi, copy.pt2_exponent, copy.pt2_mantissa, \
    copy.prongs, copy.compare_pt, copy.compare_eta, copy.compare_phi, \
    copy.compare_exponent, copy.compare_mantissa, copy.delta_eta, copy.delta_phi, \
    copy.softer_exponent_2, copy.softer_mantissa_2, copy.eta_square, copy.phi_square, \
    copy.softer_exponent_3, copy.softer_mantissa_3, copy.delta_r2, copy.softer_exponent_4, \
    copy.softer_mantissa_4, copy.distance_multiplier.save_sum, \
    copy.distance_multiplier.save_carry, copy.product_exponent_5, copy.product_6, \
    copy.aligned_shift_6, copy.fresh_distance, copy.neighbour_present, copy.neighbour_distance, \
    copy.neighbour_index}

  `define ELEMENT_BUT_Q(name) { \
    name``_valid, name``_pt, name``_eta, name``_phi, name``_pt2_exponent, name``_pt2_mantissa, \
    name``_prongs, name``_neighbour_present, name``_neighbour_distance, name``_neighbour_index, \
    name``_fresh_valid, name``_fresh_distance}

  always_comb begin
    if (first_step) begin
      assume (`ELEMENT_STATE(gold) == `ELEMENT_STATE(mutant));
      assume (gold.q == mutant.q);
      assume (valid_rule == gold.valid);
    end
  end

  always_comb begin
    assert (`ELEMENT_STATE(gold) == `ELEMENT_STATE(mutant));
    assert (`ELEMENT_BUT_Q(gold) == `ELEMENT_BUT_Q(mutant));
    if (q_fresh) begin
      assert (gold_q == mutant_q);
    end
    assert (gold_valid == valid_rule);
  end

endmodule

config element_pair_config;
  design work.element_pair;
  instance element_pair.gold liblist gold_rtl work;
  instance element_pair.mutant liblist mutant_rtl work;
endconfig
