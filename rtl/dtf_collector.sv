// In-order result collection over the chained result bus, with the output registers at the pins.
module dtf_collector (
  input  logic             clk,
  input  logic             rst_n,       // internal core reset
  input  logic             scan_en,
  input  logic [7:0]       res_valid,
  input  logic [7:0][63:0] res_data,
  output logic [7:0]       res_ack,
  output logic             out_valid,
  output logic             out_last,
  output logic [63:0]      out_data
);

  logic [7:0]       armed;
  logic [7:0]       pass;
  logic [3:0]       link_valid;
  logic [3:0][2:0]  link_jet;
  logic [3:0][63:0] link_data;
  logic [3:0]       link_enable;
  logic [3:0][2:0]  jet_in;
  logic [3:0][63:0] data_in;
  logic             output_clk;

  // GRANTS
  // One tile at a time is armed, in jet order, and the tile's res_valid acknowledges at once.
  // Tile k sits in column k/2 and is armed once its predecessor's result can no longer meet its
  // own on the bus: an odd tile when its even neighbour's result enters their column's stage,
  // an even tile when its predecessor's result moves into its column's stage from the west,
  // and tile 0 when jet 7 leaves the last stage.
  assign res_ack = armed & res_valid;

  always_comb begin
    pass[0] = link_valid[3] && link_jet[3] == 3'd7;
    for (int k = 1; k < 8; k++) begin
      if (k % 2 == 1)
        pass[k] = res_ack[k - 1];
      else
        pass[k] = link_valid[k / 2 - 1] && link_jet[k / 2 - 1] == 3'(k - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 8'b0000_0001;
    else
      armed <= (armed & ~res_ack) | pass;
  end

  // RESULT BUS
  // Each column's stage takes a result from its own tiles or passes on the one from the west.
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_valid <= '0;
    else
      link_valid <= link_enable;
  end

  for (genvar c = 0; c < 4; c++) begin : g_link
    logic [2:0]  jet_q;
    logic [63:0] data_q;
    logic        link_clk;

    if (c == 0) begin : g_first
      assign link_enable[c] = res_ack[0] | res_ack[1];
      assign jet_in[c]      = {2'b00, res_ack[1]};
      assign data_in[c]     = res_ack[1] ? res_data[1] : res_data[0];
    end else begin : g_next
      assign link_enable[c] = res_ack[2 * c] | res_ack[2 * c + 1] | link_valid[c - 1];

      always_comb begin
        if (res_ack[2 * c]) begin
          jet_in[c]  = 3'(2 * c);
          data_in[c] = res_data[2 * c];
        end else if (res_ack[2 * c + 1]) begin
          jet_in[c]  = 3'(2 * c + 1);
          data_in[c] = res_data[2 * c + 1];
        end else begin
          jet_in[c]  = link_jet[c - 1];
          data_in[c] = link_data[c - 1];
        end
      end
    end

    dtf_clock_gate u_link_gate (
      .clk        (clk),
      .enable     (link_enable[c] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (link_clk)
    );

    always_ff @(posedge link_clk) begin
      jet_q  <= jet_in[c];
      data_q <= data_in[c];
    end

    assign link_jet[c]  = jet_q;
    assign link_data[c] = data_q;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= link_valid[3];
      out_last  <= link_valid[3] && link_jet[3] == 3'd7;
    end
  end

  dtf_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (link_valid[3] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= link_data[3];
  end

endmodule
