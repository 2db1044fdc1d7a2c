// Writes every output of the macro at each core clock edge, for comparing two builds cycle by cycle.
module output_dump (
  input logic        clk,
  input logic        out_valid,
  input logic        out_last,
  input logic        out_drop,
  input logic [63:0] out_data,
  input logic        ring_out,
  input logic [19:0] scan_out
);

  int     file = 0;
  longint cycle = 0;
  string  name;

  initial begin
    if ($value$plusargs("dump=%s", name))
      file = $fopen(name, "w");
  end

  always @(posedge clk) begin
    if (file != 0)
      $fwrite(file, "%0d %b %b %b %h %b %h\n", cycle, out_valid, out_last, out_drop, out_data, ring_out, scan_out);
    cycle++;
  end

endmodule

bind rainy_dtf output_dump dump (.*);
