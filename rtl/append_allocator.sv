module append_allocator
  import spu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  cfg_fold_threshold,

  // space check for the buffer head
  input  logic [4:0]  check_slot,
  output logic [3:0]  check_used,
  input  logic [4:0]  park_check_slot,
  output logic [3:0]  park_check_used,

  // record append
  input  logic        allocate_valid,
  input  logic [4:0]  allocate_slot,
  input  logic [1:0]  allocate_length,
  output logic [2:0]  allocate_offset,

  // folds
  output logic [31:0] fold_needed,
  input  logic [4:0]  fold_page,
  output logic [3:0]  fold_page_head,
  output logic [3:0]  fold_page_tail,
  input  logic        fold_release,
  input  logic [3:0]  fold_release_head
);

  logic [3:0]        threshold;
  logic [3:0]        trigger;
  logic [31:0][3:0]  head;
  logic [31:0][3:0]  tail;
  logic [31:0][3:0]  used;

  // threshold register, values below 3 act as 3 and above 8 as 8
  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= FOLD_THRESHOLD_RESET;
    end else begin
      threshold <= cfg_fold_threshold;
    end
  end

  always_comb begin
    if (threshold < 4'(FOLD_THRESHOLD_FLOOR)) begin
      trigger = 4'(FOLD_THRESHOLD_FLOOR);
    end else if (threshold > 4'(AREA_WORDS)) begin
      trigger = 4'(AREA_WORDS);
    end else begin
      trigger = threshold;
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (allocate_valid) begin
        tail[allocate_slot] <= tail[allocate_slot] + 4'(allocate_length);
      end
      if (fold_release) begin
        head[fold_page] <= fold_release_head;
      end
    end
  end

  for (genvar page = 0; page < 32; page++) begin : g_page
    assign used[page] = tail[page] - head[page];
  end

  // fold requests registered, one cycle behind the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_needed <= '0;
    end else begin
      for (int page = 0; page < 32; page++) begin
        fold_needed[page] <= 4'(AREA_WORDS) - used[page] < trigger;
      end
    end
  end

  assign check_used = used[check_slot];
  assign park_check_used = used[park_check_slot];
  assign allocate_offset = tail[allocate_slot][2:0];
  assign fold_page_head = head[fold_page];
  assign fold_page_tail = tail[fold_page];

endmodule
