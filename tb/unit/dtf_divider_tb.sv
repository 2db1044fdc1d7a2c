module dtf_divider_tb;

  // NUMERATOR_WIDTH, DIVISOR_WIDTH, QUOTIENT_WIDTH, FRACTION_WIDTH, SECOND_ADDEND
  localparam int SHAPES = 10;
  localparam logic [SHAPES-1:0][4:0][7:0] SHAPE = {
    {8'd12, 8'd9, 8'd3, 8'd0, 8'd1},
    {8'd6, 8'd4, 8'd5, 8'd0, 8'd1},
    {8'd7, 8'd4, 8'd5, 8'd3, 8'd1},
    {8'd12, 8'd4, 8'd5, 8'd2, 8'd0},
    {8'd10, 8'd5, 8'd4, 8'd0, 8'd1},
    {8'd45, 8'd19, 8'd24, 8'd0, 8'd1},
    {8'd45, 8'd15, 8'd24, 8'd4, 8'd0},
    {8'd26, 8'd15, 8'd11, 8'd0, 8'd1},
    {8'd24, 8'd15, 8'd10, 8'd0, 8'd1},
    {8'd20, 8'd8, 8'd9, 8'd0, 8'd1}
  };
  localparam int RANDOM_RUNS = 20000;

  logic clk;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   finished = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  for (genvar s = 0; s < SHAPES; s++) begin : shape
    localparam int NUMERATOR_WIDTH = int'(SHAPE[s][4]);
    localparam int DIVISOR_WIDTH = int'(SHAPE[s][3]);
    localparam int QUOTIENT_WIDTH = int'(SHAPE[s][2]);
    localparam int FRACTION_WIDTH = int'(SHAPE[s][1]);
    localparam bit SECOND_ADDEND = SHAPE[s][0] != 0;
    localparam int LATENCY = (QUOTIENT_WIDTH + 2) / 2 + 2;
    localparam int ADDEND_BITS = SECOND_ADDEND ? NUMERATOR_WIDTH : 0;
    localparam bit EXHAUSTIVE = NUMERATOR_WIDTH + ADDEND_BITS + DIVISOR_WIDTH <= 16;
    localparam longint MAXIMUM = (64'sd1 <<< QUOTIENT_WIDTH) - 1;

    logic                       start = 1'b0;
    logic [NUMERATOR_WIDTH-1:0] numerator_a;
    logic [NUMERATOR_WIDTH-1:0] numerator_b;
    logic [DIVISOR_WIDTH-1:0]   divisor;
    logic                       done;
    logic [QUOTIENT_WIDTH-1:0]  quotient;

    dtf_divider #(
      .NUMERATOR_WIDTH(NUMERATOR_WIDTH),
      .DIVISOR_WIDTH  (DIVISOR_WIDTH),
      .QUOTIENT_WIDTH (QUOTIENT_WIDTH),
      .FRACTION_WIDTH (FRACTION_WIDTH),
      .SECOND_ADDEND  (SECOND_ADDEND)
    ) dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (start),
      .numerator_a(numerator_a),
      .numerator_b(numerator_b),
      .divisor    (divisor),
      .done       (done),
      .quotient   (quotient)
    );

    function automatic longint reference(input longint numerator, input longint denominator);
      longint whole;
      longint rest;
      whole = numerator / denominator;
      rest = numerator % denominator;
      if (2 * rest > denominator || (2 * rest == denominator && whole[0])) begin
        whole++;
      end
      return whole > MAXIMUM ? MAXIMUM : whole;
    endfunction

    function automatic logic [NUMERATOR_WIDTH-1:0] random_numerator();
      return NUMERATOR_WIDTH'({$urandom, $urandom} >> ($urandom_range(0, NUMERATOR_WIDTH - 1)));
    endfunction

    task automatic divide(input logic [NUMERATOR_WIDTH-1:0] a, input logic [NUMERATOR_WIDTH-1:0] b,
                          input logic [DIVISOR_WIDTH-1:0] d);
      longint expected;
      int     cycles;
      if (!SECOND_ADDEND) begin
        b = '0;
      end
      expected = reference(longint'(a) + longint'(b), longint'(d) <<< FRACTION_WIDTH);
      @(negedge clk);
      start = 1'b1;
      numerator_a = a;
      numerator_b = b;
      divisor = d;
      @(negedge clk);
      start = 1'b0;
      numerator_a = random_numerator();
      numerator_b = random_numerator();
      divisor = DIVISOR_WIDTH'($urandom);
      cycles = 1;
      while (!done && cycles < 4 * LATENCY) begin
        @(negedge clk);
        cycles++;
      end
      if (!done || cycles != LATENCY || longint'(quotient) != expected) begin
        errors++;
        if (errors < 20) begin
          $error("shape %0d: (%0d + %0d) / %0d gave %0d after %0d cycles, expected %0d after %0d",
                 s, a, b, d, quotient, cycles, expected, LATENCY);
        end
      end
      @(negedge clk);
      if (done || longint'(quotient) != expected) begin
        errors++;
        $error("shape %0d: done or quotient did not hold", s);
      end
    endtask

    initial begin
      numerator_a = '0;
      numerator_b = '0;
      divisor = '1;
      wait (rst_n);
      @(negedge clk);
      if (done !== 1'b0) begin
        errors++;
        $error("shape %0d: done %b after reset", s, done);
      end
      if (EXHAUSTIVE) begin
        for (int d = 1; d < (1 << DIVISOR_WIDTH); d++) begin
          for (int a = 0; a < (1 << NUMERATOR_WIDTH); a++) begin
            for (int b = 0; b < (1 << ADDEND_BITS); b++) begin
              divide(NUMERATOR_WIDTH'(a), NUMERATOR_WIDTH'(b), DIVISOR_WIDTH'(d));
            end
          end
        end
      end else begin
        // Extremes, then numerators near the saturation limit and near ties
        divide('0, '0, '1);
        divide('1, '1, '1);
        divide('1, '1, DIVISOR_WIDTH'(1));
        divide('1, '0, '1);
        divide('0, '1, DIVISOR_WIDTH'(1) << (DIVISOR_WIDTH - 1));
        for (int run = 0; run < RANDOM_RUNS; run++) begin
          logic [DIVISOR_WIDTH-1:0] d;
          longint                   target;
          longint                   numerator;
          longint                   part;
          d = DIVISOR_WIDTH'({$urandom, $urandom} >> $urandom_range(0, DIVISOR_WIDTH - 1));
          if (d == '0) begin
            d = DIVISOR_WIDTH'(1);
          end
          case (run % 4)
            0: target = ((MAXIMUM + 1) * longint'(d) <<< FRACTION_WIDTH) + longint'($urandom_range(0, 4)) - 2
                      - (longint'(d) <<< FRACTION_WIDTH) / 2;
            1: target = (longint'($urandom_range(0, 1000)) * longint'(d) <<< FRACTION_WIDTH)
                      + (longint'(d) <<< FRACTION_WIDTH) / 2;
            default: target = longint'({$urandom, $urandom} >> $urandom_range(0, 63));
          endcase
          numerator = target < 0 ? 0 : target;
          if (numerator > 2 * ((64'sd1 <<< NUMERATOR_WIDTH) - 1)) begin
            numerator = 2 * ((64'sd1 <<< NUMERATOR_WIDTH) - 1) - longint'($urandom_range(0, 3));
          end
          part = numerator - ((64'sd1 <<< NUMERATOR_WIDTH) - 1);
          if (part < 0) begin
            part = 0;
          end
          part = part + longint'({$urandom, $urandom}) % (numerator - part + 1);
          if (part > (64'sd1 <<< NUMERATOR_WIDTH) - 1) begin
            part = (64'sd1 <<< NUMERATOR_WIDTH) - 1;
          end
          if (!SECOND_ADDEND) begin
            part = numerator > (64'sd1 <<< NUMERATOR_WIDTH) - 1 ? (64'sd1 <<< NUMERATOR_WIDTH) - 1 : numerator;
          end
          divide(NUMERATOR_WIDTH'(part), NUMERATOR_WIDTH'(numerator - part), d);
        end
      end
      finished++;
    end
  end

  initial begin
    wait (finished == SHAPES);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
