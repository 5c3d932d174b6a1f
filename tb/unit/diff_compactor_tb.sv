`timescale 1ns / 1ps

module diff_compactor_tb;

  localparam int CYCLES = 4000;

  logic         clk = 1'b0;
  logic         rst;
  logic         half_valid;
  logic         half_upper;
  logic [255:0] data;
  logic [31:0]  be;
  logic [255:0] base;
  logic [255:0] old_diff;
  logic [63:0]  map;
  logic         diff_valid;
  logic [511:0] new_diff;
  logic         record_valid;
  logic [767:0] record;
  logic [1:0]   record_length;
  logic         record_empty;

  logic         valid_at [CYCLES];
  logic         upper_at [CYCLES];
  logic [255:0] data_at [CYCLES];
  logic [31:0]  be_at [CYCLES];
  logic [255:0] base_at [CYCLES];
  logic [255:0] old_at [CYCLES];
  logic [63:0]  map_at [CYCLES];
  logic         expect_diff [CYCLES];
  logic [511:0] expect_line [CYCLES];
  logic         expect_record [CYCLES];
  logic [767:0] expect_words [CYCLES];
  logic         expect_held [CYCLES];
  logic [767:0] expect_rest [CYCLES];
  logic [1:0]   expect_length [CYCLES];
  logic         expect_empty [CYCLES];

  int errors = 0;
  int lines = 0;
  int map_checks = 0;

  diff_compactor dut (
    .clk          (clk),
    .rst          (rst),
    .half_valid   (half_valid),
    .half_upper   (half_upper),
    .data         (data),
    .be           (be),
    .base         (base),
    .old_diff     (old_diff),
    .map          (map),
    .diff_valid   (diff_valid),
    .new_diff     (new_diff),
    .record_valid (record_valid),
    .record       (record),
    .record_length(record_length),
    .record_empty (record_empty)
  );

  always #0.5 clk = ~clk;

  // merged half as the bench scheduled it
  function automatic logic [255:0] expect_line_half(int t);
    logic [255:0] half;
    for (int b = 0; b < 32; b++) begin
      half[8*b +: 8] = be_at[t][b] ? data_at[t][8*b +: 8] ^ base_at[t][8*b +: 8] : old_at[t][8*b +: 8];
    end
    return half;
  endfunction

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
    words = count == 0 ? 0 : count <= 24 ? 1 : count <= 56 ? 2 : 3;
    return record;
  endfunction

  // split a difference into data, enables, base and old difference
  task automatic schedule_half(int t, logic upper, logic [255:0] diff, logic [63:0] line_map);
    valid_at[t] = 1'b1;
    map_at[t] = line_map;
    upper_at[t] = upper;
    base_at[t] = {8{$urandom}};
    be_at[t] = $urandom;
    for (int b = 0; b < 32; b++) begin
      if (be_at[t][b]) begin
        data_at[t][8*b +: 8] = diff[8*b +: 8] ^ base_at[t][8*b +: 8];
      end else begin
        old_at[t][8*b +: 8] = diff[8*b +: 8];
      end
    end
  endtask

  // lines at the fastest legal rate, with some gaps
  initial begin
    int cycle = 8;
    int pick [6] = '{0, 24, 25, 56, 57, 64};
    for (int t = 0; t < CYCLES; t++) begin
      valid_at[t] = 1'b0;
      upper_at[t] = 1'($urandom);
      data_at[t] = {8{$urandom}};
      be_at[t] = $urandom;
      base_at[t] = {8{$urandom}};
      old_at[t] = {8{$urandom}};
      map_at[t] = {$urandom, $urandom};
      expect_diff[t] = 1'b0;
      expect_line[t] = '0;
      expect_record[t] = 1'b0;
      expect_words[t] = '0;
      expect_held[t] = 1'b0;
      expect_rest[t] = '0;
      expect_length[t] = '0;
      expect_empty[t] = 1'b0;
    end
    while (cycle < CYCLES - 8) begin
      int count;
      int words;
      int gap;
      logic [511:0] diff;
      logic [767:0] words_expected;
      if (lines < 36) begin
        count = pick[lines % 6];
      end else if ($urandom_range(3, 0) == 0) begin
        count = pick[$urandom_range(5, 0)];
      end else begin
        count = $urandom_range(64, 0);
      end
      diff = random_diff(count);
      words_expected = format_record(diff, words);
      schedule_half(cycle, 1'b0, diff[255:0], words_expected[63:0]);
      schedule_half(cycle + 1, 1'b1, diff[511:256], words_expected[63:0]);
      expect_diff[cycle + 2] = 1'b1;
      expect_line[cycle + 2] = diff;
      expect_record[cycle + 3] = 1'b1;
      expect_words[cycle + 3] = words_expected;
      expect_length[cycle + 3] = words == 0 ? 2'd0 : 2'(words - 1);
      expect_empty[cycle + 3] = words == 0;
      lines++;
      // words 1 and 2 stay until the next line's record
      gap = 2;
      if ($urandom_range(7, 0) == 0) begin
        gap += $urandom_range(3, 1);
      end
      for (int t = cycle + 4; t < cycle + 3 + gap && t < CYCLES; t++) begin
        expect_held[t] = 1'b1;
        expect_rest[t] = words_expected;
      end
      cycle += gap;
    end
  end

  // the map input must equal the nonzero bytes of the merged half
  function automatic logic [31:0] merged_map(logic [255:0] data_half, logic [31:0] enables,
                                             logic [255:0] base_half, logic [255:0] old_half);
    logic [31:0] nonzero;
    for (int b = 0; b < 32; b++) begin
      nonzero[b] = (enables[b] ? data_half[8*b +: 8] ^ base_half[8*b +: 8] : old_half[8*b +: 8]) != 8'd0;
    end
    return nonzero;
  endfunction

  always @(posedge clk) begin
    if (!rst && half_valid) begin
      assert (map[32*half_upper +: 32] == merged_map(data, be, base, old_diff)) begin
        map_checks++;
      end else begin
        errors++;
        $display("map %h does not match the merged half, upper %b", map, half_upper);
      end
    end
  end

  // drive at the falling edge, check what the rising edge registered
  initial begin
    logic [511:0] held_diff = '0;
    logic [1:0]   held_half = '0;
    rst = 1'b1;
    half_valid = 1'b0;
    half_upper = 1'b0;
    data = '0;
    be = '0;
    base = '0;
    old_diff = '0;
    map = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      if (t >= 1 && valid_at[t - 1]) begin
        held_diff[256*upper_at[t - 1] +: 256] = expect_line_half(t - 1);
        held_half[upper_at[t - 1]] = 1'b1;
      end
      if (t >= 8) begin
        if (held_half == 2'b11 && new_diff !== held_diff) begin
          errors++;
          $display("cycle %0d: new_diff not held\n  got      %h\n  expected %h", t, new_diff, held_diff);
        end
        if (expect_held[t] && record[767:256] !== expect_rest[t][767:256]) begin
          errors++;
          $display("cycle %0d: record words 1 and 2 not held\n  got      %h\n  expected %h",
                   t, record[767:256], expect_rest[t][767:256]);
        end
        if (diff_valid !== expect_diff[t] || record_valid !== expect_record[t]) begin
          errors++;
          $display("cycle %0d: diff_valid %b record_valid %b, expected %b %b",
                   t, diff_valid, record_valid, expect_diff[t], expect_record[t]);
        end
        if (expect_diff[t] && new_diff !== expect_line[t]) begin
          errors++;
          $display("cycle %0d: new_diff\n  got      %h\n  expected %h", t, new_diff, expect_line[t]);
        end
        if (expect_record[t] && (record !== expect_words[t] || (!expect_empty[t] && record_length !== expect_length[t]))) begin
          errors++;
          $display("cycle %0d: record, length %0d expected %0d\n  got      %h\n  expected %h",
                   t, record_length, expect_length[t], record, expect_words[t]);
        end
        if (expect_record[t] && record_empty !== expect_empty[t]) begin
          errors++;
          $display("cycle %0d: record_empty %b, expected %b", t, record_empty, expect_empty[t]);
        end
      end
      rst = t < 4;
      half_valid = valid_at[t];
      half_upper = upper_at[t];
      data = data_at[t];
      be = be_at[t];
      base = base_at[t];
      old_diff = old_at[t];
      map = map_at[t];
    end
    // a build without assertions never runs the map check
    if (map_checks == 0) begin
      errors++;
      $display("map assertion never evaluated");
    end
    $display("diff_compactor_tb: %0d lines, %0d map checks, %0d errors", lines, map_checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
