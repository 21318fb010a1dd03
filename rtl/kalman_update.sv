// Measurement update, from the innovation in c6 to the written-back word in c18.
// conj(ref) e and |e|^2 are formed in c6 and c7, the gains k1 = p11'/S and
// k2 = p12'/S in c11 and c12, and from them the coefficient, drift and
// covariance updates in c13 to c17. Each multiply splits one operand into an
// upper and a lower 8-bit half, forms the half products in its first stage and
// adds them in its second. A bin with a weak reference writes its word through.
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
  logic [15:5][15:0] h_i;
  logic [15:5][15:0] h_q;
  logic [15:5][15:0] d_i;
  logic [15:5][15:0] d_q;
  logic [9:5][15:0]  pinn;

  assign low[5] = low_c5;
  assign a[5] = a_c5;
  assign p11p[5] = p11p_c5;
  assign p12p[5] = p12p_c5;
  assign p22p[5] = p22p_c5;
  assign h_i[5] = h_i_c5;
  assign h_q[5] = h_q_c5;
  assign d_i[5] = d_i_c5;
  assign d_q[5] = d_q_c5;
  assign pinn[5] = pinn_c5;

  for (genvar stage = 6; stage <= 17; stage++) begin : g_carry
    always_ff @(posedge stage_clock[stage]) begin
      low[stage] <= low[stage-1];
    end
    if (stage <= 13) begin : g_a
      always_ff @(posedge stage_clock[stage]) begin
        a[stage] <= a[stage-1];
      end
    end
    if (stage <= 16) begin : g_covariance
      always_ff @(posedge stage_clock[stage]) begin
        p11p[stage] <= p11p[stage-1];
        p12p[stage] <= p12p[stage-1];
        p22p[stage] <= p22p[stage-1];
      end
    end
    if (stage <= 15) begin : g_state
      always_ff @(posedge stage_clock[stage]) begin
        h_i[stage] <= h_i[stage-1];
        h_q[stage] <= h_q[stage-1];
        d_i[stage] <= d_i[stage-1];
        d_q[stage] <= d_q[stage-1];
      end
    end
    if (stage <= 9) begin : g_pinn
      always_ff @(posedge stage_clock[stage]) begin
        pinn[stage] <= pinn[stage-1];
      end
    end
  end

  assign a_c8 = a[8];
  assign low_c15 = low[15];

  // c6: conj(ref) e and |e|^2, half products over the lower and upper byte of e
  logic signed [8:0]  e_i_low;
  logic signed [8:0]  e_q_low;
  logic signed [7:0]  e_i_high;
  logic signed [7:0]  e_q_high;

  assign e_i_low = {1'b0, e_i_c6[7:0]};
  assign e_q_low = {1'b0, e_q_c6[7:0]};
  assign e_i_high = e_i_c6[15:8];
  assign e_q_high = e_q_c6[15:8];

  logic signed [22:0] gain_i_low_c7;
  logic signed [22:0] gain_i_high_c7;
  logic signed [22:0] gain_q_low_c7;
  logic signed [22:0] gain_q_high_c7;
  logic signed [25:0] power_low_c7;
  logic signed [25:0] power_high_c7;

  always_ff @(posedge stage_clock[7]) begin
    gain_i_low_c7 <= 23'(ref_i_c6) * 23'(e_i_low) + 23'(ref_q_c6) * 23'(e_q_low);
    gain_i_high_c7 <= 23'(ref_i_c6) * 23'(e_i_high) + 23'(ref_q_c6) * 23'(e_q_high);
    gain_q_low_c7 <= 23'(ref_i_c6) * 23'(e_q_low) - 23'(ref_q_c6) * 23'(e_i_low);
    gain_q_high_c7 <= 23'(ref_i_c6) * 23'(e_q_high) - 23'(ref_q_c6) * 23'(e_i_high);
    power_low_c7 <= 26'(e_i_c6) * 26'(e_i_low) + 26'(e_q_c6) * 26'(e_q_low);
    power_high_c7 <= 26'(e_i_c6) * 26'(e_i_high) + 26'(e_q_c6) * 26'(e_q_high);
  end

  // c7: G = conj(ref) e, ee = |e|^2 (at most 2^31)
  logic signed [28:0] gain_i;
  logic signed [28:0] gain_q;
  logic [31:0]        power;

  assign gain_i = (29'(gain_i_high_c7) <<< 8) + 29'(gain_i_low_c7);
  assign gain_q = (29'(gain_q_high_c7) <<< 8) + 29'(gain_q_low_c7);
  assign power = (32'(power_high_c7) << 8) + 32'(power_low_c7);

  logic [13:7][28:0] g_i;
  logic [13:7][28:0] g_q;
  logic [11:7][31:0] ee;

  assign g_i[7] = gain_i;
  assign g_q[7] = gain_q;
  assign ee[7] = power;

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

  // c9: smoothed innovation power; ee >> 16 never exceeds 32768, so it needs no limit
  logic signed [16:0] pinn_step;
  logic [15:0]        pinn_new;

  logic [31:0] ee_c9;

  assign ee_c9 = ee[9];
  assign pinn_step = $signed(17'(ee_c9 >> 16) - 17'(pinn[9])) >>> pinn_shift_c9;
  assign pinn_new = 16'(17'(pinn[9]) + pinn_step);

  logic [17:9][15:0] pinn_next;

  assign pinn_next[9] = low[9] ? pinn[9] : pinn_new;

  for (genvar stage = 10; stage <= 17; stage++) begin : g_carry_pinn
    always_ff @(posedge stage_clock[stage]) begin
      pinn_next[stage] <= pinn_next[stage-1];
    end
  end

  // c11: gains, half products over the bytes of Y1
  logic signed [8:0]  y1_low;
  logic signed [8:0]  y1_high;

  assign y1_low = {1'b0, y1_c11[7:0]};
  assign y1_high = {1'b0, y1_c11[15:8]};

  logic [14:0]        p11p_c11;
  logic signed [15:0] p12p_c11;

  assign p11p_c11 = p11p[11];
  assign p12p_c11 = p12p[11];

  logic [22:0]        k1_low_c12;
  logic [22:0]        k1_high_c12;
  logic signed [24:0] k2_low_c12;
  logic signed [24:0] k2_high_c12;

  always_ff @(posedge stage_clock[12]) begin
    k1_low_c12 <= 23'(p11p_c11) * 23'(y1_c11[7:0]);
    k1_high_c12 <= 23'(p11p_c11) * 23'(y1_c11[15:8]);
    k2_low_c12 <= 25'(p12p_c11) * 25'(y1_low);
    k2_high_c12 <= 25'(p12p_c11) * 25'(y1_high);
  end

  // c12: k1 = min(p11' Y1 >> 15, 65535), which never needs the limit; k2 = p12' Y1 >>> 15, limited
  logic [30:0]        k1_product;
  logic signed [32:0] k2_product;
  logic signed [17:0] k2_wide;

  assign k1_product = (31'(k1_high_c12) << 8) + 31'(k1_low_c12);
  assign k2_product = (33'(k2_high_c12) <<< 8) + 33'(k2_low_c12);
  assign k2_wide = 18'(k2_product >>> 15);

  logic [15:0]        k1_c13;
  logic signed [15:0] k2_c13;

  always_ff @(posedge stage_clock[13]) begin
    k1_c13 <= 16'(k1_product >> 15);
    k2_c13 <= sat16(48'(k2_wide));
  end

  // c13: a k1, a k2 and k G, half products over the bytes of k1 and k2
  logic signed [8:0]  k1_low;
  logic signed [8:0]  k1_high;
  logic signed [8:0]  k2_low;
  logic signed [7:0]  k2_high;
  logic signed [16:0] a_signed;

  assign k1_low = {1'b0, k1_c13[7:0]};
  assign k1_high = {1'b0, k1_c13[15:8]};
  assign k2_low = {1'b0, k2_c13[7:0]};
  assign k2_high = k2_c13[15:8];
  assign a_signed = {1'b0, a[13]};

  logic [23:0]        ak1_low_c14;
  logic [23:0]        ak1_high_c14;
  logic signed [25:0] ak2_low_c14;
  logic signed [25:0] ak2_high_c14;
  logic signed [37:0] kg1_i_low_c14;
  logic signed [37:0] kg1_i_high_c14;
  logic signed [37:0] kg1_q_low_c14;
  logic signed [37:0] kg1_q_high_c14;
  logic signed [37:0] kg2_i_low_c14;
  logic signed [37:0] kg2_i_high_c14;
  logic signed [37:0] kg2_q_low_c14;
  logic signed [37:0] kg2_q_high_c14;

  always_ff @(posedge stage_clock[14]) begin
    ak1_low_c14 <= 24'(a[13]) * 24'(k1_c13[7:0]);
    ak1_high_c14 <= 24'(a[13]) * 24'(k1_c13[15:8]);
    ak2_low_c14 <= 26'(a_signed) * 26'(k2_low);
    ak2_high_c14 <= 26'(a_signed) * 26'(k2_high);
    kg1_i_low_c14 <= 38'($signed(g_i[13])) * 38'(k1_low);
    kg1_i_high_c14 <= 38'($signed(g_i[13])) * 38'(k1_high);
    kg1_q_low_c14 <= 38'($signed(g_q[13])) * 38'(k1_low);
    kg1_q_high_c14 <= 38'($signed(g_q[13])) * 38'(k1_high);
    kg2_i_low_c14 <= 38'($signed(g_i[13])) * 38'(k2_low);
    kg2_i_high_c14 <= 38'($signed(g_i[13])) * 38'(k2_high);
    kg2_q_low_c14 <= 38'($signed(g_q[13])) * 38'(k2_low);
    kg2_q_high_c14 <= 38'($signed(g_q[13])) * 38'(k2_high);
  end

  // c14: ak1 = min(shl(a k1, 13 - n), 65536), ak2 = clamp(shl(a k2, 13 - n), -65536, 65536)
  logic [34:0]        ak1_product;
  logic signed [35:0] ak2_product;
  logic [34:0]        ak1_shifted;
  logic signed [35:0] ak2_shifted;
  logic [16:0]        ak1;
  logic signed [17:0] ak2;

  assign ak1_product = (35'(ak1_high_c14) << 8) + 35'(ak1_low_c14);
  assign ak2_product = (36'(ak2_high_c14) <<< 8) + 36'(ak2_low_c14);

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

  // c14: k G + 2^n, the rounding term of rnd(k G, n + 1)
  logic signed [45:0] round_term;
  logic signed [45:0] kg1_i;
  logic signed [45:0] kg1_q;
  logic signed [45:0] kg2_i;
  logic signed [45:0] kg2_q;

  assign round_term = 46'sd1 <<< n_c14;
  assign kg1_i = (46'(kg1_i_high_c14) <<< 8) + 46'(kg1_i_low_c14) + round_term;
  assign kg1_q = (46'(kg1_q_high_c14) <<< 8) + 46'(kg1_q_low_c14) + round_term;
  assign kg2_i = (46'(kg2_i_high_c14) <<< 8) + 46'(kg2_i_low_c14) + round_term;
  assign kg2_q = (46'(kg2_q_high_c14) <<< 8) + 46'(kg2_q_low_c14) + round_term;

  logic [16:0]        ak1_c15;
  logic signed [17:0] ak2_c15;
  logic signed [45:0] kg1_i_c15;
  logic signed [45:0] kg1_q_c15;
  logic signed [45:0] kg2_i_c15;
  logic signed [45:0] kg2_q_c15;

  always_ff @(posedge stage_clock[15]) begin
    ak1_c15 <= ak1;
    ak2_c15 <= ak2;
    kg1_i_c15 <= kg1_i;
    kg1_q_c15 <= kg1_q;
    kg2_i_c15 <= kg2_i;
    kg2_q_c15 <= kg2_q;
  end

  // c15: h = sat16(h' + sat16(rnd(k1 G, n + 1))), d = sat16(d + sat16(rnd(k2 G, n + 1)))
  logic [4:0]         round_shift;
  logic signed [15:0] h_i_new;
  logic signed [15:0] h_q_new;
  logic signed [15:0] d_i_new;
  logic signed [15:0] d_q_new;

  assign round_shift = n_c15 + 5'd1;
  assign h_i_new = sat16(48'($signed(h_i[15])) + 48'(sat16(48'(kg1_i_c15 >>> round_shift))));
  assign h_q_new = sat16(48'($signed(h_q[15])) + 48'(sat16(48'(kg1_q_c15 >>> round_shift))));
  assign d_i_new = sat16(48'($signed(d_i[15])) + 48'(sat16(48'(kg2_i_c15 >>> round_shift))));
  assign d_q_new = sat16(48'($signed(d_q[15])) + 48'(sat16(48'(kg2_q_c15 >>> round_shift))));

  logic [17:15][15:0] h_i_next;
  logic [17:15][15:0] h_q_next;
  logic [17:15][15:0] d_i_next;
  logic [17:15][15:0] d_q_next;

  assign h_i_next[15] = low[15] ? h_i[15] : h_i_new;
  assign h_q_next[15] = low[15] ? h_q[15] : h_q_new;
  assign d_i_next[15] = low[15] ? d_i[15] : d_i_new;
  assign d_q_next[15] = low[15] ? d_q[15] : d_q_new;

  for (genvar stage = 16; stage <= 17; stage++) begin : g_carry_update
    always_ff @(posedge stage_clock[stage]) begin
      h_i_next[stage] <= h_i_next[stage-1];
      h_q_next[stage] <= h_q_next[stage-1];
      d_i_next[stage] <= d_i_next[stage-1];
      d_q_next[stage] <= d_q_next[stage-1];
    end
  end

  // c15: ak1 p11', ak2 p12', ak1 p12', half products over the bytes of p11' and p12'
  logic [14:0]        p11p_c15;
  logic signed [15:0] p12p_c15;
  logic signed [8:0]  p12p_low;
  logic signed [7:0]  p12p_high;
  logic signed [17:0] ak1_signed;

  assign p11p_c15 = p11p[15];
  assign p12p_c15 = p12p[15];
  assign p12p_low = {1'b0, p12p_c15[7:0]};
  assign p12p_high = p12p_c15[15:8];
  assign ak1_signed = {1'b0, ak1_c15};

  logic [24:0]        p11_low_c16;
  logic [24:0]        p11_high_c16;
  logic signed [26:0] p22_low_c16;
  logic signed [26:0] p22_high_c16;
  logic signed [26:0] p12_low_c16;
  logic signed [26:0] p12_high_c16;

  always_ff @(posedge stage_clock[16]) begin
    p11_low_c16 <= 25'(ak1_c15) * 25'(p11p_c15[7:0]);
    p11_high_c16 <= 25'(ak1_c15) * 25'(p11p_c15[14:8]);
    p22_low_c16 <= 27'(ak2_c15) * 27'(p12p_low);
    p22_high_c16 <= 27'(ak2_c15) * 27'(p12p_high);
    p12_low_c16 <= 27'(ak1_signed) * 27'(p12p_low);
    p12_high_c16 <= 27'(ak1_signed) * 27'(p12p_high);
  end

  // c16: covariance update. x - (P >>> 16) is formed in one sum as
  // (x 2^16 + 2^16 - 1 - P) >>> 16, which equals it for every integer P.
  logic signed [34:0] p11_sum;
  logic signed [34:0] p22_sum;
  logic signed [34:0] p12_sum;
  logic [15:0]        p11_new;
  logic [15:0]        p22_new;
  logic signed [17:0] p12_new;

  assign p11_sum = (35'(p11p[16]) <<< 16) + 35'sd65535 - (35'(p11_high_c16) <<< 8) - 35'(p11_low_c16);
  assign p22_sum = (35'(p22p[16]) <<< 16) + 35'sd65535 - (35'(p22_high_c16) <<< 8) - 35'(p22_low_c16);
  assign p12_sum = (35'($signed(p12p[16])) <<< 16) + 35'sd65535 - (35'(p12_high_c16) <<< 8) - 35'(p12_low_c16);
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

  always_ff @(posedge stage_clock[18]) begin
    write_word_c18 <= '{
      h_i: h_i_next[17],
      h_q: h_q_next[17],
      d_i: d_i_next[17],
      d_q: d_q_next[17],
      p11: p11_c17,
      p12: p12_out,
      p22: p22_c17,
      pinn: pinn_next[17]
    };
  end

endmodule
