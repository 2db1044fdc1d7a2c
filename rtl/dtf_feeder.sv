// Feeder slice of one tile that ranks its jet by pt, writes it to the tile's SRAM and hands it over.
module dtf_feeder #(
  parameter int SLOTS = dtf_pkg::SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,        // core reset, retimed here for the slice and its tile
  input  logic        scan_en,
  input  logic        beat_valid,   // stream stage of this column
  input  logic        beat_start,
  input  logic        beat_close,
  input  logic        beat_last,
  input  logic        beat_hit,     // the beat belongs to this tile's jet
  input  logic [1:0]  beat_keep,
  input  logic [34:0] beat_lane0,
  input  logic [34:0] beat_lane1,
  output logic        tile_rst_n,
  output logic        wr_en,
  output logic [5:0]  wr_addr,
  output logic [34:0] wr_data,
  output logic        jet_valid,
  output logic [1:0]  jet_buffer,
  output logic [4:0]  jet_count,
  output logic [1:0]  jet_flags,
  input  logic        jet_done,
  output logic        writes_done,  // the jet in hand is written, or will be within a cycle
  output logic        buffer_free
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int TOTAL_BITS = COUNT_BITS + 1;
  localparam int INDEX_BITS = $clog2(SLOTS);

  logic                      reset_q;
  logic [SLOTS-1:0][34:0]    entry;
  logic [SLOTS-1:0]          filled;       // thermometer of count
  logic [COUNT_BITS-1:0]     count;
  logic [COUNT_BITS-1:0]     remaining;    // words of the pass still to write
  logic [INDEX_BITS-1:0]     index;
  logic                      open;
  logic                      sealed;
  logic                      truncated;
  logic                      framing_error;
  logic [1:0]                buffer_index;
  logic [2:0]                used;
  logic                      buffer_clk;
  logic                      control_clk;

  logic                      marker;
  logic                      start;
  logic                      close_last;
  logic                      take0;
  logic                      take1;
  logic                      lane1_first;
  logic                      lane0_first;
  logic [SLOTS-1:0]          base;
  logic [SLOTS-1:0]          ahead0;
  logic [SLOTS-1:0]          ahead1;
  logic [SLOTS-1:0]          edge0;
  logic [SLOTS-1:0]          edge1;
  logic [SLOTS-1:0]          stay;
  logic [SLOTS-1:0]          down1;
  logic [SLOTS-1:0]          down2;
  logic [SLOTS-1:0]          put0;
  logic [SLOTS-1:0]          put1;
  logic [SLOTS-1:0][34:0]    entry_next;
  logic [TOTAL_BITS-1:0]     total;
  logic                      overflow;
  logic [COUNT_BITS-1:0]     inserted;
  logic [SLOTS-1:0]          grown;
  logic [SLOTS-1:0]          filled_next;
  logic                      remaining_le1;
  logic                      release_marker;
  logic                      release_sealed;
  logic                      release_empty;
  logic                      handoff;
  logic                      open_next;
  logic                      sealed_next;
  logic [COUNT_BITS-1:0]     count_next;
  logic [COUNT_BITS-1:0]     remaining_next;
  logic [INDEX_BITS-1:0]     index_next;
  logic                      done_next;
  logic                      nearly_done_next;
  logic [2:0]                used_next;

  // RESET RETIMING
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign tile_rst_n = reset_q;

  // INSERTION
  // Both lanes are compared with every entry at once. ahead marks the entries that stay in
  // front of a lane, equal pt included since those arrived first, and its edge is where the
  // lane goes. A lane or entry pushed beyond the last entry is dropped. A framing close hands
  // the held jet over in this cycle, so a hit that rides on it starts from an empty buffer.
  assign marker      = beat_valid && beat_close && open;
  assign start       = beat_valid && beat_start;
  assign close_last  = beat_hit && beat_last;
  assign take0       = beat_hit && beat_keep[0];
  assign take1       = beat_hit && beat_keep[1];
  assign lane1_first = take0 && take1 && beat_lane1[13:0] > beat_lane0[13:0];
  assign lane0_first = take0 && take1 && !lane1_first;
  assign base        = marker ? '0 : filled;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ahead0[i] = base[i] && entry[i][13:0] >= beat_lane0[13:0];
      ahead1[i] = base[i] && entry[i][13:0] >= beat_lane1[13:0];
    end
    edge0[0] = !ahead0[0];
    edge1[0] = !ahead1[0];
    for (int i = 1; i < SLOTS; i++) begin
      edge0[i] = ahead0[i - 1] && !ahead0[i];
      edge1[i] = ahead1[i - 1] && !ahead1[i];
    end
  end

  // entry j keeps its value, moves down by one or two, or takes a lane
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      stay[j]  = base[j] && (!take0 || ahead0[j]) && (!take1 || ahead1[j]);
      down1[j] = 1'b0;
      down2[j] = 1'b0;
      put0[j]  = take0 && !lane1_first && edge0[j];
      put1[j]  = take1 && !lane0_first && edge1[j];
      if (j >= 1) begin
        down1[j] = base[j - 1] && ((take0 && !ahead0[j - 1]) != (take1 && !ahead1[j - 1]));
        put0[j]  = put0[j] || (take0 && lane1_first && edge0[j - 1]);
        put1[j]  = put1[j] || (take1 && lane0_first && edge1[j - 1]);
      end
      if (j >= 2)
        down2[j] = base[j - 2] && take0 && !ahead0[j - 2] && take1 && !ahead1[j - 2];
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      entry_next[j] = ({35{stay[j]}} & entry[j])
                    | ({35{put0[j]}} & beat_lane0)
                    | ({35{put1[j]}} & beat_lane1);
      if (j >= 1)
        entry_next[j] = entry_next[j] | ({35{down1[j]}} & entry[j - 1]);
      if (j >= 2)
        entry_next[j] = entry_next[j] | ({35{down2[j]}} & entry[j - 2]);
    end
  end

  // constituents beyond the SLOTS-th push the softest out
  assign total    = {1'b0, count} + TOTAL_BITS'(take0) + TOTAL_BITS'(take1);
  assign overflow = !marker && total > TOTAL_BITS'(SLOTS);

  always_comb begin
    if (marker)
      inserted = COUNT_BITS'(take0) + COUNT_BITS'(take1);
    else if (overflow)
      inserted = COUNT_BITS'(SLOTS);
    else
      inserted = total[COUNT_BITS-1:0];
  end

  always_comb begin
    if (take0 && take1)
      grown = {base[SLOTS-3:0], 2'b11};
    else if (take0 || take1)
      grown = {base[SLOTS-2:0], 1'b1};
    else
      grown = base;
  end

  // JET BUFFER
  dtf_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (beat_hit | !reset_q),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    entry <= entry_next;
  end

  // WRITES
  // The buffer goes to the SRAM in rank order, a word in every cycle without a hit, and a hit
  // starts the pass again. A jet whose beats have stopped is therefore already written when a
  // framing error closes it.
  assign wr_en   = (open || sealed) && !beat_hit && remaining != '0;
  assign wr_addr = {buffer_index, 4'(index)};
  assign wr_data = entry[index];

  // HANDOFF
  // A jet is handed over in the cycle after its last word, at once if it is empty, and at
  // once on a framing close when the pass is complete.
  assign remaining_le1  = remaining <= COUNT_BITS'(1);
  assign release_marker = marker && (remaining == '0 || (remaining == COUNT_BITS'(1) && !beat_hit));
  assign release_sealed = sealed && remaining_le1;
  assign release_empty  = close_last && !marker && !sealed && !grown[0];
  assign handoff        = release_marker || release_sealed || release_empty;

  assign open_next      = (start || (open && !marker)) && !close_last;
  assign sealed_next    = (sealed && !release_sealed)
                       || (close_last && !release_empty)
                       || (marker && !release_marker);
  assign count_next     = beat_hit ? inserted : (handoff ? '0 : count);
  assign filled_next    = beat_hit ? grown : (handoff ? '0 : filled);
  assign remaining_next = beat_hit ? inserted : (handoff ? '0 : remaining - COUNT_BITS'(wr_en));
  assign index_next     = (beat_hit || handoff) ? '0 : index + INDEX_BITS'(wr_en);

  // STATUS
  // The input unit sees writes_done a cycle late. A closed jet therefore counts as written
  // with one word still to go, which the next event's first beat cannot overtake, while an
  // open jet must be written in full, since its framing close may ride on that beat. The
  // thermometer gives both after a hit without a carry chain.
  always_comb begin
    if (beat_hit) begin
      done_next        = !grown[0];
      nearly_done_next = !grown[1];
    end else if (handoff) begin
      done_next        = 1'b1;
      nearly_done_next = 1'b1;
    end else begin
      done_next        = remaining == '0 || (remaining == COUNT_BITS'(1) && wr_en);
      nearly_done_next = remaining_le1 || (remaining == COUNT_BITS'(2) && wr_en);
    end
  end

  // A buffer is claimed when the event starts and returned by jet_done.
  assign used_next = used + 3'(start) - 3'(jet_done);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      used        <= '0;
      buffer_free <= 1'b1;
    end else begin
      used        <= used_next;
      buffer_free <= used_next < 3'd4;
    end
  end

  // CONTROL
  // Nothing here changes while the slice holds no jet, sees no beat and has nothing to hand over.
  dtf_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (open | sealed | beat_valid | jet_valid | !reset_q),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_q) begin
      open          <= 1'b0;
      sealed        <= 1'b0;
      count         <= '0;
      filled        <= '0;
      remaining     <= '0;
      index         <= '0;
      truncated     <= 1'b0;
      framing_error <= 1'b0;
      buffer_index  <= '0;
      jet_valid     <= 1'b0;
      writes_done   <= 1'b1;
    end else begin
      open          <= open_next;
      sealed        <= sealed_next;
      count         <= count_next;
      filled        <= filled_next;
      remaining     <= remaining_next;
      index         <= index_next;
      truncated     <= (truncated && !handoff) || (beat_hit && overflow);
      framing_error <= (framing_error && !handoff) || (marker && !release_marker);
      buffer_index  <= buffer_index + 2'(handoff);
      jet_valid     <= handoff;
      writes_done   <= open_next ? done_next : nearly_done_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (handoff) begin
      jet_buffer <= buffer_index;
      jet_count  <= 5'(count);
      jet_flags  <= {framing_error || release_marker, truncated};
    end
  end

endmodule
