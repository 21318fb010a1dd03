// Proof benches of the top's statistics path, each beside a copy that holds one mutant

// Free inputs of the partition's statistics unit, registered, since every one of them comes
// from a register in the design. Bins keep the acceptance rule (at least 4 cycles apart), and
// a core reset lasts RESET_CYCLES cycles or more (the specification asks for 16). The partition
// and the top see the same synchronized reset, since both synchronize the same pin on one clock.
module statistics_inputs
  import echo_pkg::*;
#(
  parameter int RESET_CYCLES = 2
) (
  input  logic                  core_clk,
  input  logic                  core_reset_free,
  input  logic [8:2]            stage_enable_free,
  input  logic                  valid_free,
  input  logic [INDEX_BITS-1:0] index_free,
  input  logic [GROUP_BITS-1:0] group_free,
  input  logic [3:0]            flags_free,
  input  logic [5:0][15:0]      values_free,
  input  logic [15:0]           a_free,
  input  logic [31:0]           ee_free,
  output logic                  core_reset,
  output logic [8:2]            stage_clock,
  output logic                  valid_c8,
  output logic [INDEX_BITS-1:0] index_c8,
  output logic [GROUP_BITS-1:0] group_c8,
  output logic                  ends_run_c1,
  output logic                  close_c1,
  output logic                  restart_c1,
  output logic                  flush_c1,
  output logic signed [15:0]    rx_i_c5,
  output logic signed [15:0]    rx_q_c5,
  output logic signed [15:0]    echo_i_c5,
  output logic signed [15:0]    echo_q_c5,
  output logic signed [15:0]    d_i_c5,
  output logic signed [15:0]    d_q_c5,
  output logic [15:0]           a_c8,
  output logic [31:0]           ee_c8
);

  logic [8:2] stage_enable;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_free;
    stage_enable <= stage_enable_free;
    valid_c8 <= valid_free;
    index_c8 <= index_free;
    group_c8 <= group_free;
    {ends_run_c1, close_c1, restart_c1, flush_c1} <= flags_free;
    {rx_i_c5, rx_q_c5, echo_i_c5, echo_q_c5, d_i_c5, d_q_c5} <= values_free;
    a_c8 <= a_free;
    ee_c8 <= ee_free;
  end

  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk(core_clk), .enable(stage_enable[stage]), .test_enable(1'b0), .gated_clk(stage_clock[stage])
    );
  end

  // acceptance rule
  logic [2:0] recent;

  always_ff @(posedge core_clk) begin
    recent <= {recent[1:0], valid_c8};
  end

  always_comb begin
    if (recent != 3'd0)
      assume (!valid_c8);
  end

  // shortest core reset
  logic [4:0] reset_cycles;

  always_ff @(posedge core_clk) begin
    if (!core_reset)
      reset_cycles <= '0;
    else if (reset_cycles < 5'(RESET_CYCLES))
      reset_cycles <= reset_cycles + 5'd1;
  end

  always_comb begin
    if (reset_cycles != 5'd0 && reset_cycles < 5'(RESET_CYCLES))
      assume (core_reset);
  end

endmodule

// stats_channel with its record_valid reset lost, behind the same partition and record stage.
// STEPS adds the assertions that make the proof inductive; a search for a failure leaves them out.
module record_valid_proof
  import echo_pkg::*;
#(
  parameter int RESET_CYCLES = 2,
  parameter bit STEPS = 1'b1
) (
  input  logic                  core_clk,
  input  logic                  core_reset_free,
  input  logic [8:2]            stage_enable_free,
  input  logic                  valid_free,
  input  logic [INDEX_BITS-1:0] index_free,
  input  logic [GROUP_BITS-1:0] group_free,
  input  logic [3:0]            flags_free,
  input  logic [5:0][15:0]      values_free,
  input  logic [15:0]           a_free,
  input  logic [31:0]           ee_free
);

  logic                  core_reset;
  logic [8:2]            stage_clock;
  logic                  valid_c8;
  logic [INDEX_BITS-1:0] index_c8;
  logic [GROUP_BITS-1:0] group_c8;
  logic                  ends_run_c1;
  logic                  close_c1;
  logic                  restart_c1;
  logic                  flush_c1;
  logic signed [15:0]    rx_i_c5;
  logic signed [15:0]    rx_q_c5;
  logic signed [15:0]    echo_i_c5;
  logic signed [15:0]    echo_q_c5;
  logic signed [15:0]    d_i_c5;
  logic signed [15:0]    d_q_c5;
  logic [15:0]           a_c8;
  logic [31:0]           ee_c8;

  statistics_inputs #(.RESET_CYCLES(RESET_CYCLES)) u_inputs (
    .core_clk(core_clk), .core_reset_free(core_reset_free), .stage_enable_free(stage_enable_free),
    .valid_free(valid_free), .index_free(index_free), .group_free(group_free), .flags_free(flags_free),
    .values_free(values_free), .a_free(a_free), .ee_free(ee_free),
    .core_reset(core_reset), .stage_clock(stage_clock), .valid_c8(valid_c8), .index_c8(index_c8),
    .group_c8(group_c8), .ends_run_c1(ends_run_c1), .close_c1(close_c1), .restart_c1(restart_c1),
    .flush_c1(flush_c1), .rx_i_c5(rx_i_c5), .rx_q_c5(rx_q_c5), .echo_i_c5(echo_i_c5), .echo_q_c5(echo_q_c5),
    .d_i_c5(d_i_c5), .d_q_c5(d_q_c5), .a_c8(a_c8), .ee_c8(ee_c8)
  );

  logic                 stat_valid;
  logic                 stat_last;
  logic [STAT_BITS-1:0] stat_data;

  noise_statistics u_statistics (
    .core_clk(core_clk), .core_reset(core_reset), .test_enable(1'b0), .stage_clock(stage_clock),
    .valid_c8(valid_c8), .index_c8(index_c8), .group_c8(group_c8), .ends_run_c1(ends_run_c1),
    .close_c1(close_c1), .restart_c1(restart_c1), .flush_c1(flush_c1), .rx_i_c5(rx_i_c5), .rx_q_c5(rx_q_c5),
    .echo_i_c5(echo_i_c5), .echo_q_c5(echo_q_c5), .d_i_c5(d_i_c5), .d_q_c5(d_q_c5), .a_c8(a_c8), .ee_c8(ee_c8),
    .stat_valid(stat_valid), .stat_last(stat_last), .stat_data(stat_data)
  );

  logic                 record_valid;
  logic                 record_last;
  logic [STAT_BITS-1:0] record_data;

  stream_stage #(.DATA_BITS(STAT_BITS + 1)) u_record_edge (
    .clk(core_clk), .reset(core_reset), .test_enable(1'b0), .in_valid(stat_valid), .in_flag(1'b0),
    .in_data({stat_last, stat_data}), .out_valid(record_valid), .out_flag(), .out_data({record_last, record_data})
  );

  channel_stats_t stats;
  channel_stats_t stats_mutant;

  stats_channel u_stats (
    .core_clk(core_clk), .core_reset(core_reset), .test_enable(1'b0),
    .stat_valid(record_valid), .stat_last(record_last), .stat_data(record_data), .stats(stats)
  );

  stats_channel_record_valid u_stats_mutant (
    .core_clk(core_clk), .core_reset(core_reset), .test_enable(1'b0),
    .stat_valid(record_valid), .stat_last(record_last), .stat_data(record_data), .stats(stats_mutant)
  );

  // The stray valid comes only in a reset cycle, when fresh holds both copies to reload
  // their sums from the next record, and level_due is held low. The other assertions
  // carry that through the sums and the figure stages.
  always_comb assert (stats_mutant == stats);

  always_comb if (STEPS) begin
    if (u_inputs.reset_cycles != 5'd0)
      assert (!record_valid);
    assert (u_stats_mutant.record_valid == u_stats.record_valid || core_reset);
    assert (u_stats_mutant.record == u_stats.record && u_stats_mutant.record_close == u_stats.record_close);
    assert (u_stats_mutant.fresh == u_stats.fresh && u_stats_mutant.level_due == u_stats.level_due
            && u_stats_mutant.figure_due == u_stats.figure_due);
    for (int k = 0; k < 5; k++) begin
      assert (u_stats_mutant.sum[k] == u_stats.sum[k] || (u_stats.fresh && !u_stats.level_due));
      assert (u_stats_mutant.leading_shift[k] == u_stats.leading_shift[k]
              && u_stats_mutant.fraction[k] == u_stats.fraction[k] && u_stats_mutant.nonzero[k] == u_stats.nonzero[k]);
    end
  end

endmodule

// noise_statistics with bit 5 of its bin count inverted, each copy behind its own record stage
module run_bins_proof
  import echo_pkg::*;
#(
  parameter int RESET_CYCLES = 2,
  parameter bit STEPS = 1'b1
) (
  input  logic                  core_clk,
  input  logic                  core_reset_free,
  input  logic [8:2]            stage_enable_free,
  input  logic                  valid_free,
  input  logic [INDEX_BITS-1:0] index_free,
  input  logic [GROUP_BITS-1:0] group_free,
  input  logic [3:0]            flags_free,
  input  logic [5:0][15:0]      values_free,
  input  logic [15:0]           a_free,
  input  logic [31:0]           ee_free
);

  logic                  core_reset;
  logic [8:2]            stage_clock;
  logic                  valid_c8;
  logic [INDEX_BITS-1:0] index_c8;
  logic [GROUP_BITS-1:0] group_c8;
  logic                  ends_run_c1;
  logic                  close_c1;
  logic                  restart_c1;
  logic                  flush_c1;
  logic signed [15:0]    rx_i_c5;
  logic signed [15:0]    rx_q_c5;
  logic signed [15:0]    echo_i_c5;
  logic signed [15:0]    echo_q_c5;
  logic signed [15:0]    d_i_c5;
  logic signed [15:0]    d_q_c5;
  logic [15:0]           a_c8;
  logic [31:0]           ee_c8;

  statistics_inputs #(.RESET_CYCLES(RESET_CYCLES)) u_inputs (
    .core_clk(core_clk), .core_reset_free(core_reset_free), .stage_enable_free(stage_enable_free),
    .valid_free(valid_free), .index_free(index_free), .group_free(group_free), .flags_free(flags_free),
    .values_free(values_free), .a_free(a_free), .ee_free(ee_free),
    .core_reset(core_reset), .stage_clock(stage_clock), .valid_c8(valid_c8), .index_c8(index_c8),
    .group_c8(group_c8), .ends_run_c1(ends_run_c1), .close_c1(close_c1), .restart_c1(restart_c1),
    .flush_c1(flush_c1), .rx_i_c5(rx_i_c5), .rx_q_c5(rx_q_c5), .echo_i_c5(echo_i_c5), .echo_q_c5(echo_q_c5),
    .d_i_c5(d_i_c5), .d_q_c5(d_q_c5), .a_c8(a_c8), .ee_c8(ee_c8)
  );

  logic [1:0]                stat_valid;
  logic [1:0]                stat_last;
  logic [1:0][STAT_BITS-1:0] stat_data;

  noise_statistics u_statistics (
    .core_clk(core_clk), .core_reset(core_reset), .test_enable(1'b0), .stage_clock(stage_clock),
    .valid_c8(valid_c8), .index_c8(index_c8), .group_c8(group_c8), .ends_run_c1(ends_run_c1),
    .close_c1(close_c1), .restart_c1(restart_c1), .flush_c1(flush_c1), .rx_i_c5(rx_i_c5), .rx_q_c5(rx_q_c5),
    .echo_i_c5(echo_i_c5), .echo_q_c5(echo_q_c5), .d_i_c5(d_i_c5), .d_q_c5(d_q_c5), .a_c8(a_c8), .ee_c8(ee_c8),
    .stat_valid(stat_valid[0]), .stat_last(stat_last[0]), .stat_data(stat_data[0])
  );

  noise_statistics_run_bins u_statistics_mutant (
    .core_clk(core_clk), .core_reset(core_reset), .test_enable(1'b0), .stage_clock(stage_clock),
    .valid_c8(valid_c8), .index_c8(index_c8), .group_c8(group_c8), .ends_run_c1(ends_run_c1),
    .close_c1(close_c1), .restart_c1(restart_c1), .flush_c1(flush_c1), .rx_i_c5(rx_i_c5), .rx_q_c5(rx_q_c5),
    .echo_i_c5(echo_i_c5), .echo_q_c5(echo_q_c5), .d_i_c5(d_i_c5), .d_q_c5(d_q_c5), .a_c8(a_c8), .ee_c8(ee_c8),
    .stat_valid(stat_valid[1]), .stat_last(stat_last[1]), .stat_data(stat_data[1])
  );

  channel_stats_t [1:0] stats;

  for (genvar copy = 0; copy < 2; copy++) begin : g_top
    logic                 record_valid;
    logic                 record_last;
    logic [STAT_BITS-1:0] record_data;

    stream_stage #(.DATA_BITS(STAT_BITS + 1)) u_record_edge (
      .clk(core_clk), .reset(core_reset), .test_enable(1'b0), .in_valid(stat_valid[copy]), .in_flag(1'b0),
      .in_data({stat_last[copy], stat_data[copy]}), .out_valid(record_valid), .out_flag(),
      .out_data({record_last, record_data})
    );

    stats_channel u_stats (
      .core_clk(core_clk), .core_reset(core_reset), .test_enable(1'b0),
      .stat_valid(record_valid), .stat_last(record_last), .stat_data(record_data), .stats(stats[copy])
    );
  end

  always_comb assert (stats[1] == stats[0]);

  // The bin count sits in bits 151:140 of the record, bits 31:20 of its first beat. The
  // assertions below follow it: in the partition until the first shift, in the record stage
  // while it holds a first beat, and in the channel statistics unit 40 bits higher with each
  // beat, so that it has left the unit's 140 bits when the fourth beat arrives.
  localparam logic [159:0] BINS_FIELD = 160'hfff << 140;
  localparam logic [40:0] BINS_BEAT = 41'hfff << 20;
  localparam logic [139:0] BINS_SHIFTED = (140'hfff << 20) | (140'hfff << 60) | (140'hfff << 100);

  logic [1:0] stage_beat;

  always_ff @(posedge core_clk) begin
    if (stat_valid[0])
      stage_beat <= u_statistics.beat;
  end

  logic [159:0] shift_change;
  logic [40:0]  stage_change;
  logic [139:0] record_change;

  assign shift_change = u_statistics.record_shift ^ u_statistics_mutant.record_shift;
  assign stage_change = {g_top[0].record_last, g_top[0].record_data} ^ {g_top[1].record_last, g_top[1].record_data};
  assign record_change = g_top[0].u_stats.record ^ g_top[1].u_stats.record;

  always_comb if (STEPS) begin
    assert ((shift_change & ~BINS_FIELD) == '0);
    assert (shift_change == '0 || !u_statistics.active || u_statistics.beat == 2'd0);
    assert (u_statistics_mutant.active == u_statistics.active && u_statistics_mutant.beat == u_statistics.beat
            && u_statistics_mutant.stat_last == u_statistics.stat_last
            && u_statistics_mutant.flush_pending == u_statistics.flush_pending
            && u_statistics_mutant.run_group == u_statistics.run_group
            && u_statistics_mutant.sum_pref == u_statistics.sum_pref
            && u_statistics_mutant.sum_pecho == u_statistics.sum_pecho
            && u_statistics_mutant.sum_prx == u_statistics.sum_prx
            && u_statistics_mutant.sum_pres == u_statistics.sum_pres
            && u_statistics_mutant.sum_pdrift == u_statistics.sum_pdrift);
    assert (!u_statistics.stat_last || (u_statistics.active && u_statistics.beat == 2'd3));
    if (u_statistics.active && u_statistics.beat != 2'd0)
      assert (g_top[0].record_valid && stage_beat == u_statistics.beat - 2'd1);

    assert (g_top[1].record_valid == g_top[0].record_valid);
    assert ((stage_change & ~BINS_BEAT) == '0);
    if (g_top[0].record_valid) begin
      assert (stage_change == '0 || stage_beat == 2'd0);
      assert (!g_top[0].record_last || stage_beat == 2'd3);
      if (stage_beat == 2'd2)
        assert (record_change[59:0] == '0);
      if (stage_beat == 2'd3)
        assert (record_change[99:0] == '0);
    end

    assert ((record_change & ~BINS_SHIFTED) == '0);
    if (g_top[0].u_stats.record_valid)
      assert (record_change == '0);
    assert (g_top[1].u_stats.record_valid == g_top[0].u_stats.record_valid
            && g_top[1].u_stats.record_close == g_top[0].u_stats.record_close
            && g_top[1].u_stats.fresh == g_top[0].u_stats.fresh
            && g_top[1].u_stats.level_due == g_top[0].u_stats.level_due
            && g_top[1].u_stats.figure_due == g_top[0].u_stats.figure_due
            && g_top[1].u_stats.stats == g_top[0].u_stats.stats);
    for (int k = 0; k < 5; k++) begin
      assert (g_top[1].u_stats.sum[k] == g_top[0].u_stats.sum[k]);
      assert (g_top[1].u_stats.leading_shift[k] == g_top[0].u_stats.leading_shift[k]
              && g_top[1].u_stats.fraction[k] == g_top[0].u_stats.fraction[k]
              && g_top[1].u_stats.nonzero[k] == g_top[0].u_stats.nonzero[k]);
    end
  end

endmodule
