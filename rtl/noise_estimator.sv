// Process-noise scales per subcarrier group, read in c1 and updated in c15.
// The read in c1 feeds q11 = s q_level >> 12 for the prediction. The update is a
// read-modify-write of the group's current scale with an increment formed from
// the bin's own NIS, so no increment is lost while bins of one group overlap.
// The current scale is read in c14, since no bin can write in that cycle (a
// writer would have entered one cycle after this bin).
module noise_estimator
  import echo_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  test_enable,
  input  logic [3:2]            predict_clock,
  input  logic [15:12]          update_clock,
  input  logic [INDEX_BITS-1:0] index_c1,
  input  logic [NOISE_GROUPS-1:0] group_select_c1,
  input  logic [15:0]           q_level_c1,
  input  logic [3:0]            q_drift_shift_c2,
  input  logic [31:0]           ee_c11,
  input  logic [15:0]           y1_c11,
  input  logic [4:0]            n_c13,
  input  logic [15:0]           nis_target_c14,
  input  logic [3:0]            nis_shift_c14,
  input  logic [GROUP_BITS-1:0] group_c14,
  input  logic [GROUP_BITS-1:0] group_c15,
  input  logic                  update_c15,
  output logic [15:0]           q11_c3,
  output logic [15:0]           q22_c3
);

  logic [NOISE_GROUPS-1:0][15:0] scale;

  // The scales are passed in, not read from the module, so that every
  // simulator re-evaluates a read when a scale changes.
  function automatic logic [15:0] scale_of(input logic [NOISE_GROUPS-1:0][15:0] scales, input logic [GROUP_BITS-1:0] group);
    logic [15:0] selected;
    selected = '0;
    for (int entry = 0; entry < NOISE_GROUPS; entry++) begin
      if (group == GROUP_BITS'(entry)) begin
        selected = scales[entry];
      end
    end
    return selected;
  endfunction

  // The c1 read takes a one-hot select, so that it is an AND-OR in front of the
  // process-noise multiply rather than a decode and a chain of multiplexers.
  function automatic logic [15:0] scale_selected(input logic [NOISE_GROUPS-1:0][15:0] scales,
                                                 input logic [NOISE_GROUPS-1:0] select);
    logic [15:0] selected;
    selected = '0;
    for (int entry = 0; entry < NOISE_GROUPS; entry++) begin
      selected = selected | (scales[entry] & {16{select[entry]}});
    end
    return selected;
  endfunction

  // c1: group scale, 1.0 outside the active subcarriers, times q_level in carry-save form
  logic [15:0] scale_read;
  logic [31:0] q_sum_c2;
  logic [31:0] q_carry_c2;

  assign scale_read = (index_c1 < INDEX_BITS'(ACTIVE_BINS)) ? scale_selected(scale, group_select_c1) : SCALE_ONE;

  channel_product #(
    .A_WIDTH     (16),
    .B_WIDTH     (16),
    .WIDTH       (32),
    .ADDEND_FREE ('0),
    .RESULT_LSB  (12)
  ) u_process_noise (
    .clock  (predict_clock[2]),
    .a      (scale_read),
    .b      (q_level_c1),
    .addend ('0),
    .sum    (q_sum_c2),
    .carry  (q_carry_c2)
  );

  // c2: q11 = min(s q_level >> 12, 65535)
  logic [31:0] q_product;

  assign q_product = q_sum_c2 + q_carry_c2;

  logic [15:0] q11;

  assign q11 = (q_product > 32'h0fff_ffff) ? 16'hffff : 16'(q_product >> 12);

  always_ff @(posedge predict_clock[3]) begin
    q11_c3 <= q11;
    q22_c3 <= q11 >> q_drift_shift_c2;
  end

  // c11: ee Y1, carry-save
  logic [47:0] nis_sum_c12;
  logic [47:0] nis_carry_c12;

  channel_product #(
    .A_WIDTH     (32),
    .B_WIDTH     (16),
    .WIDTH       (48),
    .ADDEND_FREE ('0),
    .RESULT_LSB  (8)
  ) u_nis (
    .clock  (update_clock[12]),
    .a      (ee_c11),
    .b      (y1_c11),
    .addend ('0),
    .sum    (nis_sum_c12),
    .carry  (nis_carry_c12)
  );

  // c12: the product without its low 8 bits, which every shift below drops
  logic [47:8] nis_product_c13;

  always_ff @(posedge update_clock[13]) begin
    nis_product_c13 <= 40'((nis_sum_c12 + nis_carry_c12) >> 8);
  end

  // c13: NIS = min(ee Y1 >> (8 + n), 65535)
  logic [39:0] nis_shifted;
  logic [15:0] nis_c14;

  assign nis_shifted = nis_product_c13 >> n_c13;

  always_ff @(posedge update_clock[14]) begin
    nis_c14 <= (nis_shifted[39:16] != 24'd0) ? 16'hffff : nis_shifted[15:0];
  end

  // c14: increment and the group's current scale
  logic signed [16:0] increment_c15;
  logic [15:0]        scale_c15;

  always_ff @(posedge update_clock[15]) begin
    increment_c15 <= $signed(17'(nis_c14) - 17'(nis_target_c14)) >>> nis_shift_c14;
    scale_c15 <= scale_of(scale, group_c14);
  end

  // c15: read-modify-write, limited to 64..65535
  logic signed [17:0] scale_sum;
  logic [15:0]        scale_new;

  assign scale_sum = 18'(scale_c15) + 18'(increment_c15);

  always_comb begin
    if (scale_sum < 18'sd64) begin
      scale_new = SCALE_MIN;
    end else if (scale_sum > 18'sd65535) begin
      scale_new = SCALE_MAX;
    end else begin
      scale_new = scale_sum[15:0];
    end
  end

  logic scale_clock;

  clock_gate u_scale_gate (
    .clk         (core_clk),
    .enable      (update_c15 | core_reset),
    .test_enable (test_enable),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    for (int entry = 0; entry < NOISE_GROUPS; entry++) begin
      if (core_reset) begin
        scale[entry] <= SCALE_ONE;
      end else if (group_c15 == GROUP_BITS'(entry)) begin
        scale[entry] <= scale_new;
      end
    end
  end

endmodule
