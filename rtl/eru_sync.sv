// Multi-stage synchronizer

module eru_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  // Reset synchronizers assert at once and are not scanned. Every other
  // crossing uses a synchronous reset, since scan flops have no reset pin.
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
