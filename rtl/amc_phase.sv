// Phase unit

module amc_phase (
  input  logic        clk,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic [11:0] phase
);

  localparam int ANGLE [14] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
                                163, 81, 41, 20};

  // The first two iterations always turn the same way because 0 < y < x, which leaves
  // Z = ANGLE[0] - ANGLE[1]. The remaining ones add +-ANGLE[i], written here as
  // 2 ANGLE[i] d[i] on top of a fixed offset.
  localparam int ANGLE_TAIL = 40884 + 20753 + 10417 + 5213 + 2607 + 1304 + 652 + 326 + 163 + 81
                              + 41 + 20;
  localparam int Z_OFFSET = 131072 - 77376 - ANGLE_TAIL;

  // Return the theta increment of two direction bits, negated where the octant is mirrored
  function automatic logic [19:0] theta_step(input int first, input logic [2:0] select);
    int value;
    value = 0;
    if (select[1])
      value = value + 2 * ANGLE[first];
    if (select[0])
      value = value + 2 * ANGLE[first + 1];
    if (select[2])
      value = -value;
    return 20'(value);
  endfunction

  function automatic logic [159:0] step_table(input int first);
    logic [159:0] table_bits;
    for (int s = 0; s < 8; s++)
      table_bits[s * 20 +: 20] = theta_step(first, 3'(s));
    return table_bits;
  endfunction

  localparam logic [159:0] STEP_2 = step_table(2);
  localparam logic [159:0] STEP_4 = step_table(4);
  localparam logic [159:0] STEP_6 = step_table(6);
  localparam logic [159:0] STEP_8 = step_table(8);
  localparam logic [159:0] STEP_10 = step_table(10);
  localparam logic [159:0] STEP_12 = step_table(12);

  // Take the magnitudes (rank 1)
  logic [11:0] mag_i1;
  logic [11:0] mag_q1;
  logic        neg_i1;
  logic        neg_q1;
  logic        zero_i1;
  logic        zero_q1;

  always_ff @(posedge clk) begin
    mag_i1 <= in_i[11] ? 12'(-in_i) : in_i;
    mag_q1 <= in_q[11] ? 12'(-in_q) : in_q;
    neg_i1 <= in_i[11];
    neg_q1 <= in_q[11];
    zero_i1 <= in_i == 12'd0;
    zero_q1 <= in_q == 12'd0;
  end

  // Fold into the first octant and apply the two fixed iterations (rank 2)
  logic        swap2;
  logic        equal2;
  logic [13:0] x_sum_i;
  logic [13:0] x_sum_q;
  logic [12:0] y_sum_i;
  logic [12:0] y_sum_q;
  logic        mirror2;
  logic [1:0]  base2;
  logic [2:0]  exact_code2;

  assign swap2 = mag_q1 > mag_i1;
  assign equal2 = mag_q1 == mag_i1;
  assign x_sum_i = 14'(3 * mag_i1) + 14'(mag_q1);
  assign x_sum_q = 14'(3 * mag_q1) + 14'(mag_i1);
  assign y_sum_i = 13'(3 * mag_q1) - 13'(mag_i1);
  assign y_sum_q = 13'(3 * mag_i1) - 13'(mag_q1);

  // Map the quadrant and octant to theta = base * 2^18 +- a
  always_comb begin
    case ({neg_i1, neg_q1})
      2'b00: base2 = swap2 ? 2'd1 : 2'd0;
      2'b10: base2 = swap2 ? 2'd1 : 2'd2;
      2'b11: base2 = swap2 ? 2'd3 : 2'd2;
      default: base2 = swap2 ? 2'd3 : 2'd0;
    endcase
    mirror2 = swap2 ^ (neg_i1 ^ neg_q1);
  end

  // Select the exact code of the axes and diagonals
  always_comb begin
    if (zero_q1)
      exact_code2 = neg_i1 ? 3'd4 : 3'd0;
    else if (zero_i1)
      exact_code2 = neg_q1 ? 3'd6 : 3'd2;
    else
      case ({neg_i1, neg_q1})
        2'b00: exact_code2 = 3'd1;
        2'b10: exact_code2 = 3'd3;
        2'b11: exact_code2 = 3'd5;
        default: exact_code2 = 3'd7;
      endcase
  end

  logic [13:0] x_scaled3;
  logic [12:0] y_scaled3;
  logic [19:0] theta3;
  logic        mirror3;
  logic        exact3;
  logic [2:0]  exact_code3;

  always_ff @(posedge clk) begin
    x_scaled3 <= swap2 ? x_sum_q : x_sum_i;
    y_scaled3 <= swap2 ? y_sum_q : y_sum_i;
    theta3 <= {base2, 18'd0} + (mirror2 ? 20'(-Z_OFFSET) : 20'(Z_OFFSET));
    mirror3 <= mirror2;
    exact3 <= zero_i1 | zero_q1 | equal2;
    exact_code3 <= exact_code2;
  end

  // Rotate by iterations 2 and 3 (rank 3)
  logic signed [21:0] x2;
  logic signed [21:0] y2;
  logic signed [21:0] x3;
  logic signed [21:0] y3;
  logic signed [21:0] x4_full;
  logic signed [21:0] y4_full;
  logic               d2;
  logic               d3;

  always_comb begin
    x2 = 22'({x_scaled3, 7'd0});
    y2 = 22'(signed'({y_scaled3, 7'd0}));
    d2 = !y_scaled3[12];
    x3 = d2 ? x2 + (y2 >>> 2) : x2 - (y2 >>> 2);
    y3 = d2 ? y2 - (x2 >>> 2) : y2 + (x2 >>> 2);
    d3 = !y3[18];
    x4_full = d3 ? x3 + (22'(signed'(y3[18:0])) >>> 3) : x3 - (22'(signed'(y3[18:0])) >>> 3);
    y4_full = d3 ? y3 - (x3 >>> 3) : y3 + (x3 >>> 3);
  end

  logic [20:0] x4;
  logic [17:0] y4;
  logic [1:0]  turn4;
  logic [19:0] theta4;
  logic        mirror4;
  logic        exact4;
  logic [2:0]  exact_code4;

  always_ff @(posedge clk) begin
    x4 <= x4_full[20:0];
    y4 <= y4_full[17:0];
    turn4 <= {d2, d3};
    theta4 <= theta3;
    mirror4 <= mirror3;
    exact4 <= exact3;
    exact_code4 <= exact_code3;
  end

  // Rotate by iterations 4 and 5 (rank 4)
  logic signed [21:0] x4_wide;
  logic signed [21:0] y4_wide;
  logic signed [21:0] x5;
  logic signed [21:0] y5;
  logic signed [21:0] x6_full;
  logic signed [21:0] y6_full;
  logic               d4;
  logic               d5;

  always_comb begin
    x4_wide = 22'(x4);
    y4_wide = 22'(signed'(y4));
    d4 = !y4[17];
    x5 = d4 ? x4_wide + (y4_wide >>> 4) : x4_wide - (y4_wide >>> 4);
    y5 = d4 ? y4_wide - (x4_wide >>> 4) : y4_wide + (x4_wide >>> 4);
    d5 = !y5[17];
    x6_full = d5 ? x5 + (22'(signed'(y5[17:0])) >>> 5) : x5 - (22'(signed'(y5[17:0])) >>> 5);
    y6_full = d5 ? y5 - (x5 >>> 5) : y5 + (x5 >>> 5);
  end

  logic [20:0] x6;
  logic [16:0] y6;
  logic [1:0]  turn6;
  logic [19:0] theta5;
  logic        mirror5;
  logic        exact5;
  logic [2:0]  exact_code5;

  always_ff @(posedge clk) begin
    x6 <= x6_full[20:0];
    y6 <= y6_full[16:0];
    turn6 <= {d4, d5};
    theta5 <= theta4 + STEP_2[{mirror4, turn4} * 20 +: 20];
    mirror5 <= mirror4;
    exact5 <= exact4;
    exact_code5 <= exact_code4;
  end

  // Rotate by iterations 6 and 7 (rank 5)
  logic signed [21:0] x6_wide;
  logic signed [21:0] y6_wide;
  logic signed [21:0] x7;
  logic signed [21:0] y7;
  logic signed [21:0] x8_full;
  logic signed [21:0] y8_full;
  logic               d6;
  logic               d7;

  always_comb begin
    x6_wide = 22'(x6);
    y6_wide = 22'(signed'(y6));
    d6 = !y6[16];
    x7 = d6 ? x6_wide + (y6_wide >>> 6) : x6_wide - (y6_wide >>> 6);
    y7 = d6 ? y6_wide - (x6_wide >>> 6) : y6_wide + (x6_wide >>> 6);
    d7 = !y7[15];
    x8_full = d7 ? x7 + (22'(signed'(y7[15:0])) >>> 7) : x7 - (22'(signed'(y7[15:0])) >>> 7);
    y8_full = d7 ? y7 - (x7 >>> 7) : y7 + (x7 >>> 7);
  end

  logic [20:0] x8;
  logic [14:0] y8;
  logic [1:0]  turn8;
  logic [19:0] theta6;
  logic        mirror6;
  logic        exact6;
  logic [2:0]  exact_code6;

  always_ff @(posedge clk) begin
    x8 <= x8_full[20:0];
    y8 <= y8_full[14:0];
    turn8 <= {d6, d7};
    theta6 <= theta5 + STEP_4[{mirror5, turn6} * 20 +: 20];
    mirror6 <= mirror5;
    exact6 <= exact5;
    exact_code6 <= exact_code5;
  end

  // Rotate by iterations 8 and 9 (rank 6)
  logic signed [21:0] x8_wide;
  logic signed [21:0] y8_wide;
  logic signed [21:0] x9;
  logic signed [21:0] y9;
  logic signed [21:0] x10_full;
  logic signed [21:0] y10_full;
  logic               d8;
  logic               d9;

  always_comb begin
    x8_wide = 22'(x8);
    y8_wide = 22'(signed'(y8));
    d8 = !y8[14];
    x9 = d8 ? x8_wide + (y8_wide >>> 8) : x8_wide - (y8_wide >>> 8);
    y9 = d8 ? y8_wide - (x8_wide >>> 8) : y8_wide + (x8_wide >>> 8);
    d9 = !y9[13];
    x10_full = d9 ? x9 + (22'(signed'(y9[13:0])) >>> 9) : x9 - (22'(signed'(y9[13:0])) >>> 9);
    y10_full = d9 ? y9 - (x9 >>> 9) : y9 + (x9 >>> 9);
  end

  logic [20:0] x10;
  logic [12:0] y10;
  logic [1:0]  turn10;
  logic [19:0] theta7;
  logic        mirror7;
  logic        exact7;
  logic [2:0]  exact_code7;

  always_ff @(posedge clk) begin
    x10 <= x10_full[20:0];
    y10 <= y10_full[12:0];
    turn10 <= {d8, d9};
    theta7 <= theta6 + STEP_6[{mirror6, turn8} * 20 +: 20];
    mirror7 <= mirror6;
    exact7 <= exact6;
    exact_code7 <= exact_code6;
  end

  // Rotate by iterations 10 and 11 (rank 7)
  logic signed [21:0] x10_wide;
  logic signed [21:0] y10_wide;
  logic signed [21:0] x11;
  logic signed [21:0] y11;
  logic signed [21:0] x12_full;
  logic signed [21:0] y12_full;
  logic               d10;
  logic               d11;

  always_comb begin
    x10_wide = 22'(x10);
    y10_wide = 22'(signed'(y10));
    d10 = !y10[12];
    x11 = d10 ? x10_wide + (y10_wide >>> 10) : x10_wide - (y10_wide >>> 10);
    y11 = d10 ? y10_wide - (x10_wide >>> 10) : y10_wide + (x10_wide >>> 10);
    d11 = !y11[11];
    x12_full = d11 ? x11 + (22'(signed'(y11[11:0])) >>> 11) : x11 - (22'(signed'(y11[11:0])) >>> 11);
    y12_full = d11 ? y11 - (x11 >>> 11) : y11 + (x11 >>> 11);
  end

  logic [20:0] x12;
  logic [10:0] y12;
  logic [1:0]  turn12;
  logic [19:0] theta8;
  logic        mirror8;
  logic        exact8;
  logic [2:0]  exact_code8;

  always_ff @(posedge clk) begin
    x12 <= x12_full[20:0];
    y12 <= y12_full[10:0];
    turn12 <= {d10, d11};
    theta8 <= theta7 + STEP_8[{mirror7, turn10} * 20 +: 20];
    mirror8 <= mirror7;
    exact8 <= exact7;
    exact_code8 <= exact_code7;
  end

  // Rotate by iteration 12 and decide iteration 13 (rank 8)
  logic signed [21:0] y12_wide;
  logic signed [21:0] y13;
  logic               d12;
  logic               d13;

  always_comb begin
    y12_wide = 22'(signed'(y12));
    d12 = !y12[10];
    y13 = d12 ? y12_wide - 22'(x12 >> 12) : y12_wide + 22'(x12 >> 12);
    d13 = !y13[9];
  end

  logic [1:0]  turn14;
  logic [19:0] theta9;
  logic        mirror9;
  logic        exact9;
  logic [2:0]  exact_code9;

  always_ff @(posedge clk) begin
    turn14 <= {d12, d13};
    theta9 <= theta8 + STEP_10[{mirror8, turn12} * 20 +: 20];
    mirror9 <= mirror8;
    exact9 <= exact8;
    exact_code9 <= exact_code8;
  end

  // Add the last angle step and insert the exact codes (rank 9)
  logic [19:0] theta_final;

  // Z stays within 93 to 131023 for every input that reaches the CORDIC, so the clamp to
  // 1 .. 2^17 - 1 never acts and is left out. The exhaustive phase test covers this.
  assign theta_final = theta9 + STEP_12[{mirror9, turn14} * 20 +: 20];

  always_ff @(posedge clk) begin
    phase <= exact9 ? {exact_code9, 9'd0} : theta_final[19:8];
  end

endmodule
