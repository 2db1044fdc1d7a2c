// Slot 10's element, original and mutant, behind the tile controller.
module tile_5_harness #(
  parameter int SLOTS = 11,
  parameter int SLOT = 10
) (
  // free inputs, each taken into a register at the rising edge
  input  logic              clk,
  input  logic              reset_n_in,
  input  logic              jet_valid_in,
  input  logic [1:0]        jet_buffer_in,
  input  logic [4:0]        jet_count_in,
  input  logic [1:0]        jet_flags_in,
  input  logic [34:0]       read_data_in,
  input  logic [SLOTS-1:0]  slot_valid_in,
  input  logic [13:0]       slot_pt_in [SLOTS],
  input  logic signed [9:0] slot_eta_in [SLOTS],
  input  logic signed [9:0] slot_phi_in [SLOTS],
  input  logic [4:0]        slot_pt2_exponent_in [SLOTS],
  input  logic [9:0]        slot_pt2_mantissa_in [SLOTS],
  input  logic [23:0]       slot_q_in [SLOTS],
  input  logic [4:0]        slot_prongs_in [SLOTS],
  input  logic [SLOTS-1:0]  neighbour_present_in,
  input  logic [3:0]        neighbour_index_in [SLOTS],
  input  logic [3:0]        tree_next_index_in,
  input  logic              tree_present_in,
  input  logic [21:0]       tree_distance_in,
  input  logic [3:0]        tree_index_in,
  input  logic [3:0]        tree_payload_in,
  input  logic              merge_done_in,
  input  logic [13:0]       merged_pt_in,
  input  logic signed [9:0] merged_eta_in,
  input  logic signed [9:0] merged_phi_in,
  input  logic [4:0]        merged_pt2_exponent_in,
  input  logic [9:0]        merged_pt2_mantissa_in,
  input  logic [4:0]        merged_prongs_in,
  input  logic              merged_q_done_in,
  input  logic [23:0]       merged_q_in,
  input  logic              tests_done_in,
  input  logic [63:0]       tests_result_in,
  input  logic              res_ack_in,
  input  logic [21:0]       fresh_distance_in,   // replaces the element's distance pipeline
  input  logic              beat_valid_in,
  input  logic              beat_start_in,
  input  logic              beat_close_in,
  input  logic              beat_last_in,
  input  logic              beat_hit_in,
  input  logic [1:0]        beat_keep_in,
  input  logic [34:0]       beat_lane0_in,
  input  logic [34:0]       beat_lane1_in,
  input  logic              feeder_jet_done_in
);

  // EDGE COUNT
  // step counts the clock's rising edges and stops at 2
  logic [1:0] step = 2'd0;

  always_ff @(posedge clk) begin
    step <= (step == 2'd2) ? 2'd2 : step + 2'd1;
  end

  // REGISTERED FREE INPUTS
  // The units these stand for drive the controller and the element from flip-flops
  // or from logic that settles within the cycle, so one free value a cycle covers them.
  logic              reset_n;
  logic              jet_valid;
  logic [1:0]        jet_buffer;
  logic [4:0]        jet_count;
  logic [1:0]        jet_flags;
  logic [34:0]       read_data;
  logic [SLOTS-1:0]  other_valid;
  logic [13:0]       other_pt [SLOTS];
  logic signed [9:0] other_eta [SLOTS];
  logic signed [9:0] other_phi [SLOTS];
  logic [4:0]        other_pt2_exponent [SLOTS];
  logic [9:0]        other_pt2_mantissa [SLOTS];
  logic [23:0]       other_q [SLOTS];
  logic [4:0]        other_prongs [SLOTS];
  logic [SLOTS-1:0]  other_neighbour_present;
  logic [3:0]        other_neighbour_index [SLOTS];
  logic [3:0]        tree_next_index;
  logic              tree_present;
  logic [21:0]       tree_distance;
  logic [3:0]        tree_index;
  logic [3:0]        tree_payload;
  logic              merge_done;
  logic [13:0]       merged_pt;
  logic signed [9:0] merged_eta;
  logic signed [9:0] merged_phi;
  logic [4:0]        merged_pt2_exponent;
  logic [9:0]        merged_pt2_mantissa;
  logic [4:0]        merged_prongs;
  logic              merged_q_done;
  logic [23:0]       merged_q;
  logic              tests_done;
  logic [63:0]       tests_result;
  logic              res_ack;

  always_ff @(posedge clk) begin
    reset_n <= reset_n_in;
    jet_valid <= jet_valid_in;
    jet_buffer <= jet_buffer_in;
    jet_count <= jet_count_in;
    jet_flags <= jet_flags_in;
    read_data <= read_data_in;
    other_valid <= slot_valid_in;
    other_pt <= slot_pt_in;
    other_eta <= slot_eta_in;
    other_phi <= slot_phi_in;
    other_pt2_exponent <= slot_pt2_exponent_in;
    other_pt2_mantissa <= slot_pt2_mantissa_in;
    other_q <= slot_q_in;
    other_prongs <= slot_prongs_in;
    other_neighbour_present <= neighbour_present_in;
    other_neighbour_index <= neighbour_index_in;
    tree_next_index <= tree_next_index_in;
    tree_present <= tree_present_in;
    tree_distance <= tree_distance_in;
    tree_index <= tree_index_in;
    tree_payload <= tree_payload_in;
    merge_done <= merge_done_in;
    merged_pt <= merged_pt_in;
    merged_eta <= merged_eta_in;
    merged_phi <= merged_phi_in;
    merged_pt2_exponent <= merged_pt2_exponent_in;
    merged_pt2_mantissa <= merged_pt2_mantissa_in;
    merged_prongs <= merged_prongs_in;
    merged_q_done <= merged_q_done_in;
    merged_q <= merged_q_in;
    tests_done <= tests_done_in;
    tests_result <= tests_result_in;
    res_ack <= res_ack_in;
  end

  // ENVIRONMENT
  // The tile is reset at its first clock edge, and a jet never counts more than
  // SLOTS constituents (interface, tile ports). The feeder below is held to that rule.
  // Scan enable is tied low, since shifting is not functional operation.
  always_comb begin
    if (step == 2'd0) begin
      assume (!reset_n);
    end
    if (jet_valid) begin
      assume (jet_count <= 5'(SLOTS));
    end
  end

  // CONTROLLER
  logic [13:0]       bus_pt;
  logic signed [9:0] bus_eta;
  logic signed [9:0] bus_phi;
  logic [4:0]        bus_pt2_exponent;
  logic [9:0]        bus_pt2_mantissa;
  logic [4:0]        bus_prongs;
  logic [23:0]       q_bus;
  logic [SLOTS-1:0]  capture;
  logic [SLOTS-1:0]  slot_write;
  logic [SLOTS-1:0]  q_write;
  logic [SLOTS-1:0]  retire;
  logic [SLOTS-1:0]  neighbour_clear;
  logic [SLOTS-1:0]  tree_write;
  logic [3:0]        candidate_index;

  logic [SLOTS-1:0]  slot_valid;
  logic [13:0]       slot_pt [SLOTS];
  logic signed [9:0] slot_eta [SLOTS];
  logic signed [9:0] slot_phi [SLOTS];
  logic [4:0]        slot_pt2_exponent [SLOTS];
  logic [9:0]        slot_pt2_mantissa [SLOTS];
  logic [23:0]       slot_q [SLOTS];
  logic [4:0]        slot_prongs [SLOTS];
  logic [SLOTS-1:0]  neighbour_present;
  logic [3:0]        neighbour_index [SLOTS];

  logic              element_valid;
  logic [13:0]       element_pt;
  logic signed [9:0] element_eta;
  logic signed [9:0] element_phi;
  logic [4:0]        element_pt2_exponent;
  logic [9:0]        element_pt2_mantissa;
  logic [23:0]       element_q;
  logic [4:0]        element_prongs;
  logic              element_neighbour_present;
  logic [21:0]       element_neighbour_distance;
  logic [3:0]        element_neighbour_index;
  logic              element_fresh_valid;
  logic [21:0]       element_fresh_distance;

  // the slot under proof reads back its own element, the others are free
  always_comb begin
    slot_valid = other_valid;
    slot_pt = other_pt;
    slot_eta = other_eta;
    slot_phi = other_phi;
    slot_pt2_exponent = other_pt2_exponent;
    slot_pt2_mantissa = other_pt2_mantissa;
    slot_q = other_q;
    slot_prongs = other_prongs;
    neighbour_present = other_neighbour_present;
    neighbour_index = other_neighbour_index;
    slot_valid[SLOT] = element_valid;
    slot_pt[SLOT] = element_pt;
    slot_eta[SLOT] = element_eta;
    slot_phi[SLOT] = element_phi;
    slot_pt2_exponent[SLOT] = element_pt2_exponent;
    slot_pt2_mantissa[SLOT] = element_pt2_mantissa;
    slot_q[SLOT] = element_q;
    slot_prongs[SLOT] = element_prongs;
    neighbour_present[SLOT] = element_neighbour_present;
    neighbour_index[SLOT] = element_neighbour_index;
  end

  dtf_tile_ctrl #(
    .SLOTS(SLOTS)
  ) control (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_enable          (1'b0),
    .busy                 (),
    .jet_valid            (jet_valid),
    .jet_buffer           (jet_buffer),
    .jet_count            (jet_count),
    .jet_flags            (jet_flags),
    .jet_done             (),
    .config_activate      (),
    .read_enable          (),
    .read_address         (),
    .read_data            (read_data),
    .bus_pt               (bus_pt),
    .bus_eta              (bus_eta),
    .bus_phi              (bus_phi),
    .bus_pt2_exponent     (bus_pt2_exponent),
    .bus_pt2_mantissa     (bus_pt2_mantissa),
    .bus_prongs           (bus_prongs),
    .q_bus                (q_bus),
    .capture              (capture),
    .slot_write           (slot_write),
    .q_write              (q_write),
    .retire               (retire),
    .neighbour_clear      (neighbour_clear),
    .tree_write           (tree_write),
    .candidate_index      (candidate_index),
    .slot_valid           (slot_valid),
    .slot_pt              (slot_pt),
    .slot_eta             (slot_eta),
    .slot_phi             (slot_phi),
    .slot_pt2_exponent    (slot_pt2_exponent),
    .slot_pt2_mantissa    (slot_pt2_mantissa),
    .slot_q               (slot_q),
    .slot_prongs          (slot_prongs),
    .neighbour_present    (neighbour_present),
    .neighbour_index      (neighbour_index),
    .tree_start           (),
    .tree_select_neighbour(),
    .tree_next_index      (tree_next_index),
    .tree_index           (tree_index),
    .tree_payload         (tree_payload),
    .merge_start          (),
    .read_pt              (),
    .read_eta             (),
    .read_phi             (),
    .read_q               (),
    .read_prongs          (),
    .merge_done           (merge_done),
    .merged_pt            (merged_pt),
    .merged_eta           (merged_eta),
    .merged_phi           (merged_phi),
    .merged_pt2_exponent  (merged_pt2_exponent),
    .merged_pt2_mantissa  (merged_pt2_mantissa),
    .merged_prongs        (merged_prongs),
    .merged_q_done        (merged_q_done),
    .merged_q             (merged_q),
    .tests_start          (),
    .subjets              (),
    .first_pt             (),
    .first_eta            (),
    .first_phi            (),
    .first_q              (),
    .first_prongs         (),
    .second_pt            (),
    .second_eta           (),
    .second_phi           (),
    .second_q             (),
    .second_prongs        (),
    .truncated            (),
    .framing_error        (),
    .merge_interval       (),
    .tests_done           (tests_done),
    .tests_result         (tests_result),
    .res_valid            (),
    .res_data             (),
    .res_ack              (res_ack)
  );

  // ELEMENTS
  logic              mutant_valid;
  logic [13:0]       mutant_pt;
  logic signed [9:0] mutant_eta;
  logic signed [9:0] mutant_phi;
  logic [4:0]        mutant_pt2_exponent;
  logic [9:0]        mutant_pt2_mantissa;
  logic [23:0]       mutant_q;
  logic [4:0]        mutant_prongs;
  logic              mutant_neighbour_present;
  logic [21:0]       mutant_neighbour_distance;
  logic [3:0]        mutant_neighbour_index;
  logic              mutant_fresh_valid;
  logic [21:0]       mutant_fresh_distance;

  dtf_pe gold_element (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (1'b0),
    .bus_pt            (bus_pt),
    .bus_eta           (bus_eta),
    .bus_phi           (bus_phi),
    .bus_pt2_exponent  (bus_pt2_exponent),
    .bus_pt2_mantissa  (bus_pt2_mantissa),
    .bus_prongs        (bus_prongs),
    .q_bus             (q_bus),
    .capture           (capture[SLOT]),
    .slot_write        (slot_write[SLOT]),
    .q_write           (q_write[SLOT]),
    .retire            (retire[SLOT]),
    .neighbour_clear   (neighbour_clear[SLOT]),
    .tree_write        (tree_write[SLOT]),
    .candidate_index   (candidate_index),
    .tree_present      (tree_present),
    .tree_distance     (tree_distance),
    .tree_index        (tree_index),
    .valid             (element_valid),
    .pt                (element_pt),
    .eta               (element_eta),
    .phi               (element_phi),
    .pt2_exponent      (element_pt2_exponent),
    .pt2_mantissa      (element_pt2_mantissa),
    .q                 (element_q),
    .prongs            (element_prongs),
    .neighbour_present (element_neighbour_present),
    .neighbour_distance(element_neighbour_distance),
    .neighbour_index   (element_neighbour_index),
    .fresh_valid       (element_fresh_valid),
    .fresh_distance    (element_fresh_distance)
  );

  dtf_pe #(
    .SLOT(SLOT)
  ) mutant_element (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (1'b0),
    .bus_pt            (bus_pt),
    .bus_eta           (bus_eta),
    .bus_phi           (bus_phi),
    .bus_pt2_exponent  (bus_pt2_exponent),
    .bus_pt2_mantissa  (bus_pt2_mantissa),
    .bus_prongs        (bus_prongs),
    .q_bus             (q_bus),
    .capture           (capture[SLOT]),
    .slot_write        (slot_write[SLOT]),
    .q_write           (q_write[SLOT]),
    .retire            (retire[SLOT]),
    .neighbour_clear   (neighbour_clear[SLOT]),
    .tree_write        (tree_write[SLOT]),
    .candidate_index   (candidate_index),
    .tree_present      (tree_present),
    .tree_distance     (tree_distance),
    .tree_index        (tree_index),
    .valid             (mutant_valid),
    .pt                (mutant_pt),
    .eta               (mutant_eta),
    .phi               (mutant_phi),
    .pt2_exponent      (mutant_pt2_exponent),
    .pt2_mantissa      (mutant_pt2_mantissa),
    .q                 (mutant_q),
    .prongs            (mutant_prongs),
    .neighbour_present (mutant_neighbour_present),
    .neighbour_distance(mutant_neighbour_distance),
    .neighbour_index   (mutant_neighbour_index),
    .fresh_valid       (mutant_fresh_valid),
    .fresh_distance    (mutant_fresh_distance)
  );

  // COMMON START
  // Both copies leave the first reset edge in the same arbitrary state, so any later
  // difference comes from the mutated logic alone. The script replaces both
  // elements' fresh_distance with fresh_distance_in.
  always_comb begin
    if (step == 2'd1) begin
      assume (gold_element.live == mutant_element.live);
      assume (gold_element.valid == mutant_element.valid);
      assume (gold_element.pt == mutant_element.pt);
      assume (gold_element.eta == mutant_element.eta);
      assume (gold_element.phi == mutant_element.phi);
      assume (gold_element.pt2_exponent == mutant_element.pt2_exponent);
      assume (gold_element.pt2_mantissa == mutant_element.pt2_mantissa);
      assume (gold_element.prongs == mutant_element.prongs);
      assume (gold_element.q == mutant_element.q);
      assume (gold_element.neighbour_present == mutant_element.neighbour_present);
      assume (gold_element.neighbour_distance == mutant_element.neighbour_distance);
      assume (gold_element.neighbour_index == mutant_element.neighbour_index);
    end
  end

  // FEEDER
  // The feeder hands the tile its jet count, so the count rule is checked on it too.
  logic        beat_valid;
  logic        beat_start;
  logic        beat_close;
  logic        beat_last;
  logic        beat_hit;
  logic [1:0]  beat_keep;
  logic [34:0] beat_lane0;
  logic [34:0] beat_lane1;
  logic        feeder_jet_done;
  logic        feeder_jet_valid;
  logic [4:0]  feeder_jet_count;

  always_ff @(posedge clk) begin
    beat_valid <= beat_valid_in;
    beat_start <= beat_start_in;
    beat_close <= beat_close_in;
    beat_last <= beat_last_in;
    beat_hit <= beat_hit_in;
    beat_keep <= beat_keep_in;
    beat_lane0 <= beat_lane0_in;
    beat_lane1 <= beat_lane1_in;
    feeder_jet_done <= feeder_jet_done_in;
  end

  dtf_feeder #(
    .SLOTS(SLOTS)
  ) feeder (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_start (beat_start),
    .beat_close (beat_close),
    .beat_last  (beat_last),
    .beat_hit   (beat_hit),
    .beat_keep  (beat_keep),
    .beat_lane0 (beat_lane0),
    .beat_lane1 (beat_lane1),
    .tile_rst_n (),
    .wr_en      (),
    .wr_addr    (),
    .wr_data    (),
    .jet_valid  (feeder_jet_valid),
    .jet_buffer (),
    .jet_count  (feeder_jet_count),
    .jet_flags  (),
    .jet_done   (feeder_jet_done),
    .writes_done(),
    .buffer_free()
  );

  // the feeder retimes its reset, so its state is defined from the second edge
  always_comb begin
    if (step == 2'd2) begin
      assert (!feeder_jet_valid || feeder_jet_count <= 5'(SLOTS));
    end
  end

  // PROPERTIES
  // The mutated comparison is read only while a fresh distance and a tree result
  // reach the element together.
  always_comb begin
    if (step != 2'd0) begin
      assert (!(gold_element.live[7] && gold_element.tree_offered));
      assert (mutant_valid == element_valid);
      assert (mutant_pt == element_pt);
      assert (mutant_eta == element_eta);
      assert (mutant_phi == element_phi);
      assert (mutant_pt2_exponent == element_pt2_exponent);
      assert (mutant_pt2_mantissa == element_pt2_mantissa);
      assert (mutant_q == element_q);
      assert (mutant_prongs == element_prongs);
      assert (mutant_neighbour_present == element_neighbour_present);
      assert (mutant_neighbour_distance == element_neighbour_distance);
      assert (mutant_neighbour_index == element_neighbour_index);
      assert (mutant_fresh_valid == element_fresh_valid);
      assert (mutant_fresh_distance == element_fresh_distance);
    end
  end

endmodule

config tile_5_config;
  design work.tile_5_harness;
  default liblist work;
  instance tile_5_harness.control liblist gold work;
  instance tile_5_harness.feeder liblist gold work;
  instance tile_5_harness.gold_element liblist gold work;
  instance tile_5_harness.mutant_element liblist mutant work;
endconfig
