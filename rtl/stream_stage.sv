// One register stage of a valid-qualified stream, data clock-gated by valid
module stream_stage #(
  parameter int DATA_BITS = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [DATA_BITS-1:0] in_data,
  output logic out_valid,
  output logic [DATA_BITS-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
