// Timestamp capture and conversion

module trenc_timestamp (
  input  logic        clk_core,
  input  logic        clk_ts,
  input  logic        test_mode,
  input  logic        rst_core,
  input  logic [63:0] ts_gray,
  output logic [63:0] ts_binary
);

  localparam int GROUPS = 4;
  localparam int GROUP_WIDTH = 16;

  logic        clk_capture;
  logic [63:0] capture_q;
  logic [63:0] gray_core;
  logic [63:0] group_suffix;
  logic [63:0] group_suffix_q;
  logic [GROUPS-1:0] group_parity;
  logic [GROUPS-1:0] upper_parity;
  logic [63:0] binary;

  // Take clk_core in scan so that the capture register shifts
  trenc_clock_mux u_ts_mux (
    .clk0   (clk_ts),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_capture)
  );

  // Capture at the east edge
  always_ff @(posedge clk_capture) begin
    capture_q <= ts_gray;
  end

  // Bring the Gray code into clk_core
  trenc_sync #(
    .WIDTH (64)
  ) u_ts_sync (
    .clk (clk_core),
    .d   (capture_q),
    .q   (gray_core)
  );

  // Convert within each 16-bit group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_suffix[group*GROUP_WIDTH + GROUP_WIDTH - 1] = gray_core[group*GROUP_WIDTH + GROUP_WIDTH - 1];
      for (int bit_index = GROUP_WIDTH - 2; bit_index >= 0; bit_index--) begin
        group_suffix[group*GROUP_WIDTH + bit_index] = group_suffix[group*GROUP_WIDTH + bit_index + 1] ^ gray_core[group*GROUP_WIDTH + bit_index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    group_suffix_q <= group_suffix;
  end

  // Fold in the parity of the higher groups
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_parity[group] = group_suffix_q[group*GROUP_WIDTH];
    end
    upper_parity[GROUPS-1] = 1'b0;
    for (int group = GROUPS - 2; group >= 0; group--) begin
      upper_parity[group] = upper_parity[group+1] ^ group_parity[group+1];
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < GROUP_WIDTH; bit_index++) begin
        binary[group*GROUP_WIDTH + bit_index] = group_suffix_q[group*GROUP_WIDTH + bit_index] ^ upper_parity[group];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ts_binary <= '0;
    end else begin
      ts_binary <= binary;
    end
  end

endmodule
