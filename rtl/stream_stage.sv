// One register stage of a valid-qualified stream, data clock-gated by valid.
// A stage with FLAG carries one control bit beside valid, reset and cleared
// outside valid, so that it is never unknown at a pin.
module stream_stage #(
  parameter int DATA_BITS = 8,
  parameter bit FLAG = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic in_valid,
  input  logic in_flag,
  input  logic [DATA_BITS-1:0] in_data,
  output logic out_valid,
  output logic out_flag,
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

  if (FLAG) begin : g_flag
    always_ff @(posedge clk) begin
      if (reset) begin
        out_flag <= 1'b0;
      end else begin
        out_flag <= in_valid & in_flag;
      end
    end
  end else begin : g_no_flag
    assign out_flag = 1'b0;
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
