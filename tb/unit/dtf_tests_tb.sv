module dtf_tests_tb;

  localparam int RANDOM_JETS = 20000;
  localparam int LATENCY = 8;

  logic              clk;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic [1:0]        subjets;
  logic [13:0]       pt_0;
  logic signed [9:0] eta_0;
  logic signed [9:0] phi_0;
  logic [23:0]       q_0;
  logic [4:0]        prongs_0;
  logic [13:0]       pt_1;
  logic signed [9:0] eta_1;
  logic signed [9:0] phi_1;
  logic [23:0]       q_1;
  logic [4:0]        prongs_1;
  logic [19:0]       subjet_mass_min;
  logic [19:0]       subjet_mass_max;
  logic [19:0]       pair_mass_min;
  logic [19:0]       pair_mass_max;
  logic [16:0]       separation_min;
  logic [16:0]       separation_max;
  logic [7:0]        prong_mask;
  logic [13:0]       subjet_pt_min;
  logic              truncated;
  logic              framing_error;
  logic [5:0]        merge_interval;
  logic              done;
  logic [63:0]       result;
  int                errors = 0;
  int                candidates = 0;
  int                passes = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dtf_tests dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .subjets        (subjets),
    .pt_0           (pt_0),
    .eta_0          (eta_0),
    .phi_0          (phi_0),
    .q_0            (q_0),
    .prongs_0       (prongs_0),
    .pt_1           (pt_1),
    .eta_1          (eta_1),
    .phi_1          (phi_1),
    .q_1            (q_1),
    .prongs_1       (prongs_1),
    .subjet_mass_min(subjet_mass_min),
    .subjet_mass_max(subjet_mass_max),
    .pair_mass_min  (pair_mass_min),
    .pair_mass_max  (pair_mass_max),
    .separation_min (separation_min),
    .separation_max (separation_max),
    .prong_mask     (prong_mask),
    .subjet_pt_min  (subjet_pt_min),
    .truncated      (truncated),
    .framing_error  (framing_error),
    .merge_interval (merge_interval),
    .done           (done),
    .result         (result)
  );

  // REFERENCE
  function automatic longint wrap(input longint value);
    longint reduced;
    reduced = (value + 512) % 1024;
    if (reduced < 0) begin
      reduced += 1024;
    end
    return reduced - 512;
  endfunction

  function automatic longint minimum(input longint x, input longint y);
    return x < y ? x : y;
  endfunction

  function automatic longint magnitude(input longint x);
    return x < 0 ? -x : x;
  endfunction

  function automatic longint separation_of_slots();
    return minimum(magnitude(longint'(eta_0) - longint'(eta_1)), 255) ** 2
         + minimum(magnitude(wrap(longint'(phi_0) - longint'(phi_1))), 255) ** 2;
  endfunction

  function automatic longint subjet_m2(input longint pt, input longint q);
    return minimum((pt * q) >>> 12, 64'hFFFFF);
  endfunction

  function automatic longint pair_m2();
    return minimum(((longint'(pt_0) + longint'(pt_1)) * (longint'(q_0) + longint'(q_1)) * 16
                    + longint'(pt_0) * longint'(pt_1) * separation_of_slots()) >>> 16, 64'hFFFFF);
  endfunction

  function automatic bit subjet_passes(input longint pt, input longint q, input longint prongs);
    longint mass;
    mass = subjet_m2(pt, q);
    return mass >= longint'(subjet_mass_min) && mass <= longint'(subjet_mass_max) && pt >= longint'(subjet_pt_min)
        && prong_mask[int'(minimum(prongs, 7))];
  endfunction

  function automatic logic [63:0] reference();
    longint     pt_a;
    longint     pt_b;
    longint     prongs_a;
    longint     prongs_b;
    longint     pair;
    longint     separation;
    bit         both;
    bit         pair_passes;
    bit         candidate;
    logic [63:0] word;
    pt_a = 0;
    pt_b = 0;
    prongs_a = 0;
    prongs_b = 0;
    pair = 0;
    both = 1'b0;
    pair_passes = 1'b0;
    if (subjets == 2'd1) begin
      pt_a = longint'(pt_0);
      prongs_a = longint'(prongs_0);
    end else if (subjets == 2'd2) begin
      if (pt_1 > pt_0) begin
        pt_a = longint'(pt_1);
        prongs_a = longint'(prongs_1);
        pt_b = longint'(pt_0);
        prongs_b = longint'(prongs_0);
      end else begin
        pt_a = longint'(pt_0);
        prongs_a = longint'(prongs_0);
        pt_b = longint'(pt_1);
        prongs_b = longint'(prongs_1);
      end
      pair = pair_m2();
      separation = separation_of_slots();
      both = subjet_passes(longint'(pt_0), longint'(q_0), longint'(prongs_0))
          && subjet_passes(longint'(pt_1), longint'(q_1), longint'(prongs_1));
      pair_passes = pair >= longint'(pair_mass_min) && pair <= longint'(pair_mass_max)
                 && separation >= longint'(separation_min) && separation <= longint'(separation_max);
    end
    candidate = both && pair_passes && !framing_error;
    word = '0;
    word[13:0] = 14'(pt_a);
    word[27:14] = 14'(pt_b);
    word[47:28] = 20'(pair);
    word[50:48] = 3'(minimum(prongs_a, 7));
    word[53:51] = 3'(minimum(prongs_b, 7));
    word[59:54] = merge_interval;
    word[60] = truncated;
    word[61] = framing_error;
    word[62] = both;
    word[63] = candidate;
    return word;
  endfunction

  // STIMULUS
  function automatic logic [19:0] window_edge(input longint value, input bit lower);
    int draw;
    draw = $urandom_range(0, 9);
    if (draw < 4) begin
      return 20'(value);
    end else if (draw < 7) begin
      return lower ? 20'(value > 0 ? value - 1 : 0) : 20'(minimum(value + 1, 64'hFFFFF));
    end else if (draw < 9) begin
      return lower ? 20'(minimum(value + 1, 64'hFFFFF)) : 20'(value > 0 ? value - 1 : 0);
    end
    return 20'($urandom);
  endfunction

  task automatic randomize_slots();
    subjets = 2'($urandom_range(0, 2));
    pt_0 = $urandom_range(0, 3) == 0 ? 14'($urandom_range(0, 40)) : 14'($urandom);
    pt_1 = $urandom_range(0, 5) == 0 ? pt_0 : 14'($urandom) >> $urandom_range(0, 13);
    eta_0 = 10'($urandom);
    eta_1 = $urandom_range(0, 1) == 0 ? 10'(eta_0 + 10'($urandom_range(0, 120)) - 10'd60) : 10'($urandom);
    phi_0 = 10'($urandom);
    phi_1 = $urandom_range(0, 1) == 0 ? 10'(phi_0 + 10'($urandom_range(0, 120)) - 10'd60) : 10'($urandom);
    q_0 = $urandom_range(0, 7) == 0 ? 24'hFFFFFF : 24'($urandom) >> $urandom_range(0, 23);
    q_1 = $urandom_range(0, 7) == 0 ? 24'hFFFFFF : 24'($urandom) >> $urandom_range(0, 23);
    prongs_0 = $urandom_range(0, 3) == 0 ? 5'($urandom_range(0, 16)) : 5'($urandom_range(1, 3));
    prongs_1 = $urandom_range(0, 3) == 0 ? 5'($urandom_range(0, 16)) : 5'($urandom_range(1, 3));
    truncated = 1'($urandom);
    framing_error = $urandom_range(0, 7) == 0;
    merge_interval = 6'($urandom);
  endtask

  task automatic randomize_configuration();
    longint low_mass;
    longint high_mass;
    low_mass = minimum(subjet_m2(longint'(pt_0), longint'(q_0)), subjet_m2(longint'(pt_1), longint'(q_1)));
    high_mass = subjet_m2(longint'(pt_0), longint'(q_0)) + subjet_m2(longint'(pt_1), longint'(q_1)) - low_mass;
    subjet_mass_min = window_edge(low_mass, 1'b1);
    subjet_mass_max = window_edge(high_mass, 1'b0);
    pair_mass_min = window_edge(pair_m2(), 1'b1);
    pair_mass_max = window_edge(pair_m2(), 1'b0);
    separation_min = 17'(window_edge(separation_of_slots(), 1'b1));
    separation_max = $urandom_range(0, 1) == 0 ? 17'(window_edge(separation_of_slots(), 1'b0)) : 17'h1FFFF;
    case ($urandom_range(0, 3))
      0: prong_mask = 8'h0A;
      1: prong_mask = 8'($urandom);
      default: prong_mask = 8'hFF;
    endcase
    subjet_pt_min = $urandom_range(0, 1) == 0 ? 14'd0 : 14'(minimum(longint'(pt_0), longint'(pt_1)) + longint'($urandom_range(0, 2)) - 1);
  endtask

  task automatic run_jet(input int gap);
    logic [63:0] expected;
    expected = reference();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int cycle = 1; cycle <= LATENCY; cycle++) begin
      if (done !== (cycle == LATENCY)) begin
        errors++;
        if (errors < 20) begin
          $error("cycle %0d after start: done %b", cycle, done);
        end
      end
      if (cycle < LATENCY) begin
        @(negedge clk);
      end
    end
    if (result !== expected) begin
      errors++;
      if (errors < 20) begin
        $error("result %h, expected %h (subjets %0d pt %0d %0d q %0d %0d)", result, expected, subjets, pt_0, pt_1,
               q_0, q_1);
      end
    end
    candidates += int'(expected[63]);
    passes += int'(expected[62]);

    // Inputs may change after done, and the result holds
    randomize_slots();
    repeat (gap) begin
      @(negedge clk);
      if (result !== expected || done) begin
        errors++;
        $error("result did not hold");
      end
    end
  endtask

  initial begin
    randomize_slots();
    randomize_configuration();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (done !== 1'b0) begin
      errors++;
      $error("done %b after reset", done);
    end

    // Largest products saturate both masses
    subjets = 2'd2;
    pt_0 = '1;
    pt_1 = '1;
    q_0 = '1;
    q_1 = '1;
    eta_0 = -10'sd512;
    eta_1 = 10'sd511;
    phi_0 = 10'sd0;
    phi_1 = -10'sd512;
    subjet_mass_min = '0;
    subjet_mass_max = '1;
    pair_mass_min = '0;
    pair_mass_max = '1;
    separation_min = '0;
    separation_max = '1;
    prong_mask = 8'hFF;
    subjet_pt_min = '0;
    framing_error = 1'b0;
    run_jet(0);

    for (int jet = 0; jet < RANDOM_JETS; jet++) begin
      randomize_slots();
      randomize_configuration();
      run_jet($urandom_range(0, 2));
    end

    $display("%0d candidates and %0d subjet passes in %0d jets", candidates, passes, RANDOM_JETS + 1);
    if (candidates == 0 || passes == candidates) begin
      errors++;
      $error("stimulus did not cover both outcomes");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
