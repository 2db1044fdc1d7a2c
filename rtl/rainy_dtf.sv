// Rainy-DTF top level: input unit, feeders, eight tiles, result collector and configuration ring.
module rainy_dtf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_keep,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_drop,
  output logic [63:0]  out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,   // chains 16 to 19 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic             core_synced_n;
  logic             core_reset_n;
  logic             ring_reset_n;
  logic [3:0]       beat_valid;
  logic [3:0]       beat_start;
  logic [3:0]       beat_close;
  logic [3:0]       beat_last;
  logic [3:0][1:0]  beat_keep;
  logic [3:0][34:0] beat_lane0;
  logic [3:0][34:0] beat_lane1;
  logic [7:0]       beat_hit;
  logic [7:0]       writes_done;
  logic [7:0]       buffer_free;
  logic [7:0]       tile_rst_n;
  logic [7:0]       wr_en;
  logic [7:0][5:0]  wr_addr;
  logic [7:0][34:0] wr_data;
  logic [7:0]       jet_valid;
  logic [7:0][1:0]  jet_buffer;
  logic [7:0][4:0]  jet_count;
  logic [7:0][1:0]  jet_flags;
  logic [7:0]       jet_done;
  logic [7:0]       res_valid;
  logic [7:0][63:0] res_data;
  logic [7:0]       res_ack;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_last;
  logic [3:0][2:0]  cfg_addr;
  logic [3:0][19:0] cfg_data;
  logic             config_ready;
  logic             want_copy;
  logic             request;
  logic             acknowledge;
  logic [159:0]     shadow;

  // RESETS
  // Each reset port reaches flip-flops only through the first stage of its own synchronizer.
  dtf_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .synced_n(core_synced_n)
  );

  dtf_reset_stretch u_reset_stretch (
    .clk     (clk),
    .synced_n(core_synced_n),
    .reset_n (core_reset_n)
  );

  dtf_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .synced_n(ring_reset_n)
  );

  // INPUT
  dtf_input u_input (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .synced_n    (core_synced_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_keep     (in_keep),
    .in_data     (in_data),
    .out_drop    (out_drop),
    .config_ready(config_ready),
    .writes_done (writes_done),
    .buffer_free (buffer_free),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .beat_close  (beat_close),
    .beat_last   (beat_last),
    .beat_keep   (beat_keep),
    .beat_lane0  (beat_lane0),
    .beat_lane1  (beat_lane1),
    .beat_hit    (beat_hit)
  );

  // FEEDERS
  // Tile k sits in column k/2, the even tiles in the south row, and its feeder under it.
  for (genvar k = 0; k < 8; k++) begin : g_feeder
    dtf_feeder u_feeder (
      .clk        (clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .beat_valid (beat_valid[k / 2]),
      .beat_start (beat_start[k / 2]),
      .beat_close (beat_close[k / 2]),
      .beat_last  (beat_last[k / 2]),
      .beat_hit   (beat_hit[k]),
      .beat_keep  (beat_keep[k / 2]),
      .beat_lane0 (beat_lane0[k / 2]),
      .beat_lane1 (beat_lane1[k / 2]),
      .tile_rst_n (tile_rst_n[k]),
      .wr_en      (wr_en[k]),
      .wr_addr    (wr_addr[k]),
      .wr_data    (wr_data[k]),
      .jet_valid  (jet_valid[k]),
      .jet_buffer (jet_buffer[k]),
      .jet_count  (jet_count[k]),
      .jet_flags  (jet_flags[k]),
      .jet_done   (jet_done[k]),
      .writes_done(writes_done[k]),
      .buffer_free(buffer_free[k])
    );
  end

  // TILES
  dtf_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .wr_en     (wr_en[0]),
    .wr_addr   (wr_addr[0]),
    .wr_data   (wr_data[0]),
    .jet_valid (jet_valid[0]),
    .jet_buffer(jet_buffer[0]),
    .jet_count (jet_count[0]),
    .jet_flags (jet_flags[0]),
    .jet_done  (jet_done[0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0]),
    .res_ack   (res_ack[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_last  (cfg_last[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0])
  );

  dtf_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .wr_en     (wr_en[1]),
    .wr_addr   (wr_addr[1]),
    .wr_data   (wr_data[1]),
    .jet_valid (jet_valid[1]),
    .jet_buffer(jet_buffer[1]),
    .jet_count (jet_count[1]),
    .jet_flags (jet_flags[1]),
    .jet_done  (jet_done[1]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1]),
    .res_ack   (res_ack[1]),
    .cfg_valid (cfg_valid[0]),
    .cfg_last  (cfg_last[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0])
  );

  dtf_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .wr_en     (wr_en[2]),
    .wr_addr   (wr_addr[2]),
    .wr_data   (wr_data[2]),
    .jet_valid (jet_valid[2]),
    .jet_buffer(jet_buffer[2]),
    .jet_count (jet_count[2]),
    .jet_flags (jet_flags[2]),
    .jet_done  (jet_done[2]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2]),
    .res_ack   (res_ack[2]),
    .cfg_valid (cfg_valid[1]),
    .cfg_last  (cfg_last[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1])
  );

  dtf_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .wr_en     (wr_en[3]),
    .wr_addr   (wr_addr[3]),
    .wr_data   (wr_data[3]),
    .jet_valid (jet_valid[3]),
    .jet_buffer(jet_buffer[3]),
    .jet_count (jet_count[3]),
    .jet_flags (jet_flags[3]),
    .jet_done  (jet_done[3]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3]),
    .res_ack   (res_ack[3]),
    .cfg_valid (cfg_valid[1]),
    .cfg_last  (cfg_last[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1])
  );

  dtf_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8]),
    .wr_en     (wr_en[4]),
    .wr_addr   (wr_addr[4]),
    .wr_data   (wr_data[4]),
    .jet_valid (jet_valid[4]),
    .jet_buffer(jet_buffer[4]),
    .jet_count (jet_count[4]),
    .jet_flags (jet_flags[4]),
    .jet_done  (jet_done[4]),
    .res_valid (res_valid[4]),
    .res_data  (res_data[4]),
    .res_ack   (res_ack[4]),
    .cfg_valid (cfg_valid[2]),
    .cfg_last  (cfg_last[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_data  (cfg_data[2])
  );

  dtf_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10]),
    .wr_en     (wr_en[5]),
    .wr_addr   (wr_addr[5]),
    .wr_data   (wr_data[5]),
    .jet_valid (jet_valid[5]),
    .jet_buffer(jet_buffer[5]),
    .jet_count (jet_count[5]),
    .jet_flags (jet_flags[5]),
    .jet_done  (jet_done[5]),
    .res_valid (res_valid[5]),
    .res_data  (res_data[5]),
    .res_ack   (res_ack[5]),
    .cfg_valid (cfg_valid[2]),
    .cfg_last  (cfg_last[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_data  (cfg_data[2])
  );

  dtf_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12]),
    .wr_en     (wr_en[6]),
    .wr_addr   (wr_addr[6]),
    .wr_data   (wr_data[6]),
    .jet_valid (jet_valid[6]),
    .jet_buffer(jet_buffer[6]),
    .jet_count (jet_count[6]),
    .jet_flags (jet_flags[6]),
    .jet_done  (jet_done[6]),
    .res_valid (res_valid[6]),
    .res_data  (res_data[6]),
    .res_ack   (res_ack[6]),
    .cfg_valid (cfg_valid[3]),
    .cfg_last  (cfg_last[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_data  (cfg_data[3])
  );

  dtf_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14]),
    .wr_en     (wr_en[7]),
    .wr_addr   (wr_addr[7]),
    .wr_data   (wr_data[7]),
    .jet_valid (jet_valid[7]),
    .jet_buffer(jet_buffer[7]),
    .jet_count (jet_count[7]),
    .jet_flags (jet_flags[7]),
    .jet_done  (jet_done[7]),
    .res_valid (res_valid[7]),
    .res_data  (res_data[7]),
    .res_ack   (res_ack[7]),
    .cfg_valid (cfg_valid[3]),
    .cfg_last  (cfg_last[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_data  (cfg_data[3])
  );

  assign scan_out[19:16] = '0;

  // COLLECTOR
  dtf_collector u_collector (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .res_valid(res_valid),
    .res_data (res_data),
    .res_ack  (res_ack),
    .out_valid(out_valid),
    .out_last (out_last),
    .out_data (out_data)
  );

  // CONFIGURATION
  dtf_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_reset_n),
    .scan_en     (scan_en),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .want_copy   (want_copy),
    .acknowledge (acknowledge),
    .request     (request),
    .shadow      (shadow)
  );

  dtf_config u_config (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .request     (request),
    .shadow      (shadow),
    .acknowledge (acknowledge),
    .want_copy   (want_copy),
    .cfg_valid   (cfg_valid),
    .cfg_last    (cfg_last),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .config_ready(config_ready)
  );

endmodule
