// Original and mutant result collectors on the same free inputs, with the scan enable low.
module collector_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       res_valid,
  input  logic [7:0][63:0] res_data
);

  // BOTH COLLECTORS
  logic [7:0]  gold_ack;
  logic        gold_valid;
  logic        gold_last;
  logic [63:0] gold_data;
  logic [7:0]  mutant_ack;
  logic        mutant_valid;
  logic        mutant_last;
  logic [63:0] mutant_data;

  dtf_collector gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .res_valid(res_valid),
    .res_data (res_data),
    .res_ack  (gold_ack),
    .out_valid(gold_valid),
    .out_last (gold_last),
    .out_data (gold_data)
  );

  dtf_collector mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .res_valid(res_valid),
    .res_data (res_data),
    .res_ack  (mutant_ack),
    .out_valid(mutant_valid),
    .out_last (mutant_last),
    .out_data (mutant_data)
  );

  // OUTPUTS AGREE
  // The acknowledges are the only outputs that reach the tiles, so equal outputs here
  // leave every other unit of the macro as it was.
  always_comb begin
    assert (gold_ack == mutant_ack);
    assert (gold_valid == mutant_valid);
    assert (gold_last == mutant_last);
    assert (gold_data == mutant_data);
  end

endmodule

config collector_pair_config;
  design work.collector_pair;
  instance collector_pair.gold liblist gold work;
  instance collector_pair.mutant liblist mutant work;
endconfig
