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
  logic             out_valid_next;
  logic             open_next;
  logic             grant_next;
  logic             room_next;
  logic [1:0]       ready_next;

  // one input is granted at a time
  assign take = |(in_valid & ready_q);
  assign take_last = |(in_last & ready_q);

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
    localparam int GROUPS = (WIDTH + 15) / 16;

    logic [1:0]            entry_valid;
    logic                  head;
    logic [GROUPS-1:0]     head_copy;
    logic [1:0][1:0]       write_mask;
    logic [1:0]            entry_last;
    logic [1:0][WIDTH-1:0] entry_data;
    logic [1:0]            write;
    logic [1:0][1:0]       valid_case;
    logic [1:0]            head_case;
    logic [1:0]            out_valid_case;
    logic [1:0]            room_case;
    logic [1:0][1:0][1:0]  mask_case;
    logic [1:0]            entry_valid_next;
    logic                  head_next;
    logic [1:0]            ready_after;
    logic [1:0][1:0]       write_mask_next;

    // A beat goes to an entry that the registered state shows free, so the
    // input's valid only enables the write and the data select is a register.
    assign write[0] = |(write_mask[0] & in_valid);
    assign write[1] = |(write_mask[1] & in_valid);

    // outcomes with out_ready low and high, picked by out_ready last
    // the granted input goes to the head entry if it is free, else to the other
    assign ready_after = grant_next ? 2'b10 : 2'b01;

    for (genvar accept = 0; accept < 2; accept++) begin : g_outcome
      logic pop;
      logic target;

      assign pop = (accept == 1) & out_valid_q;
      assign valid_case[accept][0] = write[0] | (entry_valid[0] & ~(pop & ~head));
      assign valid_case[accept][1] = write[1] | (entry_valid[1] & ~(pop & head));
      assign head_case[accept] = head ^ pop;
      assign out_valid_case[accept] = valid_case[accept][head_case[accept]];
      assign room_case[accept] = ~&valid_case[accept];
      assign target = out_valid_case[accept] ? ~head_case[accept] : head_case[accept];
      assign mask_case[accept][0] = (room_case[accept] & ~target) ? ready_after : 2'b00;
      assign mask_case[accept][1] = (room_case[accept] & target) ? ready_after : 2'b00;
    end

    assign entry_valid_next = out_ready ? valid_case[1] : valid_case[0];
    assign head_next = out_ready ? head_case[1] : head_case[0];
    assign out_valid_next = out_ready ? out_valid_case[1] : out_valid_case[0];
    assign room_next = out_ready ? room_case[1] : room_case[0];
    assign write_mask_next = out_ready ? mask_case[1] : mask_case[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= 2'b00;
        head <= 1'b0;
        write_mask <= '0;
      end else begin
        entry_valid <= entry_valid_next;
        head <= head_next;
        write_mask <= write_mask_next;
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

    // each group of 16 output bits is selected by its own copy of the head
    for (genvar group = 0; group < GROUPS; group++) begin : g_head
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          head_copy[group] <= 1'b0;
        end else begin
          head_copy[group] <= head_next;
        end
      end
    end

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_out
      assign out_data[bit_index] = head_copy[bit_index / 16] ? entry_data[1][bit_index] : entry_data[0][bit_index];
    end

    assign out_last = entry_last[head];
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;

endmodule
