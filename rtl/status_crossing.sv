// Continuous status snapshot from core_clk into ring_clk registers.
// The ring side keeps a four-phase request going. On each synchronized request
// the core side copies its live data into a held snapshot and acknowledges, and
// the ring side copies the snapshot when it sees the acknowledge. The snapshot
// only changes while the ring side waits for the next acknowledge, so the ring
// copy never samples it in motion. The ring copy is cleared by the ring reset
// and held at zero while the core reset, synchronized into ring_clk by the
// user, is high, so that no read returns counts from before a core reset or
// from power-up while the core is in reset.
module status_crossing #(
  parameter int DATA_BITS = 16
) (
  input  logic core_clk,
  input  logic core_reset,
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_reset_ring,
  input  logic test_enable,
  input  logic [DATA_BITS-1:0] core_data,
  output logic [DATA_BITS-1:0] ring_data
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;

  // ring side handshake
  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_ring;
    end
  end

  // core side handshake
  sync_2ff u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // held snapshot, core domain
  logic take;
  logic snapshot_clk;
  logic [DATA_BITS-1:0] snapshot;

  assign take = request_core && !acknowledge && !core_reset;

  clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_data;
  end

  // ring copy
  logic copy;
  logic clear;
  logic copy_clk;

  assign copy = request && acknowledge_ring;
  assign clear = ring_reset || core_reset_ring;

  clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable(copy || clear),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (clear) begin
      ring_data <= '0;
    end else begin
      ring_data <= snapshot;
    end
  end

endmodule
