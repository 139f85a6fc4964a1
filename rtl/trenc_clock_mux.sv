// Clock select

module trenc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // The kit has no 2:1 mux cell, so one AO22 carries both clocks and only
  // the static select passes through an inverter.
  assign select_n = ~select;

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
