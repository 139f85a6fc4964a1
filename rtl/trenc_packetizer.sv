// Trace packetizer

module trenc_packetizer #(
  parameter int DEPTH = 24
) (
  input  logic         clk_trc,
  input  logic         rst_trc,
  input  logic         buf_hold_trc,
  input  logic         test_mode,

  input  logic [1:0]   record_valid,
  input  logic [127:0] record_0,
  input  logic [127:0] record_1,
  output logic         record_ready,

  output logic         trc_valid,
  output logic [63:0]  trc_data,
  input  logic         trc_ready
);

  localparam logic [2:0] KIND_HIT = 3'd0;
  localparam logic [2:0] KIND_MISS = 3'd1;
  localparam logic [2:0] KIND_DRAIN = 3'd2;
  localparam logic [2:0] KIND_END = 3'd3;
  localparam logic [2:0] KIND_SYNC = 3'd4;

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int TREE_WIDTH = 1 << POINTER_WIDTH;

  logic [127:0]             record [2];
  logic [2:0]               kind [2];
  logic [1:0]               has_target;
  logic [47:0]              lane_reference [2];
  logic [47:0]              reference_after;
  logic [47:0]              reference_q;
  logic [121:0]             packet [2];
  logic [6:0]               packet_length [2];
  logic [1:0]               packet_sync;
  logic [1:0]               packet_end;

  logic [1:0]               slot_valid_q;
  logic [121:0]             slot_packet_q [2];
  logic [6:0]               slot_length_q [2];
  logic [1:0]               slot_sync_q;
  logic [1:0]               slot_end_q;

  logic [191:0]             accumulator_q;
  logic [191:0]             accumulator_next;
  logic [7:0]               fill_q;
  logic [7:0]               fill_next;
  logic [2:0]               prefix_q;
  logic [2:0]               prefix_next;
  logic [63:0]              old_high_q;
  logic [63:0]              body_low_q;
  logic [63:0]              prefix_beat;
  logic                     port_free;
  logic                     sync_first;
  logic                     sync_second;
  logic                     sync_taken;
  logic [121:0]             sync_packet;
  logic [7:0]               before_sync;
  logic                     end_needed;
  logic [127:0]             end_bits;
  logic [127:0]             old_bits;
  logic [1:0]               old_beats;
  logic                     emit_prefix;
  logic                     emit_bits;
  logic [7:0]               residue;
  logic                     take_plain_0;
  logic                     take_plain_1;
  logic                     take_after_sync;
  logic                     take_0;
  logic                     take_1;
  logic [7:0]               pair_length;
  logic [8:0]               plain_sum_0;
  logic [8:0]               plain_sum_1;
  logic [7:0]               intake_length;
  logic                     end_taken;
  logic [127:0]             second_packet;
  logic [127:0]             merged;
  logic [127:0]             front;
  logic [191:0]             inserted;
  logic [191:0]             after_sync;
  logic [7:0]               after_sync_length;
  logic [7:0]               sum;
  logic [7:0]               padded;

  logic                     fifo_write;
  logic [63:0]              fifo_write_data;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   fifo_count_q;
  logic                     fifo_full;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_clock;
  logic [63:0]              entry_data [DEPTH];
  logic [63:0]              tree [TREE_WIDTH];
  logic [63:0]              head_data;
  logic                     offer_load;
  logic                     trc_valid_q;
  logic [63:0]              trc_data_q;

  assign record[0] = record_0;
  assign record[1] = record_1;

  // Pick up the record kinds and targets
  for (genvar lane = 0; lane < 2; lane++) begin : decode
    assign kind[lane] = record[lane][127:125];
    assign has_target[lane] = record[lane][64] & ((kind[lane] == KIND_HIT) | (kind[lane] == KIND_MISS) | (kind[lane] == KIND_DRAIN));
  end

  // Chain the compression reference through the pair
  // Every sync sets the reference to its own address, so a decoder can start at any sync.
  always_comb begin
    lane_reference[0] = reference_q;
    if ((kind[0] == KIND_SYNC) | has_target[0]) begin
      lane_reference[1] = record[0][113:66];
    end else begin
      lane_reference[1] = reference_q;
    end
  end

  always_comb begin
    if ((kind[1] == KIND_SYNC) | has_target[1]) begin
      reference_after = record[1][113:66];
    end else begin
      reference_after = lane_reference[1];
    end
  end

  // Encode each record into packet bits and a length
  for (genvar lane = 0; lane < 2; lane++) begin : encode
    logic [47:0]  target;
    logic [47:0]  difference;
    logic [5:0]   byte_differs;
    logic         repeated;
    logic [2:0]   last_byte;
    logic [5:0]   byte_keep;
    logic [47:0]  byte_mask;
    logic [53:0]  target_field;
    logic [6:0]   target_length;
    logic [5:0]   last_outcome;
    logic [47:0]  outcome_mask;
    logic [101:0] literal_body;
    logic [9:0]   check;

    assign target = record[lane][113:66];

    // Compare the target with the reference by bytes
    assign difference = target ^ lane_reference[lane];

    for (genvar index = 0; index < 6; index++) begin : compare
      assign byte_differs[index] = |difference[8 * index +: 8];
      assign byte_mask[8 * index +: 8] = {8{byte_keep[index]}};
    end

    assign repeated = byte_differs == 6'd0;
    assign byte_keep = ~(6'b111110 << last_byte);

    always_comb begin
      last_byte = 3'd0;
      for (int index = 1; index < 6; index++) begin
        if (byte_differs[index]) begin
          last_byte = 3'(index);
        end
      end
    end

    // Build the target field
    always_comb begin
      if (~has_target[lane]) begin
        target_field = 54'd0;
        target_length = 7'd1;
      end else if (repeated) begin
        target_field = {51'd0, 1'b1, record[lane][65], 1'b1};
        target_length = 7'd3;
      end else begin
        target_field = {target & byte_mask, last_byte, 1'b0, record[lane][65], 1'b1};
        target_length = 7'd14 + {1'b0, last_byte, 3'd0};
      end
    end

    // Put the target field behind the outcome bits
    assign last_outcome = record[lane][53:48];
    assign check = record[lane][63:54];

    assign outcome_mask = ~({{47{1'b1}}, 1'b0} << last_outcome);

    assign literal_body = {54'd0, record[lane][47:0] & outcome_mask} | ({47'd0, target_field, 1'b0} << last_outcome);

    // Select the packet of the record kind
    always_comb begin
      packet[lane] = 122'd0;
      packet_length[lane] = 7'd0;
      case (kind[lane])
        KIND_HIT: begin
          packet[lane] = {56'd0, target_field, record[lane][9:0], 2'b00};
          packet_length[lane] = 7'd12 + target_length;
        end
        KIND_MISS: begin
          packet[lane] = {1'b0, literal_body, check, last_outcome, 3'b010};
          packet_length[lane] = 7'd20 + {1'b0, last_outcome} + target_length;
        end
        KIND_DRAIN: begin
          packet[lane] = {literal_body, check, last_outcome, 4'b0110};
          packet_length[lane] = 7'd21 + {1'b0, last_outcome} + target_length;
        end
        KIND_END: begin
          packet[lane] = {118'd0, 4'b1110};
          packet_length[lane] = 7'd4;
        end
        KIND_SYNC: begin
          packet[lane] = {6'd0, record[lane][63:0], record[lane][113:66], record[lane][114], record[lane][65:64], 1'b0};
          packet_length[lane] = 7'd116;
        end
        default: begin
          packet[lane] = 122'd0;
          packet_length[lane] = 7'd0;
        end
      endcase
    end

    assign packet_sync[lane] = kind[lane] == KIND_SYNC;
    assign packet_end[lane] = kind[lane] == KIND_END;
  end

  // Hold the encoded pair
  assign record_ready = ~buf_hold_trc & (~slot_valid_q[0] | (take_0 & (take_1 | ~slot_valid_q[1])));

  always_ff @(posedge clk_trc) begin
    if (buf_hold_trc) begin
      slot_valid_q <= 2'b00;
      reference_q <= 48'd0;
    end else if (record_ready) begin
      slot_valid_q <= record_valid;
      if (record_valid[0]) begin
        reference_q <= record_valid[1] ? reference_after : lane_reference[1];
      end
    end else if (take_0) begin
      slot_valid_q <= {1'b0, slot_valid_q[1]};
    end
  end

  always_ff @(posedge clk_trc) begin
    if (record_ready) begin
      slot_packet_q[0] <= packet[0];
      slot_packet_q[1] <= packet[1];
      slot_length_q[0] <= packet_length[0];
      slot_length_q[1] <= packet_length[1];
      slot_sync_q <= packet_sync;
      slot_end_q <= packet_end;
    end else if (take_0) begin
      slot_packet_q[0] <= slot_packet_q[1];
      slot_length_q[0] <= slot_length_q[1];
      slot_sync_q[0] <= slot_sync_q[1];
      slot_end_q[0] <= slot_end_q[1];
    end
  end

  // Take a sync together with the other record of the pair
  // The bits ahead of the sync, its ones and its first body beat go out as prefix beats while
  // the accumulator goes on taking records. Zero padding must follow an END code, because an
  // index of way 0, set 0 without a target is thirteen zero bits and would read as padding.
  assign port_free = ~buf_hold_trc & ~fifo_full;
  assign pair_length = {1'b0, slot_length_q[0]} + {1'b0, slot_length_q[1]};
  assign sync_first = port_free & (prefix_q == 3'd0) & slot_valid_q[0] & slot_sync_q[0] & (fill_q <= 8'd124);
  assign sync_second = port_free & (prefix_q == 3'd0) & slot_valid_q[0] & ~slot_sync_q[0] & ~slot_end_q[0] & slot_valid_q[1] & slot_sync_q[1] & (({1'b0, fill_q} + {2'd0, slot_length_q[0]}) <= 9'd124);
  assign sync_taken = sync_first | sync_second;
  assign sync_packet = sync_first ? slot_packet_q[0] : slot_packet_q[1];

  // Send prefix beats first, then full beats of the accumulator
  assign emit_prefix = port_free & (prefix_q != 3'd0);
  assign emit_bits = port_free & (prefix_q == 3'd0) & ~sync_taken & (fill_q >= 8'd64);
  assign residue = emit_bits ? fill_q - 8'd64 : fill_q;

  // Take one or both packets while they fit in the accumulator
  assign plain_sum_0 = {1'b0, residue} + {2'd0, slot_length_q[0]};
  assign plain_sum_1 = {1'b0, residue} + {1'b0, pair_length};
  assign take_plain_0 = ~buf_hold_trc & ~sync_taken & slot_valid_q[0] & ~slot_sync_q[0] & (plain_sum_0 <= 9'd192);
  assign take_plain_1 = take_plain_0 & slot_valid_q[1] & ~slot_end_q[0] & ~slot_sync_q[1] & (pair_length <= 8'd128) & (plain_sum_1 <= 9'd192);
  assign take_after_sync = sync_first & slot_valid_q[1] & ~slot_sync_q[1];
  assign take_0 = take_plain_0 | sync_taken;
  assign take_1 = take_plain_1 | sync_second | take_after_sync;

  // Place the packets ahead of a sync, or the plain pair, behind the bits left
  assign second_packet = take_plain_1 ? {6'd0, slot_packet_q[1]} : 128'd0;
  assign merged = {6'd0, slot_packet_q[0]} | (second_packet << slot_length_q[0]);

  always_comb begin
    if (sync_first) begin
      front = 128'd0;
    end else if (sync_second) begin
      front = {6'd0, slot_packet_q[0]};
    end else begin
      front = merged;
    end
  end

  assign inserted = {64'd0, front} << residue;

  // Close the bits ahead of a sync
  assign before_sync = sync_second ? fill_q + {1'b0, slot_length_q[0]} : fill_q;
  assign end_needed = before_sync[5:0] != 6'd0;
  assign end_bits = end_needed ? ({124'd0, 4'b1110} << before_sync[6:0]) : 128'd0;
  assign old_bits = accumulator_q[127:0] | inserted[127:0] | end_bits;

  always_comb begin
    if (before_sync == 8'd0) begin
      old_beats = 2'd0;
    end else if (before_sync + (end_needed ? 8'd4 : 8'd0) > 8'd64) begin
      old_beats = 2'd2;
    end else begin
      old_beats = 2'd1;
    end
  end

  // Start the accumulator again behind the sync body's first beat
  assign after_sync = {140'd0, sync_packet[115:64]} | (take_after_sync ? ({70'd0, slot_packet_q[1]} << 52) : 192'd0);
  assign after_sync_length = take_after_sync ? 8'd52 + {1'b0, slot_length_q[1]} : 8'd52;

  assign intake_length = take_plain_1 ? pair_length : {1'b0, slot_length_q[0]};
  assign end_taken = slot_end_q[0] | (take_plain_1 & slot_end_q[1]);
  assign sum = sync_taken ? after_sync_length : residue + intake_length;

  // Pad to the beat boundary after an end packet
  assign padded = (sum[5:0] == 6'd0) ? sum : {sum[7:6] + 2'd1, 6'd0};

  always_comb begin
    if (sync_taken) begin
      fill_next = (take_after_sync & slot_end_q[1]) ? padded : sum;
    end else if (~take_plain_0) begin
      fill_next = residue;
    end else if (end_taken) begin
      fill_next = padded;
    end else begin
      fill_next = sum;
    end
  end

  always_comb begin
    if (sync_taken) begin
      accumulator_next = after_sync;
    end else begin
      accumulator_next = emit_bits ? {64'd0, accumulator_q[191:64]} : accumulator_q;
      if (take_plain_0) begin
        accumulator_next = accumulator_next | inserted;
      end
    end
  end

  // Count the prefix beats still owed after this cycle's write
  always_comb begin
    if (sync_taken) begin
      prefix_next = 3'd2 + {1'b0, old_beats};
    end else if (emit_prefix) begin
      prefix_next = prefix_q - 3'd1;
    end else begin
      prefix_next = prefix_q;
    end
  end

  always_ff @(posedge clk_trc) begin
    if (buf_hold_trc) begin
      accumulator_q <= 192'd0;
      fill_q <= 8'd0;
      prefix_q <= 3'd0;
    end else begin
      accumulator_q <= accumulator_next;
      fill_q <= fill_next;
      prefix_q <= prefix_next;
    end
  end

  always_ff @(posedge clk_trc) begin
    if (sync_taken) begin
      old_high_q <= old_bits[127:64];
      body_low_q <= sync_packet[63:0];
    end
  end

  // Order the prefix beats: the second beat ahead of the sync, two beats of ones, the body
  always_comb begin
    if (prefix_q == 3'd4) begin
      prefix_beat = old_high_q;
    end else if (prefix_q == 3'd1) begin
      prefix_beat = body_low_q;
    end else begin
      prefix_beat = {64{1'b1}};
    end
  end

  // Write one beat a cycle into the output FIFO
  assign fifo_write = emit_prefix | emit_bits | sync_taken;

  always_comb begin
    if (sync_taken) begin
      fifo_write_data = (old_beats != 2'd0) ? old_bits[63:0] : {64{1'b1}};
    end else if (emit_prefix) begin
      fifo_write_data = prefix_beat;
    end else begin
      fifo_write_data = accumulator_q[63:0];
    end
  end
  assign fifo_full = fifo_count_q == COUNT_WIDTH'(DEPTH);

  for (genvar index = 0; index < DEPTH; index++) begin : entry
    assign entry_write[index] = fifo_write & (write_pointer_q == POINTER_WIDTH'(index));

    logic [63:0] value_q;

    always_ff @(posedge entry_clock[index]) begin
      value_q <= fifo_write_data;
    end

    assign entry_data[index] = value_q;
  end

  trenc_clock_gate u_entry_gate [DEPTH-1:0] (
    .clk         (clk_trc),
    .enable      (entry_write),
    .test_enable (test_mode),
    .gclk        (entry_clock)
  );

  // Select the head entry through a tree of 2:1 multiplexers
  always_comb begin
    for (int leaf = 0; leaf < TREE_WIDTH; leaf++) begin
      tree[leaf] = (leaf < DEPTH) ? entry_data[leaf] : 64'd0;
    end
    for (int level = 0; level < POINTER_WIDTH; level++) begin
      for (int node = 0; node < TREE_WIDTH / 2; node++) begin
        if (node < (TREE_WIDTH >> (level + 1))) begin
          tree[node] = read_pointer_q[level] ? tree[2 * node + 1] : tree[2 * node];
        end
      end
    end
    head_data = tree[0];
  end

  // Move the FIFO pointers
  assign offer_load = ~buf_hold_trc & (fifo_count_q != COUNT_WIDTH'(0)) & (~trc_valid_q | trc_ready);

  always_ff @(posedge clk_trc) begin
    if (buf_hold_trc) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (offer_load) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + COUNT_WIDTH'(fifo_write) - COUNT_WIDTH'(offer_load);
    end
  end

  // Offer the head beat on the trace bus
  // A core-only reset holds the buffer unit but leaves the offered beat in place until
  // the funnel takes it, because valid must not fall before the transfer completes.
  always_ff @(posedge clk_trc) begin
    if (rst_trc) begin
      trc_valid_q <= 1'b0;
      trc_data_q <= 64'd0;
    end else if (offer_load) begin
      trc_valid_q <= 1'b1;
      trc_data_q <= head_data;
    end else if (trc_ready) begin
      trc_valid_q <= 1'b0;
    end
  end

  // Withdraw valid in the first cycle of a trace reset
  assign trc_valid = trc_valid_q & ~rst_trc;
  assign trc_data = trc_data_q;

endmodule
