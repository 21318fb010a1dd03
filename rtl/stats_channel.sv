// Statistics of one channel from its partition's group records.
// Four beats are shifted into a record, whose five sums are added into the
// channel's running sums. A record with the close flag also starts two stages
// that turn the sums into log figures L(x) = 256*floor(log2 x) + the 8 bits
// below the leading one, latch ERL, CANCEL and DRIFT, and count the symbol.
module stats_channel (
  input  logic core_clk,
  input  logic core_reset,
  input  logic test_enable,
  input  logic stat_valid,
  input  logic stat_last,
  input  logic [39:0] stat_data,
  output echo_pkg::channel_stats_t stats
);

  localparam int SUMS = 5;
  localparam int SUM_BITS = 28;
  localparam int LEVEL_BITS = 13;

  // Record assembly. Bits 158:140 (group and bin count) are not needed here,
  // so only the low 140 bits are shifted in, and the close flag is caught
  // before it leaves.
  logic record_clk;
  logic [139:0] record;
  logic record_close;
  logic record_valid;

  clock_gate u_record_gate (
    .clk(core_clk),
    .enable(stat_valid),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {record[99:0], stat_data};
    if (stat_last) begin
      record_close <= record[119];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= stat_valid && stat_last;
    end
  end

  // record fields: pref, pecho, prx, pres, pdrift
  logic [SUM_BITS-1:0] field [SUMS];

  assign field[0] = record[139:112];
  assign field[1] = record[111:84];
  assign field[2] = record[83:56];
  assign field[3] = record[55:28];
  assign field[4] = record[27:0];

  // Running sums. After a close they keep the symbol's totals for the figure
  // stages, and the next record starts from zero instead. Records are at least
  // four cycles apart, so the totals are stable for both stages.
  logic sums_clk;
  logic fresh;
  logic [SUM_BITS-1:0] sum [SUMS];

  clock_gate u_sums_gate (
    .clk(core_clk),
    .enable(record_valid),
    .test_enable(test_enable),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int k = 0; k < SUMS; k++) begin
      if (fresh) begin
        sum[k] <= field[k];
      end else begin
        sum[k] <= sum[k] + field[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fresh <= 1'b1;
    end else if (record_valid) begin
      fresh <= record_close;
    end
  end

  // Normalized totals. The leading one is shifted up to bit 31 in steps of
  // 16, 8, 4, 2 and 1, and the steps taken give its position. The position
  // itself is formed in the next stage to keep this one short.
  logic level_due;
  logic level_clk;
  logic [4:0] shift [SUMS];
  logic [31:0] normalized [SUMS];
  logic [4:0] leading_shift [SUMS];
  logic [7:0] fraction [SUMS];
  logic nonzero [SUMS];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      level_due <= 1'b0;
    end else begin
      level_due <= record_valid && record_close;
    end
  end

  always_comb begin
    for (int k = 0; k < SUMS; k++) begin
      normalized[k] = {sum[k], 4'd0};
      shift[k][4] = normalized[k][31:16] == 16'd0;
      if (shift[k][4]) begin
        normalized[k] = normalized[k] << 16;
      end
      shift[k][3] = normalized[k][31:24] == 8'd0;
      if (shift[k][3]) begin
        normalized[k] = normalized[k] << 8;
      end
      shift[k][2] = normalized[k][31:28] == 4'd0;
      if (shift[k][2]) begin
        normalized[k] = normalized[k] << 4;
      end
      shift[k][1] = normalized[k][31:30] == 2'd0;
      if (shift[k][1]) begin
        normalized[k] = normalized[k] << 2;
      end
      shift[k][0] = !normalized[k][31];
      if (shift[k][0]) begin
        normalized[k] = normalized[k] << 1;
      end
    end
  end

  clock_gate u_level_gate (
    .clk(core_clk),
    .enable(level_due),
    .test_enable(test_enable),
    .gated_clk(level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int k = 0; k < SUMS; k++) begin
      leading_shift[k] <= shift[k];
      fraction[k] <= normalized[k][30:23];
      nonzero[k] <= normalized[k][31];
    end
  end

  // figures, with L(0) = L(1) = 0
  logic figure_due;
  logic figure_clk;
  logic [LEVEL_BITS-1:0] level [SUMS];

  always_comb begin
    for (int k = 0; k < SUMS; k++) begin
      if (nonzero[k]) begin
        level[k] = {5'd27 - leading_shift[k], fraction[k]};
      end else begin
        level[k] = '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      figure_due <= 1'b0;
    end else begin
      figure_due <= level_due;
    end
  end

  clock_gate u_figure_gate (
    .clk(core_clk),
    .enable(figure_due || core_reset),
    .test_enable(test_enable),
    .gated_clk(figure_clk)
  );

  always_ff @(posedge figure_clk) begin
    if (core_reset) begin
      stats <= '0;
    end else begin
      stats.erl <= 16'($signed({1'b0, level[0]}) - $signed({1'b0, level[1]}));
      stats.cancel <= 16'($signed({1'b0, level[2]}) - $signed({1'b0, level[3]}));
      stats.drift <= 16'(level[4]);
      stats.symbols <= stats.symbols + 16'd1;
    end
  end

endmodule
