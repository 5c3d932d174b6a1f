`timescale 1ns / 1ps

module spu_top_smoke_tb;

  localparam int K = 3;
  localparam int L_REQ = 3;

  bit clk;
  bit rst_n;
  bit ctl_rst_n;
  logic ctl_clk_out;
  bit scan_en;
  bit test_mode;
  bit [7:0] scan_in;
  logic [7:0] scan_out;

  bit host_req_valid;
  logic host_req_ready;
  bit host_req_op;
  bit [13:0] host_req_addr;
  bit [11:0] host_req_tag;
  bit host_req_last;
  bit [255:0] host_req_data;
  bit [31:0] host_req_be;
  bit [255:0] host_req_base;
  logic host_rsp_valid;
  bit host_rsp_ready;
  logic host_rsp_op;
  logic [11:0] host_rsp_tag;
  logic host_rsp_last;
  logic [255:0] host_rsp_data;
  logic pc_breq_valid;
  bit pc_breq_ready;
  logic [13:0] pc_breq_addr;
  bit pc_base_valid;
  logic pc_base_ready;
  bit [13:0] pc_base_addr;
  bit pc_base_last;
  bit [255:0] pc_base_data;
  logic pc_fold_valid;
  bit pc_fold_ready;
  logic [13:0] pc_fold_addr;
  logic pc_fold_last;
  logic [255:0] pc_fold_data;
  bit axil_awvalid;
  logic axil_awready;
  bit [11:0] axil_awaddr;
  bit axil_wvalid;
  logic axil_wready;
  bit [31:0] axil_wdata;
  bit [3:0] axil_wstrb;
  logic axil_bvalid;
  bit axil_bready;
  logic [1:0] axil_bresp;
  bit axil_arvalid;
  logic axil_arready;
  bit [11:0] axil_araddr;
  logic axil_rvalid;
  bit axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  spu_top dut (.*);

  // clock, 943.4 ps
  always #0.4717 clk = ~clk;

  // slice port probes
  logic [7:0] mon_req_valid, mon_req_op, mon_req_last, mon_req_stale, mon_tok_valid, mon_rsp_valid, mon_rsp_ready;
  logic [7:0][4:0] mon_req_slot, mon_tok_slot;
  logic [7:0][5:0] mon_req_line, mon_tok_line;
  logic [7:0][11:0] mon_req_tag;
  logic [7:0][255:0] mon_req_data, mon_req_base;
  logic [7:0][31:0] mon_req_be;
  `define PROBE(k) \
    assign mon_req_valid[k] = dut.u_slice``k.req_valid; \
    assign mon_req_op[k] = dut.u_slice``k.req_op; \
    assign mon_req_last[k] = dut.u_slice``k.req_last; \
    assign mon_req_stale[k] = dut.u_slice``k.req_stale; \
    assign mon_req_slot[k] = dut.u_slice``k.req_slot; \
    assign mon_req_line[k] = dut.u_slice``k.req_line; \
    assign mon_req_tag[k] = dut.u_slice``k.req_tag; \
    assign mon_req_data[k] = dut.u_slice``k.req_data; \
    assign mon_req_base[k] = dut.u_slice``k.req_base; \
    assign mon_req_be[k] = dut.u_slice``k.req_be; \
    assign mon_tok_valid[k] = dut.u_slice``k.tok_valid; \
    assign mon_tok_slot[k] = dut.u_slice``k.tok_slot; \
    assign mon_tok_line[k] = dut.u_slice``k.tok_line; \
    assign mon_rsp_valid[k] = dut.u_slice``k.rsp_valid; \
    assign mon_rsp_ready[k] = dut.u_slice``k.rsp_ready;
  `PROBE(0)
  `PROBE(1)
  `PROBE(2)
  `PROBE(3)
  `PROBE(4)
  `PROBE(5)
  `PROBE(6)
  `PROBE(7)

  wire ctl_edge_next = dut.u_clock_reset.divide_q | test_mode;
  wire core_rst = dut.core_rst;
  wire ctl_rst = dut.ctl_rst;

  int errors;
  int cyc;

  function automatic bit [2:0] slice_of(bit [13:0] a);
    return a[8:6] ^ a[11:9] ^ {1'b0, a[13:12]};
  endfunction

  function automatic bit [13:0] addr_of(bit [2:0] s, bit [4:0] slot, bit [5:0] line);
    return {slot, s ^ slot[2:0] ^ {1'b0, slot[4:3]}, line};
  endfunction

  function automatic bit [511:0] initial_base(bit [13:0] a);
    bit [511:0] v;
    for (int i = 0; i < 16; i++) v[32*i +: 32] = (32'(a) * 32'h9E3779B1) ^ (32'(i) * 32'h85EBCA6B);
    return v;
  endfunction

  // memories: logical line value, page-cache copy seen by host bases and by base requests
  bit [511:0] mem_line [int];
  bit [511:0] pc_host [int];
  bit [511:0] pc_all [int];

  function automatic bit [511:0] get_mem(ref bit [511:0] m [int], input bit [13:0] a);
    if (m.exists(int'(a))) return m[int'(a)];
    return initial_base(a);
  endfunction

  // host request driver
  typedef struct {
    bit op; bit [13:0] addr; bit [11:0] tag; bit [511:0] data; bit [63:0] be; int present_at;
  } hline_t;
  hline_t host_q[$];
  hline_t cur;
  bit [511:0] cur_base;
  int hstate;
  int cur_p;
  int cur_t;
  bit cur_stale;
  int beat_gap;
  int idle_gap;
  int random_gaps;

  // expectations
  typedef struct {
    int due; bit [2:0] slice; bit op; bit [13:0] addr; bit [11:0] tag; bit last; bit stale;
    bit [255:0] data; bit [31:0] be; bit [255:0] base;
  } rexp_t;
  rexp_t req_exp[$];
  typedef struct { int due; bit [2:0] slice; bit [13:0] addr; } texp_t;
  texp_t tok_exp[$];
  typedef struct { bit op; bit [511:0] data; bit [2:0] slice; int beats; } rsp_t;
  rsp_t rsp_exp [int];
  typedef struct { int a; bit [13:0] addr; } fold_t;
  fold_t fold_log[$];
  typedef struct { int at; bit [13:0] addr; bit [511:0] line; } sched_t;
  sched_t pc_sched[$];
  typedef struct { int at; bit [13:0] addr; bit [511:0] line; } ret_t;
  ret_t pc_ret[$];
  int ret_beat;

  int count_store [8];
  int count_read [8];
  int count_stale [8];
  int lines_accepted;
  int lines_done;
  int rsp_open_tag;
  bit rsp_open;
  bit fold_open;
  bit [13:0] fold_open_addr;
  bit [255:0] fold_lo;

  int rsp_ready_percent = 100;
  int fold_ready_percent = 100;
  int breq_ready_percent = 100;
  bit fold_hold;
  bit reset_window;
  int core_assert_cycle = -100;
  int last_fold_accept = -100;
  int ctl_reset_edges;
  bit prev_rst_n = 1;
  hline_t test_line;
  bit test_armed;
  int test_offset;

  // latency probe
  int first_slice_rsp = -1;
  int first_host_rsp = -1;

  task automatic fail(input string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors > 20) begin
      $display("SMOKE FAIL (too many errors)");
      $finish;
    end
  endtask

  function automatic bit [511:0] merge_store(bit [511:0] old, bit [511:0] data, bit [63:0] be);
    bit [511:0] v = old;
    for (int i = 0; i < 64; i++) if (be[i]) v[8*i +: 8] = data[8*i +: 8];
    return v;
  endfunction

  function automatic bit stale_expected(bit [13:0] a, int p, int t);
    foreach (fold_log[i]) if (fold_log[i].addr == a && p < fold_log[i].a + K && fold_log[i].a + K <= t) return 1;
    return 0;
  endfunction

  always @(negedge clk) begin
    int n;
    bit [511:0] v;
    cyc++;
    n = cyc;

    // page-cache copy for host bases, applied K cycles after acceptance
    for (int i = pc_sched.size() - 1; i >= 0; i--) begin
      if (pc_sched[i].at <= n) begin
        pc_host[int'(pc_sched[i].addr)] = pc_sched[i].line;
        pc_sched.delete(i);
      end
    end

    if (!rst_n && prev_rst_n) core_assert_cycle = n;
    prev_rst_n = rst_n;
    if (!rst_n || core_rst) begin
      reset_window = 1;
    end else if (reset_window) begin
      reset_window = 0;
    end

    // ports in reset
    if (core_assert_cycle > 10 && n == core_assert_cycle + 3 && !pc_base_ready) fail("pc_base_ready fell before the reset cycle");
    if (core_assert_cycle > 10 && n == core_assert_cycle + 4 && !core_rst) fail("core reset not asserted in cycle +4");
    if (core_rst) begin
      if (host_req_ready || pc_base_ready || pc_fold_valid || pc_breq_valid || host_rsp_valid) fail("port active in core reset");
    end
    if (ctl_rst && (axil_awready || axil_wready || axil_arready)) fail("axi ready in control reset");
    if (ctl_rst && ctl_edge_next) ctl_reset_edges++;

    // drives for this cycle
    host_rsp_ready = ($urandom % 100) < rsp_ready_percent;
    pc_fold_ready = !fold_hold && (($urandom % 100) < fold_ready_percent);
    pc_breq_ready = ($urandom % 100) < breq_ready_percent;

    // slice request ports
    if (!reset_window) begin
      automatic bit [7:0] seen = mon_req_valid;
      while (req_exp.size() > 0 && req_exp[0].due <= n) begin
        automatic rexp_t e = req_exp.pop_front();
        if (e.due != n) fail($sformatf("request beat tag %0h due %0d missed its slice", e.tag, e.due));
        else if (!mon_req_valid[e.slice]) fail($sformatf("beat tag %0h not at slice %0d in cycle t+3", e.tag, e.slice));
        else begin
          seen[e.slice] = 0;
          if (mon_req_op[e.slice] != e.op || mon_req_tag[e.slice] != e.tag || mon_req_last[e.slice] != e.last
              || mon_req_slot[e.slice] != e.addr[13:9] || mon_req_line[e.slice] != e.addr[5:0]
              || mon_req_data[e.slice] != e.data || mon_req_be[e.slice] != e.be || mon_req_base[e.slice] != e.base)
            fail($sformatf("beat tag %0h fields differ at slice %0d", e.tag, e.slice));
          if (mon_req_stale[e.slice] != e.stale)
            fail($sformatf("beat tag %0h stale %0d expected %0d", e.tag, mon_req_stale[e.slice], e.stale));
          if (e.stale && !e.last) count_stale[e.slice]++;
        end
      end
      if (seen != 0) fail($sformatf("unexpected request beat at slices %b", seen));
      seen = mon_tok_valid;
      while (tok_exp.size() > 0 && tok_exp[0].due <= n) begin
        automatic texp_t e = tok_exp.pop_front();
        if (e.due != n || !mon_tok_valid[e.slice]) fail($sformatf("token %0h not at slice %0d in cycle a+6", e.addr, e.slice));
        else begin
          seen[e.slice] = 0;
          if (mon_tok_slot[e.slice] != e.addr[13:9] || mon_tok_line[e.slice] != e.addr[5:0]) fail("token fields differ");
        end
      end
      if (seen != 0) fail($sformatf("unexpected token at slices %b", seen));
      if (first_slice_rsp < 0 && mon_rsp_valid != 0) first_slice_rsp = n;
      if (first_host_rsp < 0 && host_rsp_valid) first_host_rsp = n;
    end

    // host responses
    if (!reset_window && host_rsp_valid && host_rsp_ready) begin
      automatic int tg = int'(host_rsp_tag);
      if (rsp_open && tg != rsp_open_tag) fail("response lines interleaved");
      if (!rsp_exp.exists(tg)) fail($sformatf("response with unknown tag %0h", tg));
      else begin
        automatic rsp_t e = rsp_exp[tg];
        if (host_rsp_op != e.op) fail("response op");
        if (e.op) begin
          if (!host_rsp_last || host_rsp_data != 0) fail("store response shape");
          count_store[e.slice]++;
          rsp_exp.delete(tg);
          lines_done++;
        end else begin
          if (host_rsp_data != e.data[256*e.beats +: 256]) fail($sformatf("read data tag %0h beat %0d", tg, e.beats));
          if (host_rsp_last != (e.beats == 1)) fail("read response last");
          e.beats++;
          rsp_exp[tg] = e;
          if (e.beats == 2) begin
            count_read[e.slice]++;
            rsp_exp.delete(tg);
            lines_done++;
          end
        end
      end
      rsp_open = !host_rsp_last;
      rsp_open_tag = tg;
    end

    // base requests: the line includes every fold write accepted before this cycle
    if (!reset_window && pc_breq_valid && pc_breq_ready) begin
      ret_t r;
      r.at = n + 1 + ($urandom % 4);
      r.addr = pc_breq_addr;
      r.line = get_mem(pc_all, pc_breq_addr);
      pc_ret.push_back(r);
    end

    // fold lines
    if (!reset_window && pc_fold_valid && pc_fold_ready) begin
      if (!pc_fold_last) begin
        if (fold_open) fail("fold lines interleaved");
        fold_open = 1;
        fold_open_addr = pc_fold_addr;
        fold_lo = pc_fold_data;
      end else begin
        sched_t s;
        texp_t t;
        fold_t f;
        if (!fold_open || fold_open_addr != pc_fold_addr) fail("fold line beats differ");
        fold_open = 0;
        v = {pc_fold_data, fold_lo};
        pc_all[int'(pc_fold_addr)] = v;
        s.at = n + K;
        s.addr = pc_fold_addr;
        s.line = v;
        pc_sched.push_back(s);
        t.due = n + 6;
        t.slice = slice_of(pc_fold_addr);
        t.addr = pc_fold_addr;
        tok_exp.push_back(t);
        f.a = n;
        f.addr = pc_fold_addr;
        fold_log.push_back(f);
        last_fold_accept = n;
        if (test_armed && pc_fold_addr == test_line.addr) begin
          test_line.present_at = n + K + test_offset;
          host_q.push_back(test_line);
          test_armed = 0;
        end
      end
    end

    // base lines back
    if (pc_base_valid && pc_base_ready) begin
      ret_beat++;
      if (ret_beat == 2) begin
        ret_beat = 0;
        void'(pc_ret.pop_front());
      end
    end
    if (reset_window) begin
      pc_base_valid = 0;
      ret_beat = 0;
    end else if (pc_ret.size() > 0 && pc_ret[0].at <= n) begin
      pc_base_valid = 1;
      pc_base_addr = pc_ret[0].addr;
      pc_base_last = ret_beat == 1;
      pc_base_data = pc_ret[0].line[256*ret_beat +: 256];
    end else begin
      pc_base_valid = 0;
    end

    // host requests
    if (reset_window) begin
      host_req_valid = 0;
      hstate = 0;
    end else begin
      case (hstate)
        0: begin
          if (idle_gap > 0) begin
            idle_gap--;
            host_req_valid = 0;
          end else if (host_q.size() > 0 && host_q[0].present_at <= n) begin
            cur = host_q.pop_front();
            cur_base = get_mem(pc_host, cur.addr);
            cur_p = n;
            hstate = 1;
          end else begin
            host_req_valid = 0;
          end
        end
        2: begin
          if (beat_gap > 0) begin
            beat_gap--;
            host_req_valid = 0;
          end else begin
            hstate = 3;
          end
        end
        default: ;
      endcase
      if (hstate == 1 || hstate == 3) begin
        automatic int h = hstate == 3 ? 1 : 0;
        host_req_valid = 1;
        host_req_op = cur.op;
        host_req_addr = cur.addr;
        host_req_tag = cur.tag;
        host_req_last = h;
        host_req_data = cur.data[256*h +: 256];
        host_req_be = cur.be[32*h +: 32];
        host_req_base = cur_base[256*h +: 256];
        if (hstate == 3 && !host_req_ready) fail("ready low for a second beat");
      end
      if (host_req_valid && host_req_ready) begin
        rexp_t e;
        automatic int h = hstate == 3 ? 1 : 0;
        if (hstate == 1) begin
          rsp_t r;
          cur_t = n;
          cur_stale = stale_expected(cur.addr, cur_p, cur_t);
          r.op = cur.op;
          r.slice = slice_of(cur.addr);
          r.beats = 0;
          v = get_mem(mem_line, cur.addr);
          if (cur.op) mem_line[int'(cur.addr)] = merge_store(v, cur.data, cur.be);
          r.data = v;
          if (rsp_exp.exists(int'(cur.tag))) fail("tag reused while open");
          rsp_exp[int'(cur.tag)] = r;
          lines_accepted++;
        end
        e.due = n + L_REQ;
        e.slice = slice_of(cur.addr);
        e.op = cur.op;
        e.addr = cur.addr;
        e.tag = cur.tag;
        e.last = h;
        e.stale = cur_stale;
        e.data = cur.data[256*h +: 256];
        e.be = cur.be[32*h +: 32];
        e.base = cur_base[256*h +: 256];
        req_exp.push_back(e);
        if (hstate == 1) begin
          hstate = 2;
          beat_gap = random_gaps ? $urandom % 3 : 0;
        end else begin
          hstate = 0;
          idle_gap = random_gaps ? $urandom % 3 : 0;
        end
      end
    end
  end

  // core reset: the slices lose their records, the page cache keeps its lines
  task automatic core_reset_pulse(input int length);
    @(posedge clk);
    #0.1;
    rst_n = 0;
    host_q.delete();
    req_exp.delete();
    tok_exp.delete();
    rsp_exp.delete();
    pc_ret.delete();
    rsp_open = 0;
    fold_open = 0;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1;
    foreach (pc_sched[i]) pc_all[int'(pc_sched[i].addr)] = pc_sched[i].line;
    mem_line = pc_all;
    for (int s = 0; s < 8; s++) begin
      count_store[s] = 0;
      count_read[s] = 0;
      count_stale[s] = 0;
    end
  endtask

  // AXI4-Lite, driven for the next control clock edge
  task automatic ctl_edge();
    do @(negedge clk); while (!ctl_edge_next);
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           input int aw_wait, input int w_wait, input int b_wait);
    bit aw_done;
    bit w_done;
    bit b_done;
    int i;
    while (!(aw_done && w_done && b_done)) begin
      ctl_edge();
      axil_awvalid = !aw_done && i >= aw_wait;
      axil_awaddr = axil_awvalid ? addr : 12'($urandom);
      axil_wvalid = !w_done && i >= w_wait;
      axil_wdata = axil_wvalid ? data : $urandom;
      axil_wstrb = axil_wvalid ? strb : 4'($urandom);
      axil_bready = aw_done && w_done && i >= b_wait;
      if (axil_bvalid && !axil_bready && (axil_awready || axil_wready)) fail("write ready while a response waits");
      if (axil_awvalid && axil_awready) aw_done = 1;
      if (axil_wvalid && axil_wready) w_done = 1;
      if (axil_bvalid && axil_bready) begin
        b_done = 1;
        if (axil_bresp != 0) fail("bresp");
      end
      i++;
    end
    ctl_edge();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    if (axil_bvalid) fail("bvalid held after the response");
  endtask

  task automatic axi_read(input bit [11:0] addr, input int r_wait, output bit [31:0] data);
    bit ar_done;
    bit r_done;
    int i;
    int waited;
    while (!r_done) begin
      ctl_edge();
      axil_arvalid = !ar_done;
      axil_araddr = axil_arvalid ? addr : 12'($urandom);
      axil_rready = ar_done && waited >= r_wait;
      if (axil_rvalid && !axil_rready) begin
        if (waited > 0 && axil_rdata != data) fail("rdata moved under backpressure");
        data = axil_rdata;
        waited++;
      end
      if (axil_arvalid && axil_arready) ar_done = 1;
      if (axil_rvalid && axil_rready) begin
        r_done = 1;
        data = axil_rdata;
        if (axil_rresp != 0) fail("rresp");
      end
      i++;
    end
    ctl_edge();
    axil_arvalid = 0;
    axil_rready = 0;
  endtask

  task automatic check_reg(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] d;
    axi_read(addr, $urandom % 3, d);
    if (d != expected) fail($sformatf("%s at %03h: %0d, expected %0d", what, addr, d, expected));
  endtask

  task automatic check_counters();
    bit [31:0] d;
    for (int s = 0; s < 8; s++) begin
      check_reg(12'h100 + 12'(16 * s), count_store[s], $sformatf("STORES_%0d", s));
      check_reg(12'h104 + 12'(16 * s), count_read[s], $sformatf("READS_%0d", s));
      axi_read(12'h10C + 12'(16 * s), 0, d);
      if (d < count_stale[s]) fail($sformatf("REFETCHES_%0d %0d below stale lines %0d", s, d, count_stale[s]));
    end
  endtask

  int next_tag;

  function automatic bit [11:0] new_tag(bit fold);
    do next_tag = (next_tag + 1) % 2048; while (rsp_exp.exists(next_tag) || rsp_exp.exists(next_tag + 2048));
    return {fold, 11'(next_tag)};
  endfunction

  function automatic hline_t make_line(bit op, bit [13:0] a, bit fold, int at);
    hline_t h;
    h.op = op;
    h.addr = a;
    h.tag = new_tag(fold && op);
    h.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    h.be = ($urandom % 2) ? '1 : {$urandom, $urandom};
    h.present_at = at;
    return h;
  endfunction

  task automatic wait_idle(input int limit);
    int start = cyc;
    while ((host_q.size() > 0 || hstate != 0 || rsp_exp.size() > 0 || pc_ret.size() > 0 || fold_open
            || tok_exp.size() > 0 || req_exp.size() > 0) && cyc - start < limit) @(negedge clk);
    if (cyc - start >= limit) fail($sformatf("not idle: %0d lines open, %0d queued", rsp_exp.size(), host_q.size()));
    repeat (20) @(negedge clk);
  endtask

  task automatic wait_ready();
    int start = cyc;
    while (!host_req_ready && cyc - start < 2000) @(negedge clk);
    if (!host_req_ready) fail("host_req_ready never rose");
  endtask

  task automatic random_traffic(input int lines, input int fold_percent);
    for (int i = 0; i < lines; i++) begin
      bit [2:0] s = 3'($urandom % 8);
      bit [13:0] a = addr_of(s, 5'($urandom % 3), 6'($urandom % 4));
      host_q.push_back(make_line($urandom % 2, a, ($urandom % 100) < fold_percent, 0));
    end
  endtask

  initial begin
    bit [31:0] d;
    bit [13:0] x;
    bit [13:0] z;
    int a;
    $display("smoke: start");
    rst_n = 0;
    ctl_rst_n = 0;
    repeat (20) @(negedge clk);
    rst_n = 1;
    ctl_rst_n = 1;
    wait_ready();
    $display("smoke: ready after reset in cycle %0d", cyc);

    // register map
    check_reg(12'h000, 5, "FOLD_THRESHOLD reset");
    axi_write(12'h000, 32'h7, 4'hF, 0, 3, 0);
    check_reg(12'h000, 7, "FOLD_THRESHOLD after AW first");
    axi_write(12'h000, 32'hFFFFFFF9, 4'h1, 4, 0, 2);
    check_reg(12'h000, 9, "FOLD_THRESHOLD after W first");
    axi_write(12'h000, 32'h4, 4'hE, 0, 0, 0);
    check_reg(12'h000, 9, "FOLD_THRESHOLD after a write without byte 0");
    axi_write(12'h200, 32'h3, 4'hF, 1, 1, 0);
    check_reg(12'h000, 9, "FOLD_THRESHOLD after an unmapped write");
    axi_write(12'h104, 32'h3, 4'hF, 0, 1, 3);
    check_reg(12'h200, 0, "unmapped read");
    check_reg(12'h180, 0, "unmapped read above the counters");
    axi_write(12'h000, 32'h6, 4'h1, 0, 0, 0);
    check_reg(12'h000, 6, "FOLD_THRESHOLD");
    check_counters();

    // path latency, one read at each slice with nothing else running
    for (int s = 0; s < 8; s++) begin
      first_slice_rsp = -1;
      first_host_rsp = -1;
      host_q.push_back(make_line(0, addr_of(3'(s), 5'(s), 6'(s)), 0, 0));
      wait_idle(500);
      if (first_host_rsp - first_slice_rsp != 3) fail($sformatf("slice %0d response path %0d cycles", s, first_host_rsp - first_slice_rsp));
      $display("smoke: slice %0d read, host port %0d edges, slice boundary %0d cycles", s, first_host_rsp - 1 - cur_t,
               first_host_rsp - 1 - cur_t - 6);
    end
    $display("smoke: latency runs done, errors %0d", errors);

    // host port rate, reads and stores over every slice's pages
    begin
      automatic int start_lines = lines_accepted;
      automatic int start_cycle = cyc;
      for (int i = 0; i < 400; i++) begin
        bit [2:0] s = 3'($urandom % 8);
        host_q.push_back(make_line($urandom % 2, addr_of(s, 5'(8 + $urandom % 24), 6'($urandom % 64)), 0, 0));
      end
      while (host_q.size() > 0) @(negedge clk);
      $display("smoke: %0d lines per 1000 cycles at the host port", (lines_accepted - start_lines) * 1000 / (cyc - start_cycle));
      wait_idle(5000);
    end

    // mixed traffic with backpressure everywhere and folds
    random_gaps = 1;
    rsp_ready_percent = 60;
    fold_ready_percent = 70;
    breq_ready_percent = 70;
    random_traffic(600, 10);
    wait_idle(20000);
    $display("smoke: random traffic %0d lines, errors %0d", lines_done, errors);
    check_counters();

    // stale flag around a token, for presentation offsets from a-3 to a+4
    random_gaps = 0;
    rsp_ready_percent = 100;
    fold_ready_percent = 100;
    breq_ready_percent = 100;
    for (int offset = -3; offset <= 4; offset++) begin
      x = addr_of(3'd5, 5'd9, 6'(offset + 10));
      z = addr_of(3'd2, 5'd4, 6'd1);
      fold_hold = 1;
      host_q.push_back(make_line(1, x, 1, 0));
      repeat (40) @(negedge clk);

      // block the host port on the credits of another slice
      rsp_ready_percent = 0;
      for (int i = 0; i < 40; i++) begin
        repeat (30) @(negedge clk);
        if (!host_req_ready) break;
        host_q.push_back(make_line(0, z, 0, 0));
        while (host_q.size() > 0 || hstate != 0) @(negedge clk);
      end
      if (host_req_ready) fail("host port not blocked by backpressure");

      // present the test line at a + K + offset
      test_line = make_line(offset % 2 == 0 ? 0 : 1, x, 0, 0);
      test_offset = offset;
      test_armed = 1;
      fold_hold = 0;
      a = cyc;
      while (test_armed && cyc - a < 2000) @(negedge clk);
      if (test_armed) begin
        // the page folded before the store could be held back, so the run
        // has no token to place the test line against
        $display("smoke: offset %0d skipped, no fold line of %04h held", offset, x);
        test_armed = 0;
        host_q.push_back(test_line);
      end else begin
        a = last_fold_accept;
        while (cyc < a + K + 8) @(negedge clk);
        if (hstate != 1) fail("test line not waiting at the host port");
      end
      rsp_ready_percent = 100;
      wait_idle(3000);
      host_q.push_back(make_line(0, x, 0, 0));
      wait_idle(1000);
    end
    $display("smoke: stale runs done, stale lines %0d, errors %0d", count_stale[5], errors);
    check_counters();

    // core reset alone in mid traffic
    random_gaps = 1;
    rsp_ready_percent = 70;
    random_traffic(200, 10);
    repeat (150) @(negedge clk);
    core_reset_pulse(8);
    host_q.push_back(make_line(0, addr_of(3'd3, 5'd1, 6'd2), 0, 0));
    wait_ready();
    check_reg(12'h000, 6, "FOLD_THRESHOLD kept through a core reset");
    check_counters();
    random_traffic(200, 10);
    wait_idle(20000);
    check_counters();
    $display("smoke: core reset done, errors %0d", errors);

    // control reset alone in mid traffic
    random_traffic(300, 10);
    repeat (100) @(negedge clk);
    ctl_reset_edges = 0;
    @(posedge clk);
    #0.1;
    ctl_rst_n = 0;
    repeat (8) @(posedge clk);
    #0.1;
    ctl_rst_n = 1;
    check_reg(12'h000, 5, "FOLD_THRESHOLD after a control reset");
    if (ctl_reset_edges < 4) fail($sformatf("control reset saw %0d control clock edges", ctl_reset_edges));
    wait_idle(20000);
    check_counters();
    $display("smoke: control reset done, %0d control edges in reset, errors %0d", ctl_reset_edges, errors);

    // both resets together
    axi_write(12'h000, 32'h8, 4'h1, 0, 0, 0);
    random_traffic(200, 10);
    repeat (120) @(negedge clk);
    fork
      core_reset_pulse(8);
      begin
        @(posedge clk);
        #0.1;
        ctl_rst_n = 0;
        repeat (8) @(posedge clk);
        #0.1;
        ctl_rst_n = 1;
      end
    join
    check_reg(12'h000, 5, "FOLD_THRESHOLD after both resets");
    wait_ready();
    check_counters();
    random_traffic(200, 10);
    wait_idle(20000);
    check_counters();

    $display("smoke: %0d lines accepted, %0d completed", lines_accepted, lines_done);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL (watchdog)");
    $finish;
  end

endmodule
