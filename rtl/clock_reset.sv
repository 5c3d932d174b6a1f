module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,

  output logic ctl_clk,
  output logic core_rst_next,
  output logic ctl_rst_next,
  output logic ctl_rst
);

  logic       core_reset_sync;
  logic       ctl_reset_sync;
  logic       core_release_next;
  logic       ctl_release_next;
  logic       divide_force;
  logic       divide_q;
  logic       ctl_rst_q;
  logic [1:0] ctl_hold;

  // reset synchronizers
  sync_reset u_core_sync (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .reset_out    (core_reset_sync),
    .release_next (core_release_next)
  );

  sync_reset u_ctl_sync (
    .clk          (clk),
    .reset_in_n   (ctl_rst_n),
    .reset_out    (ctl_reset_sync),
    .release_next (ctl_release_next)
  );

  // Both synchronizer outputs leave one register ahead of the resets. The
  // core reset registers sit beside their loads, and the port registers
  // close on the synchronizer outputs themselves.
  assign core_rst_next = core_reset_sync;
  assign ctl_rst_next = ctl_reset_sync;

  // control clock divider
  // The divider never stops, so the AXI4-Lite port registers get a control
  // clock edge inside every reset from any start state. Its phase is set in
  // the last cycle of either synchronized reset. A forced cycle holds
  // divide_q low, which can only delay the next ctl_clk edge, so no period
  // is shorter than two clk cycles.
  // The release is the last cycle of the synchronized reset, read from the
  // second synchronizer stage and the register after it, so each release
  // forces one cycle.
  assign divide_force = core_release_next | ctl_release_next;

  always_ff @(posedge clk) begin
    if (divide_force) begin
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

  // control reset
  // It asserts at the first control clock edge after the synchronizer, the
  // edge at which the port registers close, and is held for four control
  // clock edges after the synchronizer releases it. The last cycle of the
  // synchronized reset sets it as well, so that a reset which saw no known
  // control clock edge, such as one held from an unknown power-up state,
  // still ends with the full hold.
  always_ff @(posedge clk) begin
    if (ctl_reset_sync) begin
      if (divide_q | ctl_release_next) begin
        ctl_rst_q <= 1'b1;
      end
      ctl_hold <= 2'd0;
    end else if (ctl_rst_q & divide_q) begin
      ctl_rst_q <= ctl_hold != 2'd3;
      ctl_hold <= ctl_hold + 2'd1;
    end
  end

  assign ctl_rst = ctl_rst_q;

endmodule
