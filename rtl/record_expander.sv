module record_expander (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   length,
  input  logic [255:0] word,
  output logic         half_valid,
  output logic         half_upper,
  output logic [255:0] half_diff,
  output logic [63:0]  map
);

  logic stage1;
  logic stage2;
  logic stage3;

  logic [63:0]      first_map;
  logic [23:0][7:0] word_delay;
  logic [31:0][7:0] stream;
  logic [31:0][7:0] packed_half;

  logic [31:0]           count_bits;
  logic [3:0][3:0]       count8;
  logic [3:0][7:0][2:0]  partial;
  logic [3:0][3:0]       block_ones;
  logic [3:0][7:0][2:0]  block_partial;
  logic [5:0]            count_prior;
  logic [4:0][31:0][4:0] offset;
  logic [6:0]            count_total;
  logic [4:0][31:0][4:0] half_offset;
  logic [5:0]            lower_ones;

  logic [5:0][31:0][7:0] spread;
  logic [31:0]           half_map;
  logic [31:0][7:0]      expanded;

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      half_valid <= 1'b0;
      half_upper <= 1'b0;
    end else begin
      stage1 <= start;
      stage2 <= stage1;
      stage3 <= stage2;
      half_valid <= stage2 | stage3;
      half_upper <= stage3;
    end
  end

  // record words
  always_ff @(posedge clk) begin
    if (start) begin
      first_map <= word[63:0];
    end
  end

  // the record length is not needed: bytes of a missing word are never selected by the map
  always_ff @(posedge clk) begin
    word_delay <= word[255:64];
  end

  // block counts, lower half in the start cycle and upper half in the next
  assign count_bits = stage1 ? first_map[63:32] : word[31:0];

  block_count u_block_count (
    .bits   (count_bits),
    .count8 (count8),
    .partial(partial)
  );

  always_ff @(posedge clk) begin
    block_ones <= count8;
    block_partial <= partial;
  end

  // offsets of one half, the upper half counted on from the lower
  assign count_prior = stage2 ? lower_ones : 6'd0;

  boundary_count u_boundary_count (
    .prior  (count_prior),
    .count8 (block_ones),
    .partial(block_partial),
    .offset (offset),
    .total  (count_total)
  );

  always_ff @(posedge clk) begin
    half_offset <= offset;
    lower_ones <= count_total[5:0];
  end

  // packed bytes of the half
  assign stream = {word[63:0], word_delay};

  // the upper half keeps packed byte q for q at or above the lower count and takes byte q + 32 below it,
  // so its bytes sit rotated by the lower count
  for (genvar lane = 0; lane < 32; lane++) begin : g_packed
    always_ff @(posedge clk) begin
      if (!stage2 || lane < lower_ones) begin
        packed_half[lane] <= stream[lane];
      end
    end
  end

  // expand network, widest block first. Every aligned block holds the packed bytes it needs rotated by the count
  // below the block, so each output lane picks whichever of its two inputs lies in its half's window.
  assign spread[5] = packed_half;

  for (genvar level = 4; level >= 0; level--) begin : g_expand
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      localparam int HALF = 1 << level;
      localparam int LOW = lane / (2 * HALF) * (2 * HALF) + lane % HALF;

      logic [level:0] distance;

      assign distance = (level + 1)'(lane % HALF) - half_offset[level][lane >> level][level:0];
      assign spread[level][lane] = distance[level] ? spread[level + 1][LOW + HALF] : spread[level + 1][LOW];
    end
  end

  assign half_map = stage3 ? map[63:32] : first_map[31:0];

  for (genvar lane = 0; lane < 32; lane++) begin : g_mask
    assign expanded[lane] = half_map[lane] ? spread[0][lane] : 8'd0;
  end

  // outputs
  always_ff @(posedge clk) begin
    half_diff <= expanded;
  end

  always_ff @(posedge clk) begin
    if (stage2) begin
      map <= first_map;
    end
  end

endmodule
