// Echo prediction and cancellation, c3 to the output register in c6.
// The state word already holds the predicted coefficient h' = h + d, so the
// complex multiply h' * ref takes it straight from the word register in c3 and
// c4, and the subtraction e = rx - echo has c5 to itself.
module cancel_path (
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic [6:2]         stage_clock,
  input  logic               valid_c5,
  input  logic               sym_start_c1,
  input  logic signed [15:0] rx_i_c1,
  input  logic signed [15:0] rx_q_c1,
  input  logic signed [11:0] ref_i_c1,
  input  logic signed [11:0] ref_q_c1,
  input  logic signed [15:0] hp_i_c3,
  input  logic signed [15:0] hp_q_c3,
  input  logic               cancel_enable_c5,
  output logic               out_sym_start,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic signed [15:0] echo_i_c5,
  output logic signed [15:0] echo_q_c5,
  output logic signed [15:0] rx_i_c5,
  output logic signed [15:0] rx_q_c5,
  output logic signed [15:0] e_i_c6,
  output logic signed [15:0] e_q_c6,
  output logic signed [11:0] ref_i_c6,
  output logic signed [11:0] ref_q_c6
);

  function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // carried fields
  logic [5:1]       sym_start;
  logic [5:1][15:0] rx_i;
  logic [5:1][15:0] rx_q;
  logic [6:1][11:0] ref_i;
  logic [6:1][11:0] ref_q;

  always_comb sym_start[1] = sym_start_c1;
  always_comb rx_i[1] = rx_i_c1;
  always_comb rx_q[1] = rx_q_c1;
  always_comb ref_i[1] = ref_i_c1;
  always_comb ref_q[1] = ref_q_c1;

  for (genvar stage = 2; stage <= 6; stage++) begin : g_carry
    if (stage <= 5) begin : g_receive
      always_ff @(posedge stage_clock[stage]) begin
        sym_start[stage] <= sym_start[stage-1];
        rx_i[stage] <= rx_i[stage-1];
        rx_q[stage] <= rx_q[stage-1];
      end
    end
    always_ff @(posedge stage_clock[stage]) begin
      ref_i[stage] <= ref_i[stage-1];
      ref_q[stage] <= ref_q[stage-1];
    end
  end

  assign rx_i_c5 = rx_i[5];
  assign rx_q_c5 = rx_q[5];
  assign ref_i_c6 = ref_i[6];
  assign ref_q_c6 = ref_q[6];

  // c3: complex multiply with the rounding term, carry-save
  logic signed [11:0] ref_i_c3;
  logic signed [11:0] ref_q_c3;
  logic [29:0]        real_sum_c4;
  logic [29:0]        real_carry_c4;
  logic [29:0]        imag_sum_c4;
  logic [29:0]        imag_carry_c4;

  assign ref_i_c3 = ref_i[3];
  assign ref_q_c3 = ref_q[3];

  channel_product #(
    .A_WIDTH      (16),
    .B_WIDTH      (12),
    .A_SIGNED     (1'b1),
    .B_SIGNED     (1'b1),
    .TERMS        (2),
    .NEGATE       (2'b10),
    .WIDTH        (30),
    .ADDEND_FREE  ('0),
    .ADDEND_FIXED (30'd512),
    .RESULT_LSB   (10)
  ) u_real (
    .clock  (stage_clock[4]),
    .a      ({hp_q_c3, hp_i_c3}),
    .b      ({ref_q_c3, ref_i_c3}),
    .addend ('0),
    .sum    (real_sum_c4),
    .carry  (real_carry_c4)
  );

  channel_product #(
    .A_WIDTH      (16),
    .B_WIDTH      (12),
    .A_SIGNED     (1'b1),
    .B_SIGNED     (1'b1),
    .TERMS        (2),
    .WIDTH        (30),
    .ADDEND_FREE  ('0),
    .ADDEND_FIXED (30'd512),
    .RESULT_LSB   (10)
  ) u_imag (
    .clock  (stage_clock[4]),
    .a      ({hp_q_c3, hp_i_c3}),
    .b      ({ref_i_c3, ref_q_c3}),
    .addend ('0),
    .sum    (imag_sum_c4),
    .carry  (imag_carry_c4)
  );

  // c4: echo = sat16(rnd(h' * ref, 10))
  logic signed [29:0] echo_real;
  logic signed [29:0] echo_imag;

  assign echo_real = real_sum_c4 + real_carry_c4;
  assign echo_imag = imag_sum_c4 + imag_carry_c4;

  always_ff @(posedge stage_clock[5]) begin
    echo_i_c5 <= sat16(24'(echo_real >>> 10));
    echo_q_c5 <= sat16(24'(echo_imag >>> 10));
  end

  // c5: cancelled bin and output register
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;

  assign e_i = sat16(24'($signed(rx_i[5])) - 24'(echo_i_c5));
  assign e_q = sat16(24'($signed(rx_q[5])) - 24'(echo_q_c5));

  always_ff @(posedge stage_clock[6]) begin
    e_i_c6 <= e_i;
    e_q_c6 <= e_q;
    out_i <= cancel_enable_c5 ? e_i : rx_i[5];
    out_q <= cancel_enable_c5 ? e_q : rx_q[5];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_sym_start <= 1'b0;
    end else begin
      out_sym_start <= valid_c5 & sym_start[5];
    end
  end

endmodule
