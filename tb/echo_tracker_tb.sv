// Self-checking top-level testbench of the echo tracker
`timescale 1ns/1ps

module echo_tracker_tb;

  localparam int CHANNELS = 6;
  localparam int LATENCY = 11;
  localparam int HEADER = 8;
  localparam int DEPTH = 131072;
  localparam int COMMAND_DEPTH = 4096;
  localparam int RING_DEPTH = 1024;
  localparam int ERROR_LIMIT = 40;
  localparam int MISSING_GRACE = 8;

  localparam logic [7:0] OP_WAIT_CORE_ABS = 8'd1;
  localparam logic [7:0] OP_WAIT_CORE = 8'd2;
  localparam logic [7:0] OP_WAIT_RING = 8'd3;
  localparam logic [7:0] OP_RING = 8'd4;
  localparam logic [7:0] OP_CORE_RESET = 8'd5;
  localparam logic [7:0] OP_RING_RESET = 8'd6;
  localparam logic [7:0] OP_PARTIAL_OK = 8'd7;
  localparam logic [7:0] OP_RING_DRAIN = 8'd8;
  localparam logic [7:0] OP_END = 8'd15;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.111;
  real ring_phase_ns = 7.37;
  real core_high_ns;
  real core_low_ns;

  // channel streams
  logic        rx_valid [CHANNELS];
  logic        rx_sym_start [CHANNELS];
  logic [10:0] rx_index [CHANNELS];
  logic [15:0] rx_i [CHANNELS];
  logic [15:0] rx_q [CHANNELS];
  logic [11:0] ref_i [CHANNELS];
  logic [11:0] ref_q [CHANNELS];
  logic        out_valid [CHANNELS];
  logic        out_sym_start [CHANNELS];
  logic [10:0] out_index [CHANNELS];
  logic [15:0] out_i [CHANNELS];
  logic [15:0] out_q [CHANNELS];

  // register ring and test
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [32:0] scan_out;

  echo_tracker dut (
    .rx0_valid(rx_valid[0]), .rx0_sym_start(rx_sym_start[0]), .rx0_index(rx_index[0]),
    .rx0_i(rx_i[0]), .rx0_q(rx_q[0]), .ref0_i(ref_i[0]), .ref0_q(ref_q[0]),
    .rx1_valid(rx_valid[1]), .rx1_sym_start(rx_sym_start[1]), .rx1_index(rx_index[1]),
    .rx1_i(rx_i[1]), .rx1_q(rx_q[1]), .ref1_i(ref_i[1]), .ref1_q(ref_q[1]),
    .rx2_valid(rx_valid[2]), .rx2_sym_start(rx_sym_start[2]), .rx2_index(rx_index[2]),
    .rx2_i(rx_i[2]), .rx2_q(rx_q[2]), .ref2_i(ref_i[2]), .ref2_q(ref_q[2]),
    .rx3_valid(rx_valid[3]), .rx3_sym_start(rx_sym_start[3]), .rx3_index(rx_index[3]),
    .rx3_i(rx_i[3]), .rx3_q(rx_q[3]), .ref3_i(ref_i[3]), .ref3_q(ref_q[3]),
    .rx4_valid(rx_valid[4]), .rx4_sym_start(rx_sym_start[4]), .rx4_index(rx_index[4]),
    .rx4_i(rx_i[4]), .rx4_q(rx_q[4]), .ref4_i(ref_i[4]), .ref4_q(ref_q[4]),
    .rx5_valid(rx_valid[5]), .rx5_sym_start(rx_sym_start[5]), .rx5_index(rx_index[5]),
    .rx5_i(rx_i[5]), .rx5_q(rx_q[5]), .ref5_i(ref_i[5]), .ref5_q(ref_q[5]),
    .out0_valid(out_valid[0]), .out0_sym_start(out_sym_start[0]), .out0_index(out_index[0]),
    .out0_i(out_i[0]), .out0_q(out_q[0]),
    .out1_valid(out_valid[1]), .out1_sym_start(out_sym_start[1]), .out1_index(out_index[1]),
    .out1_i(out_i[1]), .out1_q(out_q[1]),
    .out2_valid(out_valid[2]), .out2_sym_start(out_sym_start[2]), .out2_index(out_index[2]),
    .out2_i(out_i[2]), .out2_q(out_q[2]),
    .out3_valid(out_valid[3]), .out3_sym_start(out_sym_start[3]), .out3_index(out_index[3]),
    .out3_i(out_i[3]), .out3_q(out_q[3]),
    .out4_valid(out_valid[4]), .out4_sym_start(out_sym_start[4]), .out4_index(out_index[4]),
    .out4_i(out_i[4]), .out4_q(out_q[4]),
    .out5_valid(out_valid[5]), .out5_sym_start(out_sym_start[5]), .out5_index(out_index[5]),
    .out5_i(out_i[5]), .out5_q(out_q[5]),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(33'd0), .scan_out(scan_out)
  );

  // case files
  string test = "workload";
  logic [127:0] commands [COMMAND_DEPTH];
  logic [127:0] stimulus [DEPTH];
  logic [127:0] expected [DEPTH];
  bit loaded = 1'b0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t, core cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #10.0 ring_clk = 1'b0;
      #10.0;
    end
  end

  // cycle counters: a value driven after edge k is seen during cycle k
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // bin drivers
  int stimulus_next [CHANNELS];
  int stimulus_end [CHANNELS];

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (loaded && stimulus_next[c] < stimulus_end[c] && stimulus[stimulus_next[c]][127:96] == cycle + 1) begin
        rx_valid[c] <= 1'b1;
        rx_sym_start[c] <= stimulus[stimulus_next[c]][92];
        rx_index[c] <= stimulus[stimulus_next[c]][90:80];
        rx_i[c] <= stimulus[stimulus_next[c]][79:64];
        rx_q[c] <= stimulus[stimulus_next[c]][63:48];
        ref_i[c] <= stimulus[stimulus_next[c]][47:36];
        ref_q[c] <= stimulus[stimulus_next[c]][35:24];
        stimulus_next[c] <= stimulus_next[c] + 1;
      end else begin
        // idle cycles carry junk, so that nothing is taken without its valid
        rx_valid[c] <= 1'b0;
        rx_sym_start[c] <= 1'($urandom);
        rx_index[c] <= 11'($urandom);
        rx_i[c] <= 16'($urandom);
        rx_q[c] <= 16'($urandom);
        ref_i[c] <= 12'($urandom);
        ref_q[c] <= 12'($urandom);
      end
    end
  end

  // output checkers
  int unsigned check_start = 8;
  bit figures = 1'b0;
  int expected_next [CHANNELS];
  int expected_end [CHANNELS];
  int alt_choice [CHANNELS];
  int unsigned out_count [CHANNELS];
  int unsigned first_out [CHANNELS];
  int unsigned last_out [CHANNELS];
  int unsigned max_latency = 0;

  task automatic check_output(input int c);
    logic [127:0] entry;
    int unsigned due;
    logic [31:0] got;
    bit match_main;
    bit match_alt;
    bit good;

    // A bin due from 1 cycle before to 6 cycles after a core reset is asserted
    // is optional, since whether it leaves depends on the reset synchronizer.
    // Every bin before and after that window is compared.
    while (expected_next[c] < expected_end[c]) begin
      entry = expected[expected_next[c]];
      due = entry[127:96];
      if (due + MISSING_GRACE < cycle || (entry[19] && due < cycle && out_valid[c])) begin
        if (!entry[19])
          fail($sformatf("channel %0d: bin at index %0d due in cycle %0d never left", c, entry[31:21], due));
        expected_next[c]++;
      end else begin
        break;
      end
    end
    if (!out_valid[c])
      return;

    if (expected_next[c] >= expected_end[c]) begin
      fail($sformatf("channel %0d: unexpected output at index %0d", c, out_index[c]));
      return;
    end
    entry = expected[expected_next[c]];
    expected_next[c]++;
    due = entry[127:96];
    if (cycle - (due - LATENCY) > max_latency)
      max_latency = cycle - (due - LATENCY);
    if (due != cycle)
      fail($sformatf("channel %0d: index %0d left in cycle %0d, expected %0d (latency %0d, expected %0d)",
                     c, entry[31:21], cycle, due, cycle - (due - LATENCY), LATENCY));
    if (out_index[c] != entry[31:21] || out_sym_start[c] != entry[20])
      fail($sformatf("channel %0d: index/sym_start %0d/%0d, expected %0d/%0d", c, out_index[c],
                     out_sym_start[c], entry[31:21], entry[20]));

    got = {out_i[c], out_q[c]};
    match_main = got == entry[95:64];
    match_alt = got == entry[63:32];
    good = match_main;
    if (entry[18]) begin
      // either cancel setting may hold for this symbol, but one for all its bins
      if (entry[17])
        alt_choice[c] = 0;
      if (alt_choice[c] == 0) begin
        good = match_main || match_alt;
        if (match_main && !match_alt)
          alt_choice[c] = 1;
        else if (match_alt && !match_main)
          alt_choice[c] = 2;
      end else begin
        good = alt_choice[c] == 1 ? match_main : match_alt;
      end
    end
    if (!good)
      fail($sformatf("channel %0d: index %0d out (%0d, %0d), expected (%0d, %0d)", c, entry[31:21],
                     $signed(out_i[c]), $signed(out_q[c]), $signed(entry[95:80]), $signed(entry[79:64])));

    if (out_count[c] == 0)
      first_out[c] = cycle;
    last_out[c] = cycle;
    out_count[c]++;
  endtask

  always @(negedge core_clk) begin
    if (loaded && cycle >= check_start) begin
      for (int c = 0; c < CHANNELS; c++)
        check_output(c);
    end
  end

  // ring expectations and monitor
  logic [7:0]  ring_byte0 [RING_DEPTH];
  logic [7:0]  ring_byte1 [RING_DEPTH];
  logic [15:0] ring_data [RING_DEPTH];
  logic [15:0] ring_mask [RING_DEPTH];
  logic [15:0] ring_tolerance [RING_DEPTH];
  bit          ring_optional [RING_DEPTH];
  int unsigned ring_sent [RING_DEPTH];
  logic [2:0]  ring_hop [RING_DEPTH];
  int ring_head = 0;
  int ring_tail = 0;
  bit partial_ok = 1'b0;
  bit ring_resetting = 1'b0;
  int unsigned ring_quiet_until = 0;
  logic [7:0] burst [4];
  int burst_count = 0;
  int unsigned burst_start = 0;

  function automatic bit ring_window();
    return partial_ok || ring_resetting || ring_cycle < ring_quiet_until;
  endfunction

  function automatic bit frame_matches(input int k);
    logic [15:0] value;
    value = {burst[2], burst[3]} & ring_mask[k];
    return burst[0] == ring_byte0[k] && burst[1] == ring_byte1[k]
           && value >= ring_data[k] && value - ring_data[k] <= ring_tolerance[k];
  endfunction

  task automatic check_frame();
    while (ring_head < ring_tail) begin
      if (frame_matches(ring_head % RING_DEPTH)) begin
        if (burst_start != ring_sent[ring_head % RING_DEPTH] + 7)
          fail($sformatf("ring frame sent in ring cycle %0d came back in %0d, expected 7 cycles later",
                         ring_sent[ring_head % RING_DEPTH], burst_start));
        ring_head++;
        return;
      end
      if (!ring_optional[ring_head % RING_DEPTH])
        break;
      ring_head++;
    end
    // frames cut by a ring reset may come back in pieces; they are not compared
    if (ring_window())
      return;
    if (ring_head >= ring_tail) begin
      fail($sformatf("unexpected ring frame %h %h %h %h", burst[0], burst[1], burst[2], burst[3]));
      return;
    end
    fail($sformatf("ring frame to hop %0d: %h %h %h %h, expected %h %h %h (mask %h, tolerance %0d)",
                   ring_hop[ring_head % RING_DEPTH], burst[0], burst[1], burst[2], burst[3],
                   ring_byte0[ring_head % RING_DEPTH],
                   ring_byte1[ring_head % RING_DEPTH], ring_data[ring_head % RING_DEPTH],
                   ring_mask[ring_head % RING_DEPTH], ring_tolerance[ring_head % RING_DEPTH]));
    ring_head++;
  endtask

  always @(negedge ring_clk) begin
    if (loaded && ring_cycle >= 4) begin
      if (ring_out_valid === 1'b1) begin
        if (burst_count == 0)
          burst_start = ring_cycle;
        burst[burst_count] = ring_out_data;
        burst_count++;
        if (burst_count == 4) begin
          check_frame();
          burst_count = 0;
        end
      end else begin
        if (burst_count != 0 && !ring_window())
          fail($sformatf("ring frame cut short after %0d bytes", burst_count));
        burst_count = 0;
      end
    end
  end

  // command interpreter
  // Commands drive the ring and the resets at falling edges, so that a value
  // set in cycle k is taken at the rising edge that ends it, as for the bins.
  bit at_core_edge = 1'b0;

  task automatic send_frame(input logic [127:0] command, input logic [127:0] following);
    logic [7:0] bytes [4];
    int length;
    int k;
    bytes[0] = command[111:104];
    bytes[1] = command[103:96];
    bytes[2] = command[95:88];
    bytes[3] = command[87:80];
    length = int'(command[2:0]);
    for (int b = 0; b < length; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
      if (b == 0 && !command[14]) begin
        k = ring_tail % RING_DEPTH;
        ring_byte0[k] = command[79:72];
        ring_byte1[k] = command[71:64];
        ring_data[k] = command[63:48];
        ring_mask[k] = command[47:32];
        ring_tolerance[k] = command[31:16];
        ring_optional[k] = command[15];
        ring_sent[k] = ring_cycle;
        ring_hop[k] = command[110:108];
        ring_tail++;
      end
    end
    if (length < 4 || following[127:120] != OP_RING || following[2:0] != 3'd4) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
    at_core_edge = 1'b0;
  endtask

  task automatic drain_ring(input int unsigned limit);
    int unsigned waited = 0;
    while (ring_head < ring_tail && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    while (ring_head < ring_tail) begin
      if (!ring_optional[ring_head % RING_DEPTH])
        fail($sformatf("no answer to ring frame %h %h sent in ring cycle %0d", ring_byte0[ring_head % RING_DEPTH],
                       ring_byte1[ring_head % RING_DEPTH], ring_sent[ring_head % RING_DEPTH]));
      ring_head++;
    end
    at_core_edge = 1'b0;
  endtask

  task automatic finish_run();
    real worst;
    real rate;
    for (int c = 0; c < CHANNELS; c++) begin
      while (expected_next[c] < expected_end[c]) begin
        if (!expected[expected_next[c]][19])
          fail($sformatf("channel %0d: bin at index %0d never left", c, expected[expected_next[c]][31:21]));
        expected_next[c]++;
      end
    end
    if (figures) begin
      worst = 0.0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (out_count[c] > 1) begin
          rate = real'(last_out[c] - first_out[c]) / real'(out_count[c] - 1);
          if (rate > worst)
            worst = rate;
        end else begin
          fail($sformatf("channel %0d: too few bins to measure the rate", c));
        end
      end
      $display("FIGURE cycles_per_bin %0.3f", worst);
      $display("FIGURE cancel_latency_cycles %0d", max_latency);
    end
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: %0d bins checked", c, out_count[c]);
    $display("%0d ring frames checked, %0d errors", ring_tail, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic load_case();
    logic [127:0] word;
    string path;
    void'($value$plusargs("test=%s", test));
    path = {"tests/cases/", test, "_cmd.hex"};
    $readmemh(path, commands);
    path = {"tests/cases/", test, "_stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", test, "_exp.hex"};
    $readmemh(path, expected);
    for (int c = 0; c < CHANNELS; c++) begin
      word = stimulus[c];
      if ($isunknown(word)) begin
        $display("ERROR: no stimulus for the run %s", test);
        $display("BENCH FAIL");
        $finish;
      end
      stimulus_next[c] = int'(word[63:32]);
      stimulus_end[c] = int'(word[63:32]) + int'(word[31:0]);
      word = expected[c];
      if ($isunknown(word)) begin
        $display("ERROR: no expected outputs for the run %s", test);
        $display("BENCH FAIL");
        $finish;
      end
      expected_next[c] = int'(word[63:32]);
      expected_end[c] = int'(word[63:32]) + int'(word[31:0]);
      alt_choice[c] = 0;
      out_count[c] = 0;
    end
    check_start = expected[6][31:0];
    figures = expected[7][0];
    loaded = 1'b1;
  endtask

  initial begin
    logic [127:0] command;
    int pc;
    int unsigned limit;
    bit running = 1'b1;

    $timeformat(-9, 3, " ns", 0);
    load_case();
    $display("run %s, core period %0.3f ns, ring phase %0.3f ns", test, period_ns, ring_phase_ns);

    // watchdog from the run's planned length
    limit = 0;
    for (pc = 0; pc < COMMAND_DEPTH; pc++) begin
      if ($isunknown(commands[pc]) || commands[pc][127:120] == OP_END) begin
        if (!$isunknown(commands[pc]))
          limit = commands[pc][31:0];
        break;
      end
    end
    if (limit == 0) begin
      $display("ERROR: command list of the run %s has no end", test);
      $display("BENCH FAIL");
      $finish;
    end
    fork
      begin
        wait (cycle > 2 * limit + 20000);
        fail($sformatf("watchdog: still running at core cycle %0d", cycle));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    pc = 0;
    while (running) begin
      command = commands[pc];
      pc++;
      case (command[127:120])
        OP_WAIT_CORE_ABS: begin
          if (cycle > command[31:0])
            fail($sformatf("command %0d is late for cycle %0d", pc - 1, command[31:0]));
          while (cycle < command[31:0])
            @(negedge core_clk);
          at_core_edge = 1'b1;
        end
        OP_WAIT_CORE: begin
          repeat (int'(command[31:0])) @(negedge core_clk);
          at_core_edge = 1'b1;
        end
        OP_WAIT_RING: begin
          repeat (int'(command[31:0])) @(negedge ring_clk);
          at_core_edge = 1'b0;
        end
        OP_RING: send_frame(command, commands[pc]);
        OP_CORE_RESET: begin
          if (!at_core_edge)
            @(negedge core_clk);
          core_rst_n = command[0];
          at_core_edge = 1'b1;
        end
        OP_RING_RESET: begin
          @(negedge ring_clk);
          ring_rst_n = command[0];
          // frames caught by a ring reset are lost, possibly in pieces
          if (!command[0])
            ring_resetting = 1'b1;
          else begin
            ring_resetting = 1'b0;
            ring_quiet_until = ring_cycle + 14;
          end
          at_core_edge = 1'b0;
        end
        OP_PARTIAL_OK: partial_ok = command[0];
        OP_RING_DRAIN: drain_ring(command[31:0]);
        OP_END: begin
          wait (cycle >= command[31:0]);
          finish_run();
          running = 1'b0;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", command, pc - 1));
          finish_run();
          running = 1'b0;
        end
      endcase
    end
  end

endmodule
