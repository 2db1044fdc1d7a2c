// verilator lint_off INITIALDLY
module dtf_tile_tb #(
  parameter int SLOTS = dtf_pkg::SLOTS
);

  localparam int RECORDS = 1 << 17;
  localparam int STALL_LIMIT = 20000;
  localparam int INTERVAL_LIMIT = 32;

  // MERGE SCHEDULE
  // cycles of one merge, counted from its pair selection to the next
  localparam int SELECT_STAGES = 2;       // minimum tree
  localparam int OPERAND_READS = 2;       // slot i, then slot j as the merge unit starts
  localparam int MASS_CYCLES = 21;        // merge start to the mass term
  localparam int Q_WRITE_CYCLES = 1;
  localparam int MERGE_CYCLES = SELECT_STAGES + OPERAND_READS + MASS_CYCLES + Q_WRITE_CYCLES;
  localparam int FIRST_INTERVAL = 1;      // load's last search to the first pair selection
  localparam int INTERVAL_CEILING = 63;

  localparam logic [3:0] CONFIG_WORD = 4'd1;
  localparam logic [3:0] JET = 4'd2;
  localparam logic [3:0] CONSTITUENT = 4'd3;
  localparam logic [3:0] EXPECTED = 4'd4;
  localparam logic [3:0] QUIESCE = 4'd5;
  localparam logic [3:0] WAIT = 4'd6;
  localparam logic [3:0] RESET = 4'd7;
  localparam logic [3:0] BROADCAST = 4'd8;
  localparam logic [3:0] LATER = 4'd9;
  localparam logic [3:0] END = 4'd15;

  // merge_interval is measured by the tile and checked apart
  localparam logic [63:0] COMPARE_MASK = ~(64'h3F << 54);

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [34:0] wr_data;
  logic        jet_valid;
  logic [1:0]  jet_buffer;
  logic [4:0]  jet_count;
  logic [1:0]  jet_flags;
  logic        jet_done;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ack;
  logic        cfg_valid;
  logic        cfg_last;
  logic [2:0]  cfg_addr;
  logic [19:0] cfg_data;

  dtf_tile #(
    .SLOTS(SLOTS)
  ) dut (.*);

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // SCOREBOARD
  logic [63:0] expected_words [$];
  int          expected_counts [$];
  longint      cycle;
  longint      last_progress;
  int          outstanding;
  int          handed;
  int          returned;
  int          received;
  int          passed;
  int          failed;
  int          longest_interval;
  int          longest_measured;
  int          longest_full_interval;
  longint      shortest_full_latency;
  longint      longest_full_latency;
  int          full_jets;
  bit          reset_done;

  // BROADCAST RACES
  // A jet may carry a second expected word, for a later broadcast that can end before its load.
  // The load starts after the hand-over and after the jet ahead has run its merges, and before
  // the buffer is returned, so the two words are told apart outside that span.
  logic [63:0] later_words [$];
  int          later_numbers [$];       // broadcast number, -1 for none
  longint      handover_at [int];
  longint      earliest_load [int];
  longint      done_at [int];
  longint      broadcast_end [int];     // cycle of each broadcast's marked last word
  int          broadcasts_issued;
  bit          broadcast_busy;
  int          older_only;
  int          later_only;
  int          either_config;
  longint      last_earliest;
  int          last_merges;

  initial begin
    cycle = 0;
    last_progress = 0;
    outstanding = 0;
    handed = 0;
    returned = 0;
    received = 0;
    passed = 0;
    failed = 0;
    longest_interval = 0;
    longest_measured = 0;
    longest_full_interval = 0;
    shortest_full_latency = 0;
    longest_full_latency = 0;
    full_jets = 0;
    reset_done = 1'b0;
    broadcasts_issued = 0;
    broadcast_busy = 1'b0;
    older_only = 0;
    later_only = 0;
    either_config = 0;
    last_earliest = 0;
    last_merges = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BUFFER RETURNS
  always @(posedge clk) begin
    if (reset_done && jet_done) begin
      if (returned >= handed) begin
        $display("FAIL cycle %0d: jet_done without a jet handed over", cycle);
        failed++;
      end
      done_at[returned] = cycle;
      returned++;
      outstanding--;
      last_progress = cycle;
    end
  end

  always @(posedge clk) begin
    if (reset_done && $isunknown({res_valid, jet_done, scan_out})) begin
      $display("FAIL cycle %0d: unknown control output", cycle);
      failed++;
    end
  end

  // RESULTS
  // Inputs change on the falling edge. A result is taken after a random delay,
  // and res_valid still shows it in the cycle after the acknowledge, because
  // the tile registers res_ack.
  int ack_delay;
  int skip;

  initial begin
    res_ack = 1'b0;
    ack_delay = -1;
    skip = 0;
  end

  always @(negedge clk) begin
    res_ack <= 1'b0;
    if (skip > 0) begin
      skip--;
    end else if (reset_done && res_valid) begin
      if (ack_delay < 0) begin
        ack_delay = ($urandom % 4 == 0) ? int'($urandom % 30) : 0;
      end
      if (ack_delay == 0) begin
        check_result(res_data);
        res_ack <= 1'b1;
        ack_delay = -1;
        skip = 1;
      end else begin
        ack_delay--;
      end
    end
  end

  // MERGE MONITOR
  // The controller's pair selections are timed on the bench's own cycle count. A jet's first
  // interval starts at the last tree result written for its load.
  int     measured_longest [$];
  int     measured_merges [$];
  int     measured_stray [$];       // first selection off the schedule, 0 for none
  int     measured_stray_cycles [$];
  bit     jet_selected;
  int     jet_merges;
  int     jet_longest;
  int     jet_stray;
  int     jet_stray_cycles;
  longint last_search;
  longint last_select;

  initial begin
    jet_selected = 1'b0;
    jet_merges = 0;
    jet_longest = 0;
    jet_stray = 0;
    jet_stray_cycles = 0;
    last_search = -1;
    last_select = -1;
  end

  always @(negedge clk) begin
    if (reset_done) begin
      if (dut.control.queue_pop) begin
        jet_selected = 1'b0;
        jet_merges = 0;
        jet_longest = 0;
        jet_stray = 0;
        last_search = -1;
      end
      if (dut.tree_write != '0 && !jet_selected) begin
        last_search = cycle;
      end
      if (dut.control.select_start) begin
        int interval;
        int scheduled;
        scheduled = jet_selected ? MERGE_CYCLES : FIRST_INTERVAL;
        if (jet_selected) begin
          interval = int'(cycle - last_select);
        end else if (last_search >= 0) begin
          interval = int'(cycle - last_search);
        end else begin
          $display("FAIL cycle %0d: pair selection with no search of the load before it", cycle);
          failed++;
          interval = 0;
        end
        if (interval != scheduled && jet_stray == 0) begin
          jet_stray = jet_merges + 1;
          jet_stray_cycles = interval;
        end
        if (interval > longest_measured) begin
          longest_measured = interval;
        end
        if (interval > jet_longest) begin
          jet_longest = interval;
        end
        jet_merges++;
        jet_selected = 1'b1;
        last_select = cycle;
      end
      if (dut.tests_start) begin
        measured_longest.push_back(jet_longest);
        measured_merges.push_back(jet_merges);
        measured_stray.push_back(jet_stray);
        measured_stray_cycles.push_back(jet_stray_cycles);
      end
    end
  end

  function automatic int scheduled_interval(input int loaded);
    int longest;
    longest = 0;
    if (loaded >= 3) begin
      longest = FIRST_INTERVAL;
    end
    if (loaded >= 4 && MERGE_CYCLES > longest) begin
      longest = MERGE_CYCLES;
    end
    return longest < INTERVAL_CEILING ? longest : INTERVAL_CEILING;
  endfunction

  task automatic check_result(input logic [63:0] word);
    logic [63:0] expected;
    logic [63:0] later;
    int          number;
    int          jet;
    longint      ended;
    longint      returned_at;
    string       race;
    int          count;
    int          interval;
    int          measured;
    int          merges;
    int          stray;
    int          stray_cycles;
    int          scheduled;

    if (expected_words.size() == 0) begin
      $display("FAIL cycle %0d: result %h without a jet", cycle, word);
      failed++;
      return;
    end
    if (measured_longest.size() == 0) begin
      $display("FAIL cycle %0d: result %h before the tests started", cycle, word);
      failed++;
      return;
    end
    expected = expected_words.pop_front();
    later = later_words.pop_front();
    number = later_numbers.pop_front();
    count = expected_counts.pop_front();
    measured = measured_longest.pop_front();
    merges = measured_merges.pop_front();
    stray = measured_stray.pop_front();
    stray_cycles = measured_stray_cycles.pop_front();
    scheduled = scheduled_interval(count);
    interval = int'(word[59:54]);
    jet = received;
    received++;

    // older or later broadcast
    race = "";
    if (number >= 0) begin
      ended = broadcast_end.exists(number) ? broadcast_end[number] : -1;
      returned_at = done_at.exists(jet) ? done_at[jet] : cycle;
      race = $sformatf(" (broadcast %0d ended in cycle %0d, hand-over %0d, load from cycle %0d, buffer returned %0d)",
                       number, ended, handover_at[jet], earliest_load[jet], returned_at);
      if (ended >= 0 && ended < earliest_load[jet]) begin
        expected = later;
        later_only++;
      end else if (ended < 0 || ended >= returned_at) begin
        older_only++;
      end else begin
        either_config++;
        if ((word & COMPARE_MASK) === (later & COMPARE_MASK)) begin
          expected = later;
        end
      end
    end
    last_progress = cycle;

    if (interval > longest_interval) begin
      longest_interval = interval;
    end
    if (count == SLOTS) begin
      full_jets++;
      if (interval > longest_full_interval) begin
        longest_full_interval = interval;
      end
    end

    if ((word & COMPARE_MASK) !== (expected & COMPARE_MASK)) begin
      $display("FAIL jet %0d (%0d constituents): result %h, expected %h%s", received - 1, count, word, expected, race);
      failed++;
    end else if (interval > INTERVAL_LIMIT) begin
      $display("FAIL jet %0d: merge interval %0d", received - 1, interval);
      failed++;
    end else if (count > 2 && interval == 0) begin
      $display("FAIL jet %0d: no merge interval after %0d constituents", received - 1, count);
      failed++;
    end else if (merges != (count > 2 ? count - 2 : 0)) begin
      $display("FAIL jet %0d (%0d constituents): %0d pair selections", received - 1, count, merges);
      failed++;
    end else if (interval != measured) begin
      $display("FAIL jet %0d (%0d constituents): merge_interval %0d, longest measured interval %0d cycles",
               received - 1, count, interval, measured);
      failed++;
    end else if (measured != scheduled) begin
      $display("FAIL jet %0d (%0d constituents): longest measured interval %0d cycles, the merge schedule gives %0d",
               received - 1, count, measured, scheduled);
      failed++;
    end else if (stray != 0) begin
      $display("FAIL jet %0d (%0d constituents): pair selection %0d after %0d cycles, the merge schedule gives %0d",
               received - 1, count, stray, stray_cycles, stray == 1 ? FIRST_INTERVAL : MERGE_CYCLES);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // latency of jets handed to an idle tile
  longint idle_handover;
  bit     idle_jet;

  always @(posedge clk) begin
    if (idle_jet && res_valid) begin
      if (shortest_full_latency == 0 || cycle - idle_handover < shortest_full_latency) begin
        shortest_full_latency = cycle - idle_handover;
      end
      if (cycle - idle_handover > longest_full_latency) begin
        longest_full_latency = cycle - idle_handover;
      end
      idle_jet = 1'b0;
    end
  end

  // STIMULUS
  logic [67:0] records [RECORDS];
  string       vectors;
  int          position;
  int          next_buffer;

  task automatic quiesce();
    while (expected_words.size() != 0 || outstanding != 0 || broadcast_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic send_jet(input logic [67:0] header);
    int          count;
    logic [34:0] words [16];

    count = int'(header[4:0]);
    if (count > SLOTS) begin
      $fatal(1, "record %0d hands over %0d constituents to a tile of %0d slots", position - 1, count, SLOTS);
    end
    if (header[7]) begin
      quiesce();
      repeat (8) @(negedge clk);
    end
    for (int index = 0; index < count; index++) begin
      if (records[position][67:64] != CONSTITUENT) begin
        $fatal(1, "record %0d is no constituent", position);
      end
      words[index] = records[position][34:0];
      position++;
    end
    if (records[position][67:64] != EXPECTED) begin
      $fatal(1, "record %0d is no expected word", position);
    end
    if (records[position + 1][67:64] == LATER) begin
      if (records[position + 2][67:64] != EXPECTED) begin
        $fatal(1, "record %0d is no expected word", position + 2);
      end
      later_numbers.push_back(int'(records[position + 1][15:0]));
      later_words.push_back(records[position + 2][63:0]);
    end else begin
      later_numbers.push_back(-1);
      later_words.push_back('0);
    end

    while (outstanding >= 4) begin
      @(negedge clk);
    end

    for (int index = 0; index < count; index++) begin
      wr_en <= 1'b1;
      wr_addr <= 6'(16 * next_buffer + index);
      wr_data <= words[index];
      @(negedge clk);
      wr_en <= 1'b0;
      if (!header[8] && $urandom % 8 == 0) begin
        @(negedge clk);
      end
    end

    jet_valid <= 1'b1;
    jet_buffer <= 2'(next_buffer);
    jet_count <= 5'(count);
    jet_flags <= header[6:5];
    expected_words.push_back(records[position][63:0]);
    expected_counts.push_back(count);
    handover_at[handed] = cycle;
    last_earliest = last_earliest + longint'(last_merges * MERGE_CYCLES);
    if (cycle > last_earliest) begin
      last_earliest = cycle;
    end
    earliest_load[handed] = last_earliest;
    last_merges = count > 2 ? count - 2 : 0;
    last_progress = cycle;
    if (header[7] && count == SLOTS) begin
      idle_handover = cycle;
      idle_jet = 1'b1;
    end
    position += later_numbers[$] >= 0 ? 3 : 1;
    outstanding++;
    handed++;
    next_buffer = (next_buffer + 1) % 4;
    @(negedge clk);
    jet_valid <= 1'b0;
  endtask

  task automatic drive_config(input logic [67:0] record, input int number);
    cfg_valid <= 1'b1;
    cfg_addr <= record[22:20];
    cfg_data <= record[19:0];
    cfg_last <= record[23];
    if (record[23]) begin
      broadcast_end[number] = cycle;
    end
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_last <= 1'b0;
  endtask

  task automatic send_config(input logic [67:0] record);
    if (!record[24]) begin
      quiesce();
    end
    if (broadcast_busy) begin
      $fatal(1, "record %0d sends a word during a broadcast", position - 1);
    end
    drive_config(record, broadcasts_issued);
    if (record[23]) begin
      broadcasts_issued++;
    end
  endtask

  // The broadcast runs beside the records that follow it.
  task automatic send_broadcast(input logic [67:0] header);
    logic [67:0] words [8];
    int          number;
    for (int index = 0; index < 8; index++) begin
      if (records[position][67:64] != CONFIG_WORD || records[position][23] != (index == 7)) begin
        $fatal(1, "record %0d is no word %0d of a broadcast", position, index);
      end
      words[index] = records[position];
      position++;
    end
    number = broadcasts_issued;
    broadcasts_issued++;
    broadcast_busy = 1'b1;
    fork
      begin
        repeat (int'(header[15:0])) @(negedge clk);
        foreach (words[index]) begin
          drive_config(words[index], number);
        end
        broadcast_busy = 1'b0;
      end
    join_none
  endtask

  task automatic reset_tile(input int cycles);
    quiesce();
    reset_done = 1'b0;
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    repeat (6) @(negedge clk);
    reset_done = 1'b1;
    next_buffer = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    wr_en = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    jet_valid = 1'b0;
    jet_buffer = '0;
    jet_count = '0;
    jet_flags = '0;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    idle_jet = 1'b0;
    next_buffer = 0;
    position = 0;

    if ($test$plusargs("trace")) begin
      $dumpfile("dtf_tile_tb.vcd");
      $dumpvars(0, dtf_tile_tb);
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int index = 0; index < RECORDS; index++) begin
      records[index] = '0;
    end
    $readmemh(vectors, records);
    if (records[0][67:64] == 4'd0) begin
      $fatal(1, "%s holds no records", vectors);
    end

    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    repeat (6) @(negedge clk);
    reset_done = 1'b1;

    while (records[position][67:64] != END) begin
      logic [67:0] record;
      record = records[position];
      position++;
      case (record[67:64])
        CONFIG_WORD: send_config(record);
        JET: send_jet(record);
        QUIESCE: begin
          quiesce();
          repeat (int'(record[15:0])) @(negedge clk);
        end
        WAIT: repeat (int'(record[15:0])) @(negedge clk);
        RESET: reset_tile(int'(record[15:0]));
        BROADCAST: send_broadcast(record);
        default: $fatal(1, "record %0d has an unknown type", position - 1);
      endcase
      if (position >= RECORDS) begin
        $fatal(1, "%s has no end record", vectors);
      end
    end

    quiesce();
    repeat (20) @(negedge clk);

    if (received != handed || returned != handed) begin
      $display("FAIL %0d jets handed over, %0d returned, %0d results", handed, returned, received);
      failed++;
    end
    if (res_valid) begin
      $display("FAIL a result is left over");
      failed++;
    end

    $display("%s: %0d jets, longest merge interval %0d (full jets %0d over %0d), longest measured %0d",
             vectors, handed, longest_interval, longest_full_interval, full_jets, longest_measured);
    if (shortest_full_latency != 0) begin
      $display("%s: %0d-constituent jet into an idle tile, jet_valid to res_valid %0d to %0d cycles",
               vectors, SLOTS, shortest_full_latency, longest_full_latency);
    end
    if (older_only + either_config + later_only > 0) begin
      $display("%s: broadcast races judged with the older configuration %0d times, the later %0d, either %0d",
               vectors, older_only, later_only, either_config);
      if (older_only == 0 || later_only == 0 || either_config == 0) begin
        $display("FAIL the broadcasts do not reach both sides of a load");
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "tile test failed");
    end
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (reset_done && (expected_words.size() != 0) && (cycle - last_progress > longint'(STALL_LIMIT))) begin
      $fatal(1, "no progress for %0d cycles at cycle %0d", STALL_LIMIT, cycle);
    end
  end

endmodule
