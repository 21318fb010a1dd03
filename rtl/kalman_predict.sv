// Covariance prediction and innovation variance, c1 to S in c6.
// a = |ref|^2 and the low-reference flag are ready in c3, where P' = F P F^T + Q
// is formed and bounded. The word's coefficient is already the prediction
// h' = h + d. A bin with a weak reference keeps its stored p12 and p22, and
// carries min(p11 + q11, cap) in place of p11', so the update stages can write
// these through unchanged. S = a p11' / 4 + R is floored in c5.
module kalman_predict (
  input  logic [6:2]         stage_clock,
  input  logic signed [11:0] ref_i_c1,
  input  logic signed [11:0] ref_q_c1,
  input  logic [15:0]        ref_thresh_c2,
  input  echo_pkg::state_word_t word_c3,
  input  logic [15:0]        q11_c3,
  input  logic [14:0]        p_cap_c3,
  input  logic [15:0]        q22_c3,
  input  logic [15:0]        r_noise_c4,
  input  logic [15:0]        r_min_c5,
  output logic [15:0]        a_c5,
  output logic               low_c5,
  output logic [14:0]        p11p_c5,
  output logic signed [15:0] p12p_c5,
  output logic [14:0]        p22p_c5,
  output logic signed [15:0] h_i_c5,
  output logic signed [15:0] h_q_c5,
  output logic signed [15:0] d_i_c5,
  output logic signed [15:0] d_q_c5,
  output logic [15:0]        pinn_c5,
  output logic [29:0]        s_c6
);

  // c1: reference power, carry-save
  logic [23:0] power_sum_c2;
  logic [23:0] power_carry_c2;

  channel_product #(
    .A_WIDTH     (12),
    .B_WIDTH     (12),
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .TERMS       (2),
    .WIDTH       (24),
    .ADDEND_FREE ('0),
    .RESULT_LSB  (8)
  ) u_reference_power (
    .clock  (stage_clock[2]),
    .a      ({ref_q_c1, ref_i_c1}),
    .b      ({ref_q_c1, ref_i_c1}),
    .addend ('0),
    .sum    (power_sum_c2),
    .carry  (power_carry_c2)
  );

  // c2: a and the low-reference flag
  // The sum of squares never exceeds 2^23, so a needs no limit.
  logic [23:0] square_sum;
  logic [15:0] a;

  assign square_sum = power_sum_c2 + power_carry_c2;
  assign a = 16'(square_sum >> 8);

  logic [15:0] a_c3;
  logic        low_c3;

  always_ff @(posedge stage_clock[3]) begin
    a_c3 <= a;
    low_c3 <= a < ref_thresh_c2;
  end

  // c3: covariance prediction
  logic signed [19:0] p11_sum;
  logic [14:0]        p11p;
  logic [16:0]        p11_low_sum;
  logic [14:0]        p11_low;
  logic [16:0]        p22_sum;
  logic [14:0]        p22p;

  assign p11_sum = 20'(word_c3.p11) + (20'(word_c3.p12) <<< 1) + 20'(word_c3.p22) + 20'(q11_c3);

  always_comb begin
    if (p11_sum < 20'sd0) begin
      p11p = 15'd0;
    end else if (p11_sum > $signed(20'(p_cap_c3))) begin
      p11p = p_cap_c3;
    end else begin
      p11p = p11_sum[14:0];
    end
  end

  assign p11_low_sum = 17'(word_c3.p11) + 17'(q11_c3);
  assign p11_low = (p11_low_sum > 17'(p_cap_c3)) ? p_cap_c3 : p11_low_sum[14:0];

  assign p22_sum = 17'(word_c3.p22) + 17'(q22_c3);
  assign p22p = (p22_sum > 17'(p_cap_c3)) ? p_cap_c3 : p22_sum[14:0];

  logic [15:0]        a_c4;
  logic               low_c4;
  logic [14:0]        p11p_c4;
  logic [14:0]        p22p_c4;
  logic signed [16:0] p12_sum_c4;
  logic signed [15:0] p12_c4;
  logic signed [15:0] h_i_c4;
  logic signed [15:0] h_q_c4;
  logic signed [15:0] d_i_c4;
  logic signed [15:0] d_q_c4;
  logic [15:0]        pinn_c4;

  always_ff @(posedge stage_clock[4]) begin
    a_c4 <= a_c3;
    low_c4 <= low_c3;
    p11p_c4 <= low_c3 ? p11_low : p11p;
    p22p_c4 <= low_c3 ? word_c3.p22[14:0] : p22p;
    p12_sum_c4 <= 17'(word_c3.p12) + 17'(word_c3.p22);
    p12_c4 <= word_c3.p12;
    h_i_c4 <= word_c3.hp_i;
    h_q_c4 <= word_c3.hp_q;
    d_i_c4 <= word_c3.d_i;
    d_q_c4 <= word_c3.d_q;
    pinn_c4 <= word_c3.pinn;
  end

  // c4: covariance bound, |p12'| <= min(p11', p22')
  logic [14:0]        p12_bound;
  logic signed [16:0] p12_limit;
  logic signed [15:0] p12p;

  assign p12_bound = (p11p_c4 < p22p_c4) ? p11p_c4 : p22p_c4;
  assign p12_limit = $signed({2'b00, p12_bound});

  always_comb begin
    if (p12_sum_c4 > p12_limit) begin
      p12p = p12_limit[15:0];
    end else if (p12_sum_c4 < -p12_limit) begin
      p12p = -p12_limit[15:0];
    end else begin
      p12p = p12_sum_c4[15:0];
    end
  end

  // c4: a p11' + (R << 12), carry-save
  logic [31:0] s_sum_c5;
  logic [31:0] s_carry_c5;

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (15),
    .WIDTH       (32),
    .ADDEND_FREE (32'hffff << 12),
    .RESULT_LSB  (2)
  ) u_variance (
    .clock  (stage_clock[5]),
    .a      (a_c4),
    .b      (p11p_c4),
    .addend (32'(r_noise_c4) << 12),
    .sum    (s_sum_c5),
    .carry  (s_carry_c5)
  );

  always_ff @(posedge stage_clock[5]) begin
    a_c5 <= a_c4;
    low_c5 <= low_c4;
    p11p_c5 <= p11p_c4;
    p22p_c5 <= p22p_c4;
    p12p_c5 <= low_c4 ? p12_c4 : p12p;
    h_i_c5 <= h_i_c4;
    h_q_c5 <= h_q_c4;
    d_i_c5 <= d_i_c4;
    d_q_c5 <= d_q_c4;
    pinn_c5 <= pinn_c4;
  end

  // c5: S = max((a p11' >> 2) + (R << 10), max(R_min, 1) << 10)
  // We compare before the shift by 2, against the floor times 4, and form the
  // difference beside the sum instead of after it. The sum stays below 2^31,
  // so the sign of the 32-bit difference is the comparison.
  logic [31:0] s_scaled;
  logic [31:0] s_margin;
  logic [15:0] r_floor;
  logic [31:0] floor_scaled;

  assign r_floor = (r_min_c5 == 16'd0) ? 16'd1 : r_min_c5;
  assign floor_scaled = 32'(r_floor) << 12;
  assign s_scaled = s_sum_c5 + s_carry_c5;
  assign s_margin = s_sum_c5 + s_carry_c5 - floor_scaled;

  always_ff @(posedge stage_clock[6]) begin
    s_c6 <= ($signed(s_margin) < 0) ? 30'(floor_scaled >> 2) : 30'(s_scaled >> 2);
  end

endmodule
