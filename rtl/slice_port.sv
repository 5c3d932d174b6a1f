module slice_port
  import spu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // request beats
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

  // retire tokens
  input  logic         tok_valid,
  input  logic [4:0]   tok_slot,
  input  logic [5:0]   tok_line,

  // responses
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_op,
  output logic [11:0]  rsp_tag,
  output logic         rsp_last,
  output logic [255:0] rsp_data,
  output logic         stat_store,
  output logic         stat_read,

  // line index
  input  logic         index_ready,
  output logic         lookup_request,
  output logic [7:0]   lookup_address,
  input  logic         lookup_grant,
  input  logic [63:0]  index_word,
  output logic         capture_valid,
  output logic [1:0]   capture_index,
  output logic [7:0]   capture_address,
  output logic [2:0]   capture_position,
  output logic         entry_valid,
  output logic [1:0]   entry_index,
  output logic [7:0]   entry_value,
  output logic         store_write,
  output logic [1:0]   store_index,

  // delta store
  output logic         delta_read,
  output logic [7:0]   delta_read_address,
  output logic         delta_write,
  output logic [7:0]   delta_write_address,
  output logic [255:0] delta_write_data,
  input  logic [255:0] delta_word,

  // record expander
  output logic         expand_start,
  output logic [1:0]   expand_length,
  input  logic [255:0] expand_diff,

  // diff compactor
  output logic         compact_valid,
  output logic         compact_upper,
  output logic [255:0] compact_data,
  output logic [31:0]  compact_be,
  output logic [255:0] compact_old,
  output logic [63:0]  compact_map,
  input  logic [511:0] compact_diff,
  input  logic [767:0] compact_record,

  // append allocator
  output logic [4:0]   check_slot,
  input  logic [3:0]   check_used,
  output logic [4:0]   park_check_slot,
  input  logic [3:0]   park_check_used,
  output logic         allocate_valid,
  output logic [4:0]   allocate_slot,
  output logic [1:0]   allocate_length,
  input  logic [2:0]   allocate_offset,

  // fold sequencer
  input  logic         fold_active,
  input  logic [4:0]   fold_page,
  input  logic [3:0]   fold_head,
  input  logic [3:0]   fold_tail,
  input  logic [63:0]  fold_folded,
  input  logic [63:0]  fold_retired,
  input  logic         fold_target_valid,
  input  logic [5:0]   fold_target_line,
  input  logic         fold_priority,
  input  logic         fold_read_request,
  input  logic [5:0]   fold_read_line,
  input  logic [2:0]   fold_read_offset,
  input  logic [1:0]   fold_read_words,
  input  logic         fold_read_entry,
  output logic         fold_read_grant,
  output logic         fold_line_busy,
  output logic         fold_store_waiting,
  output logic         fold_urgent_valid,
  output logic [4:0]   fold_urgent_page,
  output logic         fold_token_valid,
  output logic [4:0]   fold_token_slot,
  output logic [5:0]   fold_token_line,
  output logic         fold_diff_valid,
  output logic         fold_diff_upper,
  output logic         fold_diff_entry,

  // refetch of stale requests
  output logic         refetch_request,
  output logic [4:0]   refetch_slot,
  output logic [5:0]   refetch_line,
  input  logic         refetch_grant,
  input  logic         refetch_beat,
  input  logic         base_last,
  input  logic [255:0] base_data
);

  localparam int LINES = INPUT_LINES;
  localparam int ENTRY_BITS = $clog2(INPUT_LINES);
  localparam int LAST_STAGE = 10;
  localparam int WRITE_STAGE = 8;
  localparam int HOLD_GROUPS = 16;

  function automatic logic in_region(input logic [2:0] offset, input logic [3:0] first, input logic [3:0] last);
    logic [2:0] distance;
    distance = offset - first[2:0];
    return {1'b0, distance} < last - first;
  endfunction

  function automatic logic [6:0] octet_total(input logic [7:0][3:0] octets);
    return (7'(octets[0]) + 7'(octets[1]) + (7'(octets[2]) + 7'(octets[3]))) + (7'(octets[4]) + 7'(octets[5]) + (7'(octets[6]) + 7'(octets[7])));
  endfunction

  // bytes that a record of the given length can hold: 0, 24, 56, or the whole line for three
  // words (also the bound of a forwarded, stale or hazard store)
  function automatic logic [7:0] record_capacity(input logic [1:0] words);
    case (words)
      2'd0: return 8'd0;
      2'd1: return 8'(WORD0_BYTES);
      2'd2: return 8'(WORD0_BYTES + WORD1_BYTES);
      default: return 8'(BEAT_BYTES * 2);
    endcase
  endfunction

  function automatic logic [1:0] words_for(input logic [7:0] count);
    if (count == 8'd0) begin
      return 2'd0;
    end else if (count <= 8'(WORD0_BYTES)) begin
      return 2'd1;
    end else if (count <= 8'(WORD0_BYTES + WORD1_BYTES)) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // input buffer
  logic [LINES-1:0]             buffer_first;
  logic [LINES-1:0]             buffer_second;
  logic [LINES-1:0]             buffer_op;
  logic [LINES-1:0]             buffer_stale;
  logic [LINES-1:0]             buffer_fetching;
  logic [LINES-1:0]             buffer_again;
  logic [LINES-1:0][4:0]        buffer_slot;
  logic [LINES-1:0][5:0]        buffer_line;
  logic [LINES-1:0][11:0]       buffer_tag;
  logic [LINES-1:0][1:0][255:0] buffer_data;
  logic [LINES-1:0][1:0][31:0]  buffer_be;
  logic [LINES-1:0][1:0][255:0] buffer_base;
  logic [LINES-1:0][1:0]        buffer_data_clk;
  logic [LINES-1:0][1:0]        buffer_base_clk;
  logic [LINES-1:0]             write_select;
  logic [LINES-1:0]             lowest_free;
  logic                         line_open;
  logic [LINES-1:0]             fresh;
  logic [7:0][ENTRY_BITS-1:0]   order;
  logic [2:0]                   order_read;
  logic [2:0]                   order_write;
  logic [2:0]                   order_count;
  logic [ENTRY_BITS-1:0]        front;
  logic [ENTRY_BITS-1:0]        front_after;
  logic [ENTRY_BITS-1:0]        write_index;
  logic                         pop;
  logic [ENTRY_BITS-1:0]        head_pointer;
  logic [1:0]                   choice_parked;
  logic [1:0]                   choice_present;
  logic [1:0][LINES-1:0]        choice_select;
  logic [1:0][4:0]              choice_slot;
  logic [1:0][5:0]              choice_line;
  logic [7:0]                   head_lane;
  logic [LINES-1:0]             head_select;
  logic [3:0][LINES-1:0]        head_pick;
  logic                         head_present;
  logic                         head_parked;
  logic                         fetch_busy;
  logic [ENTRY_BITS-1:0]        fetch_pointer;
  logic [ENTRY_BITS-1:0]        fetch_entry;
  logic                         first_beat;
  logic                         second_beat;
  logic                         refetch_done;
  logic                         token_valid;
  logic [4:0]                   token_slot;
  logic [5:0]                   token_line;

  // buffer head
  logic         head_first;
  logic         head_second;
  logic         head_store;
  logic         head_stale;
  logic         head_fetching;
  logic         head_valid;
  logic [4:0]   head_slot;
  logic [5:0]   head_line;
  logic [11:0]  head_tag;
  logic [511:0] head_data;
  logic [511:0] head_base;
  logic [63:0]  head_be;
  logic [511:0] head_change;
  logic [63:0]  head_differs;
  logic [63:0]  head_written;
  logic [511:0] payload;

  // issue stage
  logic         lookup_valid;
  logic         decided_last;
  logic [7:0]   head_entry;
  logic         head_record;
  logic [1:0]   head_reads;
  logic [1:0]   old_words;
  logic [8:1]   line_hits;
  logic [8:1]   carry_hits;
  logic [LAST_STAGE:1] younger;
  logic         forward;
  logic         hazard;
  logic         window;
  logic         open_window;
  logic         retired;
  logic         token_ahead;
  logic [3:0]   pending;
  logic [1:0]   head_reserve;
  logic         space;
  logic         ready_forward;
  logic         ready_hazard;
  logic         ready_space;
  logic         ready_window;
  logic [7:0]   ready_old;
  logic         head_ready;
  logic         speculate;
  logic         reads_free;
  logic [7:0]   lane_free;
  logic         writes_free;
  logic         fold_reads_free;
  logic         head_go;
  logic         fold_go;
  logic         issue;
  logic         behind;
  logic         ready_behind;
  logic         head_fetch;

  // parked line
  logic                  parked;
  logic                  parked_next;
  logic [ENTRY_BITS-1:0] park_pointer;
  logic [ENTRY_BITS-1:0] park_pointer_next;
  logic                  park_store;
  logic                  park_stale;
  logic                  park_now;
  logic                  park_ready;
  logic [4:0]            park_slot;
  logic [5:0]            park_line;
  logic [3:0]            park_pending;
  logic [1:0]            park_old;
  logic [6:0]            park_be_count;
  logic [1:0]            park_need;
  logic [1:0]            park_age;
  logic [7:0][3:0]       park_octets;
  logic [7:0][3:0]       park_octets_held;
  logic                  park_space;
  logic                  park_token_ahead;
  logic                  park_open_window;
  logic                  park_window;
  logic                  park_fetch;
  logic [LAST_STAGE:1]   delta_booked;
  logic [LAST_STAGE:1]   delta_booking;
  logic [1:0]            copy_pointer;

  // stages after issue
  logic [LAST_STAGE:1]       stage_valid;
  logic [LAST_STAGE:1]       stage_fold;
  logic [LAST_STAGE:1]       stage_store;
  logic [LAST_STAGE:1][4:0]  stage_slot;
  logic [LAST_STAGE:1][5:0]  stage_line;
  logic [WRITE_STAGE-1:1]    stage_forward;
  logic [6:1][1:0]           stage_reads;
  logic [6:1][1:0]           stage_index;
  logic [WRITE_STAGE:1][1:0] stage_copy;
  logic [1:0]                stage_old;
  logic [LAST_STAGE:5][2:0]  stage_offset;
  logic [LAST_STAGE:5][1:0]  stage_length;
  logic [4:1][1:0]           stage_reserve;

  logic [4:0]   read_slot;
  logic [2:0]   read_offset;
  logic [1:0]   read_left;
  logic [1:0]   read_left_stay;
  logic [63:0]  map_be;
  logic [63:0]  map_written;
  logic [7:0][3:0] written_octets;
  logic [7:0][3:0] covered_octets;
  logic [6:0]   written_count;
  logic [6:0]   covered_count;
  logic         written_long;
  logic         long_record;
  logic [63:0]  old_map;
  logic [63:0]  new_map;
  logic [63:0]  store_map;
  logic [7:0][3:0] new_map_octets;
  logic [7:0][3:0] map_octets;
  logic [1:0]   record_words;

  // halves at stages 5 and 6
  logic         half_valid;
  logic         half_upper;
  logic         half_fold;
  logic         half_store;
  logic [1:0]   half_index;
  logic [255:0] half_diff;
  logic [255:0] half_line;
  logic [255:0] produce_data;
  logic         produce_valid;

  // response slots
  logic [3:0][1:0][255:0] slot_line;
  logic [3:0][1:0]        slot_clk;
  logic [3:0][63:0]       slot_be;
  logic [3:0][11:0]       slot_tag;
  logic [3:0]             slot_store;
  logic [3:0][1:0]        slot_ready;
  logic [2:0]             slots_used;
  logic [2:0]             slots_claimed;
  logic [2:0]             slots_freed;
  logic [1:0]             slot_write;
  logic [1:0]             slot_read;
  logic                   response_upper;
  logic                   response_available;
  logic                   response_load;
  logic                   response_last;
  logic [255:0]           response_data;
  logic [HOLD_GROUPS:0]   response_shown;
  logic [HOLD_GROUPS:0]   response_hold;
  logic [HOLD_GROUPS-1:0] response_pass;
  logic                   response_clk;
  logic [2:0]             credits_left;

  // beat capture

  assign first_beat = req_valid && !req_last;
  assign second_beat = req_valid && req_last;
  assign refetch_done = refetch_beat && base_last;

  // tokens take effect one edge after capture, together for the buffer and the fold
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_slot <= tok_slot;
    token_line <= tok_line;
  end

  assign fold_token_valid = token_valid;
  assign fold_token_slot = token_slot;
  assign fold_token_line = token_line;

  for (genvar entry = 0; entry < LINES; entry++) begin : g_buffer
    logic capture_first;
    logic capture_second;
    logic token_hit;
    logic stale_kept;
    logic [1:0] open;
    logic leave;
    logic head;

    assign capture_first = first_beat && write_select[entry];
    assign capture_second = second_beat && write_select[entry];

    // a line whose first beat came with the token follows it
    assign token_hit = token_valid && buffer_first[entry] && !fresh[entry] && buffer_slot[entry] == token_slot && buffer_line[entry] == token_line;
    assign head = head_select[entry];
    assign leave = head_go && head;

    // stale mark from registers first, the request pins select last. A first beat lands in a
    // free entry, which no token or refetch touches, and a token during a refetch asks for
    // one more.
    assign stale_kept = fetch_pointer == entry && refetch_done ? buffer_again[entry] || token_hit : buffer_stale[entry] || token_hit;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_first[entry] <= 1'b0;
        buffer_second[entry] <= 1'b0;
        buffer_stale[entry] <= 1'b0;
        buffer_fetching[entry] <= 1'b0;
        buffer_again[entry] <= 1'b0;
        fresh[entry] <= 1'b0;
      end else begin
        fresh[entry] <= capture_first;
        buffer_stale[entry] <= capture_first ? req_stale : stale_kept || (capture_second && req_stale);
        if (capture_first) begin
          buffer_first[entry] <= 1'b1;
        end
        if (capture_second) begin
          buffer_second[entry] <= 1'b1;
        end
        if (token_hit && buffer_fetching[entry]) begin
          buffer_again[entry] <= 1'b1;
        end
        if (fetch_entry == entry && refetch_grant) begin
          buffer_fetching[entry] <= 1'b1;
        end
        if (fetch_pointer == entry && refetch_done) begin
          buffer_fetching[entry] <= 1'b0;
          buffer_again[entry] <= 1'b0;
        end
        if (leave) begin
          buffer_first[entry] <= 1'b0;
          buffer_second[entry] <= 1'b0;
        end
      end
    end

    // The half that waits for the next beat takes the pins in every cycle, and the valid only
    // marks the entry. A clock gate's enable then comes from registers, because the gate's
    // clock runs ahead of its registers' and a pin cannot meet it in the same cycle.
    assign open[0] = write_select[entry] && !line_open;
    assign open[1] = write_select[entry] && line_open;

    always_ff @(posedge clk) begin
      if (open[0]) begin
        buffer_op[entry] <= req_op;
        buffer_slot[entry] <= req_slot;
        buffer_line[entry] <= req_line;
        buffer_tag[entry] <= req_tag;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         refetch;
      logic [255:0] data;
      logic [31:0]  be;
      logic [255:0] base;

      assign refetch = fetch_pointer == entry && refetch_beat && base_last == half;

      clock_gate u_data_gate (
        .clk        (clk),
        .enable     (open[half]),
        .test_enable(scan_en),
        .gated_clk  (buffer_data_clk[entry][half])
      );

      clock_gate u_base_gate (
        .clk        (clk),
        .enable     (open[half] || refetch),
        .test_enable(scan_en),
        .gated_clk  (buffer_base_clk[entry][half])
      );

      always_ff @(posedge buffer_data_clk[entry][half]) begin
        data <= req_data;
        be <= req_be;
      end

      // a refetched base replaces the one the request carried. An open entry never fetches.
      always_ff @(posedge buffer_base_clk[entry][half]) begin
        if (buffer_fetching[entry]) begin
          base <= base_data;
        end else begin
          base <= req_base;
        end
      end

      assign buffer_data[entry][half] = data;
      assign buffer_be[entry][half] = be;
      assign buffer_base[entry][half] = base;
    end
  end

  // a line takes the lowest free entry, and lines leave in arrival order except the parked one
  assign lowest_free = ~buffer_first & (buffer_first + LINES'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= LINES'(1);
      line_open <= 1'b0;
    end else begin
      if (first_beat) begin
        line_open <= 1'b1;
      end else if (second_beat) begin
        line_open <= 1'b0;
      end
      if (!first_beat && (second_beat || !line_open)) begin
        write_select <= lowest_free;
      end
    end
  end

  always_comb begin
    write_index = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      if (write_select[entry]) begin
        write_index = ENTRY_BITS'(entry);
      end
    end
  end

  // arrival order of the lines not parked, a ring of entry numbers. The read and write
  // pointers move apart, the pop late in the decision cycle and the first beat late from
  // the pins, so that neither waits for the other.
  assign pop = (head_go && !head_parked) || park_now;
  assign order_count = order_write - order_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read <= 3'd0;
      order_write <= 3'd0;
    end else begin
      order_read <= order_read + 3'(pop);
      order_write <= order_write + 3'(first_beat);
    end
  end

  // the free ring place takes the entry number in every cycle, and a first beat extends
  // the ring over it
  always_ff @(posedge clk) begin
    order[order_write] <= write_index;
  end

  // the next head comes from registers and the late pop only. With no line waiting it is
  // the entry that the next line will take.
  assign front = order[order_read];
  assign front_after = order[order_read + 3'd1];

  // the entry under decision, a parked line when it may go again, else the oldest line.
  // it changes only outside a lookup, so the decision sees the entry that looked up.
  assign parked_next = park_now || (parked && !(head_go && head_parked));
  assign park_pointer_next = park_now ? head_pointer : park_pointer;

  // The next head and its one-hot select are worked out for an issuing and for a staying
  // head, and the issue picks one last, because it settles late in the decision cycle.
  always_comb begin
    for (int go = 0; go < 2; go++) begin
      logic       parked_head;
      logic       taken;
      logic [2:0] left;
      if (go == 1) begin
        parked_head = parked && !head_parked && park_ready;
        taken = !head_parked;
      end else begin
        // a parked try that fails leaves the next decision to the oldest line
        parked_head = (park_now || parked) && park_ready && !park_now && !(head_parked && speculate);
        taken = park_now;
      end
      left = order_count - 3'(taken);
      choice_parked[go] = parked_head;
      choice_present[go] = parked_head || left != 3'd0 || write_select != '0;
      if (parked_head) begin
        choice_select[go] = LINES'(1) << park_pointer;
        choice_slot[go] = park_slot;
        choice_line[go] = park_line;
      end else if (left == 3'd0) begin
        choice_select[go] = write_select;
        choice_slot[go] = req_slot;
        choice_line[go] = req_line;
      end else if (taken) begin
        choice_select[go] = LINES'(1) << front_after;
        choice_slot[go] = buffer_slot[front_after];
        choice_line[go] = buffer_line[front_after];
      end else begin
        choice_select[go] = LINES'(1) << front;
        choice_slot[go] = buffer_slot[front];
        choice_line[go] = buffer_line[front];
      end
    end
  end

  // The head is held as a one-hot select, so that no pointer bit drives the multiplexers
  // of every entry, and the issue is its last select. An issue never meets a lookup grant or
  // the reset. Slot and line are registered copies, which most checks of the lookup cycle take.
  always_ff @(posedge clk) begin
    if (head_go) begin
      head_parked <= choice_parked[1];
      head_present <= choice_present[1];
      head_select <= choice_select[1];
    end else if (rst) begin
      head_select <= LINES'(1);
      head_present <= 1'b0;
      head_parked <= 1'b0;
    end else if (!lookup_grant) begin
      head_parked <= choice_parked[0];
      head_present <= choice_present[0];
      head_select <= choice_select[0];
    end
  end

  // Copies of the select for the four 256-bit halves of the head's data and base, so that
  // each drives a quarter of the multiplexers. Their hold in the lookup cycle is written as
  // gates, because synthesis would otherwise give them a clock gate enabled by the issue.
  for (genvar copy = 0; copy < 4; copy++) begin : g_head_pick
    (* keep *)
    always_ff @(posedge clk) begin
      if (head_go) begin
        head_pick[copy] <= choice_select[1];
      end else if (rst) begin
        head_pick[copy] <= LINES'(1);
      end else begin
        head_pick[copy] <= (head_pick[copy] & {LINES{lookup_grant}}) | (choice_select[0] & {LINES{!lookup_grant}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_grant) begin
      head_slot <= choice_slot[head_go];
      head_line <= choice_line[head_go];
    end
  end

  always_comb begin
    head_pointer = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      if (head_select[entry]) begin
        head_pointer = ENTRY_BITS'(entry);
      end
    end
  end

  assign head_lane = 8'(1) << head_line[2:0];

  // buffer head

  assign head_valid = buffer_first[head_pointer];
  assign head_first = head_present && head_valid;
  assign head_second = buffer_second[head_pointer];
  assign head_store = buffer_op[head_pointer];
  assign head_stale = buffer_stale[head_pointer];
  assign head_fetching = buffer_fetching[head_pointer];

  // wide fields by the one-hot select, the data and base halves each by its own copy
  always_comb begin
    head_data = '0;
    head_base = '0;
    head_be = '0;
    head_tag = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      for (int half = 0; half < 2; half++) begin
        head_data[256*half +: 256] = head_data[256*half +: 256] | (head_pick[half][entry] ? buffer_data[entry][half] : '0);
        head_base[256*half +: 256] = head_base[256*half +: 256] | (head_pick[2+half][entry] ? buffer_base[entry][half] : '0);
      end
      head_be = head_be | (head_select[entry] ? buffer_be[entry] : '0);
      head_tag = head_tag | (head_select[entry] ? buffer_tag[entry] : '0);
    end
  end

  assign head_change = head_data ^ head_base;

  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    assign head_differs[lane] = |head_change[8*lane +: 8];
  end

  assign head_written = head_be & head_differs;
  assign payload = head_store ? head_change : head_base;

  // index lookup one cycle ahead of the issue decision
  assign lookup_request = index_ready && head_first && !head_stale && !lookup_valid && !fold_priority;
  assign lookup_address = {head_slot, head_line[5:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      decided_last <= 1'b0;
    end else begin
      lookup_valid <= lookup_grant;
      decided_last <= issue;
    end
  end

  // conditions of the head against the stages as they stand after the lookup cycle
  for (genvar stage = 1; stage < WRITE_STAGE; stage++) begin : g_hit
    logic same_line;

    assign same_line = stage_valid[stage] && !stage_fold[stage] && stage_slot[stage] == head_slot && stage_line[stage] == head_line;
    assign line_hits[stage] = same_line && stage_store[stage];
    assign carry_hits[stage] = same_line && (stage_store[stage] || stage_forward[stage]);
  end

  assign line_hits[WRITE_STAGE] = 1'b0;
  assign carry_hits[WRITE_STAGE] = 1'b0;

  // the youngest request in flight forwards when it is to the line and holds its difference,
  // a store its new one and a forwarded read the one it used. Only reads of the line issued
  // since that store lie between, so the compactor and the store map still hold it. A read
  // forwards only while a store to the line is in flight, which keeps the chain clear of folds.
  always_comb begin
    younger = '0;
    for (int stage = 1; stage < LAST_STAGE; stage++) begin
      younger[stage] = stage_valid[stage] && !stage_fold[stage] && younger == '0;
    end
  end

  assign forward = (younger[WRITE_STAGE:1] & carry_hits) != '0 && line_hits != '0;
  assign hazard = line_hits != '0 && !forward;
  // a token still in its register counts as applied. A head that arrived with it looks up
  // in the token's cycle and must see the line retired, and older heads are marked stale.
  assign token_ahead = token_valid && token_slot == head_slot && token_line == head_line;
  assign open_window = fold_active && head_slot == fold_page && fold_folded[head_line] && !fold_retired[head_line] && !token_ahead;
  assign window = open_window || (fold_active && head_slot == fold_page && fold_target_valid && fold_target_line == head_line);
  assign retired = fold_active && head_slot == fold_page && (fold_retired[head_line] || token_ahead);

  // space after the reservations of stores not yet appended, the one appending now included.
  // a store reserves three words, a parked one only its record length bound.
  always_comb begin
    pending = 4'd0;
    for (int stage = 1; stage <= 4; stage++) begin
      if (stage_valid[stage] && !stage_fold[stage] && stage_store[stage] && stage_slot[stage] == head_slot) begin
        pending = pending + 4'(stage_reserve[stage]);
      end
    end
  end

  assign head_reserve = head_parked ? park_need : 2'(STORE_RESERVE_WORDS);
  assign check_slot = head_slot;
  assign space = 5'(check_used) + 5'(pending) + 5'(head_reserve) <= 5'(AREA_WORDS);

  // later requests to the parked line keep their order behind it
  assign behind = parked && !head_parked && head_slot == park_slot && head_line == park_line;

  // no request issues in a lookup cycle, so the stages move by exactly one before the decision
  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      ready_forward <= forward;
      ready_hazard <= hazard;
      ready_space <= space;
      ready_window <= window;
      ready_behind <= behind;
    end
  end

  // retired offsets of the old region, so that the decision only looks the entry's offset up
  for (genvar offset = 0; offset < 8; offset++) begin : g_old
    always_ff @(posedge clk) begin
      if (lookup_grant) begin
        ready_old[offset] <= retired && in_region(3'(offset), fold_head, fold_tail);
      end
    end
  end

  // entry of the head line, a retired entry of the old region is no record
  assign head_entry = index_word[8*head_line[2:0] +: 8];
  assign head_record = head_entry[0] && !ready_old[head_entry[5:3]];

  // a forwarded record is bounded by the full line
  assign old_words = ready_forward ? 2'd3 : head_record ? head_entry[2:1] + 2'd1 : 2'd0;
  assign head_reads = ready_forward || !head_record ? 2'd0 : head_entry[2:1] + 2'd1;

  // delta slots: reads from the cycle after issue, the first record word at the write stage.
  // every store takes the write stage, since its record load would overwrite the previous
  // store's words, and a store that may need three words keeps the next store three cycles back.
  // The read slots are checked for all eight entries of the word as it leaves the macro, and
  // the head's lane picks one last, which keeps the entry select off the issue path.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_free
    logic [7:0] entry;
    logic       record;

    assign entry = index_word[8*lane +: 8];
    assign record = entry[0] && !ready_old[entry[5:3]];
    assign lane_free[lane] = !record || !delta_booked[1] && (entry[2:1] == 2'd0 || !delta_booked[2] && (entry[2:1] == 2'd1 || !delta_booked[3]));
  end

  assign reads_free = ready_forward || (lane_free & head_lane) != 8'd0;
  assign writes_free = !delta_booked[WRITE_STAGE] && !long_record;
  assign fold_reads_free = !delta_booked[1] && !(fold_read_words >= 2'd2 && delta_booked[2]) && !(fold_read_words == 2'd3 && delta_booked[3]);

  // the head is decided in the cycle after its lookup, and only the index word arrives late
  assign speculate = lookup_valid && !fold_priority;
  assign head_ready = index_ready && speculate && head_second && !head_stale && !decided_last && slots_used != 3'd4 && !ready_hazard && !ready_behind && (!head_store || (ready_space && !ready_window && writes_free));
  assign head_go = head_ready && reads_free;
  // a fold read in the head's lookup cycle would cost the head two cycles
  assign fold_go = index_ready && fold_read_request && !decided_last && fold_reads_free && !speculate && !(lookup_grant && !fold_priority);
  assign issue = head_go || fold_go;
  assign fold_read_grant = fold_go;

  always_comb begin
    delta_booking = '0;
    if (head_go) begin
      delta_booking[1] = head_reads >= 2'd1;
      delta_booking[2] = head_reads >= 2'd2;
      delta_booking[3] = head_reads == 2'd3;
      delta_booking[WRITE_STAGE] = head_store;
    end else if (fold_go) begin
      delta_booking[1] = 1'b1;
      delta_booking[2] = fold_read_words >= 2'd2;
      delta_booking[3] = fold_read_words == 2'd3;
    end
    // further record words once the length is known, past every read booked so far
    delta_booking[WRITE_STAGE+1-4] = allocate_valid && record_words >= 2'd2;
    delta_booking[WRITE_STAGE+2-4] = allocate_valid && record_words == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_booked <= '0;
    end else begin
      delta_booked <= (delta_booked | delta_booking) >> 1;
    end
  end

  // fold support
  always_comb begin
    fold_line_busy = 1'b0;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      if (stage_valid[stage] && !stage_fold[stage] && stage_store[stage] && stage_slot[stage] == fold_page && stage_line[stage] == fold_read_line) begin
        fold_line_busy = 1'b1;
      end
    end
  end

  // only a store that waits in place behind a parked line holds the fold priority
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_store_waiting <= 1'b0;
    end else begin
      fold_store_waiting <= head_first && head_second && !head_stale && head_store && !space && parked && !head_parked;
    end
  end

  // parked line
  // A store that waits for space or for its line's token, or a stale line, leaves the order
  // and waits in its entry, so that requests to other lines go on. Its credit returns when it
  // issues. One line is parked at a time.
  assign park_store = speculate && head_second && !head_stale && head_store && !head_parked && !parked && !ready_behind && (!ready_space || ready_window);
  assign park_stale = head_first && head_second && head_stale && !head_fetching && !head_parked && !parked && !lookup_valid;
  assign park_now = park_store || park_stale;

  assign park_slot = buffer_slot[park_pointer];
  assign park_line = buffer_line[park_pointer];
  assign park_check_slot = park_slot;

  always_comb begin
    park_pending = 4'd0;
    for (int stage = 1; stage <= 4; stage++) begin
      if (stage_valid[stage] && !stage_fold[stage] && stage_store[stage] && stage_slot[stage] == park_slot) begin
        park_pending = park_pending + 4'(stage_reserve[stage]);
      end
    end
  end

  // record length bound of the parked store: its enabled bytes plus the old record's
  // capacity. The old length is taken at parking, and the line's record can only shrink
  // while later requests to the line wait behind it.
  ones_count u_park_count (
    .bits  (buffer_be[park_pointer]),
    .octets(park_octets)
  );

  always_ff @(posedge clk) begin
    if (park_now) begin
      park_old <= park_stale || ready_hazard ? 2'd3 : old_words;
    end
    park_octets_held <= park_octets;
    park_be_count <= octet_total(park_octets_held);
    park_need <= words_for(8'(park_be_count) + record_capacity(park_old));
  end

  always_ff @(posedge clk) begin
    if (rst || park_now) begin
      park_age <= 2'd0;
    end else if (park_age != 2'd3) begin
      park_age <= park_age + 2'd1;
    end
  end

  assign park_space = 5'(park_check_used) + 5'(park_pending) + 5'(park_need) <= 5'(AREA_WORDS);
  assign park_token_ahead = token_valid && token_slot == park_slot && token_line == park_line;
  assign park_open_window = fold_active && park_slot == fold_page && fold_folded[park_line] && !fold_retired[park_line] && !park_token_ahead;
  assign park_window = park_open_window || (fold_active && park_slot == fold_page && fold_target_valid && fold_target_line == park_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= 1'b0;
      park_ready <= 1'b0;
    end else begin
      parked <= parked_next;
      park_ready <= parked && !park_now && park_age == 2'd3 && !buffer_stale[park_pointer] && !(head_go && head_parked) && (!buffer_op[park_pointer] || (park_space && !park_window));
    end
  end

  always_ff @(posedge clk) begin
    park_pointer <= park_pointer_next;
  end

  // the fold takes the page of a parked store that waits for space next
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_urgent_valid <= 1'b0;
    end else begin
      fold_urgent_valid <= parked && !park_now && park_age == 2'd3 && buffer_op[park_pointer] && !park_space;
    end
  end

  always_ff @(posedge clk) begin
    fold_urgent_page <= park_slot;
  end

  // refetch of stale lines, the parked one first, one at a time.
  // a refetch inside the line's fold window could return the merged line before the token
  assign park_fetch = parked && buffer_stale[park_pointer] && !buffer_fetching[park_pointer] && !park_open_window;
  assign head_fetch = head_first && head_second && head_stale && !head_fetching && !head_parked && !open_window;
  assign refetch_request = !fetch_busy && (park_fetch || head_fetch);
  assign fetch_entry = park_fetch ? park_pointer : head_pointer;
  assign refetch_slot = park_fetch ? park_slot : head_slot;
  assign refetch_line = park_fetch ? park_line : head_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_busy <= 1'b0;
    end else if (refetch_grant) begin
      fetch_busy <= 1'b1;
    end else if (refetch_done) begin
      fetch_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refetch_grant) begin
      fetch_pointer <= fetch_entry;
    end
  end

  // stage registers

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_fold[LAST_STAGE:2] <= stage_fold[LAST_STAGE-1:1];
    stage_store[LAST_STAGE:2] <= stage_store[LAST_STAGE-1:1];
    stage_slot[LAST_STAGE:2] <= stage_slot[LAST_STAGE-1:1];
    stage_line[LAST_STAGE:2] <= stage_line[LAST_STAGE-1:1];
    stage_forward[WRITE_STAGE-1:2] <= stage_forward[WRITE_STAGE-2:1];
    stage_reads[6:2] <= stage_reads[5:1];
    stage_reserve[4:2] <= stage_reserve[3:1];
    stage_index[6:2] <= stage_index[5:1];
    stage_copy[WRITE_STAGE:2] <= stage_copy[WRITE_STAGE-1:1];
    stage_offset[LAST_STAGE:6] <= stage_offset[LAST_STAGE-1:5];
    stage_length[LAST_STAGE:6] <= stage_length[LAST_STAGE-1:5];
    stage_offset[5] <= allocate_offset;
    stage_length[5] <= record_words;
    // a fold read issues only outside a decision cycle, so the decision selects the source
    if (!speculate) begin
      stage_fold[1] <= 1'b1;
      stage_store[1] <= 1'b0;
      stage_forward[1] <= 1'b0;
      stage_slot[1] <= fold_page;
      stage_line[1] <= fold_read_line;
      stage_reads[1] <= fold_read_words;
      stage_reserve[1] <= 2'd0;
      stage_index[1] <= {1'b0, fold_read_entry};
    end else begin
      stage_fold[1] <= 1'b0;
      stage_store[1] <= head_store;
      stage_forward[1] <= ready_forward;
      stage_slot[1] <= head_slot;
      stage_line[1] <= head_line;
      stage_reads[1] <= head_reads;
      stage_reserve[1] <= head_reserve;
      stage_index[1] <= slot_write;
    end
    stage_copy[1] <= copy_pointer;
    stage_old <= old_words;
  end

  // word copy of the index for the store's write, taken in every decision cycle
  assign capture_valid = speculate && head_store;
  assign capture_index = copy_pointer;
  assign capture_address = {head_slot, head_line[5:3]};
  assign capture_position = head_line[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pointer <= 2'd0;
    end else if (head_go && head_store) begin
      copy_pointer <= copy_pointer + 2'd1;
    end
  end

  // delta reads, consecutive words from the issue cycle on

  // the head's issue picks last, as it settles late
  assign read_left_stay = fold_go ? fold_read_words : read_left == 2'd0 ? 2'd0 : read_left - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= 2'd0;
    end else begin
      read_left <= head_go && head_reads != 2'd0 ? head_reads : read_left_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go && head_reads != 2'd0) begin
      read_slot <= head_slot;
      read_offset <= head_entry[5:3];
    end else if (fold_go) begin
      read_slot <= fold_page;
      read_offset <= fold_read_offset;
    end else begin
      read_offset <= read_offset + 3'd1;
    end
  end

  assign delta_read = read_left != 2'd0;
  assign delta_read_address = {read_slot, read_offset};

  // stage 1: record length bound of a store, old bytes kept at most.
  // bound = written + min(kept, cap) needs three words when written + kept and written + cap
  // both exceed the first two words; written and kept bytes are disjoint, so one count covers
  // their sum. The counts are taken in stage 1 from the masks registered for the new map.
  ones_count u_written_count (
    .bits  (map_written),
    .octets(written_octets)
  );

  ones_count u_covered_count (
    .bits  (map_written | ~map_be),
    .octets(covered_octets)
  );

  assign written_count = octet_total(written_octets);
  assign covered_count = octet_total(covered_octets);

  always_comb begin
    case (stage_old)
      2'd0: written_long = written_count > 7'(WORD0_BYTES + WORD1_BYTES);
      2'd1: written_long = written_count > 7'(WORD1_BYTES);
      2'd2: written_long = written_count != 7'd0;
      default: written_long = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      long_record <= 1'b0;
    end else begin
      long_record <= stage_valid[1] && stage_store[1] && written_long && covered_count > 7'(WORD0_BYTES + WORD1_BYTES);
    end
  end

  // stage 2: first record word, new map of a store

  assign expand_start = stage_valid[2] && stage_reads[2] != 2'd0;
  assign expand_length = stage_reads[2] - 2'd1;

  always_ff @(posedge clk) begin
    if (speculate) begin
      map_be <= head_be;
      map_written <= head_written;
    end
  end

  always_comb begin
    if (stage_forward[2]) begin
      old_map = store_map;
    end else if (stage_reads[2] != 2'd0) begin
      old_map = delta_word[63:0];
    end else begin
      old_map = 64'd0;
    end
  end

  // the map of the last store stays for a forwarded successor
  assign new_map = map_written | (~map_be & old_map);

  ones_count u_map_count (
    .bits  (new_map),
    .octets(new_map_octets)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_store[2]) begin
      store_map <= new_map;
      map_octets <= new_map_octets;
    end
  end

  // stage 3: record length, unused reservation returns at stage 4
  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_store[3]) begin
      record_words <= words_for({1'b0, octet_total(map_octets)});
    end
  end

  // the compactor takes the map with both halves
  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_store[4]) begin
      compact_map <= store_map;
    end
  end

  // stage 4: append
  assign allocate_valid = stage_valid[4] && stage_store[4];
  assign allocate_slot = stage_slot[4];
  assign allocate_length = record_words;

  assign entry_valid = allocate_valid;
  assign entry_index = stage_copy[4];
  assign entry_value = record_words == 2'd0 ? 8'd0 : {2'b00, allocate_offset, record_words - 2'd1, 1'b1};

  // stages 5 and 6: one half each

  assign half_upper = stage_valid[6];
  assign half_valid = stage_valid[5] || stage_valid[6];
  assign half_fold = half_upper ? stage_fold[6] : stage_fold[5];
  assign half_store = half_upper ? stage_store[6] : stage_store[5];
  assign half_index = half_upper ? stage_index[6] : stage_index[5];

  always_comb begin
    if (half_upper ? stage_forward[6] : stage_forward[5]) begin
      half_diff = half_upper ? compact_diff[511:256] : compact_diff[255:0];
    end else if ((half_upper ? stage_reads[6] : stage_reads[5]) != 2'd0) begin
      half_diff = expand_diff;
    end else begin
      half_diff = 256'd0;
    end
  end

  assign half_line = slot_line[half_index][half_upper];
  assign produce_data = half_line ^ half_diff;
  assign produce_valid = half_valid && !half_fold && !(half_store && half_upper);

  assign fold_diff_valid = half_valid && half_fold;
  assign fold_diff_upper = half_upper;
  assign fold_diff_entry = half_index[0];

  assign compact_valid = half_valid && !half_fold && half_store;
  assign compact_upper = half_upper;
  assign compact_data = half_line;
  assign compact_be = slot_be[half_index][32*half_upper +: 32];
  assign compact_old = half_diff;

  // stages 8 to 10: record words and index word written

  assign store_write = stage_valid[WRITE_STAGE] && stage_store[WRITE_STAGE];
  assign store_index = stage_copy[WRITE_STAGE];

  always_comb begin
    delta_write = 1'b0;
    delta_write_address = {stage_slot[WRITE_STAGE], stage_offset[WRITE_STAGE]};
    delta_write_data = compact_record[255:0];
    if (stage_valid[WRITE_STAGE] && stage_store[WRITE_STAGE] && stage_length[WRITE_STAGE] != 2'd0) begin
      delta_write = 1'b1;
    end else if (stage_valid[WRITE_STAGE+1] && stage_store[WRITE_STAGE+1] && stage_length[WRITE_STAGE+1] >= 2'd2) begin
      delta_write = 1'b1;
      delta_write_address = {stage_slot[WRITE_STAGE+1], stage_offset[WRITE_STAGE+1] + 3'd1};
      delta_write_data = compact_record[511:256];
    end else if (stage_valid[WRITE_STAGE+2] && stage_store[WRITE_STAGE+2] && stage_length[WRITE_STAGE+2] == 2'd3) begin
      delta_write = 1'b1;
      delta_write_address = {stage_slot[WRITE_STAGE+2], stage_offset[WRITE_STAGE+2] + 3'd2};
      delta_write_data = compact_record[767:512];
    end
  end

  // response slots in issue order

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic claim;

    // the payload goes to the next free slot in every decision cycle, issued or not
    assign claim = speculate && slots_used != 3'd4 && slot_write == slot;

    always_ff @(posedge clk) begin
      if (claim) begin
        slot_be[slot] <= head_be;
        slot_tag[slot] <= head_tag;
        slot_store[slot] <= head_store;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_ready[slot] <= 2'b00;
      end else if (claim && head_go) begin
        slot_ready[slot] <= 2'b00;
      end else if (produce_valid && half_index == slot) begin
        slot_ready[slot][half_upper] <= 1'b1;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         produce;
      logic [255:0] line;

      assign produce = produce_valid && !half_store && half_index == slot && half_upper == half;

      clock_gate u_line_gate (
        .clk        (clk),
        .enable     (claim || produce),
        .test_enable(scan_en),
        .gated_clk  (slot_clk[slot][half])
      );

      // a read's base becomes its response in place
      always_ff @(posedge slot_clk[slot][half]) begin
        if (claim) begin
          line <= payload[256*half +: 256];
        end else begin
          line <= produce_data;
        end
      end

      assign slot_line[slot][half] = line;
    end
  end

  // slots in use from a claim and a free count, so that the issue and rsp_ready each move
  // one counter only
  assign slots_used = slots_claimed - slots_freed;
  assign slot_write = slots_claimed[1:0];
  assign slot_read = slots_freed[1:0];

  assign response_available = slots_used != 3'd0 && (slot_ready[slot_read][response_upper] || (produce_valid && half_index == slot_read && half_upper == response_upper));
  assign response_load = response_available && (!rsp_valid || rsp_ready);
  assign response_last = slot_store[slot_read] || response_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_claimed <= 3'd0;
      slots_freed <= 3'd0;
      response_upper <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (head_go) begin
        slots_claimed <= slots_claimed + 3'd1;
      end
      if (response_load) begin
        rsp_valid <= 1'b1;
        response_upper <= !response_last;
        if (response_last) begin
          slots_freed <= slots_freed + 3'd1;
        end
      end else if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
    end
  end

  assign response_data = slot_ready[slot_read][response_upper] ? slot_line[slot_read][response_upper] : produce_data;

  // The output gate opens on registered state, and rsp_ready only holds the beat. The hold
  // is written as gates, because synthesis turns a multiplexer on a register's own output
  // into a clock gate, whose enable would then come from the pin. Each group of 16 output
  // bits holds on its own copy of rsp_valid, so that the pin meets a few gates only.
  for (genvar group = 0; group <= HOLD_GROUPS; group++) begin : g_response_hold
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        response_shown[group] <= 1'b0;
      end else begin
        response_shown[group] <= response_shown[group] ? !rsp_ready || response_available : response_available;
      end
    end

    assign response_hold[group] = response_shown[group] && !rsp_ready;
  end

  // a store's beat is zero, so its data does not pass
  assign response_pass = ~response_hold[HOLD_GROUPS-1:0] & {HOLD_GROUPS{!slot_store[slot_read]}};

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_available || rsp_valid),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_op <= (rsp_op && response_hold[HOLD_GROUPS]) || (slot_store[slot_read] && !response_hold[HOLD_GROUPS]);
    rsp_tag <= (rsp_tag & {12{response_hold[HOLD_GROUPS]}}) | (slot_tag[slot_read] & {12{!response_hold[HOLD_GROUPS]}});
    rsp_last <= (rsp_last && response_hold[HOLD_GROUPS]) || (response_last && !response_hold[HOLD_GROUPS]);
    for (int group = 0; group < HOLD_GROUPS; group++) begin
      rsp_data[16*group +: 16] <= (rsp_data[16*group +: 16] & {16{response_hold[group]}}) | (response_data[16*group +: 16] & {16{response_pass[group]}});
    end
  end

  // credits and statistics

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_left <= 3'(INPUT_LINES);
      req_credit <= 1'b0;
    end else begin
      req_credit <= head_go || (index_ready && credits_left != 3'd0);
      if (index_ready && credits_left != 3'd0) begin
        credits_left <= credits_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_store <= 1'b0;
      stat_read <= 1'b0;
    end else begin
      stat_store <= rsp_valid && rsp_ready && rsp_last && rsp_op;
      stat_read <= rsp_valid && rsp_ready && rsp_last && !rsp_op;
    end
  end

endmodule
