module merge_stage #(
  parameter int WIDTH = 8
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

  localparam int GROUPS = (WIDTH + 15) / 16;

  logic [1:0]            ready_q;
  logic [1:0]            entry_valid;
  logic                  head;
  logic [GROUPS-1:0]     head_copy;
  logic [1:0][1:0]       write_mask;
  logic                  out_valid_q;
  logic                  parked;
  logic                  open;
  logic                  current;
  logic                  favour;
  logic [1:0]            entry_source;
  logic [1:0]            entry_last;
  logic [1:0][WIDTH-1:0] entry_data;

  logic [1:0]            take;
  logic                  both;
  logic                  first;
  logic                  arrive;
  logic                  skid_valid;
  logic                  skid_source;
  logic                  skid_last;
  logic [1:0]            write;
  logic                  parked_next;
  logic                  open_next;
  logic                  current_next;
  logic                  favour_next;
  logic [1:0]            waiting;
  logic [1:0][1:0]       valid_case;
  logic [1:0]            head_case;
  logic [1:0]            out_valid_case;
  logic [1:0]            target_case;
  logic [1:0][1:0]       ready_case;
  logic [1:0][1:0][1:0]  mask_case;
  logic [1:0]            entry_valid_next;
  logic                  head_next;
  logic                  out_valid_next;
  logic [1:0]            ready_next;
  logic [1:0][1:0]       write_mask_next;

  // arrivals
  // both inputs are granted only while the stage is empty and no line is
  // open, so two first beats can arrive together and nothing else can
  assign take = in_valid & ready_q;
  assign both = &take;
  assign first = both ? favour : take[1];
  assign arrive = |take;

  // the entry behind the head
  assign skid_valid = entry_valid[~head];
  assign skid_source = entry_source[~head];
  assign skid_last = entry_last[~head];

  // line order
  // a parked entry holds a line's first beat that waits until the open line
  // ends, so the open line's beats pass it through the head entry
  always_comb begin
    parked_next = parked;
    open_next = open;
    current_next = current;
    favour_next = favour;

    if (parked) begin
      if (arrive & in_last[current]) begin
        parked_next = 1'b0;
        open_next = ~skid_last;
        current_next = skid_source;
        favour_next = ~current;
      end
    end else if (arrive) begin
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

  // entry writes
  // A beat is written into an entry that the registered state shows free,
  // so in_valid only enables the write and the data select is a register.
  assign write[0] = |(write_mask[0] & in_valid);
  assign write[1] = |(write_mask[1] & in_valid);

  // grants for the next cycle
  // with one entry free a single input is granted: the open line, else an
  // input left waiting, else the input just served, which keeps one
  // slice's line stream at full rate
  assign waiting = in_valid & ~take;

  // outcomes with out_ready low and high
  // The head moves only on an accepted beat, except that the favoured
  // arrival heads an empty stage and a parked entry never becomes the head.
  for (genvar accept = 0; accept < 2; accept++) begin : g_outcome
    logic pop;

    assign pop = (accept == 1) & out_valid_q;
    assign valid_case[accept][0] = write[0] | (entry_valid[0] & ~(pop & ~head));
    assign valid_case[accept][1] = write[1] | (entry_valid[1] & ~(pop & head));

    always_comb begin
      if (&ready_q) begin
        head_case[accept] = first;
      end else if (pop & ~parked) begin
        head_case[accept] = ~head;
      end else begin
        head_case[accept] = head;
      end
    end

    assign out_valid_case[accept] = valid_case[accept][head_case[accept]];
    assign target_case[accept] = out_valid_case[accept] ? ~head_case[accept] : head_case[accept];

    always_comb begin
      if (&valid_case[accept]) begin
        ready_case[accept] = 2'b00;
      end else if (open_next) begin
        ready_case[accept] = current_next ? 2'b10 : 2'b01;
      end else if (~|valid_case[accept]) begin
        ready_case[accept] = 2'b11;
      end else if (&waiting) begin
        ready_case[accept] = favour_next ? 2'b10 : 2'b01;
      end else if (|waiting) begin
        ready_case[accept] = waiting;
      end else if (arrive) begin
        ready_case[accept] = first ? 2'b10 : 2'b01;
      end else begin
        ready_case[accept] = favour_next ? 2'b10 : 2'b01;
      end
    end

    // with both inputs granted each entry takes its own input, otherwise the
    // granted input goes to the head entry if it is free, else to the other
    always_comb begin
      if (&ready_case[accept]) begin
        mask_case[accept][0] = 2'b01;
        mask_case[accept][1] = 2'b10;
      end else begin
        mask_case[accept][0] = target_case[accept] ? 2'b00 : ready_case[accept];
        mask_case[accept][1] = target_case[accept] ? ready_case[accept] : 2'b00;
      end
    end
  end

  // out_ready picks an outcome last, so that a late ready passes one
  // multiplexer on its way to the control registers
  assign entry_valid_next = out_ready ? valid_case[1] : valid_case[0];
  assign head_next = out_ready ? head_case[1] : head_case[0];
  assign out_valid_next = out_ready ? out_valid_case[1] : out_valid_case[0];
  assign ready_next = out_ready ? ready_case[1] : ready_case[0];
  assign write_mask_next = out_ready ? mask_case[1] : mask_case[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 2'b00;
      entry_valid <= 2'b00;
      head <= 1'b0;
      write_mask <= '0;
      out_valid_q <= 1'b0;
      parked <= 1'b0;
      open <= 1'b0;
      current <= 1'b0;
      favour <= 1'b0;
    end else begin
      ready_q <= ready_next;
      entry_valid <= entry_valid_next;
      head <= head_next;
      write_mask <= write_mask_next;
      out_valid_q <= out_valid_next;
      parked <= parked_next;
      open <= open_next;
      current <= current_next;
      favour <= favour_next;
    end
  end

  // entry registers
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clk;
    logic             source_q;
    logic             last_q;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source_q <= write_mask[entry][1];
      last_q <= |(write_mask[entry] & in_last);
      data_q <= ({WIDTH{write_mask[entry][1]}} & in_data[1]) | ({WIDTH{write_mask[entry][0]}} & in_data[0]);
    end

    assign entry_source[entry] = source_q;
    assign entry_last[entry] = last_q;
    assign entry_data[entry] = data_q;
  end

  // output select
  // Each group of 16 output bits is selected by its own copy of the head,
  // so that the select needs no buffer tree on its way to the port.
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

  // out_valid has a register of its own, so that it drives the port alone
  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_last = entry_last[head];

endmodule
