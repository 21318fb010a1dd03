// Echo prediction and cancellation, c2 to the output register in c6.
// The predicted coefficient h' = h + d is formed straight from the read mux in
// c2, so that the complex multiply h' * ref gets c3 and c4 and the subtraction
// e = rx - echo has c5 to itself. The multiply splits ref into a signed upper
// and an unsigned lower 6-bit half; c3 forms the two half sums of each part.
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
  input  logic signed [15:0] h_i_c2,
  input  logic signed [15:0] h_q_c2,
  input  logic signed [15:0] d_i_c2,
  input  logic signed [15:0] d_q_c2,
  input  logic               cancel_enable_c5,
  output logic               out_sym_start,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic signed [15:0] hp_i_c3,
  output logic signed [15:0] hp_q_c3,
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

  assign sym_start[1] = sym_start_c1;
  assign rx_i[1] = rx_i_c1;
  assign rx_q[1] = rx_q_c1;
  assign ref_i[1] = ref_i_c1;
  assign ref_q[1] = ref_q_c1;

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

  // c2: predicted coefficient
  always_ff @(posedge stage_clock[3]) begin
    hp_i_c3 <= sat16(24'(h_i_c2) + 24'(d_i_c2));
    hp_q_c3 <= sat16(24'(h_q_c2) + 24'(d_q_c2));
  end

  // c3: complex multiply, half products
  logic signed [6:0]  ref_i_low;
  logic signed [6:0]  ref_q_low;
  logic signed [5:0]  ref_i_high;
  logic signed [5:0]  ref_q_high;
  logic signed [23:0] real_low;
  logic signed [23:0] real_high;
  logic signed [23:0] imag_low;
  logic signed [23:0] imag_high;

  logic signed [11:0] ref_i_c3;
  logic signed [11:0] ref_q_c3;

  assign ref_i_c3 = ref_i[3];
  assign ref_q_c3 = ref_q[3];
  assign ref_i_low = {1'b0, ref_i_c3[5:0]};
  assign ref_q_low = {1'b0, ref_q_c3[5:0]};
  assign ref_i_high = ref_i_c3[11:6];
  assign ref_q_high = ref_q_c3[11:6];

  assign real_low = 24'(hp_i_c3) * 24'(ref_i_low) - 24'(hp_q_c3) * 24'(ref_q_low);
  assign real_high = 24'(hp_i_c3) * 24'(ref_i_high) - 24'(hp_q_c3) * 24'(ref_q_high);
  assign imag_low = 24'(hp_i_c3) * 24'(ref_q_low) + 24'(hp_q_c3) * 24'(ref_i_low);
  assign imag_high = 24'(hp_i_c3) * 24'(ref_q_high) + 24'(hp_q_c3) * 24'(ref_i_high);

  logic signed [23:0] real_low_c4;
  logic signed [23:0] real_high_c4;
  logic signed [23:0] imag_low_c4;
  logic signed [23:0] imag_high_c4;

  always_ff @(posedge stage_clock[4]) begin
    real_low_c4 <= real_low;
    real_high_c4 <= real_high;
    imag_low_c4 <= imag_low;
    imag_high_c4 <= imag_high;
  end

  // c4: echo = sat16(rnd(h' * ref, 10))
  logic signed [29:0] echo_real;
  logic signed [29:0] echo_imag;

  assign echo_real = (30'(real_high_c4) <<< 6) + 30'(real_low_c4) + 30'sd512;
  assign echo_imag = (30'(imag_high_c4) <<< 6) + 30'(imag_low_c4) + 30'sd512;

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
