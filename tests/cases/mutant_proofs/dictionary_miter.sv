// Dictionary mutant miter

module dictionary_miter (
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
  input  logic [63:0]  ts_binary
);

  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;

  logic         original_rec_valid;
  logic [127:0] original_rec;
  logic         mutant_rec_valid;
  logic [127:0] mutant_rec;

  trenc_dictionary original (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .head_valid  (head_valid),
    .issue       (issue),
    .kind        (kind),
    .entry       (entry),
    .set         (set),
    .tgt_valid   (tgt_valid),
    .tgt_kind    (tgt_kind),
    .target      (target),
    .sync_reason (sync_reason),
    .restart     (restart),
    .ts_binary   (ts_binary),
    .rec_valid   (original_rec_valid),
    .rec         (original_rec)
  );

  trenc_dictionary_mutant mutant (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .head_valid  (head_valid),
    .issue       (issue),
    .kind        (kind),
    .entry       (entry),
    .set         (set),
    .tgt_valid   (tgt_valid),
    .tgt_kind    (tgt_kind),
    .target      (target),
    .sync_reason (sync_reason),
    .restart     (restart),
    .ts_binary   (ts_binary),
    .rec_valid   (mutant_rec_valid),
    .rec         (mutant_rec)
  );

  // Count cycles from power-on
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk_core) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  // Hold rst_core for the first three cycles
  always_comb begin
    if (cycle < 3'd3) begin
      assume (rst_core);
    end
  end

  // Give both copies of each way the same read data
  always_comb begin
    assume (original.u_way_0.read_data == mutant.u_way_0.read_data);
    assume (original.u_way_1.read_data == mutant.u_way_1.read_data);
    assume (original.u_way_2.read_data == mutant.u_way_2.read_data);
    assume (original.u_way_3.read_data == mutant.u_way_3.read_data);
    assume (original.u_way_4.read_data == mutant.u_way_4.read_data);
    assume (original.u_way_5.read_data == mutant.u_way_5.read_data);
    assume (original.u_way_6.read_data == mutant.u_way_6.read_data);
    assume (original.u_way_7.read_data == mutant.u_way_7.read_data);
  end

  // Compare the ports
  always_comb begin
    if (cycle >= 3'd1) begin
      assert (original_rec_valid == mutant_rec_valid);
    end
    if (cycle >= 3'd3) begin
      assert (original_rec == mutant_rec);
    end
  end

`ifdef ANCHOR_FIRST
  // Track the anchor sync after a core reset
  logic take;
  logic waiting = 1'b1;
  logic [3:1] anchor_age;

  assign take = head_valid & issue;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      waiting <= 1'b1;
      anchor_age <= '0;
    end else begin
      if (take && (kind == KIND_SYNC)) begin
        waiting <= 1'b0;
      end
      anchor_age <= {anchor_age[2:1], waiting & take & (kind == KIND_SYNC)};
    end
  end

  // Take no segment before the anchor sync
  always_comb begin
    if (!rst_core && waiting && take) begin
      assume (kind != KIND_SEGMENT);
    end
  end
`endif

`ifndef PORTS_ONLY
  // Compare the macro writes. The free read data stands in for the macros only
  // while both copies write the same rows with the same data.
  always_comb begin
    if (cycle >= 3'd3) begin
      assert (original.write_enable == mutant.write_enable);
      if (original.write_enable != 8'd0) begin
        assert (original.pending_set[1] == mutant.pending_set[1]);
      end
    end
  end

  // Compare the registers that the mutation cannot reach
  always_comb begin
    if (cycle == 3'd7) begin
      assert (original.stage5_valid == mutant.stage5_valid);
      assert (original.stage5_kind == mutant.stage5_kind);
      assert (original.stage5_entry == mutant.stage5_entry);
      assert (original.stage5_set == mutant.stage5_set);
      assert (original.stage5_tgt_valid == mutant.stage5_tgt_valid);
      assert (original.stage5_tgt_kind == mutant.stage5_tgt_kind);
      assert (original.stage5_target == mutant.stage5_target);
      assert (original.stage5_sync_reason == mutant.stage5_sync_reason);
      assert (original.stage5_restart == mutant.stage5_restart);
      assert (original.g_channel[0].key_q == mutant.g_channel[0].key_q);
      assert (original.g_channel[1].key_q == mutant.g_channel[1].key_q);
      assert (original.g_channel[2].key_q == mutant.g_channel[2].key_q);
      assert (original.g_channel[3].key_q == mutant.g_channel[3].key_q);
      assert (original.g_channel[0].data_q[0] == mutant.g_channel[0].data_q[0]);
      assert (original.g_channel[0].data_q[1] == mutant.g_channel[0].data_q[1]);
      assert (original.g_channel[1].data_q[0] == mutant.g_channel[1].data_q[0]);
      assert (original.g_channel[1].data_q[1] == mutant.g_channel[1].data_q[1]);
      assert (original.g_channel[2].data_q[0] == mutant.g_channel[2].data_q[0]);
      assert (original.g_channel[2].data_q[1] == mutant.g_channel[2].data_q[1]);
      assert (original.g_channel[3].data_q[0] == mutant.g_channel[3].data_q[0]);
      assert (original.g_channel[3].data_q[1] == mutant.g_channel[3].data_q[1]);
      assert (original.stage6_valid == mutant.stage6_valid);
      assert (original.stage6_kind == mutant.stage6_kind);
      assert (original.stage6_entry == mutant.stage6_entry);
      assert (original.stage6_set == mutant.stage6_set);
      assert (original.stage6_tgt_valid == mutant.stage6_tgt_valid);
      assert (original.stage6_tgt_kind == mutant.stage6_tgt_kind);
      assert (original.stage6_target == mutant.stage6_target);
      assert (original.stage6_sync_reason == mutant.stage6_sync_reason);
      assert (original.stage6_restart == mutant.stage6_restart);
      assert (original.same_entry[1] == mutant.same_entry[1]);
      assert (original.same_entry[2] == mutant.same_entry[2]);
      assert (original.same_entry[3] == mutant.same_entry[3]);
      assert (original.same_set[1] == mutant.same_set[1]);
      assert (original.same_set[2] == mutant.same_set[2]);
      assert (original.same_set[3] == mutant.same_set[3]);
      assert (original.record_q == mutant.record_q);
      assert (original.record_valid_q == mutant.record_valid_q);
      assert (original.pending_insert[1] == mutant.pending_insert[1]);
      assert (original.pending_insert[2] == mutant.pending_insert[2]);
      assert (original.pending_insert[3] == mutant.pending_insert[3]);
      assert (original.pending_flush[1] == mutant.pending_flush[1]);
      assert (original.pending_flush[2] == mutant.pending_flush[2]);
      assert (original.pending_select[1] == mutant.pending_select[1]);
      assert (original.pending_select[2] == mutant.pending_select[2]);
      assert (original.pending_select[3] == mutant.pending_select[3]);
      assert (original.pending_set[1] == mutant.pending_set[1]);
      assert (original.pending_set[2] == mutant.pending_set[2]);
      assert (original.pending_entry_2 == mutant.pending_entry_2);
      for (int k = 1; k <= 3; k++) begin
        if (original.pending_insert[k]) begin
          assert (original.pending_way[k] == mutant.pending_way[k]);
        end
      end
    end
  end

`ifdef FIRST_WAY_ORDER
  // Keep way 0 of set 17 valid whenever the set holds an entry
  always_comb begin
    if (cycle == 3'd7) begin
      assert (original.valid_bits == mutant.valid_bits);
      assert (original.stage6_valid_bits == mutant.stage6_valid_bits);
      assert (original.pointer == mutant.pointer);
      assert (original.stage6_pointer == mutant.stage6_pointer);
      if (!original.valid_bits[17][0]) begin
        assert (original.valid_bits[17] == 8'd0);
        assert (original.pointer[17] == 3'd0);
      end
      if (original.pending_insert[1] && (original.pending_set[1] == 7'd17)) begin
        assert (original.pending_way[1] == original.pointer[17]);
      end
    end
  end
`endif

`ifdef ANCHOR_FIRST
  // Hold the table equal once the anchor flush is done
  always_comb begin
    if (cycle == 3'd7) begin
      if (waiting || (anchor_age != 3'd0)) begin
        assert (original.pointer == '0);
        assert (original.valid_bits == '0);
      end else begin
        assert (original.pointer == mutant.pointer);
        assert (original.valid_bits == mutant.valid_bits);
      end
      if (waiting) begin
        assert (!(original.stage5_valid && (original.stage5_kind == KIND_SEGMENT)));
        assert (!(original.stage6_valid && (original.stage6_kind == KIND_SEGMENT)));
        assert (!original.pending_insert[1]);
        assert (!original.pending_insert[2]);
        assert (!original.pending_insert[3]);
      end
    end
  end
`endif

`endif

endmodule
