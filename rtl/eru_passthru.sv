// Receive parser to DMA bus, two register stages without reset

module eru_passthru (
  input  logic         clk_stage1,
  input  logic         clk_stage2,
  input  logic [511:0] rxp_data,
  input  logic [63:0]  rxp_side,
  input  logic         rxp_valid,
  output logic [511:0] dma_data,
  output logic [63:0]  dma_side,
  output logic         dma_valid
);

  logic [511:0] stage1_data;
  logic [63:0]  stage1_side;
  logic         stage1_valid;

  // The bus keeps running through an ERU reset, so neither stage has one.
  // Stage 1 sits at the west edge and stage 2 at the east edge.
  always_ff @(posedge clk_stage1) begin
    stage1_data <= rxp_data;
    stage1_side <= rxp_side;
    stage1_valid <= rxp_valid;
  end

  always_ff @(posedge clk_stage2) begin
    dma_data <= stage1_data;
    dma_side <= stage1_side;
    dma_valid <= stage1_valid;
  end

endmodule
