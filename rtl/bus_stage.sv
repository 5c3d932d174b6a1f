module bus_stage #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 8
) (
  input  logic                   clk,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  // valid has no reset because the source of every stage is idle for the
  // whole core reset, which flushes the stage
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (|in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
