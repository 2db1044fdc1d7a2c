// Subjet and pair tests of a clustered jet and its result word.
module dtf_tests (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        subjets,          // 0, 1 or 2 valid slots remain
  input  logic [13:0]       pt_0,             // lower remaining slot
  input  logic signed [9:0] eta_0,
  input  logic signed [9:0] phi_0,
  input  logic [23:0]       q_0,
  input  logic [4:0]        prongs_0,
  input  logic [13:0]       pt_1,             // higher remaining slot
  input  logic signed [9:0] eta_1,
  input  logic signed [9:0] phi_1,
  input  logic [23:0]       q_1,
  input  logic [4:0]        prongs_1,
  input  logic [19:0]       subjet_mass_min,
  input  logic [19:0]       subjet_mass_max,
  input  logic [19:0]       pair_mass_min,
  input  logic [19:0]       pair_mass_max,
  input  logic [16:0]       separation_min,
  input  logic [16:0]       separation_max,
  input  logic [7:0]        prong_mask,
  input  logic [13:0]       subjet_pt_min,
  input  logic              truncated,
  input  logic              framing_error,
  input  logic [5:0]        merge_interval,
  output logic              done,             // 8 cycles after start
  output logic [63:0]       result            // held until the next done
);

  // The inputs stay stable from start to done, so the datapath registers below
  // run without enables and settle one stage after another. Only the result
  // register is loaded, in the last cycle.
  localparam logic [3:0] LAST = 4'd7;

  // CONTROL
  logic [3:0] count;
  logic       busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && count == LAST;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd1;
      end else if (busy) begin
        busy <= count != LAST;
        count <= count + 4'd1;
      end
    end
  end

  // OPERANDS
  logic signed [10:0] eta_step;
  logic signed [9:0]  phi_wrapped;
  logic [10:0]        eta_distance;
  logic [9:0]         phi_distance;
  logic [13:0]        held_pt [2];
  logic [23:0]        held_q [2];
  logic [14:0]        pt_sum;
  logic [24:0]        q_sum;
  logic [7:0]         separation_eta;
  logic [7:0]         separation_phi;

  assign eta_step = 11'(eta_0) - 11'(eta_1);
  assign phi_wrapped = phi_0 - phi_1;
  assign eta_distance = eta_step < 0 ? 11'(-eta_step) : 11'(eta_step);
  assign phi_distance = phi_wrapped < 0 ? 10'(-11'(phi_wrapped)) : 10'(phi_wrapped);

  always_ff @(posedge clk) begin
    held_pt[0] <= pt_0;
    held_pt[1] <= pt_1;
    held_q[0] <= q_0;
    held_q[1] <= q_1;
    pt_sum <= pt_0 + pt_1;
    q_sum <= q_0 + q_1;
    separation_eta <= eta_distance > 11'd255 ? 8'd255 : eta_distance[7:0];
    separation_phi <= phi_distance > 10'd255 ? 8'd255 : phi_distance[7:0];
  end

  // SUBJET MASSES
  logic [37:0] subjet_product [2];
  logic [19:0] subjet_mass [2];

  for (genvar s = 0; s < 2; s++) begin : subjet
    dtf_multiplier #(
      .A_WIDTH(14),
      .B_WIDTH(24),
      .STAGES (1)
    ) mass_multiplier (
      .clk    (clk),
      .a      (held_pt[s]),
      .b      (held_q[s]),
      .product(subjet_product[s])
    );

    always_ff @(posedge clk) begin
      subjet_mass[s] <= subjet_product[s][37:32] != '0 ? 20'hFFFFF : subjet_product[s][31:12];
    end
  end

  // SEPARATION
  logic [15:0] eta_square;
  logic [15:0] phi_square;
  logic [16:0] separation;

  dtf_multiplier #(
    .A_WIDTH(8),
    .B_WIDTH(8),
    .STAGES (1)
  ) eta_squarer (
    .clk    (clk),
    .a      (separation_eta),
    .b      (separation_eta),
    .product(eta_square)
  );

  dtf_multiplier #(
    .A_WIDTH(8),
    .B_WIDTH(8),
    .STAGES (1)
  ) phi_squarer (
    .clk    (clk),
    .a      (separation_phi),
    .b      (separation_phi),
    .product(phi_square)
  );

  always_ff @(posedge clk) begin
    separation <= eta_square + phi_square;
  end

  // PAIR MASS
  // (ptA + ptB)(qA + qB) 16 + ptA ptB dR2 is added in two halves of 23 bits,
  // keeping only the bits of the low half that survive the shift by 16.
  logic [39:0] sum_product;
  logic [27:0] pt_product;
  logic [44:0] angle_product;
  logic [45:0] mass_term;
  logic [45:0] angle_term;
  logic [7:0]  low_sum;
  logic [22:0] high_mass;
  logic [22:0] high_angle;
  logic [22:0] high_sum;
  logic [19:0] pair_mass;

  dtf_multiplier #(
    .A_WIDTH(15),
    .B_WIDTH(25),
    .STAGES (2)
  ) sum_multiplier (
    .clk    (clk),
    .a      (pt_sum),
    .b      (q_sum),
    .product(sum_product)
  );

  dtf_multiplier #(
    .A_WIDTH(14),
    .B_WIDTH(14),
    .STAGES (2)
  ) pt_multiplier (
    .clk    (clk),
    .a      (held_pt[0]),
    .b      (held_pt[1]),
    .product(pt_product)
  );

  dtf_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(28),
    .STAGES (2)
  ) angle_multiplier (
    .clk    (clk),
    .a      (separation),
    .b      (pt_product),
    .product(angle_product)
  );

  assign mass_term = {2'b00, sum_product, 4'd0};
  assign angle_term = {1'b0, angle_product};

  always_ff @(posedge clk) begin
    low_sum <= 8'((24'(mass_term[22:0]) + 24'(angle_term[22:0])) >> 16);
    high_mass <= mass_term[45:23];
    high_angle <= angle_term[45:23];
  end

  assign high_sum = high_mass + high_angle + 23'(low_sum[7]);

  always_ff @(posedge clk) begin
    pair_mass <= high_sum[22:13] != '0 ? 20'hFFFFF : {high_sum[12:0], low_sum[6:0]};
  end

  // SUBJET TESTS
  logic subjet_pass [2];
  logic separation_pass;

  for (genvar s = 0; s < 2; s++) begin : check
    logic [4:0] prongs;

    assign prongs = s == 0 ? prongs_0 : prongs_1;

    always_ff @(posedge clk) begin
      subjet_pass[s] <= subjet_mass[s] >= subjet_mass_min && subjet_mass[s] <= subjet_mass_max
                     && held_pt[s] >= subjet_pt_min && prong_mask[prongs > 5'd7 ? 3'd7 : prongs[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    separation_pass <= separation >= separation_min && separation <= separation_max;
  end

  // RESULT WORD
  logic       two;
  logic       any;
  logic       swap;
  logic       pair_pass;
  logic       subjets_pass;
  logic [2:0] prongs_clipped [2];

  assign two = subjets == 2'd2;
  assign any = subjets != 2'd0;
  assign swap = two && pt_1 > pt_0;
  assign pair_pass = pair_mass >= pair_mass_min && pair_mass <= pair_mass_max && separation_pass;
  assign subjets_pass = two && subjet_pass[0] && subjet_pass[1];
  assign prongs_clipped[0] = prongs_0 > 5'd7 ? 3'd7 : prongs_0[2:0];
  assign prongs_clipped[1] = prongs_1 > 5'd7 ? 3'd7 : prongs_1[2:0];

  always_ff @(posedge clk) begin
    if (busy && count == LAST) begin
      result[13:0] <= !any ? 14'd0 : swap ? pt_1 : pt_0;
      result[27:14] <= !two ? 14'd0 : swap ? pt_0 : pt_1;
      result[47:28] <= two ? pair_mass : 20'd0;
      result[50:48] <= !any ? 3'd0 : swap ? prongs_clipped[1] : prongs_clipped[0];
      result[53:51] <= !two ? 3'd0 : swap ? prongs_clipped[0] : prongs_clipped[1];
      result[59:54] <= merge_interval;
      result[60] <= truncated;
      result[61] <= framing_error;
      result[62] <= subjets_pass;
      result[63] <= subjets_pass && pair_pass && !framing_error;
    end
  end

endmodule
