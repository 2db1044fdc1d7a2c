// Least (distance, index) of the slots' entries in two stages of four-way comparisons.
module dtf_min_tree #(
  parameter int SLOTS = dtf_pkg::SLOTS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,                 // entries are offered in this cycle
  input  logic [SLOTS-1:0] present,
  input  logic [21:0]      distance [SLOTS],
  input  logic [3:0]       payload [SLOTS],
  output logic [3:0]       next_index,            // index of the second stage, ahead of its register
  output logic             result_present,
  output logic [21:0]      result_distance,
  output logic [3:0]       result_index,
  output logic [3:0]       result_payload
);

  localparam int GROUPS = (SLOTS + 3) / 4;

  // key of a position with no slot behind it
  localparam logic [22:0] ABSENT = {1'b1, 22'd0};

  // One of four keys wins when it is no greater than every key at a higher
  // position and less than every key at a lower position, so ties go to the
  // lower position. The absent flag leads the key so absent entries lose, and
  // their distance is held at zero so it neither toggles nor carries unknowns.
  function automatic logic [3:0] winner_of_four(input logic [22:0] key [4]);
    logic [3:0] first_wins;
    logic [3:0] winner;
    first_wins[0] = key[0] <= key[1];
    first_wins[1] = key[0] <= key[2];
    first_wins[2] = key[0] <= key[3];
    first_wins[3] = key[1] <= key[2];
    winner[0] = first_wins[0] & first_wins[1] & first_wins[2];
    winner[1] = ~first_wins[0] & first_wins[3] & (key[1] <= key[3]);
    winner[2] = ~first_wins[1] & ~first_wins[3] & (key[2] <= key[3]);
    winner[3] = ~first_wins[2] & ~(key[1] <= key[3]) & ~(key[2] <= key[3]);
    return winner;
  endfunction

  logic stage_valid;

  // CLOCK GATES
  logic control_clk;
  logic first_clk;
  logic second_clk;

  dtf_clock_gate control_gate (
    .clk        (clk),
    .enable     (~rst_n | start | stage_valid),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  dtf_clock_gate first_gate (
    .clk        (clk),
    .enable     (~rst_n | start),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  dtf_clock_gate second_gate (
    .clk        (clk),
    .enable     (~rst_n | stage_valid),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start;
    end
  end

  // STAGE 1: SLOTS TO GROUPS OF FOUR
  // Only groups that hold a slot get registers. Positions beyond SLOTS in the
  // last group are constant and absent.
  logic [22:0] final_key [4];
  logic [3:0]  group_index [4];
  logic [3:0]  group_payload [4];

  for (genvar group = 0; group < 4; group++) begin : groups
    if (group < GROUPS) begin : used
      logic [22:0] key [4];
      logic [3:0]  key_payload [4];
      logic [3:0]  winner;
      logic [22:0] best_key;
      logic [1:0]  best_position;
      logic [3:0]  best_payload;
      logic        present_q;
      logic [21:0] distance_q;
      logic [1:0]  position_q;
      logic [3:0]  payload_q;

      for (genvar position = 0; position < 4; position++) begin : keys
        if (4 * group + position < SLOTS) begin : slot
          assign key[position] = {~present[4 * group + position],
                                  distance[4 * group + position] & {22{present[4 * group + position]}}};
          assign key_payload[position] = payload[4 * group + position];
        end else begin : absent
          assign key[position] = ABSENT;
          assign key_payload[position] = '0;
        end
      end

      assign winner = winner_of_four(key);

      always_comb begin
        best_key = '0;
        best_position = '0;
        best_payload = '0;
        for (int position = 0; position < 4; position++) begin
          best_key |= {23{winner[position]}} & key[position];
          best_position |= {2{winner[position]}} & 2'(position);
          best_payload |= {4{winner[position]}} & key_payload[position];
        end
      end

      always_ff @(posedge first_clk) begin
        present_q <= ~best_key[22];
        distance_q <= best_key[21:0];
        position_q <= best_position;
        payload_q <= best_payload;
      end

      assign final_key[group] = {~present_q, distance_q};
      assign group_index[group] = {2'(group), position_q};
      assign group_payload[group] = payload_q;
    end else begin : absent
      assign final_key[group] = ABSENT;
      assign group_index[group] = '0;
      assign group_payload[group] = '0;
    end
  end

  // STAGE 2: FOUR TO ONE
  logic [3:0]  final_winner;
  logic [22:0] best_key;
  logic [3:0]  best_index;
  logic [3:0]  best_payload;

  assign final_winner = winner_of_four(final_key);

  always_comb begin
    best_key = '0;
    best_index = '0;
    best_payload = '0;
    for (int group = 0; group < 4; group++) begin
      best_key |= {23{final_winner[group]}} & final_key[group];
      best_index |= {4{final_winner[group]}} & group_index[group];
      best_payload |= {4{final_winner[group]}} & group_payload[group];
    end
  end

  assign next_index = best_index;

  always_ff @(posedge second_clk) begin
    result_present <= ~best_key[22];
    result_distance <= best_key[21:0];
    result_index <= best_index;
    result_payload <= best_payload;
  end

endmodule
