module sync_reset (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out,
  output logic release_next
);

  logic first_stage_n;
  logic second_stage_n;

  // the raw input reaches the first flop only, with no logic in front of it
  always_ff @(posedge clk) begin
    first_stage_n <= reset_in_n;
    second_stage_n <= first_stage_n;
  end

  assign reset_out = ~second_stage_n;

  // last cycle of reset_out
  assign release_next = ~second_stage_n & first_stage_n;

endmodule
