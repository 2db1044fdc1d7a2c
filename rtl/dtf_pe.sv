// Processing element that holds one constituent slot and tracks its nearest neighbour.
module dtf_pe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // broadcast bus
  input  logic [13:0]       bus_pt,
  input  logic signed [9:0] bus_eta,
  input  logic signed [9:0] bus_phi,
  input  logic [4:0]        bus_pt2_exponent,
  input  logic [9:0]        bus_pt2_mantissa,
  input  logic [4:0]        bus_prongs,
  input  logic [23:0]       q_bus,

  // controls, each registered by the controller
  input  logic              capture,            // compare with the bus constituent
  input  logic              slot_write,         // load the slot from the bus
  input  logic              q_write,
  input  logic              retire,
  input  logic              neighbour_clear,
  input  logic              tree_write,         // offer the tree result to the neighbour register
  input  logic [3:0]        candidate_index,    // slot whose distance leaves the pipeline
  input  logic              tree_present,
  input  logic [21:0]       tree_distance,
  input  logic [3:0]        tree_index,

  // slot
  output logic              valid,
  output logic [13:0]       pt,
  output logic signed [9:0] eta,
  output logic signed [9:0] phi,
  output logic [4:0]        pt2_exponent,
  output logic [9:0]        pt2_mantissa,
  output logic [23:0]       q,
  output logic [4:0]        prongs,

  // nearest neighbour
  output logic              neighbour_present,
  output logic [21:0]       neighbour_distance,
  output logic [3:0]        neighbour_index,

  // distance to the constituent leaving the pipeline
  output logic              fresh_valid,
  output logic [21:0]       fresh_distance
);

  logic [7:1] live;

  // CLOCK GATES
  logic control_clk;
  logic slot_clk;
  logic q_clk;
  logic neighbour_clk;
  logic [7:1] stage_clk;
  logic [7:1] stage_enable;

  assign stage_enable = {live[6:1], capture};

  dtf_clock_gate control_gate (
    .clk        (clk),
    .enable     (~rst_n | capture | (|live) | slot_write | retire),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  dtf_clock_gate slot_gate (
    .clk        (clk),
    .enable     (~rst_n | slot_write),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  dtf_clock_gate q_gate (
    .clk        (clk),
    .enable     (~rst_n | q_write),
    .test_enable(test_enable),
    .gated_clk  (q_clk)
  );

  dtf_clock_gate neighbour_gate (
    .clk        (clk),
    .enable     (~rst_n | live[7] | tree_write | neighbour_clear),
    .test_enable(test_enable),
    .gated_clk  (neighbour_clk)
  );

  for (genvar stage = 1; stage <= 7; stage++) begin : stage_gates
    dtf_clock_gate gate (
      .clk        (clk),
      .enable     (~rst_n | stage_enable[stage]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      live <= '0;
      valid <= 1'b0;
    end else begin
      live <= {live[6:1], capture};
      if (slot_write) begin
        valid <= 1'b1;
      end else if (retire) begin
        valid <= 1'b0;
      end
    end
  end

  // SLOT
  always_ff @(posedge slot_clk) begin
    pt <= bus_pt;
    eta <= bus_eta;
    phi <= bus_phi;
    pt2_exponent <= bus_pt2_exponent;
    pt2_mantissa <= bus_pt2_mantissa;
    prongs <= bus_prongs;
  end

  always_ff @(posedge q_clk) begin
    q <= q_bus;
  end

  // STAGE 1: BUS CAPTURE
  logic [13:0]       compare_pt;
  logic signed [9:0] compare_eta;
  logic signed [9:0] compare_phi;
  logic [4:0]        compare_exponent;
  logic [9:0]        compare_mantissa;

  always_ff @(posedge stage_clk[1]) begin
    compare_pt <= bus_pt;
    compare_eta <= bus_eta;
    compare_phi <= bus_phi;
    compare_exponent <= bus_pt2_exponent;
    compare_mantissa <= bus_pt2_mantissa;
  end

  // STAGE 2: ANGLE DIFFERENCES AND SOFTER CONSTITUENT
  logic [10:0] eta_forward;
  logic [10:0] eta_backward;
  logic [10:0] eta_magnitude;
  logic [9:0]  phi_forward;
  logic [9:0]  phi_backward;
  logic [9:0]  phi_magnitude;
  logic [7:0]  delta_eta;
  logic [7:0]  delta_phi;
  logic [4:0]  softer_exponent_2;
  logic [9:0]  softer_mantissa_2;

  // both directions are formed so the magnitude needs no negation
  assign eta_forward = {eta[9], eta} - {compare_eta[9], compare_eta};
  assign eta_backward = {compare_eta[9], compare_eta} - {eta[9], eta};
  assign eta_magnitude = eta_forward[10] ? eta_backward : eta_forward;

  // phi differences wrap modulo 2^10
  assign phi_forward = phi - compare_phi;
  assign phi_backward = compare_phi - phi;
  assign phi_magnitude = phi_forward[9] ? phi_backward : phi_forward;

  always_ff @(posedge stage_clk[2]) begin
    delta_eta <= (|eta_magnitude[10:8]) ? 8'hFF : eta_magnitude[7:0];
    delta_phi <= (|phi_magnitude[9:8]) ? 8'hFF : phi_magnitude[7:0];
    if (pt < compare_pt) begin
      softer_exponent_2 <= pt2_exponent;
      softer_mantissa_2 <= pt2_mantissa;
    end else begin
      softer_exponent_2 <= compare_exponent;
      softer_mantissa_2 <= compare_mantissa;
    end
  end

  // STAGE 3: SQUARES
  logic [15:0] eta_square;
  logic [15:0] phi_square;
  logic [4:0]  softer_exponent_3;
  logic [9:0]  softer_mantissa_3;

  always_ff @(posedge stage_clk[3]) begin
    eta_square <= delta_eta * delta_eta;
    phi_square <= delta_phi * delta_phi;
    softer_exponent_3 <= softer_exponent_2;
    softer_mantissa_3 <= softer_mantissa_2;
  end

  // STAGE 4: DR2
  logic [16:0] delta_r2;
  logic [4:0]  softer_exponent_4;
  logic [9:0]  softer_mantissa_4;

  always_ff @(posedge stage_clk[4]) begin
    delta_r2 <= eta_square + phi_square;
    softer_exponent_4 <= softer_exponent_3;
    softer_mantissa_4 <= softer_mantissa_3;
  end

  // STAGE 5: PRODUCT IN CARRY-SAVE FORM
  logic [26:0] product;
  logic [4:0]  product_exponent_5;

  dtf_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(17),
    .STAGES (1)
  ) distance_multiplier (
    .clk    (stage_clk[5]),
    .a      (softer_mantissa_4),
    .b      (delta_r2),
    .product(product)
  );

  always_ff @(posedge stage_clk[5]) begin
    product_exponent_5 <= softer_exponent_4;
  end

  // STAGE 6: PRODUCT
  logic [26:0] product_6;
  logic [4:0]  aligned_shift_6;

  always_ff @(posedge stage_clk[6]) begin
    product_6 <= product;
    aligned_shift_6 <= product_exponent_5 + 5'd11;
  end

  // STAGE 7: NORMALIZATION
  // The float holds bits 26:11 of the product shifted left by the lesser of its
  // leading zeros and e + 11. Where e + 11 is the lesser the value fits 16 bits
  // and the exponent stays 0, else the exponent is their difference. A zero
  // product counts 31 leading zeros, which no 5-bit e + 11 exceeds, so it gives
  // (0, 0) at any exponent.
  logic [4:0]  leading_zeros;
  logic        normalized;
  logic [4:0]  shift;
  logic [15:0] mantissa;

  always_comb begin
    leading_zeros = 5'd31;
    for (int position = 0; position < 27; position++) begin
      if (product_6[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  assign normalized = aligned_shift_6 > leading_zeros;
  assign shift = normalized ? leading_zeros : aligned_shift_6;
  assign mantissa = 16'((product_6 << shift) >> 11);

  always_ff @(posedge stage_clk[7]) begin
    fresh_distance <= {normalized ? 6'(aligned_shift_6 - leading_zeros) : 6'd0, mantissa};
  end

  assign fresh_valid = live[7];

  // NEAREST NEIGHBOUR
  // During the load a slot's tree result can arrive in the same cycle as its
  // distance to a later constituent, so the register keeps the least of the
  // held, local and tree candidates.
  logic [25:0] held_key;
  logic [25:0] local_key;
  logic [25:0] tree_key;
  logic        held_present;
  logic        tree_offered;
  logic        local_before_held;
  logic        tree_before_held;
  logic        tree_before_local;
  logic        take_local;
  logic        take_tree;

  assign held_key = {neighbour_distance, neighbour_index};
  assign local_key = {fresh_distance, candidate_index};
  assign tree_key = {tree_distance, tree_index};
  assign held_present = neighbour_present & ~neighbour_clear;
  assign tree_offered = tree_write & tree_present;

  assign local_before_held = local_key < held_key;
  assign tree_before_held = tree_key < held_key;
  assign tree_before_local = tree_key < local_key;

  assign take_local = live[7] & (~held_present | local_before_held) & ~(tree_offered & tree_before_local);
  assign take_tree = tree_offered & (~held_present | tree_before_held) & ~(live[7] & ~tree_before_local);

  always_ff @(posedge neighbour_clk) begin
    if (!rst_n) begin
      neighbour_present <= 1'b0;
    end else begin
      neighbour_present <= held_present | live[7] | tree_offered;
    end
  end

  always_ff @(posedge neighbour_clk) begin
    if (take_tree) begin
      neighbour_distance <= tree_distance;
      neighbour_index <= tree_index;
    end else if (take_local) begin
      neighbour_distance <= fresh_distance;
      neighbour_index <= candidate_index;
    end
  end

endmodule
