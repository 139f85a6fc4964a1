// Anchor sync order at the queue head

module anchor_order (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_dbg_core,
  input  logic [3:0]   rt_valid,
  input  logic [7:0]   rt_type,
  input  logic [3:0]   rt_taken,
  input  logic [191:0] rt_target,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_sync_period,
  input  logic         status_error_clear,
  input  logic         buf_hold_core,
  input  logic         issue_ok
);

  localparam logic [1:0] KIND_SEGMENT = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;

  logic         rt_stall_req;
  logic         queue_nearly_full;
  logic         status_error;
  logic         status_enabled;
  logic [1:0]   write_valid;
  logic [3:0]   write_kind;
  logic [127:0] write_entry;
  logic [13:0]  write_set;
  logic [1:0]   write_tgt_valid;
  logic [1:0]   write_tgt_kind;
  logic [95:0]  write_target;
  logic [3:0]   write_sync_reason;
  logic [1:0]   write_restart;
  logic         head_valid;
  logic         issue;
  logic [1:0]   head_kind;
  logic [63:0]  head_entry;
  logic [6:0]   head_set;
  logic         head_tgt_valid;
  logic         head_tgt_kind;
  logic [47:0]  head_target;
  logic [1:0]   head_sync_reason;
  logic         head_restart;

  trenc_path_builder u_path_builder (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .rst_dbg_core       (rst_dbg_core),
    .rt_valid           (rt_valid),
    .rt_type            (rt_type),
    .rt_taken           (rt_taken),
    .rt_target          (rt_target),
    .cfg_enable         (cfg_enable),
    .cfg_sync_period    (cfg_sync_period),
    .status_error_clear (status_error_clear),
    .buf_hold_core      (buf_hold_core),
    .stall_request      (rt_stall_req),
    .queue_nearly_full  (queue_nearly_full),
    .status_error       (status_error),
    .status_enabled     (status_enabled),
    .write_valid        (write_valid),
    .write_kind         (write_kind),
    .write_entry        (write_entry),
    .write_set          (write_set),
    .write_tgt_valid    (write_tgt_valid),
    .write_tgt_kind     (write_tgt_kind),
    .write_target       (write_target),
    .write_sync_reason  (write_sync_reason),
    .write_restart      (write_restart)
  );

  trenc_segment_queue u_segment_queue (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .write_valid       (write_valid),
    .write_kind        (write_kind),
    .write_entry       (write_entry),
    .write_set         (write_set),
    .write_tgt_valid   (write_tgt_valid),
    .write_tgt_kind    (write_tgt_kind),
    .write_target      (write_target),
    .write_sync_reason (write_sync_reason),
    .write_restart     (write_restart),
    .issue_ok          (issue_ok),
    .head_valid        (head_valid),
    .issue             (issue),
    .head_kind         (head_kind),
    .head_entry        (head_entry),
    .head_set          (head_set),
    .head_tgt_valid    (head_tgt_valid),
    .head_tgt_kind     (head_tgt_kind),
    .head_target       (head_target),
    .head_sync_reason  (head_sync_reason),
    .head_restart      (head_restart),
    .rt_stall_req      (rt_stall_req),
    .queue_nearly_full (queue_nearly_full)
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

  // Track the anchor sync after a core reset
  logic waiting = 1'b1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      waiting <= 1'b1;
    end else if (issue && (head_kind == KIND_SYNC)) begin
      waiting <= 1'b0;
    end
  end

  // Issue no segment before the anchor sync
  always_comb begin
    if ((cycle >= 3'd3) && !rst_core && waiting && issue) begin
      assert (head_kind != KIND_SEGMENT);
    end
  end

  // Find syncs in the queue and on the write port
  logic [15:0] sync_slot;
  logic [15:0] segment_slot;
  logic [15:0] sync_below;
  logic        sync_queued;
  logic        sync_written;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      sync_slot[index] = u_segment_queue.occupied_q[index] && (u_segment_queue.slot_q[index].kind == KIND_SYNC);
      segment_slot[index] = u_segment_queue.occupied_q[index] && (u_segment_queue.slot_q[index].kind == KIND_SEGMENT);
    end
    sync_below[0] = 1'b0;
    for (int index = 1; index < 16; index++) begin
      sync_below[index] = sync_below[index - 1] | sync_slot[index - 1];
    end
  end

  assign sync_queued = |sync_slot;
  assign sync_written = (write_valid[0] && (write_kind[1:0] == KIND_SYNC)) || (write_valid[1] && (write_kind[3:2] == KIND_SYNC));

  // Order the queue behind its sync while waiting
  always_comb begin
    if (cycle == 3'd7) begin
      assert ((u_segment_queue.occupied_q & (u_segment_queue.occupied_q + 16'd1)) == 16'd0);
      if (waiting) begin
        assert ((segment_slot & ~sync_below) == 16'd0);
        if (write_valid[0] && (write_kind[1:0] == KIND_SEGMENT)) begin
          assert (sync_queued);
        end
        if (write_valid[1] && (write_kind[3:2] == KIND_SEGMENT)) begin
          assert (sync_queued || (write_valid[0] && (write_kind[1:0] == KIND_SYNC)));
        end
        if (!u_path_builder.anchor_q) begin
          assert (sync_queued || sync_written);
        end
      end
    end
  end

endmodule
