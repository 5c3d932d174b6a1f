`timescale 1ns/1ps

module spu_tb;

  import spu_ref_pkg::*;

  localparam int TAGS = 4096;
  localparam int LATENCY_LIMIT = 9;
  localparam int LATENCY_RTL = 7;
  localparam int BASE_LINES_OUT = 2;
  localparam int STALE_FILLERS = 9;
  localparam int PASSING_READS = 14;
  localparam int BUILD_READ = 0;
  localparam int BUILD_PARTIAL = 1;
  localparam int BUILD_FULL = 2;
  localparam int RATE_LIMIT = 500;
  localparam int MAX_ERRORS = 20;

  logic clk;
  logic rst_n;
  logic ctl_rst_n;
  logic ctl_clk_out;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic host_req_valid;
  logic host_req_ready;
  logic host_req_op;
  logic [13:0] host_req_addr;
  logic [11:0] host_req_tag;
  logic host_req_last;
  logic [255:0] host_req_data;
  logic [31:0] host_req_be;
  logic [255:0] host_req_base;

  logic host_rsp_valid;
  logic host_rsp_ready;
  logic host_rsp_op;
  logic [11:0] host_rsp_tag;
  logic host_rsp_last;
  logic [255:0] host_rsp_data;

  logic pc_breq_valid;
  logic pc_breq_ready;
  logic [13:0] pc_breq_addr;

  logic pc_base_valid;
  logic pc_base_ready;
  logic [13:0] pc_base_addr;
  logic pc_base_last;
  logic [255:0] pc_base_data;

  logic pc_fold_valid;
  logic pc_fold_ready;
  logic [13:0] pc_fold_addr;
  logic pc_fold_last;
  logic [255:0] pc_fold_data;

  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  spu_top dut (.*);

  // clock
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    period_ns = 0.9434;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // bench state
  typedef struct {
    bit op;
    int addr;
    int mode;
    line_t pattern;
    bit [63:0] enable;
    longint at;
    bit measure;
    int group;
  } request_t;

  typedef struct {
    int build;
    int addr;
    int count;
    int group;
    bit [63:0] must;
  } plan_t;

  typedef struct {
    bit op;
    int addr;
    int tag;
    line_t data;
    bit [63:0] enable;
    line_t base;
    longint presented;
    longint accepted;
    bit measure;
    int group;
  } host_line_t;

  typedef struct {
    bit busy;
    bit op;
    int addr;
    line_t expected;
    longint accepted;
    longint shown;
    bit measure;
    int seq;
    int group;
  } tag_entry_t;

  typedef struct {
    int addr;
    line_t data;
    longint due;
    bit spurious;
  } base_line_t;

  typedef struct {
    longint accepted;
    int addr;
  } token_t;

  typedef struct {
    longint first_accept;
    longint last_accept;
    longint last_shown;
    int lines;
    int answered;
    int worst_read;
  } group_t;

  typedef struct {
    bit op;
    longint presented;
    longint accepted;
  } trial_line_t;

  spu_ref_model model;

  longint edge_count;
  event tick;
  int errors;
  string test_name;
  longint watchdog_cycles;
  longint last_progress;

  // resets as the bench side sees them
  bit core_up;
  bit ctl_up;
  int ctl_epoch;
  longint core_assert_edge;
  longint core_release_edge;
  longint ctl_assert_edge;
  longint ctl_release_edge;
  bit core_reset_seen;
  bit ctl_reset_seen;

  // host request side
  request_t script [$];
  plan_t plans [$];
  bit host_busy;
  bit host_beat;
  host_line_t host_line;
  int free_tags [$];
  tag_entry_t tags [TAGS];
  int outstanding;
  int random_lines;
  int read_pct;
  int gap_pct;
  int beat_gap_pct;
  int few_bytes;
  int wide_pct;
  int revert_pct;
  int empty_pct;
  int pages [$];
  int hot_pages [$];
  int hot_pct;
  int line_choices [$];
  longint lines_accepted;
  longint core_transfers;
  longint window_start;
  longint window_end;
  longint window_lines;

  // host response side
  int rsp_ready_pct;
  bit rsp_hold;
  bit reading;
  int read_tag;
  bit rsp_was_valid;
  bit rsp_was_taken;
  logic [269:0] rsp_was_payload;
  int worst_latency;
  int best_latency;
  int slice_latency [SLICES];
  int latency_samples;
  group_t groups [int];

  // page-cache side
  int fold_ready_pct;
  bit fold_pulsed;
  int fold_hold;
  bit fold_pulse [longint];
  bit fold_beat;
  logic [255:0] fold_low;
  logic [13:0] fold_first_addr;
  bit fold_was_valid;
  bit fold_was_taken;
  logic [270:0] fold_was_payload;
  longint fold_accept_edge [int];
  line_t fold_value [int];
  int breq_ready_pct;
  bit breq_was_valid;
  bit breq_was_taken;
  logic [13:0] breq_was_addr;
  base_line_t base_queue [$];
  int base_latency_min;
  int base_latency_max;
  int base_gap_pct;
  bit base_hold;
  int base_pass [$];
  bit base_busy;
  bit base_beat;
  base_line_t base_current;
  bit spurious_pending;
  token_t tokens [$];
  int stale_total;

  // token trials
  bit trial_active;
  int trial_addr;
  trial_line_t trial_lines [$];

  // axi snapshots, taken half a cycle before each edge
  logic snap_awready;
  logic snap_wready;
  logic snap_bvalid;
  logic [1:0] snap_bresp;
  logic snap_arready;
  logic snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;
  int axi_phase;
  real reset_phase;

  // debug tracing of one line, or of every response and trial
  int trace_addr;
  bit trace_all;
  longint stall_edges [$];

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", edge_count, message);
    if (errors == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom_range(99)) < pct;
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic line_t sparse_pattern(int count, ref bit [63:0] positions);
    line_t value;
    int b;
    value = '0;
    positions = '0;
    while ($countones(positions) < count) begin
      b = pick(0, 63);
      if (!positions[b]) begin
        positions[b] = 1'b1;
        value[8*b +: 8] = 8'(pick(1, 255));
      end
    end
    return value;
  endfunction

  function automatic int line_addr(int page, int line);
    return page * 64 + line;
  endfunction

  function automatic int slice_addr(int slice, int slot, int line);
    return line_addr(int'(page_of(slice, 5'(slot))), line);
  endfunction

  // tags
  function automatic void reset_tags();
    int order [$];
    free_tags.delete();
    for (int t = 0; t < TAGS; t++) begin
      tags[t].busy = 1'b0;
      order.push_back(t);
    end
    order.shuffle();
    foreach (order[i])
      free_tags.push_back(order[i]);
    outstanding = 0;
  endfunction

  // requests
  function automatic request_t read_request(int addr, longint at = -1, bit measure = 1'b0, int group = 0);
    request_t request;
    request.op = 1'b0;
    request.addr = addr;
    request.mode = 0;
    request.pattern = random_line();
    request.enable = {$urandom(), $urandom()};
    request.at = at;
    request.measure = measure;
    request.group = group;
    return request;
  endfunction

  function automatic request_t store_request(int addr, int mode, line_t pattern, bit [63:0] enable, longint at = -1, int group = 0);
    request_t request;
    request.op = 1'b1;
    request.addr = addr;
    request.mode = mode;
    request.pattern = pattern;
    request.enable = enable;
    request.at = at;
    request.measure = 1'b0;
    request.group = group;
    return request;
  endfunction

  // a store of a few bytes, written either as new data under byte enables or as a change to the line
  function automatic request_t small_store(int addr, int count, longint at = -1, int group = 0);
    bit [63:0] positions;
    line_t pattern;
    pattern = sparse_pattern(count, positions);
    if (chance(50))
      return store_request(addr, 2, pattern, positions, at, group);
    return store_request(addr, 0, random_line(), positions, at, group);
  endfunction

  // a store that always leaves a record, since it changes bytes against the base it carries
  function automatic request_t changing_store(int addr, int count, longint at = -1, int group = 0);
    bit [63:0] positions;
    line_t pattern;
    pattern = sparse_pattern(count, positions);
    return store_request(addr, 1, pattern, positions, at, group);
  endfunction

  // count enabled bytes from byte first on, wrapping at byte 63
  function automatic bit [63:0] byte_run(int first, int count);
    bit [63:0] run;
    run = count >= 64 ? '1 : (64'd1 << count) - 64'd1;
    return first == 0 ? run : (run << first) | (run >> (64 - first));
  endfunction

  function automatic request_t masked_store(int addr, bit [63:0] enable, longint at = -1, int group = 0);
    line_t pattern;
    pattern = '0;
    for (int b = 0; b < 64; b++)
      if (enable[b])
        pattern[8*b +: 8] = 8'(pick(1, 255));
    return store_request(addr, 1, pattern, enable, at, group);
  endfunction

  // a store with no enabled byte, whose data differs from the base in every byte
  function automatic request_t empty_store(int addr, longint at = -1, int group = 0);
    return store_request(addr, 1, random_line() | {64{8'h01}}, '0, at, group);
  endfunction

  function automatic request_t random_store(int addr);
    bit [63:0] positions;
    line_t pattern;
    int kind;
    kind = pick(0, 99);
    if (kind >= 100 - empty_pct)
      return empty_store(addr);
    if (kind < revert_pct)
      return store_request(addr, 1, '0, '1);
    if (kind < revert_pct + wide_pct) begin
      pattern = sparse_pattern(pick(25, 64), positions);
      return store_request(addr, 2, pattern, '1);
    end
    return small_store(addr, pick(1, few_bytes));
  endfunction

  function automatic request_t random_request();
    int page;
    int line;
    if (hot_pages.size() > 0 && chance(hot_pct))
      page = hot_pages[pick(0, hot_pages.size() - 1)];
    else if (pages.size() > 0)
      page = pages[pick(0, pages.size() - 1)];
    else
      page = pick(0, 255);
    if (line_choices.size() > 0)
      line = line_choices[pick(0, line_choices.size() - 1)];
    else
      line = pick(0, 63);
    if (chance(read_pct))
      return read_request(line_addr(page, line));
    return random_store(line_addr(page, line));
  endfunction

  function automatic void push(request_t request);
    script.push_back(request);
  endfunction

  // monitor, sampling every port just before the edge
  always @(posedge clk) begin
    edge_count++;
    check_reset_window();
    if (core_up) begin
      if ((host_req_valid && host_req_ready) || (host_rsp_valid && host_rsp_ready) || (pc_fold_valid && pc_fold_ready)
          || (pc_breq_valid && pc_breq_ready) || (pc_base_valid && pc_base_ready))
        core_transfers++;
      check_tokens();
      monitor_host_request();
      monitor_host_response();
      monitor_fold();
      monitor_base_request();
      monitor_base_line();
      check_progress();
    end
    if (edge_count > watchdog_cycles) begin
      error($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish(0);
    end
    ->tick;
  end

  // ctl_clk_out rises at most on every other clk edge
  longint ctl_clk_rise = 0;
  always @(posedge clk) begin
    #0.001;
    if (ctl_clk_out) begin
      if (ctl_clk_rise > 0 && edge_count - ctl_clk_rise < 2)
        error($sformatf("ctl_clk_out rose in cycles %0d and %0d", ctl_clk_rise, edge_count));
      ctl_clk_rise = edge_count;
    end
  end

  function automatic void check_reset_window();
    string active;
    bit core_window;
    bit ctl_window;
    core_window = core_reset_seen && edge_count >= core_assert_edge + 4
                  && (!core_up || edge_count <= core_release_edge + 3);
    if (core_window && (host_req_ready || pc_base_ready || host_rsp_valid || pc_fold_valid || pc_breq_valid))
      error($sformatf("core port active in reset: req_ready %0b base_ready %0b rsp_valid %0b fold_valid %0b breq_valid %0b",
                      host_req_ready, pc_base_ready, host_rsp_valid, pc_fold_valid, pc_breq_valid));
    if (core_up && host_req_ready && core_reset_seen && edge_count <= core_release_edge + 256)
      error($sformatf("host_req_ready high %0d cycles after a core reset, before the index clear", edge_count - core_release_edge));
    ctl_window = ctl_reset_seen && core_up && edge_count >= ctl_assert_edge + 7
                 && (!ctl_up || edge_count <= ctl_release_edge + 3);
    if (ctl_window && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)) begin
      active = $sformatf("awready %0b wready %0b arready %0b bvalid %0b rvalid %0b", axil_awready, axil_wready,
                         axil_arready, axil_bvalid, axil_rvalid);
      error($sformatf("AXI4-Lite port active %0d cycles after a control reset was asserted (%0d after release): %s",
                      edge_count - ctl_assert_edge, ctl_up ? edge_count - ctl_release_edge : -1, active));
    end
  endfunction

  function automatic void check_tokens();
    while (tokens.size() > 0 && tokens[0].accepted + BASE_DELAY < edge_count)
      void'(tokens.pop_front());
    foreach (tokens[i]) begin
      if (tokens[i].accepted + BASE_DELAY == edge_count && host_req_valid && !host_beat && host_busy
          && host_line.presented < edge_count && host_line.addr == tokens[i].addr) begin
        model.stale_line(tokens[i].addr);
        stale_total++;
      end
    end
  endfunction

  function automatic void monitor_host_request();
    if (host_req_valid && host_busy) begin
      if (host_req_ready) begin
        if (!host_beat) begin
          if (host_line.addr == trace_addr)
            $display("trace %0d: %s %04x tag %0d presented %0d accepted, base %h data %h enable %h", edge_count,
                     host_line.op ? "store" : "read", host_line.addr, host_line.tag, host_line.presented,
                     host_line.base, host_line.data, host_line.enable);
          host_line.accepted = edge_count;
          host_beat = 1'b1;
          lines_accepted++;
          if (edge_count >= window_start && edge_count < window_end)
            window_lines++;
        end else begin
          complete_host_line();
          host_busy = 1'b0;
          host_beat = 1'b0;
        end
      end else if (host_beat) begin
        error($sformatf("second beat of line %04x tag %0d not accepted", host_line.addr, host_line.tag));
      end else if (edge_count >= window_start && edge_count < window_end) begin
        stall_edges.push_back(edge_count);
      end
    end
  endfunction

  function automatic void complete_host_line();
    int tag;
    int group;
    trial_line_t entry;
    tag = host_line.tag;
    tags[tag].busy = 1'b1;
    tags[tag].op = host_line.op;
    tags[tag].addr = host_line.addr;
    tags[tag].accepted = host_line.accepted;
    tags[tag].shown = -1;
    tags[tag].measure = host_line.measure;
    tags[tag].group = host_line.group;
    if (host_line.op)
      tags[tag].seq = model.store_line(host_line.addr, host_line.data, host_line.enable, host_line.accepted);
    else
      tags[tag].expected = model.read_line(host_line.addr);
    outstanding++;
    group = host_line.group;
    if (group != 0) begin
      if (!groups.exists(group)) begin
        groups[group].first_accept = host_line.accepted;
        groups[group].last_shown = 0;
        groups[group].lines = 0;
        groups[group].answered = 0;
        groups[group].worst_read = 0;
      end
      groups[group].last_accept = host_line.accepted;
      groups[group].lines++;
    end
    if (trial_active && host_line.addr == trial_addr) begin
      entry.op = host_line.op;
      entry.presented = host_line.presented;
      entry.accepted = host_line.accepted;
      trial_lines.push_back(entry);
    end
  endfunction

  function automatic void monitor_host_response();
    logic [269:0] payload;
    int tag;
    payload = {host_rsp_op, host_rsp_tag, host_rsp_last, host_rsp_data};
    if (host_rsp_valid && rsp_was_valid && !rsp_was_taken && payload != rsp_was_payload)
      error("host response changed while not accepted");
    tag = int'(host_rsp_tag);
    if (host_rsp_valid && !reading && tags[tag].busy && tags[tag].shown < 0)
      tags[tag].shown = edge_count - 1;
    if (host_rsp_valid && host_rsp_ready) begin
      if (reading) begin
        if (tag != read_tag || host_rsp_op || !host_rsp_last)
          error($sformatf("read tag %0d beat 1 expected, got tag %0d op %0b last %0b", read_tag, tag, host_rsp_op, host_rsp_last));
        else if (host_rsp_data != tags[tag].expected[511:256])
          error($sformatf("read tag %0d line %04x beat 1 data %h, expected %h", tag, tags[tag].addr, host_rsp_data, tags[tag].expected[511:256]));
        reading = 1'b0;
        complete_tag(read_tag);
      end else if (!tags[tag].busy) begin
        error($sformatf("response for tag %0d, which has no request outstanding", tag));
      end else if (host_rsp_op != tags[tag].op) begin
        error($sformatf("response op %0b for tag %0d line %04x, expected %0b", host_rsp_op, tag, tags[tag].addr, tags[tag].op));
        complete_tag(tag);
      end else if (!host_rsp_op) begin
        if (host_rsp_last)
          error($sformatf("read tag %0d beat 0 has last set", tag));
        if (host_rsp_data != tags[tag].expected[255:0])
          error($sformatf("read tag %0d line %04x beat 0 data %h, expected %h", tag, tags[tag].addr, host_rsp_data, tags[tag].expected[255:0]));
        reading = 1'b1;
        read_tag = tag;
      end else begin
        if (!host_rsp_last || host_rsp_data != '0)
          error($sformatf("store response tag %0d: last %0b, data not zero", tag, host_rsp_last));
        complete_tag(tag);
      end
    end
    rsp_was_valid = host_rsp_valid;
    rsp_was_taken = host_rsp_valid && host_rsp_ready;
    rsp_was_payload = payload;
  endfunction

  function automatic void complete_tag(int tag);
    int latency;
    int slice;
    int group;
    slice = slice_of_addr(14'(tags[tag].addr));
    if (tags[tag].op)
      model.store_answered(tags[tag].addr, tags[tag].seq, edge_count);
    latency = int'(tags[tag].shown - tags[tag].accepted) - 6;
    if (tags[tag].measure) begin
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency < best_latency)
        best_latency = latency;
      if (latency > slice_latency[slice])
        slice_latency[slice] = latency;
    end
    if (trace_all || tags[tag].addr == trace_addr)
      $display("trace %0d: %s %04x tag %0d accepted %0d shown %0d latency %0d%s", edge_count, tags[tag].op ? "store" : "read",
               tags[tag].addr, tag, tags[tag].accepted, tags[tag].shown, latency,
               tags[tag].op ? "" : $sformatf(" value %h", tags[tag].expected));
    group = tags[tag].group;
    if (group != 0 && groups.exists(group)) begin
      groups[group].answered++;
      if (tags[tag].shown > groups[group].last_shown)
        groups[group].last_shown = tags[tag].shown;
      if (!tags[tag].op && latency > groups[group].worst_read)
        groups[group].worst_read = latency;
    end
    tags[tag].busy = 1'b0;
    free_tags.push_back(tag);
    outstanding--;
    last_progress = edge_count;
  endfunction

  function automatic void monitor_fold();
    logic [270:0] payload;
    line_t value;
    string message;
    payload = {pc_fold_addr, pc_fold_last, pc_fold_data};
    if (pc_fold_valid && fold_was_valid && !fold_was_taken && payload != fold_was_payload)
      error("fold line changed while not accepted");
    if (pc_fold_valid && pc_fold_ready) begin
      if (!fold_beat) begin
        if (pc_fold_last)
          error($sformatf("fold line %04x: first beat has last set", pc_fold_addr));
        fold_low = pc_fold_data;
        fold_first_addr = pc_fold_addr;
        fold_beat = 1'b1;
      end else begin
        if (!pc_fold_last || pc_fold_addr != fold_first_addr)
          error($sformatf("fold line %04x: second beat last %0b addr %04x", fold_first_addr, pc_fold_last, pc_fold_addr));
        value = {pc_fold_data, fold_low};
        if (trace_all || int'(fold_first_addr) == trace_addr)
          $display("trace %0d: fold line %04x accepted, data %h", edge_count, fold_first_addr, value);
        message = model.check_fold(int'(fold_first_addr), value, edge_count);
        if (message != "")
          error(message);
        model.fold_write(int'(fold_first_addr), value, edge_count);
        tokens.push_back('{accepted: edge_count, addr: int'(fold_first_addr)});
        fold_accept_edge[int'(fold_first_addr)] = edge_count;
        fold_value[int'(fold_first_addr)] = value;
        fold_beat = 1'b0;
      end
    end
    fold_was_valid = pc_fold_valid;
    fold_was_taken = pc_fold_valid && pc_fold_ready;
    fold_was_payload = payload;
  endfunction

  function automatic void monitor_base_request();
    base_line_t entry;
    longint due;
    int slice;
    int open;
    if (pc_breq_valid && breq_was_valid && !breq_was_taken && pc_breq_addr != breq_was_addr)
      error("base request changed while not accepted");
    if (pc_breq_valid && pc_breq_ready) begin
      slice = slice_of_addr(pc_breq_addr);
      open = 0;
      foreach (base_queue[i])
        if (slice_of_addr(14'(base_queue[i].addr)) == slice)
          open++;
      if (open >= BASE_LINES_OUT)
        error($sformatf("base request %04x accepted with %0d base lines of slice %0d outstanding", pc_breq_addr, open, slice));
      due = edge_count + pick(base_latency_min, base_latency_max);
      if (base_queue.size() > 0 && base_queue[$].due > due)
        due = base_queue[$].due;
      entry.addr = int'(pc_breq_addr);
      entry.data = model.request_base(int'(pc_breq_addr), edge_count);
      if (trace_all || int'(pc_breq_addr) == trace_addr)
        $display("trace %0d: base request %04x accepted, due %0d, base %h", edge_count, pc_breq_addr, due, entry.data);
      entry.due = due;
      entry.spurious = 1'b0;
      base_queue.push_back(entry);
      model.base_request(int'(pc_breq_addr));
    end
    breq_was_valid = pc_breq_valid;
    breq_was_taken = pc_breq_valid && pc_breq_ready;
    breq_was_addr = pc_breq_addr;
  endfunction

  function automatic void monitor_base_line();
    if (pc_base_valid && base_busy) begin
      if (!pc_base_ready) begin
        if (edge_count > core_release_edge + 5)
          error("pc_base_ready low out of reset");
      end else begin
        if (!base_beat) begin
          base_beat = 1'b1;
        end else begin
          base_busy = 1'b0;
          base_beat = 1'b0;
          if (!base_current.spurious)
            void'(base_queue.pop_front());
        end
      end
    end
  endfunction

  function automatic void check_progress();
    if (outstanding == 0 || host_rsp_valid)
      last_progress = edge_count;
    if (edge_count - last_progress > 3000) begin
      error($sformatf("%0d requests outstanding and no response for 3000 cycles", outstanding));
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  // drivers, changing inputs half a cycle away from the edge
  always @(negedge clk) begin
    if (!core_up) begin
      drive_idle();
    end else begin
      model.advance(edge_count + 1);
      drive_host_request(edge_count + 1);
      host_rsp_ready = !rsp_hold && chance(rsp_ready_pct);
      if (fold_pulsed)
        pc_fold_ready = fold_pulse.exists(edge_count + 1);
      else
        pc_fold_ready = chance(fold_ready_pct) && !(pc_fold_valid && pc_fold_last && int'(pc_fold_addr) == fold_hold);
      pc_breq_ready = chance(breq_ready_pct);
      drive_base_line(edge_count + 1);
    end
  end

  always @(negedge clk) begin
    snap_awready = axil_awready;
    snap_wready = axil_wready;
    snap_bvalid = axil_bvalid;
    snap_bresp = axil_bresp;
    snap_arready = axil_arready;
    snap_rvalid = axil_rvalid;
    snap_rdata = axil_rdata;
    snap_rresp = axil_rresp;
  end

  function automatic void drive_idle();
    host_req_valid = 1'b0;
    host_rsp_ready = 1'b0;
    pc_fold_ready = 1'b0;
    pc_breq_ready = 1'b0;
    pc_base_valid = 1'b0;
  endfunction

  function automatic void drive_host_beat();
    host_req_op = host_line.op;
    host_req_addr = 14'(host_line.addr);
    host_req_tag = 12'(host_line.tag);
    host_req_last = host_beat;
    host_req_data = host_beat ? host_line.data[511:256] : host_line.data[255:0];
    host_req_be = host_beat ? host_line.enable[63:32] : host_line.enable[31:0];
    host_req_base = host_beat ? host_line.base[511:256] : host_line.base[255:0];
  endfunction

  function automatic bit next_request(longint presented, ref request_t request);
    if (free_tags.size() == 0)
      return 1'b0;
    if (script.size() > 0) begin
      if (script[0].at > presented)
        return 1'b0;
      request = script.pop_front();
      return 1'b1;
    end
    if (plans.size() > 0) begin
      request = built(plans.pop_front());
      return 1'b1;
    end
    if (random_lines != 0 && !chance(gap_pct)) begin
      request = random_request();
      if (random_lines > 0)
        random_lines--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_host_request(longint presented);
    request_t request;
    if (host_busy) begin
      if (host_beat && !(host_req_valid && host_req_last))
        host_req_valid = !chance(beat_gap_pct);
      drive_host_beat();
      return;
    end
    if (!next_request(presented, request)) begin
      host_req_valid = 1'b0;
      return;
    end
    host_line.op = request.op;
    host_line.addr = request.addr;
    host_line.tag = free_tags.pop_front();
    host_line.base = model.host_base(request.addr);
    host_line.presented = presented;
    host_line.measure = request.measure;
    host_line.group = request.group;
    host_line.enable = request.enable;
    case (request.mode)
      1: host_line.data = host_line.base ^ request.pattern;
      2: host_line.data = model.logical[request.addr] ^ request.pattern;
      default: host_line.data = request.pattern;
    endcase
    host_busy = 1'b1;
    host_beat = 1'b0;
    host_req_valid = 1'b1;
    drive_host_beat();
  endfunction

  function automatic void drive_base_line(longint presented);
    if (base_busy) begin
      if (base_beat && !(pc_base_valid && pc_base_last))
        pc_base_valid = !chance(base_gap_pct);
    end else if (spurious_pending && base_queue.size() == 0) begin
      base_current.addr = pick(0, LINES - 1);
      base_current.data = random_line();
      base_current.spurious = 1'b1;
      spurious_pending = 1'b0;
      base_busy = 1'b1;
      base_beat = 1'b0;
      pc_base_valid = 1'b1;
    end else if (base_queue.size() > 0 && base_queue[0].due <= presented
                 && (!base_hold || base_queue[0].addr inside {base_pass})) begin
      base_current = base_queue[0];
      base_busy = 1'b1;
      base_beat = 1'b0;
      pc_base_valid = 1'b1;
    end else begin
      pc_base_valid = 1'b0;
    end
    pc_base_addr = 14'(base_current.addr);
    pc_base_last = base_beat;
    pc_base_data = base_beat ? base_current.data[511:256] : base_current.data[255:0];
  endfunction

  // waiting
  task automatic step(int cycles = 1);
    repeat (cycles) @(tick);
  endtask

  function automatic bit traffic_busy();
    return host_busy || script.size() > 0 || plans.size() > 0 || random_lines != 0 || outstanding > 0 || base_busy
           || base_queue.size() > 0 || pc_fold_valid || pc_breq_valid || host_rsp_valid || fold_beat;
  endfunction

  task automatic wait_quiet(int cycles = 100);
    int calm;
    longint start;
    calm = 0;
    start = edge_count;
    while (calm < cycles) begin
      @(tick);
      if (traffic_busy())
        calm = 0;
      else
        calm++;
      if (edge_count - start > 30000) begin
        error($sformatf("traffic did not drain: %0d outstanding, %0d scripted, fold valid %0b", outstanding, script.size(), pc_fold_valid));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  task automatic wait_core_ready();
    longint start;
    start = edge_count;
    while (!host_req_ready) begin
      @(tick);
      if (edge_count - start > 2000) begin
        error("host_req_ready never rose after reset");
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  // resets
  function automatic void forget_core_traffic();
    script.delete();
    plans.delete();
    host_busy = 1'b0;
    host_beat = 1'b0;
    reset_tags();
    reading = 1'b0;
    rsp_was_valid = 1'b0;
    fold_beat = 1'b0;
    fold_was_valid = 1'b0;
    breq_was_valid = 1'b0;
    base_queue.delete();
    base_busy = 1'b0;
    base_beat = 1'b0;
    tokens.delete();
    fold_pulse.delete();
    groups.delete();
    model.core_reset();
  endfunction

  function automatic void forget_ctl_traffic();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    axi_phase = 0;
    ctl_epoch++;
  endfunction

  task automatic assert_resets(bit core, bit ctl);
    reset_phase = high_ns * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0);
    #(reset_phase);
    if (core) begin
      rst_n = 1'b0;
      core_up = 1'b0;
      core_reset_seen = 1'b1;
      core_assert_edge = edge_count + 1;
      forget_core_traffic();
    end
    if (ctl) begin
      ctl_rst_n = 1'b0;
      ctl_up = 1'b0;
      ctl_reset_seen = 1'b1;
      ctl_assert_edge = edge_count + 1;
      forget_ctl_traffic();
    end
  endtask

  // release lands in the high phase, so the first bench inputs appear in the same cycle
  task automatic release_resets(bit core, bit ctl);
    #(reset_phase);
    if (core) begin
      rst_n = 1'b1;
      core_up = 1'b1;
      core_release_edge = edge_count + 1;
      last_progress = edge_count;
    end
    if (ctl) begin
      ctl_rst_n = 1'b1;
      ctl_up = 1'b1;
      ctl_release_edge = edge_count + 1;
    end
  endtask

  // asserted right after an edge, released exactly cycles later
  task automatic pulse_reset(bit core, bit ctl, int cycles);
    @(posedge clk);
    assert_resets(core, ctl);
    repeat (cycles) @(posedge clk);
    release_resets(core, ctl);
  endtask

  // axi4-lite master on ctl_clk
  task automatic ctl_edge(output bit seen);
    @(posedge clk);
    #0.001;
    seen = ctl_clk_out;
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           input int order, input int answer_delay, output bit done);
    bit aw_done;
    bit w_done;
    bit seen;
    int epoch;
    int wait_edges;
    done = 1'b0;
    epoch = ctl_epoch;
    @(negedge clk);
    if (!ctl_up || epoch != ctl_epoch)
      return;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_awvalid = order != 2;
    axil_wvalid = order != 1;
    aw_done = 1'b0;
    w_done = 1'b0;
    wait_edges = 0;
    while (!(aw_done && w_done)) begin
      ctl_edge(seen);
      if (epoch != ctl_epoch)
        return;
      if (seen) begin
        if (axil_awvalid && snap_awready)
          aw_done = 1'b1;
        if (axil_wvalid && snap_wready)
          w_done = 1'b1;
        if (aw_done && !w_done)
          axi_phase = 1;
        if (w_done && !aw_done)
          axi_phase = 2;
        wait_edges++;
        if (wait_edges > 200) begin
          error($sformatf("AXI write to %03x not accepted", addr));
          return;
        end
      end
      @(negedge clk);
      if (epoch != ctl_epoch)
        return;
      if (aw_done)
        axil_awvalid = 1'b0;
      if (w_done)
        axil_wvalid = 1'b0;
      if (order == 1 && aw_done && !w_done)
        axil_wvalid = 1'b1;
      if (order == 2 && w_done && !aw_done)
        axil_awvalid = 1'b1;
    end
    axi_phase = 3;
    wait_edges = 0;
    forever begin
      if (wait_edges >= answer_delay)
        axil_bready = 1'b1;
      ctl_edge(seen);
      if (epoch != ctl_epoch)
        return;
      if (seen) begin
        if (axil_bready && snap_bvalid) begin
          if (snap_bresp != 2'b00)
            error($sformatf("AXI write to %03x answered %0d", addr, snap_bresp));
          break;
        end
        wait_edges++;
        if (wait_edges > 200) begin
          error($sformatf("AXI write to %03x got no response", addr));
          return;
        end
      end
      @(negedge clk);
      if (epoch != ctl_epoch)
        return;
    end
    @(negedge clk);
    if (epoch != ctl_epoch)
      return;
    axil_bready = 1'b0;
    axi_phase = 0;
    done = 1'b1;
  endtask

  task automatic axi_read(input bit [11:0] addr, input int answer_delay, output bit [31:0] data, output bit done);
    bit seen;
    int epoch;
    int wait_edges;
    done = 1'b0;
    data = '0;
    epoch = ctl_epoch;
    @(negedge clk);
    if (!ctl_up || epoch != ctl_epoch)
      return;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    wait_edges = 0;
    forever begin
      ctl_edge(seen);
      if (epoch != ctl_epoch)
        return;
      if (seen) begin
        if (snap_arready)
          break;
        wait_edges++;
        if (wait_edges > 200) begin
          error($sformatf("AXI read of %03x not accepted", addr));
          return;
        end
      end
      @(negedge clk);
      if (epoch != ctl_epoch)
        return;
    end
    @(negedge clk);
    if (epoch != ctl_epoch)
      return;
    axil_arvalid = 1'b0;
    axi_phase = 4;
    wait_edges = 0;
    forever begin
      if (wait_edges >= answer_delay)
        axil_rready = 1'b1;
      ctl_edge(seen);
      if (epoch != ctl_epoch)
        return;
      if (seen) begin
        if (axil_rready && snap_rvalid) begin
          if (snap_rresp != 2'b00)
            error($sformatf("AXI read of %03x answered %0d", addr, snap_rresp));
          data = snap_rdata;
          break;
        end
        wait_edges++;
        if (wait_edges > 200) begin
          error($sformatf("AXI read of %03x got no data", addr));
          return;
        end
      end
      @(negedge clk);
      if (epoch != ctl_epoch)
        return;
    end
    @(negedge clk);
    if (epoch != ctl_epoch)
      return;
    axil_rready = 1'b0;
    axi_phase = 0;
    done = 1'b1;
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, int order = 0);
    bit done;
    axi_write(addr, data, strb, order, pick(0, 2), done);
    if (!done)
      error($sformatf("AXI write to %03x did not complete", addr));
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    bit done;
    axi_read(addr, pick(0, 2), data, done);
    if (!done)
      error($sformatf("AXI read of %03x did not complete", addr));
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    read_register(addr, data);
    if (data != expected)
      error($sformatf("%s: register %03x reads %0d, expected %0d", what, addr, data, expected));
  endtask

  task automatic set_threshold(int value);
    write_register(12'h000, 32'(value), 4'hf, pick(0, 2));
  endtask

  // counters against the model, once traffic has drained
  task automatic check_counters(string what, int folds_expected = -1);
    bit [31:0] value;
    int refetches;
    for (int s = 0; s < SLICES; s++) begin
      expect_register(12'(256 + 16*s), 32'(model.stores[s]), $sformatf("%s STORES_%0d", what, s));
      expect_register(12'(260 + 16*s), 32'(model.reads[s]), $sformatf("%s READS_%0d", what, s));
      read_register(12'(264 + 16*s), value);
      if (folds_expected >= 0 && int'(value) != folds_expected)
        error($sformatf("%s FOLDS_%0d reads %0d, expected %0d", what, s, value, folds_expected));
      if (int'(value) < model.fold_runs[s] || int'(value) > 3 * model.stores[s])
        error($sformatf("%s FOLDS_%0d reads %0d, fold lines came in %0d page runs after %0d stores",
                        what, s, value, model.fold_runs[s], model.stores[s]));
      read_register(12'(268 + 16*s), value);
      refetches = model.base_requests[s] - model.fold_lines[s];
      if (int'(value) != refetches || refetches < model.stale_lines[s])
        error($sformatf("%s REFETCHES_%0d reads %0d, base requests %0d less fold lines %0d, stale lines %0d",
                        what, s, value, model.base_requests[s], model.fold_lines[s], model.stale_lines[s]));
    end
  endtask

  function automatic void set_traffic_defaults();
    random_lines = 0;
    read_pct = 50;
    gap_pct = 0;
    beat_gap_pct = 0;
    few_bytes = 4;
    wide_pct = 4;
    revert_pct = 3;
    empty_pct = 0;
    pages.delete();
    hot_pages.delete();
    hot_pct = 0;
    line_choices.delete();
    rsp_ready_pct = 100;
    rsp_hold = 1'b0;
    fold_ready_pct = 100;
    fold_pulsed = 1'b0;
    fold_hold = -1;
    breq_ready_pct = 100;
    base_latency_min = 2;
    base_latency_max = 8;
    base_gap_pct = 0;
    base_hold = 1'b0;
    base_pass.delete();
  endfunction

  function automatic void set_backpressure(int pct);
    gap_pct = pct / 2;
    beat_gap_pct = pct / 3;
    rsp_ready_pct = 100 - pct;
    fold_ready_pct = 100 - pct;
    breq_ready_pct = 100 - pct;
    base_latency_min = 1;
    base_latency_max = 2 + pct / 2;
    base_gap_pct = pct / 3;
  endfunction

  function automatic void choose_hot_pages(int per_slice);
    hot_pages.delete();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < per_slice; k++)
        hot_pages.push_back(int'(page_of(s, 5'(pick(0, 31)))));
  endfunction

  // workload and throughput
  task automatic run_workload();
    int rate;
    int folding;
    int warmup;
    int window;
    warmup = 3000;
    window = 5000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    set_traffic_defaults();
    random_lines = -1;
    step(warmup);
    window_start = edge_count + 1;
    window_end = window_start + window;
    window_lines = 0;
    step(window);
    random_lines = 0;
    wait_quiet();
    rate = int'(window_lines * 1000 / (window_end - window_start));
    $display("workload: %0d lines in %0d cycles from cycle %0d", window_lines, window_end - window_start, window_start);
    $display("FIGURE host_lines_per_kcycle %0d", rate);
    $display("FIGURE workload_window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE workload_window_end_ns %0d", longint'(real'(window_end) * period_ns));
    if (rate < RATE_LIMIT) begin
      error($sformatf("host throughput %0d lines per 1000 cycles, below %0d", rate, RATE_LIMIT));
      foreach (stall_edges[i])
        if (i < 8)
          $display("first beat held by host_req_ready in cycle %0d", stall_edges[i]);
    end
    folding = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d stores, %0d reads, %0d fold lines", s, model.stores[s], model.reads[s], model.fold_lines[s]);
      if (model.fold_lines[s] > 0)
        folding++;
    end
    if (folding < SLICES)
      error($sformatf("only %0d slices folded during the workload", folding));
    check_counters("workload");
  endtask

  // read latency at every slice and the per-slice burst rate
  task automatic run_latency();
    int addr;
    int count;
    int group;
    bit [63:0] positions;
    line_t pattern;
    int record_lines [SLICES];
    set_traffic_defaults();
    for (int s = 0; s < SLICES; s++) begin
      for (int words = 1; words <= 3; words++) begin
        addr = slice_addr(s, words - 1, pick(0, 63));
        count = words == 1 ? pick(1, 24) : words == 2 ? pick(25, 56) : pick(57, 64);
        pattern = sparse_pattern(count, positions);
        push(store_request(addr, 1, pattern, '1));
        wait_quiet(20);
        for (int r = 0; r < 2; r++) begin
          push(read_request(addr, -1, 1'b1));
          wait_quiet(20);
        end
      end
    end
    for (int s = 0; s < SLICES; s++)
      $display("slice %0d: read latency %0d cycles", s, slice_latency[s]);
    $display("FIGURE read_latency_cycles %0d", worst_latency);
    if (latency_samples != 6 * SLICES)
      error($sformatf("%0d latency samples, expected %0d", latency_samples, 6 * SLICES));
    if (worst_latency > LATENCY_LIMIT)
      error($sformatf("read latency %0d cycles, above %0d", worst_latency, LATENCY_LIMIT));
    if (best_latency != LATENCY_RTL || worst_latency != LATENCY_RTL)
      error($sformatf("read latency from %0d to %0d cycles, the RTL takes %0d", best_latency, worst_latency, LATENCY_RTL));

    for (int s = 0; s < SLICES; s++) begin
      group = 100 + s;
      for (int i = 0; i < 48; i++) begin
        if (i % 2 == 0)
          push(small_store(slice_addr(s, 8 + i / 2, pick(0, 63)), pick(1, 2), -1, group));
        else
          push(read_request(slice_addr(s, pick(3, 31), pick(0, 63)), -1, 1'b0, group));
      end
      wait_quiet(20);
      $display("slice %0d: burst of %0d lines accepted in %0d cycles", s, groups[group].lines,
               groups[group].last_accept - groups[group].first_accept + 2);
      if (groups[group].last_accept - groups[group].first_accept != 2 * (groups[group].lines - 1))
        error($sformatf("slice %0d took %0d cycles for a burst of %0d lines, one line every two cycles needs %0d", s,
                        groups[group].last_accept - groups[group].first_accept + 2, groups[group].lines, 2 * groups[group].lines));
    end

    // both slices of a pair starting a line in the same cycle
    // Reads of a line with a three-word record issue three cycles apart, because each takes three delta read
    // slots. The third or fourth read of such a run then leaves its slice together with a read of the other
    // slice of the pair presented right after the run, and one of the two lines waits behind the other.
    for (int s = 0; s < SLICES; s++) begin
      record_lines[s] = slice_addr(s, 3, pick(0, 63));
      pattern = sparse_pattern(pick(57, 64), positions);
      push(store_request(record_lines[s], 1, pattern, '1));
    end
    wait_quiet(20);
    for (int s = 0; s < SLICES; s++) begin
      for (int run = 3; run <= 4; run++) begin
        for (int i = 0; i < run; i++)
          push(read_request(record_lines[s]));
        push(read_request(record_lines[s ^ 1]));
        wait_quiet(20);
      end
    end
    check_counters("latency");
  endtask

  // single-slice store streams at several thresholds
  task automatic run_stream(int slice, int slot, int lines);
    set_traffic_defaults();
    pages.push_back(int'(page_of(slice, 5'(slot))));
    hot_pages.push_back(int'(page_of(slice, 5'(slot + 1))));
    hot_pct = 20;
    read_pct = 25;
    few_bytes = 3;
    wide_pct = 2;
    fold_ready_pct = 60;
    breq_ready_pct = 80;
    base_latency_max = 12;
    random_lines = lines;
    wait_quiet();
    for (int page = 0; page < 2; page++)
      for (int line = 0; line < 64; line++)
        push(read_request(line_addr(int'(page_of(slice, 5'(slot + page))), line)));
    wait_quiet();
  endtask

  // a fixed stream whose fold timing depends on the threshold alone
  task automatic run_fixed_stream(request_t stream [$], int slice, output int folds, output int fold_lines, output longint cycles);
    bit [31:0] value;
    longint start;
    set_traffic_defaults();
    base_latency_min = 3;
    base_latency_max = 3;
    foreach (stream[i])
      push(stream[i]);
    start = edge_count;
    wait_quiet(60);
    cycles = edge_count - start;
    read_register(12'(264 + 16*slice), value);
    folds = int'(value);
    fold_lines = model.fold_lines[slice];
  endtask

  task automatic run_fold_stream();
    int slice;
    int folds_before;
    int reference_folds;
    int reference_lines;
    longint reference_cycles;
    int folds;
    int lines;
    longint cycles;
    bit [31:0] value;
    request_t stream [$];
    bit [63:0] positions;
    line_t pattern;
    int page;
    int thresholds [$];
    slice = pick(0, SLICES - 1);

    expect_register(12'h000, 32'd5, "FOLD_THRESHOLD after reset");
    run_stream(slice, 4, 400);
    read_register(12'(264 + 16*slice), value);
    $display("threshold 5: %0d folds, %0d fold lines in slice %0d", value, model.fold_lines[slice], slice);
    if (value < 4)
      error($sformatf("store stream folded only %0d times at threshold 5", value));
    folds_before = int'(value);

    set_threshold(8);
    run_stream(slice, 8, 250);
    set_threshold(12);
    run_stream(slice, 12, 150);
    read_register(12'(264 + 16*slice), value);
    $display("thresholds 8 and 12: %0d folds, %0d fold lines", int'(value) - folds_before, model.fold_lines[slice]);
    if (int'(value) - folds_before < 6)
      error($sformatf("store streams folded only %0d times at thresholds 8 and 12", int'(value) - folds_before));
    check_counters("store streams");

    page = int'(page_of(slice, 5'd20));
    for (int i = 0; i < 120; i++) begin
      if (i % 7 == 3) begin
        stream.push_back(read_request(line_addr(page, pick(0, 63))));
      end else begin
        pattern = sparse_pattern(pick(1, 2), positions);
        stream.push_back(store_request(line_addr(page, pick(0, 63)), 1, pattern, positions));
      end
    end
    thresholds = '{3, 0, 1, 2, 8, 9, 15};
    foreach (thresholds[i]) begin
      set_threshold(thresholds[i]);
      expect_register(12'h000, 32'(thresholds[i]), "FOLD_THRESHOLD");
      pulse_reset(1'b1, 1'b0, 8);
      wait_core_ready();
      run_fixed_stream(stream, slice, folds, lines, cycles);
      $display("threshold %0d: %0d folds, %0d fold lines, %0d cycles", thresholds[i], folds, lines, cycles);
      if (thresholds[i] == 3 || thresholds[i] == 8) begin
        reference_folds = folds;
        reference_lines = lines;
        reference_cycles = cycles;
        if (folds < 3)
          error($sformatf("fixed stream folded only %0d times at threshold %0d", folds, thresholds[i]));
      end else if (folds != reference_folds || lines != reference_lines || cycles != reference_cycles) begin
        error($sformatf("threshold %0d does not act as %0d: %0d folds, %0d lines, %0d cycles against %0d, %0d, %0d",
                        thresholds[i], thresholds[i] < 3 ? 3 : 8, folds, lines, cycles,
                        reference_folds, reference_lines, reference_cycles));
      end
      check_counters($sformatf("threshold %0d", thresholds[i]));
    end
  endtask

  // same-line and same-index-word bursts
  task automatic run_same_line();
    string patterns [$];
    int addr;
    int group;
    int slot;
    int word;
    int page;
    longint span;
    bit [63:0] positions;
    line_t pattern;
    set_traffic_defaults();
    patterns = '{"SRRSRR", "SSRRRR", "RSRSRR"};
    group = 200;
    slot = 0;
    for (int s = 0; s < SLICES; s++) begin
      foreach (patterns[k]) begin
        addr = slice_addr(s, slot, pick(0, 63));
        slot++;
        if (slot == 24)
          slot = 0;
        group++;
        for (int i = 0; i < 6; i++) begin
          if (patterns[k][i] == "S")
            push(small_store(addr, pick(1, 3), -1, group));
          else
            push(read_request(addr, -1, 1'b0, group));
        end
        wait_quiet(20);
        span = groups[group].last_shown - groups[group].first_accept;
        if (span > 2 * 5 + 6 + LATENCY_LIMIT + 4)
          error($sformatf("same-line burst %s at slice %0d finished %0d cycles after its first line", patterns[k], s, span));
      end
      if (s == 3)
        check_counters("same-line bursts");
    end

    for (int s = 0; s < SLICES; s += 3) begin
      page = int'(page_of(s, 5'(24 + s / 3)));
      word = pick(0, 7);
      for (int i = 0; i < 8; i++)
        push(small_store(line_addr(page, 8*word + i), 1));
      for (int i = 0; i < 8; i++)
        push(read_request(line_addr(page, 8*word + i)));
      for (int i = 0; i < 8; i++) begin
        push(small_store(line_addr(page, 8*word + i), pick(1, 2)));
        push(read_request(line_addr(page, 8*word + (i ^ 1))));
      end
      for (int i = 0; i < 8; i += 2) begin
        push(store_request(line_addr(page, 8*word + i), 1, '0, '1));
        push(read_request(line_addr(page, 8*word + i)));
        push(read_request(line_addr(page, 8*word + i + 1)));
      end
      wait_quiet(20);
    end

    fold_ready_pct = 70;
    rsp_ready_pct = 80;
    for (int s = 1; s < SLICES; s += 2) begin
      addr = slice_addr(s, 28, pick(0, 63));
      pattern = sparse_pattern(6, positions);
      for (int i = 0; i < 60; i++) begin
        if (chance(35)) begin
          push(read_request(addr));
        end else begin
          bit [63:0] subset;
          subset = positions & {$urandom(), $urandom()};
          if (subset == '0)
            subset = positions;
          push(store_request(addr, 0, random_line(), subset));
        end
      end
      wait_quiet(20);
    end
    check_counters("same-line");
  endtask

  // stores and reads around a retire token
  task automatic wait_fold_valid(int addr);
    longint start;
    start = edge_count;
    while (!(pc_fold_valid && int'(pc_fold_addr) == addr)) begin
      @(tick);
      if (pc_fold_valid && int'(pc_fold_addr) != addr && !fold_pulse.exists(edge_count + 2))
        fold_pulse[edge_count + 2] = 1'b1;
      if (edge_count - start > 2000) begin
        error($sformatf("no fold line for %04x", addr));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  // hold the fold line of addr with its second beat presented, then take it in exactly cycle accept
  task automatic hold_fold_line(int addr);
    longint start;
    wait_fold_valid(addr);
    fold_pulse[edge_count + 2] = 1'b1;
    start = edge_count;
    while (!(fold_beat && pc_fold_valid && pc_fold_last)) begin
      @(tick);
      if (edge_count - start > 200) begin
        error($sformatf("second beat of fold line %04x never presented", addr));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  task automatic wait_fold_accept(int addr, longint after);
    longint start;
    start = edge_count;
    while (!(fold_accept_edge.exists(addr) && fold_accept_edge[addr] >= after)) begin
      @(tick);
      if (fold_pulsed && edge_count > after + 20)
        fold_pulsed = 1'b0;
      if (edge_count - start > 2000) begin
        error($sformatf("fold line %04x not accepted", addr));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  bit covered [2][2][9];

  function automatic void cover_trial(longint accept);
    int offset;
    foreach (trial_lines[i]) begin
      offset = int'(trial_lines[i].presented - accept) + 2;
      if (offset >= 0 && offset < 9)
        covered[trial_lines[i].op][0][offset] = 1'b1;
      offset = int'(trial_lines[i].accepted - accept) + 2;
      if (offset >= 0 && offset < 9)
        covered[trial_lines[i].op][1][offset] = 1'b1;
    end
    trial_lines.delete();
  endfunction

  task automatic token_trial(int addr, int phase, string ops, bit split);
    longint accept;
    wait_quiet(30);
    fold_pulsed = 1'b1;
    fold_pulse.delete();
    push(changing_store(addr, pick(1, 2)));
    if (split) begin
      hold_fold_line(addr);
      accept = edge_count + 8;
      fold_pulse[accept] = 1'b1;
    end else begin
      wait_fold_valid(addr);
      accept = edge_count + 8;
      fold_pulse[accept - 1] = 1'b1;
      fold_pulse[accept] = 1'b1;
    end
    trial_active = 1'b1;
    trial_addr = addr;
    for (int i = 0; i < ops.len(); i++) begin
      if (ops[i] == "S")
        push(small_store(addr, pick(1, 2), accept + phase + 2*i));
      else
        push(read_request(addr, accept + phase + 2*i));
    end
    wait_fold_accept(addr, accept - 1);
    if (fold_accept_edge[addr] != accept)
      $display("token trial at %04x: fold line taken in cycle %0d, planned %0d", addr, fold_accept_edge[addr], accept);
    accept = fold_accept_edge[addr];
    fold_pulsed = 1'b0;
    wait_quiet(30);
    trial_active = 1'b0;
    cover_trial(accept);
  endtask

  // a line presented before the token takes effect and accepted after it, while the host port is stalled
  task automatic stale_trial(int addr, int block_addr, int offset, int release_delay, bit store, bit in_buffer);
    longint accept;
    int fills;
    wait_quiet(30);
    if (trace_all)
      $display("trace %0d: stale trial %04x block %04x offset %0d release %0d store %0d buffer %0d", edge_count,
               addr, block_addr, offset, release_delay, store, in_buffer);
    fold_pulsed = 1'b1;
    fold_pulse.delete();
    push(changing_store(addr, 1));
    hold_fold_line(addr);
    rsp_hold = 1'b1;
    trial_active = 1'b1;
    trial_addr = addr;
    if (in_buffer) begin
      for (int i = 0; i < offset; i++)
        push(read_request(block_addr + i));
      push(store ? small_store(addr, 1) : read_request(addr));
      for (int i = 0; i < 6; i++)
        push(read_request(block_addr + 8 + i));
      fills = 0;
      while (trial_lines.size() == 0 && fills < 60) begin
        @(tick);
        fills++;
      end
      accept = edge_count + 4;
    end else begin
      // ready may fall a cycle after an acceptance, so it is judged only after two idle cycles
      fills = 0;
      forever begin
        @(tick);
        if (host_busy || script.size() > 0) begin
          if (host_busy && !host_beat && !host_req_ready && edge_count - host_line.presented > 4)
            break;
          continue;
        end
        step(2);
        if (host_busy || script.size() > 0)
          continue;
        if (!host_req_ready)
          break;
        push(read_request(block_addr + fills % 16));
        fills++;
        if (fills > 60) begin
          error("host port never stalled with responses held");
          break;
        end
      end
      accept = edge_count + 6;
      push(store ? small_store(addr, 1, accept + offset) : read_request(addr, accept + offset));
    end
    fold_pulse[accept] = 1'b1;
    while (edge_count < accept + release_delay)
      @(tick);
    rsp_hold = 1'b0;
    wait_fold_accept(addr, accept - 1);
    accept = fold_accept_edge[addr];
    fold_pulsed = 1'b0;
    wait_quiet(30);
    trial_active = 1'b0;
    cover_trial(accept);
  endtask

  // a store that replaces a record after the fold walk has read the page's index, with base requests held
  task automatic superseded_trial(int slice, int slot);
    int page;
    longint start;
    page = int'(page_of(slice, 5'(slot)));
    wait_quiet(30);
    breq_ready_pct = 0;
    for (int line = 0; line < 3; line++)
      push(changing_store(line_addr(page, line), 2));
    push(changing_store(line_addr(page, 3), 12));
    start = edge_count;
    while (!(pc_breq_valid && int'(pc_breq_addr) == line_addr(page, 0))) begin
      @(tick);
      if (edge_count - start > 1000) begin
        error($sformatf("no base request for the fold of page %02x", page));
        break;
      end
    end
    push(store_request(line_addr(page, 3), 0, random_line(), 64'hff));
    start = edge_count;
    while ((outstanding > 0 || host_busy || script.size() > 0) && edge_count - start < 200)
      @(tick);
    if (outstanding > 0)
      $display("fold walk trial at page %02x: store to line 3 waited for the fold", page);
    step(pick(0, 6));
    breq_ready_pct = 100;
    wait_quiet(30);
    for (int line = 0; line < 4; line++)
      push(read_request(line_addr(page, line)));
    wait_quiet(30);
  endtask

  // a store to a neighbour line in the same index word around the end of a fold
  task automatic neighbour_trial(int slice, int slot, int delay);
    int page;
    int word;
    int other;
    longint accept;
    page = int'(page_of(slice, 5'(slot)));
    word = pick(0, 7);
    other = (word + pick(1, 7)) % 8;
    wait_quiet(30);
    fold_pulsed = 1'b1;
    fold_pulse.delete();
    push(changing_store(line_addr(page, 8*word), 1));
    hold_fold_line(line_addr(page, 8*word));
    accept = edge_count + 6;
    fold_pulse[accept] = 1'b1;
    push(changing_store(line_addr(page, 8*word + 1), 1, accept + delay));
    wait_fold_accept(line_addr(page, 8*word), accept - 1);
    fold_pulsed = 1'b0;
    wait_quiet(30);
    for (int line = 0; line < 8; line++)
      push(changing_store(line_addr(page, 8*other + line), 1));
    wait_quiet(30);
    push(read_request(line_addr(page, 8*word)));
    push(read_request(line_addr(page, 8*word + 1)));
    wait_quiet(30);
  endtask

  task automatic run_token();
    string patterns [$];
    int slice;
    int addr;
    int block_addr;
    int trial;
    int missing;
    int stale_before;
    set_traffic_defaults();
    breq_ready_pct = 70;
    base_latency_max = 10;
    set_threshold(8);
    patterns = '{"SSSSSS", "RRRRRR", "SRSRSR", "RSRSRS"};
    trial = 0;
    foreach (patterns[k]) begin
      for (int phase = -4; phase <= -3; phase++) begin
        for (int split = 0; split < 2; split++) begin
          slice = trial % SLICES;
          addr = slice_addr(slice, 2 + trial / SLICES, pick(0, 63));
          token_trial(addr, phase, patterns[k], split[0]);
          trial++;
        end
      end
    end
    for (int offset = -2; offset <= 6; offset++) begin
      slice = trial % SLICES;
      addr = slice_addr(slice, 2 + trial / SLICES, pick(0, 63));
      token_trial(addr, offset, "S", offset[0]);
      trial++;
    end
    missing = 0;
    for (int op = 0; op < 2; op++)
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset < 9; offset++)
          if (!covered[op][kind][offset]) begin
            missing++;
            $display("token trials: no %s %s in cycle a%s%0d", op != 0 ? "store" : "read", kind != 0 ? "accepted" : "presented",
                     offset < 2 ? "-" : "+", offset < 2 ? 2 - offset : offset - 2);
          end
    if (missing > 0)
      error($sformatf("token trials missed %0d cycles around the fold acceptance", missing));
    check_counters("token trials");

    stale_before = stale_total;
    trial = 0;
    for (int offset = -3; offset <= 2; offset++) begin
      for (int r = 0; r < 3; r++) begin
        for (int store = 0; store < 2; store++) begin
          slice = trial % SLICES;
          addr = slice_addr(slice, 10 + trial % 6, pick(0, 63));
          block_addr = slice_addr((slice + 1 + trial % 7) % SLICES, 30, 0);
          stale_trial(addr, block_addr, offset, r == 0 ? -6 : r == 1 ? 0 : 3, store[0], 1'b0);
          trial++;
        end
      end
    end
    for (int fill = 0; fill < 8; fill++) begin
      slice = fill % SLICES;
      addr = slice_addr(slice, 20 + fill / 2, pick(0, 63));
      block_addr = slice_addr(slice, 31, 16);
      stale_trial(addr, block_addr, fill, 12, fill[0], 1'b1);
    end
    $display("token trials: %0d lines marked stale at the host port", stale_total - stale_before);
    if (stale_total - stale_before == 0)
      error("no line was presented before a token and accepted after it");
    check_counters("stale trials");

    for (int delay = 0; delay < 14; delay++)
      neighbour_trial(delay % SLICES, 24 + delay / SLICES, delay);
    set_threshold(5);
    for (int s = 0; s < SLICES; s++)
      superseded_trial(s, 28);
    check_counters("fold walk trials");
  endtask

  // core reset in each cycle of a transfer on every port
  task automatic wait_port_event(int port, int offset);
    longint start;
    bit hit;
    if (offset < 0 && (port == 0 || port == 3))
      offset = 2;
    start = edge_count;
    hit = 1'b0;
    while (!hit) begin
      @(tick);
      case (port)
        0: hit = offset < 0 ? host_busy && !host_beat && host_req_valid : host_beat && host_req_last == 1'b0 && host_req_valid;
        1: hit = offset < 0 ? host_rsp_valid && !host_rsp_ready && !host_rsp_op : reading;
        2: hit = offset < 0 ? pc_fold_valid && !pc_fold_ready && !fold_beat : fold_beat;
        3: hit = offset < 0 ? base_busy && !base_beat : base_beat;
        default: hit = pc_breq_valid && (offset < 0 ? !pc_breq_ready : pc_breq_ready);
      endcase
      if (edge_count - start > 5000) begin
        error($sformatf("no transfer on port %0d to reset in", port));
        return;
      end
    end
    if (offset > 0)
      step(offset);
  endtask

  task automatic reset_traffic();
    set_traffic_defaults();
    choose_hot_pages(2);
    hot_pct = 70;
    few_bytes = 3;
    set_backpressure(25);
    random_lines = -1;
  endtask

  task automatic core_reset_now(int cycles, bit spurious);
    bit [31:0] value;
    bit done;
    assert_resets(1'b1, 1'b0);
    repeat (cycles) @(posedge clk);
    release_resets(1'b1, 1'b0);
    spurious_pending = spurious;
    fork
      reset_traffic();
      begin
        axi_read(12'(256 + 16*pick(0, 7)), 0, value, done);
        if (!done || value != 0)
          error($sformatf("store counter reads %0d right after a core reset", value));
      end
    join
  endtask

  task automatic run_reset_core();
    bit [31:0] value;
    set_threshold(8);
    reset_traffic();
    for (int i = 0; i < 3; i++) begin
      step(pick(200, 500));
      @(posedge clk);
      core_reset_now(i == 0 ? 8 : pick(8, 14), i[0]);
      wait_core_ready();
    end
    for (int port = 0; port < 5; port++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        step(pick(40, 80));
        wait_port_event(port, offset);
        core_reset_now(8, chance(50));
        wait_core_ready();
      end
    end
    expect_register(12'h000, 32'd8, "FOLD_THRESHOLD after core resets");
    step(300);
    random_lines = 0;
    wait_quiet();
    check_counters("core resets");
  endtask

  // control reset in each phase of an AXI transfer, with the core busy
  task automatic run_reset_ctl();
    bit done;
    bit [31:0] value;
    longint transfers_before;
    longint start;
    set_threshold(7);
    reset_traffic();
    for (int phase = 1; phase <= 4; phase++) begin
      for (int variant = 0; variant < 2; variant++) begin
        step(pick(20, 60));
        transfers_before = core_transfers;
        fork
          begin
            if (phase == 4)
              axi_read(12'(260 + 16*pick(0, 7)), 30, value, done);
            else
              axi_write(12'h000, 32'd6, 4'hf, phase == 3 ? 0 : phase, 30, done);
          end
          begin
            start = edge_count;
            while (axi_phase != phase && edge_count - start < 400)
              step();
            if (axi_phase != phase)
              error($sformatf("AXI transfer never reached phase %0d", phase));
            if (variant == 1)
              step(pick(1, 3));
            @(posedge clk);
            assert_resets(1'b0, 1'b1);
            repeat (8) @(posedge clk);
            release_resets(1'b0, 1'b1);
            axi_read(12'h000, 0, value, done);
            if (!done || value != 5)
              error($sformatf("FOLD_THRESHOLD reads %0d right after a control reset", value));
          end
        join
        if (core_transfers == transfers_before)
          error("core ports stopped during a control reset");
        set_threshold(7);
      end
    end
    for (int i = 0; i < 3; i++) begin
      step(pick(50, 200));
      pulse_reset(1'b0, 1'b1, i == 0 ? 8 : pick(8, 20));
      expect_register(12'h000, 32'd5, "FOLD_THRESHOLD after a control reset");
      set_threshold(pick(3, 8));
    end
    random_lines = 0;
    wait_quiet();
    check_counters("control resets");
  endtask

  // both resets together
  task automatic run_reset_both();
    bit [31:0] value;
    bit done;
    longint start;
    set_threshold(6);
    reset_traffic();
    for (int i = 0; i < 8; i++) begin
      step(pick(150, 400));
      if (i >= 4)
        wait_port_event(i - 2, i % 2 ? 0 : -1);
      @(posedge clk);
      case (i % 4)
        1: begin
          assert_resets(1'b1, 1'b0);
          repeat (3) @(posedge clk);
          assert_resets(1'b0, 1'b1);
          repeat (8) @(posedge clk);
          release_resets(1'b1, 1'b1);
        end
        2: begin
          assert_resets(1'b0, 1'b1);
          repeat (2) @(posedge clk);
          assert_resets(1'b1, 1'b0);
          repeat (8) @(posedge clk);
          release_resets(1'b1, 1'b0);
          repeat (3) @(posedge clk);
          release_resets(1'b0, 1'b1);
        end
        default: begin
          assert_resets(1'b1, 1'b1);
          repeat (i == 0 ? 8 : pick(8, 16)) @(posedge clk);
          release_resets(1'b1, 1'b1);
        end
      endcase
      fork
        reset_traffic();
        begin
          axi_read(12'h000, 0, value, done);
          if (!done || value != 5)
            error($sformatf("FOLD_THRESHOLD reads %0d right after both resets", value));
          axi_read(12'(264 + 16*pick(0, 7)), 0, value, done);
          if (!done || value != 0)
            error($sformatf("fold counter reads %0d right after both resets", value));
          write_register(12'h000, 32'd6);
        end
      join
      wait_core_ready();
    end
    for (int phase = 1; phase <= 4; phase++) begin
      step(pick(50, 150));
      fork
        begin
          if (phase == 4)
            axi_read(12'(264 + 16*pick(0, 7)), 30, value, done);
          else
            axi_write(12'h000, 32'd7, 4'hf, phase == 3 ? 0 : phase, 30, done);
        end
        begin
          start = edge_count;
          while (axi_phase != phase && edge_count - start < 400)
            step();
          if (axi_phase != phase)
            error($sformatf("AXI transfer never reached phase %0d", phase));
          @(posedge clk);
          assert_resets(1'b1, 1'b1);
          repeat (8) @(posedge clk);
          release_resets(1'b1, 1'b1);
          axi_read(12'h000, 0, value, done);
          if (!done || value != 5)
            error($sformatf("FOLD_THRESHOLD reads %0d right after both resets", value));
        end
      join
      reset_traffic();
      wait_core_ready();
    end
    random_lines = 0;
    wait_quiet();
    check_counters("both resets");
  endtask

  // register map
  task automatic run_registers();
    bit [31:0] value;
    int unmapped [$];
    int addr;
    set_traffic_defaults();
    expect_register(12'h000, 32'd5, "FOLD_THRESHOLD reset value");
    write_register(12'h000, 32'hffff_fff9);
    expect_register(12'h000, 32'd9, "FOLD_THRESHOLD upper bits");
    write_register(12'h000, 32'h0000_0003, 4'he);
    expect_register(12'h000, 32'd9, "FOLD_THRESHOLD write without byte 0");
    write_register(12'h000, 32'hffff_ff02, 4'h1);
    expect_register(12'h000, 32'd2, "FOLD_THRESHOLD write of byte 0 alone");
    for (int v = 0; v < 16; v++) begin
      write_register(12'h000, 32'(v), 4'hf, v % 3);
      expect_register(12'h000, 32'(v), $sformatf("FOLD_THRESHOLD order %0d", v % 3));
    end
    for (int order = 1; order <= 2; order++) begin
      for (int answer = 0; answer < 4; answer++) begin
        bit done;
        axi_write(12'h000, 32'(4 + answer), 4'hf, order, answer, done);
        expect_register(12'h000, 32'(4 + answer), "FOLD_THRESHOLD after a split write");
      end
    end

    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h010, 12'h0fc, 12'h180, 12'h184, 12'h1f0, 12'h200, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      expect_register(12'(unmapped[i]), 32'd0, "unmapped address");
      write_register(12'(unmapped[i]), 32'hffff_ffff);
    end
    expect_register(12'h000, 32'd7, "FOLD_THRESHOLD after writes to unmapped addresses");

    set_threshold(5);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 4; i++) begin
          addr = slice_addr(s, 10 + round, 16*i + pick(0, 15));
          push(changing_store(addr, 1));
          push(read_request(addr));
        end
      end
      wait_quiet(150);
    end
    for (int s = 0; s < SLICES; s++) begin
      write_register(12'(256 + 16*s), 32'h1234);
      write_register(12'(264 + 16*s), 32'h1234);
    end
    check_counters("register map", 2);
    for (int s = 0; s < SLICES; s++)
      if (model.fold_lines[s] != 8)
        error($sformatf("slice %0d wrote %0d fold lines, expected 8", s, model.fold_lines[s]));

    set_traffic_defaults();
    choose_hot_pages(2);
    hot_pct = 80;
    random_lines = 600;
    wait_quiet();
    check_counters("counters after traffic");
    set_threshold(6);
    pulse_reset(1'b0, 1'b1, 8);
    expect_register(12'h000, 32'd5, "FOLD_THRESHOLD after a control reset");
    check_counters("counters after a control reset");
    set_threshold(4);
    pulse_reset(1'b1, 1'b0, 8);
    expect_register(12'h000, 32'd4, "FOLD_THRESHOLD after a core reset");
    check_counters("counters after a core reset", 0);
    wait_core_ready();
    random_lines = 200;
    wait_quiet();
    check_counters("counters after a core reset and traffic");
  endtask

  // directed corner cases
  // Their lines are planned as a few numbers and built only when the host presents them, which keeps the
  // line builders out of the call sites that Verilator inlines into the bench's one large coroutine.
  function automatic void plan(int build, int addr, int count = 0, int group = 0, bit [63:0] must = '0);
    plans.push_back('{build: build, addr: addr, count: count, group: group, must: must});
  endfunction

  // a partial store changes count bytes under their enables, a full store has exactly count bytes of new
  // difference with every enable set
  function automatic request_t built(plan_t line);
    request_t request;
    bit [63:0] positions;
    request.op = line.build != BUILD_READ;
    request.addr = line.addr;
    request.mode = request.op ? 1 : 0;
    request.pattern = '0;
    request.enable = '0;
    request.at = -1;
    request.measure = 1'b0;
    request.group = line.group;
    if (request.op) begin
      positions = line.must;
      while ($countones(positions) < line.count)
        positions[pick(0, 63)] = 1'b1;
      for (int b = 0; b < 64; b++)
        if (positions[b])
          request.pattern[8*b +: 8] = 8'(pick(1, 255));
      request.enable = line.build == BUILD_FULL ? '1 : positions;
    end
    return request;
  endfunction

  function automatic int answers(int group);
    return groups.exists(group) ? groups[group].answered : 0;
  endfunction

  task automatic wait_answers(int group, int count, int cycles);
    longint start;
    start = edge_count;
    while (answers(group) < count && edge_count - start < cycles)
      @(tick);
  endtask

  task automatic wait_accepted(int group, int count);
    longint start;
    start = edge_count;
    while (!(groups.exists(group) && groups[group].lines >= count)) begin
      @(tick);
      if (edge_count - start > 1000) begin
        error($sformatf("lines of group %0d not accepted", group));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  task automatic wait_sent();
    longint start;
    start = edge_count;
    while (script.size() > 0 || plans.size() > 0 || host_busy) begin
      @(tick);
      if (edge_count - start > 1000) begin
        error("planned lines not accepted");
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  // the second beat of addr's fold line is held until release_fold
  task automatic hold_fold_beat(int addr);
    longint start;
    fold_hold = addr;
    start = edge_count;
    while (!(pc_fold_valid && pc_fold_last && int'(pc_fold_addr) == addr)) begin
      @(tick);
      if (edge_count - start > 1000) begin
        error($sformatf("second beat of fold line %04x never presented", addr));
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  endtask

  task automatic release_fold(int addr);
    longint after;
    after = edge_count;
    fold_hold = -1;
    wait_fold_accept(addr, after);
  endtask

  // a first beat held for 20 cycles while responses are held shows that a slice's five credits are taken
  task automatic wait_full_buffer(int slice);
    int stalled;
    longint start;
    stalled = 0;
    start = edge_count;
    while (stalled < 20 && edge_count - start < 500) begin
      @(tick);
      if (host_busy && !host_beat && host_req_valid && !host_req_ready)
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < 20)
      error($sformatf("slice %0d: host port never stalled with responses held", slice));
  endtask

  task automatic read_back(int addrs [$]);
    wait_quiet(20);
    foreach (addrs[i])
      plan(BUILD_READ, addrs[i]);
    wait_quiet(20);
  endtask

  // records of exactly one and two words and just past them. For every byte of the map but the last, one
  // of the exact records leaves the byte out and holds a later one, so a map bit that is wrongly set adds
  // a byte that the record's length has no room for.
  task automatic corner_record_sizes();
    bit [63:0] maps [$];
    int addrs [$];
    int addr;
    maps = '{64'hffff_ff00_0000_0000, 64'h8000_0000_007f_ffff, 64'hffff_ffff_ffff_ff00, 64'h807f_ffff_ffff_ffff};
    for (int s = 0; s < SLICES; s++) begin
      foreach (maps[k]) begin
        addr = line_addr(int'(page_of(s, 5'(k))), pick(0, 31));
        plan(BUILD_FULL, addr, $countones(maps[k]), 0, maps[k]);
        addrs.push_back(addr);
      end
      for (int k = 0; k < 2; k++) begin
        addr = line_addr(int'(page_of(s, 5'(k))), 32 + pick(0, 31));
        plan(BUILD_FULL, addr, k == 0 ? 25 : 57, 0, 64'h1 << 63);
        addrs.push_back(addr);
      end
    end
    read_back(addrs);
  endtask

  // a store right behind a record that needs three words by one byte. The two records leave out the
  // lowest and the highest seven bytes, so every byte is counted by one of them.
  task automatic corner_long_records();
    bit [63:0] maps [$];
    int addrs [$];
    int addr;
    maps = '{64'hffff_ffff_ffff_ff80, 64'h01ff_ffff_ffff_ffff};
    for (int s = 0; s < SLICES; s++) begin
      foreach (maps[k]) begin
        addr = line_addr(int'(page_of(s, 5'(4 + k))), pick(0, 63));
        plan(BUILD_FULL, addr, 57, 0, maps[k]);
        addrs.push_back(addr);
        addr = line_addr(int'(page_of(s, 5'd6)), k);
        plan(BUILD_PARTIAL, addr, pick(1, 2));
        addrs.push_back(addr);
      end
    end
    read_back(addrs);
  endtask

  // three-word records written through every index word copy at every entry position. Four stores in a
  // row take the four copies, and each round leaves its pages room for the next.
  task automatic corner_copy_sweep();
    int addrs [$];
    int addr;
    for (int position = 0; position < 8; position++) begin
      addrs.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int copy = 0; copy < 4; copy++) begin
          addr = line_addr(int'(page_of(s, 5'(7 + copy))), 8*position + position);
          plan(BUILD_FULL, addr, pick(57, 64));
          addrs.push_back(addr);
        end
      end
      read_back(addrs);
    end
  endtask

  // six stores in a row to one slice, each to its own page, so that every index word copy is reused in flight
  task automatic corner_store_run();
    int addrs [$];
    int addr;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 6; k++) begin
        addr = line_addr(int'(page_of(s, 5'(11 + k))), pick(0, 63));
        plan(BUILD_PARTIAL, addr, pick(1, 3));
        addrs.push_back(addr);
      end
    end
    read_back(addrs);
  endtask

  // reads of other lines pass a store that waits for space and a store in its line's fold window, also
  // when they fill the input buffer behind it
  task automatic corner_parked_pass();
    int addrs [$];
    int page;
    int other;
    int waiting;
    int passing;
    string reason;
    for (int s = 0; s < SLICES; s++) begin
      other = int'(page_of(s, 5'd18));
      for (int kind = 0; kind < 2; kind++) begin
        page = int'(page_of(s, 5'(17 + 2*kind)));
        waiting = 1000 + 4*s + 2*kind;
        passing = waiting + 1;
        fold_hold = line_addr(page, 0);
        plan(BUILD_FULL, line_addr(page, 0), pick(57, 64));
        if (kind == 0) begin
          plan(BUILD_FULL, line_addr(page, 1), pick(57, 64));
          plan(BUILD_FULL, line_addr(page, 2), pick(57, 64), waiting);
        end else begin
          plan(BUILD_PARTIAL, line_addr(page, 1), 1);
          hold_fold_beat(line_addr(page, 0));
          plan(BUILD_PARTIAL, line_addr(page, 0), 1, waiting);
        end
        rsp_hold = 1'b1;
        for (int i = 0; i < PASSING_READS; i++)
          plan(BUILD_READ, line_addr(other, 16*kind + i), 0, passing);
        wait_full_buffer(s);
        rsp_hold = 1'b0;
        wait_answers(passing, PASSING_READS, 300);
        if (kind == 0)
          reason = "waiting for space";
        else
          reason = "in its line's fold window";
        if (answers(passing) < PASSING_READS)
          error($sformatf("slice %0d: reads of other lines did not pass a store %s", s, reason));
        if (answers(waiting) != 0)
          error($sformatf("slice %0d: store %s answered while the fold was held", s, reason));
        release_fold(line_addr(page, 0));
        wait_quiet(30);
        for (int line = 0; line < 3; line++)
          addrs.push_back(line_addr(page, line));
      end
    end
    read_back(addrs);
  endtask

  // a read marked stale in the input buffer is passed by later reads while its refetch is held
  task automatic corner_stale_pass();
    int page;
    int filler;
    int waiting;
    int passing;
    for (int s = 0; s < SLICES; s++) begin
      page = int'(page_of(s, 5'd20));
      filler = int'(page_of(s, 5'd21));
      waiting = 1100 + 2*s;
      passing = waiting + 1;
      plan(BUILD_FULL, line_addr(page, 0), pick(57, 64));
      plan(BUILD_PARTIAL, line_addr(page, 0), 1);
      hold_fold_beat(line_addr(page, 0));
      rsp_hold = 1'b1;
      for (int i = 0; i < STALE_FILLERS; i++)
        plan(BUILD_READ, line_addr(filler, i));
      plan(BUILD_READ, line_addr(page, 0), 0, waiting);
      for (int i = 0; i < 3; i++)
        plan(BUILD_READ, line_addr(filler, 32 + i), 0, passing);
      wait_accepted(waiting, 1);
      step(10);
      release_fold(line_addr(page, 0));
      base_hold = 1'b1;
      step(12);
      rsp_hold = 1'b0;
      wait_answers(passing, 3, 200);
      if (answers(passing) < 3)
        error($sformatf("slice %0d: reads did not pass a stale read waiting for its refetch", s));
      if (answers(waiting) != 0)
        error($sformatf("slice %0d: read marked stale in the input buffer answered before its refetch", s));
      base_hold = 1'b0;
      wait_quiet(30);
    end
  endtask

  // a store appended in its index word after the fold walk passed it must survive the write-back
  task automatic corner_region_writeback();
    int addrs [$];
    int page;
    for (int s = 0; s < SLICES; s++) begin
      page = int'(page_of(s, 5'd22));
      for (int line = 8; line < 12; line++)
        plan(BUILD_PARTIAL, line_addr(page, line), 1);
      hold_fold_beat(line_addr(page, 11));
      plan(BUILD_PARTIAL, line_addr(page, 12), 1, 1200 + s);
      wait_answers(1200 + s, 1, 200);
      if (answers(1200 + s) == 0)
        error($sformatf("slice %0d: store beside a draining fold not answered", s));
      step(6);
      release_fold(line_addr(page, 11));
      wait_quiet(30);
      for (int line = 8; line < 13; line++)
        addrs.push_back(line_addr(page, line));
    end
    read_back(addrs);
  endtask

  // a refetch while two fold lines wait for their bases waits for one of them
  task automatic corner_refetch_limit();
    int addrs [$];
    int page;
    int open;
    longint start;
    for (int s = 0; s < SLICES; s++) begin
      page = int'(page_of(s, 5'd23));
      base_hold = 1'b1;
      base_pass = '{line_addr(page, 0)};
      for (int line = 0; line < 4; line++)
        plan(BUILD_PARTIAL, line_addr(page, line), 1);
      hold_fold_beat(line_addr(page, 0));
      start = edge_count;
      do begin
        @(tick);
        open = 0;
        foreach (base_queue[i])
          if (base_queue[i].addr / 64 == page)
            open++;
      end while (open < BASE_LINES_OUT && edge_count - start < 300);
      if (open < BASE_LINES_OUT)
        error($sformatf("slice %0d: the fold never had two base lines outstanding", s));
      plan(BUILD_PARTIAL, line_addr(page, 0), 1);
      wait_sent();
      step(10);
      release_fold(line_addr(page, 0));
      step(30);
      base_hold = 1'b0;
      wait_quiet(30);
      for (int line = 0; line < 4; line++)
        addrs.push_back(line_addr(page, line));
    end
    read_back(addrs);
  endtask

  // parked stores against the free words of a page whose fold is held: a two-word bound fits two free words
  // and goes ahead, a one-word bound on a full page waits for the fold
  task automatic corner_space_bound();
    int addrs [$];
    int page;
    int group;
    int lines [$];
    for (int s = 0; s < SLICES; s++) begin
      page = int'(page_of(s, 5'd24));
      group = 1300 + 4*s;
      fold_pulsed = 1'b1;
      fold_pulse.delete();
      lines = '{60, 0, 1, 2};
      foreach (lines[i]) begin
        plan(BUILD_PARTIAL, line_addr(page, lines[i]), 1, group);
        wait_answers(group, i + 1, 100);
      end
      plan(BUILD_FULL, line_addr(page, 8), pick(25, 40), group);
      wait_answers(group, 5, 100);
      if (answers(group) < 5)
        error($sformatf("slice %0d: stores filling page %02x not answered", s, page));
      plan(BUILD_PARTIAL, line_addr(page, 9), pick(25, 40), group + 1);
      wait_answers(group + 1, 1, 60);
      if (answers(group + 1) == 0)
        error($sformatf("slice %0d: store with a two-word bound waited on a page with two free words", s));
      plan(BUILD_PARTIAL, line_addr(page, 10), 1, group + 2);
      wait_accepted(group + 2, 1);
      step(40);
      if (answers(group + 2) != 0)
        error($sformatf("slice %0d: store answered while its page was full and its fold held", s));
      fold_pulsed = 1'b0;
      wait_quiet(30);
      foreach (lines[i])
        addrs.push_back(line_addr(page, lines[i]));
      for (int line = 8; line < 11; line++)
        addrs.push_back(line_addr(page, line));
    end
    read_back(addrs);
  endtask

  // all five lines of a slice's input buffer in use while responses are held. The lines have records on
  // several pages, so a line that takes another's op, page, line or tag reads or writes the wrong record.
  task automatic corner_buffer_full();
    int addrs [$];
    int group;
    for (int s = 0; s < SLICES; s++) begin
      group = 1400 + s;
      addrs.delete();
      for (int i = 0; i < 20; i++) begin
        addrs.push_back(line_addr(int'(page_of(s, 5'(25 + i % 7))), i));
        plan(BUILD_PARTIAL, addrs[i], 1);
      end
      wait_quiet(20);
      rsp_hold = 1'b1;
      foreach (addrs[i])
        plan(i % 3 == 2 ? BUILD_PARTIAL : BUILD_READ, addrs[i], 1, group);
      wait_full_buffer(s);
      rsp_hold = 1'b0;
      wait_answers(group, 20, 300);
      if (answers(group) < 20)
        error($sformatf("slice %0d: %0d of 20 lines answered after its input buffer was full", s, answers(group)));
      read_back(addrs);
    end
  endtask

  // stores with no enabled byte
  // Such a store changes nothing, but on a line with a record it appends a record of the same difference,
  // so a parked one needs the whole capacity of the old record as its length bound.

  // lines y and x share an index word of page 4. The first fold takes y and leaves x's second three-word
  // record, a three-word store to y then brings the page to six words used, and the empty store to y right
  // behind it is parked with two free words. Cycles count from the release of rst_n as edge 10.
  task automatic empty_store_page();
    int x;
    int y;
    int group;
    longint origin;
    line_t x_base;
    x = 14'h0137;
    y = 14'h0136;
    group = 1500;
    origin = core_release_edge - 10;
    set_traffic_defaults();
    base_latency_min = 2;
    base_latency_max = 2;
    x_base = model.logical[x];
    if (edge_count >= origin + 280)
      error($sformatf("host port ready only %0d cycles after the release of rst_n, too late for the stores to page 4",
                      edge_count - core_release_edge));
    push(changing_store(y, 4, origin + 280, group));
    push(changing_store(x, 61, origin + 342, group));
    push(changing_store(x, 1, origin + 344, group));
    push(changing_store(y, 58, origin + 491, group));
    push(empty_store(y, origin + 493, group));
    set_threshold(5);

    while (edge_count < origin + 491)
      @(tick);
    if (!fold_accept_edge.exists(y) || fold_accept_edge[y] < origin + 344)
      error("page 4 did not fold line 0136 before the three-word store to it, so the page is not filled as planned");
    if (fold_accept_edge.exists(x) && fold_accept_edge[x] >= origin)
      error("page 4 folded line 0137 before the three-word store to 0136, so its record is not left as planned");
    wait_answers(group, 5, 400);
    if (answers(group) < 5)
      error($sformatf("%0d of the 5 stores to page 4 answered within 400 cycles", answers(group)));

    wait_fold_accept(x, origin + 493);
    if (fold_value[x] == x_base)
      error("fold line 0137 after the store with no enabled byte to 0136 holds its base, so both stores to 0137 were lost");
    else if (fold_value[x] != model.logical[x])
      error($sformatf("fold line 0137 after the store with no enabled byte to 0136 is %h, expected %h", fold_value[x],
                      model.logical[x]));
    wait_quiet(30);
    push(read_request(x));
    push(read_request(y));
    wait_quiet(30);
  endtask

  // ten stores to slice 5 at threshold 12, so that page cf is queued for a fold whenever it holds a record.
  // The ninth, with no enabled byte, follows a three-word store to its line, so it is parked with a
  // three-word old record.
  task automatic empty_store_slice();
    int lines [$];
    int firsts [$];
    int counts [$];
    int gaps [$];
    int group;
    longint at;
    group = 1600;
    lines = '{14'h2e00, 14'h33c1, 14'h2e00, 14'h33c0, 14'h33c0, 14'h2e00, 14'h33c0, 14'h33c0};
    firsts = '{42, 2, 57, 0, 12, 25, 38, 21};
    counts = '{11, 7, 25, 30, 19, 61, 48, 59};
    gaps = '{7, 7, 7, 5, 6, 4, 2, 3};
    set_traffic_defaults();
    base_latency_min = 2;
    base_latency_max = 2;
    set_threshold(12);
    at = edge_count + 10;
    foreach (lines[i]) begin
      at += gaps[i];
      push(masked_store(lines[i], byte_run(firsts[i], counts[i]), at, group));
    end
    push(empty_store(14'h33c0, at + 8, group));
    push(masked_store(14'h33c1, byte_run(33, 50), at + 25, group));
    wait_answers(group, 10, 400);
    if (answers(group) < 10) begin
      error($sformatf("%0d of the 10 stores to slice 5 answered 400 cycles after the store with no enabled byte to 33c0",
                      answers(group)));
      $display("BENCH FAIL");
      $finish(0);
    end
    wait_quiet(30);
    push(read_request(14'h33c0));
    push(read_request(14'h33c1));
    push(read_request(14'h2e00));
    wait_quiet(30);
  endtask

  // random traffic with back-pressure on three lines of each page at threshold 12, mostly wide stores and
  // one store in twenty with no enabled byte
  task automatic empty_store_traffic();
    set_traffic_defaults();
    choose_hot_pages(1);
    hot_pct = 80;
    line_choices = '{0, 1, 2};
    read_pct = 30;
    few_bytes = 6;
    wide_pct = 60;
    empty_pct = 5;
    set_backpressure(30);
    set_threshold(12);
    random_lines = 800;
    wait_quiet();
  endtask

  task automatic run_empty_store();
    empty_store_page();
    check_counters("stores with no enabled byte on page 4");
    pulse_reset(1'b1, 1'b0, 8);
    wait_core_ready();
    empty_store_slice();
    empty_store_traffic();
    check_counters("stores with no enabled byte");
  endtask

  // folds queued by one case may start long after its last fold line, so each case ends on a long quiet
  task automatic run_corners();
    set_traffic_defaults();
    corner_record_sizes();
    wait_quiet(150);
    corner_long_records();
    wait_quiet(150);
    corner_copy_sweep();
    wait_quiet(150);
    corner_store_run();
    wait_quiet(150);
    corner_parked_pass();
    wait_quiet(150);
    corner_stale_pass();
    wait_quiet(150);
    corner_region_writeback();
    wait_quiet(150);
    corner_refetch_limit();
    wait_quiet(150);
    corner_space_bound();
    wait_quiet(150);
    corner_buffer_full();
    wait_quiet(150);
    check_counters("corners");

    // the sequence on page 4 is timed from the release of rst_n
    pulse_reset(1'b1, 1'b0, 8);
    wait_core_ready();
    step(4);
    run_empty_store();
  endtask

  // random traffic with back-pressure on every port
  task automatic run_backpressure();
    set_traffic_defaults();
    choose_hot_pages(3);
    hot_pct = 70;
    few_bytes = 6;
    wide_pct = 10;
    revert_pct = 5;
    set_backpressure(45);
    random_lines = -1;
    for (int i = 0; i < 6; i++) begin
      step(pick(400, 700));
      set_threshold(pick(0, 15));
      set_backpressure(pick(10, 60));
    end
    random_lines = 0;
    wait_quiet();
    check_counters("back-pressure");
  endtask

  // bench start
  initial begin
    int seed;
    errors = 0;
    edge_count = 0;
    last_progress = 0;
    watchdog_cycles = 200000;
    core_up = 1'b0;
    ctl_up = 1'b0;
    ctl_epoch = 0;
    core_reset_seen = 1'b1;
    ctl_reset_seen = 1'b1;
    core_assert_edge = 1;
    core_release_edge = 0;
    ctl_assert_edge = 1;
    ctl_release_edge = 0;
    reset_phase = 0.2;
    host_busy = 1'b0;
    host_beat = 1'b0;
    lines_accepted = 0;
    core_transfers = 0;
    window_start = -1;
    window_end = -1;
    window_lines = 0;
    reading = 1'b0;
    rsp_was_valid = 1'b0;
    worst_latency = 0;
    best_latency = 1000;
    latency_samples = 0;
    foreach (slice_latency[s])
      slice_latency[s] = 0;
    fold_beat = 1'b0;
    fold_was_valid = 1'b0;
    breq_was_valid = 1'b0;
    base_busy = 1'b0;
    base_beat = 1'b0;
    base_current = '{addr: 0, data: '0, due: 0, spurious: 1'b0};
    spurious_pending = 1'b0;
    stale_total = 0;
    trial_active = 1'b0;
    axi_phase = 0;
    foreach (covered[i, j, k])
      covered[i][j][k] = 1'b0;

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    host_req_valid = 1'b0;
    host_req_op = 1'b0;
    host_req_addr = '0;
    host_req_tag = '0;
    host_req_last = 1'b0;
    host_req_data = '0;
    host_req_be = '0;
    host_req_base = '0;
    host_rsp_ready = 1'b0;
    pc_breq_ready = 1'b0;
    pc_base_valid = 1'b0;
    pc_base_addr = '0;
    pc_base_last = 1'b0;
    pc_base_data = '0;
    pc_fold_ready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trace_addr = -1;
    void'($value$plusargs("trace_line=%h", trace_addr));
    trace_all = $test$plusargs("trace_all");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int i = 0; i < LINES; i++)
      model.load_base(i, random_line());
    reset_tags();
    set_traffic_defaults();

    // power-on reset from whatever state the registers start in
    repeat (16) @(posedge clk);
    release_resets(1'b1, 1'b1);
    wait_core_ready();
    step(4);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "fold_stream": run_fold_stream();
      "same_line": run_same_line();
      "token": run_token();
      "reset_core": run_reset_core();
      "reset_ctl": run_reset_ctl();
      "reset_both": run_reset_both();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "corners": run_corners();
      "empty_store": run_empty_store();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d lines, %0d errors", test_name, edge_count, lines_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
