// Reciprocal of the innovation variance, S in c6 to Y1 in c11.
// S is normalized to M in [2^15, 2^16) with its leading-one position n, a
// 128-entry table gives the seed Y0 from the seven bits below the leading one,
// and one Newton step Y1 = Y0 (2 - M Y0) follows as two dependent multiplies of
// two stages each. 1/S is Y1 * 2^(14 - n) with S in units of 2^-30.
module reciprocal (
  input  logic [15:7]  stage_clock,
  input  logic [29:0]  s_c6,
  output logic [15:0]  y1_c11,
  output logic [4:0]   n_c13,
  output logic [4:0]   n_c14,
  output logic [4:0]   n_c15
);

  // seed table, round(2^24 / (257 + 2j)) with halves rounded up, entry j at bits 16j
  function automatic logic [2047:0] build_seed_table();
    logic [2047:0] seeds;
    for (int j = 0; j < 128; j++) begin
      seeds[16*j +: 16] = 16'((33554432 + 257 + 2 * j) / (2 * (257 + 2 * j)));
    end
    return seeds;
  endfunction

  localparam logic [2047:0] SEED_TABLE = build_seed_table();

  // c6: normalize and look up the seed
  logic [4:0]  leading;
  logic [29:0] normalized;
  logic [15:0] mantissa;

  always_comb begin
    leading = 5'd0;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (s_c6[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign normalized = s_c6 << (5'd29 - leading);
  assign mantissa = 16'(normalized >> 14);

  // Every seed lies between 2^15 and 2^16, so its top bit is a constant one
  // and only the 15 bits below it are registered.
  logic [15:0] mantissa_c7;
  logic [14:0] seed_c7;

  always_ff @(posedge stage_clock[7]) begin
    mantissa_c7 <= mantissa;
    seed_c7 <= SEED_TABLE[{mantissa[14:8], 4'd0} +: 15];
  end

  // c7: 2^32 + 2^15 - 1 - M Y0, carry-save
  logic [32:0] correction_sum_c8;
  logic [32:0] correction_carry_c8;
  logic [14:0] seed_c8;

  channel_product #(
    .A_WIDTH      (16),
    .B_WIDTH      (16),
    .NEGATE       (1'b1),
    .WIDTH        (33),
    .ADDEND_FREE  ('0),
    .ADDEND_FIXED (33'h1_0000_7fff),
    .RESULT_LSB   (15)
  ) u_newton_first (
    .clock  (stage_clock[8]),
    .a      (mantissa_c7),
    .b      ({1'b1, seed_c7}),
    .addend ('0),
    .sum    (correction_sum_c8),
    .carry  (correction_carry_c8)
  );

  always_ff @(posedge stage_clock[8]) begin
    seed_c8 <= seed_c7;
  end

  // c8: u = 2^17 - (M Y0 >> 15), since for P < 2^32
  // 2^17 - floor(P / 2^15) = floor((2^32 + 2^15 - 1 - P) / 2^15)
  logic [32:0] correction;

  assign correction = correction_sum_c8 + correction_carry_c8;

  logic [17:0] u_c9;
  logic [14:0] seed_c9;

  always_ff @(posedge stage_clock[9]) begin
    u_c9 <= 18'(correction >> 15);
    seed_c9 <= seed_c8;
  end

  // c9: Y0 u, carry-save
  logic [33:0] yu_sum_c10;
  logic [33:0] yu_carry_c10;

  channel_product #(
    .A_WIDTH     (18),
    .B_WIDTH     (16),
    .WIDTH       (34),
    .ADDEND_FREE ('0),
    .RESULT_LSB  (16)
  ) u_newton_second (
    .clock  (stage_clock[10]),
    .a      (u_c9),
    .b      ({1'b1, seed_c9}),
    .addend ('0),
    .sum    (yu_sum_c10),
    .carry  (yu_carry_c10)
  );

  // c10: Y1 = min(Y0 u >> 16, 65535)
  logic [33:0] yu;

  assign yu = yu_sum_c10 + yu_carry_c10;

  always_ff @(posedge stage_clock[11]) begin
    y1_c11 <= (yu > 34'hffff_ffff) ? 16'hffff : 16'(yu >> 16);
  end

  // leading-one position, carried to the update stages
  logic [15:7][4:0] n;

  always_ff @(posedge stage_clock[7]) begin
    n[7] <= leading;
  end

  for (genvar stage = 8; stage <= 15; stage++) begin : g_carry
    always_ff @(posedge stage_clock[stage]) begin
      n[stage] <= n[stage-1];
    end
  end

  assign n_c13 = n[13];
  assign n_c14 = n[14];
  assign n_c15 = n[15];

endmodule
