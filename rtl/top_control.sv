// Register-ring node of the top level (hop count 0).
// It serves STATUS and the per-channel statistics registers. The statistics
// reach ring_clk as a continuous snapshot, and the top's core reset level
// crosses on its own synchronizer.
module top_control (
  input  logic core_clk,
  input  logic core_reset,
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic test_enable,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  echo_pkg::channel_stats_t [echo_pkg::CHANNELS-1:0] channel_stats
);

  import echo_pkg::*;

  // register map
  localparam logic [7:0] STATUS_ADDRESS = 8'h00;
  localparam logic [7:0] STATS_FIRST = 8'h10;
  localparam logic [7:0] STATS_END = STATS_FIRST + 8'(4 * CHANNELS);

  // ring node
  logic [7:0] register_address;
  logic [15:0] read_data;

  // The top has no writable register, so the write strobe stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  ring_node u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .register_address(register_address),
    .read_data(read_data),
    .write_enable(),
    .write_data()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // core reset level
  logic core_reset_ring;

  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_reset_ring)
  );

  // statistics snapshot
  channel_stats_t [CHANNELS-1:0] stats_ring;

  status_crossing #(
    .DATA_BITS($bits(channel_stats_t) * CHANNELS)
  ) u_status_crossing (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring),
    .test_enable(test_enable),
    .core_data(channel_stats),
    .ring_data(stats_ring)
  );

  // register read: 0x10 + 4c + field for channel c
  logic [4:0] stats_offset;
  logic [2:0] stats_channel;
  channel_stats_t selected;

  assign stats_offset = register_address[4:0] - STATS_FIRST[4:0];
  assign stats_channel = stats_offset[4:2];
  assign selected = stats_ring[stats_channel];

  always_comb begin
    read_data = 16'd0;
    if (register_address == STATUS_ADDRESS) begin
      read_data = {15'd0, core_reset_ring};
    end else if (register_address >= STATS_FIRST && register_address < STATS_END) begin
      case (stats_offset[1:0])
        2'd0: read_data = selected.erl;
        2'd1: read_data = selected.cancel;
        2'd2: read_data = selected.drift;
        default: read_data = selected.symbols;
      endcase
    end
  end

endmodule
