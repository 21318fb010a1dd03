// Configuration transfer from the ring_clk settings to core_clk.
// A change sets the dirty flag. When the handshake is idle and dirty is set, the
// settings are copied into a frozen copy and a four-phase request is raised, so
// the copy never moves while the core may sample it. The core side takes the
// copy once per request, pulses config_load and acknowledges. It leaves the
// request alone while ring_held is high.
module config_crossing (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_clk,
  input  logic core_reset,
  input  logic test_enable,
  input  echo_pkg::config_t settings,
  input  logic settings_changed,
  output logic pending,
  input  logic ring_held,
  output logic config_load,
  output echo_pkg::config_t config_data
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;

  // ring side handshake
  logic dirty;
  logic idle;
  logic start;

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  assign idle = !request && !acknowledge_ring;
  assign start = idle && dirty;

  // A ring reset sets dirty, so the defaults follow to the core once it ends.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      dirty <= 1'b1;
    end else begin
      dirty <= (dirty && !start) || settings_changed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  assign pending = dirty || request;

  // frozen copy
  logic frozen_clk;
  echo_pkg::config_t frozen;

  clock_gate u_frozen_gate (
    .clk(ring_clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    frozen <= settings;
  end

  // core side handshake
  logic take;

  sync_2ff u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_core)
  );

  assign take = request_core && !acknowledge && !ring_held && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_load <= 1'b0;
    end else begin
      config_load <= take;
    end
  end

  // core copy
  logic config_clk;

  clock_gate u_config_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_data <= frozen;
  end

endmodule
