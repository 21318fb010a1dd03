// Scan shift testbench template, filled in by scripts/scan_shift.py
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int CYCLES = @CYCLES@;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string output_file;
  int stream;

  // Resets stay inactive and every functional input is held low.
  @DUT@ dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
@TIES@
    .scan_out(scan_out)
  );

  // One bit a cycle into every chain. scan_out is sampled just before the rising edge, so a chain of
  // N flops returns cycle k's bit in cycle k + N.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "scan shift: +pattern= and +output= are required");
    end
    $readmemb(pattern_file, pattern);
    stream = $fopen(output_file, "w");
    if (stream == 0) begin
      $fatal(1, "scan shift: cannot write %s", output_file);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(stream, "%b", scan_out);
      #1;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
    $fclose(stream);
    $display("scan shift: %0d cycles done", CYCLES);
    $finish;
  end

endmodule
