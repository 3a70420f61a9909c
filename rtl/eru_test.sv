// Test clock control: ring counter, group clock gates and the APB clock mux
//
// In shift the ring counter opens one group gate per test clock cycle, so the
// four groups shift in turn. In capture all four gates open together when ring
// bit 0 is set. scan_en is sampled once per frame, as the ring returns to bit
// 0, so every pulse of a frame sees one value, and after each change all four
// gates stay closed for one whole frame while the scan enables settle.

module eru_test (
  input  logic       clk,
  input  logic       pclk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       apb_clk,
  output logic       scan_en_frame
);

  logic [3:0] ring;
  logic       frame_boundary;
  logic       frame_closed;
  logic [3:0] group_enable;

  // Ring counter, held at bit 0 in functional mode
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      ring <= 4'b0001;
    end else begin
      ring <= {ring[2:0], ring[3]};
    end
  end

  // Frame-registered scan enable
  assign frame_boundary = ring[3] | ~test_mode;

  always_ff @(posedge clk) begin
    if (frame_boundary) begin
      scan_en_frame <= scan_en;
      frame_closed <= scan_en ^ scan_en_frame;
    end
  end

  // Group gate enables
  for (genvar group = 0; group < 4; group++) begin : g_enable
    assign group_enable[group] = ~test_mode | (~frame_closed & (scan_en_frame ? ring[group] : ring[0]));
  end

  // Root clock gates
  eru_clock_gate u_group_gate_0 (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[0])
  );

  eru_clock_gate u_group_gate_1 (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[1])
  );

  eru_clock_gate u_group_gate_2 (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[2])
  );

  eru_clock_gate u_group_gate_3 (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_group[3])
  );

  // APB clock, group 3 in the test modes
  eru_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk_group[3]),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

endmodule
