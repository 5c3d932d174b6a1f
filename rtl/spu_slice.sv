module spu_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic         req_op,
  input  logic [4:0]   req_slot,
  input  logic [5:0]   req_line,
  input  logic [11:0]  req_tag,
  input  logic         req_last,
  input  logic         req_stale,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_be,
  input  logic [255:0] req_base,
  output logic         req_credit,

  input  logic         tok_valid,
  input  logic [4:0]   tok_slot,
  input  logic [5:0]   tok_line,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_op,
  output logic [11:0]  rsp_tag,
  output logic         rsp_last,
  output logic [255:0] rsp_data,

  output logic         breq_valid,
  input  logic         breq_ready,
  output logic [4:0]   breq_slot,
  output logic [5:0]   breq_line,

  input  logic         base_valid,
  input  logic         base_last,
  input  logic [255:0] base_data,

  output logic         fold_valid,
  input  logic         fold_ready,
  output logic [4:0]   fold_slot,
  output logic [5:0]   fold_line,
  output logic         fold_last,
  output logic [255:0] fold_data,

  input  logic [3:0]   cfg_fold_threshold,

  output logic         stat_store,
  output logic         stat_read,
  output logic         stat_fold,
  output logic         stat_refetch
);

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // reset
  // The reset goes into one register at the pin like every other input, since it reaches
  // about 860 registers, and the units leave reset a cycle after the top's. The index clear
  // alone takes the pin, so the credits after a reset keep their cycle.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // base lines
  logic         base_expected;
  logic         base_line_valid;
  logic         base_line_last;
  logic [255:0] base_line_data;
  logic         base_clk;

  // line index
  logic         index_ready;
  logic         lookup_request;
  logic [7:0]   lookup_address;
  logic         lookup_grant;
  logic [63:0]  index_word;
  logic         capture_valid;
  logic [1:0]   capture_index;
  logic [7:0]   capture_address;
  logic [2:0]   capture_position;
  logic         entry_valid;
  logic [1:0]   entry_index;
  logic [7:0]   entry_value;
  logic         store_write;
  logic [1:0]   store_index;
  logic         index_write_valid;
  logic [7:0]   index_write_address;
  logic [63:0]  index_write_data;
  logic [255:0] occupied;

  // delta store
  logic         delta_read;
  logic [7:0]   delta_read_address;
  logic         delta_write;
  logic [7:0]   delta_write_address;
  logic [255:0] delta_write_data;
  logic [255:0] delta_word;

  // expander and compactor
  logic         expand_start;
  logic [1:0]   expand_length;
  logic [255:0] expand_diff;
  logic         compact_valid;
  logic         compact_upper;
  logic [255:0] compact_data;
  logic [31:0]  compact_be;
  logic [255:0] compact_old;
  logic [63:0]  compact_map;
  logic [511:0] compact_diff;
  logic [767:0] compact_record;

  // append allocator
  logic [4:0]   check_slot;
  logic [3:0]   check_used;
  logic [4:0]   park_check_slot;
  logic [3:0]   park_check_used;
  logic         allocate_valid;
  logic [4:0]   allocate_slot;
  logic [1:0]   allocate_length;
  logic [2:0]   allocate_offset;
  logic [31:0]  fold_needed;
  logic [4:0]   page_select;
  logic [3:0]   page_head;
  logic [3:0]   page_tail;
  logic         release_valid;
  logic [3:0]   release_head;

  // fold sequencer
  logic         fold_index_request;
  logic         fold_index_write;
  logic [7:0]   fold_index_address;
  logic [7:0]   fold_writeback_address;
  logic [63:0]  fold_index_data;
  logic         fold_index_grant;
  logic         fold_priority;
  logic         fold_read_request;
  logic [5:0]   fold_read_line;
  logic [2:0]   fold_read_offset;
  logic [1:0]   fold_read_words;
  logic         fold_read_entry;
  logic         fold_read_grant;
  logic         fold_line_busy;
  logic         fold_store_waiting;
  logic         fold_urgent_valid;
  logic [4:0]   fold_urgent_page;
  logic         fold_active;
  logic [4:0]   fold_page;
  logic [3:0]   fold_head;
  logic [3:0]   fold_tail;
  logic [63:0]  fold_folded;
  logic [63:0]  fold_retired;
  logic         fold_target_valid;
  logic [5:0]   fold_target_line;
  logic         fold_token_valid;
  logic [4:0]   fold_token_slot;
  logic [5:0]   fold_token_line;
  logic         fold_diff_valid;
  logic         fold_diff_upper;
  logic         fold_diff_entry;
  logic         refetch_request;
  logic [4:0]   refetch_slot;
  logic [5:0]   refetch_line;
  logic         refetch_grant;
  logic         refetch_beat;

  // base beats are registered at the pins, because every fold-line and input-buffer bit
  // takes them. The fold line leaves its lower half early, which wins the cycle back.
  // The data register is open while base lines are outstanding, so no pin reaches its gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      base_line_valid <= 1'b0;
    end else begin
      base_line_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    base_line_last <= base_last;
  end

  clock_gate u_base_gate (
    .clk        (clk),
    .enable     (base_expected),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_line_data <= base_data;
  end

  slice_port u_slice_port (
    .clk                (clk),
    .rst                (reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_slot           (req_slot),
    .req_line           (req_line),
    .req_tag            (req_tag),
    .req_last           (req_last),
    .req_stale          (req_stale),
    .req_data           (req_data),
    .req_be             (req_be),
    .req_base           (req_base),
    .req_credit         (req_credit),
    .tok_valid          (tok_valid),
    .tok_slot           (tok_slot),
    .tok_line           (tok_line),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_op             (rsp_op),
    .rsp_tag            (rsp_tag),
    .rsp_last           (rsp_last),
    .rsp_data           (rsp_data),
    .stat_store         (stat_store),
    .stat_read          (stat_read),
    .index_ready        (index_ready),
    .lookup_request     (lookup_request),
    .lookup_address     (lookup_address),
    .lookup_grant       (lookup_grant),
    .index_word         (index_word),
    .capture_valid      (capture_valid),
    .capture_index      (capture_index),
    .capture_address    (capture_address),
    .capture_position   (capture_position),
    .entry_valid        (entry_valid),
    .entry_index        (entry_index),
    .entry_value        (entry_value),
    .store_write        (store_write),
    .store_index        (store_index),
    .delta_read         (delta_read),
    .delta_read_address (delta_read_address),
    .delta_write        (delta_write),
    .delta_write_address(delta_write_address),
    .delta_write_data   (delta_write_data),
    .delta_word         (delta_word),
    .expand_start       (expand_start),
    .expand_length      (expand_length),
    .expand_diff        (expand_diff),
    .compact_valid      (compact_valid),
    .compact_upper      (compact_upper),
    .compact_data       (compact_data),
    .compact_be         (compact_be),
    .compact_old        (compact_old),
    .compact_map        (compact_map),
    .compact_diff       (compact_diff),
    .compact_record     (compact_record),
    .check_slot         (check_slot),
    .check_used         (check_used),
    .park_check_slot    (park_check_slot),
    .park_check_used    (park_check_used),
    .allocate_valid     (allocate_valid),
    .allocate_slot      (allocate_slot),
    .allocate_length    (allocate_length),
    .allocate_offset    (allocate_offset),
    .fold_active        (fold_active),
    .fold_page          (fold_page),
    .fold_head          (fold_head),
    .fold_tail          (fold_tail),
    .fold_folded        (fold_folded),
    .fold_retired       (fold_retired),
    .fold_target_valid  (fold_target_valid),
    .fold_target_line   (fold_target_line),
    .fold_priority      (fold_priority),
    .fold_read_request  (fold_read_request),
    .fold_read_line     (fold_read_line),
    .fold_read_offset   (fold_read_offset),
    .fold_read_words    (fold_read_words),
    .fold_read_entry    (fold_read_entry),
    .fold_read_grant    (fold_read_grant),
    .fold_line_busy     (fold_line_busy),
    .fold_store_waiting (fold_store_waiting),
    .fold_urgent_valid  (fold_urgent_valid),
    .fold_urgent_page   (fold_urgent_page),
    .fold_token_valid   (fold_token_valid),
    .fold_token_slot    (fold_token_slot),
    .fold_token_line    (fold_token_line),
    .fold_diff_valid    (fold_diff_valid),
    .fold_diff_upper    (fold_diff_upper),
    .fold_diff_entry    (fold_diff_entry),
    .refetch_request    (refetch_request),
    .refetch_slot       (refetch_slot),
    .refetch_line       (refetch_line),
    .refetch_grant      (refetch_grant),
    .refetch_beat       (refetch_beat),
    .base_last          (base_line_last),
    .base_data          (base_line_data)
  );

  line_index u_line_index (
    .clk             (clk),
    .rst             (rst),
    .map_rst         (reset),
    .ready           (index_ready),
    .lookup_request  (lookup_request),
    .lookup_address  (lookup_address),
    .lookup_grant    (lookup_grant),
    .fold_request    (fold_index_request),
    .fold_write      (fold_index_write),
    .fold_priority   (fold_priority),
    .fold_address    (fold_index_address),
    .fold_write_address(fold_writeback_address),
    .fold_data       (fold_index_data),
    .fold_grant      (fold_index_grant),
    .capture_valid   (capture_valid),
    .capture_index   (capture_index),
    .capture_address (capture_address),
    .capture_position(capture_position),
    .entry_valid     (entry_valid),
    .entry_index     (entry_index),
    .entry_value     (entry_value),
    .store_write     (store_write),
    .store_index     (store_index),
    .read_word       (index_word),
    .write_valid     (index_write_valid),
    .write_address   (index_write_address),
    .write_data      (index_write_data),
    .occupied        (occupied)
  );

  delta_store u_delta_store (
    .clk          (clk),
    .read_valid   (delta_read),
    .read_address (delta_read_address),
    .write_valid  (delta_write),
    .write_address(delta_write_address),
    .write_data   (delta_write_data),
    .read_data    (delta_word)
  );

  record_expander u_record_expander (
    .clk       (clk),
    .rst       (reset),
    .start     (expand_start),
    .length    (expand_length),
    .word      (delta_word),
    .half_valid(),
    .half_upper(),
    .half_diff (expand_diff),
    .map       ()
  );

  // the slice passes data XOR base as data, so the compactor's base is zero
  diff_compactor u_diff_compactor (
    .clk          (clk),
    .rst          (reset),
    .half_valid   (compact_valid),
    .half_upper   (compact_upper),
    .data         (compact_data),
    .be           (compact_be),
    .base         (256'd0),
    .old_diff     (compact_old),
    .map          (compact_map),
    .diff_valid   (),
    .new_diff     (compact_diff),
    .record_valid (),
    .record       (compact_record),
    .record_length(),
    .record_empty ()
  );

  append_allocator u_append_allocator (
    .clk               (clk),
    .rst               (reset),
    .cfg_fold_threshold(cfg_fold_threshold),
    .check_slot        (check_slot),
    .check_used        (check_used),
    .park_check_slot   (park_check_slot),
    .park_check_used   (park_check_used),
    .allocate_valid    (allocate_valid),
    .allocate_slot     (allocate_slot),
    .allocate_length   (allocate_length),
    .allocate_offset   (allocate_offset),
    .fold_needed       (fold_needed),
    .fold_page         (page_select),
    .fold_page_head    (page_head),
    .fold_page_tail    (page_tail),
    .fold_release      (release_valid),
    .fold_release_head (release_head)
  );

  fold_sequencer u_fold_sequencer (
    .clk                (clk),
    .rst                (reset),
    .scan_en            (scan_en),
    .index_ready        (index_ready),
    .fold_needed        (fold_needed),
    .urgent_valid       (fold_urgent_valid),
    .urgent_page        (fold_urgent_page),
    .page_select        (page_select),
    .page_head          (page_head),
    .page_tail          (page_tail),
    .release_valid      (release_valid),
    .release_head       (release_head),
    .index_request      (fold_index_request),
    .index_write        (fold_index_write),
    .index_address      (fold_index_address),
    .writeback_address  (fold_writeback_address),
    .index_data         (fold_index_data),
    .priority_hold      (fold_priority),
    .index_grant        (fold_index_grant),
    .index_word         (index_word),
    .index_write_valid  (index_write_valid),
    .index_write_address(index_write_address),
    .index_write_data   (index_write_data),
    .occupied           (occupied),
    .read_request       (fold_read_request),
    .read_line          (fold_read_line),
    .read_offset        (fold_read_offset),
    .read_words         (fold_read_words),
    .read_entry         (fold_read_entry),
    .read_grant         (fold_read_grant),
    .line_busy          (fold_line_busy),
    .store_waiting      (fold_store_waiting),
    .active             (fold_active),
    .page               (fold_page),
    .region_head        (fold_head),
    .region_tail        (fold_tail),
    .folded             (fold_folded),
    .retired            (fold_retired),
    .target_valid       (fold_target_valid),
    .target_line        (fold_target_line),
    .diff_valid         (fold_diff_valid),
    .diff_upper         (fold_diff_upper),
    .diff_entry         (fold_diff_entry),
    .diff               (expand_diff),
    .refetch_request    (refetch_request),
    .refetch_slot       (refetch_slot),
    .refetch_line       (refetch_line),
    .refetch_grant      (refetch_grant),
    .refetch_beat       (refetch_beat),
    .tok_valid          (fold_token_valid),
    .tok_slot           (fold_token_slot),
    .tok_line           (fold_token_line),
    .breq_valid         (breq_valid),
    .breq_ready         (breq_ready),
    .breq_slot          (breq_slot),
    .breq_line          (breq_line),
    .base_expected      (base_expected),
    .base_valid         (base_line_valid),
    .base_last          (base_line_last),
    .base_data          (base_line_data),
    .fold_valid         (fold_valid),
    .fold_ready         (fold_ready),
    .fold_slot          (fold_slot),
    .fold_line          (fold_line),
    .fold_last          (fold_last),
    .fold_data          (fold_data),
    .stat_fold          (stat_fold),
    .stat_refetch       (stat_refetch)
  );

endmodule
