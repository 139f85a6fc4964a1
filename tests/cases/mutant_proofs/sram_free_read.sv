// Register file with free read data

module trenc_sram_128x64 (
  input  logic        clk_read,
  input  logic        clk_write,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Left undriven on purpose. The proof script turns it into a free value in
  // every cycle, and the miter gives both copies of a way the same value.
  logic [63:0] free_data;

  assign read_data = free_data;

endmodule
