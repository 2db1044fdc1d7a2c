// Pending, latest and active copies of the configuration registers of one tile.
module dtf_tile_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  input  logic [2:0]  cfg_addr,
  input  logic [19:0] cfg_data,
  input  logic        activate,              // a load starts
  output logic [19:0] subjet_mass_min,
  output logic [19:0] subjet_mass_max,
  output logic [19:0] pair_mass_min,
  output logic [19:0] pair_mass_max,
  output logic [16:0] separation_min,
  output logic [16:0] separation_max,
  output logic [7:0]  prong_mask,
  output logic [13:0] subjet_pt_min
);

  localparam logic [135:0] DEFAULTS = {14'h0000, 8'h0A, 17'h1FFFF, 17'h00000, 20'hFFFFF, 20'h00000, 20'hFFFFF, 20'h00000};

  // field widths of registers 0 to 7, packed from register 0 upward
  localparam int WIDTH [8] = '{20, 20, 20, 20, 17, 17, 8, 14};
  localparam int OFFSET [8] = '{0, 20, 40, 60, 80, 97, 114, 122};

  logic [135:0] pending;
  logic [135:0] latest;                      // last whole broadcast
  logic [135:0] active;
  logic         finished;                    // pending became whole at the last edge

  // PENDING COPY
  for (genvar register = 0; register < 8; register++) begin : pending_registers
    logic register_clk;

    dtf_clock_gate gate (
      .clk        (clk),
      .enable     (~rst_n | (cfg_valid & (cfg_addr == 3'(register)))),
      .test_enable(test_enable),
      .gated_clk  (register_clk)
    );

    logic [WIDTH[register]-1:0] value;

    always_ff @(posedge register_clk) begin
      value <= cfg_data[WIDTH[register]-1:0];
    end

    assign pending[OFFSET[register] +: WIDTH[register]] = value;
  end

  // BROADCAST END
  logic control_clk;

  dtf_clock_gate control_gate (
    .clk        (clk),
    .enable     (~rst_n | cfg_valid | finished),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= cfg_valid & cfg_last;
    end
  end

  // LATEST WHOLE COPY
  // The next broadcast can start overwriting the pending copy before a load has taken it, so
  // every whole broadcast is kept here one cycle after its marked last word.
  logic latest_clk;

  dtf_clock_gate latest_gate (
    .clk        (clk),
    .enable     (~rst_n | finished),
    .test_enable(test_enable),
    .gated_clk  (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    if (!rst_n) begin
      latest <= DEFAULTS;
    end else begin
      latest <= pending;
    end
  end

  // ACTIVE COPY
  // A load in the cycle after a last word takes the pending copy, which the latest copy
  // only holds from the next edge.
  logic active_clk;

  dtf_clock_gate active_gate (
    .clk        (clk),
    .enable     (~rst_n | activate),
    .test_enable(test_enable),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= DEFAULTS;
    end else if (finished) begin
      active <= pending;
    end else begin
      active <= latest;
    end
  end

  assign subjet_mass_min = active[OFFSET[0] +: 20];
  assign subjet_mass_max = active[OFFSET[1] +: 20];
  assign pair_mass_min = active[OFFSET[2] +: 20];
  assign pair_mass_max = active[OFFSET[3] +: 20];
  assign separation_min = active[OFFSET[4] +: 17];
  assign separation_max = active[OFFSET[5] +: 17];
  assign prong_mask = active[OFFSET[6] +: 8];
  assign subjet_pt_min = active[OFFSET[7] +: 14];

endmodule
