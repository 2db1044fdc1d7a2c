// Core copy of the ring configuration and its broadcast to the tiles along the strip.
module dtf_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,        // ring domain
  input  logic [159:0]     shadow,         // ring domain, held while request is high
  output logic             acknowledge,
  output logic             want_copy,
  output logic [3:0]       cfg_valid,      // one stage per column
  output logic [3:0]       cfg_last,
  output logic [3:0][2:0]  cfg_addr,
  output logic [3:0][19:0] cfg_data,
  output logic             config_ready    // a copy kept after the reset has reached every tile
);

  logic             request_sync;
  logic             capturing;
  logic             checking;
  logic             keep;
  logic [159:0]     copy;
  logic             sending;
  logic [2:0]       word;
  logic             copied;
  logic             first_sending;
  logic [2:0]       settle;
  logic             copy_clk;
  logic [3:0]       stage_enable;
  logic [3:0]       last_in;
  logic [3:0][2:0]  addr_in;
  logic [3:0][19:0] data_in;

  // CROSSING
  dtf_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // CAPTURE AND CHECK
  // The shadow is taken one cycle after the request is seen and kept only if the request is
  // still high a cycle later. A request that falls in between was abandoned by a ring reset.
  // The first capture after a reset waits one cycle for want_copy, because a tile leaves its
  // own reset five edges after the core and the first word reaches its input register four
  // edges after the capture.
  assign keep = checking && request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing   <= 1'b0;
      checking    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      capturing <= request_sync && (want_copy || copied)
                && !capturing && !checking && !acknowledge && !sending;
      checking  <= capturing;
      if (keep)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  dtf_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (capturing | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= shadow;
  end

  // FIRST COPY AFTER RESET
  // The core asks the ring for a copy until it has kept one. A copy that the ring had started
  // before the reset serves as well, because a later commit is copied after it anyway. The
  // settle count covers the column stages and the tile's input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_copy     <= 1'b0;
      copied        <= 1'b0;
      first_sending <= 1'b0;
      settle        <= '0;
      config_ready  <= 1'b0;
    end else begin
      want_copy <= !(copied || keep);
      if (keep) begin
        copied        <= 1'b1;
        first_sending <= !copied;
      end
      if (sending && word == 3'd7 && first_sending)
        settle <= 3'd5;
      else if (settle != '0)
        settle <= settle - 1'b1;
      if (settle == 3'd1)
        config_ready <= 1'b1;
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word    <= '0;
    end else if (keep) begin
      sending <= 1'b1;
      word    <= '0;
    end else if (sending) begin
      word <= word + 1'b1;
      if (word == 3'd7)
        sending <= 1'b0;
    end
  end

  // COLUMN STAGES
  // The copy is placed with the ring's registers at the east end of the strip, so each word
  // enters at column 3 and moves west one column a cycle.
  assign stage_enable = {sending, cfg_valid[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= '0;
    else
      cfg_valid <= stage_enable;
  end

  assign last_in = {word == 3'd7, cfg_last[3:1]};
  assign addr_in = {word, cfg_addr[3:1]};
  assign data_in = {copy[20 * word +: 20], cfg_data[3:1]};

  for (genvar c = 0; c < 4; c++) begin : g_stage
    logic        last_q;
    logic [2:0]  addr_q;
    logic [19:0] data_q;
    logic        stage_clk;

    dtf_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[c] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      last_q <= last_in[c];
      addr_q <= addr_in[c];
      data_q <= data_in[c];
    end

    assign cfg_last[c] = last_q;
    assign cfg_addr[c] = addr_q;
    assign cfg_data[c] = data_q;
  end

endmodule
