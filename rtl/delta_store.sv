module delta_store (
  input  logic         clk,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // one access per cycle, the schedule keeps reads and writes apart
  assign enable = read_valid | write_valid;
  assign address = write_valid ? write_address : read_address;

  sram_256x64 u_delta_ram0 (
    .clk       (clk),
    .enable    (enable),
    .write     (write_valid),
    .address   (address),
    .write_data(write_data[63:0]),
    .read_data (read_data[63:0])
  );

  sram_256x64 u_delta_ram1 (
    .clk       (clk),
    .enable    (enable),
    .write     (write_valid),
    .address   (address),
    .write_data(write_data[127:64]),
    .read_data (read_data[127:64])
  );

  sram_256x64 u_delta_ram2 (
    .clk       (clk),
    .enable    (enable),
    .write     (write_valid),
    .address   (address),
    .write_data(write_data[191:128]),
    .read_data (read_data[191:128])
  );

  sram_256x64 u_delta_ram3 (
    .clk       (clk),
    .enable    (enable),
    .write     (write_valid),
    .address   (address),
    .write_data(write_data[255:192]),
    .read_data (read_data[255:192])
  );

endmodule
