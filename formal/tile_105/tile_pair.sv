// Original and mutant tiles on the same ports, compared at every output.
module tile_pair (
  input logic        rst_n,
  input logic        wr_en,
  input logic [5:0]  wr_addr,
  input logic [34:0] wr_data,
  input logic        jet_valid,
  input logic [1:0]  jet_buffer,
  input logic [4:0]  jet_count,
  input logic [1:0]  jet_flags,
  input logic        res_ack,
  input logic        cfg_valid,
  input logic        cfg_last,
  input logic [2:0]  cfg_addr,
  input logic [19:0] cfg_data
);

  localparam int SLOTS = dtf_pkg::SLOTS;

  logic clk;
  logic first_step;

  step_clock clock (
    .clk  (clk),
    .first(first_step)
  );

  // INTERFACE RULE
  // A jet never counts more than SLOTS constituents (tile ports). Scan is held off.
  always_comb begin
    if (jet_valid) begin
      assume (jet_count <= 5'(SLOTS));
    end
  end

  // BOTH TILES
  `define TILE_OUTPUTS(name) \
    logic [1:0]  name``_scan_out; \
    logic        name``_jet_done; \
    logic        name``_res_valid; \
    logic [63:0] name``_res_data;

  `define TILE_PORTS(name) \
    .clk      (clk), \
    .rst_n    (rst_n), \
    .scan_en  (1'b0), \
    .scan_in  (2'b00), \
    .scan_out (name``_scan_out), \
    .wr_en    (wr_en), \
    .wr_addr  (wr_addr), \
    .wr_data  (wr_data), \
    .jet_valid(jet_valid), \
    .jet_buffer(jet_buffer), \
    .jet_count(jet_count), \
    .jet_flags(jet_flags), \
    .jet_done (name``_jet_done), \
    .res_valid(name``_res_valid), \
    .res_data (name``_res_data), \
    .res_ack  (res_ack), \
    .cfg_valid(cfg_valid), \
    .cfg_last (cfg_last), \
    .cfg_addr (cfg_addr), \
    .cfg_data (cfg_data)

  `TILE_OUTPUTS(gold)
  `TILE_OUTPUTS(mutant)

  dtf_tile gold_tile (
    `TILE_PORTS(gold)
  );

  dtf_tile mutant_tile (
    `TILE_PORTS(mutant)
  );

  // EQUAL OUTPUTS
  // The script gives both macros one free read data, which stands for the same
  // contents only while both tiles read the same address at the same time.
  always_comb begin
    assert (gold_jet_done == mutant_jet_done);
    assert (gold_res_valid == mutant_res_valid);
    assert (gold_res_data == mutant_res_data);
    assert (gold_scan_out == mutant_scan_out);
    assert (gold_tile.read_enable == mutant_tile.read_enable);
    assert (gold_tile.read_address == mutant_tile.read_address);
  end

endmodule

config tile_pair_config;
  design work.tile_pair;
  instance tile_pair.gold_tile liblist gold_rtl work;
  instance tile_pair.mutant_tile liblist mutant_rtl work;
endconfig
