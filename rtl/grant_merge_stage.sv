module grant_merge_stage #(
  parameter int WIDTH = 8,
  parameter int ENTRIES = 1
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
  logic             grant;
  logic             open;
  logic             out_valid_q;

  logic             take;
  logic             take_last;
  logic             pop;
  logic             out_valid_next;
  logic             open_next;
  logic             grant_next;
  logic             room_next;
  logic [1:0]       ready_next;

  // one input is granted at a time
  assign take = |(in_valid & ready_q);
  assign take_last = |(in_last & ready_q);
  assign pop = out_valid_q & out_ready;

  // line-atomic round robin, switching only between lines
  assign open_next = take ? ~take_last : open;

  always_comb begin
    if (open_next) begin
      grant_next = grant;
    end else if (in_valid[~grant]) begin
      grant_next = ~grant;
    end else begin
      grant_next = grant;
    end
  end

  assign ready_next = room_next ? (grant_next ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 2'b00;
      grant <= 1'b0;
      open <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      grant <= grant_next;
      open <= open_next;
      out_valid_q <= out_valid_next;
    end
  end

  // storage
  // with one entry the input is granted only while the stage will be empty,
  // which gives one beat every two cycles; two entries give one a cycle
  if (ENTRIES == 1) begin : g_single
    logic             entry_clk;
    logic             entry_last;
    logic [WIDTH-1:0] entry_data;

    assign out_valid_next = take | (out_valid_q & ~out_ready);
    assign room_next = ~out_valid_next;

    // The entry is clocked in every granted cycle, whether or not the input
    // is valid, because a slice's valid comes too late for a gate enable. An
    // empty stage is the only one granted, so the entry holds nothing then.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (|ready_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_last <= take_last;
      entry_data <= ({WIDTH{ready_q[1]}} & in_data[1]) | ({WIDTH{ready_q[0]}} & in_data[0]);
    end

    assign out_last = entry_last;
    assign out_data = entry_data;
  end else begin : g_double
    logic [1:0]            entry_valid;
    logic                  head;
    logic [1:0][1:0]       write_mask;
    logic [1:0]            entry_last;
    logic [1:0][WIDTH-1:0] entry_data;
    logic [1:0]            write;
    logic [1:0]            entry_valid_next;
    logic                  head_next;
    logic                  target_next;

    // A beat goes to the entry that the registered state shows free, and
    // out_ready only moves the head, so neither valid nor ready selects data.
    assign write[0] = |(write_mask[0] & in_valid);
    assign write[1] = |(write_mask[1] & in_valid);
    assign head_next = head ^ pop;
    assign entry_valid_next[0] = write[0] | (entry_valid[0] & ~(pop & ~head));
    assign entry_valid_next[1] = write[1] | (entry_valid[1] & ~(pop & head));
    assign out_valid_next = entry_valid_next[head_next];
    assign room_next = ~&entry_valid_next;
    assign target_next = entry_valid_next[head_next] ? ~head_next : head_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= 2'b00;
        head <= 1'b0;
        write_mask <= '0;
      end else begin
        entry_valid <= entry_valid_next;
        head <= head_next;
        write_mask[0] <= target_next ? 2'b00 : ready_next;
        write_mask[1] <= target_next ? ready_next : 2'b00;
      end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic             entry_clk;
      logic             last_q;
      logic [WIDTH-1:0] data_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        last_q <= |(write_mask[entry] & in_last);
        data_q <= ({WIDTH{write_mask[entry][1]}} & in_data[1]) | ({WIDTH{write_mask[entry][0]}} & in_data[0]);
      end

      assign entry_last[entry] = last_q;
      assign entry_data[entry] = data_q;
    end

    assign out_last = entry_last[head];
    assign out_data = entry_data[head];
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;

endmodule
