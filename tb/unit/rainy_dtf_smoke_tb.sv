`timescale 1ns / 1ps

module rainy_dtf_smoke_tb;

  localparam int  SLOTS = dtf_pkg::SLOTS;
  localparam real PERIOD_NS = 0.7127;
  localparam real RING_PERIOD_NS = 20.0;
  localparam logic [159:0] DEFAULTS = {20'h00000, 20'h0000A, 20'h1FFFF, 20'h00000,
                                       20'hFFFFF, 20'h00000, 20'hFFFFF, 20'h00000};

  // decisions expected at an in_first
  localparam int EITHER = 0;
  localparam int ACCEPT = 1;
  localparam int REFUSE = 2;
  localparam int SILENT = 3;   // refused, with or without out_drop

  typedef logic [131:0] beat_t;   // first, last, keep, data

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [1:0]   in_keep;
  logic [127:0] in_data;
  wire          out_valid;
  wire          out_last;
  wire          out_drop;
  wire  [63:0]  out_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  wire          ring_out;
  logic         scan_en;
  logic [19:0]  scan_in;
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
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // STATE
  longint       cycle;
  int           failures;
  int           checked;
  bit           rst_low;          // beats are dropped
  bit           in_reset;         // from the third edge after rst_n falls, outputs stay low
  int           expected_jet;     // jet of the next word at the pins
  logic [159:0] config_now;
  longint       drop_cycles [$];
  longint       first_cycles [$];  // in_first beats outside a reset, by their drive cycle
  bit           last_decision;    // the latest in_first judged was accepted
  beat_t        sent [$];         // beats not yet judged
  longint       sent_cycle [$];
  int           sent_expect [$];
  logic [159:0] ring_model;
  logic [159:0] ring_committed;
  logic [1:0]   ring_seen;        // ring_rst_n as the ring's synchronizer holds it
  bit           watch_ring;

  // framing model of the accepted event in progress
  bit           model_open;
  int           model_jet;
  logic [63:0]  model_jets [8][$];

  // each tile's side: jets expected and handed over as {flags, count, 16 words}, words acknowledged
  typedef logic [566:0] jet_t;
  jet_t         jet_expected [8][$];
  jet_t         jet_delivered [8][$];
  logic [34:0]  tile_memory [8][64];
  logic [63:0]  tile_words [8][$];
  logic [159:0] tile_pending [8];
  logic [159:0] tile_config [8];
  int           jets_checked;

  // figures
  longint       out_cycle [8];
  longint       drop_delay_max;
  longint       drop_delay_min;
  int           accepted_count;
  int           refused_count;
  int           finished_count;   // accepted events whose eighth word has left

  function automatic void fail(input string message);
    failures++;
    $display("SMOKE FAIL cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2);
      cycle++;
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(4.3);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2);
    end
  end

  // REFERENCE JET
  // A jet as the top must hand it to its tile: the SLOTS hardest stored words in descending
  // pt, ties in arrival order, with the count and the flags.
  function automatic logic [34:0] stored_word(input logic [63:0] word);
    return {word[36:34] inside {3'd1, 3'd2, 3'd3}, word[33:0]};
  endfunction

  function automatic jet_t jet_record(input logic [63:0] words [$], input bit framing_error);
    logic [34:0] ranked [$];
    jet_t        record;
    int          place;
    bit          truncated;
    foreach (words[i]) begin
      logic [34:0] word;
      word = stored_word(words[i]);
      place = ranked.size();
      for (int r = 0; r < ranked.size(); r++)
        if (ranked[r][13:0] < word[13:0]) begin
          place = r;
          break;
        end
      ranked.insert(place, word);
    end
    truncated = ranked.size() > SLOTS;
    while (ranked.size() > SLOTS)
      void'(ranked.pop_back());
    record = '0;
    record[566:560] = {framing_error, truncated, 5'(ranked.size())};
    foreach (ranked[i])
      record[35 * i +: 35] = ranked[i];
    return record;
  endfunction

  // A jet is known once it ends, or once a framing error closes its event.
  function automatic void close_model();
    for (int j = model_jet; j < 8; j++)
      jet_expected[j].push_back(jet_record(model_jets[j], 1));
    model_open = 0;
  endfunction

  function automatic void model_beat(input beat_t beat, input bit accepted);
    if (beat[131]) begin
      if (model_open)
        close_model();
      model_open = accepted;
      model_jet = 0;
      for (int j = 0; j < 8; j++)
        model_jets[j].delete();
    end
    if (!model_open)
      return;
    if (beat[128])
      model_jets[model_jet].push_back(beat[63:0]);
    if (beat[129])
      model_jets[model_jet].push_back(beat[127:64]);
    if (beat[130]) begin
      jet_expected[model_jet].push_back(jet_record(model_jets[model_jet], 0));
      model_jet++;
      if (model_jet == 8)
        model_open = 0;
    end
  endfunction

  // A beat is judged once its in_first has had its whole out_drop window.
  function automatic void resolve(input longint upto);
    while (sent.size() > 0 && sent_cycle[0] <= upto) begin
      beat_t  beat;
      longint when;
      int     rule;
      bit     dropped;
      beat = sent.pop_front();
      when = sent_cycle.pop_front();
      rule = sent_expect.pop_front();
      dropped = 0;
      if (beat[131]) begin
        foreach (drop_cycles[i])
          if (drop_cycles[i] > when && drop_cycles[i] <= when + 4) begin
            dropped = 1;
            if (drop_cycles[i] - when > drop_delay_max)
              drop_delay_max = drop_cycles[i] - when;
            if (drop_cycles[i] - when < drop_delay_min)
              drop_delay_min = drop_cycles[i] - when;
          end
        if (rule == ACCEPT && dropped)
          fail($sformatf("event with in_first in cycle %0d refused", when));
        if (rule == REFUSE && !dropped)
          fail($sformatf("event with in_first in cycle %0d not refused", when));
        if (dropped || rule == SILENT)
          refused_count++;
        else
          accepted_count++;
        last_decision = dropped || rule == SILENT ? 0 : 1;
      end
      model_beat(beat, !dropped && rule != SILENT);
    end
    while (drop_cycles.size() > 0 && drop_cycles[0] < upto - 8)
      void'(drop_cycles.pop_front());
  endfunction

  always @(negedge clk)
    resolve(cycle - 5);

  // TILE PORTS
  // What each tile is written, handed over and configured with, and the words it gives back.
  // A tile holds its port registers in reset for the first four edges at which it samples its
  // rst_n high, so nothing may reach it then. The first configuration word after each release
  // is noted with the edge that takes it.
  int tile_awake [8];
  bit tile_unconfigured [8];
  int first_word_edge;

  for (genvar k = 0; k < 8; k++) begin : g_tile_watch
    always @(negedge clk) begin
      if (dut.tile_rst_n[k] !== 1'b1) begin
        tile_awake[k] = 0;
        tile_unconfigured[k] = 1;
      end else if (tile_awake[k] < 1000) begin
        tile_awake[k]++;
      end
      if (tile_awake[k] inside {[1:4]} && (dut.wr_en[k] === 1'b1 || dut.jet_valid[k] === 1'b1
          || dut.res_ack[k] === 1'b1 || dut.cfg_valid[k / 2] === 1'b1))
        fail($sformatf("tile %0d: input while its port registers are still in reset", k));
      if (tile_awake[k] > 0 && tile_unconfigured[k] && dut.cfg_valid[k / 2] === 1'b1) begin
        tile_unconfigured[k] = 0;
        if (tile_awake[k] < first_word_edge)
          first_word_edge = tile_awake[k];
      end
      if (dut.tile_rst_n[k] === 1'b1 && !in_reset) begin
        if (dut.wr_en[k] === 1'b1)
          tile_memory[k][dut.wr_addr[k]] = dut.wr_data[k];
        if (dut.jet_valid[k] === 1'b1) begin
          jet_t record;
          record = '0;
          record[566:560] = {dut.jet_flags[k], dut.jet_count[k]};
          for (int i = 0; i < 16; i++)
            if (i < dut.jet_count[k])
              record[35 * i +: 35] = tile_memory[k][{dut.jet_buffer[k], 4'(i)}];
          jet_delivered[k].push_back(record);
        end
        if (dut.res_ack[k] === 1'b1) begin
          if (dut.res_valid[k] !== 1'b1)
            fail($sformatf("res_ack to tile %0d without res_valid", k));
          tile_words[k].push_back(dut.res_data[k]);
        end
        if (dut.cfg_valid[k / 2] === 1'b1) begin
          tile_pending[k][20 * dut.cfg_addr[k / 2] +: 20] = dut.cfg_data[k / 2];
          if (dut.cfg_last[k / 2] === 1'b1)
            tile_config[k] = tile_pending[k];
        end
      end
      while (jet_expected[k].size() > 0 && jet_delivered[k].size() > 0) begin
        jet_t want;
        jet_t got;
        want = jet_expected[k].pop_front();
        got = jet_delivered[k].pop_front();
        jets_checked++;
        if (got !== want)
          fail($sformatf("tile %0d: jet of %0d words, flags %b, expected %0d words, flags %b%s", k,
                         got[564:560], got[566:565], want[564:560], want[566:565],
                         got[559:0] !== want[559:0] ? ", words differ" : ""));
      end
    end
  end

  // CONFIGURATION READY
  // Events are taken only after every tile has completed the copy that follows its reset. A copy
  // counts as complete once its marked last word is at the tile's port, which is up to two
  // cycles before the tile has registered it.
  logic [7:0] complete_seen;
  bit         ready_before;
  longint     all_complete_cycle;
  longint     ready_lag_min;
  longint     ready_lag_max;

  always @(negedge clk) begin
    for (int k = 0; k < 8; k++)
      if (dut.tile_rst_n[k] !== 1'b1)
        complete_seen[k] = 1'b0;
      else if (dut.cfg_valid[k / 2] === 1'b1 && dut.cfg_last[k / 2] === 1'b1 && !complete_seen[k]) begin
        complete_seen[k] = 1'b1;
        if (complete_seen === 8'hFF)
          all_complete_cycle = cycle;
      end
    if (dut.config_ready === 1'b1 && complete_seen !== 8'hFF)
      fail($sformatf("config_ready with tiles %b yet to complete a copy", ~complete_seen));
    if (dut.config_ready === 1'b1 && !ready_before) begin
      if (cycle - all_complete_cycle < ready_lag_min)
        ready_lag_min = cycle - all_complete_cycle;
      if (cycle - all_complete_cycle > ready_lag_max)
        ready_lag_max = cycle - all_complete_cycle;
    end
    ready_before = dut.config_ready === 1'b1;
  end

  // OUTPUT MONITOR
  // Each word at the pins is the next one that the tile of its jet gave back.
  bit early_window;    // the first two edges after rst_n falls
  int early_results;   // results that left at them

  always @(negedge clk) begin
    if (early_window && out_valid === 1'b1)
      early_results++;
    if (in_reset && (out_valid === 1'b1 || out_drop === 1'b1))
      fail("out_valid or out_drop after the core reset took effect");
    while (first_cycles.size() > 0 && first_cycles[0] < cycle - 8)
      void'(first_cycles.pop_front());
    if (out_drop === 1'b1) begin
      bit started;
      started = 0;
      foreach (first_cycles[i])
        if (cycle - first_cycles[i] inside {[1:4]})
          started = 1;
      if (!started)
        fail("out_drop with no in_first outside a reset 1 to 4 cycles before");
      drop_cycles.push_back(cycle);
    end
    if (out_valid === 1'b1) begin
      if (tile_words[expected_jet].size() == 0)
        fail($sformatf("result %h for jet %0d, which its tile never gave", out_data, expected_jet));
      else if (out_data !== tile_words[expected_jet].pop_front())
        fail($sformatf("result %h for jet %0d is not its tile's next word", out_data, expected_jet));
      checked++;
      if (out_cycle[expected_jet] < 0)
        out_cycle[expected_jet] = cycle;
      if (out_last !== (expected_jet == 7))
        fail($sformatf("out_last %b on jet %0d", out_last, expected_jet));
      if (expected_jet == 7)
        finished_count++;
      expected_jet = (expected_jet + 1) % 8;
    end else if (out_last === 1'b1)
      fail("out_last without out_valid");
  end

  // INTERNAL CHECKS
  // A hit may never meet a jet that is still being written, and the result bus never takes
  // a local result while one arrives from the west.
  for (genvar k = 0; k < 8; k++) begin : g_feeder_check
    always @(negedge clk) begin
      if (dut.g_feeder[k].u_feeder.reset_q === 1'b1) begin
        if (dut.g_feeder[k].u_feeder.beat_hit && dut.g_feeder[k].u_feeder.sealed)
          fail($sformatf("feeder %0d: hit while its last jet is still written", k));
        if (dut.g_feeder[k].u_feeder.beat_hit && dut.g_feeder[k].u_feeder.marker
            && dut.g_feeder[k].u_feeder.remaining != 0)
          fail($sformatf("feeder %0d: framing close with the jet not written", k));
        if (dut.g_feeder[k].u_feeder.start && (dut.g_feeder[k].u_feeder.sealed
            || (dut.g_feeder[k].u_feeder.open && !dut.g_feeder[k].u_feeder.marker)))
          fail($sformatf("feeder %0d: event start with a jet in hand", k));
        if (dut.g_feeder[k].u_feeder.used > 3'd4)
          fail($sformatf("feeder %0d: more than four buffers claimed", k));
      end
    end
  end

  for (genvar c = 1; c < 4; c++) begin : g_bus_check
    always @(negedge clk)
      if (dut.u_collector.link_valid[c - 1] === 1'b1
          && (dut.res_ack[2 * c] === 1'b1 || dut.res_ack[2 * c + 1] === 1'b1))
        fail($sformatf("result bus collision in column %0d", c));
  end

  // RING MODEL
  // ring_rst_n takes two edges through its synchronizer: the ring clears at the third edge
  // after it falls, and ignores shifts and commits at the first two edges after it rises.
  always @(posedge ring_clk) begin
    if (ring_seen[1] !== 1'b1) begin
      ring_model = DEFAULTS;
      ring_committed = DEFAULTS;
    end else begin
      if (ring_update === 1'b1)
        ring_committed = ring_model;
      if (ring_shift === 1'b1)
        ring_model = {ring_in, ring_model[159:1]};
    end
    ring_seen = {ring_seen[0], ring_rst_n};
  end

  always @(negedge ring_clk)
    if (watch_ring && ring_out !== ring_model[0])
      fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));

  // STREAM DRIVER
  // Inputs change a little after the edge, so that no simulator can take them at that edge.
  localparam real SKEW_NS = 0.05;

  task automatic idle(input int count);
    repeat (count) begin
      in_valid <= 1'b0;
      in_first <= 1'($urandom);
      in_last <= 1'($urandom);
      in_keep <= 2'($urandom);
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      #(SKEW_NS);
    end
  endtask

  task automatic drive(input beat_t beat, input int rule);
    in_valid <= 1'b1;
    in_first <= beat[131];
    in_last <= beat[130];
    in_keep <= beat[129:128];
    in_data <= beat[127:0];
    if (!rst_low) begin
      sent.push_back(beat);
      sent_cycle.push_back(cycle);
      sent_expect.push_back(rule);
      if (beat[131])
        first_cycles.push_back(cycle);
    end
    @(posedge clk);
    #(SKEW_NS);
  endtask

  function automatic logic [63:0] constituent(input int pt_range);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[13:0] = 14'($urandom_range(pt_range));
    return word;
  endfunction

  // Beats of one event: jet j holds sizes[j] constituents, packed one or two a beat with
  // unused lanes full of noise, or two a beat with no empty beats when dense. Jets after
  // open_jet are left out, and open_jet itself gets its constituents but no in_last.
  beat_t event_beats [$];

  task automatic build_event(input int sizes [8], input int open_jet, input int pt_range, input bit dense);
    event_beats.delete();
    for (int j = 0; j < 8 && j <= open_jet; j++) begin
      int left;
      left = sizes[j];
      if (left == 0 && j < open_jet)
        event_beats.push_back({1'b0, 1'b1, 2'b00, 64'($urandom), 64'($urandom)});
      while (left > 0) begin
        beat_t beat;
        beat = {4'b0000, $urandom, $urandom, $urandom, $urandom};
        if (left >= 2 && (dense || $urandom_range(3) != 0)) begin
          beat[63:0] = constituent(pt_range);
          beat[127:64] = constituent(pt_range);
          beat[129:128] = 2'b11;
          left -= 2;
        end else if ($urandom_range(1) == 0) begin
          beat[63:0] = constituent(pt_range);
          beat[129:128] = 2'b01;
          left -= 1;
        end else begin
          beat[127:64] = constituent(pt_range);
          beat[129:128] = 2'b10;
          left -= 1;
        end
        if (left == 0 && j < open_jet)
          beat[130] = 1'b1;
        event_beats.push_back(beat);
        if (!dense && $urandom_range(7) == 0)
          event_beats.push_back({1'b0, 1'b0, 2'b00, 64'($urandom), 64'($urandom)});
      end
    end
    if (event_beats.size() > 0)
      event_beats[0][131] = 1'b1;
  endtask

  // Wait for the acceptance promise: the gap after the last beat, and no more than three
  // unfinished events, so that no tile can hold four jets it has not started.
  function automatic int unfinished();
    int count;
    count = accepted_count - finished_count;
    foreach (sent[i])
      if (sent[i][131])
        count++;
    return count;
  endfunction

  task automatic wait_rule();
    idle(24);
    while (unfinished() > 3)
      idle(1);
  endtask

  task automatic send_event(input int rule);
    foreach (event_beats[i])
      drive(event_beats[i], i == 0 ? rule : EITHER);
  endtask

  task automatic random_event(input int rule);
    int sizes [8];
    foreach (sizes[j])
      sizes[j] = $urandom_range(4) == 0 ? 0 : $urandom_range(18);
    build_event(sizes, 8, 16383, 0);
    send_event(rule);
  endtask

  function automatic bit settled();
    for (int k = 0; k < 8; k++)
      if (jet_expected[k].size() > 0 || jet_delivered[k].size() > 0 || tile_words[k].size() > 0)
        return 0;
    return sent.size() == 0 && !model_open && expected_jet == 0 && unfinished() == 0;
  endfunction

  task automatic drain();
    longint start;
    idle(6);
    start = cycle;
    while (!settled() && cycle < start + 20000)
      idle(1);
    if (!settled())
      fail("jets or results still outstanding");
    idle(20);
  endtask

  // RING DRIVER
  task automatic ring_shift_bits(input logic [159:0] value, input int first, input int stop,
                                 input bit commit_on_last);
    for (int i = first; i < stop; i++) begin
      ring_shift <= 1'b1;
      ring_in <= value[i];
      ring_update <= commit_on_last && i == stop - 1;
      @(posedge ring_clk);
      #1;
    end
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
    ring_update <= 1'b0;
  endtask

  realtime commit_time;
  realtime delivered_time;
  realtime copy_delay_max;
  realtime column_time [4];

  task automatic ring_commit();
    ring_update <= 1'b1;
    @(posedge ring_clk);
    commit_time = $realtime;
    #1;
    ring_update <= 1'b0;
  endtask

  // The copy has reached every tile once each column has passed a last word to its tiles'
  // input registers. The edge that takes it is the time noted.
  for (genvar c = 0; c < 4; c++) begin : g_copy_watch
    always @(posedge clk)
      if (dut.cfg_valid[c] === 1'b1 && dut.cfg_last[c] === 1'b1)
        column_time[c] = $realtime;
  end

  task automatic wait_copy(input logic [159:0] value);
    realtime delay;
    foreach (column_time[c])
      column_time[c] = 0;
    #(8 * RING_PERIOD_NS + 24 * PERIOD_NS);
    delivered_time = column_time[0];
    foreach (column_time[c]) begin
      if (column_time[c] <= commit_time)
        fail($sformatf("column %0d: copy not delivered", c));
      if (column_time[c] > delivered_time)
        delivered_time = column_time[c];
    end
    delay = delivered_time - commit_time;
    if (delay > 8 * RING_PERIOD_NS + 24 * PERIOD_NS)
      fail($sformatf("copy delivered after %0.1f ns, later than 8 ring cycles and 24 core cycles", delay));
    if (delay > copy_delay_max)
      copy_delay_max = delay;
    config_now = value;
    for (int k = 0; k < 8; k++)
      if (tile_config[k] !== value)
        fail($sformatf("tile %0d holds configuration %h, expected %h", k, tile_config[k], value));
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic ring_reset_pulse(input int hold);
    #3.1 ring_rst_n <= 1'b0;
    repeat (hold) @(posedge ring_clk);
    #1;
    ring_rst_n <= 1'b1;
  endtask

  // CORE RESET
  // rst_n falls a little after an edge. Results and out_drop at the first two edges after it
  // are still true ones, so the model forgets the work in flight only at the third, where the
  // core clears.
  longint rise_cycle;

  task automatic core_reset_fall();
    #(PERIOD_NS * 0.4) rst_n <= 1'b0;
    rst_low = 1;
    early_results = 0;
    fork
      begin
        @(posedge clk);
        early_window = 1;
        repeat (2) @(posedge clk);
        #(SKEW_NS);
        early_window = 0;
        in_reset = 1;
        expected_jet = 0;
        model_open = 0;
        finished_count = accepted_count;
        for (int k = 0; k < 8; k++) begin
          jet_expected[k].delete();
          jet_delivered[k].delete();
          tile_words[k].delete();
        end
      end
    join_none
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic core_reset_rise();
    rst_n <= 1'b1;
    rst_low = 0;
    in_reset = 0;
    rise_cycle = cycle;
  endtask

  // RESET EDGES
  // Edges are counted from each fall and rise of a reset port, and the internal reset is read
  // as each edge finds it.
  bit core_fell;
  bit ring_fell;
  int core_low_edges;
  int core_high_edges;
  int core_clear_edge;
  int core_clear_last;
  int core_release_edge;
  int ring_low_edges;
  int ring_high_edges;
  int ring_clear_edge;
  int ring_clear_last;
  int ring_release_edge;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_fell = core_fell || core_high_edges > 0;
      core_low_edges++;
      core_high_edges = 0;
      if (dut.core_reset_n === 1'b0 && core_clear_edge == 0)
        core_clear_edge = core_low_edges;
    end else begin
      if (core_high_edges == 0 && core_fell) begin
        if (core_clear_edge != 3)
          fail($sformatf("core registers cleared at edge %0d after rst_n fell", core_clear_edge));
        core_clear_last = core_clear_edge;
      end
      if (core_high_edges == 0) begin
        core_fell = 0;
        core_clear_edge = 0;
      end
      core_low_edges = 0;
      core_high_edges++;
      if (dut.core_reset_n === 1'b0)
        core_release_edge = core_high_edges;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_fell = ring_fell || ring_high_edges > 0;
      ring_low_edges++;
      ring_high_edges = 0;
      if (dut.ring_reset_n === 1'b0 && ring_clear_edge == 0)
        ring_clear_edge = ring_low_edges;
    end else begin
      if (ring_high_edges == 0 && ring_fell) begin
        if (ring_clear_edge != 3)
          fail($sformatf("ring registers cleared at edge %0d after ring_rst_n fell", ring_clear_edge));
        ring_clear_last = ring_clear_edge;
      end
      if (ring_high_edges == 0) begin
        ring_fell = 0;
        ring_clear_edge = 0;
      end
      ring_low_edges = 0;
      ring_high_edges++;
      if (dut.ring_reset_n === 1'b0)
        ring_release_edge = ring_high_edges;
    end
  end

  // FIGURES
  longint first_cycle;
  longint jet_valid_cycle [8];
  longint res_valid_cycle [8];

  always @(posedge clk)
    for (int k = 0; k < 8; k++) begin
      if (dut.jet_valid[k] === 1'b1 && jet_valid_cycle[k] < 0)
        jet_valid_cycle[k] = cycle - 1;
      if (dut.res_valid[k] === 1'b1 && res_valid_cycle[k] < 0)
        res_valid_cycle[k] = cycle - 1;
    end

  task automatic clear_figures();
    for (int k = 0; k < 8; k++) begin
      jet_valid_cycle[k] = -1;
      res_valid_cycle[k] = -1;
      out_cycle[k] = -1;
    end
  endtask

  // TESTS
  logic [159:0] config_a;
  logic [159:0] config_b;
  logic [159:0] config_c;
  int           sizes [8];
  int           min_gap_normal;
  int           min_gap_framing;
  longint       first_accept_after_reset;
  realtime      alone_min;
  realtime      alone_max;
  realtime      behind_min;
  realtime      behind_max;
  bit           first_refused;
  string        outcome;

  // After rst_n rises: the event of the first cycle may be dropped or refused, those within
  // 32 cycles are refused, and from 256 cycles on they are accepted.
  task automatic after_core_reset(output longint first_accept, output bit refused);
    int empty [8];
    foreach (empty[j])
      empty[j] = 0;
    build_event(empty, 8, 16383, 0);
    send_event(SILENT);
    idle(2);
    refused = 0;
    foreach (drop_cycles[i])
      if (drop_cycles[i] - rise_cycle inside {[1:4]})
        refused = 1;
    send_event(REFUSE);
    first_accept = -1;
    while (first_accept < 0 && cycle < rise_cycle + 400) begin
      longint start;
      idle(8);
      start = cycle;
      send_event(cycle - rise_cycle <= 32 ? REFUSE : (cycle - rise_cycle >= 256 ? ACCEPT : EITHER));
      idle(6);
      if (last_decision)
        first_accept = start - rise_cycle;
    end
    drain();
    for (int k = 0; k < 8; k++)
      if (tile_config[k] !== config_now)
        fail($sformatf("tile %0d holds configuration %h after the core reset, expected %h", k,
                       tile_config[k], config_now));
  endtask

  task automatic wait_output();
    longint start;
    start = cycle;
    while (out_valid !== 1'b1 && cycle < start + 2000)
      idle(1);
    if (out_valid !== 1'b1)
      fail("no result to cut with a core reset");
  endtask

  initial begin
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_last <= 1'b0;
    in_keep <= 2'b00;
    in_data <= '0;
    ring_in <= 1'b0;
    ring_shift <= 1'b0;
    ring_update <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;
    failures = 0;
    checked = 0;
    rst_low = 1;
    in_reset = 1;
    expected_jet = 0;
    model_open = 0;
    watch_ring = 0;
    ring_seen = 2'b00;
    drop_delay_max = 0;
    drop_delay_min = 99;
    accepted_count = 0;
    refused_count = 0;
    finished_count = 0;
    copy_delay_max = 0;
    first_word_edge = 1000;
    ready_lag_min = 1000;
    ready_lag_max = -1;
    ring_model = DEFAULTS;
    ring_committed = DEFAULTS;
    config_now = DEFAULTS;
    jets_checked = 0;
    void'($urandom(1));
    config_a = {$urandom, $urandom, $urandom, $urandom, $urandom};
    config_b = {$urandom, $urandom, $urandom, $urandom, $urandom};
    clear_figures();

    // both resets, and the ring's first shift at the third edge after its reset
    repeat (6) @(posedge ring_clk);
    watch_ring = 1;
    #1;
    ring_rst_n <= 1'b1;
    @(posedge clk);
    #(SKEW_NS);
    core_reset_rise();
    repeat (2) @(posedge ring_clk);
    #1;
    ring_shift_bits(config_a, 0, 160, 0);
    ring_commit();
    wait_copy(config_a);
    $display("configuration copied after %0.1f ns", delivered_time - commit_time);

    // copy delay over the phases of the two clocks, alone and with the commit two to five ring
    // cycles behind another
    alone_min = 1.0e9;
    alone_max = 0;
    behind_min = 1.0e9;
    behind_max = 0;
    for (int i = 0; i < 16; i++) begin
      repeat (1 + $urandom_range(5)) @(posedge ring_clk);
      #1;
      ring_shift_bits(160'($urandom), 0, 1, 0);
      ring_commit();
      wait_copy(ring_committed);
      if (delivered_time - commit_time < alone_min)
        alone_min = delivered_time - commit_time;
      if (delivered_time - commit_time > alone_max)
        alone_max = delivered_time - commit_time;
    end
    for (int i = 0; i < 16; i++) begin
      repeat (1 + $urandom_range(5)) @(posedge ring_clk);
      #1;
      ring_shift_bits(160'($urandom), 0, 1, 0);
      ring_commit();
      repeat (i % 4) @(posedge ring_clk);
      #1;
      ring_shift_bits(160'($urandom), 0, 1, 0);
      ring_commit();
      wait_copy(ring_committed);
      if (delivered_time - commit_time < behind_min)
        behind_min = delivered_time - commit_time;
      if (delivered_time - commit_time > behind_max)
        behind_max = delivered_time - commit_time;
    end
    $display("copy delay, commit to the last column's word at its tiles: %0.1f to %0.1f ns alone, %0.1f to %0.1f ns behind a running copy",
             alone_min, alone_max, behind_min, behind_max);

    // ordinary events, each with the full gap
    for (int e = 0; e < 6; e++) begin
      wait_rule();
      random_event(ACCEPT);
    end
    drain();
    $display("ordinary events: %0d results checked", checked);

    // SLOTS constituents and more, with ties
    foreach (sizes[j])
      sizes[j] = 0;
    sizes[0] = SLOTS;
    sizes[1] = SLOTS + 1;
    sizes[2] = 23;
    sizes[5] = 17;
    build_event(sizes, 8, 7, 0);
    send_event(ACCEPT);
    drain();

    // closely spaced: 16 constituents in jet 0 and seven empty jets, the next event right after
    clear_figures();
    foreach (sizes[j])
      sizes[j] = 0;
    sizes[0] = 16;
    build_event(sizes, 8, 16383, 1);
    first_cycle = cycle;
    send_event(ACCEPT);
    random_event(REFUSE);
    wait_rule();
    random_event(ACCEPT);
    drain();
    $display("jet 0 of 16: jet_valid %0d cycles after in_first, result at the pins %0d cycles after res_valid",
             jet_valid_cycle[0] - first_cycle, out_cycle[0] - res_valid_cycle[0]);

    // the smallest gap accepted after a 16-constituent jet 7
    min_gap_normal = -1;
    for (int gap = 26; gap >= 8; gap--) begin
      clear_figures();
      foreach (sizes[j])
        sizes[j] = 0;
      sizes[7] = 16;
      build_event(sizes, 8, 16383, 1);
      first_cycle = cycle;
      send_event(ACCEPT);
      idle(gap - 1);
      foreach (sizes[j])
        sizes[j] = 1;
      build_event(sizes, 8, 16383, 0);
      drive(event_beats[0], gap >= 24 ? ACCEPT : EITHER);
      idle(6);
      if (last_decision)
        min_gap_normal = gap;
      for (int i = 1; i < event_beats.size(); i++)
        drive(event_beats[i], EITHER);
      drain();
      if (gap == 26)
        $display("jet 7 of 16 after seven empty jets: jet_valid %0d cycles after in_first, result at the pins %0d cycles after res_valid",
                 jet_valid_cycle[7] - first_cycle, out_cycle[7] - res_valid_cycle[7]);
    end
    $display("gap after a 16-constituent jet 7: accepted down to %0d cycles", min_gap_normal);

    // framing error, new event accepted after the gap
    foreach (sizes[j])
      sizes[j] = j + 1;
    build_event(sizes, 3, 16383, 0);
    send_event(ACCEPT);
    wait_rule();
    random_event(ACCEPT);
    drain();

    // framing error with jet 0 in progress, and the new event's jet 0 empty
    foreach (sizes[j])
      sizes[j] = 0;
    sizes[0] = 6;
    build_event(sizes, 0, 16383, 0);
    send_event(ACCEPT);
    wait_rule();
    sizes[0] = 0;
    sizes[1] = 9;
    build_event(sizes, 8, 16383, 0);
    send_event(ACCEPT);
    drain();

    // framing error with the new event right behind: refused, the old one still closed
    foreach (sizes[j])
      sizes[j] = 3;
    build_event(sizes, 4, 16383, 0);
    send_event(ACCEPT);
    random_event(REFUSE);
    wait_rule();
    random_event(ACCEPT);
    drain();

    // the smallest gap after a 16-constituent jet 7 left open by a framing error
    min_gap_framing = -1;
    for (int gap = 26; gap >= 8; gap--) begin
      foreach (sizes[j])
        sizes[j] = 0;
      sizes[7] = 16;
      build_event(sizes, 7, 16383, 1);
      send_event(ACCEPT);
      idle(gap - 1);
      foreach (sizes[j])
        sizes[j] = 2;
      build_event(sizes, 8, 16383, 0);
      drive(event_beats[0], gap >= 24 ? ACCEPT : EITHER);
      idle(6);
      if (last_decision)
        min_gap_framing = gap;
      for (int i = 1; i < event_beats.size(); i++)
        drive(event_beats[i], EITHER);
      drain();
    end
    $display("gap after a framing error on a 16-constituent jet 7: accepted down to %0d cycles",
             min_gap_framing);

    // beats outside events
    for (int i = 0; i < 20; i++)
      drive({1'b0, 1'($urandom), 2'($urandom), $urandom, $urandom, $urandom, $urandom}, EITHER);
    drain();

    // a commit during a copy is copied after it
    ring_shift_bits(config_b, 0, 160, 0);
    ring_commit();
    ring_shift_bits(160'h1, 0, 1, 0);
    ring_commit();
    config_c = {1'b1, config_b[159:1]};
    wait_copy(config_c);
    idle(3);
    random_event(ACCEPT);
    drain();
    $display("commit during a copy: second commit delivered after %0.1f ns", delivered_time - commit_time);

    // ring reset alone, the core keeps its copy, and shifts right after it
    ring_shift_bits(config_a, 0, 70, 0);
    ring_reset_pulse(4);
    ring_shift_bits(config_a, 0, 40, 0);
    idle(10);
    random_event(ACCEPT);
    drain();

    // core reset alone, with events in flight and one during the reset
    random_event(ACCEPT);
    wait_rule();
    foreach (sizes[j])
      sizes[j] = 5;
    build_event(sizes, 8, 16383, 0);
    for (int i = 0; i < event_beats.size() / 2; i++)
      drive(event_beats[i], i == 0 ? ACCEPT : EITHER);
    idle(6);
    core_reset_fall();
    for (int i = event_beats.size() / 2; i < event_beats.size(); i++)
      drive(event_beats[i], EITHER);
    random_event(EITHER);

    // a commit while the core is held, whose copy may still run when the reset ends
    @(posedge ring_clk);
    #1;
    ring_commit();
    idle($urandom_range(30));
    core_reset_rise();
    config_now = ring_committed;
    after_core_reset(first_accept_after_reset, first_refused);
    outcome = first_refused ? "refused" : "dropped without out_drop";
    $display("core reset: event of the first cycle after it %s, first event accepted %0d cycles after rst_n rose",
             outcome, first_accept_after_reset);
    random_event(ACCEPT);
    drain();

    // core reset while results leave, the first two of them still true ones, and a commit
    // early in the reset whose copy waits for the core when the reset ends
    foreach (sizes[j])
      sizes[j] = 2;
    build_event(sizes, 8, 16383, 1);
    send_event(ACCEPT);
    wait_output();
    core_reset_fall();
    idle(4);
    @(posedge ring_clk);
    #1;
    ring_commit();
    idle(200);
    core_reset_rise();
    config_now = ring_committed;
    after_core_reset(first_accept_after_reset, first_refused);
    outcome = first_refused ? "refused" : "dropped without out_drop";
    $display("core reset with a copy waiting: %0d results left at the first two edges", early_results);
    $display("core reset with a copy waiting: event of the first cycle after it %s, first event accepted %0d cycles after rst_n rose",
             outcome, first_accept_after_reset);
    random_event(ACCEPT);
    drain();
    $display("core reset: cleared at edge %0d after rst_n fell, in effect through edge %0d after it rose",
             core_clear_last, core_release_edge);
    $display("ring reset: cleared at edge %0d after ring_rst_n fell, in effect through edge %0d after it rose",
             ring_clear_last, ring_release_edge);

    // collection with every result ready at once
    clear_figures();
    foreach (sizes[j])
      sizes[j] = 2;
    build_event(sizes, 8, 16383, 1);
    send_event(ACCEPT);
    drain();
    $display("eight results ready together: words at the pins in cycles %0d to %0d after the first res_valid",
             out_cycle[0] - res_valid_cycle[0], out_cycle[7] - res_valid_cycle[0]);

    $display("first configuration word after a tile's reset: at the earliest, edge %0d after its rst_n rose",
             first_word_edge);
    $display("config_ready %0d to %0d cycles after the last tile completed its copy", ready_lag_min,
             ready_lag_max);
    $display("out_drop %0d to %0d cycles after in_first", drop_delay_min, drop_delay_max);
    $display("copy delay at most %0.1f ns (%0.1f ring cycles)", copy_delay_max, copy_delay_max / RING_PERIOD_NS);
    $display("%0d events accepted, %0d refused, %0d jets and %0d results checked", accepted_count,
             refused_count, jets_checked, checked);
    if (failures == 0)
      $display("SMOKE PASS");
    else
      $error("SMOKE FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(2_000_000);
    fail("watchdog");
    $finish;
  end

endmodule
