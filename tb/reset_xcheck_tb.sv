// Four-state reset check of echo_tracker, or of echo_channel with XCHECK_CHANNEL
`timescale 1ns/1ps

module reset_xcheck_tb;

`ifdef XCHECK_CHANNEL
  localparam int CHANNELS = 1;
  localparam int SCAN_CHAINS = 5;
`else
  localparam int CHANNELS = 6;
  localparam int SCAN_CHAINS = 33;
`endif

  // reset lengths from the specification, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // idle time after each release, past the 256-cycle state initialization
  localparam int IDLE_CYCLES = 700;
  localparam int RING_IDLE_CYCLES = 30;

  // clocks and resets, both resets low from time 0
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real ring_phase_ns = 7.37;
  string order = "core_first";

  initial begin
    forever begin
      #0.555 core_clk = 1'b1;
      #0.556 core_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #10.0 ring_clk = 1'b0;
      #10.0;
    end
  end

  // outputs
  logic        out_valid [CHANNELS];
  logic        out_sym_start [CHANNELS];
  logic [10:0] out_index [CHANNELS];
  logic [15:0] out_i [CHANNELS];
  logic [15:0] out_q [CHANNELS];
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  // An open reset pin, to show that the check catches a reset that never acts.
`ifdef XCHECK_OPEN_CORE_RESET
  `define CORE_RESET_PIN .core_rst_n()
`else
  `define CORE_RESET_PIN .core_rst_n(core_rst_n)
`endif
`ifdef XCHECK_OPEN_RING_RESET
  `define RING_RESET_PIN .ring_rst_n()
`else
  `define RING_RESET_PIN .ring_rst_n(ring_rst_n)
`endif

  // design, every input at its idle value
`ifdef XCHECK_CHANNEL
  logic        stat_valid;
  logic        stat_last;
  logic [39:0] stat_data;

  echo_channel dut (
    .core_clk(core_clk), .ring_clk(ring_clk), `CORE_RESET_PIN, `RING_RESET_PIN,
    .rx_valid(1'b0), .rx_sym_start(1'b0), .rx_index(11'd0), .rx_i(16'd0), .rx_q(16'd0),
    .ref_i(12'd0), .ref_q(12'd0),
    .out_valid(out_valid[0]), .out_sym_start(out_sym_start[0]), .out_index(out_index[0]),
    .out_i(out_i[0]), .out_q(out_q[0]),
    .stat_valid(stat_valid), .stat_last(stat_last), .stat_data(stat_data),
    .ring_in_data(8'd0), .ring_in_valid(1'b0), .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );
`else
  echo_tracker dut (
    .core_clk(core_clk), .ring_clk(ring_clk), `CORE_RESET_PIN, `RING_RESET_PIN,
    .rx0_valid(1'b0), .rx0_sym_start(1'b0), .rx0_index(11'd0), .rx0_i(16'd0), .rx0_q(16'd0),
    .ref0_i(12'd0), .ref0_q(12'd0),
    .out0_valid(out_valid[0]), .out0_sym_start(out_sym_start[0]), .out0_index(out_index[0]),
    .out0_i(out_i[0]), .out0_q(out_q[0]),
    .rx1_valid(1'b0), .rx1_sym_start(1'b0), .rx1_index(11'd0), .rx1_i(16'd0), .rx1_q(16'd0),
    .ref1_i(12'd0), .ref1_q(12'd0),
    .out1_valid(out_valid[1]), .out1_sym_start(out_sym_start[1]), .out1_index(out_index[1]),
    .out1_i(out_i[1]), .out1_q(out_q[1]),
    .rx2_valid(1'b0), .rx2_sym_start(1'b0), .rx2_index(11'd0), .rx2_i(16'd0), .rx2_q(16'd0),
    .ref2_i(12'd0), .ref2_q(12'd0),
    .out2_valid(out_valid[2]), .out2_sym_start(out_sym_start[2]), .out2_index(out_index[2]),
    .out2_i(out_i[2]), .out2_q(out_q[2]),
    .rx3_valid(1'b0), .rx3_sym_start(1'b0), .rx3_index(11'd0), .rx3_i(16'd0), .rx3_q(16'd0),
    .ref3_i(12'd0), .ref3_q(12'd0),
    .out3_valid(out_valid[3]), .out3_sym_start(out_sym_start[3]), .out3_index(out_index[3]),
    .out3_i(out_i[3]), .out3_q(out_q[3]),
    .rx4_valid(1'b0), .rx4_sym_start(1'b0), .rx4_index(11'd0), .rx4_i(16'd0), .rx4_q(16'd0),
    .ref4_i(12'd0), .ref4_q(12'd0),
    .out4_valid(out_valid[4]), .out4_sym_start(out_sym_start[4]), .out4_index(out_index[4]),
    .out4_i(out_i[4]), .out4_q(out_q[4]),
    .rx5_valid(1'b0), .rx5_sym_start(1'b0), .rx5_index(11'd0), .rx5_i(16'd0), .rx5_q(16'd0),
    .ref5_i(12'd0), .ref5_q(12'd0),
    .out5_valid(out_valid[5]), .out5_sym_start(out_sym_start[5]), .out5_index(out_index[5]),
    .out5_i(out_i[5]), .out5_q(out_q[5]),
    .ring_in_data(8'd0), .ring_in_valid(1'b0), .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );
`endif

  // output monitor
  localparam int SIGNALS = 3 * CHANNELS + 5;

  bit          armed = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown [SIGNALS];
  realtime     first_seen [SIGNALS];
  string       signal_name [SIGNALS];

  function automatic string port(input string stem, input int c);
`ifdef XCHECK_CHANNEL
    return $sformatf("out_%s", stem);
`else
    return $sformatf("out%0d_%s", c, stem);
`endif
  endfunction

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      signal_name[3 * c] = port("valid", c);
      signal_name[3 * c + 1] = port("sym_start", c);
      signal_name[3 * c + 2] = {port("index", c), ", _i, _q while valid"};
    end
    signal_name[3 * CHANNELS] = "ring_out_valid";
    signal_name[3 * CHANNELS + 1] = "ring_out_data while valid";
    signal_name[3 * CHANNELS + 2] = "stat_valid";
    signal_name[3 * CHANNELS + 3] = "stat_last";
    signal_name[3 * CHANNELS + 4] = "stat_data while valid";
  end

  task automatic note(input int k, input bit bad);
    if (bad) begin
      if (unknown[k] == 0)
        first_seen[k] = $realtime;
      unknown[k]++;
    end
  endtask

  // Data is judged only while its valid is high, and an unknown valid is
  // already counted against the valid itself.
  always @(negedge core_clk) begin
    if (armed) begin
      samples++;
      for (int c = 0; c < CHANNELS; c++) begin
        note(3 * c, $isunknown(out_valid[c]));
        note(3 * c + 1, $isunknown(out_sym_start[c]));
        note(3 * c + 2, out_valid[c] === 1'b1 && $isunknown({out_index[c], out_i[c], out_q[c]}));
      end
      note(3 * CHANNELS, $isunknown(ring_out_valid));
      note(3 * CHANNELS + 1, ring_out_valid === 1'b1 && $isunknown(ring_out_data));
`ifdef XCHECK_CHANNEL
      note(3 * CHANNELS + 2, $isunknown(stat_valid));
      note(3 * CHANNELS + 3, $isunknown(stat_last));
      note(3 * CHANNELS + 4, stat_valid === 1'b1 && $isunknown(stat_data));
`endif
    end
  end

  // reset pulses, each from a falling edge of its own clock
  task automatic core_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic idle(input string phase);
    $display("XCHECK phase %s: released by %0t", phase, $realtime);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    repeat (RING_IDLE_CYCLES) @(negedge ring_clk);
  endtask

  // power-on from all-unknown state, then each reset alone and both together
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("order=%s", order));
    $display("XCHECK start, order %s, ring phase %0.3f ns", order, ring_phase_ns);

    if (order == "core_first") begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
    end else if (order == "ring_first") begin
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      $display("XCHECK FAIL: unknown order %s", order);
      $finish;
    end
    armed = 1'b1;
    idle("power-on");

    core_pulse(CORE_RESET_CYCLES);
    idle("core reset alone");

    ring_pulse(RING_RESET_CYCLES);
    idle("ring reset alone");

    fork
      core_pulse(CORE_RESET_CYCLES);
      ring_pulse(RING_RESET_CYCLES);
    join
    idle("both resets, core released first");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_pulse(RING_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    idle("both resets, ring released first");

    report();
  end

  task automatic report();
    int bad;
    bad = 0;
    for (int k = 0; k < SIGNALS; k++) begin
      if (unknown[k] != 0) begin
        $display("XCHECK unknown %s: %0d of %0d samples, first at %0t", signal_name[k], unknown[k], samples,
                 first_seen[k]);
        bad++;
      end
    end
    $display("XCHECK samples %0d, signals with unknown values %0d", samples, bad);
    if (bad == 0 && samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #20000.0;
    $display("XCHECK FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
