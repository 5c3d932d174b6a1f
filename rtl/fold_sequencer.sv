module fold_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         index_ready,

  // page selection and ring release
  input  logic [31:0]  fold_needed,
  input  logic         urgent_valid,
  input  logic [4:0]   urgent_page,
  output logic [4:0]   page_select,
  input  logic [3:0]   page_head,
  input  logic [3:0]   page_tail,
  output logic         release_valid,
  output logic [3:0]   release_head,

  // index walk and write-back
  output logic         index_request,
  output logic         index_write,
  output logic [7:0]   index_address,
  output logic [7:0]   writeback_address,
  output logic [63:0]  index_data,
  output logic         priority_hold,
  input  logic         index_grant,
  input  logic [63:0]  index_word,
  input  logic         index_write_valid,
  input  logic [7:0]   index_write_address,
  input  logic [63:0]  index_write_data,
  input  logic [255:0] occupied,

  // record reads through the issue stage
  output logic         read_request,
  output logic [5:0]   read_line,
  output logic [2:0]   read_offset,
  output logic [1:0]   read_words,
  output logic         read_entry,
  input  logic         read_grant,
  input  logic         line_busy,
  input  logic         store_waiting,

  // fold state for lookups and stores
  output logic         active,
  output logic [4:0]   page,
  output logic [3:0]   region_head,
  output logic [3:0]   region_tail,
  output logic [63:0]  folded,
  output logic [63:0]  retired,
  output logic         target_valid,
  output logic [5:0]   target_line,

  // expanded record halves
  input  logic         diff_valid,
  input  logic         diff_upper,
  input  logic         diff_entry,
  input  logic [255:0] diff,

  // refetch for stale requests
  input  logic         refetch_request,
  input  logic [4:0]   refetch_slot,
  input  logic [5:0]   refetch_line,
  output logic         refetch_grant,
  output logic         refetch_beat,

  // retire tokens
  input  logic         tok_valid,
  input  logic [4:0]   tok_slot,
  input  logic [5:0]   tok_line,

  // base requests and base lines
  output logic         breq_valid,
  input  logic         breq_ready,
  output logic [4:0]   breq_slot,
  output logic [5:0]   breq_line,
  output logic         base_expected,
  input  logic         base_valid,
  input  logic         base_last,
  input  logic [255:0] base_data,

  // fold lines
  output logic         fold_valid,
  input  logic         fold_ready,
  output logic [4:0]   fold_slot,
  output logic [5:0]   fold_line,
  output logic         fold_last,
  output logic [255:0] fold_data,

  output logic         stat_fold,
  output logic         stat_refetch
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SETTLE,
    WALK,
    WALK_WAIT,
    SCAN,
    DRAIN,
    WRITEBACK,
    WRITEBACK_WAIT,
    WRITEBACK_WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  word;
  logic [2:0]  settle;
  logic [7:0]  writeback;
  logic [63:0] kept;
  logic [1:0]  waits;
  logic [4:0]  pick;
  logic        pick_valid;
  logic        finished;
  logic [4:0]  pick_next;
  logic        pick_next_valid;
  logic [31:0] rotated;
  logic [4:0]  first_needed;
  logic [7:0]  page_words;
  logic [4:0]  walk_page;
  logic [7:0]  walk_left;
  logic [7:0]  writeback_left;
  logic [2:0]  next_word;
  logic        next_valid;
  logic [7:0]  candidates;
  logic [2:0]  candidate;
  logic [7:0]  target_entry;
  logic [2:0]  target_offset;
  logic [1:0]  target_words;
  logic        target_request;
  logic [63:0] cleared;
  logic        snoop;

  logic [1:0]           entry_busy;
  logic [1:0]           lines_taken;
  logic [2:0]           beats_out;
  logic [1:0]           lines_busy;
  logic [1:0][5:0]      entry_line;
  logic [1:0]           entry_request;
  logic [1:0][1:0]      entry_base;
  logic [1:0][1:0]      entry_diff;
  logic [1:0][1:0][255:0] entry_data;
  logic [1:0][1:0]      entry_clk;
  logic                 entry_next;
  logic                 entry_out;
  logic                 out_upper;
  logic                 out_ready;
  logic                 out_load;
  logic [16:0]          out_shown;
  logic [16:0]          out_hold;
  logic [5:0]           out_line;
  logic                 fold_clk;

  logic [1:0][1:0]      destination;
  logic [1:0]           destination_count;
  logic                 destination_refetch;
  logic                 destination_entry;
  logic                 breq_load;
  logic                 breq_move;
  logic                 load_refetch;
  logic [4:0]           load_slot;
  logic [5:0]           load_line;
  logic                 queued_valid;
  logic                 queued_refetch;
  logic [4:0]           queued_slot;
  logic [5:0]           queued_line;
  logic                 breq_from_refetch;
  logic                 breq_entry;
  logic                 breq_refetch;
  logic                 breq_hold;
  logic                 request_refetch;
  logic [4:0]           request_slot;
  logic [5:0]           request_line;
  logic                 base_hit;
  logic                 base_done;

  function automatic logic in_region(input logic [2:0] offset, input logic [3:0] first, input logic [3:0] last);
    logic [2:0] distance;
    distance = offset - first[2:0];
    return {1'b0, distance} < last - first;
  endfunction

  // next page, the page of a parked store that waits for space first, else round robin
  // after the last one, registered
  assign rotated = 32'({fold_needed, fold_needed} >> (6'(page) + 6'd1));

  always_comb begin
    first_needed = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (rotated[index]) begin
        first_needed = 5'(index);
      end
    end
  end

  assign pick_next = urgent_valid && fold_needed[urgent_page] ? urgent_page : page + 5'd1 + first_needed;
  assign pick_next_valid = rotated != 32'd0;

  // fold requests lag the head release by a cycle, so the first idle cycle picks nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      pick_valid <= pick_next_valid && state == IDLE && !finished;
      finished <= state == FINISH;
    end
  end

  always_ff @(posedge clk) begin
    pick <= pick_next;
  end

  assign page_select = page;
  assign active = state != IDLE;

  // words still to visit
  // the walk reads the occupied map through its own copy of the page, which keeps the
  // 32-way select off the page register that the slice's lookups compare against
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_page <= 5'd31;
    end else if (state == IDLE && index_ready && pick_valid) begin
      walk_page <= pick;
    end
  end

  assign page_words = occupied[{walk_page, 3'd0} +: 8];
  assign walk_left = word[3] ? 8'd0 : page_words & (8'hff << word[2:0]);
  assign writeback_left = word[3] ? 8'd0 : writeback & (8'hff << word[2:0]);

  always_comb begin
    next_word = 3'd0;
    next_valid = 1'b0;
    for (int index = 7; index >= 0; index--) begin
      if ((state == WALK ? walk_left[index] : writeback_left[index])) begin
        next_word = 3'(index);
        next_valid = 1'b1;
      end
    end
  end

  // old-region entries of the kept word
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [7:0] value;
    logic       old;
    assign value = kept[8*entry +: 8];
    assign old = value[0] && in_region(value[5:3], region_head, region_tail);
    assign candidates[entry] = old && !folded[{word[2:0], 3'(entry)}];
    assign cleared[8*entry +: 8] = old ? 8'd0 : value;
  end

  always_comb begin
    candidate = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (candidates[index]) begin
        candidate = 3'(index);
      end
    end
  end

  assign target_entry = kept[8*candidate +: 8];

  // the chosen entry is registered and dropped whenever its word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid <= 1'b0;
      target_request <= 1'b0;
    end else begin
      target_valid <= state == SCAN && candidates != 8'd0;
      target_request <= state == SCAN && candidates != 8'd0 && !snoop && !read_grant && !entry_busy[entry_next];
    end
  end

  always_ff @(posedge clk) begin
    target_line <= {word[2:0], candidate};
    target_offset <= target_entry[5:3];
    target_words <= target_entry[2:1] + 2'd1;
  end

  assign read_request = target_request && state == SCAN && !line_busy;
  assign read_line = target_line;
  assign read_offset = target_offset;
  assign read_words = target_words;
  assign read_entry = entry_next;

  // index accesses
  always_comb begin
    index_request = 1'b0;
    index_write = 1'b0;
    index_address = {page, word[2:0]};
    case (state)
      WALK, WRITEBACK: begin
        index_request = next_valid;
        index_address = {page, next_word};
      end
      WRITEBACK_WRITE: begin
        index_request = 1'b1;
        index_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // the write-back address comes from registers only, off the walk's search for the next word
  assign writeback_address = {page, word[2:0]};
  assign index_data = cleared;

  // at least one slot in four, every slot while a store waits for space.
  // priority comes from registers only, because it gates every head decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      waits <= 2'd0;
    end else if (index_grant || read_grant || !(index_request || read_request)) begin
      waits <= 2'd0;
    end else if (waits != 2'd3) begin
      waits <= waits + 2'd1;
    end
  end

  assign priority_hold = active && (store_waiting || waits == 2'd3);

  // walk state
  assign snoop = index_write_valid && index_write_address == {page, word[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      page <= 5'd31;
      word <= 4'd0;
      settle <= 3'd0;
      writeback <= 8'd0;
      folded <= 64'd0;
    end else begin
      case (state)
        IDLE: begin
          if (index_ready && pick_valid) begin
            state <= START;
            page <= pick;
          end
        end
        START: begin
          state <= SETTLE;
          settle <= 3'd5;
        end
        SETTLE: begin
          settle <= settle - 3'd1;
          if (settle == 3'd0) begin
            state <= WALK;
            word <= 4'd0;
          end
        end
        WALK: begin
          if (!next_valid) begin
            state <= DRAIN;
          end else if (index_grant) begin
            state <= WALK_WAIT;
            word <= {1'b0, next_word};
          end
        end
        WALK_WAIT: begin
          state <= SCAN;
        end
        SCAN: begin
          if (read_grant) begin
            folded[target_line] <= 1'b1;
            writeback[word[2:0]] <= 1'b1;
          end else if (candidates == 8'd0) begin
            state <= WALK;
            word <= word + 4'd1;
          end
        end
        DRAIN: begin
          if ((folded & ~retired) == 64'd0 && entry_busy == 2'd0) begin
            state <= WRITEBACK;
            word <= 4'd0;
          end
        end
        WRITEBACK: begin
          if (!next_valid) begin
            state <= FINISH;
          end else if (index_grant) begin
            state <= WRITEBACK_WAIT;
            word <= {1'b0, next_word};
          end
        end
        WRITEBACK_WAIT: begin
          state <= WRITEBACK_WRITE;
        end
        WRITEBACK_WRITE: begin
          if (index_grant) begin
            state <= WRITEBACK;
            word <= word + 4'd1;
          end
        end
        FINISH: begin
          state <= IDLE;
          writeback <= 8'd0;
          folded <= 64'd0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // region saved at fold start
  always_ff @(posedge clk) begin
    if (state == START) begin
      region_head <= page_head;
      region_tail <= page_tail;
    end
  end

  assign release_valid = state == FINISH;
  assign release_head = region_tail;

  // kept index word follows every write to it
  always_ff @(posedge clk) begin
    if (state == WALK_WAIT || state == WRITEBACK_WAIT) begin
      if (snoop) begin
        kept <= index_write_data;
      end else begin
        kept <= index_word;
      end
    end else if (snoop) begin
      kept <= index_write_data;
    end
  end

  // retired lines of the page under fold
  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= 64'd0;
    end else if (state == FINISH) begin
      retired <= 64'd0;
    end else if (tok_valid && active && tok_slot == page) begin
      retired[tok_line] <= 1'b1;
    end
  end

  // base requests, refetches first. A request is taken while fewer than two base lines are
  // outstanding, and it waits in a second register when the output one is full, so that
  // breq_ready moves the two registers only.
  assign breq_from_refetch = refetch_request;
  assign breq_entry = entry_request[entry_out] ? entry_out : !entry_out;
  assign breq_load = destination_count != 2'd2 && (breq_from_refetch || entry_request != 2'd0);
  assign refetch_grant = breq_load && breq_from_refetch;
  assign breq_move = !breq_valid || breq_ready;

  always_comb begin
    load_refetch = breq_from_refetch;
    if (breq_from_refetch) begin
      load_slot = refetch_slot;
      load_line = refetch_line;
    end else begin
      load_slot = page;
      load_line = entry_line[breq_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      breq_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else if (breq_move) begin
      breq_valid <= queued_valid || breq_load;
      queued_valid <= 1'b0;
    end else if (breq_load) begin
      queued_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (breq_load) begin
      queued_refetch <= load_refetch;
      queued_slot <= load_slot;
      queued_line <= load_line;
    end
  end

  assign request_refetch = queued_valid ? queued_refetch : load_refetch;
  assign request_slot = queued_valid ? queued_slot : load_slot;
  assign request_line = queued_valid ? queued_line : load_line;

  // the output registers hold through gates rather than an enable, so that breq_ready
  // reaches no clock gate
  assign breq_hold = !breq_move;

  always_ff @(posedge clk) begin
    breq_refetch <= (breq_refetch && breq_hold) || (request_refetch && !breq_hold);
    breq_slot <= (breq_slot & {5{breq_hold}}) | (request_slot & {5{!breq_hold}});
    breq_line <= (breq_line & {6{breq_hold}}) | (request_line & {6{!breq_hold}});
  end

  // destinations of outstanding base lines, in request order
  assign destination_refetch = destination[0][1];
  assign destination_entry = destination[0][0];
  assign base_hit = base_valid && destination_count != 2'd0;
  assign base_done = base_hit && base_last;
  assign refetch_beat = base_hit && destination_refetch;
  assign base_expected = destination_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      destination_count <= 2'd0;
    end else begin
      destination_count <= destination_count + 2'(breq_load) - 2'(base_done);
    end
  end

  always_ff @(posedge clk) begin
    if (base_done) begin
      destination[0] <= destination[1];
    end
    if (breq_load) begin
      if (destination_count == 2'(base_done)) begin
        destination[0] <= {breq_from_refetch, breq_entry};
      end else begin
        destination[1] <= {breq_from_refetch, breq_entry};
      end
    end
  end

  // fold line buffers, base XOR expanded record in either order. They are taken and sent
  // in turn, so a count of lines taken and one of beats sent give the busy entries, and
  // fold_ready moves the beat count only.
  assign entry_next = lines_taken[0];
  assign entry_out = beats_out[1];
  assign out_upper = beats_out[0];
  assign lines_busy = lines_taken - beats_out[2:1];
  assign entry_busy[0] = entry_out ? lines_busy == 2'd2 : lines_busy != 2'd0;
  assign entry_busy[1] = entry_out ? lines_busy != 2'd0 : lines_busy == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_taken <= 2'd0;
      beats_out <= 3'd0;
      entry_request <= 2'd0;
    end else begin
      if (read_grant) begin
        lines_taken <= lines_taken + 2'd1;
        entry_request[entry_next] <= 1'b1;
      end
      if (breq_load && !breq_from_refetch) begin
        entry_request[breq_entry] <= 1'b0;
      end
      if (out_load) begin
        beats_out <= beats_out + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_line
    logic allocate;

    assign allocate = read_grant && entry_next == entry;

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_line[entry] <= read_line;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         base_write;
      logic         diff_write;
      logic         keep;
      logic [255:0] data;

      assign base_write = base_hit && !destination_refetch && destination_entry == entry && base_last == half;
      assign diff_write = diff_valid && diff_entry == entry && diff_upper == half;

      always_ff @(posedge clk) begin
        if (allocate) begin
          entry_base[entry][half] <= 1'b0;
          entry_diff[entry][half] <= 1'b0;
        end else begin
          if (base_write) begin
            entry_base[entry][half] <= 1'b1;
          end
          if (diff_write) begin
            entry_diff[entry][half] <= 1'b1;
          end
        end
      end

      // the first write to a half replaces the previous line, so the read grant does not
      // reach the 256 bits. No write comes in the allocating cycle, as the entry is free.
      assign keep = entry_base[entry][half] || entry_diff[entry][half];

      clock_gate u_data_gate (
        .clk        (clk),
        .enable     (base_write || diff_write),
        .test_enable(scan_en),
        .gated_clk  (entry_clk[entry][half])
      );

      always_ff @(posedge entry_clk[entry][half]) begin
        data <= (keep ? data : 256'd0) ^ (base_write ? base_data : 256'd0) ^ (diff_write ? diff : 256'd0);
      end

      assign entry_data[entry][half] = data;
    end
  end

  // fold line output, each half as soon as it is complete
  assign out_ready = entry_busy[entry_out] && entry_base[entry_out][out_upper] && entry_diff[entry_out][out_upper];
  assign out_load = out_ready && (!fold_valid || fold_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else if (out_load) begin
      fold_valid <= 1'b1;
    end else if (fold_ready) begin
      fold_valid <= 1'b0;
    end
  end

  // The output gate opens on registered state, and fold_ready only holds the beat, through
  // gates, because synthesis turns a multiplexer on a register's own output into a clock gate.
  // Each group of 16 output bits holds on its own copy of fold_valid, so that the pin meets
  // a few gates only.
  for (genvar group = 0; group <= 16; group++) begin : g_out_hold
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        out_shown[group] <= 1'b0;
      end else begin
        out_shown[group] <= out_shown[group] ? !fold_ready || out_ready : out_ready;
      end
    end

    assign out_hold[group] = out_shown[group] && !fold_ready;
  end

  assign out_line = entry_line[entry_out];

  clock_gate u_fold_gate (
    .clk        (clk),
    .enable     (out_ready || fold_valid),
    .test_enable(scan_en),
    .gated_clk  (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_slot <= (fold_slot & {5{out_hold[16]}}) | (page & {5{!out_hold[16]}});
    fold_line <= (fold_line & {6{out_hold[16]}}) | (out_line & {6{!out_hold[16]}});
    fold_last <= (fold_last && out_hold[16]) || (out_upper && !out_hold[16]);
    for (int group = 0; group < 16; group++) begin
      fold_data[16*group +: 16] <= (fold_data[16*group +: 16] & {16{out_hold[group]}}) | (entry_data[entry_out][out_upper][16*group +: 16] & {16{!out_hold[group]}});
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_fold <= 1'b0;
      stat_refetch <= 1'b0;
    end else begin
      stat_fold <= state == FINISH;
      stat_refetch <= breq_valid && breq_ready && breq_refetch;
    end
  end

endmodule
