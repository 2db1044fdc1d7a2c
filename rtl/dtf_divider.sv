// Iterative radix-4 SRT divider with a carry-save remainder and a rounded, saturated quotient.
module dtf_divider #(
  parameter int NUMERATOR_WIDTH = 25,
  parameter int DIVISOR_WIDTH = 15,
  parameter int QUOTIENT_WIDTH = 10,
  parameter int FRACTION_WIDTH = 0,  // numerator bits below its binary point
  parameter bit SECOND_ADDEND = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [NUMERATOR_WIDTH-1:0] numerator_a,  // numerator is a + b
  input  logic [NUMERATOR_WIDTH-1:0] numerator_b,  // ignored without SECOND_ADDEND
  input  logic [DIVISOR_WIDTH-1:0]   divisor,      // nonzero
  output logic                       done,
  output logic [QUOTIENT_WIDTH-1:0]  quotient      // held until the next result
);

  // Enough digits that a quotient of QUOTIENT_WIDTH + 1 bits is resolved
  localparam int DIGITS = (QUOTIENT_WIDTH + 2) / 2;
  localparam int QUOTIENT_BITS = 2 * DIGITS;
  localparam int DIVISOR_BITS = DIVISOR_WIDTH + FRACTION_WIDTH < 8 ? 8 : DIVISOR_WIDTH + FRACTION_WIDTH;
  localparam int SCALE = DIVISOR_BITS - DIVISOR_WIDTH;
  localparam int NUMERATOR_SHIFT = SCALE - FRACTION_WIDTH;
  localparam int REMAINDER_BITS = DIVISOR_BITS + 3;
  localparam int ALIGNED_BITS = NUMERATOR_WIDTH + NUMERATOR_SHIFT + DIVISOR_WIDTH - 1 > QUOTIENT_BITS + DIVISOR_BITS
                              ? NUMERATOR_WIDTH + NUMERATOR_SHIFT + DIVISOR_WIDTH - 1 : QUOTIENT_BITS + DIVISOR_BITS;
  localparam int SHIFT_BITS = $clog2(DIVISOR_WIDTH + 1);
  localparam int COUNT_BITS = $clog2(DIGITS + 1);

  // NORMALIZATION
  // The divisor is shifted to the top of its word and the numerator by the same
  // amount, in the start cycle, so the first digit is taken in the next cycle.
  logic [SHIFT_BITS-1:0]     leading_zeros;
  logic [ALIGNED_BITS-1:0]   aligned_a;
  logic                      large_a;
  logic                      large_b;
  logic [REMAINDER_BITS-1:0] carry_start;

  always_comb begin
    leading_zeros = '0;
    for (int i = 0; i < DIVISOR_WIDTH; i++) begin
      if (divisor[i]) begin
        leading_zeros = SHIFT_BITS'(DIVISOR_WIDTH - 1 - i);
      end
    end
  end

  assign aligned_a = (ALIGNED_BITS'(numerator_a) << NUMERATOR_SHIFT) << leading_zeros;

  // A top part of half the divisor or more already means a quotient of 2^(2*DIGITS-1) or more
  assign large_a = |aligned_a[ALIGNED_BITS-1:QUOTIENT_BITS+DIVISOR_BITS-1];

  // CONTROL
  logic                  running;
  logic                  finishing;
  logic [COUNT_BITS-1:0] count;
  logic                  first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= finishing;
      finishing <= running && count == COUNT_BITS'(DIGITS - 1);
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= count != COUNT_BITS'(DIGITS - 1);
        count <= count + 1'b1;
      end
    end
  end

  assign first = count == '0;

  // SECOND ADDEND
  logic [1:0] fed_b;

  if (SECOND_ADDEND) begin : second
    logic [ALIGNED_BITS-1:0]  aligned_b;
    logic [QUOTIENT_BITS-1:0] feed_b;

    assign aligned_b = (ALIGNED_BITS'(numerator_b) << NUMERATOR_SHIFT) << leading_zeros;
    assign large_b = |aligned_b[ALIGNED_BITS-1:QUOTIENT_BITS+DIVISOR_BITS-1];
    assign carry_start = REMAINDER_BITS'(aligned_b[QUOTIENT_BITS+DIVISOR_BITS-2:QUOTIENT_BITS]);
    assign fed_b = feed_b[QUOTIENT_BITS-1:QUOTIENT_BITS-2];

    always_ff @(posedge clk) begin
      if (start) begin
        feed_b <= aligned_b[QUOTIENT_BITS-1:0];
      end else if (running) begin
        feed_b <= feed_b << 2;
      end
    end
  end else begin : single
    logic unused_addend;

    assign unused_addend = ^numerator_b;
    assign large_b = 1'b0;
    assign carry_start = '0;
    assign fed_b = 2'b00;
  end

  // DIGIT SELECTION
  logic [DIVISOR_WIDTH-1:0]  divisor_normalized;
  logic [DIVISOR_BITS-1:0]   divisor_value;
  logic [REMAINDER_BITS-1:0] remainder_sum;
  logic [REMAINDER_BITS-1:0] remainder_carry;
  logic [QUOTIENT_BITS-1:0]  feed_a;
  logic [REMAINDER_BITS-1:0] shifted_sum;
  logic [REMAINDER_BITS-1:0] shifted_carry;
  logic signed [6:0]         estimate;
  logic signed [6:0]         threshold [4];
  logic signed [6:0]         saturation_threshold;
  logic                      plus_two;
  logic                      plus_one;
  logic                      minus_one;
  logic                      minus_two;

  assign shifted_sum = {remainder_sum[REMAINDER_BITS-3:0], feed_a[QUOTIENT_BITS-1:QUOTIENT_BITS-2]};
  assign shifted_carry = {remainder_carry[REMAINDER_BITS-3:0], fed_b};
  assign divisor_value = DIVISOR_BITS'(divisor_normalized) << SCALE;

  // Four times the remainder, to 1/16, from the top seven bits of each word
  assign estimate = shifted_sum[REMAINDER_BITS-1:REMAINDER_BITS-7] + shifted_carry[REMAINDER_BITS-1:REMAINDER_BITS-7];

  // Thresholds in 1/16 between digits -2|-1, -1|0, 0|1 and 1|2, by the divisor's
  // three bits below its leading one. As in "The Arithmetic Unit", section 5.2,
  // the digit set is redundant, so the estimate may read up to 1/8 low.
  always_comb begin
    case (divisor_value[DIVISOR_BITS-2:DIVISOR_BITS-4])
      3'd0: threshold = '{-7'sd13, -7'sd4, 7'sd4, 7'sd12};
      3'd1: threshold = '{-7'sd15, -7'sd5, 7'sd5, 7'sd14};
      3'd2: threshold = '{-7'sd16, -7'sd5, 7'sd5, 7'sd15};
      3'd3: threshold = '{-7'sd17, -7'sd6, 7'sd6, 7'sd17};
      3'd4: threshold = '{-7'sd19, -7'sd6, 7'sd6, 7'sd19};
      3'd5: threshold = '{-7'sd20, -7'sd7, 7'sd7, 7'sd20};
      3'd6: threshold = '{-7'sd22, -7'sd7, 7'sd7, 7'sd22};
      default: threshold = '{-7'sd23, -7'sd8, 7'sd8, 7'sd23};
    endcase
  end

  assign plus_two = estimate >= threshold[3];
  assign plus_one = estimate >= threshold[2] && !plus_two;
  assign minus_one = estimate < threshold[1] && estimate >= threshold[0];
  assign minus_two = estimate < threshold[0];

  // Four times the first remainder at 2d or more (by the divisor's top four bits) means saturation
  assign saturation_threshold = 7'(divisor_value[DIVISOR_BITS-1:DIVISOR_BITS-4]) * 7'sd2 + 7'sd2;

  // REMAINDER UPDATE
  logic [REMAINDER_BITS-1:0] multiple;
  logic                      subtract;
  logic [REMAINDER_BITS-1:0] next_sum;
  logic [REMAINDER_BITS-1:0] next_carry;

  assign subtract = plus_one | plus_two;
  assign multiple = (({REMAINDER_BITS{plus_one | minus_one}} & REMAINDER_BITS'(divisor_value))
                  | ({REMAINDER_BITS{plus_two | minus_two}} & REMAINDER_BITS'({divisor_value, 1'b0})))
                  ^ {REMAINDER_BITS{subtract}};
  assign next_sum = shifted_sum ^ shifted_carry ^ multiple;
  assign next_carry = {(shifted_sum[REMAINDER_BITS-2:0] & shifted_carry[REMAINDER_BITS-2:0])
                     | (shifted_sum[REMAINDER_BITS-2:0] & multiple[REMAINDER_BITS-2:0])
                     | (shifted_carry[REMAINDER_BITS-2:0] & multiple[REMAINDER_BITS-2:0]), subtract};

  // ON-THE-FLY CONVERSION
  // Q, Q-1 and Q+1 are kept in binary, so rounding needs no carry chain.
  logic [QUOTIENT_BITS-1:0] digits;
  logic [QUOTIENT_BITS-1:0] digits_less;
  logic [QUOTIENT_BITS-1:0] digits_more;
  logic [QUOTIENT_BITS-1:0] next_digits;
  logic [QUOTIENT_BITS-1:0] next_less;
  logic [QUOTIENT_BITS-1:0] next_more;

  always_comb begin
    if (plus_two) begin
      next_digits = {digits[QUOTIENT_BITS-3:0], 2'd2};
      next_less = {digits[QUOTIENT_BITS-3:0], 2'd1};
      next_more = {digits[QUOTIENT_BITS-3:0], 2'd3};
    end else if (plus_one) begin
      next_digits = {digits[QUOTIENT_BITS-3:0], 2'd1};
      next_less = {digits[QUOTIENT_BITS-3:0], 2'd0};
      next_more = {digits[QUOTIENT_BITS-3:0], 2'd2};
    end else if (minus_one) begin
      next_digits = {digits_less[QUOTIENT_BITS-3:0], 2'd3};
      next_less = {digits_less[QUOTIENT_BITS-3:0], 2'd2};
      next_more = {digits[QUOTIENT_BITS-3:0], 2'd0};
    end else if (minus_two) begin
      next_digits = {digits_less[QUOTIENT_BITS-3:0], 2'd2};
      next_less = {digits_less[QUOTIENT_BITS-3:0], 2'd1};
      next_more = {digits_less[QUOTIENT_BITS-3:0], 2'd3};
    end else begin
      next_digits = {digits[QUOTIENT_BITS-3:0], 2'd0};
      next_less = {digits_less[QUOTIENT_BITS-3:0], 2'd3};
      next_more = {digits[QUOTIENT_BITS-3:0], 2'd1};
    end
  end

  // ITERATION REGISTERS
  logic saturate;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_normalized <= divisor << leading_zeros;
      remainder_sum <= REMAINDER_BITS'(aligned_a[QUOTIENT_BITS+DIVISOR_BITS-2:QUOTIENT_BITS]);
      remainder_carry <= carry_start;
      feed_a <= aligned_a[QUOTIENT_BITS-1:0];
      digits <= '0;
      digits_less <= '1;
      digits_more <= QUOTIENT_BITS'(1);
      saturate <= large_a | large_b;
    end else if (running) begin
      remainder_sum <= next_sum;
      remainder_carry <= next_carry;
      feed_a <= feed_a << 2;
      digits <= next_digits;
      digits_less <= next_less;
      digits_more <= next_more;
      saturate <= saturate | (first && estimate >= saturation_threshold);
    end
  end

  // ROUNDING
  // The floor quotient is Q, or Q-1 for a negative remainder. It rounds up when
  // twice the corrected remainder exceeds the divisor, or equals it with the
  // floor odd. Twice the corrected remainder less the divisor is 2R - d or 2R + d.
  logic [REMAINDER_BITS-1:0] remainder;
  logic [REMAINDER_BITS:0]   excess_positive;
  logic [REMAINDER_BITS:0]   excess_negative;
  logic                      negative;
  logic                      round_up;
  logic [QUOTIENT_BITS-1:0]  rounded;

  assign remainder = remainder_sum + remainder_carry;
  assign excess_positive = {remainder_sum, 1'b0} + {remainder_carry, 1'b0} - (REMAINDER_BITS + 1)'(divisor_value);
  assign excess_negative = {remainder_sum, 1'b0} + {remainder_carry, 1'b0} + (REMAINDER_BITS + 1)'(divisor_value);
  assign negative = remainder[REMAINDER_BITS-1];

  always_comb begin
    if (negative) begin
      round_up = !excess_negative[REMAINDER_BITS] && (excess_negative != '0 || digits_less[0]);
      rounded = round_up ? digits : digits_less;
    end else begin
      round_up = !excess_positive[REMAINDER_BITS] && (excess_positive != '0 || digits[0]);
      rounded = round_up ? digits_more : digits;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (saturate || rounded[QUOTIENT_BITS-1:QUOTIENT_WIDTH] != '0) begin
        quotient <= '1;
      end else begin
        quotient <= rounded[QUOTIENT_WIDTH-1:0];
      end
    end
  end

endmodule
