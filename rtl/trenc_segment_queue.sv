// Segment queue

module trenc_segment_queue (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic [1:0]   write_valid,
  input  logic [3:0]   write_kind,
  input  logic [127:0] write_entry,
  input  logic [13:0]  write_set,
  input  logic [1:0]   write_tgt_valid,
  input  logic [1:0]   write_tgt_kind,
  input  logic [95:0]  write_target,
  input  logic [3:0]   write_sync_reason,
  input  logic [1:0]   write_restart,
  input  logic         issue_ok,
  output logic         head_valid,
  output logic         issue,
  output logic [1:0]   head_kind,
  output logic [63:0]  head_entry,
  output logic [6:0]   head_set,
  output logic         head_tgt_valid,
  output logic         head_tgt_kind,
  output logic [47:0]  head_target,
  output logic [1:0]   head_sync_reason,
  output logic         head_restart,
  output logic         rt_stall_req,
  output logic         queue_nearly_full
);

  localparam int DEPTH = 16;

  // A group presented in cycle c is written at the end of cycle c+2, and it may be presented only
  // if the stall request was 0 in cycle c-2. A stall in cycle s therefore removes the write at the
  // end of cycle s+4, and the request counts the stalls of the last four cycles as entries
  // already gone. Without that a run of stalls lasted five cycles and emptied the queue.
  localparam int STALL_THRESHOLD = 5;

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] entry;
    logic [6:0]  set;
    logic        tgt_valid;
    logic        tgt_kind;
    logic [47:0] target;
    logic [1:0]  sync_reason;
    logic        restart;
  } queue_entry_t;

  queue_entry_t           slot_q [DEPTH];
  logic [DEPTH-1:0]       occupied_q;
  logic                   stall_q;
  logic [2:0]             stall_history_q;
  logic [2:0]             stalls_pending;
  logic                   stall_next;
  queue_entry_t           incoming [2];

  // Split the two write ports
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      incoming[port].kind = write_kind[2 * port +: 2];
      incoming[port].entry = write_entry[64 * port +: 64];
      incoming[port].set = write_set[7 * port +: 7];
      incoming[port].tgt_valid = write_tgt_valid[port];
      incoming[port].tgt_kind = write_tgt_kind[port];
      incoming[port].target = write_target[48 * port +: 48];
      incoming[port].sync_reason = write_sync_reason[2 * port +: 2];
      incoming[port].restart = write_restart[port];
    end
  end

  assign issue = occupied_q[0] & issue_ok;

  // Choose each slot's source
  // The occupied bits form a thermometer code, so the first free slot after the issue is found locally.
  logic [DEPTH-1:0] select_hold;
  logic [DEPTH-1:0] select_shift;
  logic [DEPTH-1:0] select_first;
  logic [DEPTH-1:0] select_second;
  logic [DEPTH-1:0] occupied_next;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      logic above;
      logic below;
      logic below_two;
      logic at_count;
      logic at_count_plus_one;
      logic at_count_minus_one;
      above = (index + 1 < DEPTH) ? occupied_q[(index + 1) % DEPTH] : 1'b0;
      below = (index == 0) ? 1'b1 : occupied_q[(index + DEPTH - 1) % DEPTH];
      below_two = (index < 2) ? (index == 1) : occupied_q[(index + DEPTH - 2) % DEPTH];
      at_count = ~occupied_q[index] & below;
      at_count_plus_one = (index != 0) & ~occupied_q[index] & ~below & below_two;
      at_count_minus_one = occupied_q[index] & ~above;
      select_hold[index] = ~issue & occupied_q[index];
      select_shift[index] = issue & above;
      select_first[index] = write_valid[0] & (issue ? at_count_minus_one : at_count);
      select_second[index] = write_valid[1] & (issue ? at_count : at_count_plus_one);
      occupied_next[index] = select_hold[index] | select_shift[index] | select_first[index] | select_second[index];
    end
  end

  // Load the slots
  always_ff @(posedge clk_core) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (select_shift[index]) begin
        slot_q[index] <= slot_q[(index + 1) % DEPTH];
      end else if (select_first[index]) begin
        slot_q[index] <= incoming[0];
      end else if (select_second[index]) begin
        slot_q[index] <= incoming[1];
      end
    end
  end

  // Request a stall while the entries less the stalls still on their way reach the threshold
  assign stalls_pending = {2'd0, stall_q} + {2'd0, stall_history_q[0]} + {2'd0, stall_history_q[1]} + {2'd0, stall_history_q[2]};

  always_comb begin
    stall_next = 1'b0;
    for (int pending = 0; pending <= 4; pending++) begin
      if (stalls_pending == 3'(pending)) begin
        stall_next = occupied_next[STALL_THRESHOLD - 1 + pending];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      occupied_q <= '0;
      stall_q <= 1'b0;
      stall_history_q <= '0;
    end else begin
      occupied_q <= occupied_next;
      stall_q <= stall_next;
      stall_history_q <= {stall_history_q[1:0], stall_q};
    end
  end

  // Flag a write with no free slot
  // The first entry finds none in a full queue that does not issue, the second in a queue
  // that holds 16 entries without it.
  logic write_lost;

  assign write_lost = (write_valid[0] & ~issue & occupied_q[DEPTH - 1])
                    | (write_valid[1] & (issue ? occupied_q[DEPTH - 1] : occupied_q[DEPTH - 2]));

  // Check only once a reset has been seen, because every register starts at a random value
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!write_lost);
    end
  end

  // Drive the head from slot 0
  assign head_valid = occupied_q[0];
  assign head_kind = slot_q[0].kind;
  assign head_entry = slot_q[0].entry;
  assign head_set = slot_q[0].set;
  assign head_tgt_valid = slot_q[0].tgt_valid;
  assign head_tgt_kind = slot_q[0].tgt_kind;
  assign head_target = slot_q[0].target;
  assign head_sync_reason = slot_q[0].sync_reason;
  assign head_restart = slot_q[0].restart;
  assign rt_stall_req = stall_q;
  assign queue_nearly_full = occupied_q[DEPTH - 2];

endmodule
