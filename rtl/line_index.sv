module line_index (
  input  logic         clk,
  input  logic         rst,
  input  logic         map_rst,
  output logic         ready,

  // lookup for the buffer head
  input  logic         lookup_request,
  input  logic [7:0]   lookup_address,
  output logic         lookup_grant,

  // fold walk and write-back
  input  logic         fold_request,
  input  logic         fold_write,
  input  logic         fold_priority,
  input  logic [7:0]   fold_address,
  input  logic [7:0]   fold_write_address,
  input  logic [63:0]  fold_data,
  output logic         fold_grant,

  // word copies of stores in flight
  input  logic         capture_valid,
  input  logic [1:0]   capture_index,
  input  logic [7:0]   capture_address,
  input  logic [2:0]   capture_position,
  input  logic         entry_valid,
  input  logic [1:0]   entry_index,
  input  logic [7:0]   entry_value,
  input  logic         store_write,
  input  logic [1:0]   store_index,

  output logic [63:0]  read_word,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  output logic [255:0] occupied
);

  logic         sweeping;
  logic [7:0]   sweep_address;
  logic         port_free;
  logic         read_valid;
  logic [7:0]   read_address;
  logic [63:0]  store_word;
  logic [7:0]   ram_address;
  logic [7:0]   word_used;

  logic [3:0][7:0]  copy_address;
  logic [3:0][2:0]  copy_position;
  logic [3:0][63:0] copy_word;
  logic [3:0][7:0]  copy_entry;

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign ready = !sweeping;

  // port arbitration, store writes hold fixed slots
  assign port_free = !sweeping && !store_write;
  assign fold_grant = port_free && fold_request && (fold_priority || !lookup_request);
  assign lookup_grant = port_free && lookup_request && !fold_grant;

  assign read_valid = lookup_grant || (fold_grant && !fold_write);
  assign read_address = lookup_grant ? lookup_address : fold_address;

  assign write_valid = sweeping || store_write || (fold_grant && fold_write);

  always_comb begin
    if (sweeping) begin
      write_address = sweep_address;
      write_data = 64'd0;
    end else if (store_write) begin
      write_address = copy_address[store_index];
      write_data = store_word;
    end else begin
      write_address = fold_write_address;
      write_data = fold_data;
    end
  end

  // The entry byte is chosen position by position. A part-select at a
  // variable offset became a shift with a negative start in the Verilog that
  // synthesis writes back, and the simulator read that select wrongly.
  for (genvar position = 0; position < 8; position++) begin : g_store_byte
    assign store_word[8*position +: 8] = copy_position[store_index] == position ? copy_entry[store_index]
                                                                              : copy_word[store_index][8*position +: 8];
  end

  assign ram_address = write_valid ? write_address : read_address;

  sram_256x64 u_index_ram (
    .clk       (clk),
    .enable    (read_valid || write_valid),
    .write     (write_valid),
    .address   (ram_address),
    .write_data(write_data),
    .read_data (read_word)
  );

  // word copies follow every later write to their word
  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    logic capture;
    logic snoop;

    assign capture = capture_valid && capture_index == copy;
    assign snoop = write_valid && write_address == copy_address[copy] && !(store_write && store_index == copy);

    always_ff @(posedge clk) begin
      if (capture) begin
        copy_address[copy] <= capture_address;
        copy_position[copy] <= capture_position;
        if (write_valid && write_address == capture_address) begin
          copy_word[copy] <= write_data;
        end else begin
          copy_word[copy] <= read_word;
        end
      end else if (snoop) begin
        copy_word[copy] <= write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_valid && entry_index == copy) begin
        copy_entry[copy] <= entry_value;
      end
    end
  end

  // occupied index words
  for (genvar entry = 0; entry < 8; entry++) begin : g_used
    assign word_used[entry] = write_data[8*entry];
  end

  always_ff @(posedge clk) begin
    if (map_rst) begin
      occupied <= '0;
    end else if (write_valid) begin
      occupied[write_address] <= |word_used;
    end
  end

endmodule
