// Measurement update, from the innovation in c6 to the written-back word in c18.
// conj(ref) e and |e|^2 are formed in c6 and c7, the gains k1 = p11'/S and
// k2 = p12'/S in c11 and c12, and from them the coefficient, drift and
// covariance updates in c13 to c17. Each multiply reduces its partial products
// to carry-save form in its first stage and adds them in its second. The word
// keeps the coefficient predicted for the slot's next bin, h + d, so that the
// read side needs no add. A bin with a weak reference writes its word through.
module kalman_update (
  input  logic [18:6]        stage_clock,
  input  logic signed [15:0] e_i_c6,
  input  logic signed [15:0] e_q_c6,
  input  logic signed [11:0] ref_i_c6,
  input  logic signed [11:0] ref_q_c6,
  input  logic [15:0]        a_c5,
  input  logic               low_c5,
  input  logic [14:0]        p11p_c5,
  input  logic signed [15:0] p12p_c5,
  input  logic [14:0]        p22p_c5,
  input  logic signed [15:0] h_i_c5,
  input  logic signed [15:0] h_q_c5,
  input  logic signed [15:0] d_i_c5,
  input  logic signed [15:0] d_q_c5,
  input  logic [15:0]        pinn_c5,
  input  logic [3:0]         pinn_shift_c9,
  input  logic [15:0]        y1_c11,
  input  logic [4:0]         n_c13,
  input  logic [4:0]         n_c14,
  input  logic [4:0]         n_c15,
  output logic [31:0]        ee_c8,
  output logic [31:0]        ee_c11,
  output logic [15:0]        a_c8,
  output logic               low_c15,
  output echo_pkg::state_word_t write_word_c18
);

  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end else if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // carried fields
  logic [17:5]       low;
  logic [13:5][15:0] a;
  logic [16:5][14:0] p11p;
  logic [16:5][15:0] p12p;
  logic [16:5][14:0] p22p;
  logic [16:5][15:0] h_i;
  logic [16:5][15:0] h_q;
  logic [16:5][15:0] d_i;
  logic [16:5][15:0] d_q;
  logic [10:5][15:0] pinn;

  always_comb low[5] = low_c5;
  always_comb a[5] = a_c5;
  always_comb p11p[5] = p11p_c5;
  always_comb p12p[5] = p12p_c5;
  always_comb p22p[5] = p22p_c5;
  always_comb h_i[5] = h_i_c5;
  always_comb h_q[5] = h_q_c5;
  always_comb d_i[5] = d_i_c5;
  always_comb d_q[5] = d_q_c5;
  always_comb pinn[5] = pinn_c5;

  for (genvar stage = 6; stage <= 17; stage++) begin : g_carry
    always_ff @(posedge stage_clock[stage]) begin
      low[stage] <= low[stage-1];
    end
    if (stage <= 13) begin : g_a
      always_ff @(posedge stage_clock[stage]) begin
        a[stage] <= a[stage-1];
      end
    end
    if (stage <= 16) begin : g_state
      always_ff @(posedge stage_clock[stage]) begin
        p11p[stage] <= p11p[stage-1];
        p12p[stage] <= p12p[stage-1];
        p22p[stage] <= p22p[stage-1];
        h_i[stage] <= h_i[stage-1];
        h_q[stage] <= h_q[stage-1];
        d_i[stage] <= d_i[stage-1];
        d_q[stage] <= d_q[stage-1];
      end
    end
    if (stage <= 10) begin : g_pinn
      always_ff @(posedge stage_clock[stage]) begin
        pinn[stage] <= pinn[stage-1];
      end
    end
  end

  assign a_c8 = a[8];
  assign low_c15 = low[15];

  // c6: conj(ref) e and |e|^2, carry-save
  logic [28:0] gain_i_sum_c7;
  logic [28:0] gain_i_carry_c7;
  logic [28:0] gain_q_sum_c7;
  logic [28:0] gain_q_carry_c7;
  logic [31:0] power_sum_c7;
  logic [31:0] power_carry_c7;

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (12),
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .TERMS       (2),
    .WIDTH       (29),
    .ADDEND_FREE ('0)
  ) u_gain_i (
    .clock  (stage_clock[7]),
    .a      ({e_q_c6, e_i_c6}),
    .b      ({ref_q_c6, ref_i_c6}),
    .addend ('0),
    .sum    (gain_i_sum_c7),
    .carry  (gain_i_carry_c7)
  );

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (12),
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .TERMS       (2),
    .NEGATE      (2'b10),
    .WIDTH       (29),
    .ADDEND_FREE ('0)
  ) u_gain_q (
    .clock  (stage_clock[7]),
    .a      ({e_i_c6, e_q_c6}),
    .b      ({ref_q_c6, ref_i_c6}),
    .addend ('0),
    .sum    (gain_q_sum_c7),
    .carry  (gain_q_carry_c7)
  );

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (16),
    .A_SIGNED    (1'b1),
    .B_SIGNED    (1'b1),
    .TERMS       (2),
    .WIDTH       (32),
    .ADDEND_FREE ('0)
  ) u_power (
    .clock  (stage_clock[7]),
    .a      ({e_q_c6, e_i_c6}),
    .b      ({e_q_c6, e_i_c6}),
    .addend ('0),
    .sum    (power_sum_c7),
    .carry  (power_carry_c7)
  );

  // c7: G = conj(ref) e, ee = |e|^2 (at most 2^31)
  logic [28:0] gain_i;
  logic [28:0] gain_q;
  logic [31:0] power;

  assign gain_i = gain_i_sum_c7 + gain_i_carry_c7;
  assign gain_q = gain_q_sum_c7 + gain_q_carry_c7;
  assign power = power_sum_c7 + power_carry_c7;

  logic [13:7][28:0] g_i;
  logic [13:7][28:0] g_q;
  logic [11:7][31:0] ee;

  always_comb g_i[7] = gain_i;
  always_comb g_q[7] = gain_q;
  always_comb ee[7] = power;

  for (genvar stage = 8; stage <= 13; stage++) begin : g_carry_innovation
    always_ff @(posedge stage_clock[stage]) begin
      g_i[stage] <= g_i[stage-1];
      g_q[stage] <= g_q[stage-1];
    end
    if (stage <= 11) begin : g_power
      always_ff @(posedge stage_clock[stage]) begin
        ee[stage] <= ee[stage-1];
      end
    end
  end

  assign ee_c8 = ee[8];
  assign ee_c11 = ee[11];

  // c9 and c10: smoothed innovation power
  // ee >> 16 never exceeds 32768, so it needs no limit.
  logic [31:0]        ee_c9;
  logic signed [15:0] pinn_step_c10;

  assign ee_c9 = ee[9];

  always_ff @(posedge stage_clock[10]) begin
    pinn_step_c10 <= 16'($signed(17'(ee_c9 >> 16) - 17'(pinn[9])) >>> pinn_shift_c9);
  end

  logic [15:0]        pinn_new;
  logic [17:10][15:0] pinn_next;

  assign pinn_new = pinn[10] + pinn_step_c10;
  always_comb pinn_next[10] = low[10] ? pinn[10] : pinn_new;

  for (genvar stage = 11; stage <= 17; stage++) begin : g_carry_pinn
    always_ff @(posedge stage_clock[stage]) begin
      pinn_next[stage] <= pinn_next[stage-1];
    end
  end

  // c11: gains, carry-save
  logic [14:0]        p11p_c11;
  logic signed [15:0] p12p_c11;
  logic [30:0]        k1_sum_c12;
  logic [30:0]        k1_carry_c12;
  logic [32:0]        k2_sum_c12;
  logic [32:0]        k2_carry_c12;

  assign p11p_c11 = p11p[11];
  assign p12p_c11 = p12p[11];

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (15),
    .WIDTH       (31),
    .ADDEND_FREE ('0),
    .RESULT_LSB  (15)
  ) u_k1 (
    .clock  (stage_clock[12]),
    .a      (y1_c11),
    .b      (p11p_c11),
    .addend ('0),
    .sum    (k1_sum_c12),
    .carry  (k1_carry_c12)
  );

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (16),
    .B_SIGNED    (1'b1),
    .WIDTH       (33),
    .ADDEND_FREE ('0),
    .RESULT_LSB  (15)
  ) u_k2 (
    .clock  (stage_clock[12]),
    .a      (y1_c11),
    .b      (p12p_c11),
    .addend ('0),
    .sum    (k2_sum_c12),
    .carry  (k2_carry_c12)
  );

  // c12: k1 = p11' Y1 >> 15 and k2 = p12' Y1 >>> 15, limited
  // p11' Y1 is below 2^31, so k1 never reaches its limit of 65535.
  logic [30:0]        k1_product;
  logic signed [32:0] k2_product;
  logic signed [17:0] k2_wide;

  assign k1_product = k1_sum_c12 + k1_carry_c12;
  assign k2_product = k2_sum_c12 + k2_carry_c12;
  assign k2_wide = 18'(k2_product >>> 15);

  logic [15:0]        k1_c13;
  logic signed [15:0] k2_c13;

  always_ff @(posedge stage_clock[13]) begin
    k1_c13 <= 16'(k1_product >> 15);
    k2_c13 <= sat16(48'(k2_wide));
  end

  // c13: a k1, a k2, and k G with the rounding term 2^n of rnd(k G, n + 1), carry-save
  logic [15:0] a_c13;
  logic [28:0] g_i_c13;
  logic [28:0] g_q_c13;
  logic [45:0] round_term;

  assign a_c13 = a[13];
  assign g_i_c13 = g_i[13];
  assign g_q_c13 = g_q[13];
  assign round_term = 46'd1 << n_c13;

  logic [31:0] ak1_sum_c14;
  logic [31:0] ak1_carry_c14;
  logic [32:0] ak2_sum_c14;
  logic [32:0] ak2_carry_c14;

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (16),
    .WIDTH       (32),
    .ADDEND_FREE ('0)
  ) u_ak1 (
    .clock  (stage_clock[14]),
    .a      (a_c13),
    .b      (k1_c13),
    .addend ('0),
    .sum    (ak1_sum_c14),
    .carry  (ak1_carry_c14)
  );

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (16),
    .B_SIGNED    (1'b1),
    .WIDTH       (33),
    .ADDEND_FREE ('0)
  ) u_ak2 (
    .clock  (stage_clock[14]),
    .a      (a_c13),
    .b      (k2_c13),
    .addend ('0),
    .sum    (ak2_sum_c14),
    .carry  (ak2_carry_c14)
  );

  for (genvar product = 0; product < 4; product++) begin : g_kg
    // products: k1 G_i, k1 G_q, k2 G_i, k2 G_q
    logic [28:0] gain;
    logic [15:0] factor;
    logic [45:0] sum_c14;
    logic [45:0] carry_c14;

    if (product % 2 == 0) begin : g_in_phase
      assign gain = g_i_c13;
    end else begin : g_quadrature
      assign gain = g_q_c13;
    end

    if (product < 2) begin : g_first_gain
      assign factor = k1_c13;
    end else begin : g_second_gain
      assign factor = k2_c13;
    end

    channel_product #(
      .A_WIDTH     (29),
      .B_WIDTH     (16),
      .A_SIGNED    (1'b1),
      .B_SIGNED    (product >= 2),
      .WIDTH       (46),
      .ADDEND_FREE (46'hffff_ffff)
    ) u_kg (
      .clock  (stage_clock[14]),
      .a      (gain),
      .b      (factor),
      .addend (round_term),
      .sum    (sum_c14),
      .carry  (carry_c14)
    );
  end

  // c14: ak1 = min(shl(a k1, 13 - n), 65536), ak2 = clamp(shl(a k2, 13 - n), -65536, 65536)
  logic [31:0]        ak1_sum;
  logic [32:0]        ak2_sum;
  logic [34:0]        ak1_product;
  logic signed [35:0] ak2_product;
  logic [34:0]        ak1_shifted;
  logic signed [35:0] ak2_shifted;
  logic [16:0]        ak1;
  logic signed [17:0] ak2;

  assign ak1_sum = ak1_sum_c14 + ak1_carry_c14;
  assign ak2_sum = ak2_sum_c14 + ak2_carry_c14;
  assign ak1_product = 35'(ak1_sum);
  assign ak2_product = 36'($signed(ak2_sum));

  always_comb begin
    if (n_c14 <= 5'd13) begin
      ak1_shifted = ak1_product << (5'd13 - n_c14);
      ak2_shifted = ak2_product <<< (5'd13 - n_c14);
    end else begin
      ak1_shifted = ak1_product >> (n_c14 - 5'd13);
      ak2_shifted = ak2_product >>> (n_c14 - 5'd13);
    end
  end

  assign ak1 = (ak1_shifted > 35'd65536) ? 17'd65536 : ak1_shifted[16:0];

  always_comb begin
    if (ak2_shifted > 36'sd65536) begin
      ak2 = 18'sd65536;
    end else if (ak2_shifted < -36'sd65536) begin
      ak2 = -18'sd65536;
    end else begin
      ak2 = ak2_shifted[17:0];
    end
  end

  // c14: k G + 2^n
  logic [16:0]        ak1_c15;
  logic signed [17:0] ak2_c15;
  logic signed [45:0] kg1_i_c15;
  logic signed [45:0] kg1_q_c15;
  logic signed [45:0] kg2_i_c15;
  logic signed [45:0] kg2_q_c15;

  always_ff @(posedge stage_clock[15]) begin
    ak1_c15 <= ak1;
    ak2_c15 <= ak2;
    kg1_i_c15 <= g_kg[0].sum_c14 + g_kg[0].carry_c14;
    kg1_q_c15 <= g_kg[1].sum_c14 + g_kg[1].carry_c14;
    kg2_i_c15 <= g_kg[2].sum_c14 + g_kg[2].carry_c14;
    kg2_q_c15 <= g_kg[3].sum_c14 + g_kg[3].carry_c14;
  end

  // c15: the rounded and limited increments sat16(rnd(k G, n + 1))
  logic [4:0]         round_shift;
  logic signed [15:0] h_i_step_c16;
  logic signed [15:0] h_q_step_c16;
  logic signed [15:0] d_i_step_c16;
  logic signed [15:0] d_q_step_c16;

  assign round_shift = n_c15 + 5'd1;

  always_ff @(posedge stage_clock[16]) begin
    h_i_step_c16 <= sat16(48'(kg1_i_c15 >>> round_shift));
    h_q_step_c16 <= sat16(48'(kg1_q_c15 >>> round_shift));
    d_i_step_c16 <= sat16(48'(kg2_i_c15 >>> round_shift));
    d_q_step_c16 <= sat16(48'(kg2_q_c15 >>> round_shift));
  end

  // c16: h = sat16(h' + step), d = sat16(d + step)
  logic [17:16][15:0] h_i_next;
  logic [17:16][15:0] h_q_next;
  logic [17:16][15:0] d_i_next;
  logic [17:16][15:0] d_q_next;

  always_comb h_i_next[16] = low[16] ? h_i[16] : sat16(48'($signed(h_i[16])) + 48'(h_i_step_c16));
  always_comb h_q_next[16] = low[16] ? h_q[16] : sat16(48'($signed(h_q[16])) + 48'(h_q_step_c16));
  always_comb d_i_next[16] = low[16] ? d_i[16] : sat16(48'($signed(d_i[16])) + 48'(d_i_step_c16));
  always_comb d_q_next[16] = low[16] ? d_q[16] : sat16(48'($signed(d_q[16])) + 48'(d_q_step_c16));

  always_ff @(posedge stage_clock[17]) begin
    h_i_next[17] <= h_i_next[16];
    h_q_next[17] <= h_q_next[16];
    d_i_next[17] <= d_i_next[16];
    d_q_next[17] <= d_q_next[16];
  end

  // c15: covariance update. x - (P >>> 16) is formed in one sum as
  // (x 2^16 + 2^16 - 1 - P) >>> 16, which equals it for every integer P, so
  // each product enters its tree negated, with x 2^16 + 2^16 - 1 as the addend.
  logic [14:0]        p11p_c15;
  logic signed [15:0] p12p_c15;
  logic [14:0]        p22p_c15;
  logic [34:0]        p11_sum_c16;
  logic [34:0]        p11_carry_c16;
  logic [34:0]        p22_sum_c16;
  logic [34:0]        p22_carry_c16;
  logic [33:0]        p12_sum_c16;
  logic [33:0]        p12_carry_c16;

  assign p11p_c15 = p11p[15];
  assign p12p_c15 = p12p[15];
  assign p22p_c15 = p22p[15];

  channel_product #(
    .A_WIDTH      (17),
    .B_WIDTH      (15),
    .NEGATE       (1'b1),
    .WIDTH        (35),
    .ADDEND_FREE  (35'h7fff << 16),
    .ADDEND_FIXED (35'd65535),
    .RESULT_LSB   (16)
  ) u_p11 (
    .clock  (stage_clock[16]),
    .a      (ak1_c15),
    .b      (p11p_c15),
    .addend (35'(p11p_c15) << 16),
    .sum    (p11_sum_c16),
    .carry  (p11_carry_c16)
  );

  channel_product #(
    .A_WIDTH      (18),
    .B_WIDTH      (16),
    .A_SIGNED     (1'b1),
    .B_SIGNED     (1'b1),
    .NEGATE       (1'b1),
    .WIDTH        (35),
    .ADDEND_FREE  (35'h7fff << 16),
    .ADDEND_FIXED (35'd65535),
    .RESULT_LSB   (16)
  ) u_p22 (
    .clock  (stage_clock[16]),
    .a      (ak2_c15),
    .b      (p12p_c15),
    .addend (35'(p22p_c15) << 16),
    .sum    (p22_sum_c16),
    .carry  (p22_carry_c16)
  );

  // p12's sum has no sign test, so it needs one bit less than the diagonal's.
  channel_product #(
    .A_WIDTH      (17),
    .B_WIDTH      (16),
    .B_SIGNED     (1'b1),
    .NEGATE       (1'b1),
    .WIDTH        (34),
    .ADDEND_FREE  (34'h3_ffff << 16),
    .ADDEND_FIXED (34'd65535),
    .RESULT_LSB   (16)
  ) u_p12 (
    .clock  (stage_clock[16]),
    .a      (ak1_c15),
    .b      (p12p_c15),
    .addend (34'(p12p_c15) <<< 16),
    .sum    (p12_sum_c16),
    .carry  (p12_carry_c16)
  );

  // c16: new diagonal, never negative, and the unbounded p12
  logic signed [34:0] p11_sum;
  logic signed [34:0] p22_sum;
  logic signed [33:0] p12_sum;
  logic [15:0]        p11_new;
  logic [15:0]        p22_new;
  logic signed [17:0] p12_new;

  assign p11_sum = p11_sum_c16 + p11_carry_c16;
  assign p22_sum = p22_sum_c16 + p22_carry_c16;
  assign p12_sum = p12_sum_c16 + p12_carry_c16;
  assign p11_new = (p11_sum < 35'sd0) ? 16'd0 : 16'(p11_sum >>> 16);
  assign p22_new = (p22_sum < 35'sd0) ? 16'd0 : 16'(p22_sum >>> 16);
  assign p12_new = 18'(p12_sum >>> 16);

  logic [15:0]        p11_c17;
  logic [15:0]        p22_c17;
  logic signed [17:0] p12_c17;

  always_ff @(posedge stage_clock[17]) begin
    p11_c17 <= low[16] ? 16'(p11p[16]) : p11_new;
    p22_c17 <= low[16] ? 16'(p22p[16]) : p22_new;
    p12_c17 <= low[16] ? 18'($signed(p12p[16])) : p12_new;
  end

  // c17: covariance bound and the written-back word
  logic [15:0]        p12_bound;
  logic signed [17:0] p12_limit;
  logic signed [15:0] p12_out;

  assign p12_bound = (p11_c17 < p22_c17) ? p11_c17 : p22_c17;
  assign p12_limit = $signed({2'b00, p12_bound});

  always_comb begin
    if (low[17]) begin
      p12_out = p12_c17[15:0];
    end else if (p12_c17 > p12_limit) begin
      p12_out = p12_limit[15:0];
    end else if (p12_c17 < -p12_limit) begin
      p12_out = -p12_limit[15:0];
    end else begin
      p12_out = p12_c17[15:0];
    end
  end

  // c17: the next bin's predicted coefficient, h + d
  logic signed [15:0] hp_i_next;
  logic signed [15:0] hp_q_next;

  assign hp_i_next = low[17] ? h_i_next[17] : sat16(48'($signed(h_i_next[17])) + 48'($signed(d_i_next[17])));
  assign hp_q_next = low[17] ? h_q_next[17] : sat16(48'($signed(h_q_next[17])) + 48'($signed(d_q_next[17])));

  always_ff @(posedge stage_clock[18]) begin
    write_word_c18 <= {hp_i_next, hp_q_next, d_i_next[17], d_q_next[17], p11_c17, p12_out, p22_c17, pinn_next[17]};
  end

endmodule
