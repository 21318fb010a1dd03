// Proof bench of the covariance range: a word read in range is written back in range

// The prediction, the reciprocal and the update run on free inputs, registered as in the
// design, and a bin opens each stage's clock in turn, as in channel_pipeline. With
// STORED_RANGE set, the state word read from the bank holds p11, p12 and p22 in 0 to 32767.
// q22 is loaded beside q11 from q11 >> Q_DRIFT_SHIFT, so it never exceeds q11. The written
// word then holds them in the same range. The initial word does too, and the bank returns
// only words that were written or initialized, so every word read is in range.
module covariance_proof #(
  parameter bit STORED_RANGE = 1'b1
) (
  input  logic                  core_clk,
  input  logic                  bin_free,
  input  logic signed [11:0]    ref_i_free,
  input  logic signed [11:0]    ref_q_free,
  input  logic [15:0]           ref_thresh_free,
  input  echo_pkg::state_word_t word_free,
  input  logic [15:0]           q11_free,
  input  logic [14:0]           p_cap_free,
  input  logic [15:0]           q22_free,
  input  logic [15:0]           r_noise_free,
  input  logic [15:0]           r_min_free,
  input  logic signed [15:0]    e_i_free,
  input  logic signed [15:0]    e_q_free,
  input  logic signed [11:0]    ref_i_c6_free,
  input  logic signed [11:0]    ref_q_c6_free,
  input  logic [3:0]            pinn_shift_free
);

  logic [18:1]           valid;
  logic [18:2]           stage_clock;
  logic signed [11:0]    ref_i_c1;
  logic signed [11:0]    ref_q_c1;
  logic [15:0]           ref_thresh_c2;
  echo_pkg::state_word_t word_c3;
  logic [15:0]           q11_c3;
  logic [14:0]           p_cap_c3;
  logic [15:0]           q22_c3;
  logic [15:0]           r_noise_c4;
  logic [15:0]           r_min_c5;
  logic signed [15:0]    e_i_c6;
  logic signed [15:0]    e_q_c6;
  logic signed [11:0]    ref_i_c6;
  logic signed [11:0]    ref_q_c6;
  logic [3:0]            pinn_shift_c9;

  always_ff @(posedge core_clk) begin
    valid <= {valid[17:1], bin_free};
    ref_i_c1 <= ref_i_free;
    ref_q_c1 <= ref_q_free;
    ref_thresh_c2 <= ref_thresh_free;
    word_c3 <= word_free;
    q11_c3 <= q11_free;
    p_cap_c3 <= p_cap_free;
    q22_c3 <= q22_free;
    r_noise_c4 <= r_noise_free;
    r_min_c5 <= r_min_free;
    e_i_c6 <= e_i_free;
    e_q_c6 <= e_q_free;
    ref_i_c6 <= ref_i_c6_free;
    ref_q_c6 <= ref_q_c6_free;
    pinn_shift_c9 <= pinn_shift_free;
  end

  for (genvar stage = 2; stage <= 18; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk(core_clk), .enable(valid[stage-1]), .test_enable(1'b0), .gated_clk(stage_clock[stage])
    );
  end

  always_comb begin
    assume (q22_c3 <= q11_c3);
    if (STORED_RANGE)
      assume (!word_c3.p11[15] && !word_c3.p12[15] && !word_c3.p22[15]);
  end

  logic [15:0]           a_c5;
  logic                  low_c5;
  logic [14:0]           p11p_c5;
  logic signed [15:0]    p12p_c5;
  logic [14:0]           p22p_c5;
  logic signed [15:0]    h_i_c5;
  logic signed [15:0]    h_q_c5;
  logic signed [15:0]    d_i_c5;
  logic signed [15:0]    d_q_c5;
  logic [15:0]           pinn_c5;
  logic [29:0]           s_c6;
  logic [15:0]           y1_c11;
  logic [4:0]            n_c13;
  logic [4:0]            n_c14;
  logic [4:0]            n_c15;
  echo_pkg::state_word_t write_word_c18;

  kalman_predict u_predict (
    .stage_clock(stage_clock[6:2]), .ref_i_c1(ref_i_c1), .ref_q_c1(ref_q_c1), .ref_thresh_c2(ref_thresh_c2),
    .word_c3(word_c3), .q11_c3(q11_c3), .p_cap_c3(p_cap_c3), .q22_c3(q22_c3), .r_noise_c4(r_noise_c4),
    .r_min_c5(r_min_c5), .a_c5(a_c5), .low_c5(low_c5), .p11p_c5(p11p_c5), .p12p_c5(p12p_c5),
    .p22p_c5(p22p_c5), .h_i_c5(h_i_c5), .h_q_c5(h_q_c5), .d_i_c5(d_i_c5), .d_q_c5(d_q_c5),
    .pinn_c5(pinn_c5), .s_c6(s_c6)
  );

  reciprocal u_reciprocal (
    .stage_clock(stage_clock[15:7]), .s_c6(s_c6), .y1_c11(y1_c11), .n_c13(n_c13), .n_c14(n_c14), .n_c15(n_c15)
  );

  kalman_update u_update (
    .stage_clock(stage_clock[18:6]), .e_i_c6(e_i_c6), .e_q_c6(e_q_c6), .ref_i_c6(ref_i_c6), .ref_q_c6(ref_q_c6),
    .a_c5(a_c5), .low_c5(low_c5), .p11p_c5(p11p_c5), .p12p_c5(p12p_c5), .p22p_c5(p22p_c5), .h_i_c5(h_i_c5),
    .h_q_c5(h_q_c5), .d_i_c5(d_i_c5), .d_q_c5(d_q_c5), .pinn_c5(pinn_c5), .pinn_shift_c9(pinn_shift_c9),
    .y1_c11(y1_c11), .n_c13(n_c13), .n_c14(n_c14), .n_c15(n_c15), .ee_c8(), .ee_c11(), .a_c8(), .low_c15(),
    .write_word_c18(write_word_c18)
  );

  // The first assertion is the result. The others carry it through the stages: p12' is
  // never negative, so k2, a k2 and every product that the update subtracts are not either,
  // and S is at least 1024, so the leading one n lies in 10 to 29 and a k2 never overflows.
  logic signed [32:0] k2_product;
  logic signed [32:0] ak2_product;
  logic signed [34:0] p11_sum;
  logic signed [34:0] p22_sum;
  logic signed [33:0] p12_sum;

  assign k2_product = u_update.k2_sum_c12 + u_update.k2_carry_c12;
  assign ak2_product = u_update.ak2_sum_c14 + u_update.ak2_carry_c14;
  assign p11_sum = u_update.p11_sum_c16 + u_update.p11_carry_c16;
  assign p22_sum = u_update.p22_sum_c16 + u_update.p22_carry_c16;
  assign p12_sum = u_update.p12_sum_c16 + u_update.p12_carry_c16;

  always_comb assert (!write_word_c18.p11[15] && !write_word_c18.p12[15] && !write_word_c18.p22[15]);

  // Data registers hold a bin's values once one has passed through their stage.
  logic [18:2] loaded;

  always_ff @(posedge core_clk) begin
    loaded <= loaded | valid[17:1];
  end

  always_comb if (STORED_RANGE) begin
    assert ((valid[18:2] & ~loaded) == '0);
    if (loaded[4])
      assert (!u_predict.p12_c4[15] && !u_predict.p12_sum_c4[16]);
    if (loaded[5])
      assert (!p12p_c5[15]);
    if (loaded[6])
      assert (s_c6 >= 30'd1024);
    for (int stage = 7; stage <= 15; stage++)
      if (loaded[stage])
        assert (u_reciprocal.n[stage] >= 5'd10 && u_reciprocal.n[stage] <= 5'd29);
    for (int stage = 6; stage <= 16; stage++)
      if (loaded[stage])
        assert (!u_update.p12p[stage][15]);
    if (loaded[12])
      assert (k2_product >= 0);
    if (loaded[13])
      assert (!u_update.k2_c13[15]);
    if (loaded[14])
      assert (ak2_product >= 0);
    if (loaded[15])
      assert (!u_update.ak2_c15[17] && u_update.ak1_c15 <= 17'd65536);
    if (loaded[16]) begin
      assert (p11_sum >= 0 && p11_sum < 35'sd2147483648);
      assert (p22_sum < 35'sd2147483648);
      assert (p12_sum >= 0 && p12_sum < 34'sd2147483648);
    end
    if (loaded[17])
      assert (!u_update.p11_c17[15] && !u_update.p22_c17[15] && u_update.p12_c17[17:15] == 3'd0);
  end

endmodule
