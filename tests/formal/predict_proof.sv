// Proof bench of the covariance prediction beside a copy with the p12 bound mutant

// The word, q11, q22 and the settings come from registers in the design, so they are
// registered here too. With STORED_RANGE set, p11, p12 and p22 of the word read from the bank
// lie in 0 to 32767, as in the initial word and in every word that the update writes back
// (covariance.sby). q22 is loaded beside q11 from q11 >> Q_DRIFT_SHIFT, so it never exceeds q11.
module predict_proof #(
  parameter bit STORED_RANGE = 1'b1
) (
  input  logic                  core_clk,
  input  logic [6:2]            stage_enable_free,
  input  logic signed [11:0]    ref_i_free,
  input  logic signed [11:0]    ref_q_free,
  input  logic [15:0]           ref_thresh_free,
  input  echo_pkg::state_word_t word_free,
  input  logic [15:0]           q11_free,
  input  logic [14:0]           p_cap_free,
  input  logic [15:0]           q22_free,
  input  logic [15:0]           r_noise_free,
  input  logic [15:0]           r_min_free
);

  logic [6:2]            stage_enable;
  logic [6:2]            stage_clock;
  logic signed [11:0]    ref_i_c1;
  logic signed [11:0]    ref_q_c1;
  logic [15:0]           ref_thresh_c2;
  echo_pkg::state_word_t word_c3;
  logic [15:0]           q11_c3;
  logic [14:0]           p_cap_c3;
  logic [15:0]           q22_c3;
  logic [15:0]           r_noise_c4;
  logic [15:0]           r_min_c5;

  always_ff @(posedge core_clk) begin
    stage_enable <= stage_enable_free;
    ref_i_c1 <= ref_i_free;
    ref_q_c1 <= ref_q_free;
    ref_thresh_c2 <= ref_thresh_free;
    word_c3 <= word_free;
    q11_c3 <= q11_free;
    p_cap_c3 <= p_cap_free;
    q22_c3 <= q22_free;
    r_noise_c4 <= r_noise_free;
    r_min_c5 <= r_min_free;
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk(core_clk), .enable(stage_enable[stage]), .test_enable(1'b0), .gated_clk(stage_clock[stage])
    );
  end

  always_comb begin
    assume (q22_c3 <= q11_c3);
    if (STORED_RANGE)
      assume (!word_c3.p11[15] && !word_c3.p12[15] && !word_c3.p22[15]);
  end

  // both copies
  logic [1:0][15:0] a_c5;
  logic [1:0]       low_c5;
  logic [1:0][14:0] p11p_c5;
  logic [1:0][15:0] p12p_c5;
  logic [1:0][14:0] p22p_c5;
  logic [1:0][15:0] h_i_c5;
  logic [1:0][15:0] h_q_c5;
  logic [1:0][15:0] d_i_c5;
  logic [1:0][15:0] d_q_c5;
  logic [1:0][15:0] pinn_c5;
  logic [1:0][29:0] s_c6;

  kalman_predict u_predict (
    .stage_clock(stage_clock), .ref_i_c1(ref_i_c1), .ref_q_c1(ref_q_c1), .ref_thresh_c2(ref_thresh_c2),
    .word_c3(word_c3), .q11_c3(q11_c3), .p_cap_c3(p_cap_c3), .q22_c3(q22_c3), .r_noise_c4(r_noise_c4),
    .r_min_c5(r_min_c5), .a_c5(a_c5[0]), .low_c5(low_c5[0]), .p11p_c5(p11p_c5[0]), .p12p_c5(p12p_c5[0]),
    .p22p_c5(p22p_c5[0]), .h_i_c5(h_i_c5[0]), .h_q_c5(h_q_c5[0]), .d_i_c5(d_i_c5[0]), .d_q_c5(d_q_c5[0]),
    .pinn_c5(pinn_c5[0]), .s_c6(s_c6[0])
  );

  kalman_predict_p12_bound u_predict_mutant (
    .stage_clock(stage_clock), .ref_i_c1(ref_i_c1), .ref_q_c1(ref_q_c1), .ref_thresh_c2(ref_thresh_c2),
    .word_c3(word_c3), .q11_c3(q11_c3), .p_cap_c3(p_cap_c3), .q22_c3(q22_c3), .r_noise_c4(r_noise_c4),
    .r_min_c5(r_min_c5), .a_c5(a_c5[1]), .low_c5(low_c5[1]), .p11p_c5(p11p_c5[1]), .p12p_c5(p12p_c5[1]),
    .p22p_c5(p22p_c5[1]), .h_i_c5(h_i_c5[1]), .h_q_c5(h_q_c5[1]), .d_i_c5(d_i_c5[1]), .d_q_c5(d_q_c5[1]),
    .pinn_c5(pinn_c5[1]), .s_c6(s_c6[1])
  );

  // Every output equal. p12' of a bin that is not low is never negative, which is what
  // the update needs to write back p12 >= 0 in turn. The first assertion is the reason:
  // p11' - p22' = p11 + 2 p12 + q11 - q22 before both meet the same cap, so the bound
  // takes p11' only for a low bin, whose p12' is the stored p12.
  always_comb begin
    if (STORED_RANGE) begin
      assert (u_predict.low_c4 || u_predict.p11p_c4 >= u_predict.p22p_c4);
      assert (!u_predict.p12_c4[15] && !u_predict.p12_sum_c4[16]);
    end
    assert ({a_c5[1], low_c5[1], p11p_c5[1], p12p_c5[1], p22p_c5[1], h_i_c5[1], h_q_c5[1], d_i_c5[1],
             d_q_c5[1], pinn_c5[1], s_c6[1]}
            == {a_c5[0], low_c5[0], p11p_c5[0], p12p_c5[0], p22p_c5[0], h_i_c5[0], h_q_c5[0], d_i_c5[0],
                d_q_c5[0], pinn_c5[0], s_c6[0]});
    if (STORED_RANGE)
      assert (!p12p_c5[0][15]);
  end

endmodule
