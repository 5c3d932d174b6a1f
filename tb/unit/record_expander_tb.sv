`timescale 1ns / 1ps

module record_expander_tb;

  localparam int CYCLES = 4000;

  logic         clk = 1'b0;
  logic         rst;
  logic         start;
  logic [1:0]   length;
  logic [255:0] word;
  logic         half_valid;
  logic         half_upper;
  logic [255:0] half_diff;
  logic [63:0]  map;

  logic         start_at [CYCLES];
  logic [1:0]   length_at [CYCLES];
  logic [255:0] word_at [CYCLES];
  logic         word_set [CYCLES];
  logic         expect_valid [CYCLES];
  logic         expect_upper [CYCLES];
  logic [255:0] expect_half [CYCLES];
  logic [63:0]  expect_map [CYCLES];

  int errors = 0;
  int records = 0;

  record_expander dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .length    (length),
    .word      (word),
    .half_valid(half_valid),
    .half_upper(half_upper),
    .half_diff (half_diff),
    .map       (map)
  );

  always #0.5 clk = ~clk;

  // random difference with a given number of nonzero bytes
  function automatic logic [511:0] random_diff(int count);
    int order [64];
    logic [511:0] diff = '0;
    for (int i = 0; i < 64; i++) begin
      order[i] = i;
    end
    for (int i = 63; i > 0; i--) begin
      int j = $urandom_range(i, 0);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < count; i++) begin
      diff[8*order[i] +: 8] = 8'($urandom_range(255, 1));
    end
    return diff;
  endfunction

  // record words as the delta store holds them
  function automatic logic [767:0] format_record(logic [511:0] diff, output int words);
    logic [767:0] record = '0;
    int count = 0;
    for (int b = 0; b < 64; b++) begin
      if (diff[8*b +: 8] != 8'd0) begin
        record[b] = 1'b1;
        record[64 + 8*count +: 8] = diff[8*b +: 8];
        count++;
      end
    end
    words = count <= 24 ? 1 : count <= 56 ? 2 : 3;
    return record;
  endfunction

  // schedule records at the fastest legal rate, with some gaps
  initial begin
    int cycle = 8;
    int pick [6] = '{0, 24, 25, 56, 57, 64};
    for (int t = 0; t < CYCLES; t++) begin
      start_at[t] = 1'b0;
      length_at[t] = 2'($urandom);
      word_at[t] = {8{$urandom}};
      word_set[t] = 1'b0;
      expect_valid[t] = 1'b0;
      expect_upper[t] = 1'b0;
      expect_half[t] = '0;
      expect_map[t] = '0;
    end
    while (cycle < CYCLES - 8) begin
      int count;
      int words;
      logic [511:0] diff;
      logic [767:0] record;
      if (records < 36) begin
        count = pick[records % 6];
      end else if ($urandom_range(3, 0) == 0) begin
        count = pick[$urandom_range(5, 0)];
      end else begin
        count = $urandom_range(64, 0);
      end
      diff = random_diff(count);
      record = format_record(diff, words);
      start_at[cycle] = 1'b1;
      length_at[cycle] = 2'(words - 1);
      for (int i = 0; i < words; i++) begin
        word_at[cycle + i] = record[256*i +: 256];
        word_set[cycle + i] = 1'b1;
      end
      expect_valid[cycle + 3] = 1'b1;
      expect_upper[cycle + 3] = 1'b0;
      expect_half[cycle + 3] = diff[255:0];
      expect_map[cycle + 3] = record[63:0];
      expect_valid[cycle + 4] = 1'b1;
      expect_upper[cycle + 4] = 1'b1;
      expect_half[cycle + 4] = diff[511:256];
      expect_map[cycle + 4] = record[63:0];
      records++;
      cycle += (words < 2 ? 2 : words);
      if ($urandom_range(7, 0) == 0) begin
        cycle += $urandom_range(3, 1);
      end
    end
  end

  // drive at the falling edge, check what the rising edge registered
  initial begin
    rst = 1'b1;
    start = 1'b0;
    length = '0;
    word = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      if (t >= 8) begin
        if (half_valid !== expect_valid[t]) begin
          errors++;
          $display("cycle %0d: half_valid %b, expected %b", t, half_valid, expect_valid[t]);
        end else if (expect_valid[t]) begin
          if (half_upper !== expect_upper[t] || half_diff !== expect_half[t] || map !== expect_map[t]) begin
            errors++;
            $display("cycle %0d: half mismatch, upper %b\n  got      %h\n  expected %h\n  map %h expected %h",
                     t, half_upper, half_diff, expect_half[t], map, expect_map[t]);
          end
        end
      end
      rst = t < 4;
      start = start_at[t];
      length = length_at[t];
      word = word_at[t];
    end
    $display("record_expander_tb: %0d records, %0d errors", records, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
