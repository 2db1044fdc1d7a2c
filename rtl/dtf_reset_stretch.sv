// Internal core reset, released a fixed number of cycles after rst_n rises.
module dtf_reset_stretch #(
  parameter int HOLD = 8  // edges from the first high sample of rst_n to release
) (
  input  logic clk,
  input  logic synced_n,  // rst_n through its synchronizer
  output logic reset_n
);

  localparam int WIDTH = $clog2(HOLD);

  logic [WIDTH-1:0] count;
  logic             released;

  // Two of the edges are spent in the synchronizer.
  always_ff @(posedge clk) begin
    if (!synced_n) begin
      count    <= WIDTH'(HOLD - 2);
      released <= 1'b0;
    end else begin
      if (count != '0)
        count <= count - 1'b1;
      released <= (count == '0);
    end
  end

  // The synchronizer output asserts the reset with no register after it, so the core
  // registers clear at the third edge after rst_n falls.
  assign reset_n = synced_n & released;

endmodule
