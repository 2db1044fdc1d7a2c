// Constituent memory of one tile, with its own read and write clock gates.
module dtf_sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [34:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [34:0] read_data
);

  localparam int WIDTH = 35;

  logic        write_clk;
  logic        read_clk;
  logic [63:0] read_word;

  // CLOCK GATES
  dtf_clock_gate write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  dtf_clock_gate read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  // MACRO
  fakeregfile_64x64 memory (
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in ({{(64 - WIDTH){1'b0}}, write_data}),
    .wmask_in ({{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}}),
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_word)
  );

  assign read_data = read_word[WIDTH-1:0];

  // upper word bits are never written
  logic unused_read_bits;
  assign unused_read_bits = ^read_word[63:WIDTH];

endmodule
