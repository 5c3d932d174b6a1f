module fold_mux
  import spu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   rst_next,
  input  logic                                   scan_en,

  input  logic [SLICE_COUNT-1:0]                 slice_fold_valid,
  output logic [SLICE_COUNT-1:0]                 slice_fold_ready,
  input  logic [SLICE_COUNT-1:0][SLOT_BITS-1:0]  slice_fold_slot,
  input  logic [SLICE_COUNT-1:0][LINE_BITS-1:0]  slice_fold_line,
  input  logic [SLICE_COUNT-1:0]                 slice_fold_last,
  input  logic [SLICE_COUNT-1:0][BEAT_BITS-1:0]  slice_fold_data,

  input  logic [SLICE_COUNT-1:0]                 slice_breq_valid,
  output logic [SLICE_COUNT-1:0]                 slice_breq_ready,
  input  logic [SLICE_COUNT-1:0][SLOT_BITS-1:0]  slice_breq_slot,
  input  logic [SLICE_COUNT-1:0][LINE_BITS-1:0]  slice_breq_line,

  output logic                                   pc_breq_valid,
  input  logic                                   pc_breq_ready,
  output logic [ADDR_BITS-1:0]                   pc_breq_addr,

  input  logic                                   pc_base_valid,
  output logic                                   pc_base_ready,
  input  logic [ADDR_BITS-1:0]                   pc_base_addr,
  input  logic                                   pc_base_last,
  input  logic [BEAT_BITS-1:0]                   pc_base_data,

  output logic                                   pc_fold_valid,
  input  logic                                   pc_fold_ready,
  output logic [ADDR_BITS-1:0]                   pc_fold_addr,
  output logic                                   pc_fold_last,
  output logic [BEAT_BITS-1:0]                   pc_fold_data,

  output logic [SLICE_COUNT-1:0]                 base_valid,
  output logic                                   base_last,
  output logic [BEAT_BITS-1:0]                   base_data,

  output logic                                   fold_event_valid,
  output logic [ADDR_BITS-1:0]                   fold_event_addr
);

  localparam int FOLD_WIDTH = ADDR_BITS + BEAT_BITS;

  // page-cache address of a slice's {slot, line}
  function automatic logic [ADDR_BITS-1:0] line_address(
    input logic [2:0]           slice,
    input logic [SLOT_BITS-1:0] slot,
    input logic [LINE_BITS-1:0] line
  );
    line_address = {slot, slice ^ slot[2:0] ^ {1'b0, slot[4:3]}, line};
  endfunction

  logic [SLICE_COUNT-1:0][FOLD_WIDTH-1:0] slice_fold_beat;
  logic [3:0]                             fold_pair_valid;
  logic [3:0]                             fold_pair_ready;
  logic [3:0]                             fold_pair_last;
  logic [3:0][FOLD_WIDTH-1:0]             fold_pair_beat;
  logic [1:0]                             fold_half_valid;
  logic [1:0]                             fold_half_ready;
  logic [1:0]                             fold_half_last;
  logic [1:0][FOLD_WIDTH-1:0]             fold_half_beat;

  logic [SLICE_COUNT-1:0][ADDR_BITS-1:0]  slice_breq_addr;
  logic [3:0]                             breq_pair_valid;
  logic [3:0]                             breq_pair_ready;
  logic [3:0][ADDR_BITS-1:0]              breq_pair_addr;
  logic [1:0]                             breq_half_valid;
  logic [1:0]                             breq_half_ready;
  logic [1:0][ADDR_BITS-1:0]              breq_half_addr;

  logic                                   base_in_valid;
  logic [7:0]                             base_in_page;
  logic                                   base_in_last;
  logic [BEAT_BITS-1:0]                   base_in_data;
  logic [2:0]                             base_slice;
  logic                                   base_clk;

  logic                                   port_rst;
  logic                                   base_ready_q;
  logic                                   fold_event_valid_q;
  logic [ADDR_BITS-1:0]                   fold_event_addr_q;

  // fold lines
  assign slice_fold_beat[0] = {line_address(3'd0, slice_fold_slot[0], slice_fold_line[0]), slice_fold_data[0]};
  assign slice_fold_beat[1] = {line_address(3'd1, slice_fold_slot[1], slice_fold_line[1]), slice_fold_data[1]};
  assign slice_fold_beat[2] = {line_address(3'd2, slice_fold_slot[2], slice_fold_line[2]), slice_fold_data[2]};
  assign slice_fold_beat[3] = {line_address(3'd3, slice_fold_slot[3], slice_fold_line[3]), slice_fold_data[3]};
  assign slice_fold_beat[4] = {line_address(3'd4, slice_fold_slot[4], slice_fold_line[4]), slice_fold_data[4]};
  assign slice_fold_beat[5] = {line_address(3'd5, slice_fold_slot[5], slice_fold_line[5]), slice_fold_data[5]};
  assign slice_fold_beat[6] = {line_address(3'd6, slice_fold_slot[6], slice_fold_line[6]), slice_fold_data[6]};
  assign slice_fold_beat[7] = {line_address(3'd7, slice_fold_slot[7], slice_fold_line[7]), slice_fold_data[7]};

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(1)) u_fold_pair0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_fold_valid[1:0]),
    .in_ready  (slice_fold_ready[1:0]),
    .in_last   (slice_fold_last[1:0]),
    .in_data   (slice_fold_beat[1:0]),
    .out_valid (fold_pair_valid[0]),
    .out_ready (fold_pair_ready[0]),
    .out_last  (fold_pair_last[0]),
    .out_data  (fold_pair_beat[0])
  );

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(1)) u_fold_pair1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_fold_valid[3:2]),
    .in_ready  (slice_fold_ready[3:2]),
    .in_last   (slice_fold_last[3:2]),
    .in_data   (slice_fold_beat[3:2]),
    .out_valid (fold_pair_valid[1]),
    .out_ready (fold_pair_ready[1]),
    .out_last  (fold_pair_last[1]),
    .out_data  (fold_pair_beat[1])
  );

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(1)) u_fold_pair2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_fold_valid[5:4]),
    .in_ready  (slice_fold_ready[5:4]),
    .in_last   (slice_fold_last[5:4]),
    .in_data   (slice_fold_beat[5:4]),
    .out_valid (fold_pair_valid[2]),
    .out_ready (fold_pair_ready[2]),
    .out_last  (fold_pair_last[2]),
    .out_data  (fold_pair_beat[2])
  );

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(1)) u_fold_pair3 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_fold_valid[7:6]),
    .in_ready  (slice_fold_ready[7:6]),
    .in_last   (slice_fold_last[7:6]),
    .in_data   (slice_fold_beat[7:6]),
    .out_valid (fold_pair_valid[3]),
    .out_ready (fold_pair_ready[3]),
    .out_last  (fold_pair_last[3]),
    .out_data  (fold_pair_beat[3])
  );

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(2)) u_fold_half0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fold_pair_valid[1:0]),
    .in_ready  (fold_pair_ready[1:0]),
    .in_last   (fold_pair_last[1:0]),
    .in_data   (fold_pair_beat[1:0]),
    .out_valid (fold_half_valid[0]),
    .out_ready (fold_half_ready[0]),
    .out_last  (fold_half_last[0]),
    .out_data  (fold_half_beat[0])
  );

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(2)) u_fold_half1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fold_pair_valid[3:2]),
    .in_ready  (fold_pair_ready[3:2]),
    .in_last   (fold_pair_last[3:2]),
    .in_data   (fold_pair_beat[3:2]),
    .out_valid (fold_half_valid[1]),
    .out_ready (fold_half_ready[1]),
    .out_last  (fold_half_last[1]),
    .out_data  (fold_half_beat[1])
  );

  // The port stages' valids drive the port alone, so those stages also reset
  // in the cycle before the core reset asserts, which closes the port for the
  // whole reset.
  assign port_rst = rst | rst_next;

  grant_merge_stage #(.WIDTH(FOLD_WIDTH), .ENTRIES(2)) u_fold_port (
    .clk       (clk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (fold_half_valid),
    .in_ready  (fold_half_ready),
    .in_last   (fold_half_last),
    .in_data   (fold_half_beat),
    .out_valid (pc_fold_valid),
    .out_ready (pc_fold_ready),
    .out_last  (pc_fold_last),
    .out_data  ({pc_fold_addr, pc_fold_data})
  );

  // acceptance of a fold line's last beat, cycle a
  always_ff @(posedge clk) begin
    fold_event_valid_q <= pc_fold_valid & pc_fold_ready & pc_fold_last;
  end

  always_ff @(posedge clk) begin
    if (pc_fold_valid & pc_fold_last) begin
      fold_event_addr_q <= pc_fold_addr;
    end
  end

  assign fold_event_valid = fold_event_valid_q;
  assign fold_event_addr = fold_event_addr_q;

  // base requests, one beat each
  assign slice_breq_addr[0] = line_address(3'd0, slice_breq_slot[0], slice_breq_line[0]);
  assign slice_breq_addr[1] = line_address(3'd1, slice_breq_slot[1], slice_breq_line[1]);
  assign slice_breq_addr[2] = line_address(3'd2, slice_breq_slot[2], slice_breq_line[2]);
  assign slice_breq_addr[3] = line_address(3'd3, slice_breq_slot[3], slice_breq_line[3]);
  assign slice_breq_addr[4] = line_address(3'd4, slice_breq_slot[4], slice_breq_line[4]);
  assign slice_breq_addr[5] = line_address(3'd5, slice_breq_slot[5], slice_breq_line[5]);
  assign slice_breq_addr[6] = line_address(3'd6, slice_breq_slot[6], slice_breq_line[6]);
  assign slice_breq_addr[7] = line_address(3'd7, slice_breq_slot[7], slice_breq_line[7]);

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_pair0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_breq_valid[1:0]),
    .in_ready  (slice_breq_ready[1:0]),
    .in_last   (2'b11),
    .in_data   (slice_breq_addr[1:0]),
    .out_valid (breq_pair_valid[0]),
    .out_ready (breq_pair_ready[0]),
    .out_last  (),
    .out_data  (breq_pair_addr[0])
  );

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_pair1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_breq_valid[3:2]),
    .in_ready  (slice_breq_ready[3:2]),
    .in_last   (2'b11),
    .in_data   (slice_breq_addr[3:2]),
    .out_valid (breq_pair_valid[1]),
    .out_ready (breq_pair_ready[1]),
    .out_last  (),
    .out_data  (breq_pair_addr[1])
  );

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_pair2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_breq_valid[5:4]),
    .in_ready  (slice_breq_ready[5:4]),
    .in_last   (2'b11),
    .in_data   (slice_breq_addr[5:4]),
    .out_valid (breq_pair_valid[2]),
    .out_ready (breq_pair_ready[2]),
    .out_last  (),
    .out_data  (breq_pair_addr[2])
  );

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_pair3 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_breq_valid[7:6]),
    .in_ready  (slice_breq_ready[7:6]),
    .in_last   (2'b11),
    .in_data   (slice_breq_addr[7:6]),
    .out_valid (breq_pair_valid[3]),
    .out_ready (breq_pair_ready[3]),
    .out_last  (),
    .out_data  (breq_pair_addr[3])
  );

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_half0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (breq_pair_valid[1:0]),
    .in_ready  (breq_pair_ready[1:0]),
    .in_last   (2'b11),
    .in_data   (breq_pair_addr[1:0]),
    .out_valid (breq_half_valid[0]),
    .out_ready (breq_half_ready[0]),
    .out_last  (),
    .out_data  (breq_half_addr[0])
  );

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_half1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (breq_pair_valid[3:2]),
    .in_ready  (breq_pair_ready[3:2]),
    .in_last   (2'b11),
    .in_data   (breq_pair_addr[3:2]),
    .out_valid (breq_half_valid[1]),
    .out_ready (breq_half_ready[1]),
    .out_last  (),
    .out_data  (breq_half_addr[1])
  );

  grant_merge_stage #(.WIDTH(ADDR_BITS), .ENTRIES(1)) u_breq_port (
    .clk       (clk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (breq_half_valid),
    .in_ready  (breq_half_ready),
    .in_last   (2'b11),
    .in_data   (breq_half_addr),
    .out_valid (pc_breq_valid),
    .out_ready (pc_breq_ready),
    .out_last  (),
    .out_data  (pc_breq_addr)
  );

  // base lines
  // only the page of pc_base_addr is used because base lines return in
  // request order
  always_ff @(posedge clk) begin
    base_in_valid <= pc_base_valid & pc_base_ready;
  end

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (pc_base_valid),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_in_page <= pc_base_addr[13:6];
    base_in_last <= pc_base_last;
    base_in_data <= pc_base_data;
  end

  assign base_slice = base_in_page[2:0] ^ base_in_page[5:3] ^ {1'b0, base_in_page[7:6]};
  assign base_valid = {SLICE_COUNT{base_in_valid}} & (SLICE_COUNT'(1) << base_slice);
  assign base_last = base_in_last;
  assign base_data = base_in_data;

  always_ff @(posedge clk) begin
    base_ready_q <= ~rst_next;
  end

  assign pc_base_ready = base_ready_q;

endmodule
