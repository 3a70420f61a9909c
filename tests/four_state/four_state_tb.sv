// No control output is unknown once a reset has acted, in four-state simulation of the RTL
//
// Every register and memory starts unknown, and so do the data inputs throughout. The core
// reset comes first, with the APB side still unknown, then the APB reset. After the block
// has initialized and been configured, each reset is applied once more on its own, and then
// both together. The epoch in STATUS is known only from that last reset on. Every
// ready and valid output is checked at every edge of its clock from the time its reset has
// acted, dma_valid from the time the pass-through has filled, and the APB outputs likewise.
//
// +unknown_valid drives rxp_valid unknown and +no_apb_reset leaves presetn high: both are
// bad inputs that the check must reject.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.066667;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int INIT_CYCLES = 1200;
  localparam int REPORT_LIMIT = 8;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [511:0] rxp_data;
  logic [63:0]  rxp_side;
  logic         rxp_valid;
  logic [511:0] dma_data;
  logic [63:0]  dma_side;
  logic         dma_valid;
  logic         host_valid;
  logic [63:0]  host_desc;
  logic [8:0]   host_dest;
  logic         host_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_ready;
  logic         tev_valid;
  logic [63:0]  tev_data;
  logic         tev_ready;
  logic         tx_valid;
  logic [63:0]  tx_data;
  logic         tx_ready;
  logic         conn_valid;
  logic [31:0]  conn_data;
  logic         conn_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  eru dut (.*);

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(APB_PERIOD_NS / 3.0);
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Checks, armed once each reset has acted
  bit check_core;
  bit check_passthru;
  bit check_apb;
  int failures;
  int core_checks;
  int apb_checks;
  string step;
  bit epoch_known;

  always @(negedge clk) begin
    if (check_core) begin
      core_checks++;
      if ($isunknown({host_ready, tev_ready, cpl_valid, tx_valid, conn_valid})) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("UNKNOWN core output at %t (%s): host_ready %b tev_ready %b cpl_valid %b tx_valid %b conn_valid %b",
                   $realtime, step, host_ready, tev_ready, cpl_valid, tx_valid, conn_valid);
        end
      end
    end
    if (check_passthru && $isunknown(dma_valid)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("UNKNOWN dma_valid at %t (%s)", $realtime, step);
      end
    end
  end

  always @(negedge pclk) begin
    if (check_apb) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("UNKNOWN APB output at %t (%s): apb_pready %b apb_pslverr %b apb_irq %b",
                   $realtime, step, apb_pready, apb_pslverr, apb_irq);
        end
      end
    end
  end

  // STATUS read; its data must be known, and bit 1 tells whether the core is ready
  task automatic read_status(output logic [31:0] value);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h004;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    value = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    if ($isunknown(epoch_known ? value : {value[31:4], value[1:0]})) begin
      failures++;
      $display("UNKNOWN STATUS read data %h (%s)", value, step);
    end
  endtask

  task automatic expect_core_ready();
    logic [31:0] status;
    read_status(status);
    if (status[1] !== 1'b1) begin
      failures++;
      $display("FAIL core not ready (%s): STATUS %h", step, status);
    end
  endtask

  initial begin
    bit unknown_valid;
    bit no_apb_reset;

    // The design's assertions assume a known reset, so they start once the core reset has acted
    $assertoff(0, dut);
    $timeformat(-9, 1, " ns", 0);
    unknown_valid = $test$plusargs("unknown_valid");
    no_apb_reset = $test$plusargs("no_apb_reset");
    failures = 0;
    core_checks = 0;
    apb_checks = 0;
    check_core = 1'b0;
    check_passthru = 1'b0;
    check_apb = 1'b0;

    // Control inputs known and idle, data inputs unknown
    rst_n = 1'b0;
    presetn = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    rxp_data = 'x;
    rxp_side = 'x;
    rxp_valid = unknown_valid ? 1'bx : 1'b0;
    host_valid = 1'b0;
    host_desc = 'x;
    host_dest = 'x;
    tev_valid = 1'b0;
    tev_data = 'x;
    cpl_ready = 1'b1;
    tx_ready = 1'b1;
    conn_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;

    // Core reset from power-up, with the APB side unknown
    step = "core reset from power-up";
    repeat (2) @(posedge clk);
    $asserton(0, dut);
    check_core = 1'b1;
    check_passthru = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // APB reset
    step = "APB reset from power-up";
    @(negedge pclk);
    presetn = no_apb_reset ? 1'b1 : 1'b0;
    @(posedge pclk);
    #(APB_PERIOD_NS / 4.0);
    check_apb = 1'b1;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // Initialization and configuration
    step = "initialization";
    repeat (INIT_CYCLES) @(posedge clk);
    expect_core_ready();

    // Core reset alone, with the APB side running
    step = "core reset alone";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (INIT_CYCLES) @(posedge clk);
    expect_core_ready();

    // APB reset alone, with the core running
    step = "APB reset alone";
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    expect_core_ready();

    // Both resets together, which restart the epoch
    step = "both resets together";
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    epoch_known = 1'b1;
    repeat (INIT_CYCLES) @(posedge clk);
    expect_core_ready();
    repeat (4) @(posedge pclk);

    $display("four-state: %0d core clock and %0d APB clock edges checked", core_checks, apb_checks);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown outputs or reads", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(4 * INIT_CYCLES * CORE_PERIOD_NS + 2000 * APB_PERIOD_NS);
    $error("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
