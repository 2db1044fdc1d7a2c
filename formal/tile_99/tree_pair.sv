// Original and mutant minimum trees on the same entries, compared once their stages are fresh.
module tree_pair (
  input logic                         rst_n,
  input logic                         test_enable,
  input logic                         start,
  input logic [dtf_pkg::SLOTS-1:0]    present,
  input logic [dtf_pkg::SLOTS*22-1:0] distance_bits,
  input logic [dtf_pkg::SLOTS*4-1:0]  payload_bits
);

  localparam int SLOTS = dtf_pkg::SLOTS;

  logic clk;
  logic first_step;

  step_clock clock (
    .clk  (clk),
    .first(first_step)
  );

  logic [21:0] distance [SLOTS];
  logic [3:0]  payload [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : entries
    assign distance[slot] = distance_bits[22 * slot +: 22];
    assign payload[slot] = payload_bits[4 * slot +: 4];
  end

  // BOTH TREES ON THE SAME INPUTS
  logic [3:0]  gold_next_index;
  logic        gold_present;
  logic [21:0] gold_distance;
  logic [3:0]  gold_index;
  logic [3:0]  gold_payload;
  logic [3:0]  mutant_next_index;
  logic        mutant_present;
  logic [21:0] mutant_distance;
  logic [3:0]  mutant_index;
  logic [3:0]  mutant_payload;

  dtf_min_tree gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (start),
    .present        (present),
    .distance       (distance),
    .payload        (payload),
    .next_index     (gold_next_index),
    .result_present (gold_present),
    .result_distance(gold_distance),
    .result_index   (gold_index),
    .result_payload (gold_payload)
  );

  dtf_min_tree mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (start),
    .present        (present),
    .distance       (distance),
    .payload        (payload),
    .next_index     (mutant_next_index),
    .result_present (mutant_present),
    .result_distance(mutant_distance),
    .result_index   (mutant_index),
    .result_payload (mutant_payload)
  );

  // FRESH SINCE RESET
  // The first stage is fresh after a start taken with reset high, the second
  // one edge later. Both trees begin in one state, where they agree until a
  // reset, so the flags begin set.
  logic index_fresh = 1'b1;
  logic result_fresh = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_fresh <= 1'b0;
      result_fresh <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= start;
      if (start) begin
        index_fresh <= 1'b1;
      end
      if (started) begin
        result_fresh <= 1'b1;
      end
    end
  end

  // ONE START STATE
  `define TREE_STATE(copy) { \
    copy.stage_valid, copy.result_present, copy.result_distance, copy.result_index, \
    copy.result_payload, \
    copy.groups[0].used.present_q, copy.groups[0].used.distance_q, \
    copy.groups[0].used.position_q, copy.groups[0].used.payload_q, \
    copy.groups[1].used.present_q, copy.groups[1].used.distance_q, \
    copy.groups[1].used.position_q, copy.groups[1].used.payload_q, \
    copy.groups[2].used.present_q, copy.groups[2].used.distance_q, \
    copy.groups[2].used.position_q, copy.groups[2].used.payload_q}

  always_comb begin
    if (first_step) begin
      assume (`TREE_STATE(gold) == `TREE_STATE(mutant));
    end
  end

  // OUTPUTS AGREE ONCE FRESH
  always_comb begin
    if (index_fresh) begin
      assert (gold_next_index == mutant_next_index);
    end
    if (result_fresh) begin
      assert ({gold_present, gold_distance, gold_index, gold_payload}
              == {mutant_present, mutant_distance, mutant_index, mutant_payload});
    end
  end

endmodule

config tree_pair_config;
  design work.tree_pair;
  instance tree_pair.gold liblist gold_rtl work;
  instance tree_pair.mutant liblist mutant_rtl work;
endconfig
