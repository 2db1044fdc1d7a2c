// Merge unit forming the combined constituent of two slots.
module dtf_merge (
  input  logic              clk,
  input  logic              rst_n,         // synchronous, active low
  input  logic              scan_en,
  input  logic              start,         // one cycle, operands valid in this cycle
  input  logic [13:0]       pt_i,
  input  logic [13:0]       pt_j,
  input  logic signed [9:0] eta_i,
  input  logic signed [9:0] eta_j,
  input  logic signed [9:0] phi_i,
  input  logic signed [9:0] phi_j,
  input  logic [23:0]       q_i,
  input  logic [23:0]       q_j,
  input  logic [4:0]        prongs_i,
  input  logic [4:0]        prongs_j,
  output logic              done,          // one cycle, 10 cycles after start
  output logic [13:0]       pt,
  output logic signed [9:0] eta,
  output logic signed [9:0] phi,
  output logic [4:0]        pt2_exponent,
  output logic [9:0]        pt2_mantissa,
  output logic [4:0]        prongs,
  output logic              q_done,        // one cycle, 21 cycles after start
  output logic [23:0]       q
);

  // Cycles counted from start: the divider starts and the last edge of each gated clock
  localparam logic [4:0] POSITION_START = 5'd2;
  localparam logic [4:0] POSITION_LAST = 5'd10;
  localparam logic [4:0] MASS_START = 5'd5;
  localparam logic [4:0] MASS_LAST = 5'd21;

  // OPERANDS
  // These registers stay on the free-running clock with start as their load
  // enable, because start is not known a cycle ahead to open a gate.
  logic [13:0]       held_pt_i;
  logic [13:0]       held_pt_j;
  logic signed [9:0] held_eta_i;
  logic signed [9:0] held_eta_j;
  logic signed [9:0] held_phi_i;
  logic signed [9:0] held_phi_j;
  logic [23:0]       held_q_i;
  logic [23:0]       held_q_j;
  logic [4:0]        held_prongs_i;
  logic [4:0]        held_prongs_j;

  always_ff @(posedge clk) begin
    if (start) begin
      held_pt_i <= pt_i;
      held_pt_j <= pt_j;
      held_eta_i <= eta_i;
      held_eta_j <= eta_j;
      held_phi_i <= phi_i;
      held_phi_j <= phi_j;
      held_q_i <= q_i;
      held_q_j <= q_j;
      held_prongs_i <= prongs_i;
      held_prongs_j <= prongs_j;
    end
  end

  // CONTROL
  logic [4:0] count;
  logic       busy;
  logic       position_enable;
  logic       mass_enable;
  logic       position_start;
  logic       mass_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      position_enable <= 1'b1;
      mass_enable <= 1'b1;
    end else begin
      if (start) begin
        busy <= 1'b1;
        count <= 5'd1;
      end else if (busy) begin
        busy <= count != MASS_LAST - 5'd1;
        count <= count + 5'd1;
      end
      position_enable <= start || (busy && count < POSITION_LAST);
      mass_enable <= start || (busy && count < MASS_LAST);
    end
  end

  assign position_start = busy && count == POSITION_START;
  assign mass_start = busy && count == MASS_START;

  // CLOCK GATES
  // Centroids, pt and prongs run to the done cycle, the mass term to the q_done
  // cycle, so that the dividers' done flags clear before the clocks stop.
  logic position_clk;
  logic mass_clk;

  dtf_clock_gate position_gate (
    .clk        (clk),
    .enable     (position_enable),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  dtf_clock_gate mass_gate (
    .clk        (clk),
    .enable     (mass_enable),
    .test_enable(scan_en),
    .gated_clk  (mass_clk)
  );

  // PT AND PRONGS
  logic [14:0] sum;
  logic [14:0] total;
  logic        empty;

  assign sum = held_pt_i + held_pt_j;

  always_ff @(posedge position_clk) begin
    total <= sum;
    pt <= sum[14] ? 14'h3FFF : sum[13:0];
    prongs <= held_prongs_i + held_prongs_j;
  end

  assign empty = total == '0;

  // PT SQUARED FLOAT
  logic [27:0] pt_squared;
  logic [4:0]  squared_length;

  dtf_multiplier #(
    .A_WIDTH(14),
    .B_WIDTH(14),
    .STAGES (2)
  ) square (
    .clk    (position_clk),
    .a      (pt),
    .b      (pt),
    .product(pt_squared)
  );

  always_comb begin
    squared_length = '0;
    for (int i = 0; i < 28; i++) begin
      if (pt_squared[i]) begin
        squared_length = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge position_clk) begin
    if (squared_length > 5'd10) begin
      pt2_exponent <= squared_length - 5'd10;
      pt2_mantissa <= 10'(pt_squared >> (squared_length - 5'd10));
    end else begin
      pt2_exponent <= '0;
      pt2_mantissa <= pt_squared[9:0];
    end
  end

  // CENTROID WEIGHTS
  // Both coordinates are offset to unsigned values, eta by 512 and phi by 1024.
  // For phi_j the offset value is phi_j' + 1024, whose low ten bits are phi_j and
  // whose top bit is set when phi_j' is not negative.
  logic signed [10:0] phi_step;
  logic               phi_j_upper;
  logic [23:0]        eta_weight_i;
  logic [23:0]        eta_weight_j;
  logic [24:0]        phi_weight_i;
  logic [24:0]        phi_weight_j;

  assign phi_step = 11'(held_phi_j) - 11'(held_phi_i);

  always_comb begin
    if (phi_step > 11'sd511) begin
      phi_j_upper = 1'b0;
    end else if (phi_step < -11'sd512) begin
      phi_j_upper = 1'b1;
    end else begin
      phi_j_upper = !held_phi_j[9];
    end
  end

  dtf_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(14),
    .STAGES (1)
  ) eta_product_i (
    .clk    (position_clk),
    .a      ({!held_eta_i[9], held_eta_i[8:0]}),
    .b      (held_pt_i),
    .product(eta_weight_i)
  );

  dtf_multiplier #(
    .A_WIDTH(10),
    .B_WIDTH(14),
    .STAGES (1)
  ) eta_product_j (
    .clk    (position_clk),
    .a      ({!held_eta_j[9], held_eta_j[8:0]}),
    .b      (held_pt_j),
    .product(eta_weight_j)
  );

  dtf_multiplier #(
    .A_WIDTH(11),
    .B_WIDTH(14),
    .STAGES (1)
  ) phi_product_i (
    .clk    (position_clk),
    .a      ({!held_phi_i[9], held_phi_i}),
    .b      (held_pt_i),
    .product(phi_weight_i)
  );

  dtf_multiplier #(
    .A_WIDTH(11),
    .B_WIDTH(14),
    .STAGES (1)
  ) phi_product_j (
    .clk    (position_clk),
    .a      ({phi_j_upper, held_phi_j}),
    .b      (held_pt_j),
    .product(phi_weight_j)
  );

  // CENTROIDS
  logic       eta_done;
  logic       phi_done;
  logic [9:0] eta_quotient;
  logic [10:0] phi_quotient;

  dtf_divider #(
    .NUMERATOR_WIDTH(24),
    .DIVISOR_WIDTH  (15),
    .QUOTIENT_WIDTH (10)
  ) eta_divider (
    .clk        (position_clk),
    .rst_n      (rst_n),
    .start      (position_start),
    .numerator_a(eta_weight_i),
    .numerator_b(eta_weight_j),
    .divisor    (total),
    .done       (eta_done),
    .quotient   (eta_quotient)
  );

  dtf_divider #(
    .NUMERATOR_WIDTH(25),
    .DIVISOR_WIDTH  (15),
    .QUOTIENT_WIDTH (11)
  ) phi_divider (
    .clk        (position_clk),
    .rst_n      (rst_n),
    .start      (position_start),
    .numerator_a(phi_weight_i),
    .numerator_b(phi_weight_j),
    .divisor    (total),
    .done       (phi_done),
    .quotient   (phi_quotient)
  );

  assign done = eta_done && phi_done;
  assign eta = empty ? held_eta_i : 10'(eta_quotient - 10'd512);
  assign phi = empty ? held_phi_i : 10'(phi_quotient - 11'd1024);

  // SEPARATION
  logic signed [10:0] eta_step;
  logic signed [9:0]  phi_wrapped;
  logic [10:0]        eta_distance;
  logic [9:0]         phi_distance;
  logic [7:0]         separation_eta;
  logic [7:0]         separation_phi;
  logic [24:0]        q_sum;

  assign eta_step = 11'(held_eta_i) - 11'(held_eta_j);
  assign phi_wrapped = held_phi_i - held_phi_j;
  assign eta_distance = eta_step < 0 ? 11'(-eta_step) : 11'(eta_step);
  assign phi_distance = phi_wrapped < 0 ? 10'(-11'(phi_wrapped)) : 10'(phi_wrapped);

  always_ff @(posedge mass_clk) begin
    separation_eta <= eta_distance > 11'd255 ? 8'd255 : eta_distance[7:0];
    separation_phi <= phi_distance > 10'd255 ? 8'd255 : phi_distance[7:0];
    q_sum <= held_q_i + held_q_j;
  end

  // MASS TERM
  logic [27:0] pt_product;
  logic [15:0] eta_square;
  logic [15:0] phi_square;
  logic [16:0] separation;
  logic [44:0] mass_numerator;

  dtf_multiplier #(
    .A_WIDTH(14),
    .B_WIDTH(14),
    .STAGES (2)
  ) pt_multiplier (
    .clk    (mass_clk),
    .a      (held_pt_i),
    .b      (held_pt_j),
    .product(pt_product)
  );

  dtf_multiplier #(
    .A_WIDTH(8),
    .B_WIDTH(8),
    .STAGES (1)
  ) eta_squarer (
    .clk    (mass_clk),
    .a      (separation_eta),
    .b      (separation_eta),
    .product(eta_square)
  );

  dtf_multiplier #(
    .A_WIDTH(8),
    .B_WIDTH(8),
    .STAGES (1)
  ) phi_squarer (
    .clk    (mass_clk),
    .a      (separation_phi),
    .b      (separation_phi),
    .product(phi_square)
  );

  always_ff @(posedge mass_clk) begin
    separation <= eta_square + phi_square;
  end

  dtf_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(28),
    .STAGES (1)
  ) mass_multiplier (
    .clk    (mass_clk),
    .a      (separation),
    .b      (pt_product),
    .product(mass_numerator)
  );

  // The product has four fraction bits here, which divide the q term by 16
  logic        mass_done;
  logic [23:0] mass_quotient;
  logic [25:0] q_full;

  dtf_divider #(
    .NUMERATOR_WIDTH(45),
    .DIVISOR_WIDTH  (15),
    .QUOTIENT_WIDTH (24),
    .FRACTION_WIDTH (4),
    .SECOND_ADDEND  (1'b0)
  ) mass_divider (
    .clk        (mass_clk),
    .rst_n      (rst_n),
    .start      (mass_start),
    .numerator_a(mass_numerator),
    .numerator_b('0),
    .divisor    (total),
    .done       (mass_done),
    .quotient   (mass_quotient)
  );

  assign q_full = q_sum + 26'(empty ? 24'd0 : mass_quotient);

  always_ff @(posedge mass_clk) begin
    if (mass_done) begin
      q <= q_full > 26'd16777215 ? 24'd16777215 : q_full[23:0];
    end
  end

  always_ff @(posedge mass_clk) begin
    if (!rst_n) begin
      q_done <= 1'b0;
    end else begin
      q_done <= mass_done;
    end
  end

endmodule
