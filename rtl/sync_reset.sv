module sync_reset (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out,
  output logic release_next
);

  logic first_stage_n;
  logic second_stage_n;
  logic reset_q_n;

  // Two synchronizer stages: the raw input reaches the first flop only, with
  // no logic in front of it, and the first stage feeds the second alone.
  always_ff @(posedge clk) begin
    first_stage_n <= reset_in_n;
    second_stage_n <= first_stage_n;
  end

  // One more register holds the synchronized reset, so that its last cycle
  // can be read from the second stage without taking the first into logic.
  always_ff @(posedge clk) begin
    reset_q_n <= second_stage_n;
  end

  assign reset_out = ~reset_q_n;

  // last cycle of reset_out
  assign release_next = ~reset_q_n & second_stage_n;

endmodule
