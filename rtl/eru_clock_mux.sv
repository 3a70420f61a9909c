// Clock select, static in each mode

module eru_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no mux cell. The select only changes with the mode, so the
  // gates synthesis chooses here never switch while a clock runs.
  assign clk_out = select ? clk1 : clk0;

endmodule
