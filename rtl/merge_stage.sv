module merge_stage #(
  parameter int WIDTH = 8,
  parameter bit LATE_READY = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0]            in_last,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [WIDTH-1:0]      out_data
);

  logic [1:0]       ready_q;
  logic             out_valid_q;
  logic             out_last_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid;
  logic             skid_source;
  logic             skid_last;
  logic [WIDTH-1:0] skid_data;
  logic             parked;
  logic             open;
  logic             current;
  logic             favour;

  logic [1:0]       take;
  logic             both;
  logic             first;
  logic             arrive;
  logic             space;
  logic             load_out;
  logic             load_skid;
  logic             out_from_skid;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             parked_next;
  logic             open_next;
  logic             current_next;
  logic             favour_next;
  logic [1:0]       waiting;
  logic [1:0]       ready_next;
  logic [2:0]       out_select;
  logic             skid_select;
  logic             out_clk;
  logic             skid_clk;
  logic             out_enable;
  logic             skid_enable;
  logic             out_last_next;
  logic [WIDTH-1:0] out_data_next;
  logic             skid_last_next;
  logic [WIDTH-1:0] skid_data_next;

  // arrivals
  // both inputs are granted only while the stage is empty and no line is
  // open, so two first beats can arrive together and nothing else can
  assign take = in_valid & ready_q;
  assign both = &take;
  assign first = both ? favour : take[1];
  assign arrive = |take;
  assign space = ~out_valid_q | out_ready;

  // moves
  // a parked skid beat starts a line that must wait until the open line
  // ends, so the open line's beats pass it into the output register
  always_comb begin
    load_out = 1'b0;
    load_skid = 1'b0;
    out_valid_next = out_valid_q & ~out_ready;
    skid_valid_next = skid_valid;
    parked_next = parked;
    open_next = open;
    current_next = current;
    favour_next = favour;

    if (parked) begin
      if (arrive) begin
        load_out = 1'b1;
        out_valid_next = 1'b1;
        if (in_last[current]) begin
          parked_next = 1'b0;
          open_next = ~skid_last;
          current_next = skid_source;
          favour_next = ~current;
        end
      end
    end else if (skid_valid) begin
      if (space) begin
        load_out = 1'b1;
        out_valid_next = 1'b1;
        skid_valid_next = 1'b0;
      end
    end else if (arrive) begin
      load_out = space;
      load_skid = both | ~space;
      out_valid_next = 1'b1;
      skid_valid_next = both | ~space;
      if (both) begin
        favour_next = ~favour;
        if (in_last[first]) begin
          open_next = ~in_last[~first];
          current_next = ~first;
        end else begin
          parked_next = 1'b1;
          open_next = 1'b1;
          current_next = first;
        end
      end else begin
        open_next = ~in_last[first];
        current_next = first;
        if (in_last[first]) begin
          favour_next = ~first;
        end
      end
    end
  end

  // grants for the next cycle
  // with one entry free a single input is granted: the open line, else an
  // input left waiting, else the input just served, which keeps one
  // slice's line stream at full rate
  assign waiting = in_valid & ~take;

  always_comb begin
    if (out_valid_next & skid_valid_next) begin
      ready_next = 2'b00;
    end else if (open_next) begin
      ready_next = current_next ? 2'b10 : 2'b01;
    end else if (~out_valid_next & ~skid_valid_next) begin
      ready_next = 2'b11;
    end else if (&waiting) begin
      ready_next = favour_next ? 2'b10 : 2'b01;
    end else if (|waiting) begin
      ready_next = waiting;
    end else if (arrive) begin
      ready_next = first ? 2'b10 : 2'b01;
    end else begin
      ready_next = favour_next ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 2'b00;
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
      parked <= 1'b0;
      open <= 1'b0;
      current <= 1'b0;
      favour <= 1'b0;
    end else begin
      ready_q <= ready_next;
      out_valid_q <= out_valid_next;
      skid_valid <= skid_valid_next;
      parked <= parked_next;
      open <= open_next;
      current <= current_next;
      favour <= favour_next;
    end
  end

  // clock gate enables
  // With LATE_READY the gates open for every load that out_ready could
  // allow, and out_ready only chooses between the new and the held value. A
  // ready from an input port reaches the registers' data pins in time, but
  // not a clock gate's enable, whose clock comes ahead of the registers'.
  assign out_enable = LATE_READY ? (arrive | (~parked & skid_valid)) : load_out;
  assign skid_enable = LATE_READY ? (arrive & ~parked & ~skid_valid) : load_skid;

  // output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // one-hot selects, so each bit is a single and-or gate
  // An unparked skid beat always goes out first, so the select does not wait
  // for out_ready, which only enables the load.
  assign out_from_skid = skid_valid & ~parked;
  assign out_select = {~out_from_skid & first, ~out_from_skid & ~first, out_from_skid};
  assign out_last_next = |(out_select & {in_last[1], in_last[0], skid_last});
  assign out_data_next = ({WIDTH{out_select[2]}} & in_data[1])
                       | ({WIDTH{out_select[1]}} & in_data[0])
                       | ({WIDTH{out_select[0]}} & skid_data);

  // shared skid entry
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  assign skid_select = both ? ~first : first;
  assign skid_last_next = in_last[skid_select];
  assign skid_data_next = ({WIDTH{skid_select}} & in_data[1]) | ({WIDTH{~skid_select}} & in_data[0]);

  // The hold of a late-ready register is a data multiplexer, never a clock
  // gate of its own (no_clock_gate, read by the synthesis script).
  if (LATE_READY) begin : g_late_ready
    (* no_clock_gate *)
    always_ff @(posedge out_clk) begin
      if (load_out) begin
        out_last_q <= out_last_next;
        out_data_q <= out_data_next;
      end
    end

    (* no_clock_gate *)
    always_ff @(posedge skid_clk) begin
      if (load_skid) begin
        skid_source <= skid_select;
        skid_last <= skid_last_next;
        skid_data <= skid_data_next;
      end
    end
  end else begin : g_ready
    always_ff @(posedge out_clk) begin
      out_last_q <= out_last_next;
      out_data_q <= out_data_next;
    end

    always_ff @(posedge skid_clk) begin
      skid_source <= skid_select;
      skid_last <= skid_last_next;
      skid_data <= skid_data_next;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_last = out_last_q;
  assign out_data = out_data_q;

endmodule
