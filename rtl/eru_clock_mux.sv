// Clock select from kit cells, static in each mode

module eru_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell. Fixed cells keep the clock's path and the
  // output pin u_cell/Y the same from synthesis to layout, so the
  // constraints can stop or define clocks there.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
