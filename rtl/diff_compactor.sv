module diff_compactor (
  input  logic         clk,
  input  logic         rst,
  input  logic         half_valid,
  input  logic         half_upper,
  input  logic [255:0] data,
  input  logic [31:0]  be,
  input  logic [255:0] base,
  input  logic [255:0] old_diff,
  input  logic [63:0]  map,
  output logic         diff_valid,
  output logic [511:0] new_diff,
  output logic         record_valid,
  output logic [767:0] record,
  output logic [1:0]   record_length,
  output logic         record_empty
);

  logic [31:0][7:0] merged;

  logic [1:0][3:0][3:0]      count8;
  logic [1:0][3:0][7:0][2:0] partial;
  logic [1:0][3:0][3:0]      block_ones;
  logic [5:0]                first_ones;
  logic [1:0][3:0][7:0][2:0] block_partial;
  logic [1:0][5:0]           count_prior;
  logic [1:0][4:0][31:0][4:0] offset;
  logic [1:0][6:0]           count_total;
  logic [1:0][4:0][31:0][4:0] half_offset;
  logic [6:0]                line_ones;
  logic [5:0]                lower_ones;

  logic [1:0][5:0][31:0][7:0] gather;
  logic [63:0][7:0]           line_packed;
  logic [63:0]                line_map;

  logic [63:0]       record_map;
  logic [23:0][7:0]  record_first;
  logic [39:0][7:0]  record_rest;

  // merge one half
  for (genvar lane = 0; lane < 32; lane++) begin : g_merge
    assign merged[lane] = be[lane] ? data[8*lane +: 8] ^ base[8*lane +: 8] : old_diff[8*lane +: 8];
  end

  always_ff @(posedge clk) begin
    if (half_valid && !half_upper) begin
      new_diff[255:0] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid && half_upper) begin
      new_diff[511:256] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      diff_valid <= half_valid && half_upper;
      record_valid <= diff_valid;
    end
  end

  // block counts of both halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    block_count u_block_count (
      .bits   (map[32*half +: 32]),
      .count8 (count8[half]),
      .partial(partial[half])
    );
  end

  always_ff @(posedge clk) begin
    block_ones <= count8;
    first_ones <= 6'(count8[0][0]) + 6'(count8[0][1]) + 6'(count8[0][2]) + 6'(count8[0][3]);
    block_partial <= partial;
    line_map <= map;
  end

  // offsets of both halves, the upper half counted on from the lower
  assign count_prior[0] = 6'd0;
  assign count_prior[1] = first_ones;

  for (genvar half = 0; half < 2; half++) begin : g_offset
    boundary_count u_boundary_count (
      .prior  (count_prior[half]),
      .count8 (block_ones[half]),
      .partial(block_partial[half]),
      .offset (offset[half]),
      .total  (count_total[half])
    );
  end

  always_ff @(posedge clk) begin
    half_offset <= offset;
    lower_ones <= first_ones;
    line_ones <= count_total[1];
  end

  // compress network of each half, narrowest block first. After each level packed byte k of a block sits at
  // k modulo the block size, so a lane takes the upper sub-block when its residue is in that sub-block's window.
  for (genvar half = 0; half < 2; half++) begin : g_compress
    assign gather[half][0] = new_diff[256*half +: 256];

    for (genvar level = 0; level < 5; level++) begin : g_level
      for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        localparam int HALF = 1 << level;
        localparam int LOW = lane / (2 * HALF) * (2 * HALF) + lane % HALF;

        logic [level:0] distance;

        assign distance = (level + 1)'(lane % (2 * HALF)) - half_offset[half][level][(lane >> level) | 1][level:0];
        assign gather[half][level + 1][lane] = distance[level] ? gather[half][level][LOW]
                                                               : gather[half][level][LOW + HALF];
      end
    end
  end

  // join the halves, the upper one rotated by the lower count; bytes past the count are cleared
  for (genvar lane = 0; lane < 32; lane++) begin : g_join
    always_comb begin
      if (lane < lower_ones) begin
        line_packed[lane] = gather[0][5][lane];
      end else if (lane < line_ones) begin
        line_packed[lane] = gather[1][5][lane];
      end else begin
        line_packed[lane] = 8'd0;
      end
      line_packed[lane + 32] = lane + 32 < line_ones ? gather[1][5][lane] : 8'd0;
    end
  end

  // record words; only words 1 and 2 are held, because they are written in the two cycles after record_valid
  always_ff @(posedge clk) begin
    record_map <= line_map;
    record_first <= line_packed[23:0];
    record_empty <= line_ones == 7'd0;
    if (line_ones <= 7'd24) begin
      record_length <= 2'd0;
    end else if (line_ones <= 7'd56) begin
      record_length <= 2'd1;
    end else begin
      record_length <= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      record_rest <= line_packed[63:24];
    end
  end

  assign record = {192'd0, record_rest, record_first, record_map};

endmodule
