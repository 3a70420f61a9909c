// Core side of the register block
//
// Holds the event counters, the epoch and the applied configuration. A
// configuration toggle from the APB side loads the held registers, and the
// error injection only after a write to ERRINJ. The epoch advances at each
// release of the core reset and restarts at 1 after a reset of both domains. After initialization the core
// asks for its configuration, again whenever the APB side comes back alive.
// QUIESCE arrives on a toggle of its own and changes only on that toggle or a
// core reset, so configuration writes and APB resets leave it alone.

module eru_regs_core (
  input  logic        clk,
  input  logic        reset_n,

  // From the APB side
  input  logic        apb_alive,
  input  logic        config_toggle,
  input  logic        config_errinj_load,
  input  logic [15:0] config_prescale,
  input  logic [10:0] config_timeout,
  input  logic [3:0]  config_max_retry,
  input  logic [16:0] config_errinj,
  input  logic        config_errinj_seen,
  input  logic        count_request_toggle,
  input  logic [3:0]  count_index,
  input  logic        control_quiesce,
  input  logic        quiesce_toggle,

  // To the APB side
  output logic        count_ack_toggle,
  output logic [31:0] count_value,
  output logic        core_ready,
  output logic        config_request_toggle,
  output logic [2:0]  irq_toggle,
  output logic        errinj_used_toggle,
  output logic        quiesced,

  // Core units
  input  logic        init_done,
  input  logic [9:0][1:0] count_increment,
  input  logic [2:0]  irq_cause,
  input  logic        errinj_used,
  input  logic        descriptors_all_free,
  output logic        quiesce,
  output logic        configured,
  output logic [15:0] prescale,
  output logic [10:0] timeout,
  output logic [3:0]  max_retry,
  output logic [1:0]  epoch,
  output logic        errinj_load,
  output logic        errinj_enable,
  output logic [2:0]  errinj_macro,
  output logic [5:0]  errinj_bit_a,
  output logic [5:0]  errinj_bit_b,
  output logic        errinj_double
);

  localparam int COUNTERS = 10;

  // Received levels and toggles
  logic        apb_alive_sync;
  logic        config_sync;
  logic        config_seen;
  logic        count_request_sync;
  logic        count_request_seen;
  logic        config_edge;
  logic        count_request_edge;
  logic        quiesce_sync;
  logic        quiesce_seen;
  logic        quiesce_edge;

  // Quiesce
  logic [2:0]  quiesce_age;
  logic [9:0]  enqueues_outstanding;

  // Configuration request
  logic        init_done_q;
  logic        request_needed;
  logic        request_needed_q;

  // Counters
  logic [9:0][1:0] increment_q;
  logic [31:0] counter [COUNTERS];
  logic [31:0] count_selected;

  // Error injection
  logic        errinj_armed;

  // Interrupt causes
  logic [2:0]  irq_pending;
  logic [4:0]  irq_slot_timer;
  logic        irq_slot;

  // Epoch
  logic        apb_alive_held;
  logic        reset_seen;
  logic        both_reset;

  // APB alive, two stages
  eru_sync #(.STAGES(2)) u_apb_alive_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (apb_alive),
    .q       (apb_alive_sync)
  );

  // APB toggles, two stages more than alive
  //
  // No reset here, so the edge detectors start from the APB side's real
  // state after a core reset.
  eru_sync #(.STAGES(4)) u_config_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (config_toggle),
    .q       (config_sync)
  );

  eru_sync #(.STAGES(4)) u_count_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (count_request_toggle),
    .q       (count_request_sync)
  );

  eru_sync #(.STAGES(4)) u_quiesce_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (quiesce_toggle),
    .q       (quiesce_sync)
  );

  // Edge detectors, re-based while the APB side or the core is in reset
  always_ff @(posedge clk) begin
    config_seen <= config_sync;
    count_request_seen <= count_request_sync;
    quiesce_seen <= quiesce_sync;
  end

  assign config_edge = (config_sync ^ config_seen) & apb_alive_sync & reset_n;
  assign count_request_edge = (count_request_sync ^ count_request_seen) & apb_alive_sync & reset_n;

  // QUIESCE is taken only once the core is configured. At power-up the core's
  // reset can end while the APB side is still unreset, with its toggle and
  // alive level at any value, and QUIESCE, unlike the configuration, is never
  // sent again.
  assign quiesce_edge = (quiesce_sync ^ quiesce_seen) & apb_alive_sync & configured & reset_n;

  // Applied configuration
  //
  // The held registers on the APB side are stable for several APB cycles
  // after their toggle, so they are sampled directly on the toggle edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescale <= 16'd99;
      timeout <= 11'd1000;
      max_retry <= 4'd3;
    end else if (config_edge) begin
      prescale <= config_prescale;
      timeout <= config_timeout;
      max_retry <= config_max_retry;
    end
  end

  // Epoch
  //
  // Held through the core reset, so that an APB reset before the first
  // configuration finds the advanced value here. The APB level has its own
  // synchronizer without the core reset, to see an APB reset during the
  // core's own.
  eru_sync #(.STAGES(2)) u_apb_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (apb_alive),
    .q       (apb_alive_held)
  );

  always_ff @(posedge clk) begin
    reset_seen <= ~reset_n;
    if (reset_n) begin
      both_reset <= 1'b0;
    end else if (~apb_alive_held) begin
      both_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n & reset_seen) begin
      epoch <= both_reset ? 2'd1 : epoch + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      configured <= 1'b0;
    end else if (config_edge & init_done_q) begin
      configured <= 1'b1;
    end
  end

  assign core_ready = configured;

  // Error injection
  //
  // An ERRINJ write first disarms the units, and the new injection is armed
  // three cycles later, once every use of the old one has been reported here.
  // A use that the APB side had not seen when it wrote, which is a use that
  // crossed the write, leaves the new injection disarmed, as the arm bit clears.
  logic [1:0] errinj_wait;
  logic       errinj_pending_arm;
  logic       errinj_pending_seen;
  logic       errinj_decide;
  logic       errinj_arm_now;

  assign errinj_decide = errinj_wait == 2'd1;
  assign errinj_arm_now = errinj_pending_arm & (errinj_pending_seen == errinj_used_toggle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errinj_wait <= '0;
      errinj_pending_arm <= 1'b0;
      errinj_pending_seen <= 1'b0;
    end else if (config_edge & config_errinj_load) begin
      errinj_wait <= 2'd3;
      errinj_pending_arm <= config_errinj[0];
      errinj_pending_seen <= config_errinj_seen;
    end else if (errinj_wait != '0) begin
      errinj_wait <= errinj_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errinj_enable <= 1'b0;
      errinj_macro <= '0;
      errinj_bit_a <= '0;
      errinj_bit_b <= '0;
      errinj_double <= 1'b0;
    end else if (config_edge & config_errinj_load) begin
      errinj_enable <= 1'b0;
      errinj_macro <= config_errinj[3:1];
      errinj_bit_a <= config_errinj[9:4];
      errinj_bit_b <= config_errinj[15:10];
      errinj_double <= config_errinj[16];
    end else if (errinj_decide) begin
      errinj_enable <= errinj_arm_now;
    end
  end

  // The units take each load pulse with the fields beside it, so that a write
  // with the arm bit clear cancels an armed injection. The level here only
  // decides whether a use is reported back to the APB side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errinj_load <= 1'b0;
    end else begin
      errinj_load <= (config_edge & config_errinj_load) | errinj_decide;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errinj_armed <= 1'b0;
    end else if (errinj_decide) begin
      errinj_armed <= errinj_arm_now;
    end else if (errinj_used) begin
      errinj_armed <= 1'b0;
    end
  end

  // The toggle restarts while the APB side is in reset, where its receiver
  // restarts at 0, so that the two agree on the uses seen once it is back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      errinj_used_toggle <= 1'b0;
    end else if (~apb_alive_sync) begin
      errinj_used_toggle <= 1'b0;
    end else if (errinj_used & errinj_armed) begin
      errinj_used_toggle <= ~errinj_used_toggle;
    end
  end

  // Configuration request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done_q <= 1'b0;
      request_needed_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      request_needed_q <= request_needed;
    end
  end

  assign request_needed = init_done_q & ~configured & apb_alive_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_request_toggle <= 1'b0;
    end else if (request_needed & ~request_needed_q) begin
      config_request_toggle <= ~config_request_toggle;
    end
  end

  // Event counters
  //
  // Each counter takes up to three events a cycle, since several units can
  // report a corrected or uncorrectable error in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= count_increment;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 32'(increment_q[index]);
      end
    end
  end

  // Counter read
  always_comb begin
    count_selected = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (count_index == 4'(index)) begin
        count_selected = counter[index];
      end
    end
  end

  // The answer word has no reset. A core reset can come while its toggle
  // crosses, and the APB side must then still load the word that was sent.
  always_ff @(posedge clk) begin
    if (count_request_edge) begin
      count_value <= count_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_ack_toggle <= 1'b0;
    end else if (count_request_edge) begin
      count_ack_toggle <= ~count_ack_toggle;
    end
  end

  // Quiesce
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiesce <= 1'b0;
    end else if (quiesce_edge) begin
      quiesce <= control_quiesce;
    end
  end

  // A host beat accepted in the cycle after QUIESCE arrives is counted four
  // cycles later, so QUIESCED waits seven cycles before it trusts the count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiesce_age <= '0;
    end else if (~quiesce) begin
      quiesce_age <= '0;
    end else if (quiesce_age != 3'd7) begin
      quiesce_age <= quiesce_age + 3'd1;
    end
  end

  // Every accepted enqueue leaves exactly once, and fewer than 1,024 can be
  // outstanding, so the counters' low ten bits are enough.
  assign enqueues_outstanding = counter[0][9:0] - counter[6][9:0] - counter[7][9:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiesced <= 1'b0;
    end else begin
      quiesced <= quiesce & (quiesce_age == 3'd7) & descriptors_all_free & (enqueues_outstanding == 10'd0);
    end
  end

  // Interrupt causes
  //
  // Causes are gathered and sent as toggles at most once every 32 core
  // cycles, so each toggle level lasts over three APB cycles and no edge is
  // lost to a second toggle before the APB side samples it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_slot_timer <= '0;
    end else begin
      irq_slot_timer <= irq_slot_timer + 5'd1;
    end
  end

  assign irq_slot = &irq_slot_timer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_pending <= '0;
    end else if (irq_slot) begin
      irq_pending <= irq_cause;
    end else begin
      irq_pending <= irq_pending | irq_cause;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_toggle <= '0;
    end else if (irq_slot) begin
      irq_toggle <= irq_toggle ^ irq_pending;
    end
  end

endmodule
