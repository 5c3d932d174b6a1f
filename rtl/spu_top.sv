module spu_top
  import spu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctl_rst_n,
  output logic                  ctl_clk_out,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic                  host_req_op,
  input  logic [13:0]           host_req_addr,
  input  logic [11:0]           host_req_tag,
  input  logic                  host_req_last,
  input  logic [255:0]          host_req_data,
  input  logic [31:0]           host_req_be,
  input  logic [255:0]          host_req_base,

  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic                  host_rsp_op,
  output logic [11:0]           host_rsp_tag,
  output logic                  host_rsp_last,
  output logic [255:0]          host_rsp_data,

  output logic                  pc_breq_valid,
  input  logic                  pc_breq_ready,
  output logic [13:0]           pc_breq_addr,

  input  logic                  pc_base_valid,
  output logic                  pc_base_ready,
  input  logic [13:0]           pc_base_addr,
  input  logic                  pc_base_last,
  input  logic [255:0]          pc_base_data,

  output logic                  pc_fold_valid,
  input  logic                  pc_fold_ready,
  output logic [13:0]           pc_fold_addr,
  output logic                  pc_fold_last,
  output logic [255:0]          pc_fold_data,

  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [11:0]           axil_awaddr,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  output logic [1:0]            axil_bresp,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  input  logic [11:0]           axil_araddr,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp
);

  typedef struct packed {
    logic                  op;
    logic [SLOT_BITS-1:0]  slot;
    logic [LINE_BITS-1:0]  line;
    logic [TAG_BITS-1:0]   tag;
    logic                  last;
    logic                  stale;
    logic [BEAT_BITS-1:0]  data;
    logic [BEAT_BYTES-1:0] be;
    logic [BEAT_BITS-1:0]  base;
  } request_beat_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]  slot;
    logic [LINE_BITS-1:0]  line;
  } token_t;

  typedef struct packed {
    logic                  last;
    logic [BEAT_BITS-1:0]  data;
  } base_beat_t;

  logic                                  ctl_clk;
  logic                                  core_rst_next;
  logic                                  ctl_rst_next;
  logic                                  ctl_rst;
  logic                                  core_rst;
  logic                                  return_rst;
  logic                                  fold_rst;
  logic [SLICE_COUNT-1:0]                slice_rst;
  logic [SLICE_COUNT-1:0][3:0]           slice_threshold;
  logic [3:0]                            fold_threshold;
  logic [1:0][3:0]                       threshold_half;

  logic [SLICE_COUNT-1:0]                dist_req_valid;
  request_beat_t                         dist_req;
  logic [SLICE_COUNT-1:0]                centre_req_valid;
  request_beat_t                         centre_req;
  logic [1:0][3:0]                       half_req_valid;
  request_beat_t [1:0]                   half_req;

  logic [SLICE_COUNT-1:0]                dist_tok_valid;
  token_t                                dist_tok;
  logic [SLICE_COUNT-1:0]                centre_tok_valid;
  token_t                                centre_tok;
  logic [1:0][3:0]                       half_tok_valid;
  token_t [1:0]                          half_tok;

  logic [SLICE_COUNT-1:0]                port_base_valid;
  base_beat_t                            port_base;
  logic [SLICE_COUNT-1:0]                centre_base_valid;
  base_beat_t                            centre_base;
  logic [1:0][3:0]                       half_base_valid;
  base_beat_t [1:0]                      half_base;

  logic                                  fold_event_valid;
  logic [ADDR_BITS-1:0]                  fold_event_addr;

  logic [SLICE_COUNT-1:0]                slice_req_credit;
  logic [SLICE_COUNT-1:0]                slice_rsp_valid;
  logic [SLICE_COUNT-1:0]                slice_rsp_ready;
  logic [SLICE_COUNT-1:0]                slice_rsp_op;
  logic [SLICE_COUNT-1:0][TAG_BITS-1:0]  slice_rsp_tag;
  logic [SLICE_COUNT-1:0]                slice_rsp_last;
  logic [SLICE_COUNT-1:0][BEAT_BITS-1:0] slice_rsp_data;
  logic [SLICE_COUNT-1:0]                slice_breq_valid;
  logic [SLICE_COUNT-1:0]                slice_breq_ready;
  logic [SLICE_COUNT-1:0][SLOT_BITS-1:0] slice_breq_slot;
  logic [SLICE_COUNT-1:0][LINE_BITS-1:0] slice_breq_line;
  logic [SLICE_COUNT-1:0]                slice_fold_valid;
  logic [SLICE_COUNT-1:0]                slice_fold_ready;
  logic [SLICE_COUNT-1:0][SLOT_BITS-1:0] slice_fold_slot;
  logic [SLICE_COUNT-1:0][LINE_BITS-1:0] slice_fold_line;
  logic [SLICE_COUNT-1:0]                slice_fold_last;
  logic [SLICE_COUNT-1:0][BEAT_BITS-1:0] slice_fold_data;
  logic [SLICE_COUNT-1:0]                slice_stat_store;
  logic [SLICE_COUNT-1:0]                slice_stat_read;
  logic [SLICE_COUNT-1:0]                slice_stat_fold;
  logic [SLICE_COUNT-1:0]                slice_stat_refetch;
  logic [SLICE_COUNT-1:0][3:0]           slice_scan_out;

  // clocks and resets
  clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .test_mode     (test_mode),
    .ctl_clk       (ctl_clk),
    .core_rst_next (core_rst_next),
    .ctl_rst_next  (ctl_rst_next),
    .ctl_rst       (ctl_rst)
  );

  assign ctl_clk_out = ctl_clk;

  // core reset registers
  // Each block and each slice takes its own register of the synchronized
  // reset, placed near its loads, so that no reset net spans the die.
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst <= core_rst_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    return_rst <= core_rst_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fold_rst <= core_rst_next;
  end

  // slice registers
  // Every slice takes its reset and its copy of the fold threshold from
  // registers beside its pins. The threshold passes a register for each
  // half of the spine on the way, since the register file stands at the
  // spine's west end, so it reaches the slices two cycles after the
  // register file.
  for (genvar h = 0; h < 2; h++) begin : g_threshold_half
    (* keep *)
    always_ff @(posedge clk) begin
      threshold_half[h] <= fold_threshold;
    end
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice_registers
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst[s] <= core_rst_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slice_threshold[s] <= threshold_half[s / (SLICE_COUNT / 2)];
    end
  end

  // host requests and retire tokens
  page_distributor u_page_distributor (
    .clk              (clk),
    .rst              (core_rst),
    .rst_next         (core_rst_next),
    .scan_en          (scan_en),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_op      (host_req_op),
    .host_req_addr    (host_req_addr),
    .host_req_tag     (host_req_tag),
    .host_req_last    (host_req_last),
    .host_req_data    (host_req_data),
    .host_req_be      (host_req_be),
    .host_req_base    (host_req_base),
    .slice_credit     (slice_req_credit),
    .fold_event_valid (fold_event_valid),
    .fold_event_addr  (fold_event_addr),
    .req_valid        (dist_req_valid),
    .req_op           (dist_req.op),
    .req_slot         (dist_req.slot),
    .req_line         (dist_req.line),
    .req_tag          (dist_req.tag),
    .req_last         (dist_req.last),
    .req_stale        (dist_req.stale),
    .req_data         (dist_req.data),
    .req_be           (dist_req.be),
    .req_base         (dist_req.base),
    .tok_valid        (dist_tok_valid),
    .tok_slot         (dist_tok.slot),
    .tok_line         (dist_tok.line)
  );

  // request bus stages at the spine centre and at each half of the spine
  // the centre stages hold the data inverted and the half stages restore it
  bus_stage #(.VALID_WIDTH(SLICE_COUNT), .DATA_WIDTH($bits(request_beat_t)), .INVERT(1'b1)) u_req_centre (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (dist_req_valid),
    .in_data   (dist_req),
    .out_valid (centre_req_valid),
    .out_data  (centre_req)
  );

  bus_stage #(.VALID_WIDTH(4), .DATA_WIDTH($bits(request_beat_t)), .INVERT(1'b1)) u_req_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (centre_req_valid[3:0]),
    .in_data   (centre_req),
    .out_valid (half_req_valid[0]),
    .out_data  (half_req[0])
  );

  bus_stage #(.VALID_WIDTH(4), .DATA_WIDTH($bits(request_beat_t)), .INVERT(1'b1)) u_req_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (centre_req_valid[7:4]),
    .in_data   (centre_req),
    .out_valid (half_req_valid[1]),
    .out_data  (half_req[1])
  );

  // token bus, on the same stages as the request bus
  bus_stage #(.VALID_WIDTH(SLICE_COUNT), .DATA_WIDTH($bits(token_t)), .INVERT(1'b1)) u_tok_centre (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (dist_tok_valid),
    .in_data   (dist_tok),
    .out_valid (centre_tok_valid),
    .out_data  (centre_tok)
  );

  bus_stage #(.VALID_WIDTH(4), .DATA_WIDTH($bits(token_t)), .INVERT(1'b1)) u_tok_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (centre_tok_valid[3:0]),
    .in_data   (centre_tok),
    .out_valid (half_tok_valid[0]),
    .out_data  (half_tok[0])
  );

  bus_stage #(.VALID_WIDTH(4), .DATA_WIDTH($bits(token_t)), .INVERT(1'b1)) u_tok_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (centre_tok_valid[7:4]),
    .in_data   (centre_tok),
    .out_valid (half_tok_valid[1]),
    .out_data  (half_tok[1])
  );

  // base line bus from the page-cache port
  bus_stage #(.VALID_WIDTH(SLICE_COUNT), .DATA_WIDTH($bits(base_beat_t)), .INVERT(1'b1)) u_base_centre (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (port_base_valid),
    .in_data   (port_base),
    .out_valid (centre_base_valid),
    .out_data  (centre_base)
  );

  bus_stage #(.VALID_WIDTH(4), .DATA_WIDTH($bits(base_beat_t)), .INVERT(1'b1)) u_base_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (centre_base_valid[3:0]),
    .in_data   (centre_base),
    .out_valid (half_base_valid[0]),
    .out_data  (half_base[0])
  );

  bus_stage #(.VALID_WIDTH(4), .DATA_WIDTH($bits(base_beat_t)), .INVERT(1'b1)) u_base_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (centre_base_valid[7:4]),
    .in_data   (centre_base),
    .out_valid (half_base_valid[1]),
    .out_data  (half_base[1])
  );

  // responses
  return_mux u_return_mux (
    .clk             (clk),
    .rst             (return_rst),
    .rst_next        (core_rst_next),
    .scan_en         (scan_en),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_ready (slice_rsp_ready),
    .slice_rsp_op    (slice_rsp_op),
    .slice_rsp_tag   (slice_rsp_tag),
    .slice_rsp_last  (slice_rsp_last),
    .slice_rsp_data  (slice_rsp_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_op     (host_rsp_op),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_last   (host_rsp_last),
    .host_rsp_data   (host_rsp_data)
  );

  // page-cache port
  fold_mux u_fold_mux (
    .clk              (clk),
    .rst              (fold_rst),
    .rst_next         (core_rst_next),
    .scan_en          (scan_en),
    .slice_fold_valid (slice_fold_valid),
    .slice_fold_ready (slice_fold_ready),
    .slice_fold_slot  (slice_fold_slot),
    .slice_fold_line  (slice_fold_line),
    .slice_fold_last  (slice_fold_last),
    .slice_fold_data  (slice_fold_data),
    .slice_breq_valid (slice_breq_valid),
    .slice_breq_ready (slice_breq_ready),
    .slice_breq_slot  (slice_breq_slot),
    .slice_breq_line  (slice_breq_line),
    .pc_breq_valid    (pc_breq_valid),
    .pc_breq_ready    (pc_breq_ready),
    .pc_breq_addr     (pc_breq_addr),
    .pc_base_valid    (pc_base_valid),
    .pc_base_ready    (pc_base_ready),
    .pc_base_addr     (pc_base_addr),
    .pc_base_last     (pc_base_last),
    .pc_base_data     (pc_base_data),
    .pc_fold_valid    (pc_fold_valid),
    .pc_fold_ready    (pc_fold_ready),
    .pc_fold_addr     (pc_fold_addr),
    .pc_fold_last     (pc_fold_last),
    .pc_fold_data     (pc_fold_data),
    .base_valid       (port_base_valid),
    .base_last        (port_base.last),
    .base_data        (port_base.data),
    .fold_event_valid (fold_event_valid),
    .fold_event_addr  (fold_event_addr)
  );

  // register file
  control_regs u_control_regs (
    .clk            (clk),
    .core_rst_next  (core_rst_next),
    .scan_en        (scan_en),
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .ctl_rst_next   (ctl_rst_next),
    .stat_store     (slice_stat_store),
    .stat_read      (slice_stat_read),
    .stat_fold      (slice_stat_fold),
    .stat_refetch   (slice_stat_refetch),
    .fold_threshold (fold_threshold),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp)
  );

  // slices 0 to 3 sit on the west half of the spine and 4 to 7 on the east
  // half, and they are merged in pairs 0-1, 2-3, 4-5 and 6-7

  spu_slice u_slice0 (
    .clk                (clk),
    .rst                (slice_rst[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out           (slice_scan_out[0]),
    .req_valid          (half_req_valid[0][0]),
    .req_op             (half_req[0].op),
    .req_slot           (half_req[0].slot),
    .req_line           (half_req[0].line),
    .req_tag            (half_req[0].tag),
    .req_last           (half_req[0].last),
    .req_stale          (half_req[0].stale),
    .req_data           (half_req[0].data),
    .req_be             (half_req[0].be),
    .req_base           (half_req[0].base),
    .req_credit         (slice_req_credit[0]),
    .tok_valid          (half_tok_valid[0][0]),
    .tok_slot           (half_tok[0].slot),
    .tok_line           (half_tok[0].line),
    .rsp_valid          (slice_rsp_valid[0]),
    .rsp_ready          (slice_rsp_ready[0]),
    .rsp_op             (slice_rsp_op[0]),
    .rsp_tag            (slice_rsp_tag[0]),
    .rsp_last           (slice_rsp_last[0]),
    .rsp_data           (slice_rsp_data[0]),
    .breq_valid         (slice_breq_valid[0]),
    .breq_ready         (slice_breq_ready[0]),
    .breq_slot          (slice_breq_slot[0]),
    .breq_line          (slice_breq_line[0]),
    .base_valid         (half_base_valid[0][0]),
    .base_last          (half_base[0].last),
    .base_data          (half_base[0].data),
    .fold_valid         (slice_fold_valid[0]),
    .fold_ready         (slice_fold_ready[0]),
    .fold_slot          (slice_fold_slot[0]),
    .fold_line          (slice_fold_line[0]),
    .fold_last          (slice_fold_last[0]),
    .fold_data          (slice_fold_data[0]),
    .cfg_fold_threshold (slice_threshold[0]),
    .stat_store         (slice_stat_store[0]),
    .stat_read          (slice_stat_read[0]),
    .stat_fold          (slice_stat_fold[0]),
    .stat_refetch       (slice_stat_refetch[0])
  );

  spu_slice u_slice1 (
    .clk                (clk),
    .rst                (slice_rst[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out           (slice_scan_out[1]),
    .req_valid          (half_req_valid[0][1]),
    .req_op             (half_req[0].op),
    .req_slot           (half_req[0].slot),
    .req_line           (half_req[0].line),
    .req_tag            (half_req[0].tag),
    .req_last           (half_req[0].last),
    .req_stale          (half_req[0].stale),
    .req_data           (half_req[0].data),
    .req_be             (half_req[0].be),
    .req_base           (half_req[0].base),
    .req_credit         (slice_req_credit[1]),
    .tok_valid          (half_tok_valid[0][1]),
    .tok_slot           (half_tok[0].slot),
    .tok_line           (half_tok[0].line),
    .rsp_valid          (slice_rsp_valid[1]),
    .rsp_ready          (slice_rsp_ready[1]),
    .rsp_op             (slice_rsp_op[1]),
    .rsp_tag            (slice_rsp_tag[1]),
    .rsp_last           (slice_rsp_last[1]),
    .rsp_data           (slice_rsp_data[1]),
    .breq_valid         (slice_breq_valid[1]),
    .breq_ready         (slice_breq_ready[1]),
    .breq_slot          (slice_breq_slot[1]),
    .breq_line          (slice_breq_line[1]),
    .base_valid         (half_base_valid[0][1]),
    .base_last          (half_base[0].last),
    .base_data          (half_base[0].data),
    .fold_valid         (slice_fold_valid[1]),
    .fold_ready         (slice_fold_ready[1]),
    .fold_slot          (slice_fold_slot[1]),
    .fold_line          (slice_fold_line[1]),
    .fold_last          (slice_fold_last[1]),
    .fold_data          (slice_fold_data[1]),
    .cfg_fold_threshold (slice_threshold[1]),
    .stat_store         (slice_stat_store[1]),
    .stat_read          (slice_stat_read[1]),
    .stat_fold          (slice_stat_fold[1]),
    .stat_refetch       (slice_stat_refetch[1])
  );

  spu_slice u_slice2 (
    .clk                (clk),
    .rst                (slice_rst[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out           (slice_scan_out[2]),
    .req_valid          (half_req_valid[0][2]),
    .req_op             (half_req[0].op),
    .req_slot           (half_req[0].slot),
    .req_line           (half_req[0].line),
    .req_tag            (half_req[0].tag),
    .req_last           (half_req[0].last),
    .req_stale          (half_req[0].stale),
    .req_data           (half_req[0].data),
    .req_be             (half_req[0].be),
    .req_base           (half_req[0].base),
    .req_credit         (slice_req_credit[2]),
    .tok_valid          (half_tok_valid[0][2]),
    .tok_slot           (half_tok[0].slot),
    .tok_line           (half_tok[0].line),
    .rsp_valid          (slice_rsp_valid[2]),
    .rsp_ready          (slice_rsp_ready[2]),
    .rsp_op             (slice_rsp_op[2]),
    .rsp_tag            (slice_rsp_tag[2]),
    .rsp_last           (slice_rsp_last[2]),
    .rsp_data           (slice_rsp_data[2]),
    .breq_valid         (slice_breq_valid[2]),
    .breq_ready         (slice_breq_ready[2]),
    .breq_slot          (slice_breq_slot[2]),
    .breq_line          (slice_breq_line[2]),
    .base_valid         (half_base_valid[0][2]),
    .base_last          (half_base[0].last),
    .base_data          (half_base[0].data),
    .fold_valid         (slice_fold_valid[2]),
    .fold_ready         (slice_fold_ready[2]),
    .fold_slot          (slice_fold_slot[2]),
    .fold_line          (slice_fold_line[2]),
    .fold_last          (slice_fold_last[2]),
    .fold_data          (slice_fold_data[2]),
    .cfg_fold_threshold (slice_threshold[2]),
    .stat_store         (slice_stat_store[2]),
    .stat_read          (slice_stat_read[2]),
    .stat_fold          (slice_stat_fold[2]),
    .stat_refetch       (slice_stat_refetch[2])
  );

  spu_slice u_slice3 (
    .clk                (clk),
    .rst                (slice_rst[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out           (slice_scan_out[3]),
    .req_valid          (half_req_valid[0][3]),
    .req_op             (half_req[0].op),
    .req_slot           (half_req[0].slot),
    .req_line           (half_req[0].line),
    .req_tag            (half_req[0].tag),
    .req_last           (half_req[0].last),
    .req_stale          (half_req[0].stale),
    .req_data           (half_req[0].data),
    .req_be             (half_req[0].be),
    .req_base           (half_req[0].base),
    .req_credit         (slice_req_credit[3]),
    .tok_valid          (half_tok_valid[0][3]),
    .tok_slot           (half_tok[0].slot),
    .tok_line           (half_tok[0].line),
    .rsp_valid          (slice_rsp_valid[3]),
    .rsp_ready          (slice_rsp_ready[3]),
    .rsp_op             (slice_rsp_op[3]),
    .rsp_tag            (slice_rsp_tag[3]),
    .rsp_last           (slice_rsp_last[3]),
    .rsp_data           (slice_rsp_data[3]),
    .breq_valid         (slice_breq_valid[3]),
    .breq_ready         (slice_breq_ready[3]),
    .breq_slot          (slice_breq_slot[3]),
    .breq_line          (slice_breq_line[3]),
    .base_valid         (half_base_valid[0][3]),
    .base_last          (half_base[0].last),
    .base_data          (half_base[0].data),
    .fold_valid         (slice_fold_valid[3]),
    .fold_ready         (slice_fold_ready[3]),
    .fold_slot          (slice_fold_slot[3]),
    .fold_line          (slice_fold_line[3]),
    .fold_last          (slice_fold_last[3]),
    .fold_data          (slice_fold_data[3]),
    .cfg_fold_threshold (slice_threshold[3]),
    .stat_store         (slice_stat_store[3]),
    .stat_read          (slice_stat_read[3]),
    .stat_fold          (slice_stat_fold[3]),
    .stat_refetch       (slice_stat_refetch[3])
  );

  spu_slice u_slice4 (
    .clk                (clk),
    .rst                (slice_rst[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out           (slice_scan_out[4]),
    .req_valid          (half_req_valid[1][0]),
    .req_op             (half_req[1].op),
    .req_slot           (half_req[1].slot),
    .req_line           (half_req[1].line),
    .req_tag            (half_req[1].tag),
    .req_last           (half_req[1].last),
    .req_stale          (half_req[1].stale),
    .req_data           (half_req[1].data),
    .req_be             (half_req[1].be),
    .req_base           (half_req[1].base),
    .req_credit         (slice_req_credit[4]),
    .tok_valid          (half_tok_valid[1][0]),
    .tok_slot           (half_tok[1].slot),
    .tok_line           (half_tok[1].line),
    .rsp_valid          (slice_rsp_valid[4]),
    .rsp_ready          (slice_rsp_ready[4]),
    .rsp_op             (slice_rsp_op[4]),
    .rsp_tag            (slice_rsp_tag[4]),
    .rsp_last           (slice_rsp_last[4]),
    .rsp_data           (slice_rsp_data[4]),
    .breq_valid         (slice_breq_valid[4]),
    .breq_ready         (slice_breq_ready[4]),
    .breq_slot          (slice_breq_slot[4]),
    .breq_line          (slice_breq_line[4]),
    .base_valid         (half_base_valid[1][0]),
    .base_last          (half_base[1].last),
    .base_data          (half_base[1].data),
    .fold_valid         (slice_fold_valid[4]),
    .fold_ready         (slice_fold_ready[4]),
    .fold_slot          (slice_fold_slot[4]),
    .fold_line          (slice_fold_line[4]),
    .fold_last          (slice_fold_last[4]),
    .fold_data          (slice_fold_data[4]),
    .cfg_fold_threshold (slice_threshold[4]),
    .stat_store         (slice_stat_store[4]),
    .stat_read          (slice_stat_read[4]),
    .stat_fold          (slice_stat_fold[4]),
    .stat_refetch       (slice_stat_refetch[4])
  );

  spu_slice u_slice5 (
    .clk                (clk),
    .rst                (slice_rst[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out           (slice_scan_out[5]),
    .req_valid          (half_req_valid[1][1]),
    .req_op             (half_req[1].op),
    .req_slot           (half_req[1].slot),
    .req_line           (half_req[1].line),
    .req_tag            (half_req[1].tag),
    .req_last           (half_req[1].last),
    .req_stale          (half_req[1].stale),
    .req_data           (half_req[1].data),
    .req_be             (half_req[1].be),
    .req_base           (half_req[1].base),
    .req_credit         (slice_req_credit[5]),
    .tok_valid          (half_tok_valid[1][1]),
    .tok_slot           (half_tok[1].slot),
    .tok_line           (half_tok[1].line),
    .rsp_valid          (slice_rsp_valid[5]),
    .rsp_ready          (slice_rsp_ready[5]),
    .rsp_op             (slice_rsp_op[5]),
    .rsp_tag            (slice_rsp_tag[5]),
    .rsp_last           (slice_rsp_last[5]),
    .rsp_data           (slice_rsp_data[5]),
    .breq_valid         (slice_breq_valid[5]),
    .breq_ready         (slice_breq_ready[5]),
    .breq_slot          (slice_breq_slot[5]),
    .breq_line          (slice_breq_line[5]),
    .base_valid         (half_base_valid[1][1]),
    .base_last          (half_base[1].last),
    .base_data          (half_base[1].data),
    .fold_valid         (slice_fold_valid[5]),
    .fold_ready         (slice_fold_ready[5]),
    .fold_slot          (slice_fold_slot[5]),
    .fold_line          (slice_fold_line[5]),
    .fold_last          (slice_fold_last[5]),
    .fold_data          (slice_fold_data[5]),
    .cfg_fold_threshold (slice_threshold[5]),
    .stat_store         (slice_stat_store[5]),
    .stat_read          (slice_stat_read[5]),
    .stat_fold          (slice_stat_fold[5]),
    .stat_refetch       (slice_stat_refetch[5])
  );

  spu_slice u_slice6 (
    .clk                (clk),
    .rst                (slice_rst[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out           (slice_scan_out[6]),
    .req_valid          (half_req_valid[1][2]),
    .req_op             (half_req[1].op),
    .req_slot           (half_req[1].slot),
    .req_line           (half_req[1].line),
    .req_tag            (half_req[1].tag),
    .req_last           (half_req[1].last),
    .req_stale          (half_req[1].stale),
    .req_data           (half_req[1].data),
    .req_be             (half_req[1].be),
    .req_base           (half_req[1].base),
    .req_credit         (slice_req_credit[6]),
    .tok_valid          (half_tok_valid[1][2]),
    .tok_slot           (half_tok[1].slot),
    .tok_line           (half_tok[1].line),
    .rsp_valid          (slice_rsp_valid[6]),
    .rsp_ready          (slice_rsp_ready[6]),
    .rsp_op             (slice_rsp_op[6]),
    .rsp_tag            (slice_rsp_tag[6]),
    .rsp_last           (slice_rsp_last[6]),
    .rsp_data           (slice_rsp_data[6]),
    .breq_valid         (slice_breq_valid[6]),
    .breq_ready         (slice_breq_ready[6]),
    .breq_slot          (slice_breq_slot[6]),
    .breq_line          (slice_breq_line[6]),
    .base_valid         (half_base_valid[1][2]),
    .base_last          (half_base[1].last),
    .base_data          (half_base[1].data),
    .fold_valid         (slice_fold_valid[6]),
    .fold_ready         (slice_fold_ready[6]),
    .fold_slot          (slice_fold_slot[6]),
    .fold_line          (slice_fold_line[6]),
    .fold_last          (slice_fold_last[6]),
    .fold_data          (slice_fold_data[6]),
    .cfg_fold_threshold (slice_threshold[6]),
    .stat_store         (slice_stat_store[6]),
    .stat_read          (slice_stat_read[6]),
    .stat_fold          (slice_stat_fold[6]),
    .stat_refetch       (slice_stat_refetch[6])
  );

  spu_slice u_slice7 (
    .clk                (clk),
    .rst                (slice_rst[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out           (slice_scan_out[7]),
    .req_valid          (half_req_valid[1][3]),
    .req_op             (half_req[1].op),
    .req_slot           (half_req[1].slot),
    .req_line           (half_req[1].line),
    .req_tag            (half_req[1].tag),
    .req_last           (half_req[1].last),
    .req_stale          (half_req[1].stale),
    .req_data           (half_req[1].data),
    .req_be             (half_req[1].be),
    .req_base           (half_req[1].base),
    .req_credit         (slice_req_credit[7]),
    .tok_valid          (half_tok_valid[1][3]),
    .tok_slot           (half_tok[1].slot),
    .tok_line           (half_tok[1].line),
    .rsp_valid          (slice_rsp_valid[7]),
    .rsp_ready          (slice_rsp_ready[7]),
    .rsp_op             (slice_rsp_op[7]),
    .rsp_tag            (slice_rsp_tag[7]),
    .rsp_last           (slice_rsp_last[7]),
    .rsp_data           (slice_rsp_data[7]),
    .breq_valid         (slice_breq_valid[7]),
    .breq_ready         (slice_breq_ready[7]),
    .breq_slot          (slice_breq_slot[7]),
    .breq_line          (slice_breq_line[7]),
    .base_valid         (half_base_valid[1][3]),
    .base_last          (half_base[1].last),
    .base_data          (half_base[1].data),
    .fold_valid         (slice_fold_valid[7]),
    .fold_ready         (slice_fold_ready[7]),
    .fold_slot          (slice_fold_slot[7]),
    .fold_line          (slice_fold_line[7]),
    .fold_last          (slice_fold_last[7]),
    .fold_data          (slice_fold_data[7]),
    .cfg_fold_threshold (slice_threshold[7]),
    .stat_store         (slice_stat_store[7]),
    .stat_read          (slice_stat_read[7]),
    .stat_fold          (slice_stat_fold[7]),
    .stat_refetch       (slice_stat_refetch[7])
  );

  // test chains: scan_in[k] through the four chains of slice k to scan_out[k]
  assign scan_out[0] = slice_scan_out[0][3];
  assign scan_out[1] = slice_scan_out[1][3];
  assign scan_out[2] = slice_scan_out[2][3];
  assign scan_out[3] = slice_scan_out[3][3];
  assign scan_out[4] = slice_scan_out[4][3];
  assign scan_out[5] = slice_scan_out[5][3];
  assign scan_out[6] = slice_scan_out[6][3];
  assign scan_out[7] = slice_scan_out[7][3];

endmodule
