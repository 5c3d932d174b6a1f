module prefix_count #(
  parameter int LEVELS = 5,
  localparam int WIDTH = 1 << LEVELS
) (
  input  logic [WIDTH-1:0]             bits,
  output logic [WIDTH-1:0][LEVELS-1:0] below,
  output logic [LEVELS:0]              total
);

  logic [LEVELS:0][WIDTH-1:0][LEVELS:0] sum;

  // inclusive counts, sklansky tree
  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_leaf
    assign sum[0][lane] = (LEVELS + 1)'(bits[lane]);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
      if ((lane >> level) % 2 == 1) begin : g_add
        assign sum[level + 1][lane] = sum[level][lane] + sum[level][((lane >> level) << level) - 1];
      end else begin : g_pass
        assign sum[level + 1][lane] = sum[level][lane];
      end
    end
  end

  // exclusive counts
  assign below[0] = '0;
  for (genvar lane = 1; lane < WIDTH; lane++) begin : g_below
    assign below[lane] = sum[LEVELS][lane - 1][LEVELS-1:0];
  end

  assign total = sum[LEVELS][WIDTH - 1];

endmodule
