// Core reset synchronizer that asserts on the clock and releases a fixed number of cycles after rst_n.
module dtf_reset_sync #(
  parameter int HOLD = 8  // edges from the first high sample of rst_n to release
) (
  input  logic clk,
  input  logic rst_n,
  output logic synced_n,  // rst_n on clk, without the hold
  output logic reset_n
);

  localparam int WIDTH = $clog2(HOLD);

  logic [WIDTH-1:0] count;

  dtf_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (synced_n)
  );

  // Two of the edges are spent in the synchronizer.
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      count   <= WIDTH'(HOLD - 2);
      reset_n <= 1'b0;
    end else begin
      if (count != '0)
        count <= count - 1'b1;
      reset_n <= (count == '0);
    end
  end

endmodule
