// Check that the tile's internal reset lasts at least three cycles with the core clock running.
module reset_rule (
  input logic clk,
  input logic reset_n,
  input logic core_enable
);

  logic [2:0] reset_history = 3'b111;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset_n};
  end

  always_comb begin
    if (reset_n && !reset_history[0]) begin
      assert (reset_history == 3'b000);
    end
    if (!reset_n) begin
      assert (core_enable);
    end
  end

endmodule

bind dtf_tile reset_rule reset_check (
  .clk        (clk),
  .reset_n    (reset_n),
  .core_enable(root_gate.enable)
);
