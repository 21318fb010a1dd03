// Behavioural state-bank macro for four-state simulation in Icarus
`timescale 1ns/1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // An unknown enable, address or write enable spoils every row, and an idle
  // cycle leaves the read port unknown, as in the kit's own model. A write
  // stores its data as given, where the kit's model ORs it into the old word.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int row = 0; row < 256; row++)
          memory[row] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int row = 0; row < 256; row++)
        memory[row] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule
