`timescale 1ns / 1ps

module four_state_bench;

  localparam real PERIOD_NS = 0.7127;
  localparam real RING_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 300;     // from the end of the core reset to the first beat
  localparam int RESULT_CYCLES = 1500;    // most cycles from the first beat to the last result
  localparam int TILES = 8;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         in_valid = 0;
  logic         in_first = 0;
  logic         in_last = 0;
  logic [1:0]   in_keep = 0;
  logic [127:0] in_data = 0;
  wire          out_valid;
  wire          out_last;
  wire          out_drop;
  wire  [63:0]  out_data;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  wire          ring_out;
  wire  [19:0]  scan_out;

  rainy_dtf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_keep    (in_keep),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_drop   (out_drop),
    .out_data   (out_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (1'b0),
    .ring_shift (1'b0),
    .ring_update(1'b0),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  wire [TILES-1:0] jet_done = {dut.u_tile_7.jet_done, dut.u_tile_6.jet_done, dut.u_tile_5.jet_done,
                               dut.u_tile_4.jet_done, dut.u_tile_3.jet_done, dut.u_tile_2.jet_done,
                               dut.u_tile_1.jet_done, dut.u_tile_0.jet_done};
  wire [TILES-1:0] res_valid = {dut.u_tile_7.res_valid, dut.u_tile_6.res_valid, dut.u_tile_5.res_valid,
                                dut.u_tile_4.res_valid, dut.u_tile_3.res_valid, dut.u_tile_2.res_valid,
                                dut.u_tile_1.res_valid, dut.u_tile_0.res_valid};

  bit watch_core = 0;
  bit watch_ring = 0;
  int cycles_watched = 0;
  int unknown = 0;
  int results = 0;
  int drops = 0;

  task automatic report_unknown(input string name, input logic [TILES-1:0] value, input int width = 1);
    string bits;
    if ($isunknown(value)) begin
      unknown++;
      bits = $sformatf("%b", value);
      if (unknown <= 10)
        $display("unknown %s = %s at %0t ps", name, bits.substr(TILES - width, TILES - 1), $time);
    end
  endtask

  always @(negedge clk) begin
    if (watch_core) begin
      cycles_watched++;
      report_unknown("out_valid", out_valid);
      report_unknown("out_last", out_last);
      report_unknown("out_drop", out_drop);
      report_unknown("jet_done", jet_done, TILES);
      report_unknown("res_valid", res_valid, TILES);
      results += out_valid === 1'b1;
      drops += out_drop === 1'b1;
    end
    if (watch_ring)
      report_unknown("ring_out", ring_out);
  end

  // STIMULUS
  task automatic beat(input bit first, input bit last, input logic [1:0] keep, input logic [127:0] data);
    in_valid = 1;
    in_first = first;
    in_last = last;
    in_keep = keep;
    in_data = data;
    @(negedge clk);
    in_valid = 0;
    in_first = 0;
    in_last = 0;
    in_keep = 0;
    in_data = 0;
  endtask

  function automatic logic [63:0] constituent(input int pt, input int eta, input int phi, input int pid);
    return {27'd0, 3'(pid), 10'(phi), 10'(eta), 14'(pt)};
  endfunction

  initial begin
    // Both resets are low from the start, and the ring leaves its reset first.
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    watch_ring = 1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    watch_core = 1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // One event: four constituents in jet 0, the other seven jets empty.
    beat(1, 0, 2'b11, {constituent(200, 10, 20, 3), constituent(400, 12, 16, 1)});
    beat(0, 1, 2'b11, {constituent(120, 40, -30, 0), constituent(80, 44, -36, 2)});
    for (int jet = 1; jet < TILES; jet++)
      beat(0, 1, 2'b00, '0);

    for (int cycle = 0; cycle < RESULT_CYCLES && results < TILES; cycle++)
      @(negedge clk);
    repeat (20) @(negedge clk);
    $display("FOUR-STATE unknown %0d results %0d drops %0d cycles %0d", unknown, results, drops, cycles_watched);
    $finish;
  end

endmodule
