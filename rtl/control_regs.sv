module control_regs
  import spu_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_next,
  input  logic                   scan_en,
  input  logic                   ctl_clk,
  input  logic                   ctl_rst,
  input  logic                   ctl_rst_next,

  input  logic [SLICE_COUNT-1:0] stat_store,
  input  logic [SLICE_COUNT-1:0] stat_read,
  input  logic [SLICE_COUNT-1:0] stat_fold,
  input  logic [SLICE_COUNT-1:0] stat_refetch,

  output logic [3:0]             fold_threshold,

  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp
);

  localparam int COUNTERS = 4 * SLICE_COUNT;

  logic [COUNTERS-1:0]       count_rst;
  logic [COUNTERS-1:0]       event_q;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       count_clk;

  logic [3:0]                threshold;

  logic                      awready_q;
  logic                      wready_q;
  logic                      bvalid_q;
  logic                      aw_full;
  logic                      aw_hit;
  logic                      w_full;
  logic                      w_strobe;
  logic [3:0]                w_value;
  logic                      arready_q;
  logic                      rvalid_q;
  logic [31:0]               rdata_q;

  logic                      port_rst;
  logic                      aw_take;
  logic                      w_take;
  logic                      aw_have;
  logic                      w_have;
  logic                      write_now;
  logic                      write_hit;
  logic                      write_strobe;
  logic [3:0]                write_value;
  logic                      aw_full_next;
  logic                      w_full_next;
  logic                      bvalid_next;
  logic                      ar_take;
  logic                      rvalid_next;
  logic [31:0]               read_value;

  // event counters, clk domain
  // one register on the events covers the wire from the far slices
  always_ff @(posedge clk) begin
    event_q <= {
      stat_refetch[7], stat_fold[7], stat_read[7], stat_store[7],
      stat_refetch[6], stat_fold[6], stat_read[6], stat_store[6],
      stat_refetch[5], stat_fold[5], stat_read[5], stat_store[5],
      stat_refetch[4], stat_fold[4], stat_read[4], stat_store[4],
      stat_refetch[3], stat_fold[3], stat_read[3], stat_store[3],
      stat_refetch[2], stat_fold[2], stat_read[2], stat_store[2],
      stat_refetch[1], stat_fold[1], stat_read[1], stat_store[1],
      stat_refetch[0], stat_fold[0], stat_read[0], stat_store[0]
    };
  end

  // each counter is clocked only when it counts or clears
  // Every counter has its own core reset register, which keeps the reset's
  // fan-out to one counter.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    (* keep *)
    always_ff @(posedge clk) begin
      count_rst[i] <= core_rst_next;
    end

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (event_q[i] | count_rst[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (count_rst[i]) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // write channel, address and data in either order
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign aw_have = aw_full | aw_take;
  assign w_have = w_full | w_take;
  assign write_now = aw_have & w_have;
  assign write_hit = aw_full ? aw_hit : (axil_awaddr[11:2] == 10'd0);
  assign write_strobe = w_full ? w_strobe : axil_wstrb[0];
  assign write_value = w_full ? w_value : axil_wdata[3:0];
  assign aw_full_next = aw_have & ~write_now;
  assign w_full_next = w_have & ~write_now;
  assign bvalid_next = write_now | (bvalid_q & ~axil_bready);

  // port registers
  // The readies and valids drive the port alone. They also clear when the
  // control reset is about to assert, so the port closes at the first
  // control clock edge after the synchronizer.
  assign port_rst = ctl_rst | ctl_rst_next;

  always_ff @(posedge ctl_clk) begin
    if (port_rst) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      awready_q <= ~aw_full_next & ~bvalid_next;
      wready_q <= ~w_full_next & ~bvalid_next;
      bvalid_q <= bvalid_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      threshold <= FOLD_THRESHOLD_RESET;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      if (write_now & write_hit & write_strobe) begin
        threshold <= write_value;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      aw_hit <= axil_awaddr[11:2] == 10'd0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (w_take) begin
      w_strobe <= axil_wstrb[0];
      w_value <= axil_wdata[3:0];
    end
  end

  // read channel
  // the counters are sampled straight from the clk domain, which is timed
  // as one clk period to the next control clock edge
  assign ar_take = axil_arvalid & axil_arready;
  assign rvalid_next = ar_take | (rvalid_q & ~axil_rready);

  always_comb begin
    if (axil_araddr[11:2] == 10'd0) begin
      read_value = {28'd0, threshold};
    end else if (axil_araddr[11:7] == 5'b00010) begin
      read_value = count[axil_araddr[6:2]];
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (port_rst) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_take) begin
      rdata_q <= read_value;
    end
  end

  assign fold_threshold = threshold;
  assign axil_awready = awready_q;
  assign axil_wready = wready_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = 2'b00;
  assign axil_arready = arready_q;
  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = 2'b00;

endmodule
