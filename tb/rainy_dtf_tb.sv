`timescale 1ns / 1ps

module rainy_dtf_tb;

  // LIMITS
  localparam int JETS = 8;
  localparam int SLOTS = 11;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_EVENTS = 128;
  localparam int MAX_WORDS = JETS * MAX_EVENTS;
  localparam int MAX_SENDS = 512;
  localparam int EVENT_GAP = 24;          // cycles from the last beat of an event to the next in_first
  localparam int EVENT_PERIOD = 630;      // cycles between in_first beats of the paced loads
  localparam int WARM_PERIODS = 2;        // paced periods ahead of the power window
  localparam int SAFE_OUTSTANDING = 3;    // unfinished events that leave every tile a free buffer
  localparam int MERGE_LIMIT = 32;
  localparam int DROP_WINDOW = 4;
  localparam int FAILURE_LIMIT = 10;
  localparam int STALL_LIMIT = 6000;
  localparam real RING_PERIOD_NS = 20.0;
  localparam logic [63:0] MERGE_MASK = ~(64'h3F << 54);
  localparam logic [63:0] FRAMING_EMPTY = 64'h2000_0000_0000_0000;   // empty jet with framing_error
  localparam logic [63:0] EMPTY = 64'h0;
  localparam logic [63:0] CANDIDATE = 64'h8000_0000_0000_0000;

  // The feeder sees a beat one cycle after the pins at the earliest and writes one word a cycle,
  // so a jet whose hardest constituent comes last needs SLOTS more cycles to be written. An
  // in_first SLOTS - 4 cycles after that beat is decided before the last write, since out_drop
  // follows within four cycles. One cycle is kept as margin.
  localparam int REWRITE_GAP = SLOTS - 5;
  localparam int EMPTY_LATENCY = 24;     // in_last of an empty jet to its result, with no result ahead of it
  localparam logic [159:0] RING_DEFAULTS = {20'h00000, 20'h0000A, 20'h1FFFF, 20'h00000,
                                            20'hFFFFF, 20'h00000, 20'hFFFFF, 20'h00000};

  // MERGE SCHEDULE
  // cycles of one merge, counted from its pair selection to the next
  localparam int SELECT_STAGES = 2;       // minimum tree
  localparam int OPERAND_READS = 2;       // slot i, then slot j as the merge unit starts
  localparam int MASS_CYCLES = 21;        // merge start to the mass term
  localparam int Q_WRITE_CYCLES = 1;
  localparam int MERGE_CYCLES = SELECT_STAGES + OPERAND_READS + MASS_CYCLES + Q_WRITE_CYCLES;
  localparam int FIRST_INTERVAL = 1;      // load's last search to the first pair selection
  localparam int INTERVAL_CEILING = 63;

  // SEND STATES
  localparam int PENDING = 0;
  localparam int ACCEPTED = 1;
  localparam int REFUSED = 2;
  localparam int VANISHED = 3;
  localparam int CANCELLED = 4;

  // CONFIGURATION CLASSES
  localparam int CONFIG_A = 0;
  localparam int CONFIG_B = 1;
  localparam int CONFIG_OTHER = 2;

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
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_keep     (in_keep),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_drop    (out_drop),
    .out_data    (out_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string   test_name;
  string   case_name;
  int      seed;
  real     period_ns;
  realtime clk_high;
  realtime clk_low;
  realtime ring_offset;
  realtime copy_bound;
  longint  cycle_budget = 100000;
  bit      bubbles;       // idle cycles inside events
  bit      garbage;       // random stream inputs while in_valid is low
  int      power_periods; // length of the power window in paced periods, 0 for none

  // VECTORS
  logic [135:0] beat_file [MAX_BEATS];
  logic [67:0]  result_file_a [MAX_WORDS];
  logic [67:0]  result_file_b [MAX_WORDS];
  logic [23:0]  config_file_a [JETS];
  logic [23:0]  config_file_b [JETS];
  logic [35:0]  meta_file [3];
  int           beat_count;
  int           event_count;
  int           word_count;
  bit           have_b;
  logic [159:0] config_ring [2];
  int           event_start [MAX_EVENTS + 1];
  int           jet_size [MAX_EVENTS][JETS];
  int           jet_start [MAX_EVENTS][JETS];   // beat range of each jet, for moving jets between tiles
  int           jet_stop [MAX_EVENTS][JETS];
  int           open_jet [MAX_EVENTS];           // jet in progress when a framing error closed the event

  // SENDS
  int         send_total = 0;
  int         result_head = 0;
  int         send_origin [MAX_SENDS];     // case event, or -1 for a made-up one
  int         send_rotation [MAX_SENDS];   // jet j of the case event goes to tile j + rotation
  int         send_cut [MAX_SENDS];        // tiles from here on get no beats before the next in_first
  int         send_shift [MAX_SENDS];      // empty jets sent ahead of the case event's jets
  bit         send_framed [MAX_SENDS];     // the jet after the empty ones is closed by a framing error
  int         send_state [MAX_SENDS];
  longint     send_cycle [MAX_SENDS];
  longint     jet_cycle [MAX_SENDS][JETS];
  bit         send_may_drop [MAX_SENDS];
  bit         send_must_drop [MAX_SENDS];
  bit         send_silent [MAX_SENDS];    // may vanish without out_drop, never gives results
  int         send_seen [MAX_SENDS];
  logic [2:0] send_allowed [MAX_SENDS];   // configurations it may be judged with

  // STATE
  // Variables read by the monitors carry initial values, because gate-level runs may start the
  // clocks from an unknown level and give the monitors an edge at time 0.
  longint     cycle = 0;
  longint     last_beat_cycle;
  longint     last_first_cycle;
  longint     last_progress_cycle = 0;
  longint     last_result_cycle = -1;
  longint     reset_rise_cycle;
  int         failures = 0;
  bit         watch_outputs = 0;
  bit         watch_ring = 0;
  bit         in_core_reset = 0;
  bit         hold_outputs = 0;
  bit         clock_rest = 0;
  logic [63:0] held_data;
  bit         traffic_stop;
  bit         traffic_pause;
  bit         traffic_idle;
  int         traffic_sent;

  // power window, in cycles of the bench's count
  longint     pace_origin = 0;
  longint     window_open = -1;
  longint     window_close = -1;
  realtime    window_from = 0;
  longint     window_edges = 0;
  int         window_events = 0;
  int         window_jets = 0;
  int         window_empty_jets = 0;
  int         window_constituents = 0;
  bit         stream_counted = 0;
  bit         stream_open = 0;
  int         stream_jet = 0;
  int         stream_fill = 0;

  // results and figures
  int         results_checked;
  int         drops_seen;
  int         cancelled;
  int         only_a;
  int         only_b;
  int         both_configs;
  int         last_unique_config;
  int         expected_interval_max;
  longint     first_latency_max;
  longint     last_cycles [$];

  // configuration tracking
  logic [159:0] ring_model;
  logic [159:0] ring_committed;
  int           ring_shifts;
  int           ring_low_edges = 0;
  int           ring_high_edges = 3;
  logic [2:0]   core_possible;   // configurations a jet starting now may use
  bit           copy_busy = 0;
  realtime      copy_due;
  int           copy_config;
  logic [2:0]   change_old;
  logic [2:0]   change_new;
  bit           tile_took_new [JETS];

  // REPORTING

  function automatic void finish_run();
    $display("%s: %0d events sent, %0d refused, %0d results checked in %0d cycles", test_name,
             send_total, drops_seen, results_checked, cycle);
    if (have_b)
      $display("%s: %0d results under a only, %0d under b only, %0d under both", test_name,
               only_a, only_b, both_configs);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (failures >= FAILURE_LIMIT)
      finish_run();
  endfunction

  // VECTOR FILES

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_case(input string name);
    string base;
    string paths [6];
    int    lines;
    int    event_index;
    int    jet;
    bit    open_event;
    logic [131:0] beat;

    base = {"tests/cases/", name};
    paths[0] = {base, ".meta.hex"};
    paths[1] = {base, ".beats.hex"};
    paths[2] = {base, ".results.hex"};
    paths[3] = {base, ".config.hex"};
    paths[4] = {base, ".results_b.hex"};
    paths[5] = {base, ".config_b.hex"};
    have_b = file_exists(paths[4]) && file_exists(paths[5]);
    for (int i = 0; i < 4; i++)
      if (!file_exists(paths[i])) begin
        fail({"missing vector file ", paths[i]});
        return 0;
      end

    // sentinels mark the entries that no line filled
    foreach (meta_file[i]) meta_file[i] = {4'hF, 32'h0};
    foreach (beat_file[i]) beat_file[i] = {4'hF, 132'h0};
    foreach (result_file_a[i]) result_file_a[i] = {4'hF, 64'h0};
    foreach (result_file_b[i]) result_file_b[i] = {4'hF, 64'h0};
    foreach (config_file_a[i]) config_file_a[i] = {4'hF, 20'h0};
    foreach (config_file_b[i]) config_file_b[i] = {4'hF, 20'h0};

    $readmemh(paths[0], meta_file);
    foreach (meta_file[i])
      if (meta_file[i][35:32] !== 4'h0) begin
        fail({"unreadable ", paths[0]});
        return 0;
      end
    beat_count = int'(meta_file[0][31:0]);
    event_count = int'(meta_file[1][31:0]);
    word_count = int'(meta_file[2][31:0]);
    if (beat_count < 1 || beat_count > MAX_BEATS - 1 || event_count < 1 || event_count > MAX_EVENTS
        || word_count > MAX_WORDS - 1) begin
      fail($sformatf("%s gives %0d beats, %0d events, %0d results, beyond the bench's tables",
                     paths[0], beat_count, event_count, word_count));
      return 0;
    end
    if (word_count != JETS * event_count) begin
      fail($sformatf("%s gives %0d results for %0d events", paths[0], word_count, event_count));
      return 0;
    end

    $readmemh(paths[1], beat_file);
    lines = 0;
    while (lines < MAX_BEATS && beat_file[lines][135:132] === 4'h0)
      lines++;
    if (lines != beat_count) begin
      fail($sformatf("%s holds %0d beats, the meta file says %0d", paths[1], lines, beat_count));
      return 0;
    end

    $readmemh(paths[2], result_file_a);
    if (have_b)
      $readmemh(paths[4], result_file_b);
    for (int i = 0; i <= word_count; i++) begin
      logic [3:0] expect_top;
      expect_top = (i < word_count) ? 4'h0 : 4'hF;
      if (result_file_a[i][67:64] !== expect_top || (have_b && result_file_b[i][67:64] !== expect_top)) begin
        fail($sformatf("result files of case %s do not hold %0d lines", name, word_count));
        return 0;
      end
      if (i < word_count
          && (result_file_a[i][59:54] !== 6'd0 || (have_b && result_file_b[i][59:54] !== 6'd0))) begin
        fail($sformatf("result %0d of case %s has merge_interval set", i, name));
        return 0;
      end
    end

    $readmemh(paths[3], config_file_a);
    if (have_b)
      $readmemh(paths[5], config_file_b);
    for (int r = 0; r < JETS; r++) begin
      if (config_file_a[r][23:20] !== 4'h0 || (have_b && config_file_b[r][23:20] !== 4'h0)) begin
        fail($sformatf("configuration files of case %s do not hold 8 registers", name));
        return 0;
      end
      config_ring[0][20 * r +: 20] = config_file_a[r][19:0];
      config_ring[1][20 * r +: 20] = have_b ? config_file_b[r][19:0] : config_file_a[r][19:0];
    end

    // framing walk for event boundaries and jet sizes
    event_index = -1;
    open_event = 0;
    jet = 0;
    for (int b = 0; b < beat_count; b++) begin
      beat = beat_file[b][131:0];
      if (beat[131]) begin
        if (open_event)
          open_jet[event_index] = jet;
        event_index++;
        if (event_index >= MAX_EVENTS)
          break;
        event_start[event_index] = b;
        open_jet[event_index] = JETS;
        for (int j = 0; j < JETS; j++) begin
          jet_size[event_index][j] = 0;
          jet_start[event_index][j] = -1;
          jet_stop[event_index][j] = -1;
        end
        open_event = 1;
        jet = 0;
      end
      if (open_event) begin
        if (jet_start[event_index][jet] < 0)
          jet_start[event_index][jet] = b;
        jet_size[event_index][jet] += $countones(beat[129:128]);
        if (beat[130]) begin
          jet_stop[event_index][jet] = b + 1;
          jet++;
          if (jet == JETS)
            open_event = 0;
        end
      end
    end
    if (event_index + 1 != event_count || open_event) begin
      fail($sformatf("%s frames %0d events%s, the meta file says %0d", paths[1], event_index + 1,
                     open_event ? " with the last one open" : "", event_count));
      return 0;
    end
    event_start[event_count] = beat_count;
    return 1;
  endfunction

  // SUBJET PT EDGE
  // Raising SUBJET_PT_MIN can only clear flags: a jet keeps subjets_pass and candidate when both
  // its subjets reach the new minimum, so the expected words follow from the case's own. An even
  // minimum leaves bit 0 of pt out of the comparison, so the new one is the least odd value that
  // puts a subjet A and a subjet B of passing jets on its edge.
  function automatic void raise_subjet_pt_min();
    int old_min;
    int new_min;
    int fallback_min;
    int best_hits;
    int hits;
    bit edge_a;
    bit edge_b;
    logic [63:0] word;

    old_min = int'(config_ring[0][140 +: 14]);
    new_min = -1;
    fallback_min = -1;
    best_hits = 0;
    for (int candidate_min = old_min | 1; candidate_min < 2 ** 14; candidate_min += 2) begin
      hits = 0;
      edge_a = 0;
      edge_b = 0;
      for (int i = 0; i < word_count; i++) begin
        word = result_file_a[i][63:0];
        if (word[62] && (int'(word[13:0]) | 1) == candidate_min) begin
          edge_a = 1;
          hits++;
        end
        if (word[62] && (int'(word[27:14]) | 1) == candidate_min) begin
          edge_b = 1;
          hits++;
        end
      end
      if (edge_a && edge_b) begin
        new_min = candidate_min;
        break;
      end
      if (hits > best_hits) begin
        best_hits = hits;
        fallback_min = candidate_min;
      end
    end
    if (new_min < 0)
      new_min = fallback_min;
    if (new_min < 0)
      return;

    config_ring[0][140 +: 20] = 20'(new_min);
    config_ring[1] = config_ring[0];
    for (int i = 0; i < word_count; i++) begin
      word = result_file_a[i][63:0];
      if (int'(word[13:0]) < new_min || int'(word[27:14]) < new_min)
        result_file_a[i][63:62] = 2'b00;
    end
    $display("%s: SUBJET_PT_MIN raised from %0d to %0d", test_name, old_min, new_min);
  endfunction

  // CONFIGURATION TRACKING

  function automatic int classify(input logic [159:0] value);
    if (value === config_ring[0])
      return CONFIG_A;
    if (have_b && value === config_ring[1])
      return CONFIG_B;
    return CONFIG_OTHER;
  endfunction

  function automatic bit send_finished(input int s);
    return send_state[s] == REFUSED || send_state[s] == VANISHED || send_state[s] == CANCELLED
           || send_silent[s] || send_must_drop[s] || send_seen[s] == JETS;
  endfunction

  function automatic int unfinished();
    int count;
    count = 0;
    for (int s = result_head; s < send_total; s++)
      if (!send_finished(s) || send_state[s] == PENDING)
        count++;
    return count;
  endfunction

  function automatic void widen_possible(input logic [2:0] extra);
    core_possible |= extra;
    for (int s = result_head; s < send_total; s++)
      if (!send_finished(s))
        send_allowed[s] |= extra;
  endfunction

  function automatic void note_commit(input logic [159:0] value);
    int config_class;
    config_class = classify(value);
    change_old = core_possible;
    change_new = 3'b001 << config_class;
    foreach (tile_took_new[k]) tile_took_new[k] = 0;
    widen_possible(change_new);

    // a commit during a running copy is copied after it
    if (copy_busy && copy_due > $realtime)
      copy_due = copy_due + copy_bound;
    else
      copy_due = $realtime + copy_bound;
    copy_busy = 1;
    copy_config = config_class;
  endfunction

  // RING MODEL

  // The ring clears on the third rising edge after ring_rst_n falls, and ignores its inputs on the
  // first two after it rises.
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges = 0;
      if (ring_low_edges < 3)
        ring_low_edges++;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 3)
        ring_high_edges++;
    end

    if (ring_low_edges == 3) begin
      ring_model = RING_DEFAULTS;
      ring_committed = RING_DEFAULTS;
      ring_shifts = 0;

      // the core keeps its copy, the copy in flight may or may not have landed
      copy_busy = 0;
    end else if (ring_high_edges == 3 || ring_low_edges > 0) begin
      if (ring_update === 1'b1) begin
        ring_committed = ring_model;
        note_commit(ring_model);
      end
      if (ring_shift === 1'b1) begin
        ring_model = {ring_in, ring_model[159:1]};
        ring_shifts++;
      end
    end
  end

  always @(negedge ring_clk)
    if (watch_ring && ring_out !== ring_model[0])
      fail($sformatf("ring_out is %b after %0d shifts since the last ring reset, expected %b", ring_out,
                     ring_shifts, ring_model[0]));

  // RESULT CHECKS

  // A jet of n loaded slots has n - 2 merges. The first interval is counted from the load's last
  // search, and every later one spans a whole merge.
  function automatic int scheduled_interval(input int constituents);
    int loaded;
    int merges;
    int longest;
    loaded = constituents < SLOTS ? constituents : SLOTS;
    merges = loaded > 2 ? loaded - 2 : 0;
    longest = 0;
    if (merges >= 1)
      longest = FIRST_INTERVAL;
    if (merges >= 2 && MERGE_CYCLES > longest)
      longest = MERGE_CYCLES;
    return longest < INTERVAL_CEILING ? longest : INTERVAL_CEILING;
  endfunction

  function automatic void take_drop();
    int found;
    found = -1;
    for (int s = 0; s < send_total && found < 0; s++)
      if (send_state[s] == PENDING && cycle - send_cycle[s] >= 1 && cycle - send_cycle[s] <= DROP_WINDOW)
        found = s;
    drops_seen++;
    if (found < 0) begin
      fail("out_drop with no event started 1 to 4 cycles before");
      return;
    end
    send_state[found] = REFUSED;
    if (!send_may_drop[found] && !send_must_drop[found])
      fail($sformatf("event %0d (send %0d, in_first in cycle %0d) refused although the acceptance rule held",
                     send_origin[found], found, send_cycle[found]));
  endfunction

  function automatic void settle_decisions();
    for (int s = result_head; s < send_total; s++)
      if (send_state[s] == PENDING && cycle - send_cycle[s] > DROP_WINDOW) begin
        if (send_must_drop[s]) begin
          fail($sformatf("event %0d (send %0d, in_first in cycle %0d) not refused", send_origin[s], s,
                         send_cycle[s]));
          send_state[s] = VANISHED;
        end else if (send_silent[s])
          send_state[s] = VANISHED;
        else
          send_state[s] = ACCEPTED;
      end
  endfunction

  function automatic void take_result(input logic [63:0] word, input logic last);
    int s;
    int jet;
    int source_jet;
    int index;
    int size;
    int merge_interval;
    int expected_interval;
    logic [2:0] matched;
    logic [2:0] old_only;
    logic [63:0] masked;
    logic [63:0] expected_a;
    logic [63:0] expected_b;

    while (result_head < send_total && send_finished(result_head) && send_state[result_head] != PENDING)
      result_head++;
    s = result_head;
    while (s < send_total && send_finished(s))
      s++;
    if (s >= send_total) begin
      fail($sformatf("result %h with no event outstanding", word));
      return;
    end
    if (send_state[s] == PENDING)
      send_state[s] = ACCEPTED;

    jet = send_seen[s];
    source_jet = (jet + JETS - send_rotation[s] - send_shift[s]) % JETS;
    index = JETS * send_origin[s] + source_jet;
    expected_a = result_file_a[index][63:0];
    expected_b = result_file_b[index][63:0];
    size = jet_size[send_origin[s]][source_jet];
    if (jet >= send_cut[s]) begin
      expected_a = FRAMING_EMPTY;
      expected_b = FRAMING_EMPTY;
      size = 0;
    end
    if (jet < send_shift[s]) begin
      expected_a = EMPTY;
      expected_b = EMPTY;
      size = 0;
    end
    if (send_framed[s] && jet == send_shift[s]) begin
      expected_a = (expected_a | FRAMING_EMPTY) & ~CANDIDATE;
      expected_b = (expected_b | FRAMING_EMPTY) & ~CANDIDATE;
    end
    masked = word & MERGE_MASK;
    matched = 3'b000;
    if (send_allowed[s][CONFIG_A] && masked === expected_a)
      matched[CONFIG_A] = 1;
    if (have_b && send_allowed[s][CONFIG_B] && masked === expected_b)
      matched[CONFIG_B] = 1;
    results_checked++;
    last_progress_cycle = cycle;

    if (matched == 3'b000)
      fail($sformatf("event %0d jet %0d in tile %0d (send %0d): got %h, expected %h%s%s", send_origin[s],
                     source_jet, jet, s, masked, expected_a,
                     have_b ? $sformatf(" under a or %h under b", expected_b) : "",
                     have_b ? $sformatf(", allowed configurations %b", send_allowed[s]) : ""));
    else if (have_b) begin
      if (matched == 3'b011)
        both_configs++;
      else if (matched[CONFIG_A]) begin
        only_a++;
        last_unique_config = CONFIG_A;
      end else begin
        only_b++;
        last_unique_config = CONFIG_B;
      end

      // a tile never goes back to the older configuration
      old_only = change_old & ~change_new;
      if ((matched & change_new) != 0 && (matched & old_only) == 0)
        tile_took_new[jet] = 1;
      else if (tile_took_new[jet] && (matched & old_only) != 0 && (matched & change_new) == 0)
        fail($sformatf("event %0d jet %0d (send %0d): tile %0d went back to the older configuration",
                       send_origin[s], jet, s, jet));
    end

    // size counts what arrived, so it is 0 for empty and missing jets and stops at a framing error
    merge_interval = int'(word[59:54]);
    expected_interval = scheduled_interval(size);
    if (expected_interval > expected_interval_max)
      expected_interval_max = expected_interval;
    if (merge_interval != expected_interval)
      fail($sformatf("event %0d jet %0d in tile %0d (send %0d): merge_interval %0d, the merge schedule gives %0d for %0d constituents",
                     send_origin[s], source_jet, jet, s, merge_interval, expected_interval, size));
    if (expected_interval > MERGE_LIMIT)
      fail($sformatf("event %0d jet %0d in tile %0d (send %0d): the merge schedule gives %0d cycles, above the limit of %0d",
                     send_origin[s], source_jet, jet, s, expected_interval, MERGE_LIMIT));
    if (merge_interval > MERGE_LIMIT)
      fail($sformatf("event %0d jet %0d: merge_interval %0d", send_origin[s], jet, merge_interval));
    if (size < 3 && merge_interval != 0)
      fail($sformatf("event %0d jet %0d: %0d constituents but merge_interval %0d", send_origin[s], jet,
                     size, merge_interval));

    if (last !== (jet == JETS - 1))
      fail($sformatf("event %0d jet %0d: out_last is %b", send_origin[s], jet, last));

    // an empty jet whose predecessors have all left by its beat has a fixed latency
    if (size == 0 && expected_a === EMPTY && jet_cycle[s][jet] > last_result_cycle
        && cycle - jet_cycle[s][jet] != EMPTY_LATENCY)
      fail($sformatf("event %0d jet %0d in tile %0d (send %0d): empty jet's result %0d cycles after its beat, expected %0d",
                     send_origin[s], source_jet, jet, s, cycle - jet_cycle[s][jet], EMPTY_LATENCY));
    last_result_cycle = cycle;

    if (s == 0 && jet_cycle[s][jet] >= 0 && cycle - jet_cycle[s][jet] > first_latency_max)
      first_latency_max = cycle - jet_cycle[s][jet];

    send_seen[s]++;
    if (send_seen[s] == JETS)
      last_cycles.push_back(cycle);
  endfunction

  // OUTPUT MONITOR

  always @(negedge clk) begin
    if (cycle > cycle_budget) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_budget));
      finish_run();
    end

    if (watch_outputs) begin
      if ($isunknown({out_valid, out_last, out_drop}))
        fail($sformatf("unknown control output: out_valid %b out_last %b out_drop %b", out_valid, out_last,
                       out_drop));
      if (in_core_reset && (out_valid === 1'b1 || out_drop === 1'b1))
        fail("result or out_drop while rst_n is low");
      if (out_drop === 1'b1)
        take_drop();
      settle_decisions();
      if (out_valid === 1'b1)
        take_result(out_data, out_last);
      else if (out_last === 1'b1)
        fail("out_last without out_valid");
      if (hold_outputs && out_data !== held_data)
        fail($sformatf("out_data moved from %h to %h with no result", held_data, out_data));
    end

    if (copy_busy && $realtime >= copy_due) begin
      core_possible = 3'b001 << copy_config;
      copy_busy = 0;
    end

    if (unfinished() == 0)
      last_progress_cycle = cycle;
    else if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no result for %0d cycles with %0d events unfinished", STALL_LIMIT,
                     unfinished()));
      finish_run();
    end
  end

  // POWER WINDOW
  // The window holds the rising edges from the one that starts cycle window_open up to the one
  // that would start cycle window_close. The run ends in place of that last edge, so that activity
  // taken from the opening edge to the end of the run covers the window alone.

  // stream at the pins, with each event counted by the cycle of its in_first beat
  function automatic void count_beat(input longint beat_cycle);
    if (in_valid !== 1'b1)
      return;
    if (in_first === 1'b1) begin
      stream_counted = beat_cycle >= window_open && beat_cycle < window_close;
      stream_open = 1;
      stream_jet = 0;
      stream_fill = 0;
      if (stream_counted)
        window_events++;
    end
    if (!stream_open)
      return;
    stream_fill += $countones(in_keep);
    if (stream_counted)
      window_constituents += $countones(in_keep);
    if (in_last === 1'b1) begin
      if (stream_counted && stream_fill > 0)
        window_jets++;
      else if (stream_counted)
        window_empty_jets++;
      stream_fill = 0;
      stream_jet++;
      stream_open = stream_jet < JETS;
    end
  endfunction

  always @(posedge clk)
    count_beat(cycle - 1);

  // Called from the clock generator before the edge that would start cycle window_close. The
  // beat of the window's last cycle is at the pins then, and is counted here.
  function automatic void close_window();
    realtime window_to;
    longint from_ps;
    longint to_ps;
    count_beat(cycle);

    // A cast of $realtime gives whole ns in Verilator, so the time is read into a variable first.
    window_to = $realtime;
    from_ps = longint'(window_from * 1000.0);
    to_ps = longint'(window_to * 1000.0);
    $display("POWER WINDOW load=%s from_ps=%0d to_ps=%0d cycles=%0d periods=%0d events=%0d jets=%0d empty_jets=%0d constituents=%0d",
             test_name, from_ps, to_ps, window_edges, power_periods, window_events, window_jets,
             window_empty_jets, window_constituents);

    // events two periods old must be complete
    for (int s = 0; s < send_total; s++)
      if (send_state[s] == ACCEPTED && send_seen[s] != JETS && send_cycle[s] < window_close - 2 * EVENT_PERIOD)
        fail($sformatf("event %0d (send %0d, in_first in cycle %0d) gave %0d of 8 results by the window's end",
                       send_origin[s], s, send_cycle[s], send_seen[s]));
    finish_run();
  endfunction

  // STREAM DRIVER
  // Drivers run on the falling edge, so a beat set now is sampled on the next rising edge and
  // counts as being at the pins in the current cycle.

  task automatic drive_idle();
    in_valid = 1'b0;
    if (garbage) begin
      in_first = 1'($urandom);
      in_last = 1'($urandom);
      in_keep = 2'($urandom);
      in_data = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      in_first = 1'b0;
      in_last = 1'b0;
      in_keep = 2'b00;
      in_data = '0;
    end
    @(negedge clk);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) drive_idle();
  endtask

  task automatic drive_beat(input logic [131:0] beat);
    in_valid = 1'b1;
    in_first = beat[131];
    in_last = beat[130];
    in_keep = beat[129:128];
    in_data = beat[127:0];
    last_beat_cycle = cycle;
    @(negedge clk);
  endtask

  function automatic bit rule_met();
    return cycle - last_beat_cycle >= EVENT_GAP && unfinished() <= SAFE_OUTSTANDING;
  endfunction

  task automatic wait_rule(input bit limit_outstanding);
    while (cycle - last_beat_cycle < EVENT_GAP || (limit_outstanding && unfinished() > SAFE_OUTSTANDING))
      drive_idle();
  endtask

  // An out_drop can only be told apart from the next event's when their in_first beats are more
  // than the drop window apart.
  task automatic space_first_beats();
    while (cycle - last_first_cycle <= DROP_WINDOW)
      drive_idle();
  endtask

  function automatic int new_send(input int event_index, input int rotation, input bit may_drop,
                                  input bit must_drop, input bit silent);
    int s;
    s = send_total;
    last_first_cycle = cycle;
    if (s >= MAX_SENDS) begin
      fail("bench send table full");
      finish_run();
    end
    send_origin[s] = event_index;
    send_rotation[s] = rotation;
    send_cut[s] = JETS;
    send_shift[s] = 0;
    send_framed[s] = 0;
    send_state[s] = PENDING;
    send_cycle[s] = cycle;
    for (int j = 0; j < JETS; j++)
      jet_cycle[s][j] = -1;
    send_may_drop[s] = may_drop || !rule_met();
    send_must_drop[s] = must_drop;
    send_silent[s] = silent;
    send_seen[s] = 0;
    send_allowed[s] = core_possible;
    send_total++;
    return s;
  endfunction

  task automatic send_beats(input int s, input int first, input int stop);
    int jet;
    logic [131:0] beat;
    jet = 0;
    for (int b = first; b < stop; b++) begin
      beat = beat_file[b][131:0];
      if (bubbles && b != first && $urandom_range(9) == 0)
        idle_cycles($urandom_range(3, 1));
      if (s >= 0 && jet < JETS && jet_cycle[s][jet] < 0)
        jet_cycle[s][jet] = cycle;
      drive_beat(beat);
      if (beat[130] && jet < JETS)
        jet++;
    end
  endtask

  // A rotated event keeps its jets whole and moves them to other tiles, with in_first on the
  // new first beat.
  task automatic send_rotated(input int s, input int event_index, input int rotation, input int tiles);
    int jet;
    logic [131:0] beat;
    for (int tile = 0; tile < tiles; tile++) begin
      jet = (tile + JETS - rotation) % JETS;
      jet_cycle[s][tile] = -1;
      if (jet_start[event_index][jet] < 0)
        fail($sformatf("bench: event %0d has no jet %0d to move", event_index, jet));
      for (int b = jet_start[event_index][jet]; b < jet_stop[event_index][jet]; b++) begin
        beat = beat_file[b][131:0];
        beat[131] = tile == 0 && b == jet_start[event_index][jet];
        if (bubbles && !beat[131] && $urandom_range(9) == 0)
          idle_cycles($urandom_range(3, 1));
        if (jet_cycle[s][tile] < 0)
          jet_cycle[s][tile] = cycle;
        drive_beat(beat);
      end
    end
  endtask

  // Empty jets sent first move the open jet of an event cut by a framing error to a later tile.
  task automatic send_shifted(input int s, input int event_index, input int shift);
    logic [131:0] beat;
    for (int tile = 0; tile < shift; tile++)
      drive_beat({tile == 0, 1'b1, 2'b00, 128'h0});
    for (int b = event_start[event_index]; b < event_start[event_index + 1]; b++) begin
      beat = beat_file[b][131:0];
      if (b == event_start[event_index])
        beat[131] = shift == 0;
      drive_beat(beat);
    end
  endtask

  task automatic send_event(input int event_index, input int rotation, input bit may_drop,
                            input bit must_drop, output int s);
    space_first_beats();
    s = new_send(event_index, rotation, may_drop, must_drop, 0);
    if (rotation == 0)
      send_beats(s, event_start[event_index], event_start[event_index + 1]);
    else
      send_rotated(s, event_index, rotation, JETS);
  endtask

  task automatic send_safe(input int event_index, input int rotation = 0);
    int s;
    wait_rule(1);
    send_event(event_index, rotation, 0, 0, s);
  endtask

  // eight empty jets, for events that must never give results
  task automatic send_empty_event(input bit must_drop, output int s);
    space_first_beats();
    s = new_send(-1, 0, 0, must_drop, !must_drop);
    for (int j = 0; j < JETS; j++) begin
      jet_cycle[s][j] = cycle;
      drive_beat({j == 0, 1'b1, 2'b00, 128'h0});
    end
  endtask

  task automatic drain();
    while (unfinished() > 0)
      drive_idle();
  endtask

  // RING DRIVER

  task automatic ring_idle(input int count);
    repeat (count) begin
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_in = 1'b0;
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_shift_bits(input logic [159:0] value, input int first, input int stop,
                                 input bit commit_on_last);
    for (int i = first; i < stop; i++) begin
      ring_shift = 1'b1;
      ring_in = value[i];
      ring_update = commit_on_last && i == stop - 1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_commit();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic wait_copy();
    @(negedge ring_clk);
    wait (!copy_busy);
    @(negedge ring_clk);
  endtask

  // The copy of the reset value lands within 256 core cycles, after which the core clock may rest
  // while the ring shifts. Runs whose activity feeds the power figures keep it running.
  task automatic configure(input logic [159:0] value, input bit rest_clock);
    ring_idle(12);
    clock_rest = rest_clock;
    ring_shift_bits(value, 0, 160, 0);
    clock_rest = 0;
    ring_idle(1);
    ring_commit();
    wait_copy();
  endtask

  // Asserted between edges and released on a falling edge, so the next rising edge is the first
  // one after the reset. A shift and a commit follow at once, and the ring must ignore both.
  task automatic ring_reset_pulse();
    #3.1 ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
  endtask

  // RESETS

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    watch_outputs = 1;
    repeat (6) @(negedge ring_clk);
    watch_ring = 1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    @(negedge ring_clk);
    ring_idle(8);
  endtask

  function automatic void cancel_unfinished();
    for (int s = result_head; s < send_total; s++)
      if (!send_finished(s) || send_state[s] == PENDING) begin
        send_state[s] = CANCELLED;
        cancelled++;
      end
  endfunction

  // TRAFFIC

  task automatic traffic();
    int next_event;
    next_event = 0;
    traffic_sent = 0;
    while (!traffic_stop) begin
      if (traffic_pause) begin
        traffic_idle = unfinished() == 0;
        drive_idle();
      end else begin
        traffic_idle = 0;
        send_safe(next_event, (traffic_sent / event_count) % JETS);
        next_event = (next_event + 1) % event_count;
        traffic_sent++;
      end
    end
    drain();
    traffic_idle = 1;
  endtask

  // RUNS

  task automatic run_workload();
    int s;
    realtime load_start;
    longint interval;
    load_start = $realtime;
    for (int e = 0; e < event_count; e++)
      do begin
        wait_rule(0);
        send_event(e, 0, 0, 0, s);
        while (send_state[s] == PENDING)
          drive_idle();
      end while (send_state[s] == REFUSED);
    drain();

    if (last_cycles.size() != event_count) begin
      fail("workload did not finish every event");
      return;
    end
    interval = (last_cycles[event_count - 1] - last_cycles[0] + event_count - 2) / (event_count - 1);
    $display("workload: load from %0.1f ns to %0.1f ns", load_start, $realtime);
    $display("FIGURE jet_latency_cycles %0d", first_latency_max);
    $display("FIGURE merge_interval_cycles %0d", expected_interval_max);
    $display("FIGURE event_interval_cycles %0d", interval);
  endtask

  // Full and partial load send one event at the start of every period. With a power window the
  // run sends the warm-up and window periods, and the window's end stops it.
  task automatic run_paced();
    int s;
    int periods;
    longint slot;
    periods = power_periods > 0 ? WARM_PERIODS + power_periods : event_count;
    for (int p = 0; p < periods; p++) begin
      slot = pace_origin + longint'(EVENT_PERIOD) * p;
      while (cycle < slot)
        drive_idle();
      if (cycle != slot)
        fail($sformatf("period %0d starts in cycle %0d, the last event ran past it", p, slot));
      if (!rule_met())
        fail($sformatf("period %0d: the acceptance rule does not hold in cycle %0d", p, cycle));
      send_event(p % event_count, 0, 0, 0, s);
      if (send_cycle[s] != slot)
        fail($sformatf("period %0d: in_first in cycle %0d, expected %0d", p, send_cycle[s], slot));
    end
    if (power_periods > 0)
      forever drive_idle();
    else
      drain();
  endtask

  task automatic run_idle();
    held_data = out_data;
    hold_outputs = 1;
    if (power_periods > 0)
      forever drive_idle();
    else
      idle_cycles(3000);
  endtask

  // The second pass moves every jet to another tile and starts events sooner than the acceptance
  // rule allows. Such an event may be refused, and is then sent again once the rule holds.
  task automatic run_random();
    int s;
    int rotation;
    int gap;
    for (int e = 0; e < event_count; e++)
      send_safe(e);
    rotation = 1 + seed % (JETS - 1);
    for (int e = 0; e < event_count; e++) begin
      gap = $urandom_range(EVENT_GAP + 4);
      while (cycle - last_beat_cycle < gap || unfinished() > SAFE_OUTSTANDING + 1)
        drive_idle();
      send_event(e, rotation, 0, 0, s);
      while (send_state[s] == PENDING)
        drive_idle();
      if (send_state[s] == REFUSED)
        send_safe(e, rotation);
    end
    drain();
  endtask

  // An event cut at each jet boundary and closed by the next in_first returns its remaining jets
  // empty with framing_error. Odd cuts are closed as early as the drop window allows, even ones
  // once the acceptance rule holds. The case's own cut events follow, closed early.
  task automatic run_framing();
    int s;
    int cut_event;
    int close_event;
    run_all_events();
    cut_event = -1;
    close_event = -1;
    for (int e = 0; e < event_count; e++)
      if (whole_event(e)) begin
        if (cut_event < 0 && filled_jets(e) >= 4)
          cut_event = e;
        close_event = e;
      end
    if (cut_event < 0) begin
      fail("framing case has no whole event with four filled jets");
      return;
    end
    for (int cut = 1; cut < JETS; cut++) begin
      wait_rule(1);
      space_first_beats();
      s = new_send(cut_event, 0, 0, 0, 0);
      send_cut[s] = cut;
      send_rotated(s, cut_event, 0, cut);
      if (cut % 2 == 0)
        wait_rule(1);
      send_event(close_event, 0, 0, 0, s);
    end

    // every event of the case cut inside a jet, with its open jet on each later tile in turn
    for (int e = 0; e < event_count; e++)
      for (int shift = 0; open_jet[e] + shift < JETS; shift++) begin
        wait_rule(1);
        space_first_beats();
        s = new_send(e, 0, 0, 0, 0);
        send_shift[s] = shift;
        send_shifted(s, e, shift);
        send_event(close_event, 0, 0, 0, s);
      end

    run_rewrite_close();
    drain();
  endtask

  // A jet of more than SLOTS constituents with distinct kept pt values ranks the same in any
  // arrival order, so the beat with its hardest constituent can be sent last.
  function automatic bit find_rewrite_jet(output int event_index, output int jet, output int first,
                                          output int stop, output int hardest);
    int pts [$];
    int pt;
    int best;
    bit distinct;
    logic [131:0] beat;
    for (int e = 0; e < event_count; e++)
      for (int j = 0; j < JETS; j++) begin
        if (jet_start[e][j] < 0 || jet_size[e][j] <= SLOTS)
          continue;
        first = jet_start[e][j];
        stop = jet_stop[e][j] >= 0 ? jet_stop[e][j] : event_start[e + 1];
        pts.delete();
        best = -1;
        for (int b = first; b < stop; b++) begin
          beat = beat_file[b][131:0];
          for (int lane = 0; lane < 2; lane++)
            if (beat[128 + lane]) begin
              pt = int'(beat[64 * lane +: 14]);
              pts.push_back(pt);
              if (pt > best) begin
                best = pt;
                hardest = b;
              end
            end
        end

        // kept values distinct, and the softest kept above the hardest dropped
        pts.rsort();
        distinct = pts[SLOTS - 1] != pts[SLOTS];
        for (int i = 1; i < SLOTS; i++)
          if (pts[i] == pts[i - 1])
            distinct = 0;
        if (distinct) begin
          event_index = e;
          jet = j;
          return 1;
        end
      end
    return 0;
  endfunction

  task automatic drive_open_beat(input int index, inout bit opened);
    logic [131:0] beat;
    beat = beat_file[index][131:0];
    beat[131] = !opened;
    beat[130] = 1'b0;
    opened = 1;
    drive_beat(beat);
  endtask

  // FEEDER STILL WRITING
  // The jet is left open on each tile in turn, behind empty jets, with its hardest constituent in
  // the last beat. The next in_first closes it with a framing error before its feeder can have
  // written it again, so that event must be refused.
  task automatic run_rewrite_close();
    int event_index;
    int jet;
    int first;
    int stop;
    int hardest;
    int s;
    bit opened;

    if (!find_rewrite_jet(event_index, jet, first, stop, hardest)) begin
      fail($sformatf("case %s has no jet of more than %0d constituents with distinct kept pt", case_name,
                     SLOTS));
      return;
    end
    for (int tile = 0; tile < JETS; tile++) begin
      wait_rule(1);
      space_first_beats();
      s = new_send(event_index, (JETS - jet) % JETS, 0, 0, 0);
      send_shift[s] = tile;
      send_cut[s] = tile + 1;
      send_framed[s] = 1;
      for (int t = 0; t < tile; t++)
        drive_beat({t == 0, 1'b1, 2'b00, 128'h0});
      opened = tile > 0;
      for (int b = first; b < stop; b++)
        if (b != hardest)
          drive_open_beat(b, opened);
      drive_open_beat(hardest, opened);
      while (cycle - last_beat_cycle < REWRITE_GAP)
        drive_idle();
      send_empty_event(1, s);
    end
  endtask

  function automatic bit whole_event(input int e);
    for (int j = 0; j < JETS; j++)
      if (jet_start[e][j] < 0 || jet_stop[e][j] < 0)
        return 0;
    return 1;
  endfunction

  function automatic int filled_jets(input int e);
    int count;
    count = 0;
    for (int j = 0; j < JETS; j++)
      if (jet_size[e][j] > 0)
        count++;
    return count;
  endfunction

  task automatic run_all_events();
    for (int e = 0; e < event_count; e++)
      send_safe(e);
    drain();
  endtask

  // Events of eight empty jets, first with the jets spread so that each result leaves before the
  // next jet arrives, then closer together, then back to back behind one another.
  task automatic run_empty_jets();
    int s;
    int spacing [6] = '{40, 24, 6, 2, 1, 0};
    foreach (spacing[g]) begin
      wait_rule(1);
      space_first_beats();
      // a shift of JETS makes every jet of the send empty, whichever case event it names
      s = new_send(0, 0, 0, 0, 0);
      send_shift[s] = JETS;
      for (int j = 0; j < JETS; j++) begin
        if (j > 0)
          idle_cycles(spacing[g]);
        jet_cycle[s][j] = cycle;
        drive_beat({j == 0, 1'b1, 2'b00, 128'h0});
      end
    end
    for (int e = 0; e < 3; e++) begin
      space_first_beats();
      s = new_send(0, 0, 0, 0, 0);
      send_shift[s] = JETS;
      for (int j = 0; j < JETS; j++) begin
        jet_cycle[s][j] = cycle;
        drive_beat({j == 0, 1'b1, 2'b00, 128'h0});
      end
    end
    drain();
  endtask

  // Every event is sent once at each rotation, so every tile clusters every jet.
  task automatic run_ties();
    for (int rotation = 0; rotation < JETS; rotation++)
      for (int e = 0; e < event_count; e++)
        send_safe(e, rotation);
    drain();
  endtask

  // Event 0 has one full jet and seven empty ones, so each rotation keeps a different feeder busy
  // when event 1 starts right behind it.
  task automatic run_close();
    int s;
    for (int rotation = 0; rotation < JETS; rotation++) begin
      send_safe(0, rotation);
      send_event(1, rotation, 0, 1, s);
      send_safe(2, rotation);
    end
    drain();
  endtask

  task automatic run_core_reset();
    int s;
    int half;
    longint fall_cycle;
    string middle_outcome;

    for (int e = 0; e < 4; e++)
      send_safe(e);

    // reset in the middle of event 4, with events 0 to 3 in the tiles
    wait_rule(1);
    send_event_split(4, half);
    fall_cycle = cycle;
    fork
      begin
        #(period_ns * 0.1) rst_n = 1'b0;
        repeat (3) @(posedge clk);
        cancel_unfinished();
        in_core_reset = 1;
      end
    join_none
    send_beats(-1, event_start[4] + half, event_start[5]);

    // a whole event during the reset is dropped without out_drop
    idle_cycles(2);
    send_empty_event(0, s);
    while (cycle < fall_cycle + 24)
      drive_idle();

    // the first cycle after the reset carries an in_first
    rst_n = 1'b1;
    in_core_reset = 0;
    reset_rise_cycle = cycle;
    $display("core_reset: rst_n low from cycle %0d to %0d, %0d unfinished events cancelled", fall_cycle,
             reset_rise_cycle, cancelled);
    core_possible = 3'b001 << classify(ring_committed);
    send_empty_event(1, s);
    while (cycle < reset_rise_cycle + 20)
      drive_idle();
    send_empty_event(1, s);
    if (send_cycle[s] - reset_rise_cycle > 32)
      fail("bench: refused event starts too late after the reset");

    // either outcome between 32 and 256 cycles, then always accepted
    while (cycle < reset_rise_cycle + 100)
      drive_idle();
    send_event(5, 0, 1, 0, s);
    while (cycle < reset_rise_cycle + 256)
      drive_idle();
    send_safe(6);
    send_safe(7);
    drain();
    middle_outcome = send_state[s] == REFUSED ? "refused" : "accepted";
    $display("core_reset: event 100 cycles after the reset %s", middle_outcome);
  endtask

  task automatic send_event_split(input int event_index, output int half);
    int s;
    half = (event_start[event_index + 1] - event_start[event_index]) / 2;
    s = new_send(event_index, 0, 0, 0, 0);
    send_beats(s, event_start[event_index], event_start[event_index] + half);
  endtask

  task automatic run_config_update();
    int after;
    fork
      traffic();
    join_none

    // shift b in behind traffic judged with a, then commit it with every tile busy
    @(negedge ring_clk);
    ring_shift_bits(config_ring[1], 0, 160, 0);
    ring_idle(seed % 4);
    ring_commit();
    wait_copy();
    after = traffic_sent + 4;
    wait (traffic_sent >= after);
    traffic_stop = 1;
    wait (traffic_idle);
  endtask

  task automatic run_ring_reset();
    int final_config;
    fork
      traffic();
    join_none
    @(negedge ring_clk);
    ring_idle(20);

    // after one update, then two commits in quick succession with no jets in flight
    ring_reset_pulse();
    traffic_pause = 1;
    ring_shift_bits(config_ring[1], 0, 159, 0);
    wait (traffic_idle);
    @(negedge ring_clk);
    ring_shift_bits(config_ring[1], 159, 160, 1);
    ring_commit();
    wait_copy();
    traffic_pause = 0;
    ring_idle(30);

    // after two updates, then one during the update handshake
    ring_reset_pulse();
    ring_shift_bits(config_ring[0], 0, 160, 0);
    ring_commit();
    ring_idle(seed % 2);
    ring_reset_pulse();
    ring_idle(40);

    // Either configuration may have survived the handshake, so the next commit takes the other
    // one to show that the ring and the copy still work.
    final_config = last_unique_config == CONFIG_A ? CONFIG_B : CONFIG_A;
    $display("ring_reset: configuration %s kept through the reset during the handshake",
             last_unique_config == CONFIG_A ? "a" : "b");
    ring_shift_bits(config_ring[final_config], 0, 160, 0);
    ring_commit();
    wait_copy();
    ring_idle(40);
    traffic_stop = 1;
    wait (traffic_idle);
  endtask

  // COMMIT AFTER A CORE RESET
  // Each round shifts the other configuration in behind traffic, resets the core alone in the middle
  // of an event and commits at a growing offset after rst_n rises, so the later commits meet the
  // copy that the core asks for after its reset.
  localparam int COMMIT_OFFSETS [6] = '{0, 1, 2, 3, 4, 6};
  localparam int CHECK_EVENTS = 2;     // events judged with the new configuration alone in each round
  localparam int TRAFFIC_SHIFTS = 16;  // ring shifts with the core clock running

  task automatic run_reset_commit();
    int target;
    int next_event;
    int sent;
    int judged;
    int half;
    int first_bit;
    int cancelled_before;
    int s;
    longint fall_cycle;
    longint commit_cycle;
    bit shifted;
    bit committed;

    next_event = 0;
    sent = 0;
    for (int round = 0; round < $size(COMMIT_OFFSETS); round++) begin
      target = round % 2 == 0 ? CONFIG_B : CONFIG_A;

      // The core clock rests for most of the shift to keep the run short, with no jet or copy in
      // flight. Traffic runs under the old configuration while the last bits go in.
      drain();
      @(negedge ring_clk);
      clock_rest = !copy_busy;
      first_bit = 160 - TRAFFIC_SHIFTS;
      ring_shift_bits(config_ring[target], 0, first_bit, 0);
      clock_rest = 0;
      @(negedge clk);
      shifted = 0;
      fork
        begin
          @(negedge ring_clk);
          ring_shift_bits(config_ring[target], first_bit, 160, 0);
          shifted = 1;
        end
      join_none
      while (!shifted) begin
        send_safe(next_event, sent / event_count % JETS);
        next_event = (next_event + 1) % event_count;
        sent++;
      end

      // reset in the middle of an event, with the ones ahead of it in the tiles
      wait_rule(1);
      space_first_beats();
      cancelled_before = cancelled;
      send_event_split(next_event, half);
      fall_cycle = cycle;
      fork
        begin
          #(period_ns * 0.1) rst_n = 1'b0;
          repeat (3) @(posedge clk);
          cancel_unfinished();
          in_core_reset = 1;
        end
      join_none
      send_beats(-1, event_start[next_event] + half, event_start[next_event + 1]);
      next_event = (next_event + 1) % event_count;
      while (cycle < fall_cycle + 12)
        drive_idle();

      // The refresh copy is taken to end within 256 cycles plus one copy bound, and a commit that
      // meets it adds another copy bound.
      rst_n = 1'b1;
      in_core_reset = 0;
      reset_rise_cycle = cycle;
      core_possible = 3'b001 << classify(ring_committed);
      copy_busy = 1;
      copy_due = $realtime + 256 * period_ns + copy_bound;
      copy_config = classify(ring_committed);
      committed = 0;
      fork
        begin
          @(negedge ring_clk);
          ring_idle(COMMIT_OFFSETS[round]);
          ring_update = 1'b1;
          @(posedge ring_clk);
          commit_cycle = cycle;
          @(negedge ring_clk);
          ring_update = 1'b0;
          committed = 1;
        end
      join_none
      send_empty_event(1, s);

      // accepted from 256 cycles on, then judged with the new configuration alone
      while (cycle < reset_rise_cycle + 256 || !committed)
        drive_idle();
      send_safe(next_event, sent / event_count % JETS);
      next_event = (next_event + 1) % event_count;
      sent++;
      while (copy_busy)
        drive_idle();
      judged = 0;
      while (judged < CHECK_EVENTS) begin
        send_safe(next_event, sent / event_count % JETS);
        next_event = (next_event + 1) % event_count;
        sent++;
        if (send_allowed[send_total - 1] == 3'b001 << target)
          judged++;
        else
          fail("bench: event sent after the copy bound may still take the older configuration");
      end
      $display("reset_commit: rst_n low from cycle %0d to %0d, %0d events cancelled, %s committed in cycle %0d",
               fall_cycle, reset_rise_cycle, cancelled - cancelled_before, target == CONFIG_B ? "b" : "a",
               commit_cycle);
    end
    drain();
  endtask

  // SAME VALUE COMMITTED AGAIN
  // The case's jets are judged with no flag under a, subjets_pass alone under b and both flags
  // under the reset defaults, so a jet judged with an older configuration shows in its word.
  localparam int TWICE_OFFSETS [3] = '{34, 48, 62};          // repeated commit to in_first, in cycles
  localparam int TWICE_WAIT = 400;                          // first commit of b to the second
  localparam int RESET_LOWS [7] = '{4, 5, 6, 8, 9, 10, 12};   // cycles with rst_n low
  localparam int RESET_OFFSETS [7] = '{30, 36, 42, 48, 54, 60, 66};  // commit to in_first, in cycles
  localparam int RECOMMIT_DELAY = 150;                      // rst_n rise to the commit, in cycles

  task automatic pulse_update(output longint commit_cycle);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    commit_cycle = cycle;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Every tile loads a, then b is committed and copied, and committed once more without a shift.
  // The event after the second commit must be judged with b alone.
  task automatic run_commit_twice(inout int next_event);
    int s;
    longint commit_cycle;
    foreach (TWICE_OFFSETS[round]) begin
      // the ring task returns on a ring_clk edge, and beats start on a falling edge of clk
      if (ring_committed !== config_ring[0]) begin
        configure(config_ring[0], 1);
        @(negedge clk);
      end
      send_safe(next_event);
      next_event = (next_event + 1) % event_count;
      drain();

      configure(config_ring[1], 1);
      idle_cycles(TWICE_WAIT);
      pulse_update(commit_cycle);
      do
        drive_idle();
      while (cycle < commit_cycle + TWICE_OFFSETS[round]);
      send_event(next_event, 0, 0, 0, s);
      if (send_allowed[s] != 3'b010)
        fail("bench: event after the second commit of b may still take another configuration");
      $display("%s: b committed again in cycle %0d, event %0d from cycle %0d", test_name, commit_cycle,
               next_event, send_cycle[s]);
      next_event = (next_event + 1) % event_count;
      drain();
    end
  endtask

  // After a core reset the core takes a fresh copy of a, and a is then committed again. An
  // event that starts before 256 cycles after the reset may be refused, and is then not judged.
  task automatic run_reset_recommit(inout int next_event);
    int s;
    int judged;
    longint commit_cycle;
    if (ring_committed !== config_ring[0])
      configure(config_ring[0], 1);
    idle_cycles(100);
    judged = 0;
    foreach (RESET_LOWS[round]) begin
      drain();
      wait_rule(1);

      rst_n = 1'b0;
      in_core_reset = 1;
      idle_cycles(RESET_LOWS[round]);
      rst_n = 1'b1;
      in_core_reset = 0;
      reset_rise_cycle = cycle;
      core_possible = 3'b001 << classify(ring_committed);
      copy_busy = 1;
      copy_due = $realtime + 256 * period_ns + copy_bound;
      copy_config = classify(ring_committed);

      while (cycle < reset_rise_cycle + RECOMMIT_DELAY)
        drive_idle();
      pulse_update(commit_cycle);
      do
        drive_idle();
      while (cycle < commit_cycle + RESET_OFFSETS[round]);
      send_event(next_event, 0, cycle < reset_rise_cycle + 256, 0, s);
      if (send_allowed[s] != 3'b001)
        fail("bench: event after the commit may take another configuration than a");
      while (send_state[s] == PENDING)
        drive_idle();
      if (send_state[s] != REFUSED)
        judged++;
      $display("%s: rst_n low for %0d cycles up to cycle %0d, a committed in cycle %0d, event %0d from cycle %0d %s",
               test_name, RESET_LOWS[round], reset_rise_cycle, commit_cycle, next_event, send_cycle[s],
               send_state[s] == REFUSED ? "refused" : "accepted");
      next_event = (next_event + 1) % event_count;
    end
    drain();
    if (judged == 0)
      fail("every event after a commit was refused, so none was judged");
  endtask

  task automatic run_recommit();
    int next_event;
    next_event = 0;
    if (test_name != "reset_recommit")
      run_commit_twice(next_event);
    if (test_name != "commit_twice")
      run_reset_recommit(next_event);
  endtask

  // WATCHDOG BUDGETS

  function automatic longint budget(input string name);
    case (name)
      "workload":      return 40000;
      "random":        return 40000;
      "config_update": return 40000;
      "ring_reset":    return 60000;
      "reset_commit":  return 40000;
      "recommit",
      "commit_twice",
      "reset_recommit": return 40000;
      default:         return 25000;
    endcase
  endfunction

  function automatic string case_of(input string name);
    case (name)
      "workload", "full", "idle":    return "workload";
      "core_reset":                  return "resets";
      "config_update", "ring_reset", "reset_commit": return "config";
      "close_events":                return "close";
      "recommit", "commit_twice", "reset_recommit": return "recommit";
      default:                       return name;
    endcase
  endfunction

  // MAIN

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_keep = 2'b00;
    in_data = '0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    last_beat_cycle = -1000;
    last_first_cycle = -1000;
    reset_rise_cycle = 0;
    held_data = '0;
    traffic_stop = 0;
    traffic_pause = 0;
    traffic_idle = 0;
    traffic_sent = 0;
    results_checked = 0;
    drops_seen = 0;
    cancelled = 0;
    only_a = 0;
    only_b = 0;
    both_configs = 0;
    last_unique_config = CONFIG_A;
    expected_interval_max = 0;
    first_latency_max = 0;
    ring_model = RING_DEFAULTS;
    ring_committed = RING_DEFAULTS;
    ring_shifts = 0;
    core_possible = 3'b100;
    copy_due = 0;
    copy_config = CONFIG_OTHER;
    change_old = 3'b100;
    change_new = 3'b100;
    foreach (tile_took_new[k]) tile_took_new[k] = 0;
    have_b = 0;
    beat_count = 0;
    event_count = 0;
    word_count = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7127;
    if (!$value$plusargs("power_periods=%d", power_periods))
      power_periods = 0;
    case_name = case_of(test_name);
    $display("test %s, case %s, seed %0d, clk period %0.4f ns", test_name, case_name, seed, period_ns);
    cycle_budget = budget(test_name);
    bubbles = test_name == "random";
    garbage = test_name == "random";
    void'($urandom(seed));

    // clocks, with an odd ring phase so the two never line up
    clk_high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    ring_offset = 3.3 + 1.7 * (seed % 7);
    copy_bound = 8 * RING_PERIOD_NS + 24 * period_ns;
    fork
      forever begin
        #(clk_low);
        if (clock_rest) begin
          wait (!clock_rest);
          #(clk_low);
        end
        if (cycle + 1 == window_close)
          close_window();
        cycle++;
        if (cycle == window_open)
          window_from = $realtime;
        if (cycle >= window_open && window_open >= 0)
          window_edges++;
        clk = 1'b1;
        #(clk_high);
        clk = 1'b0;
      end
      begin
        #(ring_offset);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2);
        end
      end
    join_none

    if (!(test_name inside {"workload", "full", "partial", "idle", "random", "review", "framing", "core_reset",
                            "config_update", "ring_reset", "close_events", "reset_commit", "ties",
                            "recommit", "commit_twice", "reset_recommit"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    if (power_periods < 0 || (power_periods > 0 && !(test_name inside {"full", "partial", "idle"}))) begin
      fail($sformatf("power_periods=%0d needs the test full, partial or idle", power_periods));
      finish_run();
    end
    if (!load_case(case_name))
      finish_run();
    if (test_name inside {"config_update", "ring_reset", "reset_commit", "recommit", "commit_twice",
                          "reset_recommit"} && !have_b) begin
      fail({"case ", case_name, " has no second configuration"});
      finish_run();
    end

    if (test_name == "workload" && !have_b)
      raise_subjet_pt_min();

    reset_both();
    configure(config_ring[0], !(test_name inside {"workload", "full", "partial", "idle"}));
    @(negedge clk);

    // The three loads reset and configure alike, so their windows open in the same cycle.
    pace_origin = cycle;
    if (power_periods > 0) begin
      window_open = pace_origin + longint'(EVENT_PERIOD) * WARM_PERIODS;
      window_close = window_open + longint'(EVENT_PERIOD) * power_periods;
      if (cycle_budget < window_close + EVENT_PERIOD)
        cycle_budget = window_close + EVENT_PERIOD;
    end

    case (test_name)
      "workload":      run_workload();
      "full",
      "partial":       run_paced();
      "idle":          run_idle();
      "close_events":  begin
        run_close();
        run_empty_jets();
      end
      "core_reset":    run_core_reset();
      "config_update": run_config_update();
      "ring_reset":    run_ring_reset();
      "reset_commit":  run_reset_commit();
      "recommit",
      "commit_twice",
      "reset_recommit": run_recommit();
      "random":        run_random();
      "framing":       run_framing();
      "ties":          run_ties();
      default:         run_all_events();
    endcase

    // nothing more may come out
    idle_cycles(400);
    for (int s = 0; s < send_total; s++)
      if (send_state[s] == ACCEPTED && send_seen[s] != JETS)
        fail($sformatf("event %0d (send %0d) gave %0d of 8 results", send_origin[s], s, send_seen[s]));
    finish_run();
  end

endmodule
