// Di-tau finder tile that clusters one jet at a time and tests its subjets.
module dtf_tile #(
  parameter int SLOTS = dtf_pkg::SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [34:0] wr_data,
  input  logic        jet_valid,
  input  logic [1:0]  jet_buffer,
  input  logic [4:0]  jet_count,
  input  logic [1:0]  jet_flags,
  output logic        jet_done,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ack,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  input  logic [2:0]  cfg_addr,
  input  logic [19:0] cfg_data
);

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // RESET
  // The internal reset outlasts the port by three cycles, so every register
  // behind a clock gate sees it with its gate forced on.
  logic       reset_port_n;
  logic [2:0] reset_delay;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      reset_delay <= '0;
    end else begin
      reset_delay <= {reset_delay[1:0], 1'b1};
    end
  end

  assign reset_n = reset_delay[2];

  // INPUT REGISTERS
  logic        write_enable;
  logic [5:0]  write_address;
  logic [34:0] write_data;
  logic        jet_valid_in;
  logic [1:0]  jet_buffer_in;
  logic [4:0]  jet_count_in;
  logic [1:0]  jet_flags_in;
  logic        ack_in;
  logic        cfg_valid_in;
  logic        cfg_last_in;
  logic [2:0]  cfg_addr_in;
  logic [19:0] cfg_data_in;
  logic        write_port_clk;
  logic        jet_port_clk;
  logic        cfg_port_clk;
  logic        port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_in <= 1'b0;
    end else begin
      ack_in <= res_ack;
    end
  end

  // The three port gates and their flags run from port_clk. A flag is left unclocked only while
  // it and its input are both clear. A term added to a port gate's enable must be added here too.
  dtf_clock_gate port_gate (
    .clk        (clk),
    .enable     (~reset_n | wr_en | jet_valid | cfg_valid | write_enable | jet_valid_in | cfg_valid_in),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      jet_valid_in <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      write_enable <= wr_en;
      jet_valid_in <= jet_valid;
      cfg_valid_in <= cfg_valid;
    end
  end

  dtf_clock_gate write_port_gate (
    .clk        (port_clk),
    .enable     (~reset_n | wr_en),
    .test_enable(scan_en),
    .gated_clk  (write_port_clk)
  );

  dtf_clock_gate jet_port_gate (
    .clk        (port_clk),
    .enable     (~reset_n | jet_valid),
    .test_enable(scan_en),
    .gated_clk  (jet_port_clk)
  );

  dtf_clock_gate cfg_port_gate (
    .clk        (port_clk),
    .enable     (~reset_n | cfg_valid),
    .test_enable(scan_en),
    .gated_clk  (cfg_port_clk)
  );

  always_ff @(posedge write_port_clk) begin
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  always_ff @(posedge jet_port_clk) begin
    jet_buffer_in <= jet_buffer;
    jet_count_in <= jet_count;
    jet_flags_in <= jet_flags;
  end

  always_ff @(posedge cfg_port_clk) begin
    cfg_last_in <= cfg_last;
    cfg_addr_in <= cfg_addr;
    cfg_data_in <= cfg_data;
  end

  // ROOT CLOCK GATE
  // A finished jet waits for its acknowledge with the core clock stopped. The registered
  // acknowledge opens the gate for the one edge that clears res_valid.
  logic busy;
  logic core_clk;

  dtf_clock_gate root_gate (
    .clk        (clk),
    .enable     (~reset_n | busy | jet_valid_in | cfg_valid_in | ack_in),
    .test_enable(scan_en),
    .gated_clk  (core_clk)
  );

  // SRAM
  logic        read_enable;
  logic [5:0]  read_address;
  logic [34:0] read_data;

  dtf_sram_64x64 sram (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // CONFIGURATION
  logic        config_activate;
  logic [19:0] subjet_mass_min;
  logic [19:0] subjet_mass_max;
  logic [19:0] pair_mass_min;
  logic [19:0] pair_mass_max;
  logic [16:0] separation_min;
  logic [16:0] separation_max;
  logic [7:0]  prong_mask;
  logic [13:0] subjet_pt_min;

  dtf_tile_config config_registers (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .cfg_valid      (cfg_valid_in),
    .cfg_last       (cfg_last_in),
    .cfg_addr       (cfg_addr_in),
    .cfg_data       (cfg_data_in),
    .activate       (config_activate),
    .subjet_mass_min(subjet_mass_min),
    .subjet_mass_max(subjet_mass_max),
    .pair_mass_min  (pair_mass_min),
    .pair_mass_max  (pair_mass_max),
    .separation_min (separation_min),
    .separation_max (separation_max),
    .prong_mask     (prong_mask),
    .subjet_pt_min  (subjet_pt_min)
  );

  // BROADCAST BUS AND CONTROLS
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

  // PROCESSING ELEMENTS
  logic [SLOTS-1:0]  slot_valid;
  logic [13:0]       slot_pt [SLOTS];
  logic signed [9:0] slot_eta [SLOTS];
  logic signed [9:0] slot_phi [SLOTS];
  logic [4:0]        slot_pt2_exponent [SLOTS];
  logic [9:0]        slot_pt2_mantissa [SLOTS];
  logic [23:0]       slot_q [SLOTS];
  logic [4:0]        slot_prongs [SLOTS];
  logic [SLOTS-1:0]  neighbour_present;
  logic [21:0]       neighbour_distance [SLOTS];
  logic [3:0]        neighbour_index [SLOTS];
  logic [SLOTS-1:0]  fresh_valid;
  logic [21:0]       fresh_distance [SLOTS];

  logic              tree_present;
  logic [21:0]       tree_distance;
  logic [3:0]        tree_index;
  logic [3:0]        tree_payload;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : elements
    dtf_pe element (
      .clk               (core_clk),
      .rst_n             (reset_n),
      .test_enable       (scan_en),
      .bus_pt            (bus_pt),
      .bus_eta           (bus_eta),
      .bus_phi           (bus_phi),
      .bus_pt2_exponent  (bus_pt2_exponent),
      .bus_pt2_mantissa  (bus_pt2_mantissa),
      .bus_prongs        (bus_prongs),
      .q_bus             (q_bus),
      .capture           (capture[slot]),
      .slot_write        (slot_write[slot]),
      .q_write           (q_write[slot]),
      .retire            (retire[slot]),
      .neighbour_clear   (neighbour_clear[slot]),
      .tree_write        (tree_write[slot]),
      .candidate_index   (candidate_index),
      .tree_present      (tree_present),
      .tree_distance     (tree_distance),
      .tree_index        (tree_index),
      .valid             (slot_valid[slot]),
      .pt                (slot_pt[slot]),
      .eta               (slot_eta[slot]),
      .phi               (slot_phi[slot]),
      .pt2_exponent      (slot_pt2_exponent[slot]),
      .pt2_mantissa      (slot_pt2_mantissa[slot]),
      .q                 (slot_q[slot]),
      .prongs            (slot_prongs[slot]),
      .neighbour_present (neighbour_present[slot]),
      .neighbour_distance(neighbour_distance[slot]),
      .neighbour_index   (neighbour_index[slot]),
      .fresh_valid       (fresh_valid[slot]),
      .fresh_distance    (fresh_distance[slot])
    );
  end

  // MINIMUM TREE
  // A fresh distance is offered by the elements whose pipeline delivers one,
  // and the neighbour registers are offered during pair selection, when no
  // pipeline is busy. Each element selects with its own pipeline flag, so the
  // mode flag drives only the present bits.
  logic              tree_start;
  logic              tree_select_neighbour;
  logic [3:0]        tree_next_index;
  logic [SLOTS-1:0]  entry_present;
  logic [21:0]       entry_distance [SLOTS];
  logic [3:0]        entry_payload [SLOTS];

  for (genvar entry = 0; entry < SLOTS; entry++) begin : tree_entries
    assign entry_present[entry] = fresh_valid[entry]
                                | (tree_select_neighbour & slot_valid[entry] & neighbour_present[entry]);
    assign entry_distance[entry] = fresh_valid[entry] ? fresh_distance[entry] : neighbour_distance[entry];
    assign entry_payload[entry] = neighbour_index[entry];
  end

  dtf_min_tree #(
    .SLOTS(SLOTS)
  ) tree (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .start          (tree_start),
    .present        (entry_present),
    .distance       (entry_distance),
    .payload        (entry_payload),
    .next_index     (tree_next_index),
    .result_present (tree_present),
    .result_distance(tree_distance),
    .result_index   (tree_index),
    .result_payload (tree_payload)
  );

  // MERGE UNIT
  logic              merge_start;
  logic [13:0]       read_pt;
  logic signed [9:0] read_eta;
  logic signed [9:0] read_phi;
  logic [23:0]       read_q;
  logic [4:0]        read_prongs;
  logic [13:0]       first_pt;
  logic signed [9:0] first_eta;
  logic signed [9:0] first_phi;
  logic [23:0]       first_q;
  logic [4:0]        first_prongs;
  logic              merge_done;
  logic [13:0]       merged_pt;
  logic signed [9:0] merged_eta;
  logic signed [9:0] merged_phi;
  logic [4:0]        merged_pt2_exponent;
  logic [9:0]        merged_pt2_mantissa;
  logic [4:0]        merged_prongs;
  logic              merged_q_done;
  logic [23:0]       merged_q;

  dtf_merge merge (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .start       (merge_start),
    .pt_i        (first_pt),
    .pt_j        (read_pt),
    .eta_i       (first_eta),
    .eta_j       (read_eta),
    .phi_i       (first_phi),
    .phi_j       (read_phi),
    .q_i         (first_q),
    .q_j         (read_q),
    .prongs_i    (first_prongs),
    .prongs_j    (read_prongs),
    .done        (merge_done),
    .pt          (merged_pt),
    .eta         (merged_eta),
    .phi         (merged_phi),
    .pt2_exponent(merged_pt2_exponent),
    .pt2_mantissa(merged_pt2_mantissa),
    .prongs      (merged_prongs),
    .q_done      (merged_q_done),
    .q           (merged_q)
  );

  // TESTS
  logic              tests_start;
  logic [1:0]        subjets;
  logic [13:0]       second_pt;
  logic signed [9:0] second_eta;
  logic signed [9:0] second_phi;
  logic [23:0]       second_q;
  logic [4:0]        second_prongs;
  logic              truncated;
  logic              framing_error;
  logic [5:0]        merge_interval;
  logic              tests_done;
  logic [63:0]       tests_result;

  dtf_tests tests (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .start          (tests_start),
    .subjets        (subjets),
    .pt_0           (first_pt),
    .eta_0          (first_eta),
    .phi_0          (first_phi),
    .q_0            (first_q),
    .prongs_0       (first_prongs),
    .pt_1           (second_pt),
    .eta_1          (second_eta),
    .phi_1          (second_phi),
    .q_1            (second_q),
    .prongs_1       (second_prongs),
    .subjet_mass_min(subjet_mass_min),
    .subjet_mass_max(subjet_mass_max),
    .pair_mass_min  (pair_mass_min),
    .pair_mass_max  (pair_mass_max),
    .separation_min (separation_min),
    .separation_max (separation_max),
    .prong_mask     (prong_mask),
    .subjet_pt_min  (subjet_pt_min),
    .truncated      (truncated),
    .framing_error  (framing_error),
    .merge_interval (merge_interval),
    .done           (tests_done),
    .result         (tests_result)
  );

  // CONTROLLER
  dtf_tile_ctrl #(
    .SLOTS(SLOTS)
  ) control (
    .clk                  (core_clk),
    .rst_n                (reset_n),
    .test_enable          (scan_en),
    .busy                 (busy),
    .jet_valid            (jet_valid_in),
    .jet_buffer           (jet_buffer_in),
    .jet_count            (jet_count_in),
    .jet_flags            (jet_flags_in),
    .jet_done             (jet_done),
    .config_activate      (config_activate),
    .read_enable          (read_enable),
    .read_address         (read_address),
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
    .tree_start           (tree_start),
    .tree_select_neighbour(tree_select_neighbour),
    .tree_next_index      (tree_next_index),
    .tree_index           (tree_index),
    .tree_payload         (tree_payload),
    .merge_start          (merge_start),
    .read_pt              (read_pt),
    .read_eta             (read_eta),
    .read_phi             (read_phi),
    .read_q               (read_q),
    .read_prongs          (read_prongs),
    .merge_done           (merge_done),
    .merged_pt            (merged_pt),
    .merged_eta           (merged_eta),
    .merged_phi           (merged_phi),
    .merged_pt2_exponent  (merged_pt2_exponent),
    .merged_pt2_mantissa  (merged_pt2_mantissa),
    .merged_prongs        (merged_prongs),
    .merged_q_done        (merged_q_done),
    .merged_q             (merged_q),
    .tests_start          (tests_start),
    .subjets              (subjets),
    .first_pt             (first_pt),
    .first_eta            (first_eta),
    .first_phi            (first_phi),
    .first_q              (first_q),
    .first_prongs         (first_prongs),
    .second_pt            (second_pt),
    .second_eta           (second_eta),
    .second_phi           (second_phi),
    .second_q             (second_q),
    .second_prongs        (second_prongs),
    .truncated            (truncated),
    .framing_error        (framing_error),
    .merge_interval       (merge_interval),
    .tests_done           (tests_done),
    .tests_result         (tests_result),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_ack              (ack_in)
  );

endmodule
