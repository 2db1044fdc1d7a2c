// Tile controller that loads a jet, schedules its merges and hands over the result.
module dtf_tile_ctrl #(
  parameter int SLOTS = dtf_pkg::SLOTS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  output logic              busy,

  // jet handoff
  input  logic              jet_valid,
  input  logic [1:0]        jet_buffer,
  input  logic [4:0]        jet_count,
  input  logic [1:0]        jet_flags,
  output logic              jet_done,
  output logic              config_activate,

  // SRAM read port
  output logic              read_enable,
  output logic [5:0]        read_address,
  input  logic [34:0]       read_data,

  // broadcast bus
  output logic [13:0]       bus_pt,
  output logic signed [9:0] bus_eta,
  output logic signed [9:0] bus_phi,
  output logic [4:0]        bus_pt2_exponent,
  output logic [9:0]        bus_pt2_mantissa,
  output logic [4:0]        bus_prongs,
  output logic [23:0]       q_bus,

  // processing element controls
  output logic [SLOTS-1:0]  capture,
  output logic [SLOTS-1:0]  slot_write,
  output logic [SLOTS-1:0]  q_write,
  output logic [SLOTS-1:0]  retire,
  output logic [SLOTS-1:0]  neighbour_clear,
  output logic [SLOTS-1:0]  tree_write,
  output logic [3:0]        candidate_index,

  // processing element state
  input  logic [SLOTS-1:0]  slot_valid,
  input  logic [13:0]       slot_pt [SLOTS],
  input  logic signed [9:0] slot_eta [SLOTS],
  input  logic signed [9:0] slot_phi [SLOTS],
  input  logic [4:0]        slot_pt2_exponent [SLOTS],
  input  logic [9:0]        slot_pt2_mantissa [SLOTS],
  input  logic [23:0]       slot_q [SLOTS],
  input  logic [4:0]        slot_prongs [SLOTS],
  input  logic [SLOTS-1:0]  neighbour_present,
  input  logic [3:0]        neighbour_index [SLOTS],

  // minimum tree
  output logic              tree_start,
  output logic              tree_select_neighbour,  // pair selection instead of fresh distances
  input  logic [3:0]        tree_next_index,
  input  logic [3:0]        tree_index,
  input  logic [3:0]        tree_payload,

  // merge unit, slot i from the first operand and slot j from the multiplexer
  output logic              merge_start,
  output logic [13:0]       read_pt,
  output logic signed [9:0] read_eta,
  output logic signed [9:0] read_phi,
  output logic [23:0]       read_q,
  output logic [4:0]        read_prongs,
  input  logic              merge_done,
  input  logic [13:0]       merged_pt,
  input  logic signed [9:0] merged_eta,
  input  logic signed [9:0] merged_phi,
  input  logic [4:0]        merged_pt2_exponent,
  input  logic [9:0]        merged_pt2_mantissa,
  input  logic [4:0]        merged_prongs,
  input  logic              merged_q_done,
  input  logic [23:0]       merged_q,

  // tests
  output logic              tests_start,
  output logic [1:0]        subjets,
  output logic [13:0]       first_pt,
  output logic signed [9:0] first_eta,
  output logic signed [9:0] first_phi,
  output logic [23:0]       first_q,
  output logic [4:0]        first_prongs,
  output logic [13:0]       second_pt,
  output logic signed [9:0] second_eta,
  output logic signed [9:0] second_phi,
  output logic [23:0]       second_q,
  output logic [4:0]        second_prongs,
  output logic              truncated,
  output logic              framing_error,
  output logic [5:0]        merge_interval,
  input  logic              tests_done,
  input  logic [63:0]       tests_result,

  // result
  output logic              res_valid,
  output logic [63:0]       res_data,
  input  logic              res_ack
);

  localparam int TOKEN_STAGES = 9;
  localparam int SELECT_BITS = (SLOTS > 8) ? 4 : (SLOTS > 4) ? 3 : 2;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    RUN,
    SELECT,
    SELECT_SECOND,
    READ_FIRST,
    READ_SECOND,
    TEST_LOWER,
    TEST_UPPER,
    TEST_WAIT,
    TEST_RUN
  } phase_t;

  function automatic logic [SLOTS-1:0] one_hot(input logic [3:0] index);
    return SLOTS'(1) << index;
  endfunction

  function automatic logic [3:0] lowest_index(input logic [SLOTS-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (mask[slot]) begin
        index = 4'(slot);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] highest_index(input logic [SLOTS-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (mask[slot]) begin
        index = 4'(slot);
      end
    end
    return index;
  endfunction

  phase_t phase;

  // JET DESCRIPTOR QUEUE
  logic [8:0] queue_entry [4];
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic [8:0] queue_head;
  logic       queue_clk;

  assign queue_pop = (phase == IDLE) && (queue_count != 0);
  assign queue_head = queue_entry[queue_read_pointer];

  dtf_clock_gate queue_gate (
    .clk        (clk),
    .enable     (~rst_n | jet_valid),
    .test_enable(test_enable),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_entry[queue_write_pointer] <= {jet_flags, jet_count, jet_buffer};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (jet_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(jet_valid) - 3'(queue_pop);
    end
  end

  // READ MULTIPLEXER
  logic [3:0] read_select;
  logic [4:0] read_pt2_exponent;
  logic [9:0] read_pt2_mantissa;

  assign read_pt = slot_pt[read_select[SELECT_BITS-1:0]];
  assign read_eta = slot_eta[read_select[SELECT_BITS-1:0]];
  assign read_phi = slot_phi[read_select[SELECT_BITS-1:0]];
  assign read_pt2_exponent = slot_pt2_exponent[read_select[SELECT_BITS-1:0]];
  assign read_pt2_mantissa = slot_pt2_mantissa[read_select[SELECT_BITS-1:0]];
  assign read_q = slot_q[read_select[SELECT_BITS-1:0]];
  assign read_prongs = slot_prongs[read_select[SELECT_BITS-1:0]];

  // LOAD PIPELINE
  // The SRAM word is registered, squared in two stages, and the pT^2 float is
  // formed in two more before the word reaches the broadcast register.
  logic [5:1]  load_token;
  logic [34:0] sram_word;
  logic [34:0] square_word;
  logic [34:0] product_word;
  logic [34:0] float_word;
  logic [27:0] load_square;
  logic [27:0] load_product;
  logic [4:0]  load_exponent;
  logic [4:0]  square_length;
  logic [4:1]  load_clk;
  logic        square_clk;

  for (genvar stage = 1; stage <= 4; stage++) begin : load_gates
    dtf_clock_gate gate (
      .clk        (clk),
      .enable     (~rst_n | load_token[stage]),
      .test_enable(test_enable),
      .gated_clk  (load_clk[stage])
    );
  end

  dtf_clock_gate square_gate (
    .clk        (clk),
    .enable     (~rst_n | load_token[2] | load_token[3]),
    .test_enable(test_enable),
    .gated_clk  (square_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_token <= '0;
    end else begin
      load_token <= {load_token[4:1], read_enable};
    end
  end

  always_ff @(posedge load_clk[1]) begin
    sram_word <= read_data;
  end

  always_ff @(posedge load_clk[2]) begin
    square_word <= sram_word;
  end

  always_ff @(posedge load_clk[3]) begin
    product_word <= square_word;
  end

  dtf_multiplier #(
    .A_WIDTH(14),
    .B_WIDTH(14),
    .STAGES (2)
  ) square_multiplier (
    .clk    (square_clk),
    .a      (sram_word[13:0]),
    .b      (sram_word[13:0]),
    .product(load_square)
  );

  always_comb begin
    square_length = '0;
    for (int position = 0; position < 28; position++) begin
      if (load_square[position]) begin
        square_length = 5'(position + 1);
      end
    end
  end

  always_ff @(posedge load_clk[4]) begin
    float_word <= product_word;
    load_product <= load_square;
    load_exponent <= (square_length > 5'd10) ? 5'(square_length - 5'd10) : 5'd0;
  end

  // BROADCAST SOURCES
  logic             fire_load;
  logic             pick_valid;
  logic             merged_go;
  logic             fire;
  logic [3:0]       load_index;
  logic [SLOTS-1:0] loaded_mask;
  logic [SLOTS-1:0] rebuild_mask;
  logic [SLOTS-1:0] pending_mask;
  logic [3:0]       lower_slot;
  logic [3:0]       upper_slot;
  logic [9:0]       load_mantissa;

  assign fire_load = load_token[5];
  assign fire = fire_load | pick_valid | merged_go;
  assign load_mantissa = 10'(load_product >> load_exponent);

  logic bus_clk;

  dtf_clock_gate bus_gate (
    .clk        (clk),
    .enable     (~rst_n | fire),
    .test_enable(test_enable),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (fire_load) begin
      bus_pt <= float_word[13:0];
      bus_eta <= float_word[23:14];
      bus_phi <= float_word[33:24];
      bus_pt2_exponent <= load_exponent;
      bus_pt2_mantissa <= load_mantissa;
      bus_prongs <= {4'd0, float_word[34]};
    end else if (merged_go) begin
      bus_pt <= merged_pt;
      bus_eta <= merged_eta;
      bus_phi <= merged_phi;
      bus_pt2_exponent <= merged_pt2_exponent;
      bus_pt2_mantissa <= merged_pt2_mantissa;
      bus_prongs <= merged_prongs;
    end else begin
      bus_pt <= read_pt;
      bus_eta <= read_eta;
      bus_phi <= read_phi;
      bus_pt2_exponent <= read_pt2_exponent;
      bus_pt2_mantissa <= read_pt2_mantissa;
      bus_prongs <= read_prongs;
    end
  end

  // BROADCAST TOKENS
  // A token follows each broadcast down the distance pipelines. Its neighbour
  // updates happen at stage 7, the tree runs at stages 7 and 8, and the tree
  // result is written at stage 9.
  logic [TOKEN_STAGES-1:0] token_live;
  logic [TOKEN_STAGES-1:0] token_tree;
  logic [TOKEN_STAGES-1:0] token_outright;
  logic [3:0]              token_index [TOKEN_STAGES];
  logic                    token_clk;

  dtf_clock_gate token_gate (
    .clk        (clk),
    .enable     (~rst_n | fire | (|token_live)),
    .test_enable(test_enable),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (!rst_n) begin
      token_live <= '0;
      token_tree <= '0;
      token_outright <= '0;
    end else begin
      token_live <= {token_live[TOKEN_STAGES-2:0], fire};
      token_tree <= {token_tree[TOKEN_STAGES-2:0], (fire_load & (load_index != 4'd0)) | merged_go};
      token_outright <= {token_outright[TOKEN_STAGES-2:0], merged_go};
    end
  end

  always_ff @(posedge token_clk) begin
    for (int stage = TOKEN_STAGES - 1; stage > 0; stage--) begin
      token_index[stage] <= token_index[stage-1];
    end
    if (fire_load) begin
      token_index[0] <= load_index;
    end else if (merged_go) begin
      token_index[0] <= lower_slot;
    end else begin
      token_index[0] <= read_select;
    end
  end

  assign candidate_index = token_index[7];

  // MERGE SCHEDULE
  logic             merge_running;
  logic             q_running;
  logic             done_event;
  logic             q_event;
  logic             pick_allowed;
  logic [SLOTS-1:0] pick_mask;
  logic [SLOTS-1:0] affected;
  logic [4:0]       valid_count;
  logic             merged_yet;
  logic             settled;
  logic             select_start;

  assign done_event = merge_running & merge_done;
  assign q_event = q_running & merged_q_done;
  assign pick_allowed = ((phase == READ_SECOND) || (phase == RUN)) && (pending_mask != '0) && !done_event;
  assign pick_mask = pending_mask & (~pending_mask + SLOTS'(1));

  for (genvar slot = 0; slot < SLOTS; slot++) begin : rebuild
    assign affected[slot] = slot_valid[slot] & neighbour_present[slot]
                          & ((neighbour_index[slot] == tree_index) | (neighbour_index[slot] == tree_payload))
                          & (4'(slot) != tree_index) & (4'(slot) != tree_payload);
  end

  assign settled = (phase == RUN) && !read_enable && (load_token == '0) && !pick_valid && (pending_mask == '0)
                && !merge_running && !merged_go && !q_running
                && (token_live[6:0] == '0) && (token_tree[8:0] == '0);

  assign tree_start = select_start | token_tree[7];

  logic q_bus_select;

  assign q_bus = q_bus_select ? merged_q : 24'd0;

  // PHASES
  logic [4:0] load_count;
  logic [3:0] read_counter;
  logic [1:0] buffer;
  logic [5:0] interval_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b1;
      jet_done <= 1'b0;
      config_activate <= 1'b0;
      read_enable <= 1'b0;
      read_counter <= '0;
      load_count <= '0;
      load_index <= '0;
      loaded_mask <= '0;
      rebuild_mask <= '0;
      pending_mask <= '0;
      pick_valid <= 1'b0;
      merged_go <= 1'b0;
      merge_running <= 1'b0;
      q_running <= 1'b0;
      merge_start <= 1'b0;
      select_start <= 1'b0;
      tree_select_neighbour <= 1'b0;
      valid_count <= '0;
      merged_yet <= 1'b0;
      interval_counter <= '0;
      merge_interval <= '0;
      tests_start <= 1'b0;
      res_valid <= 1'b0;
      capture <= '0;
      slot_write <= '0;
      q_write <= '0;
      retire <= '0;
      neighbour_clear <= '0;
      tree_write <= '0;
      q_bus_select <= 1'b0;
    end else begin
      busy <= (phase != IDLE) || (queue_count != 0) || jet_valid || queue_pop;
      jet_done <= 1'b0;
      config_activate <= 1'b0;
      read_enable <= 1'b0;
      merge_start <= 1'b0;
      select_start <= 1'b0;
      tree_select_neighbour <= 1'b0;
      tests_start <= 1'b0;
      capture <= '0;
      slot_write <= '0;
      q_write <= '0;
      retire <= '0;
      neighbour_clear <= '0;
      q_bus_select <= 1'b0;
      interval_counter <= (interval_counter == 6'd63) ? 6'd63 : interval_counter + 6'd1;

      // Tree results are offered to their slot. The merged slot's register is
      // cleared at the same time, so no distance taken from its contents
      // before the merge survives.
      tree_write <= token_tree[8] ? one_hot(token_index[8]) : '0;
      if (token_outright[8]) begin
        neighbour_clear <= one_hot(token_index[8]);
      end

      // broadcasts
      pick_valid <= pick_allowed;
      merged_go <= done_event;
      if (pick_allowed) begin
        pending_mask <= pending_mask & ~pick_mask;
      end
      if (fire_load) begin
        capture <= loaded_mask;
        slot_write <= one_hot(load_index);
        q_write <= one_hot(load_index);
        neighbour_clear <= one_hot(load_index);
        loaded_mask <= loaded_mask | one_hot(load_index);
        load_index <= load_index + 4'd1;
      end
      if (pick_valid) begin
        capture <= rebuild_mask & ~one_hot(read_select);
      end
      if (merged_go) begin
        capture <= slot_valid & ~one_hot(lower_slot) & ~one_hot(upper_slot);
        slot_write <= one_hot(lower_slot);
        retire <= one_hot(upper_slot);
      end

      // merge unit
      if (done_event) begin
        merge_running <= 1'b0;
      end
      if (q_event) begin
        q_running <= 1'b0;
        q_write <= one_hot(lower_slot);
        q_bus_select <= 1'b1;
      end

      // result hand-off
      if (res_valid && res_ack) begin
        res_valid <= 1'b0;
      end

      unique case (phase)
        IDLE: begin
          if (queue_pop) begin
            load_count <= queue_head[6:2];
            valid_count <= queue_head[6:2];
            config_activate <= 1'b1;
            retire <= '1;
            read_counter <= '0;
            load_index <= '0;
            loaded_mask <= '0;
            merged_yet <= 1'b0;
            merge_interval <= '0;
            if (queue_head[6:2] == 5'd0) begin
              jet_done <= 1'b1;
              phase <= RUN;
            end else begin
              phase <= LOAD;
            end
          end
        end

        LOAD: begin
          read_enable <= 1'b1;
          read_counter <= read_counter + 4'd1;
          if (5'(read_counter) == load_count - 5'd1) begin
            jet_done <= 1'b1;
            phase <= RUN;
          end
        end

        RUN: begin
          if (settled) begin
            if (!merged_yet) begin
              interval_counter <= 6'd1;
            end
            if (valid_count > 5'd2) begin
              select_start <= 1'b1;
              tree_select_neighbour <= 1'b1;
              phase <= SELECT;
            end else begin
              phase <= TEST_LOWER;
            end
          end
        end

        SELECT: begin
          merged_yet <= 1'b1;
          interval_counter <= 6'd1;
          if (interval_counter > merge_interval) begin
            merge_interval <= interval_counter;
          end
          phase <= SELECT_SECOND;
        end

        SELECT_SECOND: begin
          phase <= READ_FIRST;
        end

        READ_FIRST: begin
          rebuild_mask <= affected;
          neighbour_clear <= affected;
          pending_mask <= (affected != '0) ? slot_valid & ~one_hot(tree_index) & ~one_hot(tree_payload) : '0;
          merge_start <= 1'b1;
          phase <= READ_SECOND;
        end

        READ_SECOND: begin
          merge_running <= 1'b1;
          q_running <= 1'b1;
          valid_count <= valid_count - 5'd1;
          phase <= RUN;
        end

        TEST_LOWER: begin
          phase <= TEST_UPPER;
        end

        TEST_UPPER: begin
          phase <= TEST_WAIT;
        end

        TEST_WAIT: begin
          if (!res_valid) begin
            tests_start <= 1'b1;
            phase <= TEST_RUN;
          end
        end

        TEST_RUN: begin
          if (tests_done && !tests_start) begin
            res_valid <= 1'b1;
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  logic first_clk;
  logic second_clk;
  logic result_clk;
  logic jet_clk;

  // SELECTS AND JET FIELDS
  always_ff @(posedge clk) begin
    if (pick_allowed) begin
      read_select <= lowest_index(pending_mask);
    end else if (phase == SELECT_SECOND) begin
      read_select <= tree_next_index;
    end else if (phase == READ_FIRST) begin
      read_select <= tree_payload;
    end else if (phase == RUN) begin
      read_select <= lowest_index(slot_valid);
    end else if (phase == TEST_LOWER) begin
      read_select <= highest_index(slot_valid);
    end
    if (phase == READ_FIRST) begin
      lower_slot <= (tree_index < tree_payload) ? tree_index : tree_payload;
      upper_slot <= (tree_index < tree_payload) ? tree_payload : tree_index;
    end
    if (phase == LOAD) begin
      read_address <= {buffer, read_counter};
    end
  end

  always_ff @(posedge jet_clk) begin
    buffer <= queue_head[1:0];
    truncated <= queue_head[7];
    framing_error <= queue_head[8];
  end

  // OPERANDS
  dtf_clock_gate first_gate (
    .clk        (clk),
    .enable     (~rst_n | (phase == READ_FIRST) | (phase == TEST_LOWER)),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  dtf_clock_gate second_gate (
    .clk        (clk),
    .enable     (~rst_n | (phase == TEST_UPPER)),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  dtf_clock_gate jet_gate (
    .clk        (clk),
    .enable     (~rst_n | queue_pop),
    .test_enable(test_enable),
    .gated_clk  (jet_clk)
  );

  dtf_clock_gate result_gate (
    .clk        (clk),
    .enable     (~rst_n | (phase == TEST_RUN)),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  logic take_first;
  logic take_second;

  assign take_first = (phase == READ_FIRST) || (valid_count != 5'd0);
  assign take_second = valid_count == 5'd2;

  always_ff @(posedge first_clk) begin
    first_pt <= take_first ? read_pt : 14'd0;
    first_eta <= take_first ? read_eta : 10'sd0;
    first_phi <= take_first ? read_phi : 10'sd0;
    first_q <= take_first ? read_q : 24'd0;
    first_prongs <= take_first ? read_prongs : 5'd0;
  end

  always_ff @(posedge second_clk) begin
    second_pt <= take_second ? read_pt : 14'd0;
    second_eta <= take_second ? read_eta : 10'sd0;
    second_phi <= take_second ? read_phi : 10'sd0;
    second_q <= take_second ? read_q : 24'd0;
    second_prongs <= take_second ? read_prongs : 5'd0;
    subjets <= 2'(valid_count);
  end

  always_ff @(posedge result_clk) begin
    if (tests_done && !tests_start) begin
      res_data <= tests_result;
    end
  end

endmodule
