// Stream input unit with the pin registers, event framing, acceptance and the stream stages along the strip.
module dtf_input (
  input  logic             clk,
  input  logic             rst_n,         // internal core reset
  input  logic             synced_n,      // rst_n synchronized, without the hold
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [1:0]       in_keep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     in_data,       // bits 63:37 of each lane are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             out_drop,
  input  logic             config_ready,
  input  logic [7:0]       writes_done,
  input  logic [7:0]       buffer_free,
  output logic [3:0]       beat_valid,    // one stage per column
  output logic [3:0]       beat_start,
  output logic [3:0]       beat_close,
  output logic [3:0]       beat_last,
  output logic [3:0][1:0]  beat_keep,
  output logic [3:0][34:0] beat_lane0,
  output logic [3:0][34:0] beat_lane1,
  output logic [7:0]       beat_hit       // jet k in the stage of column k/2
);

  // Beats forwarded within the last QUIET cycles may not yet show in the feeders' status.
  localparam logic [2:0] QUIET = 3'd5;

  logic             in_valid_q;
  logic             in_first_q;
  logic             in_last_q;
  logic [1:0]       in_keep_q;
  logic [1:0][36:0] lane_q;
  logic [1:0]       charged;
  logic [1:0][34:0] stored;
  logic             open;
  logic [2:0]       jet;
  logic [2:0]       quiet;
  logic [4:0]       warm;
  logic             accept_ok;
  logic             first;
  logic             framing_error;
  logic             accept;
  logic             refuse;
  logic             refused;
  logic             data_beat;
  logic             forward;
  logic [2:0]       beat_jet;
  logic [2:0]       stage_data;
  logic [2:0][2:0]  stage_jet;
  logic [3:0]       stage_enable;
  logic [3:0]       start_in;
  logic [3:0]       close_in;
  logic [3:0]       last_in;
  logic [3:0][1:0]  keep_in;
  logic [3:0][34:0] lane0_in;
  logic [3:0][34:0] lane1_in;
  logic [2:0]       data_in;
  logic [2:0][2:0]  jet_in;
  logic             pin_clk;
  logic             flag_clk;

  // PIN REGISTERS
  // No reset and no logic in front of them, which leaves the cycle after the input delay to
  // the framing. The framing qualifies whatever they hold during a reset. Outside a reset the
  // beat's fields are taken only with in_valid. Every reader qualifies them with in_valid_q or
  // with a stage valid that follows from it, so fields held from an earlier beat are never used.
  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
  end

  dtf_clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (in_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    in_first_q <= in_first;
    in_last_q  <= in_last;
    in_keep_q  <= in_keep;
    lane_q[0]  <= in_data[36:0];
    lane_q[1]  <= in_data[100:64];
  end

  // stored form, with pid 1 to 3 as the charged flag
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign charged[lane] = !lane_q[lane][36] && lane_q[lane][35:34] != 2'b00;
    assign stored[lane]  = {charged[lane], lane_q[lane][33:0]};
  end

  // FRAMING
  // An in_first inside an accepted event closes it with a framing error and is then judged
  // like any other in_first.
  assign first         = in_valid_q && in_first_q;
  assign framing_error = first && open;
  assign accept        = first && accept_ok && quiet >= QUIET;
  assign refuse        = first && !accept;
  assign data_beat     = accept || (in_valid_q && open && !in_first_q && (in_keep_q != 2'b00 || in_last_q));
  assign forward       = data_beat || framing_error;
  assign beat_jet      = accept ? 3'd0 : jet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      jet  <= '0;
    end else if (accept) begin
      open <= 1'b1;
      jet  <= {2'b00, in_last_q};
    end else if (framing_error) begin
      open <= 1'b0;
    end else if (data_beat && in_last_q) begin
      jet <= jet + 1'b1;
      if (jet == 3'd7)
        open <= 1'b0;
    end
  end

  // ACCEPTANCE
  // warm holds off every event for 31 cycles after the internal reset, whatever the ring does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet     <= '1;
      warm      <= '0;
      accept_ok <= 1'b0;
    end else begin
      if (forward)
        quiet <= '0;
      else if (quiet != '1)
        quiet <= quiet + 1'b1;
      if (warm != '1)
        warm <= warm + 1'b1;
      accept_ok <= config_ready && (&writes_done) && (&buffer_free) && (&warm);
    end
  end

  // REFUSAL
  // In the cycle after a refusal, synced_n shows rst_n as it was when the beat was sampled, so
  // events that arrive while rst_n is low vanish without out_drop. refused has no reset of its
  // own: any reset that comes through the synchronizer is still low when the event of the
  // first cycle after rst_n rises is refused, and would swallow its out_drop.
  always_ff @(posedge clk) begin
    refused <= refuse;
  end

  always_ff @(posedge clk) begin
    if (!synced_n)
      out_drop <= 1'b0;
    else
      out_drop <= refused;
  end

  // STREAM STAGES
  // A hit is set only with its column's valid, so with no valid beat anywhere every flag is
  // clear and would load zero again.
  dtf_clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (in_valid_q | (|beat_valid) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_hit   <= '0;
    end else begin
      beat_valid  <= {beat_valid[2:0], forward};
      beat_hit[0] <= data_beat && beat_jet == 3'd0;
      beat_hit[1] <= data_beat && beat_jet == 3'd1;
      for (int c = 1; c < 4; c++) begin
        beat_hit[2 * c]     <= beat_valid[c - 1] && stage_data[c - 1] && stage_jet[c - 1] == 3'(2 * c);
        beat_hit[2 * c + 1] <= beat_valid[c - 1] && stage_data[c - 1] && stage_jet[c - 1] == 3'(2 * c + 1);
      end
    end
  end

  assign stage_enable = {beat_valid[2:0], in_valid_q};
  assign start_in     = {beat_start[2:0], accept};
  assign close_in     = {beat_close[2:0], framing_error};
  assign last_in      = {beat_last[2:0], in_last_q};
  assign keep_in      = {beat_keep[2:0], in_keep_q};
  assign lane0_in     = {beat_lane0[2:0], stored[0]};
  assign lane1_in     = {beat_lane1[2:0], stored[1]};
  assign data_in      = {stage_data[1:0], data_beat};
  assign jet_in       = {stage_jet[1:0], beat_jet};

  for (genvar c = 0; c < 4; c++) begin : g_stage
    logic        start_q;
    logic        close_q;
    logic        last_q;
    logic [1:0]  keep_q;
    logic [34:0] lane0_q;
    logic [34:0] lane1_q;
    logic        stage_clk;

    dtf_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[c] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      start_q <= start_in[c];
      close_q <= close_in[c];
      last_q  <= last_in[c];
      keep_q  <= keep_in[c];
      lane0_q <= lane0_in[c];
      lane1_q <= lane1_in[c];
    end

    assign beat_start[c] = start_q;
    assign beat_close[c] = close_q;
    assign beat_last[c]  = last_q;
    assign beat_keep[c]  = keep_q;
    assign beat_lane0[c] = lane0_q;
    assign beat_lane1[c] = lane1_q;

    // the last column needs no jet number
    if (c < 3) begin : g_jet
      logic       data_q;
      logic [2:0] jet_q;

      always_ff @(posedge stage_clk) begin
        data_q <= data_in[c];
        jet_q  <= jet_in[c];
      end

      assign stage_data[c] = data_q;
      assign stage_jet[c]  = jet_q;
    end
  end

endmodule
