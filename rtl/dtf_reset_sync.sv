// Two-stage synchronizer for an active-low reset entering a clock domain.
module dtf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic synced_n  // rst_n two edges late
);

  dtf_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (synced_n)
  );

endmodule
