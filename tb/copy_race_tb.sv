// A configuration copy that reaches the core in the cycle of the first symbol close after initialization
`timescale 1ns/1ps

module copy_race_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #7.37;
    forever begin
      ring_clk = 1'b1;
      #10.0 ring_clk = 1'b0;
      #10.0;
    end
  end

  logic        rx_valid = 1'b0;
  logic        rx_sym_start = 1'b0;
  logic [10:0] rx_index = '0;
  logic [15:0] rx_i = 16'd3000;
  logic [15:0] rx_q = -16'sd2000;
  logic [11:0] ref_i = 12'd1500;
  logic [11:0] ref_q = -12'sd900;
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

  // the same receive and reference values throughout, so a bypassed bin leaves as (3000, -2000)
  task automatic send(input logic start, input logic [10:0] index);
    @(negedge core_clk);
    rx_valid = 1'b1;
    rx_sym_start = start;
    rx_index = index;
    @(negedge core_clk);
    rx_valid = 1'b0;
    repeat (3) @(negedge core_clk);
  endtask

  int outputs = 0;
  bit bypassed [8];

  always @(posedge core_clk) begin
    if (out_valid && outputs < 8) begin
      bypassed[outputs] = out_i == 16'd3000 && out_q == -16'sd2000;
      outputs++;
    end
  end

  initial begin
    int errors = 0;

    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge dut.u_sequencer.initializing);
    repeat (10) @(negedge core_clk);

    // first symbol: indices 5 and 6, cancelled with the initial state
    send(1'b1, 11'd5);
    send(1'b0, 11'd6);

    // write CTRL = 0 (bypass) to the node at hop 0
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h80;
    repeat (3) begin
      @(negedge ring_clk);
      ring_in_data = 8'h00;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // The closing bin is at the pins in the cycle that the core takes the copy, so it is in c0
    // when config_load rises. The copy arrived after the bin entered, and must wait for the next close.
    @(negedge core_clk);
    while (!dut.u_control.u_config_crossing.take)
      @(negedge core_clk);
    rx_valid = 1'b1;
    rx_sym_start = 1'b1;
    rx_index = 11'd5;
    @(negedge core_clk);
    rx_valid = 1'b0;
    repeat (3) @(negedge core_clk);
    send(1'b0, 11'd6);

    // third symbol: the copy is in force
    send(1'b1, 11'd5);
    send(1'b0, 11'd6);
    repeat (40) @(negedge core_clk);

    if (outputs != 6) begin
      $display("ERROR: %0d bins left, expected 6", outputs);
      errors++;
    end
    if (bypassed[2] || bypassed[3]) begin
      $display("ERROR: the symbol closed in the copy's arrival cycle is bypassed");
      errors++;
    end
    if (!bypassed[4] || !bypassed[5]) begin
      $display("ERROR: the symbol after it is not bypassed");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
