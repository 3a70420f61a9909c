// SRAM wrapper, 256 words of 34 bits

module eru_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic macro_enable;
  logic macro_write;

  // no access during scan shift
  assign macro_enable = ce_in & ~scan_en;
  assign macro_write = we_in & ~scan_en;

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
