`timescale 1ns / 1ps

module gate_race_tb;

  logic clk = 1'b0;
  logic pattern = 1'b0;
  wire  source_qn;
  wire  gated_clk;
  wire  direct_qn;
  wire  gated_qn;
  wire  enable;
  logic last_source = 1'bx;
  logic last_enable = 1'bx;
  logic gated_model;
  int   cycle = 0;
  int   mismatches = 0;

  // SOURCE AND ITS TWO LOADS
  DFFHQNx1_ASAP7_75t_L source (.QN(source_qn), .D(pattern), .CLK(clk));
`ifdef ENABLE_INVERTED
  INVx1_ASAP7_75t_L enable_logic (.Y(enable), .A(source_qn));
`else
  assign enable = source_qn;
`endif
`ifndef NO_GATE
  ICGx1_ASAP7_75t_L gate (.GCLK(gated_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
`endif
  DFFHQNx1_ASAP7_75t_L direct (.QN(direct_qn), .D(source_qn), .CLK(clk));
`ifdef NO_GATED_LOAD
  assign gated_qn = 1'b0;
  initial gated_model = 1'b0;
`else
  DFFHQNx1_ASAP7_75t_L gated (.QN(gated_qn), .D(source_qn), .CLK(gated_clk));
`endif

  always #0.5 clk = ~clk;

  // Both loads must take the value the source held before the edge.
  always @(negedge clk) begin
    cycle++;
`ifndef NO_GATED_LOAD
    if (last_enable === 1'b1)
      gated_model = ~last_source;
`endif
    if (cycle > 3 && (direct_qn !== ~last_source || gated_qn !== gated_model)) begin
      mismatches++;
      $display("cycle %0d: source was %b, direct %b gated %b, expected %b %b", cycle, last_source,
               direct_qn, gated_qn, ~last_source, gated_model);
    end
    last_source = source_qn;
    last_enable = enable;
    pattern <= cycle[0] ^ cycle[2];
    if (cycle == 20) begin
      $display("%0d mismatches", mismatches);
      $finish;
    end
  end

endmodule
