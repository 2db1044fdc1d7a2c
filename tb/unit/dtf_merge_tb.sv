module dtf_merge_tb;

  localparam int RANDOM_MERGES = 6000;
  localparam int DONE_CYCLES = 10;
  localparam int Q_DONE_CYCLES = 21;

  logic              clk;
  logic              rst_n = 1'b0;
  logic              start = 1'b0;
  logic [13:0]       pt_i;
  logic [13:0]       pt_j;
  logic signed [9:0] eta_i;
  logic signed [9:0] eta_j;
  logic signed [9:0] phi_i;
  logic signed [9:0] phi_j;
  logic [23:0]       q_i;
  logic [23:0]       q_j;
  logic [4:0]        prongs_i;
  logic [4:0]        prongs_j;
  logic              done;
  logic [13:0]       pt;
  logic signed [9:0] eta;
  logic signed [9:0] phi;
  logic [4:0]        pt2_exponent;
  logic [9:0]        pt2_mantissa;
  logic [4:0]        prongs;
  logic              q_done;
  logic [23:0]       q;
  int                errors = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dtf_merge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .pt_i        (pt_i),
    .pt_j        (pt_j),
    .eta_i       (eta_i),
    .eta_j       (eta_j),
    .phi_i       (phi_i),
    .phi_j       (phi_j),
    .q_i         (q_i),
    .q_j         (q_j),
    .prongs_i    (prongs_i),
    .prongs_j    (prongs_j),
    .done        (done),
    .pt          (pt),
    .eta         (eta),
    .phi         (phi),
    .pt2_exponent(pt2_exponent),
    .pt2_mantissa(pt2_mantissa),
    .prongs      (prongs),
    .q_done      (q_done),
    .q           (q)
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

  function automatic longint rne(input longint numerator, input longint denominator);
    longint whole;
    longint rest;
    whole = numerator / denominator;
    rest = numerator % denominator;
    if (rest < 0) begin
      whole--;
      rest += denominator;
    end
    if (2 * rest > denominator || (2 * rest == denominator && whole[0])) begin
      whole++;
    end
    return whole;
  endfunction

  function automatic longint minimum(input longint x, input longint y);
    return x < y ? x : y;
  endfunction

  function automatic longint magnitude(input longint x);
    return x < 0 ? -x : x;
  endfunction

  typedef struct {
    longint pt;
    longint eta;
    longint phi;
    longint exponent;
    longint mantissa;
    longint prongs;
    longint q;
  } merged_t;

  function automatic merged_t reference();
    merged_t result;
    longint  total;
    longint  separation;
    longint  term;
    longint  square;
    longint  length;
    total = longint'(pt_i) + longint'(pt_j);
    separation = minimum(magnitude(longint'(eta_i) - longint'(eta_j)), 255) ** 2
               + minimum(magnitude(wrap(longint'(phi_i) - longint'(phi_j))), 255) ** 2;
    if (total == 0) begin
      result.eta = longint'(eta_i);
      result.phi = longint'(phi_i);
      term = 0;
    end else begin
      result.eta = rne(longint'(pt_i) * eta_i + longint'(pt_j) * eta_j, total);
      result.phi = wrap(rne(longint'(pt_i) * phi_i
                            + longint'(pt_j) * (longint'(phi_i) + wrap(longint'(phi_j) - longint'(phi_i))), total));
      term = rne(longint'(pt_i) * longint'(pt_j) * separation, 16 * total);
    end
    result.pt = minimum(total, 16383);
    result.q = minimum(longint'(q_i) + longint'(q_j) + term, 16777215);
    result.prongs = (longint'(prongs_i) + longint'(prongs_j)) % 32;
    square = result.pt * result.pt;
    length = 0;
    while ((64'sd1 <<< length) <= square) begin
      length++;
    end
    result.exponent = length > 10 ? length - 10 : 0;
    result.mantissa = square >>> result.exponent;
    return result;
  endfunction

  // CHECKS
  string operands;

  function automatic void check_position(input merged_t expected, input string when);
    if (longint'(pt) != expected.pt || longint'(eta) != expected.eta || longint'(phi) != expected.phi
        || longint'(pt2_exponent) != expected.exponent || longint'(pt2_mantissa) != expected.mantissa
        || longint'(prongs) != expected.prongs) begin
      errors++;
      if (errors < 20) begin
        $error("%s: pt %0d/%0d eta %0d/%0d phi %0d/%0d pt2 %0d,%0d/%0d,%0d prongs %0d/%0d for %s",
               when, pt, expected.pt, eta, expected.eta, phi, expected.phi, pt2_exponent, pt2_mantissa,
               expected.exponent, expected.mantissa, prongs, expected.prongs, operands);
      end
    end
  endfunction

  function automatic void check_mass(input merged_t expected, input string when);
    if (longint'(q) != expected.q) begin
      errors++;
      if (errors < 20) begin
        $error("%s: q %0d, expected %0d for %s", when, q, expected.q, operands);
      end
    end
  endfunction

  task automatic merge(input logic [13:0] a_pt, input logic [13:0] b_pt,
                       input logic signed [9:0] a_eta, input logic signed [9:0] b_eta,
                       input logic signed [9:0] a_phi, input logic signed [9:0] b_phi,
                       input logic [23:0] a_q, input logic [23:0] b_q,
                       input logic [4:0] a_prongs, input logic [4:0] b_prongs, input int gap);
    merged_t expected;
    int      cycle;
    bit      seen_done;
    @(negedge clk);
    pt_i = a_pt;
    pt_j = b_pt;
    eta_i = a_eta;
    eta_j = b_eta;
    phi_i = a_phi;
    phi_j = b_phi;
    q_i = a_q;
    q_j = b_q;
    prongs_i = a_prongs;
    prongs_j = b_prongs;
    expected = reference();
    operands = $sformatf("pt %0d %0d eta %0d %0d phi %0d %0d q %0d %0d", pt_i, pt_j, eta_i, eta_j, phi_i, phi_j, q_i, q_j);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    // Operands are registered, so the inputs may change at once
    pt_i = 14'($urandom);
    eta_i = 10'($urandom);
    phi_j = 10'($urandom);
    q_j = 24'($urandom);
    seen_done = 1'b0;
    for (cycle = 1; cycle <= Q_DONE_CYCLES; cycle++) begin
      if (done !== (cycle == DONE_CYCLES) || q_done !== (cycle == Q_DONE_CYCLES)) begin
        errors++;
        if (errors < 20) begin
          $error("cycle %0d after start: done %b, q_done %b", cycle, done, q_done);
        end
      end
      if (cycle >= DONE_CYCLES) begin
        check_position(expected, "position");
      end
      if (cycle < Q_DONE_CYCLES) begin
        @(negedge clk);
      end
    end
    check_mass(expected, "mass");
    repeat (gap) begin
      @(negedge clk);
      check_position(expected, "position held");
      check_mass(expected, "mass held");
      if (done || q_done) begin
        errors++;
        $error("done or q_done repeated");
      end
    end
  endtask

  // STIMULUS
  function automatic logic [13:0] random_pt();
    case ($urandom_range(0, 5))
      0: return '0;
      1: return 14'($urandom_range(0, 3));
      2: return 14'd16383 - 14'($urandom_range(0, 3));
      3: return 14'($urandom_range(0, 200));
      default: return 14'($urandom);
    endcase
  endfunction

  function automatic logic [23:0] random_q();
    case ($urandom_range(0, 3))
      0: return '0;
      1: return 24'd16777215 - 24'($urandom_range(0, 1000));
      default: return 24'($urandom) >> $urandom_range(0, 23);
    endcase
  endfunction

  initial begin
    pt_i = '0;
    pt_j = '0;
    eta_i = '0;
    eta_j = '0;
    phi_i = '0;
    phi_j = '0;
    q_i = '0;
    q_j = '0;
    prongs_i = '0;
    prongs_j = '0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (done !== 1'b0 || q_done !== 1'b0) begin
      errors++;
      $error("done %b and q_done %b after reset", done, q_done);
    end

    // Pair across the phi wrap merges at -512, and zero pt keeps slot i
    merge(14'd160, 14'd160, 10'sd0, 10'sd0, 10'sd508, -10'sd508, '0, '0, 5'd1, 5'd1, 0);
    if (phi != -10'sd512) begin
      errors++;
      $error("wrap pair merged at %0d", phi);
    end
    merge('0, '0, 10'sd37, -10'sd200, -10'sd11, 10'sd300, 24'd5, 24'd7, 5'd0, 5'd2, 1);
    merge('1, '1, -10'sd512, 10'sd511, -10'sd512, 10'sd511, '1, '1, 5'd8, 5'd8, 2);
    merge(14'd1, 14'd1, 10'sd1, 10'sd2, 10'sd1, 10'sd2, '0, '0, 5'd1, 5'd0, 0);
    merge(14'd1, 14'd1, 10'sd2, 10'sd3, -10'sd3, -10'sd2, '0, '0, 5'd1, 5'd0, 0);
    merge(14'd16383, 14'd1, 10'sd0, 10'sd255, 10'sd0, 10'sd255, '0, '0, 5'd1, 5'd0, 0);

    for (int run = 0; run < RANDOM_MERGES; run++) begin
      logic signed [9:0] base_eta;
      logic signed [9:0] base_phi;
      base_eta = 10'($urandom);
      base_phi = 10'($urandom);
      if (run % 2 == 0) begin
        merge(random_pt(), random_pt(), base_eta, 10'(base_eta + 10'($urandom_range(0, 40)) - 10'd20),
              base_phi, 10'(base_phi + 10'($urandom_range(0, 40)) - 10'd20),
              random_q(), random_q(), 5'($urandom_range(0, 8)), 5'($urandom_range(0, 8)), $urandom_range(0, 3));
      end else begin
        merge(random_pt(), random_pt(), base_eta, 10'($urandom), base_phi, 10'($urandom),
              random_q(), random_q(), 5'($urandom_range(0, 8)), 5'($urandom_range(0, 8)), $urandom_range(0, 3));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
