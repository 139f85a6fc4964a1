// Debug link and configuration registers

module trenc_debug_link (
  input  logic        clk_dbg,
  input  logic        rst_dbg,

  input  logic        dbg_in_valid,
  // Command bits 30 to 8 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] dbg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dbg_in_ready,
  output logic        dbg_out_valid,
  output logic [31:0] dbg_out_data,
  input  logic        dbg_out_ready,

  output logic        cfg_enable,
  output logic [15:0] cfg_sync_period,
  output logic        status_error_clear,
  input  logic        status_error,
  input  logic        status_enabled,
  input  logic        status_buffer_empty
);

  localparam logic [7:0]  ADDRESS_ID          = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL        = 8'h01;
  localparam logic [7:0]  ADDRESS_SYNC_PERIOD = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS      = 8'h03;
  localparam logic [31:0] ID_VALUE            = 32'h54524E43;
  localparam logic [15:0] SYNC_PERIOD_RESET   = 16'd256;

  logic        in_ready_q;
  logic        out_valid_q;
  logic        expect_data_q;
  logic [7:0]  address_q;
  logic        in_take;
  logic        out_take;
  logic        command_take;
  logic        command_write;
  logic        data_take;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic [31:0] status_value;
  logic [31:0] ctrl_write_value;
  logic [31:0] sync_period_write_value;
  logic [31:0] status_write_value;

  // Close both handshakes in the first cycle of a debug reset. The reset
  // register rises at an edge, so the gated outputs change only at edges.
  assign dbg_in_ready = in_ready_q & ~rst_dbg;
  assign dbg_out_valid = out_valid_q & ~rst_dbg;

  assign in_take = dbg_in_valid & dbg_in_ready;
  assign out_take = dbg_out_valid & dbg_out_ready;
  assign command_take = in_take & ~expect_data_q;
  assign command_write = dbg_in_data[31];
  assign data_take = in_take & expect_data_q;

  // Read the addressed register
  assign status_value = {29'd0, status_buffer_empty, status_enabled, status_error};
  assign read_address = dbg_in_data[7:0];

  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'd0, cfg_enable};
      ADDRESS_SYNC_PERIOD: read_value = {16'd0, cfg_sync_period};
      ADDRESS_STATUS: read_value = status_value;
      default: read_value = 32'd0;
    endcase
  end

  // Form the value after a write
  assign ctrl_write_value = {31'd0, dbg_in_data[0]};
  assign sync_period_write_value = {16'd0, dbg_in_data[15:0]};
  assign status_write_value = {29'd0, status_buffer_empty, status_enabled, status_error & ~dbg_in_data[0]};

  always_comb begin
    case (address_q)
      ADDRESS_ID: write_value = ID_VALUE;
      ADDRESS_CTRL: write_value = ctrl_write_value;
      ADDRESS_SYNC_PERIOD: write_value = sync_period_write_value;
      ADDRESS_STATUS: write_value = status_write_value;
      default: write_value = 32'd0;
    endcase
  end

  // Track the command sequence
  always_ff @(posedge clk_dbg) begin
    if (rst_dbg) begin
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      expect_data_q <= 1'b0;
    end else begin
      if (command_take && command_write) begin
        expect_data_q <= 1'b1;
      end else if (data_take) begin
        expect_data_q <= 1'b0;
      end

      if ((command_take && !command_write) || data_take) begin
        in_ready_q <= 1'b0;
        out_valid_q <= 1'b1;
      end else if (out_take || !out_valid_q) begin
        in_ready_q <= 1'b1;
        out_valid_q <= 1'b0;
      end
    end
  end

  // Hold the write address
  always_ff @(posedge clk_dbg) begin
    if (command_take) begin
      address_q <= read_address;
    end
  end

  // Load the response
  always_ff @(posedge clk_dbg) begin
    if (command_take && !command_write) begin
      dbg_out_data <= read_value;
    end else if (data_take) begin
      dbg_out_data <= write_value;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk_dbg) begin
    if (rst_dbg) begin
      cfg_enable <= 1'b0;
      cfg_sync_period <= SYNC_PERIOD_RESET;
      status_error_clear <= 1'b0;
    end else begin
      status_error_clear <= 1'b0;
      if (data_take) begin
        case (address_q)
          ADDRESS_CTRL: cfg_enable <= dbg_in_data[0];
          ADDRESS_SYNC_PERIOD: cfg_sync_period <= dbg_in_data[15:0];
          ADDRESS_STATUS: status_error_clear <= dbg_in_data[0];
          default: ;
        endcase
      end
    end
  end

endmodule
