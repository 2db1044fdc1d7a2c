// verilator lint_off INITIALDLY
module dtf_tile_tb;

  localparam int RECORDS = 1 << 17;
  localparam int STALL_LIMIT = 20000;
  localparam int INTERVAL_LIMIT = 32;

  localparam logic [3:0] CONFIG_WORD = 4'd1;
  localparam logic [3:0] JET = 4'd2;
  localparam logic [3:0] CONSTITUENT = 4'd3;
  localparam logic [3:0] EXPECTED = 4'd4;
  localparam logic [3:0] QUIESCE = 4'd5;
  localparam logic [3:0] WAIT = 4'd6;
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

  dtf_tile dut (.*);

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
  int          longest_full_interval;
  longint      shortest_full_latency;
  longint      longest_full_latency;
  int          full_jets;
  bit          reset_done;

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
    longest_full_interval = 0;
    shortest_full_latency = 0;
    longest_full_latency = 0;
    full_jets = 0;
    reset_done = 1'b0;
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

  task automatic check_result(input logic [63:0] word);
    logic [63:0] expected;
    int          count;
    int          interval;

    if (expected_words.size() == 0) begin
      $display("FAIL cycle %0d: result %h without a jet", cycle, word);
      failed++;
      return;
    end
    expected = expected_words.pop_front();
    count = expected_counts.pop_front();
    interval = int'(word[59:54]);
    received++;
    last_progress = cycle;

    if (interval > longest_interval) begin
      longest_interval = interval;
    end
    if (count == 16) begin
      full_jets++;
      if (interval > longest_full_interval) begin
        longest_full_interval = interval;
      end
    end

    if ((word & COMPARE_MASK) !== (expected & COMPARE_MASK)) begin
      $display("FAIL jet %0d (%0d constituents): result %h, expected %h", received - 1, count, word, expected);
      failed++;
    end else if (interval > INTERVAL_LIMIT) begin
      $display("FAIL jet %0d: merge interval %0d", received - 1, interval);
      failed++;
    end else if (count > 2 && interval == 0) begin
      $display("FAIL jet %0d: no merge interval after %0d constituents", received - 1, count);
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
    while (expected_words.size() != 0 || outstanding != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic send_jet(input logic [67:0] header);
    int          count;
    logic [34:0] words [16];

    count = int'(header[4:0]);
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

    while (outstanding >= 4) begin
      @(negedge clk);
    end

    for (int index = 0; index < count; index++) begin
      wr_en <= 1'b1;
      wr_addr <= 6'(16 * next_buffer + index);
      wr_data <= words[index];
      @(negedge clk);
      wr_en <= 1'b0;
      if ($urandom % 8 == 0) begin
        @(negedge clk);
      end
    end

    jet_valid <= 1'b1;
    jet_buffer <= 2'(next_buffer);
    jet_count <= 5'(count);
    jet_flags <= header[6:5];
    expected_words.push_back(records[position][63:0]);
    expected_counts.push_back(count);
    last_progress = cycle;
    if (header[7] && count == 16) begin
      idle_handover = cycle;
      idle_jet = 1'b1;
    end
    position++;
    outstanding++;
    handed++;
    next_buffer = (next_buffer + 1) % 4;
    @(negedge clk);
    jet_valid <= 1'b0;
  endtask

  task automatic send_config(input logic [67:0] record);
    if (!record[24]) begin
      quiesce();
    end
    cfg_valid <= 1'b1;
    cfg_addr <= record[22:20];
    cfg_data <= record[19:0];
    cfg_last <= record[23];
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_last <= 1'b0;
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

    $display("%s: %0d jets, longest merge interval %0d (full jets %0d over %0d)",
             vectors, handed, longest_interval, longest_full_interval, full_jets);
    if (shortest_full_latency != 0) begin
      $display("%s: 16-constituent jet into an idle tile, jet_valid to res_valid %0d to %0d cycles",
               vectors, shortest_full_latency, longest_full_latency);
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
