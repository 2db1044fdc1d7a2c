// Two tile controllers, one of which reads any q in slot 1 while it is stale.
module reader_pair (
  input logic                         reset_port_n,
  input logic                         jet_valid,
  input logic [1:0]                   jet_buffer,
  input logic [4:0]                   jet_count,
  input logic [1:0]                   jet_flags,
  input logic [34:0]                  read_data,
  input logic [dtf_pkg::SLOTS*14-1:0] slot_pt_bits,
  input logic [dtf_pkg::SLOTS*10-1:0] slot_eta_bits,
  input logic [dtf_pkg::SLOTS*10-1:0] slot_phi_bits,
  input logic [dtf_pkg::SLOTS*5-1:0]  slot_exponent_bits,
  input logic [dtf_pkg::SLOTS*10-1:0] slot_mantissa_bits,
  input logic [dtf_pkg::SLOTS*24-1:0] slot_q_bits,
  input logic [dtf_pkg::SLOTS*5-1:0]  slot_prongs_bits,
  input logic [dtf_pkg::SLOTS-1:0]    neighbour_present,
  input logic [dtf_pkg::SLOTS*4-1:0]  neighbour_index_bits,
  input logic [3:0]                   tree_next_index,
  input logic [3:0]                   tree_index,
  input logic [3:0]                   tree_payload,
  input logic [23:0]                  stale_q,
  input logic                         merge_done,
  input logic [13:0]                  merged_pt,
  input logic signed [9:0]            merged_eta,
  input logic signed [9:0]            merged_phi,
  input logic [4:0]                   merged_pt2_exponent,
  input logic [9:0]                   merged_pt2_mantissa,
  input logic [4:0]                   merged_prongs,
  input logic                         merged_q_done,
  input logic [23:0]                  merged_q,
  input logic                         tests_done,
  input logic [63:0]                  tests_result,
  input logic                         res_ack
);

  localparam int SLOTS = dtf_pkg::SLOTS;

  logic clk;
  logic first_step;

  // RESET
  // Reset as the tile delivers it to the core: once low it stays low for at
  // least three edges, during which the core clock runs.
  logic [2:0] reset_delay;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      reset_delay <= '0;
    end else begin
      reset_delay <= {reset_delay[1:0], 1'b1};
    end
  end

  assign rst_n = reset_delay[2];

  // FUNCTIONAL MODE
  // The clock gates' test pin is held low, as scan_en is in functional mode.
  // With it high every gate opens and registers load outside their phases.
  logic test_enable;

  assign test_enable = 1'b0;

  step_clock clock (
    .clk  (clk),
    .first(first_step)
  );

  // SLOT ARRAYS
  logic [13:0]       slot_pt [SLOTS];
  logic signed [9:0] slot_eta [SLOTS];
  logic signed [9:0] slot_phi [SLOTS];
  logic [4:0]        slot_pt2_exponent [SLOTS];
  logic [9:0]        slot_pt2_mantissa [SLOTS];
  logic [23:0]       slot_q [SLOTS];
  logic [4:0]        slot_prongs [SLOTS];
  logic [3:0]        neighbour_index [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    assign slot_pt[slot] = slot_pt_bits[14 * slot +: 14];
    assign slot_eta[slot] = slot_eta_bits[10 * slot +: 10];
    assign slot_phi[slot] = slot_phi_bits[10 * slot +: 10];
    assign slot_pt2_exponent[slot] = slot_exponent_bits[5 * slot +: 5];
    assign slot_pt2_mantissa[slot] = slot_mantissa_bits[10 * slot +: 10];
    assign slot_q[slot] = slot_q_bits[24 * slot +: 24];
    assign slot_prongs[slot] = slot_prongs_bits[5 * slot +: 5];
    assign neighbour_index[slot] = neighbour_index_bits[4 * slot +: 4];
  end

  // TWO CONTROLLERS
  `define READER_OUTPUTS(name) \
    logic              name``_busy; \
    logic              name``_jet_done; \
    logic              name``_config_activate; \
    logic              name``_read_enable; \
    logic [5:0]        name``_read_address; \
    logic [13:0]       name``_bus_pt; \
    logic signed [9:0] name``_bus_eta; \
    logic signed [9:0] name``_bus_phi; \
    logic [4:0]        name``_bus_pt2_exponent; \
    logic [9:0]        name``_bus_pt2_mantissa; \
    logic [4:0]        name``_bus_prongs; \
    logic [23:0]       name``_q_bus; \
    logic [SLOTS-1:0]  name``_capture; \
    logic [SLOTS-1:0]  name``_slot_write; \
    logic [SLOTS-1:0]  name``_q_write; \
    logic [SLOTS-1:0]  name``_retire; \
    logic [SLOTS-1:0]  name``_neighbour_clear; \
    logic [SLOTS-1:0]  name``_tree_write; \
    logic [3:0]        name``_candidate_index; \
    logic              name``_tree_start; \
    logic              name``_tree_select_neighbour; \
    logic              name``_merge_start; \
    logic [13:0]       name``_read_pt; \
    logic signed [9:0] name``_read_eta; \
    logic signed [9:0] name``_read_phi; \
    logic [23:0]       name``_read_q; \
    logic [4:0]        name``_read_prongs; \
    logic              name``_tests_start; \
    logic [1:0]        name``_subjets; \
    logic [13:0]       name``_first_pt; \
    logic signed [9:0] name``_first_eta; \
    logic signed [9:0] name``_first_phi; \
    logic [23:0]       name``_first_q; \
    logic [4:0]        name``_first_prongs; \
    logic [13:0]       name``_second_pt; \
    logic signed [9:0] name``_second_eta; \
    logic signed [9:0] name``_second_phi; \
    logic [23:0]       name``_second_q; \
    logic [4:0]        name``_second_prongs; \
    logic              name``_truncated; \
    logic              name``_framing_error; \
    logic [5:0]        name``_merge_interval; \
    logic              name``_res_valid; \
    logic [63:0]       name``_res_data;

  `define READER_PORTS(name, q) \
    .clk                  (clk), \
    .rst_n                (rst_n), \
    .test_enable          (test_enable), \
    .busy                 (name``_busy), \
    .jet_valid            (jet_valid), \
    .jet_buffer           (jet_buffer), \
    .jet_count            (jet_count), \
    .jet_flags            (jet_flags), \
    .jet_done             (name``_jet_done), \
    .config_activate      (name``_config_activate), \
    .read_enable          (name``_read_enable), \
    .read_address         (name``_read_address), \
    .read_data            (read_data), \
    .bus_pt               (name``_bus_pt), \
    .bus_eta              (name``_bus_eta), \
    .bus_phi              (name``_bus_phi), \
    .bus_pt2_exponent     (name``_bus_pt2_exponent), \
    .bus_pt2_mantissa     (name``_bus_pt2_mantissa), \
    .bus_prongs           (name``_bus_prongs), \
    .q_bus                (name``_q_bus), \
    .capture              (name``_capture), \
    .slot_write           (name``_slot_write), \
    .q_write              (name``_q_write), \
    .retire               (name``_retire), \
    .neighbour_clear      (name``_neighbour_clear), \
    .tree_write           (name``_tree_write), \
    .candidate_index      (name``_candidate_index), \
    .slot_valid           (slot_valid), \
    .slot_pt              (slot_pt), \
    .slot_eta             (slot_eta), \
    .slot_phi             (slot_phi), \
    .slot_pt2_exponent    (slot_pt2_exponent), \
    .slot_pt2_mantissa    (slot_pt2_mantissa), \
    .slot_q               (q), \
    .slot_prongs          (slot_prongs), \
    .neighbour_present    (neighbour_present), \
    .neighbour_index      (neighbour_index), \
    .tree_start           (name``_tree_start), \
    .tree_select_neighbour(name``_tree_select_neighbour), \
    .tree_next_index      (tree_next_index), \
    .tree_index           (tree_index), \
    .tree_payload         (tree_payload), \
    .merge_start          (name``_merge_start), \
    .read_pt              (name``_read_pt), \
    .read_eta             (name``_read_eta), \
    .read_phi             (name``_read_phi), \
    .read_q               (name``_read_q), \
    .read_prongs          (name``_read_prongs), \
    .merge_done           (merge_done), \
    .merged_pt            (merged_pt), \
    .merged_eta           (merged_eta), \
    .merged_phi           (merged_phi), \
    .merged_pt2_exponent  (merged_pt2_exponent), \
    .merged_pt2_mantissa  (merged_pt2_mantissa), \
    .merged_prongs        (merged_prongs), \
    .merged_q_done        (merged_q_done), \
    .merged_q             (merged_q), \
    .tests_start          (name``_tests_start), \
    .subjets              (name``_subjets), \
    .first_pt             (name``_first_pt), \
    .first_eta            (name``_first_eta), \
    .first_phi            (name``_first_phi), \
    .first_q              (name``_first_q), \
    .first_prongs         (name``_first_prongs), \
    .second_pt            (name``_second_pt), \
    .second_eta           (name``_second_eta), \
    .second_phi           (name``_second_phi), \
    .second_q             (name``_second_q), \
    .second_prongs        (name``_second_prongs), \
    .truncated            (name``_truncated), \
    .framing_error        (name``_framing_error), \
    .merge_interval       (name``_merge_interval), \
    .tests_done           (tests_done), \
    .tests_result         (tests_result), \
    .res_valid            (name``_res_valid), \
    .res_data             (name``_res_data), \
    .res_ack              (res_ack)

  `define READER_ALL(name) { \
    name``_busy, name``_jet_done, name``_config_activate, name``_read_enable, name``_read_address, \
    name``_bus_pt, name``_bus_eta, name``_bus_phi, name``_bus_pt2_exponent, name``_bus_pt2_mantissa, \
    name``_bus_prongs, name``_q_bus, name``_capture, name``_slot_write, name``_q_write, name``_retire, \
    name``_neighbour_clear, name``_tree_write, name``_candidate_index, name``_tree_start, \
    name``_tree_select_neighbour, name``_merge_start, name``_read_pt, name``_read_eta, name``_read_phi, \
    name``_read_prongs, name``_tests_start, name``_subjets, name``_first_pt, \
    name``_first_eta, name``_first_phi, name``_first_q, name``_first_prongs, name``_second_pt, \
    name``_second_eta, name``_second_phi, name``_second_q, name``_second_prongs, name``_truncated, \
    name``_framing_error, name``_merge_interval, name``_res_valid, name``_res_data}

  `READER_OUTPUTS(reader)
  `READER_OUTPUTS(twin)

  // FRESH SINCE RESET
  // The same flag as the element pair's, taken from the controller's own write
  // of slot 1. Both copies begin in one state, before any reset, where gold and
  // mutant q still agree, so the flag begins set.
  localparam int SLOT = 1;

  logic q_fresh = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_fresh <= 1'b0;
    end else if (reader_q_write[SLOT]) begin
      q_fresh <= 1'b1;
    end
  end

  // The twin reads the mutant's q, which may hold anything while stale.
  logic [23:0] twin_slot_q [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : twin_slots
    if (slot == SLOT) begin : mutated
      assign twin_slot_q[slot] = q_fresh ? slot_q[slot] : stale_q;
    end else begin : same
      assign twin_slot_q[slot] = slot_q[slot];
    end
  end

  // VALID FLAGS
  // Each element's valid follows this rule, as the element pair proves. It
  // starts in any state.
  logic [SLOTS-1:0] slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~reader_retire) | reader_slot_write;
    end
  end

  dtf_tile_ctrl reader (
    `READER_PORTS(reader, slot_q)
  );

  dtf_tile_ctrl twin (
    `READER_PORTS(twin, twin_slot_q)
  );


  // ONE STATE
  // Every register of the controller. The copies begin in one state and must
  // stay in one state, so nothing they read differently reaches any register.
  `define CONTROLLER_STATE(copy) { \
    copy.phase, copy.busy, copy.jet_done, copy.config_activate, copy.queue_entry[0], \
    copy.queue_entry[1], copy.queue_entry[2], copy.queue_entry[3], copy.queue_write_pointer, \
    copy.queue_read_pointer, copy.queue_count, copy.read_enable, copy.read_address, \
    copy.read_counter, copy.read_select, copy.load_token, copy.sram_word, copy.square_word, \
    copy.product_word, copy.float_word, copy.load_product, copy.load_exponent, \
    copy.square_multiplier.save_sum, copy.square_multiplier.save_carry, \
    copy.square_multiplier.product, copy.bus_pt, copy.bus_eta, copy.bus_phi, \
    copy.bus_pt2_exponent, copy.bus_pt2_mantissa, copy.bus_prongs, copy.token_live, \
    copy.token_tree, copy.token_outright, copy.token_index[0], copy.token_index[1], \
    copy.token_index[2], copy.token_index[3], copy.token_index[4], copy.token_index[5], \
    copy.token_index[6], copy.token_index[7], copy.token_index[8], copy.load_count, \
    copy.load_index, copy.loaded_mask, copy.rebuild_mask, copy.pending_mask, copy.pick_valid, \
    copy.merged_go, copy.merge_running, copy.q_running, copy.merge_start, copy.select_start, \
    copy.tree_select_neighbour, copy.valid_count, copy.merged_yet, copy.interval_counter, \
    copy.merge_interval, copy.tests_start, copy.res_valid, copy.res_data, copy.capture, \
    copy.slot_write, copy.q_write, copy.retire, copy.neighbour_clear, copy.tree_write, \
    copy.q_bus_select, copy.lower_slot, copy.upper_slot, copy.buffer, copy.truncated, \
    copy.framing_error, copy.first_pt, copy.first_eta, copy.first_phi, copy.first_q, \
    copy.first_prongs, copy.second_pt, copy.second_eta, copy.second_phi, copy.second_q, \
    copy.second_prongs, copy.subjets}

  always_comb begin
    if (first_step) begin
      assume (`CONTROLLER_STATE(reader) == `CONTROLLER_STATE(twin));
    end
  end

  // NOTHING STALE IS READ
  // read_q also goes to the merge unit, which takes it only with merge_start.
  always_comb begin
    assert (`CONTROLLER_STATE(reader) == `CONTROLLER_STATE(twin));
    assert (`READER_ALL(reader) == `READER_ALL(twin));
    if (reader_merge_start) begin
      assert (reader_read_q == twin_read_q);
    end
  end

endmodule

config reader_pair_config;
  design work.reader_pair;
  instance reader_pair.reader liblist gold_rtl work;
  instance reader_pair.twin liblist gold_rtl work;
endconfig
