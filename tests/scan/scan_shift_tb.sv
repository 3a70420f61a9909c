// Scan shift, capture and shift again through every chain of the stitched netlist
//
// The 800 MHz test clock drives port clk while test_mode is high. A model of the test
// controller (ring counter, frame-registered scan enable, closed frame after each change)
// predicts which group gate pulses at every edge, and the group clocks must follow it. Each
// chain is loaded with a random pattern, captured once, and unloaded while a second pattern
// goes in. Every bit at scan_out is compared: the first pattern after the chain's length, the
// captured state, then the second pattern, each with the chain's inversion parity.
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int HALF_PERIOD_PS = 625;
  localparam int REPORT_LIMIT = 4;

  `include "scan_chains.svh"

  // Two loads per phase: the first fills the chain, the second is seen at scan_out
  localparam int SHIFTS = 2 * MAX_LENGTH;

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

  // Taps on the netlist, in chain order from scan_in
  logic [GROUPS-1:0] group_clock;
  logic              flop_d [CHAINS][MAX_LENGTH];
  logic              flop_qn [CHAINS][MAX_LENGTH];
  logic              flop_clock [CHAINS][MAX_LENGTH];

  `include "scan_taps.svh"

  // Test clock
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_PS) clk = ~clk;
  end

  // Test controller model
  logic [3:0]        model_ring;
  logic              model_scan_en;
  logic              model_closed;

  always @(posedge clk) begin
    if (!test_mode) begin
      model_ring <= 4'b0001;
    end else begin
      model_ring <= {model_ring[2:0], model_ring[3]};
    end
    // the last step of a frame, or every edge in functional mode
    if (model_ring[3] || !test_mode) begin
      model_scan_en <= scan_en;
      model_closed <= scan_en ^ model_scan_en;
    end
  end

  // Group gates that the model opens at the next edge
  function automatic logic [GROUPS-1:0] model_enable();
    logic [GROUPS-1:0] enable;
    for (int group = 0; group < GROUPS; group++) begin
      if (!test_mode) begin
        enable[group] = 1'b1;
      end else if (model_closed) begin
        enable[group] = 1'b0;
      end else if (model_scan_en) begin
        enable[group] = model_ring[group];
      end else begin
        enable[group] = model_ring[0];
      end
    end
    return enable;
  endfunction

  // Patterns and state
  bit   pattern [2][CHAINS][SHIFTS];
  int   shift_count [CHAINS];
  logic captured_d [CHAINS][MAX_LENGTH];
  logic loaded_qn [CHAINS][MAX_LENGTH];
  logic captured_qn [CHAINS][MAX_LENGTH];
  int   phase;
  int   capture_pulses;
  int   failures;
  int   chain_failures [CHAINS];
  int   bits_known;
  int   bits_unknown;
  int   clock_mismatches;
  int   cycles;

  function automatic void report_mismatch(int chain, string what, logic seen, logic expected);
    failures++;
    chain_failures[chain]++;
    if (chain_failures[chain] <= REPORT_LIMIT) begin
      $display("MISMATCH chain %0d %s: %b, expected %b", chain, what, seen, expected);
    end
  endfunction

  // Compare the bit at scan_out before a shift pulse, then present the next input bit
  task automatic shift_chain(int chain);
    int   step;
    int   length;
    int   traced;
    logic expected;
    logic known_expectation;

    step = shift_count[chain];
    length = EXPECTED_LENGTH[chain];
    traced = TRACED_LENGTH[chain];
    known_expectation = 1'b0;
    if (phase == 0 && step >= length) begin
      expected = pattern[0][chain][step - length] ^ EXPECTED_PARITY[chain];
      known_expectation = 1'b1;
    end
    if (phase == 1 && step < traced) begin
      // captured state of flop traced-1-step, through the inversions between it and scan_out
      expected = captured_qn[chain][traced - 1 - step] ^ QN_PARITY[chain][traced - 1 - step] ^ TRACED_PARITY[chain];
      known_expectation = 1'b1;
    end
    if (phase == 1 && step >= traced && step >= length) begin
      expected = pattern[1][chain][step - length] ^ EXPECTED_PARITY[chain];
      known_expectation = 1'b1;
    end
    if (known_expectation) begin
      if (scan_out[chain] !== expected) begin
        report_mismatch(chain, $sformatf("phase %0d shift %0d scan_out", phase + 1, step), scan_out[chain], expected);
      end else if ($isunknown(expected)) begin
        bits_unknown++;
      end else begin
        bits_known++;
      end
    end

    scan_in[chain] = pattern[phase][chain][step];
    shift_count[chain] = step + 1;
  endtask

  // Before the capture edge: what each flop holds and what its D pin offers
  task automatic sample_before_capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < TRACED_LENGTH[chain]; index++) begin
        logic expected;
        captured_d[chain][index] = flop_d[chain][index];
        loaded_qn[chain][index] = flop_qn[chain][index];
        // flop index holds the bit shifted in SHIFTS-1-index pulses ago
        expected = pattern[0][chain][SHIFTS - 1 - index] ^ QN_PARITY[chain][index];
        if (flop_qn[chain][index] !== expected) begin
          report_mismatch(chain, $sformatf("flop %0d QN before capture", index), flop_qn[chain][index], expected);
        end
      end
    end
  endtask

  // In the high phase of the capture edge: a clocked flop took D, a held one kept its state
  task automatic sample_capture_clocks(output int clocked, output int held, output int unknown_clock);
    clocked = 0;
    held = 0;
    unknown_clock = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < TRACED_LENGTH[chain]; index++) begin
        case (flop_clock[chain][index])
          1'b1: begin
            captured_qn[chain][index] = ~captured_d[chain][index];
            clocked++;
          end
          1'b0: begin
            captured_qn[chain][index] = loaded_qn[chain][index];
            held++;
          end
          default: begin
            captured_qn[chain][index] = (~captured_d[chain][index] === loaded_qn[chain][index]) ? loaded_qn[chain][index] : 1'bx;
            unknown_clock++;
          end
        endcase
      end
    end
  endtask

  // Group clocks against the model, in the high phase of every edge
  logic [GROUPS-1:0] predicted;

  always @(posedge clk) begin
    predicted = model_enable();
    #(HALF_PERIOD_PS / 2);
    cycles++;
    if (group_clock !== predicted) begin
      clock_mismatches++;
      failures++;
      if (clock_mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH group clocks %b, expected %b at %t", group_clock, predicted, $realtime);
      end
    end
  end

  // Fixed functional inputs, known so that the captured state is mostly known
  task automatic drive_inputs();
    for (int word = 0; word < 16; word++) begin
      rxp_data[32 * word +: 32] = $urandom;
    end
    rxp_side = {$urandom, $urandom};
    rxp_valid = $urandom;
    host_valid = $urandom;
    host_desc = {$urandom, $urandom};
    host_dest = $urandom;
    cpl_ready = $urandom;
    tev_valid = $urandom;
    tev_data = {$urandom, $urandom};
    tx_ready = $urandom;
    conn_ready = $urandom;
    apb_psel = $urandom;
    apb_penable = $urandom;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  initial begin
    int seed;
    int clocked;
    int held;
    int unknown_clock;
    int shift_target;
    bit scan_en_lowered;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    process::self().srandom(seed);
    for (int load = 0; load < 2; load++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int step = 0; step < SHIFTS; step++) begin
          pattern[load][chain][step] = $urandom;
        end
      end
    end

    failures = 0;
    bits_known = 0;
    bits_unknown = 0;
    clock_mismatches = 0;
    capture_pulses = 0;
    cycles = 0;
    phase = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_count[chain] = 0;
      chain_failures[chain] = 0;
    end

    // Functional mode with both resets applied, then released, so the ring and the
    // frame-registered scan enable start known
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    drive_inputs();
    repeat (4) begin
      @(negedge clk);
      pclk = ~pclk;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) begin
      @(negedge clk);
      pclk = ~pclk;
    end
    pclk = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;

    // Shift, capture, shift: each pass of the loop is one test clock cycle
    scan_en_lowered = 1'b0;
    shift_target = SHIFTS;
    forever begin
      if (model_enable() !== '0 && model_scan_en === 1'b1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (model_enable() & (1 << CHAIN_GROUP[chain])) begin
            shift_chain(chain);
          end
        end
        // lower scan_en within the last shift frame of the first phase
        if (phase == 0 && shift_count[0] == shift_target && !scan_en_lowered) begin
          scan_en = 1'b0;
          scan_en_lowered = 1'b1;
        end
        if (phase == 1 && shift_count[CHAINS - 1] == shift_target) begin
          break;
        end
      end else if (model_enable() === '1 && model_scan_en === 1'b0) begin
        capture_pulses++;
        sample_before_capture();
        @(posedge clk);
        #(HALF_PERIOD_PS / 2);
        sample_capture_clocks(clocked, held, unknown_clock);
        $display("capture: %0d flops clocked, %0d held by a unit clock gate, %0d with an unknown clock",
                 clocked, held, unknown_clock);
        phase = 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          shift_count[chain] = 0;
        end
        // back to shift, which the controller takes at the end of this frame
        @(negedge clk);
        scan_en = 1'b1;
        continue;
      end
      @(negedge clk);
    end

    repeat (8) @(negedge clk);

    if (capture_pulses != 1) begin
      $display("MISMATCH %0d capture pulses instead of 1", capture_pulses);
      failures++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_failures[chain] > REPORT_LIMIT) begin
        $display("chain %0d: %0d mismatches in all", chain, chain_failures[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d shift pulses per chain and phase, %0d bits compared at scan_out (%0d known, %0d unknown as predicted), %0d test clock cycles",
             CHAINS, SHIFTS, bits_known + bits_unknown, bits_known, bits_unknown, cycles);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * HALF_PERIOD_PS * (4 * 2 * SHIFTS + 200) * 2);
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
