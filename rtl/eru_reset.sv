// Reset synchronizers of the core and APB domains

module eru_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic presetn,
  output logic core_reset_n,
  output logic core_alive,
  output logic apb_reset_n
);

  logic       alive_reset_n;
  logic [5:0] alive_delay;

  // Assert at once, release on the second clock edge
  eru_sync #(
    .STAGES      (2),
    .ASYNC_RESET (1'b1)
  ) u_core_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (core_reset_n)
  );

  // Twin of the core synchronizer that clears the alive level, so that
  // core_reset_n itself is only ever a synchronous reset
  eru_sync #(
    .STAGES      (2),
    .ASYNC_RESET (1'b1)
  ) u_alive_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (alive_reset_n)
  );

  eru_sync #(
    .STAGES      (2),
    .ASYNC_RESET (1'b1)
  ) u_apb_sync (
    .clk     (apb_clk),
    .reset_n (presetn),
    .d       (1'b1),
    .q       (apb_reset_n)
  );

  // Core alive level
  //
  // A short rst_n pulse keeps core_reset_n low for only a few core cycles,
  // which the APB domain could miss. The alive level falls with the reset
  // and rises 64 core cycles after release, so the APB side sees it low for
  // several of its own cycles and re-bases every toggle from the core.
  always_ff @(posedge clk or negedge alive_reset_n) begin
    if (!alive_reset_n) begin
      alive_delay <= '0;
    end else if (!core_alive) begin
      alive_delay <= alive_delay + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge alive_reset_n) begin
    if (!alive_reset_n) begin
      core_alive <= 1'b0;
    end else if (&alive_delay) begin
      core_alive <= 1'b1;
    end
  end

endmodule
