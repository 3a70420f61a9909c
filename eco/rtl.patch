diff -ruN a/rtl/eru.sv b/rtl/eru.sv
--- a/rtl/eru.sv
+++ b/rtl/eru.sv
@@ -80,6 +80,8 @@
 
   // Configuration from the registers
   logic        configured;
+  logic        quiesce;
+  logic        descriptors_all_free;
   logic [15:0] prescale;
   logic [10:0] timeout;
   logic [3:0]  max_retry;
@@ -244,6 +246,7 @@
     .clk                      (clk_group[0]),
     .core_reset_n             (core_reset_n),
     .core_ready               (configured),
+    .quiesce                  (quiesce),
     .host_valid               (host_valid),
     .host_desc                (host_desc),
     .host_dest                (host_dest),
@@ -407,6 +410,7 @@
     .chain_result_walk        (chain_result_walk),
     .desc_credit_return_valid (desc_credit_return_valid),
     .desc_credit_return_count (desc_credit_return_count),
+    .descriptors_all_free     (descriptors_all_free),
     .walk_record_valid        (walk_record_valid),
     .walk_record_stream       (walk_record_stream),
     .walk_record_entry        (walk_record_entry),
@@ -529,6 +533,8 @@
     .count_increment (count_increment),
     .irq_cause       (irq_cause),
     .errinj_used     (errinj_used),
+    .descriptors_all_free (descriptors_all_free),
+    .quiesce         (quiesce),
     .configured      (configured),
     .prescale        (prescale),
     .timeout         (timeout),
diff -ruN a/rtl/eru_chain.sv b/rtl/eru_chain.sv
--- a/rtl/eru_chain.sv
+++ b/rtl/eru_chain.sv
@@ -39,6 +39,7 @@
   // Descriptor credits to the intake
   output logic                   desc_credit_return_valid,
   output logic [9:0]             desc_credit_return_count,
+  output logic                   descriptors_all_free,
 
   // Walk records to the flush engine
   output logic                   walk_record_valid,
@@ -645,6 +646,7 @@
   assign prefetch_request = init_done && !free_broken && !prefetch_in_flight && !push_request && free_count >= 10'd2 && (pop_now || !free_next_known);
   assign prefetch_address = pop_now ? free_next : free_head;
 
+  assign descriptors_all_free = free_count == 10'(DESCRIPTORS);
   assign free_available = init_done && !free_broken && free_count != '0 && (free_next_known || prefetch_in_flight || free_count == 10'd1);
   assign enqueues_in_flight = 4'(pop_now) + 4'(stage1_valid && stage1_kind == CHAIN_ENQUEUE) + 4'(stage2_valid && stage2_enqueue) + 4'(stage3_operation);
   assign operation_space = 4'(operation_count) + enqueues_in_flight < 4'(OPERATION_DEPTH);
diff -ruN a/rtl/eru_intake.sv b/rtl/eru_intake.sv
--- a/rtl/eru_intake.sv
+++ b/rtl/eru_intake.sv
@@ -15,6 +15,7 @@
   input  logic        clk,
   input  logic        core_reset_n,
   input  logic        core_ready,
+  input  logic        quiesce,
 
   // Host enqueue port
   input  logic        host_valid,
@@ -338,7 +339,7 @@
   assign desc_credits_next = desc_credits - 10'(host_arrived) + (desc_credit_return_valid ? desc_credit_return_count : 10'd0);
   assign host_entries_next = host_entries_used + COUNT_BITS'(host_arrived) - retire_host_count;
   assign host_room = (desc_credits_next > 10'(host_ready_q)) & (host_entries_next + COUNT_BITS'(host_ready_q) < COUNT_BITS'(HOST_LIMIT));
-  assign host_ready_next = core_ready & host_room & ({1'b0, host_buffer_count_next} + {2'b0, host_ready_q} <= 3'd1);
+  assign host_ready_next = core_ready & ~quiesce & host_room & ({1'b0, host_buffer_count_next} + {2'b0, host_ready_q} <= 3'd1);
   assign tev_ready_next = core_ready & ({1'b0, tev_buffer_count_next} + {2'b0, tev_ready_q} <= 3'd1);
   assign timeout_ready_next = core_ready & (timeout_buffer_count_next <= 2'd1);
 
diff -ruN a/rtl/eru_regs.sv b/rtl/eru_regs.sv
--- a/rtl/eru_regs.sv
+++ b/rtl/eru_regs.sv
@@ -23,6 +23,8 @@
   input  logic [9:0][1:0] count_increment,
   input  logic [2:0]  irq_cause,
   input  logic        errinj_used,
+  input  logic        descriptors_all_free,
+  output logic        quiesce,
   output logic        configured,
   output logic [15:0] prescale,
   output logic [10:0] timeout,
@@ -47,6 +49,8 @@
   logic        config_errinj_seen;
   logic        count_request_toggle;
   logic [3:0]  count_index;
+  logic        control_quiesce;
+  logic        quiesce_toggle;
 
   // Core to APB
   logic        count_ack_toggle;
@@ -55,6 +59,7 @@
   logic        config_request_toggle;
   logic [2:0]  irq_toggle;
   logic        errinj_used_toggle;
+  logic        quiesced;
 
   eru_regs_apb u_apb (
     .clk                   (apb_clk),
@@ -76,6 +81,8 @@
     .config_epoch          (config_epoch),
     .config_errinj         (config_errinj),
     .config_errinj_seen    (config_errinj_seen),
+    .control_quiesce       (control_quiesce),
+    .quiesce_toggle        (quiesce_toggle),
     .count_request_toggle  (count_request_toggle),
     .count_index           (count_index),
     .count_ack_toggle      (count_ack_toggle),
@@ -85,7 +92,9 @@
     .core_epoch            (epoch),
     .config_request_toggle (config_request_toggle),
     .irq_toggle            (irq_toggle),
-    .errinj_used_toggle    (errinj_used_toggle)
+    .errinj_used_toggle    (errinj_used_toggle),
+    .core_quiesce          (quiesce),
+    .core_quiesced         (quiesced)
   );
 
   // The APB alive level is the APB reset synchronizer's output itself
@@ -103,16 +112,21 @@
     .config_errinj_seen    (config_errinj_seen),
     .count_request_toggle  (count_request_toggle),
     .count_index           (count_index),
+    .control_quiesce       (control_quiesce),
+    .quiesce_toggle        (quiesce_toggle),
     .count_ack_toggle      (count_ack_toggle),
     .count_value           (count_value),
     .core_ready            (core_ready),
     .config_request_toggle (config_request_toggle),
     .irq_toggle            (irq_toggle),
     .errinj_used_toggle    (errinj_used_toggle),
+    .quiesced              (quiesced),
     .init_done             (init_done),
     .count_increment       (count_increment),
     .irq_cause             (irq_cause),
     .errinj_used           (errinj_used),
+    .descriptors_all_free  (descriptors_all_free),
+    .quiesce               (quiesce),
     .configured            (configured),
     .prescale              (prescale),
     .timeout               (timeout),
diff -ruN a/rtl/eru_regs_apb.sv b/rtl/eru_regs_apb.sv
--- a/rtl/eru_regs_apb.sv
+++ b/rtl/eru_regs_apb.sv
@@ -5,6 +5,8 @@
 // goes to the core as held registers and a toggle. Interrupt causes, the
 // error injection's use, the counter answer and the core's configuration
 // request come back as toggles, ignored while the core is not alive.
+// QUIESCE goes to the core on a toggle of its own, and the core's QUIESCE
+// and QUIESCED come back as levels.
 
 module eru_regs_apb (
   input  logic        clk,
@@ -31,6 +33,10 @@
   output logic [16:0] config_errinj,
   output logic        config_errinj_seen,
 
+  // Quiesce to the core
+  output logic        control_quiesce,
+  output logic        quiesce_toggle,
+
   // Counter read
   output logic        count_request_toggle,
   output logic [3:0]  count_index,
@@ -43,7 +49,9 @@
   input  logic [1:0]  core_epoch,
   input  logic        config_request_toggle,
   input  logic [2:0]  irq_toggle,
-  input  logic        errinj_used_toggle
+  input  logic        errinj_used_toggle,
+  input  logic        core_quiesce,
+  input  logic        core_quiesced
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4552_5501;
@@ -55,6 +63,7 @@
   localparam logic [9:0] ADDR_TIMEOUT = 10'h003;
   localparam logic [9:0] ADDR_MAX_RETRY = 10'h004;
   localparam logic [9:0] ADDR_ERRINJ = 10'h005;
+  localparam logic [9:0] ADDR_CONTROL = 10'h006;
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
   localparam logic [9:0] ADDR_COUNT_FIRST = 10'h010;
@@ -80,12 +89,16 @@
   logic        used_sync;
   logic        used_seen;
   logic        core_alive_seen;
+  logic        quiesce_sync;
+  logic        quiesced_sync;
+  logic        quiesced_seen;
 
   logic        request_edge;
   logic        ack_edge;
   logic [2:0]  irq_edge;
   logic        used_edge;
   logic        alive_rise;
+  logic        quiesced_rise;
 
   // Access decode
   logic        access_start;
@@ -93,6 +106,8 @@
   logic        is_count_address;
   logic        config_write;
   logic        config_write_refused;
+  logic        control_write;
+  logic        control_write_refused;
   logic        count_read;
   logic        count_read_refused;
   logic        simple_access;
@@ -101,8 +116,8 @@
   logic [31:0] read_value;
 
   // Registers
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
 
   // Port registers
   //
@@ -181,6 +196,24 @@
     .q       (used_sync)
   );
 
+  // Core quiesce levels, two stages
+  //
+  // No reset, so they follow the core through an APB reset and QUIESCED
+  // shows no new rise after one.
+  eru_sync #(.STAGES(2)) u_quiesce_sync (
+    .clk     (clk),
+    .reset_n (1'b1),
+    .d       (core_quiesce),
+    .q       (quiesce_sync)
+  );
+
+  eru_sync #(.STAGES(2)) u_quiesced_sync (
+    .clk     (clk),
+    .reset_n (1'b1),
+    .d       (core_quiesced),
+    .q       (quiesced_sync)
+  );
+
   // Edge detectors
   //
   // The last seen value always follows the synchronizer, and an edge counts
@@ -191,6 +224,7 @@
     ack_seen <= ack_sync;
     irq_seen <= irq_sync;
     used_seen <= used_sync;
+    quiesced_seen <= quiesced_sync;
   end
 
   always_ff @(posedge clk) begin
@@ -206,6 +240,7 @@
   assign irq_edge = (irq_sync ^ irq_seen) & {3{core_alive_sync & reset_n}};
   assign used_edge = (used_sync ^ used_seen) & core_alive_sync & reset_n;
   assign alive_rise = core_alive_sync & ~core_alive_seen;
+  assign quiesced_rise = quiesced_sync & ~quiesced_seen & core_alive_sync & reset_n;
 
   // Access decode
   //
@@ -216,6 +251,8 @@
   assign is_count_address = (word_address >= ADDR_COUNT_FIRST) & (word_address <= ADDR_COUNT_LAST);
   assign config_write = access_start & pwrite_q & is_config_address & core_alive_sync;
   assign config_write_refused = access_start & pwrite_q & is_config_address & ~core_alive_sync;
+  assign control_write = access_start & pwrite_q & (word_address == ADDR_CONTROL) & core_alive_sync & core_ready_sync;
+  assign control_write_refused = access_start & pwrite_q & (word_address == ADDR_CONTROL) & ~(core_alive_sync & core_ready_sync);
   assign count_read = access_start & ~pwrite_q & is_count_address & core_alive_sync;
   assign count_read_refused = access_start & ~pwrite_q & is_count_address & ~core_alive_sync;
   assign simple_access = access_start & ~count_read;
@@ -226,13 +263,14 @@
     read_value = '0;
     case (word_address)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_STATUS: read_value = {28'b0, config_epoch, core_ready_sync & core_alive_sync, core_alive_sync};
+      ADDR_STATUS: read_value = {27'b0, quiesced_sync & core_alive_sync, config_epoch, core_ready_sync & core_alive_sync, core_alive_sync};
       ADDR_PRESCALE: read_value = {16'b0, config_prescale};
       ADDR_TIMEOUT: read_value = {21'b0, config_timeout};
       ADDR_MAX_RETRY: read_value = {28'b0, config_max_retry};
       ADDR_ERRINJ: read_value = {15'b0, config_errinj};
-      ADDR_IRQ_STATUS: read_value = {29'b0, irq_status};
-      ADDR_IRQ_ENABLE: read_value = {29'b0, irq_enable};
+      ADDR_CONTROL: read_value = {31'b0, quiesce_sync & core_alive_sync};
+      ADDR_IRQ_STATUS: read_value = {28'b0, irq_status};
+      ADDR_IRQ_ENABLE: read_value = {28'b0, irq_enable};
       default: read_value = '0;
     endcase
   end
@@ -245,7 +283,7 @@
       apb_prdata <= '0;
     end else if (simple_access) begin
       apb_pready <= 1'b1;
-      apb_pslverr <= config_write_refused | count_read_refused;
+      apb_pslverr <= config_write_refused | control_write_refused | count_read_refused;
       apb_prdata <= pwrite_q ? 32'b0 : read_value;
     end else if (count_waiting & ack_edge) begin
       apb_pready <= 1'b1;
@@ -359,12 +397,23 @@
     end
   end
 
+  // Quiesce, held for the core beside its own toggle
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      control_quiesce <= 1'b0;
+      quiesce_toggle <= 1'b0;
+    end else if (control_write) begin
+      control_quiesce <= pwdata_q[0];
+      quiesce_toggle <= ~quiesce_toggle;
+    end
+  end
+
   // Interrupts
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       irq_enable <= '0;
     end else if (access_start & pwrite_q & (word_address == ADDR_IRQ_ENABLE)) begin
-      irq_enable <= pwdata_q[2:0];
+      irq_enable <= pwdata_q[3:0];
     end
   end
 
@@ -372,9 +421,9 @@
     if (!reset_n) begin
       irq_status <= '0;
     end else if (access_start & pwrite_q & (word_address == ADDR_IRQ_STATUS)) begin
-      irq_status <= (irq_status & ~pwdata_q[2:0]) | irq_edge;
+      irq_status <= (irq_status & ~pwdata_q[3:0]) | {quiesced_rise, irq_edge};
     end else begin
-      irq_status <= irq_status | irq_edge;
+      irq_status <= irq_status | {quiesced_rise, irq_edge};
     end
   end
 
diff -ruN a/rtl/eru_regs_core.sv b/rtl/eru_regs_core.sv
--- a/rtl/eru_regs_core.sv
+++ b/rtl/eru_regs_core.sv
@@ -5,6 +5,8 @@
 // while the core waits for its first configuration after a reset, and the
 // error injection only after a write to ERRINJ. After initialization the core
 // asks for its configuration, again whenever the APB side comes back alive.
+// QUIESCE arrives on a toggle of its own and changes only on that toggle or a
+// core reset, so configuration writes and APB resets leave it alone.
 
 module eru_regs_core (
   input  logic        clk,
@@ -22,6 +24,8 @@
   input  logic        config_errinj_seen,
   input  logic        count_request_toggle,
   input  logic [3:0]  count_index,
+  input  logic        control_quiesce,
+  input  logic        quiesce_toggle,
 
   // To the APB side
   output logic        count_ack_toggle,
@@ -30,12 +34,15 @@
   output logic        config_request_toggle,
   output logic [2:0]  irq_toggle,
   output logic        errinj_used_toggle,
+  output logic        quiesced,
 
   // Core units
   input  logic        init_done,
   input  logic [9:0][1:0] count_increment,
   input  logic [2:0]  irq_cause,
   input  logic        errinj_used,
+  input  logic        descriptors_all_free,
+  output logic        quiesce,
   output logic        configured,
   output logic [15:0] prescale,
   output logic [10:0] timeout,
@@ -59,6 +66,13 @@
   logic        count_request_seen;
   logic        config_edge;
   logic        count_request_edge;
+  logic        quiesce_sync;
+  logic        quiesce_seen;
+  logic        quiesce_edge;
+
+  // Quiesce
+  logic [2:0]  quiesce_age;
+  logic [9:0]  enqueues_outstanding;
 
   // Configuration request
   logic        init_done_q;
@@ -104,15 +118,29 @@
     .q       (count_request_sync)
   );
 
+  eru_sync #(.STAGES(4)) u_quiesce_sync (
+    .clk     (clk),
+    .reset_n (1'b1),
+    .d       (quiesce_toggle),
+    .q       (quiesce_sync)
+  );
+
   // Edge detectors, re-based while the APB side or the core is in reset
   always_ff @(posedge clk) begin
     config_seen <= config_sync;
     count_request_seen <= count_request_sync;
+    quiesce_seen <= quiesce_sync;
   end
 
   assign config_edge = (config_sync ^ config_seen) & apb_alive_sync & reset_n;
   assign count_request_edge = (count_request_sync ^ count_request_seen) & apb_alive_sync & reset_n;
 
+  // QUIESCE is taken only once the core is configured. At power-up the core's
+  // reset can end while the APB side is still unreset, with its toggle and
+  // alive level at any value, and QUIESCE, unlike the configuration, is never
+  // sent again.
+  assign quiesce_edge = (quiesce_sync ^ quiesce_seen) & apb_alive_sync & configured & reset_n;
+
   // Applied configuration
   //
   // The held registers on the APB side are stable for several APB cycles
@@ -290,6 +318,39 @@
     end
   end
 
+  // Quiesce
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      quiesce <= 1'b0;
+    end else if (quiesce_edge) begin
+      quiesce <= control_quiesce;
+    end
+  end
+
+  // A host beat accepted in the cycle after QUIESCE arrives is counted four
+  // cycles later, so QUIESCED waits seven cycles before it trusts the count.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      quiesce_age <= '0;
+    end else if (~quiesce) begin
+      quiesce_age <= '0;
+    end else if (quiesce_age != 3'd7) begin
+      quiesce_age <= quiesce_age + 3'd1;
+    end
+  end
+
+  // Every accepted enqueue leaves exactly once, and fewer than 1,024 can be
+  // outstanding, so the counters' low ten bits are enough.
+  assign enqueues_outstanding = counter[0][9:0] - counter[6][9:0] - counter[7][9:0];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      quiesced <= 1'b0;
+    end else begin
+      quiesced <= quiesce & (quiesce_age == 3'd7) & descriptors_all_free & (enqueues_outstanding == 10'd0);
+    end
+  end
+
   // Interrupt causes
   //
   // Causes are gathered and sent as toggles at most once every 32 core
