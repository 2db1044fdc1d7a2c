module dtf_multiplier_tb;

  // A_WIDTH, B_WIDTH, A_SIGNED, B_SIGNED, STAGES
  localparam int SHAPES = 16;
  localparam logic [SHAPES-1:0][4:0][7:0] SHAPE = {
    {8'd2, 8'd2, 8'd1, 8'd1, 8'd1},
    {8'd1, 8'd3, 8'd0, 8'd0, 8'd0},
    {8'd7, 8'd4, 8'd1, 8'd0, 8'd0},
    {8'd5, 8'd6, 8'd1, 8'd1, 8'd1},
    {8'd6, 8'd5, 8'd1, 8'd1, 8'd0},
    {8'd6, 8'd5, 8'd0, 8'd1, 8'd2},
    {8'd6, 8'd5, 8'd1, 8'd0, 8'd1},
    {8'd6, 8'd5, 8'd0, 8'd0, 8'd0},
    {8'd11, 8'd10, 8'd1, 8'd1, 8'd2},
    {8'd15, 8'd25, 8'd0, 8'd0, 8'd1},
    {8'd14, 8'd24, 8'd0, 8'd0, 8'd2},
    {8'd17, 8'd28, 8'd0, 8'd0, 8'd1},
    {8'd14, 8'd14, 8'd0, 8'd0, 8'd1},
    {8'd10, 8'd17, 8'd0, 8'd0, 8'd2},
    {8'd10, 8'd17, 8'd0, 8'd0, 8'd0},
    {8'd10, 8'd17, 8'd0, 8'd0, 8'd1}
  };
  localparam int RANDOM_CYCLES = 20000;

  logic clk;
  int   errors = 0;
  int   finished = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  for (genvar s = 0; s < SHAPES; s++) begin : shape
    localparam int A_WIDTH = int'(SHAPE[s][4]);
    localparam int B_WIDTH = int'(SHAPE[s][3]);
    localparam bit A_SIGNED = SHAPE[s][2] != 0;
    localparam bit B_SIGNED = SHAPE[s][1] != 0;
    localparam int STAGES = int'(SHAPE[s][0]);
    localparam int P = A_WIDTH + B_WIDTH;
    localparam bit EXHAUSTIVE = P <= 12;

    logic [A_WIDTH-1:0] a;
    logic [B_WIDTH-1:0] b;
    logic [P-1:0]       product;
    logic [P-1:0]       expected [$];

    dtf_multiplier #(
      .A_WIDTH (A_WIDTH),
      .B_WIDTH (B_WIDTH),
      .A_SIGNED(A_SIGNED),
      .B_SIGNED(B_SIGNED),
      .STAGES  (STAGES)
    ) dut (
      .clk    (clk),
      .a      (a),
      .b      (b),
      .product(product)
    );

    function automatic longint value(input longint raw, input int width, input bit signed_operand);
      if (signed_operand && raw[width-1]) begin
        return raw - (64'sd1 <<< width);
      end
      return raw;
    endfunction

    function automatic logic [P-1:0] reference(input logic [A_WIDTH-1:0] x, input logic [B_WIDTH-1:0] y);
      longint full;
      full = value(longint'(x), A_WIDTH, A_SIGNED) * value(longint'(y), B_WIDTH, B_SIGNED);
      return full[P-1:0];
    endfunction

    task automatic apply(input logic [A_WIDTH-1:0] x, input logic [B_WIDTH-1:0] y);
      @(negedge clk);
      a = x;
      b = y;
      expected.push_front(reference(x, y));
      #1;
      if (expected.size() > STAGES) begin
        if (product !== expected[STAGES]) begin
          errors++;
          if (errors < 20) begin
            $error("shape %0d: product %h, expected %h", s, product, expected[STAGES]);
          end
        end
        void'(expected.pop_back());
      end
    endtask

    initial begin
      if (EXHAUSTIVE) begin
        for (int x = 0; x < (1 << A_WIDTH); x++) begin
          for (int y = 0; y < (1 << B_WIDTH); y++) begin
            apply(A_WIDTH'(x), B_WIDTH'(y));
          end
        end
      end else begin
        // Corner operands first, then random ones
        apply('0, '0);
        apply('1, '1);
        apply('1, '0);
        apply({1'b1, {(A_WIDTH - 1){1'b0}}}, {1'b1, {(B_WIDTH - 1){1'b0}}});
        apply({1'b0, {(A_WIDTH - 1){1'b1}}}, {1'b1, {(B_WIDTH - 1){1'b0}}});
        apply({1'b1, {(A_WIDTH - 1){1'b0}}}, {1'b0, {(B_WIDTH - 1){1'b1}}});
        apply(A_WIDTH'({A_WIDTH{2'b10}}), '1);
        apply(A_WIDTH'({A_WIDTH{2'b01}}), '1);
        for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
          apply(A_WIDTH'({$urandom, $urandom}), B_WIDTH'({$urandom, $urandom}));
        end
      end
      repeat (STAGES + 1) begin
        apply('0, '0);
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
