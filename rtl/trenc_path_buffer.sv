// Recent-path buffer

module trenc_path_buffer (
  input  logic         clk_core,
  input  logic         clk_trc,
  input  logic         rst_core,
  input  logic         rst_trc,

  input  logic         rec_valid,
  input  logic [127:0] rec,

  input  logic         issue,
  output logic         issue_ok,

  output logic         buf_hold_core,
  output logic         buf_hold_trc,
  output logic         status_buffer_empty,

  output logic [1:0]   record_valid,
  output logic [127:0] record_0,
  output logic [127:0] record_1,
  input  logic         record_ready
);

  localparam logic [2:0] KIND_SYNC = 3'd4;

  logic         trc_reset_seen_q;
  logic         core_reset_seen_q;
  logic         discard_q;
  logic [8:0]   write_pointer_q;
  logic [8:0]   write_pointer_next;
  logic [8:0]   read_pointer_q;
  logic [2:0]   in_flight_q;
  logic [2:0]   in_flight_next;
  logic [8:0]   stored_next;
  logic [9:0]   reserved_next;
  logic         issue_ok_q;
  logic         empty_q;
  logic         restart_record;
  logic         write;
  logic [1:0]   bank_write;
  logic [8:0]   available;
  logic [1:0]   read_count;
  logic         read_load;
  logic [1:0]   bank_read;
  logic [1:0]   record_count_q;
  logic         first_bank_q;
  logic [127:0] bank_data [2];

  // Pass each domain's reset to the other through one register
  always_ff @(posedge clk_core) begin
    trc_reset_seen_q <= rst_trc;
  end

  always_ff @(posedge clk_trc) begin
    core_reset_seen_q <= rst_core;
  end

  assign buf_hold_core = rst_core | trc_reset_seen_q;
  assign buf_hold_trc = rst_trc | core_reset_seen_q;

  // Drop records until the restart sync arrives
  assign restart_record = rec_valid & (rec[127:125] == KIND_SYNC) & rec[114];
  assign write = rec_valid & ~buf_hold_core & (~discard_q | restart_record);

  always_ff @(posedge clk_core) begin
    if (buf_hold_core) begin
      discard_q <= 1'b1;
    end else if (restart_record) begin
      discard_q <= 1'b0;
    end
  end

  // Advance the write pointer
  assign write_pointer_next = buf_hold_core ? 9'd0 : write_pointer_q + {8'd0, write};

  always_ff @(posedge clk_core) begin
    write_pointer_q <= write_pointer_next;
  end

  // Count issued segments whose record is not yet at stage 7
  assign in_flight_next = in_flight_q + {2'd0, issue} - {2'd0, rec_valid};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in_flight_q <= 3'd0;
    end else begin
      in_flight_q <= in_flight_next;
    end
  end

  // Reserve space for every issued segment
  // The read pointer is taken straight from the trace domain. It can only move
  // forward between samples, so a stale value makes the count too high, never too low.
  assign stored_next = buf_hold_core ? 9'd0 : write_pointer_next - read_pointer_q;
  assign reserved_next = {7'd0, in_flight_next} + {1'b0, stored_next};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      issue_ok_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      issue_ok_q <= reserved_next < 10'd256;
      empty_q <= buf_hold_core | ((in_flight_next == 3'd0) & (write_pointer_next == read_pointer_q));
    end
  end

  assign issue_ok = issue_ok_q;
  assign status_buffer_empty = empty_q;

  // Write the record into the bank of its pointer
  assign bank_write[0] = write & ~write_pointer_q[0];
  assign bank_write[1] = write & write_pointer_q[0];

  trenc_sram_128x64 u_bank_0_low (
    .clk_read      (clk_trc),
    .clk_write     (clk_core),
    .read_enable   (bank_read[0]),
    .read_address  (read_pointer_q[7:1]),
    .read_data     (bank_data[0][63:0]),
    .write_enable  (bank_write[0]),
    .write_address (write_pointer_q[7:1]),
    .write_data    (rec[63:0])
  );

  trenc_sram_128x64 u_bank_0_high (
    .clk_read      (clk_trc),
    .clk_write     (clk_core),
    .read_enable   (bank_read[0]),
    .read_address  (read_pointer_q[7:1]),
    .read_data     (bank_data[0][127:64]),
    .write_enable  (bank_write[0]),
    .write_address (write_pointer_q[7:1]),
    .write_data    (rec[127:64])
  );

  trenc_sram_128x64 u_bank_1_low (
    .clk_read      (clk_trc),
    .clk_write     (clk_core),
    .read_enable   (bank_read[1]),
    .read_address  (read_pointer_q[7:1]),
    .read_data     (bank_data[1][63:0]),
    .write_enable  (bank_write[1]),
    .write_address (write_pointer_q[7:1]),
    .write_data    (rec[63:0])
  );

  trenc_sram_128x64 u_bank_1_high (
    .clk_read      (clk_trc),
    .clk_write     (clk_core),
    .read_enable   (bank_read[1]),
    .read_address  (read_pointer_q[7:1]),
    .read_data     (bank_data[1][127:64]),
    .write_enable  (bank_write[1]),
    .write_address (write_pointer_q[7:1]),
    .write_data    (rec[127:64])
  );

  // Choose how many records to read from the current row
  // The write pointer is taken straight from the core domain. A core reset clears it
  // one or two core cycles before the trace side holds, so rst_core blocks the read.
  assign available = write_pointer_q - read_pointer_q;

  always_comb begin
    if (rst_core | (available == 9'd0)) begin
      read_count = 2'd0;
    end else if (~read_pointer_q[0] & (available != 9'd1)) begin
      read_count = 2'd2;
    end else begin
      read_count = 2'd1;
    end
  end

  assign read_load = ~buf_hold_trc & ((record_count_q == 2'd0) | record_ready);
  assign bank_read[0] = read_load & ~read_pointer_q[0] & (read_count != 2'd0);
  assign bank_read[1] = read_load & ((read_count == 2'd2) | (read_pointer_q[0] & (read_count == 2'd1)));

  // Advance the read pointer at the read edge
  always_ff @(posedge clk_trc) begin
    if (buf_hold_trc) begin
      read_pointer_q <= 9'd0;
      record_count_q <= 2'd0;
      first_bank_q <= 1'b0;
    end else if (read_load) begin
      read_pointer_q <= read_pointer_q + {7'd0, read_count};
      record_count_q <= read_count;
      first_bank_q <= read_pointer_q[0];
    end
  end

  // Offer the row to the packetizer
  assign record_valid[0] = record_count_q != 2'd0;
  assign record_valid[1] = record_count_q == 2'd2;
  assign record_0 = first_bank_q ? bank_data[1] : bank_data[0];
  assign record_1 = bank_data[1];

endmodule
