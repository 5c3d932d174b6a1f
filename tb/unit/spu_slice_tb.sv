`timescale 1ns / 1ps

module spu_slice_tb;

  localparam int CREDIT_DELAY = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         req_valid = 1'b0;
  logic         req_op = 1'b0;
  logic [4:0]   req_slot = '0;
  logic [5:0]   req_line = '0;
  logic [11:0]  req_tag = '0;
  logic         req_last = 1'b0;
  logic         req_stale = 1'b0;
  logic [255:0] req_data = '0;
  logic [31:0]  req_be = '0;
  logic [255:0] req_base = '0;
  logic         req_credit;
  logic         tok_valid = 1'b0;
  logic [4:0]   tok_slot = '0;
  logic [5:0]   tok_line = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic         rsp_op;
  logic [11:0]  rsp_tag;
  logic         rsp_last;
  logic [255:0] rsp_data;
  logic         breq_valid;
  logic         breq_ready = 1'b1;
  logic [4:0]   breq_slot;
  logic [5:0]   breq_line;
  logic         base_valid = 1'b0;
  logic         base_last = 1'b0;
  logic [255:0] base_data = '0;
  logic         fold_valid;
  logic         fold_ready = 1'b1;
  logic [4:0]   fold_slot;
  logic [5:0]   fold_line;
  logic         fold_last;
  logic [255:0] fold_data;
  logic [3:0]   cfg_fold_threshold = 4'd5;
  logic         stat_store;
  logic         stat_read;
  logic         stat_fold;
  logic         stat_refetch;
  logic [3:0]   scan_out;

  spu_slice dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_slot          (req_slot),
    .req_line          (req_line),
    .req_tag           (req_tag),
    .req_last          (req_last),
    .req_stale         (req_stale),
    .req_data          (req_data),
    .req_be            (req_be),
    .req_base          (req_base),
    .req_credit        (req_credit),
    .tok_valid         (tok_valid),
    .tok_slot          (tok_slot),
    .tok_line          (tok_line),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_op            (rsp_op),
    .rsp_tag           (rsp_tag),
    .rsp_last          (rsp_last),
    .rsp_data          (rsp_data),
    .breq_valid        (breq_valid),
    .breq_ready        (breq_ready),
    .breq_slot         (breq_slot),
    .breq_line         (breq_line),
    .base_valid        (base_valid),
    .base_last         (base_last),
    .base_data         (base_data),
    .fold_valid        (fold_valid),
    .fold_ready        (fold_ready),
    .fold_slot         (fold_slot),
    .fold_line         (fold_line),
    .fold_last         (fold_last),
    .fold_data         (fold_data),
    .cfg_fold_threshold(cfg_fold_threshold),
    .stat_store        (stat_store),
    .stat_read         (stat_read),
    .stat_fold         (stat_fold),
    .stat_refetch      (stat_refetch)
  );

  always #0.4717 clk = ~clk;

  typedef struct {
    logic         op;
    logic [4:0]   slot;
    logic [5:0]   line;
    logic [511:0] data;
    logic [63:0]  be;
    logic         stale;
    logic         old_base;
    logic [511:0] base;
  } request_t;

  typedef struct {
    logic [4:0] slot;
    logic [5:0] line;
    int         due;
    logic [511:0] data;
  } base_t;

  // a fold write reaches the host's bases and the slice's token channel K + 3 edges after acceptance
  localparam int TOKEN_DELAY = 6;

  base_t token_queue[$];

  // line values seen by the host, the page cache's bases and the bases the host sends
  logic [511:0] base_memory [32][64];
  logic [511:0] host_base [32][64];
  logic [511:0] line_value [32][64];

  request_t     send_queue[$];
  request_t     stale_queue[$];
  int           stale_due[$];
  request_t     token_read_queue[$];
  int           token_read_due[$];
  base_t        base_queue[$];
  logic [511:0] expected [4096];
  logic         expected_store [4096];
  logic         outstanding [4096];

  int edge_count = 0;
  int credits = 0;
  int credit_line [CREDIT_DELAY];
  int errors = 0;
  int sent = 0;
  int answered = 0;
  int stores_counted = 0;
  int reads_counted = 0;
  int folds_counted = 0;
  int refetches_counted = 0;
  int fold_lines = 0;
  int stale_sent = 0;
  logic [11:0] next_tag = '0;
  logic        rsp_random = 1'b0;
  logic        fold_random = 1'b0;
  logic        base_random = 1'b0;
  int          stale_percent = 0;
  int          token_read_percent = 0;
  int          token_reads = 0;
  int          probe_tag = -1;
  int          probe_edge = 0;
  int          probe_latency = -1;
  int          accept_edges[$];
  logic [255:0] fold_lower;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // a value that differs from the old one in about count bytes
  function automatic logic [511:0] change_bytes(input logic [511:0] old, input int count);
    logic [511:0] value;
    value = old;
    for (int index = 0; index < count; index++) begin
      int lane;
      lane = $urandom_range(63, 0);
      value[8*lane +: 8] = value[8*lane +: 8] ^ 8'(1 + $urandom_range(254, 0));
    end
    return value;
  endfunction

  task automatic queue_store(input logic [4:0] slot, input logic [5:0] line, input logic [511:0] data, input logic [63:0] be);
    request_t request;
    request.op = 1'b1;
    request.slot = slot;
    request.line = line;
    request.data = data;
    request.be = be;
    request.stale = 1'b0;
    request.old_base = 1'b0;
    request.base = '0;
    send_queue.push_back(request);
  endtask

  task automatic queue_read(input logic [4:0] slot, input logic [5:0] line);
    request_t request;
    request.op = 1'b0;
    request.slot = slot;
    request.line = line;
    request.data = '0;
    request.be = '0;
    request.stale = 1'b0;
    request.old_base = 1'b0;
    request.base = '0;
    send_queue.push_back(request);
  endtask

  // store that leaves about count bytes of difference against the base
  task automatic queue_small_store(input logic [4:0] slot, input logic [5:0] line, input int count);
    queue_store(slot, line, change_bytes(host_base[slot][line], count), '1);
  endtask

  // credit return as seen through the top's stages
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      credits <= 0;
      for (int stage = 0; stage < CREDIT_DELAY; stage++) begin
        credit_line[stage] <= 0;
      end
    end else begin
      for (int stage = 1; stage < CREDIT_DELAY; stage++) begin
        credit_line[stage] <= credit_line[stage - 1];
      end
      credit_line[0] <= int'(req_credit);
      if (credit_line[CREDIT_DELAY - 3] != 0) begin
        credits <= credits + 1;
      end
    end
  end

  // token for the edge that comes next, applied before a first beat in the same cycle
  task automatic apply_token();
    tok_valid = 1'b0;
    if (!rst && token_queue.size() != 0 && token_queue[0].due == edge_count + 1) begin
      base_t token;
      token = token_queue.pop_front();
      host_base[token.slot][token.line] = token.data;
      tok_valid = 1'b1;
      tok_slot = token.slot;
      tok_line = token.line;
    end
  endtask

  // request sender, inputs change just after the clock edge
  initial begin
    request_t request;
    logic [511:0] base;
    forever begin
      @(posedge clk);
      #0.05;
      req_valid = 1'b0;
      apply_token();
      // a line held at the host port while its token passes carries the old base and the stale flag
      if (stale_queue.size() != 0 && stale_due[0] <= edge_count + 1) begin
        send_queue.push_front(stale_queue.pop_front());
        void'(stale_due.pop_front());
      end
      if (token_read_queue.size() != 0 && token_read_due[0] <= edge_count + 1) begin
        send_queue.push_front(token_read_queue.pop_front());
        void'(token_read_due.pop_front());
      end
      if (!rst && send_queue.size() != 0 && credits > 0) begin
        request = send_queue.pop_front();
        credits = credits - 1;
        base = request.old_base ? request.base : host_base[request.slot][request.line];
        if (request.op) begin
          for (int lane = 0; lane < 64; lane++) begin
            if (request.be[lane]) begin
              line_value[request.slot][request.line][8*lane +: 8] = request.data[8*lane +: 8];
            end
          end
          expected[next_tag] = '0;
        end else begin
          expected[next_tag] = line_value[request.slot][request.line];
        end
        expected_store[next_tag] = request.op;
        outstanding[next_tag] = 1'b1;
        req_valid = 1'b1;
        req_op = request.op;
        req_slot = request.slot;
        req_line = request.line;
        req_tag = next_tag;
        req_last = 1'b0;
        req_stale = request.stale;
        req_data = request.data[255:0];
        req_be = request.be[31:0];
        req_base = base[255:0];
        accept_edges.push_back(edge_count + 1);
        if (int'(next_tag) == probe_tag) begin
          probe_edge = edge_count + 1;
        end
        next_tag = next_tag + 12'd1;
        sent = sent + 1;
        @(posedge clk);
        #0.05;
        apply_token();
        req_last = 1'b1;
        req_data = request.data[511:256];
        req_be = request.be[63:32];
        req_base = base[511:256];
      end
    end
  end

  // responses
  logic rsp_upper = 1'b0;

  always @(posedge clk) begin
    if (!rst && rsp_valid && rsp_ready) begin
      if (!outstanding[rsp_tag]) begin
        $display("ERROR: response for tag %0d with no request", rsp_tag);
        errors = errors + 1;
      end else if (rsp_op != expected_store[rsp_tag]) begin
        $display("ERROR: tag %0d op %0d", rsp_tag, rsp_op);
        errors = errors + 1;
      end else if (rsp_op) begin
        if (!rsp_last || rsp_data != '0) begin
          $display("ERROR: store response tag %0d malformed", rsp_tag);
          errors = errors + 1;
        end
        outstanding[rsp_tag] = 1'b0;
        answered = answered + 1;
      end else begin
        if (rsp_last != rsp_upper) begin
          $display("ERROR: read tag %0d beat order", rsp_tag);
          errors = errors + 1;
        end
        if (rsp_data != expected[rsp_tag][256*rsp_upper +: 256]) begin
          $display("ERROR: read tag %0d beat %0d data %h expected %h", rsp_tag, rsp_upper, rsp_data, expected[rsp_tag][256*rsp_upper +: 256]);
          errors = errors + 1;
        end
        if (rsp_last) begin
          outstanding[rsp_tag] = 1'b0;
          answered = answered + 1;
        end
        rsp_upper = !rsp_last;
      end
    end
    if (!rst && rsp_valid && probe_latency < 0 && int'(rsp_tag) == probe_tag) begin
      probe_latency = edge_count - probe_edge;
    end
    if (rsp_random) begin
      rsp_ready <= $urandom_range(3, 0) != 0;
    end else begin
      rsp_ready <= 1'b1;
    end
  end

  // statistics pulses
  always @(posedge clk) begin
    if (!rst) begin
      stores_counted <= stores_counted + int'(stat_store);
      reads_counted <= reads_counted + int'(stat_read);
      folds_counted <= folds_counted + int'(stat_fold);
      refetches_counted <= refetches_counted + int'(stat_refetch);
    end
  end

  // page cache: fold lines update the base and return a token, base requests are answered
  always @(posedge clk) begin
    if (!rst && fold_valid && fold_ready) begin
      if (!fold_last) begin
        fold_lower = fold_data;
      end else begin
        logic [511:0] old_base;
        base_t token;
        old_base = base_memory[fold_slot][fold_line];
        base_memory[fold_slot][fold_line] = {fold_data, fold_lower};
        token.slot = fold_slot;
        token.line = fold_line;
        token.due = edge_count + TOKEN_DELAY;
        token.data = {fold_data, fold_lower};
        token_queue.push_back(token);
        fold_lines = fold_lines + 1;
        // a read or store presented before the token, sent after it with the distributor's flag
        if ($urandom_range(99, 0) < stale_percent) begin
          request_t request;
          request.op = $urandom_range(1, 0);
          request.slot = fold_slot;
          request.line = fold_line;
          request.data = change_bytes(old_base, 6);
          request.be = {$urandom, $urandom};
          request.stale = 1'b1;
          request.old_base = 1'b1;
          request.base = old_base;
          stale_queue.push_back(request);
          stale_due.push_back(edge_count + TOKEN_DELAY + 1);
          stale_sent = stale_sent + 1;
        end
        // a read whose first beat comes with the token carries the new base and sees no record
        if ($urandom_range(99, 0) < token_read_percent) begin
          request_t request;
          request.op = 1'b0;
          request.slot = fold_slot;
          request.line = fold_line;
          request.data = '0;
          request.be = '0;
          request.stale = 1'b0;
          request.old_base = 1'b0;
          request.base = '0;
          token_read_queue.push_back(request);
          token_read_due.push_back(edge_count + TOKEN_DELAY);
          token_reads = token_reads + 1;
        end
      end
    end
    if (fold_random) begin
      fold_ready <= $urandom_range(2, 0) != 0;
    end else begin
      fold_ready <= 1'b1;
    end
    if (base_random) begin
      breq_ready <= $urandom_range(2, 0) != 0;
    end else begin
      breq_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && breq_valid && breq_ready) begin
      base_t line;
      line.slot = breq_slot;
      line.line = breq_line;
      line.due = edge_count + (base_random ? $urandom_range(12, 3) : 3);
      line.data = base_memory[breq_slot][breq_line];
      base_queue.push_back(line);
    end
  end

  initial begin
    base_t line;
    forever begin
      @(posedge clk);
      #0.05;
      base_valid = 1'b0;
      if (!rst && base_queue.size() != 0 && base_queue[0].due <= edge_count) begin
        line = base_queue.pop_front();
        base_valid = 1'b1;
        base_last = 1'b0;
        base_data = line.data[255:0];
        @(posedge clk);
        #0.05;
        base_last = 1'b1;
        base_data = line.data[511:256];
      end
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (send_queue.size() == 0 && stale_queue.size() == 0 && token_queue.size() == 0 && sent == answered && !fold_valid && base_queue.size() == 0) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors = errors + 1;
    end
  endtask

  // watchdog
  initial begin
    #400000;
    $display("ERROR: watchdog, sent %0d answered %0d queue %0d", sent, answered, send_queue.size());
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int first;
    int last;
    int rate;
    for (int slot = 0; slot < 32; slot++) begin
      for (int line = 0; line < 64; line++) begin
        base_memory[slot][line] = random_line();
        line_value[slot][line] = base_memory[slot][line];
        host_base[slot][line] = base_memory[slot][line];
      end
    end
    for (int tag = 0; tag < 4096; tag++) begin
      outstanding[tag] = 1'b0;
    end

    repeat (10) @(posedge clk);
    #0.05;
    rst = 1'b0;
    repeat (270) @(posedge clk);
    check(credits == spu_pkg::INPUT_LINES, "a credit for each input line after the index sweep");

    // single stores and reads: one, two and three words, zero difference
    queue_small_store(0, 0, 4);
    queue_read(0, 0);
    queue_small_store(1, 9, 40);
    queue_read(1, 9);
    queue_store(2, 17, random_line(), '1);
    queue_read(2, 17);
    queue_store(3, 3, host_base[3][3], '1);
    queue_read(3, 3);
    queue_read(4, 60);
    queue_store(2, 17, random_line(), 64'h00000000_ffff0000);
    queue_read(2, 17);
    queue_store(0, 0, host_base[0][0], 64'h0000ffff_00000000);
    queue_read(0, 0);
    wait_idle();
    $display("phase basic done, errors %0d", errors);

    // same line back to back, then one index word
    for (int index = 0; index < 6; index++) begin
      queue_small_store(5, 12, 3);
    end
    queue_read(5, 12);
    queue_small_store(5, 12, 2);
    queue_read(5, 12);
    queue_read(5, 12);
    for (int line = 16; line < 24; line++) begin
      queue_small_store(6, line, 5);
    end
    for (int line = 16; line < 24; line++) begin
      queue_read(6, line);
    end
    for (int line = 16; line < 24; line++) begin
      queue_small_store(6, line, 1);
      queue_read(6, line ^ 1);
    end
    wait_idle();
    $display("phase same line and word done, errors %0d", errors);

    // read latency on an idle slice
    queue_small_store(7, 33, 6);
    wait_idle();
    probe_tag = int'(next_tag);
    queue_read(7, 33);
    wait_idle();
    $display("FIGURE read_latency_cycles %0d", probe_latency);
    check(probe_latency >= 0 && probe_latency <= 9, "read latency within 9");

    // rate: one-word reads and stores, one page each so nothing folds
    for (int slot = 8; slot < 24; slot++) begin
      queue_small_store(5'(slot), 6'(slot), 4);
    end
    wait_idle();
    accept_edges.delete();
    for (int slot = 8; slot < 24; slot++) begin
      queue_read(5'(slot), 6'(slot));
    end
    wait_idle();
    first = accept_edges[0];
    last = accept_edges[accept_edges.size() - 1];
    rate = (100 * (last - first)) / (accept_edges.size() - 1);
    $display("FIGURE read_cycles_per_line_x100 %0d", rate);
    check(rate <= 200, "reads at one line per two cycles");
    accept_edges.delete();
    for (int slot = 8; slot < 24; slot++) begin
      queue_small_store(5'(slot), 6'(slot + 1), 3);
    end
    wait_idle();
    first = accept_edges[0];
    last = accept_edges[accept_edges.size() - 1];
    rate = (100 * (last - first)) / (accept_edges.size() - 1);
    $display("FIGURE store_cycles_per_line_x100 %0d", rate);
    check(rate <= 200, "one-word stores at one line per two cycles");
    accept_edges.delete();
    for (int slot = 8; slot < 24; slot++) begin
      queue_small_store(5'(slot), 6'(slot + 1), 2);
      queue_read(5'(slot), 6'(slot));
    end
    wait_idle();
    first = accept_edges[0];
    last = accept_edges[accept_edges.size() - 1];
    rate = (100 * (last - first)) / (accept_edges.size() - 1);
    $display("FIGURE mixed_cycles_per_line_x100 %0d", rate);
    check(rate <= 200, "mixed reads and stores at one line per two cycles");

    // a read right behind a store to the same line takes the store's forwarded difference,
    // measured with no fold running
    cfg_fold_threshold = 4'd3;
    accept_edges.delete();
    for (int slot = 8; slot < 24; slot++) begin
      queue_small_store(5'(slot), 6'(slot + 2), 5);
      queue_read(5'(slot), 6'(slot + 2));
    end
    wait_idle();
    first = accept_edges[0];
    last = accept_edges[accept_edges.size() - 1];
    rate = (100 * (last - first)) / (accept_edges.size() - 1);
    $display("FIGURE forwarded_cycles_per_line_x100 %0d", rate);
    check(rate <= 200, "read after store to one line at one line per two cycles");
    cfg_fold_threshold = 4'd5;

    // one page filling and folding several times
    for (int round = 0; round < 40; round++) begin
      queue_small_store(24, 6'($urandom_range(63, 0)), $urandom_range(30, 1));
      if (round % 3 == 0) begin
        queue_read(24, 6'($urandom_range(63, 0)));
      end
    end
    wait_idle();
    for (int line = 0; line < 64; line++) begin
      queue_read(24, 6'(line));
    end
    wait_idle();
    $display("phase fold done, folds %0d fold lines %0d, errors %0d", folds_counted, fold_lines, errors);
    check(folds_counted >= 2, "the page folded more than once");

    // random traffic with back-pressure, stale requests and slow page cache
    rsp_random = 1'b1;
    fold_random = 1'b1;
    base_random = 1'b1;
    stale_percent = 30;
    token_read_percent = 30;
    for (int round = 0; round < 1500; round++) begin
      logic [4:0] slot;
      logic [5:0] line;
      slot = 5'($urandom_range(27, 24));
      line = 6'($urandom_range(15, 0));
      case ($urandom_range(5, 0))
        0: queue_store(slot, line, random_line(), {$urandom, $urandom});
        1, 2: queue_small_store(slot, line, $urandom_range(20, 0));
        default: queue_read(slot, line);
      endcase
    end
    wait_idle();
    $display("phase random done, folds %0d fold lines %0d stale %0d refetches %0d reads with a token %0d, errors %0d", folds_counted, fold_lines, stale_sent, refetches_counted, token_reads, errors);
    check(stale_sent == 0 || refetches_counted >= stale_sent, "every stale request refetched");

    // threshold 8 folds at the first record
    cfg_fold_threshold = 4'd8;
    rsp_random = 1'b0;
    for (int round = 0; round < 60; round++) begin
      queue_small_store(5'($urandom_range(31, 28)), 6'($urandom_range(63, 0)), $urandom_range(10, 1));
      queue_read(5'($urandom_range(31, 28)), 6'($urandom_range(63, 0)));
    end
    wait_idle();
    for (int slot = 24; slot < 32; slot++) begin
      for (int line = 0; line < 64; line++) begin
        queue_read(5'(slot), 6'(line));
      end
    end
    wait_idle();

    check(sent == answered, "every request answered");
    check(stores_counted + reads_counted == answered, "statistics pulses match the responses");
    $display("sent %0d answered %0d stores %0d reads %0d folds %0d refetches %0d", sent, answered, stores_counted, reads_counted, folds_counted, refetches_counted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
