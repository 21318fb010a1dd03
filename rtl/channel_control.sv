// Register-ring control of one partition.
// The ring node serves the partition's configuration and status registers on
// ring_clk. Configuration goes to the core through config_crossing after a
// write, a configuration want from the core, or a ring reset. Status counters
// come back as a continuous snapshot, and the reset, initializing and ring-held
// levels cross on their own synchronizers.
module channel_control (
  input  logic core_clk,
  input  logic core_reset,
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic test_enable,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  output logic config_load,
  output echo_pkg::config_t config_data,
  input  logic config_want,
  output logic ring_held,
  input  echo_pkg::status_t status
);

  import echo_pkg::*;

  // register map
  localparam int SETTINGS = 10;
  localparam logic [7:0] STATUS_ADDRESS = 8'h20;
  localparam logic [7:0] CLOSE_DROPS_ADDRESS = 8'h21;
  localparam logic [7:0] INIT_DROPS_ADDRESS = 8'h22;
  localparam logic [7:0] MISSING_STARTS_ADDRESS = 8'h23;
  localparam logic [7:0] EARLY_STARTS_ADDRESS = 8'h24;
  localparam logic [7:0] SYMBOLS_ADDRESS = 8'h25;

  // Settings sit at addresses 0x00 to 0x09 in config_t order. Their defaults go
  // through a net because Icarus cannot select members of a struct parameter.
  config_t defaults;
  logic [15:0] setting_reset [SETTINGS];

  assign defaults = CONFIG_DEFAULT;
  assign setting_reset[0] = 16'(defaults.cancel_enable);
  assign setting_reset[1] = defaults.r_noise;
  assign setting_reset[2] = defaults.r_min;
  assign setting_reset[3] = defaults.ref_thresh;
  assign setting_reset[4] = defaults.q_level;
  assign setting_reset[5] = 16'(defaults.q_drift_shift);
  assign setting_reset[6] = defaults.nis_target;
  assign setting_reset[7] = 16'(defaults.nis_shift);
  assign setting_reset[8] = 16'(defaults.pinn_shift);
  assign setting_reset[9] = 16'(defaults.p_cap);

  function automatic int setting_width(int k);
    case (k)
      0: return 1;
      5: return 4;
      7: return 4;
      8: return 4;
      9: return 15;
      default: return 16;
    endcase
  endfunction

  // ring node
  logic [7:0] register_address;
  logic [15:0] read_data;
  logic write_enable;
  logic [15:0] write_data;

  ring_node u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .register_address(register_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_data(write_data)
  );

  // configuration registers
  logic [15:0] setting [SETTINGS];

  for (genvar k = 0; k < SETTINGS; k++) begin : g_setting
    localparam int WIDTH = setting_width(k);

    logic setting_write;
    logic setting_clk;
    logic [WIDTH-1:0] value;

    assign setting_write = write_enable && register_address == 8'(k);

    clock_gate u_gate (
      .clk(ring_clk),
      .enable(setting_write || ring_reset),
      .test_enable(test_enable),
      .gated_clk(setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (ring_reset) begin
        value <= WIDTH'(setting_reset[k]);
      end else begin
        value <= WIDTH'(write_data);
      end
    end

    assign setting[k] = 16'(value);
  end

  config_t settings;

  assign settings.cancel_enable = setting[0][0];
  assign settings.r_noise = setting[1];
  assign settings.r_min = setting[2];
  assign settings.ref_thresh = setting[3];
  assign settings.q_level = setting[4];
  assign settings.q_drift_shift = setting[5][3:0];
  assign settings.nis_target = setting[6];
  assign settings.nis_shift = setting[7][3:0];
  assign settings.pinn_shift = setting[8][3:0];
  assign settings.p_cap = setting[9][14:0];

  // configuration want, launched from a core flop
  logic want_core;
  logic want_ring;
  logic want_seen;
  logic want_rise;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      want_core <= 1'b0;
    end else begin
      want_core <= config_want;
    end
  end

  sync_2ff u_want_sync (
    .clk(ring_clk),
    .d(want_core),
    .q(want_ring)
  );

  // Taken as already high after a ring reset, because the reset sets dirty anyway.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      want_seen <= 1'b1;
    end else begin
      want_seen <= want_ring;
    end
  end

  assign want_rise = want_ring && !want_seen;

  // configuration transfer
  logic ring_reset_core;
  logic pending;

  sync_2ff u_ring_reset_sync (
    .clk(core_clk),
    .d(ring_reset),
    .q(ring_reset_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ring_held <= 1'b1;
    end else begin
      ring_held <= ring_reset_core;
    end
  end

  config_crossing u_config_crossing (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .test_enable(test_enable),
    .settings(settings),
    .settings_changed(write_enable || want_rise),
    .pending(pending),
    .ring_held(ring_held),
    .config_load(config_load),
    .config_data(config_data)
  );

  // Initializing crosses on its own synchronizer rather than in the snapshot,
  // and is held high through a core reset, so that STATUS never reads ready
  // from a snapshot taken before the reset.
  logic initializing_core;
  logic initializing_ring;
  logic core_reset_ring;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      initializing_core <= 1'b1;
    end else begin
      initializing_core <= status.initializing;
    end
  end

  sync_2ff u_initializing_sync (
    .clk(ring_clk),
    .d(initializing_core),
    .q(initializing_ring)
  );

  sync_2ff u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset),
    .q(core_reset_ring)
  );

  // status counters
  logic [79:0] counters_core;
  logic [79:0] counters_ring;

  assign counters_core = {status.close_drops, status.init_drops, status.missing_starts, status.early_starts, status.symbols};

  status_crossing #(
    .DATA_BITS(80)
  ) u_status_crossing (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring),
    .test_enable(test_enable),
    .core_data(counters_core),
    .ring_data(counters_ring)
  );

  // register read
  always_comb begin
    read_data = 16'd0;
    if (register_address < 8'(SETTINGS)) begin
      read_data = setting[register_address[3:0]];
    end
    case (register_address)
      STATUS_ADDRESS: read_data = {13'd0, pending, initializing_ring, core_reset_ring};
      CLOSE_DROPS_ADDRESS: read_data = counters_ring[79:64];
      INIT_DROPS_ADDRESS: read_data = counters_ring[63:48];
      MISSING_STARTS_ADDRESS: read_data = counters_ring[47:32];
      EARLY_STARTS_ADDRESS: read_data = counters_ring[31:16];
      SYMBOLS_ADDRESS: read_data = counters_ring[15:0];
      default: begin
      end
    endcase
  end

endmodule
