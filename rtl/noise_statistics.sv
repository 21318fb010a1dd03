// Group run sums and the 160-bit group records on the statistics port.
// The sequencer decides in c0 where runs end. Here, in c8, each bin of a run
// adds its five powers, and a run that ends is copied into the record register
// and shifted out in four 40-bit beats. A bin at index 1919 also flushes its own
// run, one cycle later or, when it has just ended the run before, right after
// that record's last beat. The next bin can not end a run before then.
module noise_statistics
  import echo_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  test_enable,
  input  logic [8:2]            stage_clock,
  input  logic                  valid_c8,
  input  logic [INDEX_BITS-1:0] index_c8,
  input  logic [GROUP_BITS-1:0] group_c8,
  input  logic                  ends_run_c1,
  input  logic                  close_c1,
  input  logic                  restart_c1,
  input  logic                  flush_c1,
  input  logic signed [15:0]    rx_i_c5,
  input  logic signed [15:0]    rx_q_c5,
  input  logic signed [15:0]    echo_i_c5,
  input  logic signed [15:0]    echo_q_c5,
  input  logic signed [15:0]    d_i_c5,
  input  logic signed [15:0]    d_q_c5,
  input  logic [15:0]           a_c8,
  input  logic [31:0]           ee_c8,
  output logic                  stat_valid,
  output logic                  stat_last,
  output logic [STAT_BITS-1:0]  stat_data
);

  // run flags from the sequencer
  logic [8:1] ends_run;
  logic [8:1] close;
  logic [8:1] restart;
  logic [8:1] flush;

  always_comb ends_run[1] = ends_run_c1;
  always_comb close[1] = close_c1;
  always_comb restart[1] = restart_c1;
  always_comb flush[1] = flush_c1;

  for (genvar stage = 2; stage <= 8; stage++) begin : g_carry
    always_ff @(posedge stage_clock[stage]) begin
      ends_run[stage] <= ends_run[stage-1];
      close[stage] <= close[stage-1];
      restart[stage] <= restart[stage-1];
      flush[stage] <= flush[stage-1];
    end
  end

  // c5: powers of rx, echo and d, carry-save
  for (genvar power = 0; power < 3; power++) begin : g_power
    // powers: rx, echo, d
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic [31:0]        sum_c6;
    logic [31:0]        carry_c6;

    assign value_i = (power == 0) ? rx_i_c5 : (power == 1) ? echo_i_c5 : d_i_c5;
    assign value_q = (power == 0) ? rx_q_c5 : (power == 1) ? echo_q_c5 : d_q_c5;

    channel_product #(
      .A_WIDTH     (16),
      .B_WIDTH     (16),
      .A_SIGNED    (1'b1),
      .B_SIGNED    (1'b1),
      .TERMS       (2),
      .WIDTH       (32),
      .ADDEND_FREE ('0),
      .RESULT_LSB  (16)
    ) u_square (
      .clock  (stage_clock[6]),
      .a      ({value_q, value_i}),
      .b      ({value_q, value_i}),
      .addend ('0),
      .sum    (sum_c6),
      .carry  (carry_c6)
    );
  end

  // c6: a sum of two squares of s16 is at most 2^31, so >> 16 needs no limit
  function automatic logic [15:0] power_of(input logic [31:0] sum, input logic [31:0] carry);
    return 16'((sum + carry) >> 16);
  endfunction

  logic [8:6][15:0] prx;
  logic [8:6][15:0] pecho;
  logic [8:6][15:0] pdrift;

  always_comb prx[6] = power_of(g_power[0].sum_c6, g_power[0].carry_c6);
  always_comb pecho[6] = power_of(g_power[1].sum_c6, g_power[1].carry_c6);
  always_comb pdrift[6] = power_of(g_power[2].sum_c6, g_power[2].carry_c6);

  for (genvar stage = 7; stage <= 8; stage++) begin : g_carry_power
    always_ff @(posedge stage_clock[stage]) begin
      prx[stage] <= prx[stage-1];
      pecho[stage] <= pecho[stage-1];
      pdrift[stage] <= pdrift[stage-1];
    end
  end

  // c8: run sums
  logic                  joins;
  logic                  run_clock;
  logic [GROUP_BITS-1:0] run_group;
  logic [COUNT_BITS-1:0] run_bins;
  logic [SUM_BITS-1:0]   sum_pref;
  logic [SUM_BITS-1:0]   sum_pecho;
  logic [SUM_BITS-1:0]   sum_prx;
  logic [SUM_BITS-1:0]   sum_pres;
  logic [SUM_BITS-1:0]   sum_pdrift;

  assign joins = valid_c8 & (index_c8 < INDEX_BITS'(ACTIVE_BINS));

  clock_gate u_run_gate (
    .clk         (core_clk),
    .enable      (joins),
    .test_enable (test_enable),
    .gated_clk   (run_clock)
  );

  always_ff @(posedge run_clock) begin
    if (restart[8]) begin
      run_group <= group_c8;
      run_bins <= COUNT_BITS'(1);
      sum_pref <= SUM_BITS'(a_c8);
      sum_pecho <= SUM_BITS'(pecho[8]);
      sum_prx <= SUM_BITS'(prx[8]);
      sum_pres <= SUM_BITS'(ee_c8 >> 16);
      sum_pdrift <= SUM_BITS'(pdrift[8]);
    end else begin
      run_bins <= run_bins + COUNT_BITS'(1);
      sum_pref <= sum_pref + SUM_BITS'(a_c8);
      sum_pecho <= sum_pecho + SUM_BITS'(pecho[8]);
      sum_prx <= sum_prx + SUM_BITS'(prx[8]);
      sum_pres <= sum_pres + SUM_BITS'(ee_c8 >> 16);
      sum_pdrift <= sum_pdrift + SUM_BITS'(pdrift[8]);
    end
  end

  // record register and beats
  logic          flush_pending;
  logic          active;
  logic [1:0]    beat;
  logic          free;
  logic          load_run;
  logic          load_flush;
  logic          load;
  group_record_t record;
  logic [RECORD_BITS-1:0] record_shift;
  logic          record_clock;

  assign free = ~active | (beat == 2'd3);
  assign load_run = valid_c8 & ends_run[8];
  assign load_flush = flush_pending & free & ~load_run;
  assign load = load_run | load_flush;

  assign record = {load_flush | close[8], 1'b0, 6'(run_group), run_bins, sum_pref, sum_pecho, sum_prx, sum_pres, sum_pdrift};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flush_pending <= 1'b0;
      active <= 1'b0;
      beat <= 2'd0;
      stat_last <= 1'b0;
    end else begin
      flush_pending <= (flush_pending & ~load_flush) | (valid_c8 & flush[8]);
      if (load) begin
        active <= 1'b1;
        beat <= 2'd0;
      end else if (active) begin
        active <= beat != 2'd3;
        beat <= beat + 2'd1;
      end
      stat_last <= ~load & active & (beat == 2'd2);
    end
  end

  clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (load | active),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (load) begin
      record_shift <= record;
    end else begin
      record_shift <= record_shift << STAT_BITS;
    end
  end

  assign stat_valid = active;
  assign stat_data = record_shift[RECORD_BITS-1 -: STAT_BITS];

endmodule
