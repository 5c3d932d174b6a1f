module return_mux
  import spu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rst_next,
  input  logic                                  scan_en,

  input  logic [SLICE_COUNT-1:0]                slice_rsp_valid,
  output logic [SLICE_COUNT-1:0]                slice_rsp_ready,
  input  logic [SLICE_COUNT-1:0]                slice_rsp_op,
  input  logic [SLICE_COUNT-1:0][TAG_BITS-1:0]  slice_rsp_tag,
  input  logic [SLICE_COUNT-1:0]                slice_rsp_last,
  input  logic [SLICE_COUNT-1:0][BEAT_BITS-1:0] slice_rsp_data,

  output logic                                  host_rsp_valid,
  input  logic                                  host_rsp_ready,
  output logic                                  host_rsp_op,
  output logic [TAG_BITS-1:0]                   host_rsp_tag,
  output logic                                  host_rsp_last,
  output logic [BEAT_BITS-1:0]                  host_rsp_data
);

  localparam int WIDTH = 1 + TAG_BITS + BEAT_BITS;

  logic [SLICE_COUNT-1:0][WIDTH-1:0] slice_beat;

  logic [3:0]                        pair_valid;
  logic [3:0]                        pair_ready;
  logic [3:0]                        pair_last;
  logic [3:0][WIDTH-1:0]             pair_beat;

  logic [1:0]                        half_valid;
  logic [1:0]                        half_ready;
  logic [1:0]                        half_last;
  logic [1:0][WIDTH-1:0]             half_beat;

  assign slice_beat[0] = {slice_rsp_op[0], slice_rsp_tag[0], slice_rsp_data[0]};
  assign slice_beat[1] = {slice_rsp_op[1], slice_rsp_tag[1], slice_rsp_data[1]};
  assign slice_beat[2] = {slice_rsp_op[2], slice_rsp_tag[2], slice_rsp_data[2]};
  assign slice_beat[3] = {slice_rsp_op[3], slice_rsp_tag[3], slice_rsp_data[3]};
  assign slice_beat[4] = {slice_rsp_op[4], slice_rsp_tag[4], slice_rsp_data[4]};
  assign slice_beat[5] = {slice_rsp_op[5], slice_rsp_tag[5], slice_rsp_data[5]};
  assign slice_beat[6] = {slice_rsp_op[6], slice_rsp_tag[6], slice_rsp_data[6]};
  assign slice_beat[7] = {slice_rsp_op[7], slice_rsp_tag[7], slice_rsp_data[7]};

  // pair merge
  merge_stage #(.WIDTH(WIDTH)) u_pair0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_rsp_valid[1:0]),
    .in_ready  (slice_rsp_ready[1:0]),
    .in_last   (slice_rsp_last[1:0]),
    .in_data   (slice_beat[1:0]),
    .out_valid (pair_valid[0]),
    .out_ready (pair_ready[0]),
    .out_last  (pair_last[0]),
    .out_data  (pair_beat[0])
  );

  merge_stage #(.WIDTH(WIDTH)) u_pair1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_rsp_valid[3:2]),
    .in_ready  (slice_rsp_ready[3:2]),
    .in_last   (slice_rsp_last[3:2]),
    .in_data   (slice_beat[3:2]),
    .out_valid (pair_valid[1]),
    .out_ready (pair_ready[1]),
    .out_last  (pair_last[1]),
    .out_data  (pair_beat[1])
  );

  merge_stage #(.WIDTH(WIDTH)) u_pair2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_rsp_valid[5:4]),
    .in_ready  (slice_rsp_ready[5:4]),
    .in_last   (slice_rsp_last[5:4]),
    .in_data   (slice_beat[5:4]),
    .out_valid (pair_valid[2]),
    .out_ready (pair_ready[2]),
    .out_last  (pair_last[2]),
    .out_data  (pair_beat[2])
  );

  merge_stage #(.WIDTH(WIDTH)) u_pair3 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (slice_rsp_valid[7:6]),
    .in_ready  (slice_rsp_ready[7:6]),
    .in_last   (slice_rsp_last[7:6]),
    .in_data   (slice_beat[7:6]),
    .out_valid (pair_valid[3]),
    .out_ready (pair_ready[3]),
    .out_last  (pair_last[3]),
    .out_data  (pair_beat[3])
  );

  // half merge
  merge_stage #(.WIDTH(WIDTH)) u_half0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (pair_valid[1:0]),
    .in_ready  (pair_ready[1:0]),
    .in_last   (pair_last[1:0]),
    .in_data   (pair_beat[1:0]),
    .out_valid (half_valid[0]),
    .out_ready (half_ready[0]),
    .out_last  (half_last[0]),
    .out_data  (half_beat[0])
  );

  merge_stage #(.WIDTH(WIDTH)) u_half1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (pair_valid[3:2]),
    .in_ready  (pair_ready[3:2]),
    .in_last   (pair_last[3:2]),
    .in_data   (pair_beat[3:2]),
    .out_valid (half_valid[1]),
    .out_ready (half_ready[1]),
    .out_last  (half_last[1]),
    .out_data  (half_beat[1])
  );

  // host output stage
  // The stage's valid drives the port alone, so the stage also resets in the
  // cycle before the core reset asserts, which closes the port for the whole
  // reset.
  merge_stage #(.WIDTH(WIDTH)) u_host (
    .clk       (clk),
    .rst       (rst | rst_next),
    .scan_en   (scan_en),
    .in_valid  (half_valid),
    .in_ready  (half_ready),
    .in_last   (half_last),
    .in_data   (half_beat),
    .out_valid (host_rsp_valid),
    .out_ready (host_rsp_ready),
    .out_last  (host_rsp_last),
    .out_data  ({host_rsp_op, host_rsp_tag, host_rsp_data})
  );

endmodule
