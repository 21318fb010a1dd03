// Self-checking testbench of one echo_channel partition, group records included
`timescale 1ns/1ps

module echo_channel_tb;

  localparam int LATENCY = 7;
  localparam int DEPTH = 131072;
  localparam int COMMAND_DEPTH = 4096;
  localparam int RING_DEPTH = 1024;
  localparam int RECORD_DEPTH = 16384;
  localparam int ERROR_LIMIT = 40;
  localparam int MISSING_GRACE = 8;

  // A record's first beat leaves 10 cycles after the bin that ends its run
  // reaches the partition's pins, and up to 14 when it waits for the record
  // before it. The bench allows 16.
  localparam int RECORD_WINDOW = 16;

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

  // partition ports
  logic        rx_valid = 1'b0;
  logic        rx_sym_start;
  logic [10:0] rx_index;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic [11:0] ref_i;
  logic [11:0] ref_q;
  logic        out_valid;
  logic        out_sym_start;
  logic [10:0] out_index;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        stat_valid;
  logic        stat_last;
  logic [39:0] stat_data;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [4:0]  scan_out;

  echo_channel dut (
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid), .rx_sym_start(rx_sym_start), .rx_index(rx_index), .rx_i(rx_i), .rx_q(rx_q),
    .ref_i(ref_i), .ref_q(ref_q),
    .out_valid(out_valid), .out_sym_start(out_sym_start), .out_index(out_index), .out_i(out_i), .out_q(out_q),
    .stat_valid(stat_valid), .stat_last(stat_last), .stat_data(stat_data),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(5'd0), .scan_out(scan_out)
  );

  // case files
  string test = "records";
  logic [127:0] commands [COMMAND_DEPTH];
  logic [127:0] stimulus [DEPTH];
  logic [127:0] expected [DEPTH];
  logic [191:0] records [RECORD_DEPTH];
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

  // bin driver
  int stimulus_next;
  int stimulus_end;

  always @(posedge core_clk) begin
    if (loaded && stimulus_next < stimulus_end && stimulus[stimulus_next][127:96] == cycle + 1) begin
      rx_valid <= 1'b1;
      rx_sym_start <= stimulus[stimulus_next][92];
      rx_index <= stimulus[stimulus_next][90:80];
      rx_i <= stimulus[stimulus_next][79:64];
      rx_q <= stimulus[stimulus_next][63:48];
      ref_i <= stimulus[stimulus_next][47:36];
      ref_q <= stimulus[stimulus_next][35:24];
      stimulus_next <= stimulus_next + 1;
    end else begin
      // idle cycles carry junk, so that nothing is taken without its valid
      rx_valid <= 1'b0;
      rx_sym_start <= 1'($urandom);
      rx_index <= 11'($urandom);
      rx_i <= 16'($urandom);
      rx_q <= 16'($urandom);
      ref_i <= 12'($urandom);
      ref_q <= 12'($urandom);
    end
  end

  // output checker
  int unsigned check_start = 8;
  int expected_next;
  int expected_end;
  int alt_choice;
  int unsigned out_count = 0;
  int unsigned max_latency = 0;

  task automatic check_output();
    logic [127:0] entry;
    int unsigned due;
    logic [31:0] got;
    bit match_main;
    bit match_alt;
    bit good;

    // bins marked optional may or may not leave, as at the top
    while (expected_next < expected_end) begin
      entry = expected[expected_next];
      due = entry[127:96];
      if (due + MISSING_GRACE < cycle || (entry[19] && due < cycle && out_valid)) begin
        if (!entry[19])
          fail($sformatf("bin at index %0d due in cycle %0d never left", entry[31:21], due));
        expected_next++;
      end else begin
        break;
      end
    end
    if ($isunknown(out_valid)) begin
      fail("out_valid is unknown");
      return;
    end
    if (!out_valid)
      return;

    if (expected_next >= expected_end) begin
      fail($sformatf("unexpected output at index %0d", out_index));
      return;
    end
    entry = expected[expected_next];
    expected_next++;
    due = entry[127:96];
    if (cycle - (due - LATENCY) > max_latency)
      max_latency = cycle - (due - LATENCY);
    if (due != cycle)
      fail($sformatf("index %0d left in cycle %0d, expected %0d", entry[31:21], cycle, due));
    if (out_index != entry[31:21] || out_sym_start != entry[20])
      fail($sformatf("index/sym_start %0d/%0d, expected %0d/%0d", out_index, out_sym_start,
                     entry[31:21], entry[20]));

    got = {out_i, out_q};
    match_main = got == entry[95:64];
    match_alt = got == entry[63:32];
    good = match_main;
    if (entry[18]) begin
      // either cancel setting may hold for this symbol, but one for all its bins
      if (entry[17])
        alt_choice = 0;
      if (alt_choice == 0) begin
        good = match_main || match_alt;
        if (match_main && !match_alt)
          alt_choice = 1;
        else if (match_alt && !match_main)
          alt_choice = 2;
      end else begin
        good = alt_choice == 1 ? match_main : match_alt;
      end
    end
    if (!good)
      fail($sformatf("index %0d out (%0d, %0d), expected (%0d, %0d)", entry[31:21],
                     $signed(out_i), $signed(out_q), $signed(entry[95:80]), $signed(entry[79:64])));
    out_count++;
  endtask

  // group record checker
  int record_first;
  int record_next;
  int record_end;
  int unsigned record_count = 0;
  logic [159:0] beats;
  int beat_count = 0;
  int unsigned record_start;

  function automatic string record_text(input logic [159:0] record);
    return $sformatf("close %0d zero %0d group %0d bins %0d sums %0d %0d %0d %0d %0d", record[159], record[158],
                     record[157:152], record[151:140], record[139:112], record[111:84], record[83:56],
                     record[55:28], record[27:0]);
  endfunction

  task automatic check_record();
    logic [191:0] entry;
    int unsigned due;
    if (record_next >= record_end) begin
      fail($sformatf("unexpected record: %s", record_text(beats)));
      return;
    end
    entry = records[record_next];
    record_next++;
    record_count++;
    due = entry[191:160];
    if (record_start <= due || record_start > due + RECORD_WINDOW)
      fail($sformatf("record %0d started in cycle %0d, %0d cycles after the bin that ended its run",
                     record_next - 1 - record_first, record_start, int'(record_start) - int'(due)));
    if (beats != entry[159:0])
      fail($sformatf("record %0d: %s, expected %s", record_next - 1 - record_first, record_text(beats),
                     record_text(entry[159:0])));
  endtask

  always @(negedge core_clk) begin
    if (loaded && cycle >= check_start) begin
      check_output();

      if ($isunknown(stat_valid) || $isunknown(stat_last)) begin
        fail("stat_valid or stat_last is unknown");
      end else if (stat_valid) begin
        if (beat_count == 0)
          record_start = cycle;
        beats = {beats[119:0], stat_data};
        beat_count++;
        if (stat_last != (beat_count == 4))
          fail($sformatf("stat_last is %0d on beat %0d of a record", stat_last, beat_count));
        if (beat_count == 4) begin
          check_record();
          beat_count = 0;
        end
      end else begin
        if (beat_count != 0)
          fail($sformatf("record cut short after %0d beats", beat_count));
        if (stat_last)
          fail("stat_last without stat_valid");
        beat_count = 0;
      end

      if (record_next < record_end && records[record_next][191:160] + RECORD_WINDOW + 4 < cycle) begin
        fail($sformatf("record %0d, due after cycle %0d, never came: %s", record_next - record_first,
                       records[record_next][191:160], record_text(records[record_next][159:0])));
        record_next++;
      end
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
        if (burst_start != ring_sent[ring_head % RING_DEPTH] + 1)
          fail($sformatf("ring frame sent in ring cycle %0d came back in %0d, expected 1 cycle later",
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
    fail($sformatf("ring frame %h %h %h %h, expected %h %h %h (mask %h, tolerance %0d)",
                   burst[0], burst[1], burst[2], burst[3], ring_byte0[ring_head % RING_DEPTH],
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
    while (expected_next < expected_end) begin
      if (!expected[expected_next][19])
        fail($sformatf("bin at index %0d never left", expected[expected_next][31:21]));
      expected_next++;
    end
    while (record_next < record_end) begin
      fail($sformatf("record %0d never came: %s", record_next - record_first,
                     record_text(records[record_next][159:0])));
      record_next++;
    end
    $display("%0d bins and %0d records checked, largest latency %0d cycles", out_count, record_count, max_latency);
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
    path = {"tests/cases/channel_", test, "_cmd.hex"};
    $readmemh(path, commands);
    path = {"tests/cases/channel_", test, "_stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/channel_", test, "_exp.hex"};
    $readmemh(path, expected);
    path = {"tests/cases/channel_", test, "_rec.hex"};
    $readmemh(path, records);
    word = stimulus[0];
    if ($isunknown(word)) begin
      $display("ERROR: no stimulus for the run %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    stimulus_next = int'(word[63:32]);
    stimulus_end = int'(word[63:32]) + int'(word[31:0]);
    word = expected[0];
    if ($isunknown(word)) begin
      $display("ERROR: no expected outputs for the run %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    expected_next = int'(word[63:32]);
    expected_end = int'(word[63:32]) + int'(word[31:0]);
    if ($isunknown(records[0])) begin
      $display("ERROR: no expected records for the run %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    record_first = int'(records[0][63:32]);
    record_next = record_first;
    record_end = int'(records[0][63:32]) + int'(records[0][31:0]);
    alt_choice = 0;
    check_start = expected[6][31:0];
    loaded = 1'b1;
  endtask

  initial begin
    logic [127:0] command;
    int pc;
    int unsigned limit;
    bit running = 1'b1;

    $timeformat(-9, 3, " ns", 0);
    load_case();
    $display("partition run %s, core period %0.3f ns, ring phase %0.3f ns", test, period_ns, ring_phase_ns);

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
