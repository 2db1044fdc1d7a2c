// Check that the tile controller never raises merge_start in two cycles running.
module start_rule (
  input logic clk,
  input logic merge_start
);

  logic start_before = 1'b0;

  always_ff @(posedge clk) begin
    start_before <= merge_start;
  end

  always_comb begin
    assert (!(merge_start && start_before));
  end

endmodule

bind dtf_tile_ctrl start_rule start_check (
  .clk        (clk),
  .merge_start(merge_start)
);
