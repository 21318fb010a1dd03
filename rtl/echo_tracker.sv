// Echo tracker top level: six echo_channel partitions, their stream stages,
// the channel statistics and the top's ring node
module echo_tracker (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  // channel 0
  input  logic rx0_valid,
  input  logic rx0_sym_start,
  input  logic [10:0] rx0_index,
  input  logic [15:0] rx0_i,
  input  logic [15:0] rx0_q,
  input  logic [11:0] ref0_i,
  input  logic [11:0] ref0_q,
  output logic out0_valid,
  output logic out0_sym_start,
  output logic [10:0] out0_index,
  output logic [15:0] out0_i,
  output logic [15:0] out0_q,

  // channel 1
  input  logic rx1_valid,
  input  logic rx1_sym_start,
  input  logic [10:0] rx1_index,
  input  logic [15:0] rx1_i,
  input  logic [15:0] rx1_q,
  input  logic [11:0] ref1_i,
  input  logic [11:0] ref1_q,
  output logic out1_valid,
  output logic out1_sym_start,
  output logic [10:0] out1_index,
  output logic [15:0] out1_i,
  output logic [15:0] out1_q,

  // channel 2
  input  logic rx2_valid,
  input  logic rx2_sym_start,
  input  logic [10:0] rx2_index,
  input  logic [15:0] rx2_i,
  input  logic [15:0] rx2_q,
  input  logic [11:0] ref2_i,
  input  logic [11:0] ref2_q,
  output logic out2_valid,
  output logic out2_sym_start,
  output logic [10:0] out2_index,
  output logic [15:0] out2_i,
  output logic [15:0] out2_q,

  // channel 3
  input  logic rx3_valid,
  input  logic rx3_sym_start,
  input  logic [10:0] rx3_index,
  input  logic [15:0] rx3_i,
  input  logic [15:0] rx3_q,
  input  logic [11:0] ref3_i,
  input  logic [11:0] ref3_q,
  output logic out3_valid,
  output logic out3_sym_start,
  output logic [10:0] out3_index,
  output logic [15:0] out3_i,
  output logic [15:0] out3_q,

  // channel 4
  input  logic rx4_valid,
  input  logic rx4_sym_start,
  input  logic [10:0] rx4_index,
  input  logic [15:0] rx4_i,
  input  logic [15:0] rx4_q,
  input  logic [11:0] ref4_i,
  input  logic [11:0] ref4_q,
  output logic out4_valid,
  output logic out4_sym_start,
  output logic [10:0] out4_index,
  output logic [15:0] out4_i,
  output logic [15:0] out4_q,

  // channel 5
  input  logic rx5_valid,
  input  logic rx5_sym_start,
  input  logic [10:0] rx5_index,
  input  logic [15:0] rx5_i,
  input  logic [15:0] rx5_q,
  input  logic [11:0] ref5_i,
  input  logic [11:0] ref5_q,
  output logic out5_valid,
  output logic out5_sym_start,
  output logic [10:0] out5_index,
  output logic [15:0] out5_i,
  output logic [15:0] out5_q,

  // register ring
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  // scan_in[32:30] reach the top's own chains only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [echo_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [echo_pkg::SCAN_CHAINS-1:0] scan_out
);

  import echo_pkg::*;

  localparam int INPUT_BITS = 1 + INDEX_BITS + 2 * RX_BITS + 2 * REF_BITS;
  localparam int OUTPUT_BITS = INDEX_BITS + 2 * RX_BITS;
  localparam int BEAT_BITS = 1 + STAT_BITS;

  // reset synchronizers and test enable
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset;
  logic ring_reset;
  logic test_enable;

  sync_2ff u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_reset_n)
  );

  sync_2ff u_ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;
  assign test_enable = scan_en | test_mode;

  // west pins
  logic pin_valid [CHANNELS];
  logic [INPUT_BITS-1:0] pin_bins [CHANNELS];

  assign pin_valid[0] = rx0_valid;
  assign pin_bins[0] = {rx0_sym_start, rx0_index, rx0_i, rx0_q, ref0_i, ref0_q};
  assign pin_valid[1] = rx1_valid;
  assign pin_bins[1] = {rx1_sym_start, rx1_index, rx1_i, rx1_q, ref1_i, ref1_q};
  assign pin_valid[2] = rx2_valid;
  assign pin_bins[2] = {rx2_sym_start, rx2_index, rx2_i, rx2_q, ref2_i, ref2_q};
  assign pin_valid[3] = rx3_valid;
  assign pin_bins[3] = {rx3_sym_start, rx3_index, rx3_i, rx3_q, ref3_i, ref3_q};
  assign pin_valid[4] = rx4_valid;
  assign pin_bins[4] = {rx4_sym_start, rx4_index, rx4_i, rx4_q, ref4_i, ref4_q};
  assign pin_valid[5] = rx5_valid;
  assign pin_bins[5] = {rx5_sym_start, rx5_index, rx5_i, rx5_q, ref5_i, ref5_q};

  // partition ports
  logic rx_valid [CHANNELS];
  logic rx_sym_start [CHANNELS];
  logic [INDEX_BITS-1:0] rx_index [CHANNELS];
  logic [RX_BITS-1:0] rx_i [CHANNELS];
  logic [RX_BITS-1:0] rx_q [CHANNELS];
  logic [REF_BITS-1:0] ref_i [CHANNELS];
  logic [REF_BITS-1:0] ref_q [CHANNELS];
  logic out_valid [CHANNELS];
  logic out_sym_start [CHANNELS];
  logic [INDEX_BITS-1:0] out_index [CHANNELS];
  logic [RX_BITS-1:0] out_i [CHANNELS];
  logic [RX_BITS-1:0] out_q [CHANNELS];
  logic stat_valid [CHANNELS];
  logic stat_last [CHANNELS];
  logic [STAT_BITS-1:0] stat_data [CHANNELS];

  // south pins
  logic south_valid [CHANNELS];
  logic south_sym_start [CHANNELS];
  logic [OUTPUT_BITS-1:0] south_bins [CHANNELS];

  // channel statistics
  channel_stats_t [CHANNELS-1:0] channel_stats;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic west_valid;
    logic [INPUT_BITS-1:0] west_bins;
    logic [INPUT_BITS-1:0] edge_bins;
    logic north_valid;
    logic north_sym_start;
    logic [OUTPUT_BITS-1:0] north_bins;
    logic record_valid;
    logic record_last;
    logic [STAT_BITS-1:0] record_data;

    // input stages
    stream_stage #(
      .DATA_BITS(INPUT_BITS)
    ) u_input_pins (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .in_valid(pin_valid[c]),
      .in_flag(1'b0),
      .in_data(pin_bins[c]),
      .out_valid(west_valid),
      .out_flag(),
      .out_data(west_bins)
    );

    stream_stage #(
      .DATA_BITS(INPUT_BITS)
    ) u_input_edge (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .in_valid(west_valid),
      .in_flag(1'b0),
      .in_data(west_bins),
      .out_valid(rx_valid[c]),
      .out_flag(),
      .out_data(edge_bins)
    );

    assign {rx_sym_start[c], rx_index[c], rx_i[c], rx_q[c], ref_i[c], ref_q[c]} = edge_bins;

    // output stages
    // sym_start travels beside valid, so that the pins never show it unknown
    stream_stage #(
      .DATA_BITS(OUTPUT_BITS),
      .FLAG(1'b1)
    ) u_output_edge (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .in_valid(out_valid[c]),
      .in_flag(out_sym_start[c]),
      .in_data({out_index[c], out_i[c], out_q[c]}),
      .out_valid(north_valid),
      .out_flag(north_sym_start),
      .out_data(north_bins)
    );

    stream_stage #(
      .DATA_BITS(OUTPUT_BITS),
      .FLAG(1'b1)
    ) u_output_pins (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .in_valid(north_valid),
      .in_flag(north_sym_start),
      .in_data(north_bins),
      .out_valid(south_valid[c]),
      .out_flag(south_sym_start[c]),
      .out_data(south_bins[c])
    );

    // group records
    stream_stage #(
      .DATA_BITS(BEAT_BITS)
    ) u_record_edge (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .in_valid(stat_valid[c]),
      .in_flag(1'b0),
      .in_data({stat_last[c], stat_data[c]}),
      .out_valid(record_valid),
      .out_flag(),
      .out_data({record_last, record_data})
    );

    stats_channel u_stats (
      .core_clk(core_clk),
      .core_reset(core_reset),
      .test_enable(test_enable),
      .stat_valid(record_valid),
      .stat_last(record_last),
      .stat_data(record_data),
      .stats(channel_stats[c])
    );
  end

  // register ring: top node, then channels 0 to 5
  logic [7:0] ring_data [CHANNELS+1];
  logic ring_valid [CHANNELS+1];

  top_control u_control (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .test_enable(test_enable),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .channel_stats(channel_stats)
  );

  assign ring_out_data = ring_data[CHANNELS];
  assign ring_out_valid = ring_valid[CHANNELS];

  // partitions
  echo_channel u_channel0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid[0]),
    .rx_sym_start(rx_sym_start[0]),
    .rx_index(rx_index[0]),
    .rx_i(rx_i[0]),
    .rx_q(rx_q[0]),
    .ref_i(ref_i[0]),
    .ref_q(ref_q[0]),
    .out_valid(out_valid[0]),
    .out_sym_start(out_sym_start[0]),
    .out_index(out_index[0]),
    .out_i(out_i[0]),
    .out_q(out_q[0]),
    .stat_valid(stat_valid[0]),
    .stat_last(stat_last[0]),
    .stat_data(stat_data[0]),
    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0])
  );

  echo_channel u_channel1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid[1]),
    .rx_sym_start(rx_sym_start[1]),
    .rx_index(rx_index[1]),
    .rx_i(rx_i[1]),
    .rx_q(rx_q[1]),
    .ref_i(ref_i[1]),
    .ref_q(ref_q[1]),
    .out_valid(out_valid[1]),
    .out_sym_start(out_sym_start[1]),
    .out_index(out_index[1]),
    .out_i(out_i[1]),
    .out_q(out_q[1]),
    .stat_valid(stat_valid[1]),
    .stat_last(stat_last[1]),
    .stat_data(stat_data[1]),
    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5])
  );

  echo_channel u_channel2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid[2]),
    .rx_sym_start(rx_sym_start[2]),
    .rx_index(rx_index[2]),
    .rx_i(rx_i[2]),
    .rx_q(rx_q[2]),
    .ref_i(ref_i[2]),
    .ref_q(ref_q[2]),
    .out_valid(out_valid[2]),
    .out_sym_start(out_sym_start[2]),
    .out_index(out_index[2]),
    .out_i(out_i[2]),
    .out_q(out_q[2]),
    .stat_valid(stat_valid[2]),
    .stat_last(stat_last[2]),
    .stat_data(stat_data[2]),
    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10])
  );

  echo_channel u_channel3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid[3]),
    .rx_sym_start(rx_sym_start[3]),
    .rx_index(rx_index[3]),
    .rx_i(rx_i[3]),
    .rx_q(rx_q[3]),
    .ref_i(ref_i[3]),
    .ref_q(ref_q[3]),
    .out_valid(out_valid[3]),
    .out_sym_start(out_sym_start[3]),
    .out_index(out_index[3]),
    .out_i(out_i[3]),
    .out_q(out_q[3]),
    .stat_valid(stat_valid[3]),
    .stat_last(stat_last[3]),
    .stat_data(stat_data[3]),
    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15])
  );

  echo_channel u_channel4 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid[4]),
    .rx_sym_start(rx_sym_start[4]),
    .rx_index(rx_index[4]),
    .rx_i(rx_i[4]),
    .rx_q(rx_q[4]),
    .ref_i(ref_i[4]),
    .ref_q(ref_q[4]),
    .out_valid(out_valid[4]),
    .out_sym_start(out_sym_start[4]),
    .out_index(out_index[4]),
    .out_i(out_i[4]),
    .out_q(out_q[4]),
    .stat_valid(stat_valid[4]),
    .stat_last(stat_last[4]),
    .stat_data(stat_data[4]),
    .ring_in_data(ring_data[4]),
    .ring_in_valid(ring_valid[4]),
    .ring_out_data(ring_data[5]),
    .ring_out_valid(ring_valid[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[24:20]),
    .scan_out(scan_out[24:20])
  );

  echo_channel u_channel5 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid[5]),
    .rx_sym_start(rx_sym_start[5]),
    .rx_index(rx_index[5]),
    .rx_i(rx_i[5]),
    .rx_q(rx_q[5]),
    .ref_i(ref_i[5]),
    .ref_q(ref_q[5]),
    .out_valid(out_valid[5]),
    .out_sym_start(out_sym_start[5]),
    .out_index(out_index[5]),
    .out_i(out_i[5]),
    .out_q(out_q[5]),
    .stat_valid(stat_valid[5]),
    .stat_last(stat_last[5]),
    .stat_data(stat_data[5]),
    .ring_in_data(ring_data[5]),
    .ring_in_valid(ring_valid[5]),
    .ring_out_data(ring_data[6]),
    .ring_out_valid(ring_valid[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[29:25]),
    .scan_out(scan_out[29:25])
  );

  // Chains 30 to 32 are the top's own, stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // south pins
  assign out0_valid = south_valid[0];
  assign out0_sym_start = south_sym_start[0];
  assign {out0_index, out0_i, out0_q} = south_bins[0];
  assign out1_valid = south_valid[1];
  assign out1_sym_start = south_sym_start[1];
  assign {out1_index, out1_i, out1_q} = south_bins[1];
  assign out2_valid = south_valid[2];
  assign out2_sym_start = south_sym_start[2];
  assign {out2_index, out2_i, out2_q} = south_bins[2];
  assign out3_valid = south_valid[3];
  assign out3_sym_start = south_sym_start[3];
  assign {out3_index, out3_i, out3_q} = south_bins[3];
  assign out4_valid = south_valid[4];
  assign out4_sym_start = south_sym_start[4];
  assign {out4_index, out4_i, out4_q} = south_bins[4];
  assign out5_valid = south_valid[5];
  assign out5_sym_start = south_sym_start[5];
  assign {out5_index, out5_i, out5_q} = south_bins[5];

endmodule
