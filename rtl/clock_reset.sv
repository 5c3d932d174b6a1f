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
  logic       divide_q;
  logic       both_reset_q;
  logic       divider_stop;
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

  // Both synchronizer outputs leave one register ahead of the resets. The
  // core reset registers sit beside their loads, and the port registers
  // close on the synchronizer outputs themselves.
  assign core_rst_next = core_reset_sync;
  assign ctl_rst_next = ctl_reset_sync;

  // control clock divider
  // The divider stops only while both domains are in reset, so either
  // domain can be reset alone with its clock running. It stops two cycles
  // after both synchronizers assert. The divider toggles in each of those
  // cycles, so the AXI4-Lite port registers get a control clock edge inside
  // the reset whatever the divider's phase, and it restarts as soon as
  // either synchronizer releases.
  logic both_reset_qq;

  always_ff @(posedge clk) begin
    both_reset_q  <= core_reset_sync & ctl_reset_sync;
    both_reset_qq <= both_reset_q;
  end

  assign divider_stop = both_reset_qq & both_reset_q & core_reset_sync & ctl_reset_sync;

  always_ff @(posedge clk) begin
    if (divider_stop) begin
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
  // edge at which the port registers close, or when the divider stops. It is
  // held for four control clock edges after the synchronizer releases it,
  // because the control clock may have been stopped for the whole assertion.
  always_ff @(posedge clk) begin
    if (ctl_reset_sync) begin
      if (divide_q | divider_stop) begin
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
