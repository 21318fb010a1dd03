// Bin sequencer: input register c0, acceptance, symbols, runs and configuration in force.
// A bin in c0 is accepted when initialization is over and the last accepted bin
// is at least 4 cycles back, and is otherwise only counted. Accepted bins close
// symbols, start and end group runs, and take the configuration bank in force.
// Configuration copies are staged and switched in at the next symbol close.
module channel_sequencer
  import echo_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  test_enable,
  input  logic                  input_clock,
  input  logic                  accept_clock,
  input  logic                  rx_valid,
  input  logic                  rx_sym_start,
  input  logic [INDEX_BITS-1:0] rx_index,
  input  logic signed [15:0]    rx_i,
  input  logic signed [15:0]    rx_q,
  input  logic signed [11:0]    ref_i,
  input  logic signed [11:0]    ref_q,
  input  logic                  config_load,
  input  config_t               config_data,
  input  logic                  ring_held,
  output logic                  accept,
  output logic                  sym_start_c1,
  output logic [INDEX_BITS-1:0] index_c1,
  output logic [GROUP_BITS-1:0] group_c1,
  output logic [NOISE_GROUPS-1:0] group_select_c1,
  output logic [1:0]            tag_c1,
  output logic signed [15:0]    rx_i_c1,
  output logic signed [15:0]    rx_q_c1,
  output logic signed [11:0]    ref_i_c1,
  output logic signed [11:0]    ref_q_c1,
  output logic                  ends_run_c1,
  output logic                  close_c1,
  output logic                  restart_c1,
  output logic                  flush_c1,
  output config_t [CONFIG_BANKS-1:0] config_bank,
  output logic                  init_write,
  output logic [7:0]            init_row,
  output logic                  config_want,
  output status_t               status
);

  // input register
  logic                  valid_c0;
  logic                  sym_start_c0;
  logic [INDEX_BITS-1:0] index_c0;
  logic signed [15:0]    rx_i_c0;
  logic signed [15:0]    rx_q_c0;
  logic signed [11:0]    ref_i_c0;
  logic signed [11:0]    ref_q_c0;

  always_ff @(posedge core_clk) begin
    valid_c0 <= rx_valid & ~core_reset;
  end

  always_ff @(posedge input_clock) begin
    sym_start_c0 <= rx_sym_start;
    index_c0 <= rx_index;
    rx_i_c0 <= rx_i;
    rx_q_c0 <= rx_q;
    ref_i_c0 <= ref_i;
    ref_q_c0 <= ref_q;
  end

  // state initialization
  logic initializing;
  logic rows_done;
  logic config_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      initializing <= 1'b1;
      rows_done <= 1'b0;
      config_seen <= 1'b0;
      init_row <= 8'd0;
    end else begin
      if (init_write) begin
        init_row <= init_row + 8'd1;
      end
      if (init_write && init_row == 8'd255) begin
        rows_done <= 1'b1;
      end
      if (initializing && config_load) begin
        config_seen <= 1'b1;
      end
      if (initializing && rows_done && (config_seen || ring_held)) begin
        initializing <= 1'b0;
      end
    end
  end

  assign init_write = initializing & ~rows_done;
  assign config_want = initializing & ~config_seen;

  // acceptance
  logic [1:0] spacing;
  logic       init_drop;
  logic       close_drop;

  assign accept = valid_c0 & ~initializing & (spacing == 2'd0);
  assign init_drop = valid_c0 & initializing;
  assign close_drop = valid_c0 & ~initializing & (spacing != 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spacing <= 2'd0;
    end else if (accept) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // symbol tracking
  logic                  symbol_open;
  logic                  seen_last;
  logic [INDEX_BITS-1:0] last_index;
  logic                  is_last;
  logic                  close;
  logic                  missing_start;
  logic                  early_start;

  assign is_last = index_c0 == INDEX_BITS'(LAST_ACTIVE);
  assign close = accept & symbol_open & (sym_start_c0 | (index_c0 <= last_index));
  assign missing_start = close & ~sym_start_c0;
  assign early_start = close & sym_start_c0 & ~seen_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      symbol_open <= 1'b0;
      seen_last <= 1'b0;
    end else if (accept) begin
      symbol_open <= 1'b1;
      seen_last <= is_last | (seen_last & ~close);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      last_index <= index_c0;
    end
  end

  // group number, exact for every index below 1920
  logic [INDEX_BITS+22:0] group_product;
  logic [GROUP_BITS-1:0]  group;
  logic                   grouped;

  assign group_product = (INDEX_BITS + 23)'(index_c0) * (INDEX_BITS + 23)'(GROUP_FACTOR);
  assign group = GROUP_BITS'(group_product >> GROUP_SHIFT);
  assign grouped = index_c0 < INDEX_BITS'(ACTIVE_BINS);

  // First and last index of every group. A bin leaves the open run's group
  // when its index falls outside that group's range, which is the one-hot
  // group select at the run group's position. Testing the range keeps the
  // group multiply out of the run logic, which decides the record and the
  // enable of every run register in c0. We avoid reading a table of bounds
  // by run_group, because synthesis turns that into a ROM and retimes
  // run_group into registers of the bounds.
  localparam int BOUNDS_BITS = NOISE_GROUPS * INDEX_BITS;

  function automatic logic [BOUNDS_BITS-1:0] group_bounds(input bit last);
    logic [BOUNDS_BITS-1:0] bounds;
    int                     first_of_next;
    for (int g = 0; g < NOISE_GROUPS; g++) begin
      first_of_next = (ACTIVE_BINS * (g + 1) + NOISE_GROUPS - 1) / NOISE_GROUPS;
      bounds[g*INDEX_BITS +: INDEX_BITS] = last ? INDEX_BITS'(first_of_next - 1)
                                                : INDEX_BITS'((ACTIVE_BINS * g + NOISE_GROUPS - 1) / NOISE_GROUPS);
    end
    return bounds;
  endfunction

  localparam logic [BOUNDS_BITS-1:0] GROUP_FIRST = group_bounds(1'b0);
  localparam logic [BOUNDS_BITS-1:0] GROUP_LAST = group_bounds(1'b1);

  // group runs
  localparam int RUN_GROUP_BITS = $clog2(NOISE_GROUPS);

  logic                      run_open;
  logic [RUN_GROUP_BITS-1:0] run_group;
  logic                      left_group;
  logic                      ends_run;
  logic                      restart;
  logic                      flush;

  // The group as a one-hot select, from the same ranges, for the run test and the scale read of c1
  logic [NOISE_GROUPS-1:0] group_select;

  for (genvar g = 0; g < NOISE_GROUPS; g++) begin : g_select
    assign group_select[g] = (index_c0 >= GROUP_FIRST[g*INDEX_BITS +: INDEX_BITS]) &
                             (index_c0 <= GROUP_LAST[g*INDEX_BITS +: INDEX_BITS]);
  end

  assign left_group = ~group_select[run_group];
  assign ends_run = run_open & (close | (grouped & left_group));
  assign restart = grouped & (ends_run | ~run_open);
  assign flush = grouped & is_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      run_open <= 1'b0;
    end else if (accept) begin
      if (grouped) begin
        run_open <= ~is_last;
      end else if (close) begin
        run_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && restart) begin
      run_group <= RUN_GROUP_BITS'(group);
    end
  end

  // configuration in force
  logic       pending;
  logic       apply;
  logic [1:0] active_tag;
  logic [1:0] next_tag;
  logic [1:0] tag;

  assign apply = close & pending;
  assign next_tag = (active_tag == 2'd2) ? 2'd0 : active_tag + 2'd1;
  assign tag = apply ? next_tag : active_tag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending <= 1'b0;
      active_tag <= 2'd0;
    end else begin
      pending <= (pending & ~apply) | (config_load & ~initializing);
      if (apply) begin
        active_tag <= next_tag;
      end
    end
  end

  // Three banks, because a second close can switch banks while bins of the
  // bank before the first switch are still in flight. Loads are about 90
  // cycles apart, so the bank written at a switch is never in use.
  // A load during initialization goes straight into bank 0, which is the
  // bank in force until the first accepted bin.
  for (genvar bank = 0; bank < CONFIG_BANKS; bank++) begin : g_config_bank
    logic bank_write;
    logic bank_clock;

    if (bank == 0) begin : g_first
      assign bank_write = core_reset | (config_load & initializing) | (apply & (next_tag == 2'd0));
    end else begin : g_other
      assign bank_write = apply & (next_tag == 2'(bank));
    end

    clock_gate u_bank_gate (
      .clk         (core_clk),
      .enable      (bank_write),
      .test_enable (test_enable),
      .gated_clk   (bank_clock)
    );

    config_t stored;

    always_ff @(posedge bank_clock) begin
      if (core_reset && bank == 0) begin
        stored <= CONFIG_DEFAULT;
      end else begin
        stored <= config_data;
      end
    end

    assign config_bank[bank] = stored;
  end

  // status counters
  logic [15:0] close_drops;
  logic [15:0] init_drops;
  logic [15:0] missing_starts;
  logic [15:0] early_starts;
  logic [15:0] symbols;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      close_drops <= 16'd0;
      init_drops <= 16'd0;
      missing_starts <= 16'd0;
      early_starts <= 16'd0;
      symbols <= 16'd0;
    end else begin
      if (close_drop && close_drops != 16'hffff) begin
        close_drops <= close_drops + 16'd1;
      end
      if (init_drop && init_drops != 16'hffff) begin
        init_drops <= init_drops + 16'd1;
      end
      if (missing_start && missing_starts != 16'hffff) begin
        missing_starts <= missing_starts + 16'd1;
      end
      if (early_start && early_starts != 16'hffff) begin
        early_starts <= early_starts + 16'd1;
      end
      if (close) begin
        symbols <= symbols + 16'd1;
      end
    end
  end

  assign status = {initializing, close_drops, init_drops, missing_starts, early_starts, symbols};

  // stage c1 registers
  always_ff @(posedge accept_clock) begin
    sym_start_c1 <= sym_start_c0;
    index_c1 <= index_c0;
    group_c1 <= group;
    group_select_c1 <= group_select;
    tag_c1 <= tag;
    rx_i_c1 <= rx_i_c0;
    rx_q_c1 <= rx_q_c0;
    ref_i_c1 <= ref_i_c0;
    ref_q_c1 <= ref_q_c0;
    ends_run_c1 <= ends_run;
    close_c1 <= close;
    restart_c1 <= restart;
    flush_c1 <= flush;
  end

endmodule
