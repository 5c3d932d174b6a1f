package spu_ref_pkg;

  localparam int SLICES = 8;
  localparam int LINES = 16384;
  localparam int BASE_DELAY = 3;

  typedef bit [511:0] line_t;
  typedef bit [767:0] record_t;

  // page hash
  function automatic int slice_of_page(bit [7:0] page);
    bit [2:0] slice;
    slice = page[2:0] ^ page[5:3] ^ {1'b0, page[7:6]};
    return int'(slice);
  endfunction

  function automatic int slice_of_addr(bit [13:0] addr);
    return slice_of_page(addr[13:6]);
  endfunction

  function automatic bit [7:0] page_of(int slice, bit [4:0] slot);
    bit [2:0] low;
    low = 3'(slice) ^ slot[2:0] ^ {1'b0, slot[4:3]};
    return {slot, low};
  endfunction

  // record format
  function automatic bit [63:0] byte_map(line_t diff);
    bit [63:0] map;
    for (int b = 0; b < 64; b++)
      map[b] = diff[8*b +: 8] != 8'd0;
    return map;
  endfunction

  function automatic int byte_count(line_t diff);
    return $countones(byte_map(diff));
  endfunction

  function automatic int record_words(line_t diff);
    int n;
    n = byte_count(diff);
    if (n == 0)
      return 0;
    if (n <= 24)
      return 1;
    if (n <= 56)
      return 2;
    return 3;
  endfunction

  // packed byte k sits at bit 64 + 8k in all three words taken as one vector
  function automatic record_t encode_record(line_t diff);
    record_t record;
    int k;
    record = '0;
    record[63:0] = byte_map(diff);
    k = 0;
    for (int b = 0; b < 64; b++) begin
      if (diff[8*b +: 8] != 8'd0) begin
        record[64 + 8*k +: 8] = diff[8*b +: 8];
        k++;
      end
    end
    return record;
  endfunction

  function automatic line_t decode_record(record_t record);
    line_t diff;
    int k;
    diff = '0;
    k = 0;
    for (int b = 0; b < 64; b++) begin
      if (record[b]) begin
        diff[8*b +: 8] = record[64 + 8*k +: 8];
        k++;
      end
    end
    return diff;
  endfunction

  function automatic line_t merge_bytes(line_t old_value, line_t data, bit [63:0] enable);
    line_t value;
    value = old_value;
    for (int b = 0; b < 64; b++)
      if (enable[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  typedef struct {
    longint accepted;
    int addr;
    line_t data;
  } fold_write_t;

  typedef struct {
    int seq;
    longint accepted;
    longint answered;
    line_t value;
  } version_t;

  class spu_ref_model;

    // logical line values and the page cache as host lines see it
    line_t logical [LINES];
    line_t base [LINES];
    fold_write_t pending [$];

    // store history per line, for fold-line checks
    version_t history [LINES][$];
    int store_seq [LINES];

    // counters since the last core reset
    int stores [SLICES];
    int reads [SLICES];
    int base_requests [SLICES];
    int fold_lines [SLICES];
    int fold_runs [SLICES];
    int stale_lines [SLICES];
    int last_fold_page [SLICES];

    function new();
      for (int i = 0; i < LINES; i++) begin
        logical[i] = '0;
        base[i] = '0;
        store_seq[i] = 0;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      for (int s = 0; s < SLICES; s++) begin
        stores[s] = 0;
        reads[s] = 0;
        base_requests[s] = 0;
        fold_lines[s] = 0;
        fold_runs[s] = 0;
        stale_lines[s] = 0;
        last_fold_page[s] = -1;
      end
    endfunction

    function void load_base(int addr, line_t value);
      base[addr] = value;
      logical[addr] = value;
    endfunction

    // a core reset clears every record, so each line reads as its base afterwards
    function void core_reset();
      while (pending.size() > 0) begin
        base[pending[0].addr] = pending[0].data;
        void'(pending.pop_front());
      end
      for (int i = 0; i < LINES; i++) begin
        logical[i] = base[i];
        history[i].delete();
        store_seq[i] = 0;
      end
      clear_counters();
    endfunction

    // host lines presented in cycle p carry fold writes accepted in cycles <= p - K
    function void advance(longint presented);
      while (pending.size() > 0 && pending[0].accepted + BASE_DELAY <= presented) begin
        base[pending[0].addr] = pending[0].data;
        void'(pending.pop_front());
      end
    endfunction

    function line_t host_base(int addr);
      return base[addr];
    endfunction

    // a base request accepted in cycle b sees every fold write accepted before b
    function line_t request_base(int addr, longint accepted);
      line_t value;
      value = base[addr];
      foreach (pending[i])
        if (pending[i].addr == addr && pending[i].accepted < accepted)
          value = pending[i].data;
      return value;
    endfunction

    function line_t read_line(int addr);
      reads[slice_of_addr(14'(addr))]++;
      return logical[addr];
    endfunction

    function int store_line(int addr, line_t data, bit [63:0] enable, longint accepted);
      version_t version;
      if (history[addr].size() == 0) begin
        version.seq = store_seq[addr];
        version.accepted = -1;
        version.answered = 0;
        version.value = logical[addr];
        history[addr].push_back(version);
      end
      logical[addr] = merge_bytes(logical[addr], data, enable);
      store_seq[addr]++;
      version.seq = store_seq[addr];
      version.accepted = accepted;
      version.answered = -1;
      version.value = logical[addr];
      history[addr].push_back(version);
      stores[slice_of_addr(14'(addr))]++;
      return store_seq[addr];
    endfunction

    // versions older than an answered store can never be folded again
    function void store_answered(int addr, int seq, longint answered);
      foreach (history[addr][i])
        if (history[addr][i].seq == seq)
          history[addr][i].answered = answered;
      while (history[addr].size() > 1 && history[addr][1].answered >= 0)
        void'(history[addr].pop_front());
    endfunction

    // a fold line holds the line after every store answered by cycle a and no store accepted from a on
    function string check_fold(int addr, line_t data, longint accepted);
      int low;
      int high;
      if (history[addr].size() == 0) begin
        if (data != logical[addr])
          return $sformatf("fold line %04x has no store since reset and differs from its value", addr);
        return "";
      end
      low = history[addr][0].seq;
      high = low;
      foreach (history[addr][i]) begin
        if (history[addr][i].answered >= 0 && history[addr][i].answered <= accepted)
          low = history[addr][i].seq;
        if (history[addr][i].accepted < accepted)
          high = history[addr][i].seq;
      end
      foreach (history[addr][i])
        if (history[addr][i].seq >= low && history[addr][i].seq <= high && history[addr][i].value == data)
          return "";
      return $sformatf("fold line %04x matches no version between store %0d and %0d", addr, low, high);
    endfunction

    function void fold_write(int addr, line_t data, longint accepted);
      fold_write_t write;
      int slice;
      write.accepted = accepted;
      write.addr = addr;
      write.data = data;
      pending.push_back(write);
      slice = slice_of_addr(14'(addr));
      fold_lines[slice]++;
      if (last_fold_page[slice] != addr / 64) begin
        fold_runs[slice]++;
        last_fold_page[slice] = addr / 64;
      end
    endfunction

    function void base_request(int addr);
      base_requests[slice_of_addr(14'(addr))]++;
    endfunction

    function void stale_line(int addr);
      stale_lines[slice_of_addr(14'(addr))]++;
    endfunction

  endclass

endpackage
