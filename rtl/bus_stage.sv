module bus_stage #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH = 8,
  parameter bit INVERT = 1'b0
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [DATA_WIDTH-1:0]  in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [DATA_WIDTH-1:0]  out_data
);

  logic data_clk;

  // valid has no reset because the source of every stage is idle for the
  // whole core reset, which flushes the stage
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // a stage can hold its data inverted: the kit's flops drive only QN, so
  // alternating the polarity along a chain of stages saves the inverter
  // behind each flop
  always_ff @(posedge data_clk) begin
    out_data <= INVERT ? ~in_data : in_data;
  end

endmodule
