// Path dictionary

module trenc_dictionary (
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         head_valid,
  input  logic         issue,
  input  logic [1:0]   kind,
  input  logic [63:0]  entry,
  input  logic [6:0]   set,
  input  logic         tgt_valid,
  input  logic         tgt_kind,
  input  logic [47:0]  target,
  input  logic [1:0]   sync_reason,
  input  logic         restart,

  input  logic [63:0]  ts_binary,

  output logic         rec_valid,
  output logic [127:0] rec
);

  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [2:0] RECORD_HIT = 3'd0;
  localparam logic [2:0] RECORD_MISS = 3'd1;
  localparam logic [2:0] RECORD_DRAIN = 3'd2;
  localparam logic [2:0] RECORD_END = 3'd3;
  localparam logic [2:0] RECORD_SYNC = 3'd4;

  // Pending decisions, seen from the segment in stage 6 at cycle t+2 (issued at t):
  // a decision issued at t-k writes its way at the end of cycle t-k+3, and this
  // segment reads the ways at the end of cycle t. A read at the same edge as the
  // write returns old data, so the writes of k = 1, 2 and 3 are missing from the read
  // data. They are compared by bypass and mask the way they overwrite. The valid bits
  // and pointers are read during cycle t+1 and already hold the update of k = 3, so
  // only k = 1 and 2 are corrected. Index k of the pending arrays is this age, and
  // pending 1 is the decision register of stage 7.
  logic        pending_insert [1:3];
  logic        pending_flush [1:2];
  logic [2:0]  pending_way [1:3];
  logic [7:0]  pending_select [1:3];
  logic [6:0]  pending_set [1:2];
  logic [63:0] pending_entry_2;

  logic [127:0] record_q;
  logic         record_valid_q;

  // Read all ways at the head's set
  logic take;

  assign take = head_valid & issue;

  logic [63:0] read_data [8];
  logic [7:0]  write_enable;

  trenc_sram_128x64 u_way_0 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_1 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_2 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_3 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_4 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_5 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_6 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  trenc_sram_128x64 u_way_7 (
    .clk_read      (clk_core),
    .clk_write     (clk_core),
    .read_enable   (take),
    .read_address  (set),
    .read_data     (read_data[7]),
    .write_enable  (write_enable[7]),
    .write_address (pending_set[1]),
    .write_data    (record_q[63:0])
  );

  // Register the head for stage 5
  logic        stage5_valid;
  logic [1:0]  stage5_kind;
  logic [63:0] stage5_entry;
  logic [6:0]  stage5_set;
  logic        stage5_tgt_valid;
  logic        stage5_tgt_kind;
  logic [47:0] stage5_target;
  logic [1:0]  stage5_sync_reason;
  logic        stage5_restart;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= take;
    end
  end

  always_ff @(posedge clk_core) begin
    stage5_kind <= kind;
    stage5_entry <= entry;
    stage5_set <= set;
    stage5_tgt_valid <= tgt_valid;
    stage5_tgt_kind <= tgt_kind;
    stage5_target <= target;
    stage5_sync_reason <= sync_reason;
    stage5_restart <= restart;
  end

  // Compare each pair of ways in its channel
  logic [7:0] way_match;

  for (genvar pair = 0; pair < 4; pair++) begin : g_channel
    logic [63:0] key_q;
    logic [63:0] data_q [2];

    always_ff @(posedge clk_core) begin
      key_q <= stage5_entry;
      data_q[0] <= read_data[2 * pair];
      data_q[1] <= read_data[2 * pair + 1];
    end

    assign way_match[2 * pair] = data_q[0] == key_q;
    assign way_match[2 * pair + 1] = data_q[1] == key_q;
  end

  // Update valid bits and pointers
  logic [127:0][7:0] valid_bits;
  logic [127:0][2:0] pointer;

  for (genvar index = 0; index < 128; index++) begin : g_set
    logic update;

    assign update = pending_insert[1] && (pending_set[1] == 7'(index));

    always_ff @(posedge clk_core) begin
      if (rst_core || pending_flush[1]) begin
        valid_bits[index] <= '0;
        pointer[index] <= '0;
      end else if (update) begin
        valid_bits[index] <= valid_bits[index] | pending_select[1];
        pointer[index] <= pending_way[1] + 3'd1;
      end
    end
  end

  // Register stage 6
  logic        stage6_valid;
  logic [1:0]  stage6_kind;
  logic [63:0] stage6_entry;
  logic [6:0]  stage6_set;
  logic        stage6_tgt_valid;
  logic        stage6_tgt_kind;
  logic [47:0] stage6_target;
  logic [1:0]  stage6_sync_reason;
  logic        stage6_restart;
  logic [7:0]  stage6_valid_bits;
  logic [2:0]  stage6_pointer;
  logic        same_entry [1:3];
  logic        same_set [1:3];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage6_kind <= stage5_kind;
    stage6_entry <= stage5_entry;
    stage6_set <= stage5_set;
    stage6_tgt_valid <= stage5_tgt_valid;
    stage6_tgt_kind <= stage5_tgt_kind;
    stage6_target <= stage5_target;
    stage6_sync_reason <= stage5_sync_reason;
    stage6_restart <= stage5_restart;
  end

  // Read valid bits and pointer of the set
  always_ff @(posedge clk_core) begin
    stage6_valid_bits <= valid_bits[stage5_set];
    stage6_pointer <= pointer[stage5_set];
  end

  // Compare keys with the decisions that will be pending in stage 6. The record
  // carries the entry of every insert, so it serves as the entry of pending 1.
  always_ff @(posedge clk_core) begin
    same_entry[1] <= stage5_entry == stage6_entry;
    same_entry[2] <= stage5_entry == record_q[63:0];
    same_entry[3] <= stage5_entry == pending_entry_2;
    same_set[1] <= stage5_set == stage6_set;
    same_set[2] <= stage5_set == pending_set[1];
    same_set[3] <= stage5_set == pending_set[2];
  end

  // Mask ways that pending inserts overwrote
  logic [7:0] stale;
  logic       flushed;
  logic [7:0] way_hit;

  always_comb begin
    stale = '0;
    for (int k = 1; k <= 3; k++) begin
      if (same_set[k]) begin
        stale = stale | pending_select[k];
      end
    end
  end

  // Clear the valid bits for a flush of pending 1 or 2. Their inserts need no valid
  // correction, because the way they wrote is masked and found by bypass.
  assign flushed = pending_flush[1] | pending_flush[2];
  assign way_hit = way_match & stage6_valid_bits & ~stale & {8{~flushed}};

  // Match pending inserts that no newer flush cut off
  logic [3:1] bypass_hit;

  assign bypass_hit[1] = same_entry[1] & pending_insert[1];
  assign bypass_hit[2] = same_entry[2] & pending_insert[2] & ~pending_flush[1];
  assign bypass_hit[3] = same_entry[3] & pending_insert[3] & ~flushed;

  // Select the hit way
  logic       lookup;
  logic       hit;
  logic       insert;
  logic [2:0] hit_way;

  assign lookup = stage6_valid && (stage6_kind == KIND_SEGMENT);
  assign hit = lookup & ((|way_hit) | (|bypass_hit));
  assign insert = lookup & ~hit;

  // The table holds an entry at most once, so the hit sources are one-hot.
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < 8; w++) begin
      if (way_hit[w]) begin
        hit_way = hit_way | 3'(w);
      end
    end
    for (int k = 1; k <= 3; k++) begin
      if (bypass_hit[k]) begin
        hit_way = hit_way | pending_way[k];
      end
    end
  end

  // Correct the pointer for the two newest decisions
  logic [2:0] insert_way;
  logic [7:0] insert_select;

  always_comb begin
    if (pending_flush[1]) begin
      insert_way = '0;
    end else if (pending_insert[1] && same_set[1]) begin
      insert_way = pending_way[1] + 3'd1;
    end else if (pending_flush[2]) begin
      insert_way = '0;
    end else if (pending_insert[2] && same_set[2]) begin
      insert_way = pending_way[2] + 3'd1;
    end else begin
      insert_way = stage6_pointer;
    end
  end

  always_comb begin
    insert_select = '0;
    insert_select[insert_way] = insert;
  end

  // Form the record
  logic [127:0] record_next;

  always_comb begin
    record_next = '0;
    case (stage6_kind)
      KIND_SEGMENT: begin
        record_next[64] = stage6_tgt_valid;
        record_next[65] = stage6_tgt_kind;
        record_next[113:66] = stage6_target;
        if (hit) begin
          record_next[127:125] = RECORD_HIT;
          record_next[9:0] = {hit_way, stage6_set};
        end else begin
          record_next[127:125] = RECORD_MISS;
          record_next[63:0] = stage6_entry;
        end
      end
      KIND_DRAIN: begin
        record_next[127:125] = RECORD_DRAIN;
        record_next[63:0] = stage6_entry;
        record_next[64] = stage6_tgt_valid;
        record_next[65] = stage6_tgt_kind;
        record_next[113:66] = stage6_target;
      end
      KIND_END: begin
        record_next[127:125] = RECORD_END;
      end
      KIND_SYNC: begin
        record_next[127:125] = RECORD_SYNC;
        record_next[63:0] = ts_binary;
        record_next[65:64] = stage6_sync_reason;
        record_next[113:66] = stage6_target;
        record_next[114] = stage6_restart;
      end
    endcase
  end

  // Register the decision and shift the history
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      record_valid_q <= 1'b0;
      pending_insert[1] <= 1'b0;
      pending_flush[1] <= 1'b0;
      pending_flush[2] <= 1'b0;
      pending_select[1] <= '0;
      for (int k = 2; k <= 3; k++) begin
        pending_insert[k] <= 1'b0;
        pending_select[k] <= '0;
      end
    end else begin
      record_valid_q <= stage6_valid;
      pending_insert[1] <= insert;
      pending_flush[1] <= stage6_valid && (stage6_kind == KIND_SYNC);
      pending_flush[2] <= pending_flush[1];
      pending_select[1] <= insert_select;
      for (int k = 2; k <= 3; k++) begin
        pending_insert[k] <= pending_insert[k - 1];
        pending_select[k] <= pending_select[k - 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    record_q <= record_next;
    pending_way[1] <= insert_way;
    pending_way[2] <= pending_way[1];
    pending_way[3] <= pending_way[2];
    pending_set[1] <= stage6_set;
    pending_set[2] <= pending_set[1];
    pending_entry_2 <= record_q[63:0];
  end

  // Write the insert of the newest decision
  assign write_enable = pending_select[1];

  assign rec_valid = record_valid_q;
  assign rec = record_q;

endmodule
