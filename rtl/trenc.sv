// Towanda-TRENC top level

module trenc (
  input  logic         clk_core,
  input  logic         div_phase,
  input  logic         rst_core_n,
  input  logic         rst_trc_n,
  input  logic         rst_dbg_n,

  input  logic [3:0]   rt_valid,
  input  logic [7:0]   rt_type,
  input  logic [3:0]   rt_taken,
  input  logic [191:0] rt_target,
  output logic         rt_stall_req,

  output logic         trc_valid,
  output logic [63:0]  trc_data,
  input  logic         trc_ready,

  input  logic         dbg_in_valid,
  input  logic [31:0]  dbg_in_data,
  output logic         dbg_in_ready,
  output logic         dbg_out_valid,
  output logic [31:0]  dbg_out_data,
  input  logic         dbg_out_ready,

  input  logic         clk_ts,
  input  logic [63:0]  ts_gray,

  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Output FIFO depth: the first synthesis projected about 55,000 cells with hold buffers at 24
  // entries, so the depth takes the smallest value of its range to come nearest 48,000
  localparam int FIFO_DEPTH = 16;

  logic clk_trc;
  logic clk_dbg;
  logic rst_core;
  logic rst_trc;
  logic rst_dbg;
  logic rst_dbg_core;

  // Configuration and status
  logic        cfg_enable;
  logic [15:0] cfg_sync_period;
  logic        status_error;
  logic        status_error_clear;
  logic        status_enabled;
  logic        status_buffer_empty;
  logic        queue_nearly_full;

  // Path builder to segment queue
  logic [1:0]   write_valid;
  logic [3:0]   write_kind;
  logic [127:0] write_entry;
  logic [13:0]  write_set;
  logic [1:0]   write_tgt_valid;
  logic [1:0]   write_tgt_kind;
  logic [95:0]  write_target;
  logic [3:0]   write_sync_reason;
  logic [1:0]   write_restart;

  // Segment queue head
  logic        head_valid;
  logic        issue;
  logic        issue_ok;
  logic [1:0]  head_kind;
  logic [63:0] head_entry;
  logic [6:0]  head_set;
  logic        head_tgt_valid;
  logic        head_tgt_kind;
  logic [47:0] head_target;
  logic [1:0]  head_sync_reason;
  logic        head_restart;

  // Dictionary records and buffer
  logic [63:0]  ts_binary;
  logic         rec_valid;
  logic [127:0] rec;
  logic         buf_hold_core;
  logic         buf_hold_trc;
  logic [1:0]   record_valid;
  logic [127:0] record_0;
  logic [127:0] record_1;
  logic         record_ready;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  trenc_clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .div_phase    (div_phase),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_trc_n    (rst_trc_n),
    .rst_dbg_n    (rst_dbg_n),
    .clk_trc      (clk_trc),
    .clk_dbg      (clk_dbg),
    .rst_core     (rst_core),
    .rst_trc      (rst_trc),
    .rst_dbg      (rst_dbg),
    .rst_dbg_core (rst_dbg_core)
  );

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

  trenc_dictionary u_dictionary (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .head_valid  (head_valid),
    .issue       (issue),
    .kind        (head_kind),
    .entry       (head_entry),
    .set         (head_set),
    .tgt_valid   (head_tgt_valid),
    .tgt_kind    (head_tgt_kind),
    .target      (head_target),
    .sync_reason (head_sync_reason),
    .restart     (head_restart),
    .ts_binary   (ts_binary),
    .rec_valid   (rec_valid),
    .rec         (rec)
  );

  trenc_path_buffer u_path_buffer (
    .clk_core            (clk_core),
    .clk_trc             (clk_trc),
    .rst_core            (rst_core),
    .rst_trc             (rst_trc),
    .rec_valid           (rec_valid),
    .rec                 (rec),
    .issue               (issue),
    .issue_ok            (issue_ok),
    .buf_hold_core       (buf_hold_core),
    .buf_hold_trc        (buf_hold_trc),
    .status_buffer_empty (status_buffer_empty),
    .record_valid        (record_valid),
    .record_0            (record_0),
    .record_1            (record_1),
    .record_ready        (record_ready)
  );

  trenc_packetizer #(
    .DEPTH (FIFO_DEPTH)
  ) u_packetizer (
    .clk_trc      (clk_trc),
    .rst_trc      (rst_trc),
    .buf_hold_trc (buf_hold_trc),
    .test_mode    (test_mode),
    .record_valid (record_valid),
    .record_0     (record_0),
    .record_1     (record_1),
    .record_ready (record_ready),
    .trc_valid    (trc_valid),
    .trc_data     (trc_data),
    .trc_ready    (trc_ready)
  );

  trenc_timestamp u_timestamp (
    .clk_core  (clk_core),
    .clk_ts    (clk_ts),
    .test_mode (test_mode),
    .rst_core  (rst_core),
    .ts_gray   (ts_gray),
    .ts_binary (ts_binary)
  );

  trenc_debug_link u_debug_link (
    .clk_dbg             (clk_dbg),
    .rst_dbg             (rst_dbg),
    .dbg_in_valid        (dbg_in_valid),
    .dbg_in_data         (dbg_in_data),
    .dbg_in_ready        (dbg_in_ready),
    .dbg_out_valid       (dbg_out_valid),
    .dbg_out_data        (dbg_out_data),
    .dbg_out_ready       (dbg_out_ready),
    .cfg_enable          (cfg_enable),
    .cfg_sync_period     (cfg_sync_period),
    .status_error_clear  (status_error_clear),
    .status_error        (status_error),
    .status_enabled      (status_enabled),
    .status_buffer_empty (status_buffer_empty)
  );

endmodule
