// Configuration ring in the ring_clk domain with the committed value and the shadow for the core copy.
module dtf_ring (
  input  logic         ring_clk,
  input  logic         ring_reset_n,  // ring_rst_n through its synchronizer
  input  logic         scan_en,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         want_copy,     // core domain
  input  logic         acknowledge,   // core domain
  output logic         request,
  output logic [159:0] shadow         // held while request is high
);

  localparam logic [159:0] DEFAULTS = {20'h00000, 20'h0000A, 20'h1FFFF, 20'h00000,
                                       20'hFFFFF, 20'h00000, 20'hFFFFF, 20'h00000};

  logic [159:0] shift_value;
  logic [159:0] committed;
  logic         in_q;
  logic         shift_q;
  logic         update_q;
  logic         pending;
  logic         want_sync;
  logic         acknowledge_sync;
  logic         start;
  logic         shift_clk;
  logic         commit_clk;
  logic         shadow_clk;

  // INPUT REGISTERS
  // The ring inputs are registered and applied one edge later, so every gate enable here comes
  // from a register. ring_out shows the bit that the registered shift is about to move into
  // place, so at the ports the ring behaves as if it had shifted on the edge that sampled
  // ring_shift. A shift or commit sampled at an edge where the synchronized reset is low is
  // dropped, so those of the first two cycles after ring_rst_n rises are ignored.
  always_ff @(posedge ring_clk) begin
    in_q <= ring_in;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shift_q  <= 1'b0;
      update_q <= 1'b0;
    end else begin
      shift_q  <= ring_shift;
      update_q <= ring_update;
    end
  end

  assign ring_out = shift_q ? shift_value[1] : shift_value[0];

  // SYNCHRONIZERS
  dtf_sync u_want_sync (
    .clk(ring_clk),
    .d  (want_copy),
    .q  (want_sync)
  );

  dtf_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // SHIFT REGISTER
  dtf_clock_gate u_shift_gate (
    .clk        (ring_clk),
    .enable     (shift_q | !ring_reset_n),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!ring_reset_n)
      shift_value <= DEFAULTS;
    else
      shift_value <= {in_q, shift_value[159:1]};
  end

  // COMMITTED VALUE
  // update_q commits the value held before the registered shift, which the register still holds.
  dtf_clock_gate u_commit_gate (
    .clk        (ring_clk),
    .enable     (update_q | !ring_reset_n),
    .test_enable(scan_en),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!ring_reset_n)
      committed <= DEFAULTS;
    else
      committed <= shift_value;
  end

  // REQUEST
  // A commit that arrives during a copy stays pending until the four phases have ended, and a
  // core that asks for a fresh copy after its reset gets one the same way.
  assign start = !request && !acknowledge_sync && (pending || want_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= update_q || (pending && !start);
      if (start)
        request <= 1'b1;
      else if (acknowledge_sync)
        request <= 1'b0;
    end
  end

  // SHADOW
  // Not forced on by the ring reset: the core may be sampling it when the reset arrives.
  dtf_clock_gate u_shadow_gate (
    .clk        (ring_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= committed;
  end

endmodule
