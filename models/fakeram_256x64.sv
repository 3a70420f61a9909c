// Simulation model of the fakeram_256x64 macro: a write replaces the word

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic UNKNOWN = 1'bx;

  logic [63:0] memory [0:255];

  // read before write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      // Read data is unknown after a cycle without access. A two-state
      // simulator resolves the unknown select to 0 and drives all ones.
      rd_out <= UNKNOWN ? 'x : '1;
    end
  end

endmodule
