module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,

  output logic ctl_clk,
  output logic core_rst,
  output logic ctl_rst
);

  logic       core_reset_sync;
  logic       ctl_reset_sync;
  logic       divide_q;
  logic       core_rst_q;
  logic       ctl_rst_q;
  logic [1:0] ctl_hold;

  // reset synchronizers
  sync_reset u_core_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out  (core_reset_sync)
  );

  sync_reset u_ctl_sync (
    .clk        (clk),
    .reset_in_n (ctl_rst_n),
    .reset_out  (ctl_reset_sync)
  );

  // control clock divider
  // the divider stops only while both domains are in reset, so either
  // domain can be reset alone with its clock running
  always_ff @(posedge clk) begin
    if (core_reset_sync & ctl_reset_sync) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (divide_q),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

  // core reset, one register for the slices and the top logic alike
  always_ff @(posedge clk) begin
    core_rst_q <= core_reset_sync;
  end

  // control reset, held on clk for four control clock edges after the
  // synchronizer releases it, because the control clock may have been
  // stopped for the whole assertion
  always_ff @(posedge clk) begin
    if (ctl_reset_sync) begin
      ctl_rst_q <= 1'b1;
      ctl_hold <= 2'd0;
    end else if (ctl_rst_q & divide_q) begin
      ctl_rst_q <= ctl_hold != 2'd3;
      ctl_hold <= ctl_hold + 2'd1;
    end
  end

  assign core_rst = core_rst_q;
  assign ctl_rst = ctl_rst_q;

endmodule
