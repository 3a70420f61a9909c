diff --git a/tb/eru_model.sv b/tb/eru_model.sv
index d81610b..295f1e4 100644
--- a/tb/eru_model.sv
+++ b/tb/eru_model.sv
@@ -31,6 +31,7 @@ package eru_model_pkg;
   localparam bit [11:0] ADDR_TIMEOUT = 12'h00C;
   localparam bit [11:0] ADDR_MAX_RETRY = 12'h010;
   localparam bit [11:0] ADDR_ERRINJ = 12'h014;
+  localparam bit [11:0] ADDR_CONTROL = 12'h018;
   localparam bit [11:0] ADDR_IRQ_STATUS = 12'h020;
   localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h024;
   localparam bit [11:0] ADDR_COUNT = 12'h040;
@@ -39,6 +40,7 @@ package eru_model_pkg;
   localparam int IRQ_UNCORRECTABLE = 0;
   localparam int IRQ_CORRECTED = 1;
   localparam int IRQ_FLUSH = 2;
+  localparam int IRQ_QUIESCED = 3;
 
   typedef enum int {
     CTX_FREE = 0,
@@ -670,8 +672,8 @@ package eru_model_pkg;
     bit [10:0] timeout;
     bit [3:0]  max_retry;
     bit [16:0] errinj;
-    bit [2:0]  irq_status;
-    bit [2:0]  irq_enable;
+    bit [3:0]  irq_status;
+    bit [3:0]  irq_enable;
     int        writes;
 
     function new();
@@ -692,7 +694,7 @@ package eru_model_pkg;
     function bit needs_core(bit [11:0] address, bit write);
       if (write) begin
         return address == ADDR_PRESCALE || address == ADDR_TIMEOUT || address == ADDR_MAX_RETRY ||
-               address == ADDR_ERRINJ;
+               address == ADDR_ERRINJ || address == ADDR_CONTROL;
       end
       return address >= ADDR_COUNT && address < ADDR_COUNT + 4 * COUNTERS;
     endfunction
@@ -716,10 +718,10 @@ package eru_model_pkg;
           writes++;
         end
         ADDR_IRQ_STATUS: begin
-          irq_status = irq_status & ~data[2:0];
+          irq_status = irq_status & ~data[3:0];
         end
         ADDR_IRQ_ENABLE: begin
-          irq_enable = data[2:0];
+          irq_enable = data[3:0];
         end
         default: begin
         end
@@ -734,7 +736,7 @@ package eru_model_pkg;
         ADDR_PRESCALE: value = {16'd0, prescale};
         ADDR_TIMEOUT: value = {21'd0, timeout};
         ADDR_MAX_RETRY: value = {28'd0, max_retry};
-        ADDR_IRQ_ENABLE: value = {29'd0, irq_enable};
+        ADDR_IRQ_ENABLE: value = {28'd0, irq_enable};
         // an armed injection clears its arm bit when used
         ADDR_ERRINJ: begin
           if (errinj[0]) begin
@@ -742,7 +744,8 @@ package eru_model_pkg;
           end
           value = {15'd0, errinj};
         end
-        ADDR_STATUS, ADDR_IRQ_STATUS: return 1'b0;
+        // CONTROL reads the core's QUIESCE once it has crossed back, which the bench checks where it has settled
+        ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_CONTROL: return 1'b0;
         default: begin
           if (address >= ADDR_COUNT && address < ADDR_COUNT + 4 * COUNTERS) begin
             return 1'b0;
diff --git a/tb/eru_tb.sv b/tb/eru_tb.sv
index 8082a68..542d804 100644
--- a/tb/eru_tb.sv
+++ b/tb/eru_tb.sv
@@ -194,6 +194,21 @@ module eru_tb;
   bit     irq_must_stay_low;
   bit     check_handshakes_in_reset;
 
+  // quiesce as the bench expects the core to hold it, from the CONTROL writes seen at the APB pins
+  bit      quiesce_expected;
+  longint  quiesce_low_from;
+  longint  control_first_edge;
+  longint  control_apb_cycle;
+  bit      control_value;
+  int      control_writes;
+  bit      quiesced_seen;
+  longint  last_exit_edge;
+  longint  timeout_completions;
+  longint  host_accept_edge [64];
+  bit      host_ready_history [64];
+  realtime clk_rise_time;
+  realtime pclk_rise_time;
+
   // pass-through history, two edges deep
   logic [511:0] rxp_data_history [4];
   logic [63:0]  rxp_side_history [4];
@@ -340,6 +355,7 @@ module eru_tb;
       #(0.05);
       clk = 1'b1;
       cycle = cycle + 1;
+      clk_rise_time = $realtime;
       #(0.1);
       drive_core();
       #(half_ns - 0.1);
@@ -383,9 +399,13 @@ module eru_tb;
     core_in_reset = (rst_n !== 1'b1);
     if (core_in_reset) begin
       reset_edges++;
+      quiesce_expected = 1'b0;
+      quiesce_low_from = -1;
+      quiesced_seen = 1'b0;
     end else begin
       reset_edges = 0;
     end
+    host_ready_history[now % 64] = (host_ready === 1'b1);
     if (check_handshakes_in_reset && core_in_reset) begin
       if (host_valid === 1'b1 && host_ready !== 1'b0) fail("host_ready not low during core reset");
       if (tev_valid === 1'b1 && tev_ready !== 1'b0) fail("tev_ready not low during core reset");
@@ -412,11 +432,18 @@ module eru_tb;
       end
     end
 
+    // QUIESCE held: host_ready low from the seventh clk edge after the write's apb_pready
+    if (quiesce_low_from >= 0 && now > quiesce_low_from && host_ready !== 1'b0) begin
+      fail($sformatf("host_ready %b at clk edge %0d after the CONTROL write that set QUIESCE, expected low from edge 7",
+                     host_ready, now - control_first_edge + 1));
+    end
+
     // host enqueue
     if (host_valid === 1'b1 && host_ready === 1'b1) begin
       d = int'(host_dest);
       model.host_enqueue(d, host_desc);
       last_host_accept[d] = now;
+      host_accept_edge[host_accepts % 64] = now;
       host_accepts++;
       void'(host_queue.pop_front());
       host_taken = 1'b1;
@@ -464,6 +491,8 @@ module eru_tb;
       end else begin
         model.descriptor_out(STREAM_CPL, cpl_data);
         cpl_outputs++;
+        last_exit_edge = now;
+        if (cpl_data[63:56] == STATUS_TIMEOUT) timeout_completions++;
         note_flush_output();
       end
     end
@@ -473,6 +502,7 @@ module eru_tb;
       end else begin
         model.descriptor_out(STREAM_TX, tx_data);
         tx_outputs++;
+        last_exit_edge = now;
         note_flush_output();
       end
     end
@@ -598,7 +628,10 @@ module eru_tb;
       #(0.1);
       pclk = 1'b1;
       apb_cycle = apb_cycle + 1;
-      #(5.0);
+      pclk_rise_time = $realtime;
+      #(0.5);
+      watch_control_write();
+      #(4.5);
       if (!pclk_hold) begin
         pclk = 1'b0;
       end
@@ -1172,6 +1205,7 @@ module eru_tb;
     longint fill_count;
     bit [31:0] value;
 
+    quiesce_before_figures();
     clear_irq();
     intake_fill();
     for (int d = 0; d < 64; d++) remote_policy[d] = REMOTE_IGNORE;
@@ -1264,6 +1298,7 @@ module eru_tb;
     if (value != completions_before + 32'd1536) begin
       fail($sformatf("COUNT 6 rose by %0d over three full flushes, expected 1536", value - completions_before));
     end
+    quiesce_mid_storm();
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -2582,6 +2617,8 @@ module eru_tb;
     remote_policy[94] = REMOTE_ACK;
     wait_idle(5000);
     check_counters();
+    quiesce_unanswered();
+    quiesce_transport_work();
   endtask
 
   // a random mix with stalls on every output stream
@@ -2608,6 +2645,7 @@ module eru_tb;
     conn_ready_percent = 100;
     wait_idle(8000);
     check_counters();
+    quiesce_random();
   endtask
 
   task automatic run_test(string name);
@@ -2822,6 +2860,7 @@ module eru_tb;
     offers_from_release(25, 38);
     short_core_resets(39);
     measure_core_ready(41);
+    quiesce_core_resets(60);
   endtask
 
   // A host enqueue and a transport event offered from the cycle in which rst_n rises, so that valid is high at
@@ -3048,6 +3087,7 @@ module eru_tb;
     injection_across_apb_reset(43);
     apb_reset_during_core_init(50);
     check_counters();
+    quiesce_apb_resets(60);
   endtask
 
   // C5: presetn falls 0.2 ns before a pclk edge, so the configuration toggle clears 0.2 ns after the APB side's
@@ -3874,7 +3914,7 @@ module eru_tb;
     if (error || value != {16'd0, registers.prescale}) begin
       fail($sformatf("PRESCALE at address 00b reads %h, pslverr %b", value, error));
     end
-    unmapped = '{12'h018, 12'h01C, 12'h028, 12'h03C, 12'h068, 12'hFFC};
+    unmapped = '{12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h068, 12'hFFC};
     for (int i = 0; i < 6; i++) begin
       apb_write(unmapped[i], 32'hA5A5_A5A5);
       apb_read(unmapped[i], value);
@@ -3941,6 +3981,7 @@ module eru_tb;
 
     // capture mode
     capture_mode_case(6);
+    quiesce_registers(7);
   endtask
 
 
@@ -4152,6 +4193,927 @@ module eru_tb;
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // quiesce
+
+  // from QUIESCE held and the last descriptor gone to STATUS bit 4: seven cycles of QUIESCE, five for the
+  // counters, two pclk cycles
+  localparam int QUIESCED_SETTLE = 7 + 5 + 19;
+
+  // a CONTROL write that the core may still be taking in
+  localparam int CONTROL_SETTLE = 32;
+
+  bit control_watch_done;
+
+  // A CONTROL write takes effect at the pclk edge at which apb_pready rises. It is seen half a nanosecond after
+  // that edge, so that the clk edges after it are counted from the first. An edge within 10 ps of the pclk edge
+  // is not counted.
+  function void watch_control_write();
+    if (apb_psel !== 1'b1) begin
+      control_watch_done = 1'b0;
+    end
+    if (control_watch_done || presetn !== 1'b1 || apb_psel !== 1'b1 || apb_penable !== 1'b1 ||
+        apb_pready !== 1'b1 || apb_pwrite !== 1'b1 || apb_paddr[11:2] != ADDR_CONTROL[11:2] ||
+        apb_pslverr !== 1'b0) begin
+      return;
+    end
+    control_watch_done = 1'b1;
+    control_first_edge = (clk_rise_time > pclk_rise_time + 0.01) ? cycle : cycle + 1;
+    control_apb_cycle = apb_cycle;
+    control_value = apb_pwdata[0];
+    control_writes++;
+    if (control_value && !quiesce_expected) begin
+      quiesce_expected = 1'b1;
+      quiesce_low_from = control_first_edge + 6;
+      quiesced_seen = 1'b0;
+    end else if (!control_value) begin
+      quiesce_expected = 1'b0;
+      quiesce_low_from = -1;
+      quiesced_seen = 1'b0;
+    end
+  endfunction
+
+  task automatic control_write(bit value, bit expect_error = 1'b0);
+    apb_write(ADDR_CONTROL, {31'd0, value}, expect_error);
+  endtask
+
+  task automatic check_control(bit expected);
+    bit [31:0] value;
+    apb_read(ADDR_CONTROL, value);
+    if (value != {31'd0, expected}) begin
+      fail($sformatf("CONTROL reads %h, expected %0d", value, expected));
+    end
+  endtask
+
+  // the next access starts three pclk cycles after the last CONTROL write's apb_pready
+  task automatic wait_control_settled();
+    while (apb_cycle < control_apb_cycle + 2) @(posedge pclk);
+  endtask
+
+  task automatic check_irq_quiesced(bit expected);
+    bit [31:0] value;
+    apb_read(ADDR_IRQ_STATUS, value);
+    if (value[IRQ_QUIESCED] != expected) begin
+      fail($sformatf("IRQ_STATUS %h: bit 3 (quiesce reached) %0d, expected %0d", value, value[IRQ_QUIESCED],
+                     expected));
+    end
+  endtask
+
+  task automatic check_irq_pin(bit expected);
+    repeat (3) @(posedge pclk);
+    if (apb_irq !== expected) begin
+      fail($sformatf("apb_irq %b, expected %b", apb_irq, expected));
+    end
+  endtask
+
+  // every accepted descriptor has left, exactly once by the scoreboard, and none is outstanding
+  function void check_nothing_held(string where);
+    longint unsigned left;
+    left = model.count[COUNT_COMPLETIONS] + model.count[COUNT_TRANSMITS];
+    if (model.held != 0 || model.count[COUNT_HOST] != left) begin
+      fail($sformatf("%s: %0d descriptors held, %0d accepted and %0d left", where, model.held,
+                     model.count[COUNT_HOST], left));
+      return;
+    end
+    for (int d = 0; d < DESTINATIONS; d++) begin
+      if (model.outstanding(d) != 0) begin
+        fail($sformatf("%s: destination %0d has %0d descriptors outstanding", where, d, model.outstanding(d)));
+        return;
+      end
+    end
+  endfunction
+
+  // STATUS read with the quiesce rules. Bit 4 reads 1 only with nothing held, reads 0 with the core not alive
+  // or QUIESCE clear, stays 1 once read while QUIESCE is held and the core is seen alive, and must read 1
+  // when the read starts long enough after the last descriptor left and QUIESCE arrived.
+  task automatic read_status(output bit [31:0] status);
+    longint start;
+    longint settled;
+    bit     due;
+    start = now;
+    settled = (last_exit_edge > quiesce_low_from) ? last_exit_edge : quiesce_low_from;
+    due = quiesce_expected && model.held == 0 && start > settled + QUIESCED_SETTLE;
+    apb_read(ADDR_STATUS, status);
+    if (status[4]) begin
+      check_nothing_held($sformatf("STATUS %h read at cycle %0d", status, now));
+      if (!status[0]) begin
+        fail($sformatf("STATUS %h: quiesced with the core not alive", status));
+      end
+      if (quiesce_expected) begin
+        quiesced_seen = 1'b1;
+      end else if (start > control_first_edge + CONTROL_SETTLE) begin
+        fail($sformatf("STATUS %h: quiesced with QUIESCE clear", status));
+      end
+    end else if (status[0] && quiesce_expected && quiesced_seen) begin
+      fail($sformatf("STATUS %h: bit 4 fell back to 0 while QUIESCE is held", status));
+    end else if (status[0] && due) begin
+      fail($sformatf("STATUS %h read from cycle %0d: not quiesced %0d cycles after the last descriptor left at %0d",
+                     status, start, start - last_exit_edge, last_exit_edge));
+    end
+  endtask
+
+  // STATUS polled until bit 4 reads 1. A read that starts after the deadline must read 1.
+  task automatic wait_quiesced(longint deadline, output longint seen);
+    bit [31:0] status;
+    longint    start;
+    seen = -1;
+    do begin
+      start = now;
+      read_status(status);
+    end while (!status[4] && start <= deadline);
+    if (status[4]) begin
+      seen = now;
+    end else begin
+      fail($sformatf("STATUS bit 4 still 0 in a read from cycle %0d, after the deadline at cycle %0d", start,
+                     deadline));
+    end
+  endtask
+
+  // Time to QUIESCED as the specification bounds it, with every output stream ready
+  function longint quiesced_bound(int longest_chain);
+    return 64 + longint'(model.max_retry + 1) * (longint'(model.timeout) * (model.prescale + 1) + 5178) +
+           longest_chain;
+  endfunction
+
+  function int longest_chain();
+    int longest;
+    longest = 0;
+    for (int d = 0; d < DESTINATIONS; d++) begin
+      if (model.outstanding(d) > longest) longest = model.outstanding(d);
+    end
+    return longest;
+  endfunction
+
+  // QUIESCE set on an idle intake, whose host_ready is high until the core sees it. Gives the edge at which
+  // host_ready falls, counted from the first clk edge after the write's apb_pready.
+  task automatic quiesce_idle_write(output int fall_edge);
+    if (host_ready !== 1'b1) begin
+      fail("host_ready low on an idle block before QUIESCE is set");
+    end
+    control_write(1'b1);
+    fall_edge = -1;
+    for (longint s = control_first_edge; s <= now; s++) begin
+      if (host_ready_history[(s - 1) % 64] && !host_ready_history[s % 64]) begin
+        fall_edge = int'(s - control_first_edge);
+      end
+    end
+    if (fall_edge < 0 || fall_edge > 7) begin
+      fail($sformatf("host_ready falls at clk edge %0d after the CONTROL write's apb_pready, expected 7 at most",
+                     fall_edge));
+    end
+  endtask
+
+  // QUIESCE cleared on an idle intake: host_ready high again from the seventh clk edge after apb_pready
+  task automatic quiesce_idle_clear();
+    control_write(1'b0);
+    wait_until(control_first_edge + 12);
+    for (longint s = control_first_edge + 7; s <= now; s++) begin
+      if (!host_ready_history[s % 64]) begin
+        fail($sformatf("host_ready low at clk edge %0d after the CONTROL write that cleared QUIESCE",
+                       s - control_first_edge));
+      end
+    end
+  endtask
+
+  // A CONTROL write, with a beat to d offered from clk edge k + 1 after its apb_pready (the first after it is 1)
+  task automatic control_write_with_beat(bit value, int d, int k, output longint offered);
+    int writes_before;
+    writes_before = control_writes;
+    offered = -1;
+    fork
+      control_write(value);
+      begin
+        int waited;
+        waited = 0;
+        while (control_writes == writes_before && waited < 300) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (control_writes != writes_before) begin
+          if (cycle > control_first_edge + k - 1) begin
+            fail($sformatf("beat for clk edge %0d after apb_pready set up too late", k + 1));
+          end
+          while (cycle < control_first_edge + k - 1) @(posedge clk);
+          enqueue(d);
+          offered = control_first_edge + k;
+        end
+      end
+    join
+  endtask
+
+  // a beat that waited through QUIESCE is taken at the first edge with host_ready high, the seventh after the
+  // clearing write's apb_pready at the latest
+  task automatic check_beat_after_clear(longint offered, string where);
+    wait_until((offered > control_first_edge + 7 ? offered : control_first_edge + 7) + 2);
+    if (host_queue.size() != 0) begin
+      fail($sformatf("%s: beat offered from cycle %0d still waits at cycle %0d, after QUIESCE was cleared", where,
+                     offered, now));
+    end
+  endtask
+
+  // Beats that waited through QUIESCE go in one per cycle after the clear, the intake's full rate, from the
+  // seventh clk edge after its apb_pready at the latest
+  task automatic clear_at_full_rate(int number, string where);
+    longint base;
+    longint first;
+    base = host_accepts;
+    control_write(1'b0);
+    wait_host_drained(200);
+    if (host_accepts - base != number) begin
+      fail($sformatf("%s: %0d beats taken after the clear, expected %0d", where, host_accepts - base, number));
+      return;
+    end
+    first = host_accept_edge[base % 64];
+    if (first > control_first_edge + 7) begin
+      fail($sformatf("%s: first waiting beat taken at clk edge %0d after the clearing write's apb_pready", where,
+                     first - control_first_edge + 1));
+    end
+    for (int i = 1; i < number; i++) begin
+      if (host_accept_edge[(base + i) % 64] != first + i) begin
+        fail($sformatf("%s: beat %0d of %0d taken at cycle %0d, %0d cycles after the first", where, i + 1, number,
+                       host_accept_edge[(base + i) % 64], host_accept_edge[(base + i) % 64] - first));
+        break;
+      end
+    end
+  endtask
+
+  // Registers run: CONTROL, the host_ready bound at eight phases, IRQ bit 3, a beat offered around each edge of
+  // the crossing, and the full rate after a clear
+  task automatic quiesce_registers(int d);
+    bit [31:0] value;
+    int        fall;
+    int        largest;
+    longint    seen;
+    longint    offered;
+    bit        waited;
+    int        taken;
+    longint    connects_before;
+    string     accepted;
+
+    check_control(1'b0);
+    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
+    wait_cycles(40);
+    check_control(1'b0);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    apb_write(ADDR_IRQ_ENABLE, 32'h8);
+    remote_policy[d] = REMOTE_ACK;
+    enqueue(d);
+    wait_idle(1000);
+    check_irq_quiesced(1'b0);
+
+    // host_ready low from the seventh clk edge, at eight phases of clk against pclk
+    largest = 0;
+    for (int i = 0; i < 8; i++) begin
+      repeat (i + 2) @(posedge pclk);
+      quiesce_idle_write(fall);
+      if (fall > largest) largest = fall;
+      wait_control_settled();
+      check_control(1'b1);
+      wait_quiesced(now + 200, seen);
+      if (i == 0) begin
+        check_irq_quiesced(1'b1);
+        check_irq_pin(1'b1);
+        apb_write(ADDR_IRQ_ENABLE, 32'h7);
+        check_irq_pin(1'b0);
+        apb_write(ADDR_IRQ_STATUS, 32'h7);
+        check_irq_quiesced(1'b1);
+        apb_write(ADDR_IRQ_STATUS, 32'h8);
+        check_irq_quiesced(1'b0);
+        apb_write(ADDR_IRQ_ENABLE, 32'h8);
+        check_irq_pin(1'b0);
+
+        // the value that the core holds, written again
+        apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+        repeat (20) @(posedge pclk);
+        wait_quiesced(now, seen);
+        check_control(1'b1);
+        check_irq_quiesced(1'b0);
+      end
+      apb_write(ADDR_IRQ_STATUS, 32'h8);
+      quiesce_idle_clear();
+      wait_control_settled();
+      if (i % 2 == 0) begin
+        read_status(value);
+        if (value[4] != 1'b0) fail($sformatf("STATUS %h three pclk cycles after QUIESCE was cleared", value));
+        check_control(1'b0);
+      end else begin
+        check_control(1'b0);
+        read_status(value);
+      end
+    end
+    $display("FIGURE quiesce_ready_low_edges %0d", largest);
+
+    // QUIESCE set with a beat offered from edge k + 1: taken while host_ready is high, then STATUS bit 4
+    // waits for it, or held until the clear
+    accepted = "";
+    for (int k = 2; k < 11; k++) begin
+      repeat (k % 4 + 1) @(posedge pclk);
+      control_write_with_beat(1'b1, d, k, offered);
+      wait_quiesced(now + 300, seen);
+      waited = (host_queue.size() != 0);
+      accepted = {accepted, waited ? " waits" : " taken"};
+      apb_write(ADDR_IRQ_STATUS, 32'h8);
+      control_write(1'b0);
+      if (waited) check_beat_after_clear(offered, "set");
+      wait_idle(500);
+    end
+    $display("quiesce: a beat offered from clk edge 3 to 11 after the write that sets QUIESCE:%s", accepted);
+
+    // QUIESCE cleared with a beat offered from edge k + 1
+    for (int k = 2; k < 11; k++) begin
+      repeat (k % 4 + 1) @(posedge pclk);
+      control_write(1'b1);
+      wait_quiesced(now + 300, seen);
+      apb_write(ADDR_IRQ_STATUS, 32'h8);
+      control_write_with_beat(1'b0, d, k, offered);
+      check_beat_after_clear(offered, "clear");
+      wait_idle(500);
+    end
+
+    // A beat taken in the last cycles before host_ready falls and then held by tx_ready low counts as accepted,
+    // so neither STATUS bit 4 nor IRQ_STATUS bit 3 may rise until it has left. QUIESCED must not rise in the
+    // cycles before the beat reaches the counters either, since IRQ_STATUS bit 3 would keep that rise.
+    taken = 0;
+    for (int trial = 0; trial < 32; trial++) begin
+      repeat (trial / 4 + 1) @(posedge pclk);
+      tx_ready_percent = 0;
+      control_write_with_beat(1'b1, d, 2 + trial % 4, offered);
+      waited = (host_queue.size() != 0);
+      if (!waited) begin
+        taken++;
+        repeat (20) @(posedge pclk);
+        read_status(value);
+        if (value[4]) fail("STATUS bit 4 reads 1 while a beat taken as QUIESCE was set is held");
+        check_irq_quiesced(1'b0);
+      end
+      tx_ready_percent = 100;
+      wait_quiesced(now + 300, seen);
+      check_irq_quiesced(1'b1);
+      apb_write(ADDR_IRQ_STATUS, 32'h8);
+      control_write(1'b0);
+      if (waited) check_beat_after_clear(offered, "held on TX");
+      wait_idle(500);
+    end
+    if (taken == 0) fail("no beat taken in the last cycles before QUIESCE, so the held case never ran");
+
+    // model counterexample M6: beats offered after STATUS bit 4 reads 1 on an empty block stay out, and no
+    // connect request leaves
+    control_write(1'b1);
+    wait_quiesced(now + 300, seen);
+    for (int e = 8; e < 12; e++) begin
+      remote_policy[e] = REMOTE_ACK;
+      enqueue(e);
+    end
+    connects_before = connect_outputs;
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(40);
+      read_status(value);
+    end
+    if (host_queue.size() != 4 || connect_outputs != connects_before) begin
+      fail($sformatf("M6: %0d beats taken and %0d connect requests while quiesced", 4 - host_queue.size(),
+                     connect_outputs - connects_before));
+    end
+    apb_write(ADDR_IRQ_STATUS, 32'h8);
+    control_write(1'b0);
+    wait_host_drained(200);
+    wait_idle(1000);
+
+    // sixteen beats waiting through QUIESCE, then the full intake rate
+    control_write(1'b1);
+    for (int i = 0; i < 16; i++) enqueue(d);
+    wait_quiesced(now + 300, seen);
+    wait_cycles(100);
+    if (host_queue.size() != 16) begin
+      fail($sformatf("%0d beats taken while QUIESCE is held", 16 - host_queue.size()));
+    end
+    apb_write(ADDR_IRQ_STATUS, 32'h8);
+    clear_at_full_rate(16, "registers");
+    wait_idle(1000);
+    check_counters();
+  endtask
+
+  // Workload run, ahead of the figures: QUIESCE set and cleared on the idle block
+  task automatic quiesce_before_figures();
+    int     fall;
+    longint seen;
+    quiesce_idle_write(fall);
+    wait_quiesced(now + 200, seen);
+    quiesce_idle_clear();
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+  endtask
+
+  // Workload run: QUIESCE in the middle of a storm over 64 destinations with six descriptors each, half
+  // acknowledged and half torn down back to back, late acknowledgments among them, while beats to 16 further
+  // destinations are offered in every cycle. STATUS is read throughout. Then sixteen beats that waited go in at
+  // the full rate after the clear.
+  task automatic quiesce_mid_storm();
+    int        c;
+    int        next;
+    int        reads;
+    longint    exits_before;
+    longint    exits_at_write;
+    longint    start;
+    longint    seen;
+    bit [31:0] status;
+
+    for (int d = 400; d < 464; d++) remote_policy[d] = REMOTE_IGNORE;
+    for (int d = 464; d < 480; d++) remote_policy[d] = REMOTE_ACK;
+    for (int k = 0; k < 6; k++) begin
+      for (int d = 400; d < 464; d++) enqueue(d);
+    end
+    wait_host_drained(4000);
+    for (int d = 400; d < 464; d++) begin
+      wait_connected_context(d, c);
+    end
+    wait_cycles(20);
+
+    remote_delay_min = 2;
+    remote_delay_max = 10;
+    for (int d = 400; d < 464; d++) begin
+      c = model.destination_context[d];
+      if (d % 2 == 0) begin
+        send_error(c, 1'b0, 8'(8'h40 + d % 64), 0);
+      end else begin
+        send_ack(c, 0);
+      end
+      if (d % 8 == 1) begin
+        send_event(make_event(4'h1, c, model.generation(c) - 8'd1, 1'b0, 8'h00, 24'h0), -1, 0);
+      end
+    end
+    exits_before = cpl_outputs + tx_outputs;
+    start = now;
+    next = 0;
+    reads = 0;
+    fork
+      begin
+        while (cpl_outputs + tx_outputs < exits_before + 150 && now < start + 4000) @(posedge clk);
+        control_write(1'b1);
+        exits_at_write = cpl_outputs + tx_outputs;
+      end
+      begin
+        while (!quiesced_seen && now < start + 20000) begin
+          @(posedge clk);
+          if (host_queue.size() < 2) begin
+            enqueue(464 + next % 16);
+            next++;
+          end
+        end
+      end
+      begin
+        // a pclk cycle between reads leaves the bus to the CONTROL write
+        do begin
+          read_status(status);
+          reads++;
+          @(posedge pclk);
+          #(2.0);
+        end while (!(quiesce_expected && status[4]) && now < start + 20000);
+      end
+    join
+    if (!quiesced_seen) begin
+      fail("storm: STATUS bit 4 never read 1 after QUIESCE was set");
+    end
+    $display("quiesce: storm quiesced at cycle %0d after %0d STATUS reads, %0d descriptors left before the CONTROL write ended and %0d after",
+             now, reads, exits_at_write - exits_before, cpl_outputs + tx_outputs - exits_at_write);
+
+    // quiesced: STATUS stays 1, the waiting beats stay out
+    for (int i = 0; i < 6; i++) read_status(status);
+    while (host_queue.size() < 16) enqueue(464 + host_queue.size());
+    wait_cycles(50);
+    if (host_queue.size() != 16) begin
+      fail($sformatf("storm: %0d beats taken while quiesced", 16 - host_queue.size()));
+    end
+    clear_at_full_rate(16, "storm");
+    wait_idle(4000);
+    check_counters();
+  endtask
+
+  // Retry run: destinations that never answer, with TIMEOUT 8, PRESCALE 3 and MAX_RETRY 1. QUIESCE is set while
+  // beats of the longest chain are still offered. STATUS bit 4 must read 1 within the bound of the specification
+  // (Time to QUIESCED), and every descriptor leaves on completion with status 8'hF0.
+  task automatic quiesce_unanswered();
+    longint    timeouts_before;
+    longint    accepted_before;
+    longint    base;
+    longint    bound;
+    longint    seen;
+    int        longest;
+
+    configure(3, 8, 1);
+    for (int d = 95; d < 99; d++) remote_policy[d] = REMOTE_IGNORE;
+    timeouts_before = timeout_completions;
+    accepted_before = host_accepts;
+    for (int d = 96; d < 99; d++) begin
+      for (int k = 0; k < 4; k++) enqueue(d);
+    end
+    for (int k = 0; k < 48; k++) enqueue(95);
+    while (host_accepts < accepted_before + 40 && now < 60000) @(posedge clk);
+    control_write(1'b1);
+    longest = longest_chain();
+    base = control_first_edge + 5;
+    bound = quiesced_bound(longest);
+    wait_quiesced(base + bound + 19, seen);
+    $display("quiesce: destinations that never answer quiesced, last descriptor %0d cycles and STATUS bit 4 read %0d cycles after QUIESCE, bound %0d with a chain of %0d",
+             last_exit_edge - base, seen - base, bound, longest);
+    $display("FIGURE quiesce_unanswered_cycles %0d", last_exit_edge - base);
+    if (timeout_completions - timeouts_before != host_accepts - accepted_before) begin
+      fail($sformatf("%0d of %0d descriptors to destinations that never answer completed with status f0",
+                     timeout_completions - timeouts_before, host_accepts - accepted_before));
+    end
+    if (host_queue.size() == 0) begin
+      fail("every beat taken although QUIESCE was set while they were offered");
+    end
+
+    // the rest after the clear, answered
+    configure(3, 1000, 1);
+    remote_policy[95] = REMOTE_ACK;
+    control_write(1'b0);
+    wait_host_drained(1000);
+    wait_idle(3000);
+    check_counters();
+  endtask
+
+  // Retry run (design review, Q1): transport work after QUIESCED, with every chain empty. A retryable error on a
+  // connected context and its reconnect, answered; late acknowledgments; a fatal error on a connected context;
+  // a retryable error whose reconnect is not answered, its timeout's reconnect, and a fatal error after it.
+  // STATUS bit 4 stays 1 and IRQ_STATUS bit 3 is not set again.
+  task automatic quiesce_transport_work();
+    int        c [4];
+    bit [7:0]  old_generation;
+    bit [31:0] status;
+    longint    seen;
+
+    configure(3, 300, 2);
+    for (int d = 100; d < 104; d++) begin
+      remote_policy[d] = REMOTE_ACK;
+      enqueue(d);
+    end
+    wait_idle(2000);
+    for (int i = 0; i < 4; i++) c[i] = model.destination_context[100 + i];
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    apb_write(ADDR_IRQ_ENABLE, 32'h8);
+    control_write(1'b1);
+    wait_quiesced(now + 300, seen);
+    check_irq_quiesced(1'b1);
+    apb_write(ADDR_IRQ_STATUS, 32'h8);
+    irq_must_stay_low = 1'b1;
+
+    old_generation = model.generation(c[0]);
+    send_error(c[0], 1'b1, 8'h25, 0);
+    send_event(make_event(4'h1, c[0], old_generation, 1'b0, 8'h00, 24'h0), -1, 30);
+    send_error(c[1], 1'b0, 8'h26, 0);
+    remote_policy[102] = REMOTE_IGNORE;
+    send_error(c[2], 1'b1, 8'h27, 0);
+    send_event(make_event(4'h1, c[3], model.generation(c[3]) - 8'd1, 1'b0, 8'h00, 24'h0), -1, 10);
+    while (!(model.context_retry[c[2]] == 2 && !model.reconnect_expected[c[2]]) && now < seen + 6000) begin
+      read_status(status);
+    end
+    send_error(c[2], 1'b0, 8'h28, 0);
+    while (!(stimulus_idle() && model_idle()) && now < seen + 8000) begin
+      read_status(status);
+    end
+    if (model.context_state[c[2]] != CTX_FREE || model.destination_state[100] != DEST_CONNECTED ||
+        model.destination_state[101] != DEST_IDLE || model.destination_state[102] != DEST_IDLE) begin
+      fail("transport work after QUIESCED did not end as expected");
+    end
+    check_control(1'b1);
+    check_irq_quiesced(1'b0);
+    irq_must_stay_low = 1'b0;
+    check_counters();
+    read_status(status);
+    control_write(1'b0);
+    apb_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // rst_n alone with QUIESCE as it is. While the core is in reset CONTROL and STATUS bit 4 read 0 and a CONTROL
+  // write is refused. The first access after release is a CONTROL write, and every CONTROL write until 250
+  // cycles after release must end with apb_pslverr, since the core is not ready before about 306. A beat to d is
+  // offered from the release, to be taken once the core is configured.
+  task automatic core_reset_with_control(int hold_cycles, int d);
+    bit [31:0] status;
+    bit [1:0]  epoch_before;
+    int        alive_writes;
+    epoch_before = model.epoch;
+    remote_policy[d] = REMOTE_ACK;
+    @(posedge clk);
+    #(period_ns * 0.45);
+    rst_n = 1'b0;
+    model.core_reset();
+    model.epoch = epoch_before + 2'd1;
+    wait_cycles(60);
+    check_control(1'b0);
+    read_status(status);
+    if (status[4] != 1'b0 || status[1:0] != 2'b00) begin
+      fail($sformatf("STATUS %h while the core is in reset", status));
+    end
+    control_write(1'b1, 1'b1);
+    wait_cycles(hold_cycles);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    core_release_edge = cycle + 1;
+    enqueue(d);
+
+    // refused until the core is ready, also once STATUS shows it alive (design review, Q10)
+    alive_writes = 0;
+    while (now < core_release_edge + 250) begin
+      control_write(1'b1, 1'b1);
+      read_status(status);
+      if (status[1:0] == 2'b01) alive_writes++;
+    end
+    if (alive_writes == 0) begin
+      fail("no CONTROL write while STATUS showed the core alive and not ready");
+    end
+    wait_core_ready(800);
+    apb_read(ADDR_STATUS, status);
+    if (status[3:2] != epoch_before + 2'd1) begin
+      fail($sformatf("epoch %0d after a core reset, expected %0d", status[3:2], epoch_before + 2'd1));
+    end
+    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
+    wait_host_drained(1000);
+    check_control(1'b0);
+    read_status(status);
+    if (status[4] != 1'b0) fail($sformatf("STATUS %h after a core reset", status));
+    if (quiesce_expected) fail("bench: QUIESCE still expected after a core reset");
+  endtask
+
+  // Core reset run: rst_n alone while quiesced and drained, and again in mid-drain with a drain to TX stalled
+  // and a chain connecting. QUIESCE is cleared, CONTROL and STATUS bit 4 read 0, no cause is raised, and the
+  // queued descriptors are discarded without a completion.
+  task automatic quiesce_core_resets(int d);
+    longint    seen;
+    bit [31:0] status;
+    bit [31:0] value;
+
+    configure(3, 2047, 1);
+    remote_policy[d] = REMOTE_ACK;
+    enqueue(d);
+    wait_idle(2000);
+    apb_write(ADDR_IRQ_ENABLE, 32'hF);
+    control_write(1'b1);
+    wait_quiesced(now + 300, seen);
+    check_irq_quiesced(1'b1);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    irq_must_stay_low = 1'b1;
+    core_reset_with_control(40, d + 1);
+    wait_idle(2000);
+    apb_read(ADDR_IRQ_STATUS, value);
+    if (value[3:0] != 4'h0) fail($sformatf("IRQ_STATUS %h after a core reset while quiesced", value));
+    irq_must_stay_low = 1'b0;
+
+    // mid-drain
+    remote_policy[d + 2] = REMOTE_ACK;
+    enqueue(d + 2);
+    wait_idle(2000);
+    tx_ready_percent = 0;
+    for (int k = 0; k < 24; k++) enqueue(d + 2);
+    remote_policy[d + 3] = REMOTE_IGNORE;
+    for (int k = 0; k < 10; k++) enqueue(d + 3);
+    wait_host_drained(1000);
+    control_write(1'b1);
+    tx_ready_percent = 40;
+    for (int i = 0; i < 3; i++) begin
+      read_status(status);
+      if (status[4]) fail("STATUS bit 4 reads 1 with descriptors queued");
+    end
+    if (model.held == 0) fail("bench: nothing held for the reset in mid-drain");
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    irq_must_stay_low = 1'b1;
+    $display("quiesce: core reset in mid-drain with %0d descriptors held", model.held);
+    core_reset_with_control(30, d + 4);
+    tx_ready_percent = 100;
+    wait_idle(2000);
+    apb_read(ADDR_IRQ_STATUS, value);
+    if (value[3:0] != 4'h0) fail($sformatf("IRQ_STATUS %h after a core reset in mid-drain", value));
+    irq_must_stay_low = 1'b0;
+    check_counters();
+
+    // a CONTROL write near the fall of rst_n
+    apb_write(ADDR_IRQ_ENABLE, 32'hF);
+    for (int i = 0; i < 8; i++) begin
+      control_write_at_core_reset(-62.0 + 9.3 * i, d + 5);
+    end
+    apb_write(ADDR_IRQ_ENABLE, 32'h7);
+  endtask
+
+  // A CONTROL write setting QUIESCE with rst_n falling the given time from the pclk edge at which apb_pready
+  // would rise. The order is free: the write ends with apb_pslverr or without, and QUIESCE is clear after the
+  // reset either way, with no cause raised.
+  task automatic control_write_at_core_reset(real offset_ns, int d);
+    bit [31:0] value;
+    bit [31:0] status;
+    bit        error;
+    bit        done;
+    bit [1:0]  epoch_before;
+    epoch_before = model.epoch;
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    irq_must_stay_low = 1'b1;
+    @(posedge pclk);
+    #(2.0);
+    fork
+      begin
+        repeat (4) @(posedge pclk);
+        #(2.0);
+        apb_access(1'b1, ADDR_CONTROL, 32'h1, value, error, done);
+      end
+      begin
+        #(68.0 + offset_ns);
+        rst_n = 1'b0;
+        model.core_reset();
+        model.epoch = epoch_before + 2'd1;
+      end
+    join
+    if (!done) fail("CONTROL write at the fall of rst_n never completes");
+    $display("quiesce: CONTROL write with rst_n falling %0.1f ns from apb_pready ends with pslverr %b", offset_ns,
+             error);
+    wait_cycles(40);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    core_release_edge = cycle + 1;
+    wait_core_ready(800);
+    apb_read(ADDR_STATUS, status);
+    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
+    check_control(1'b0);
+    remote_policy[d] = REMOTE_ACK;
+    enqueue(d);
+    wait_host_drained(200);
+    wait_idle(2000);
+    read_status(status);
+    check_irq_quiesced(1'b0);
+    irq_must_stay_low = 1'b0;
+  endtask
+
+  // presetn alone, released with a CONTROL write of the given value as the first access, which must end with
+  // apb_pslverr because the APB side does not yet see the core alive. STATUS is then polled until it shows the
+  // core alive.
+  task automatic apb_reset_with_control(bit value);
+    bit [31:0] status;
+    int        polls;
+    @(posedge pclk);
+    #(3.1);
+    presetn = 1'b0;
+    registers.apb_reset();
+    repeat (4) @(posedge pclk);
+    #(0.3);
+    if (apb_irq !== 1'b0) fail("apb_irq high during an APB reset");
+    #(2.4);
+    presetn = 1'b1;
+    control_write(value, 1'b1);
+    polls = 0;
+    do begin
+      read_status(status);
+      polls++;
+    end while (status[1:0] != 2'b11 && polls < 10);
+    if (status[1:0] != 2'b11) fail($sformatf("STATUS %h after an APB reset", status));
+  endtask
+
+  // APB reset run: presetn alone while quiesced and drained, while quiesced in mid-drain, and with QUIESCE clear,
+  // then CONTROL writes cut off by presetn. The core stays quiesced and host_ready low, CONTROL and STATUS bit 4
+  // read 1 again, IRQ_STATUS bit 3 is not set again, and a configuration write afterwards leaves QUIESCE set
+  // (design review, Q3).
+  task automatic quiesce_apb_resets(int d);
+    int        c;
+    longint    seen;
+    longint    offered;
+    bit [31:0] status;
+
+    configure(3, 2047, 1);
+    remote_policy[d] = REMOTE_ACK;
+    enqueue(d);
+    wait_idle(2000);
+    control_write(1'b1);
+    wait_quiesced(now + 300, seen);
+    apb_write(ADDR_IRQ_ENABLE, 32'h8);
+    check_irq_pin(1'b1);
+    enqueue(d);
+    offered = now + 1;
+    apb_reset_with_control(1'b0);
+    check_control(1'b1);
+    repeat (20) @(posedge pclk);
+    check_irq_quiesced(1'b0);
+    apb_write(ADDR_IRQ_ENABLE, 32'h8);
+    irq_must_stay_low = 1'b1;
+    apb_write(ADDR_PRESCALE, model.prescale);
+    apb_write(ADDR_TIMEOUT, model.timeout);
+    apb_write(ADDR_MAX_RETRY, model.max_retry);
+    wait_cycles(100);
+    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
+    read_status(status);
+    check_control(1'b1);
+    check_irq_quiesced(1'b0);
+    irq_must_stay_low = 1'b0;
+    if (host_queue.size() != 1) fail("beat taken across an APB reset while quiesced");
+    control_write(1'b0);
+    check_beat_after_clear(offered, "APB reset");
+    wait_idle(2000);
+
+    // mid-drain: a chain connecting when presetn falls, acknowledged after the configuration is written again
+    remote_policy[d + 1] = REMOTE_IGNORE;
+    for (int k = 0; k < 8; k++) enqueue(d + 1);
+    wait_host_drained(500);
+    wait_connected_context(d + 1, c);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    control_write(1'b1);
+    read_status(status);
+    apb_reset_with_control(1'b0);
+    check_control(1'b1);
+    apb_write(ADDR_PRESCALE, model.prescale);
+    apb_write(ADDR_TIMEOUT, model.timeout);
+    apb_write(ADDR_MAX_RETRY, model.max_retry);
+    apb_write(ADDR_IRQ_ENABLE, 32'h8);
+    wait_cycles(100);
+    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
+    read_status(status);
+    if (status[4]) fail("STATUS bit 4 reads 1 with a chain connecting");
+    check_control(1'b1);
+    send_ack(c, 0);
+    wait_quiesced(now + 500, seen);
+    check_irq_quiesced(1'b1);
+    check_irq_pin(1'b1);
+    apb_write(ADDR_IRQ_STATUS, 32'h8);
+    check_irq_pin(1'b0);
+    control_write(1'b0);
+
+    // QUIESCE clear: a CONTROL write as the first access sets nothing
+    apb_reset_with_control(1'b1);
+    check_control(1'b0);
+    apb_write(ADDR_PRESCALE, model.prescale);
+    apb_write(ADDR_TIMEOUT, model.timeout);
+    apb_write(ADDR_MAX_RETRY, model.max_retry);
+    wait_cycles(100);
+    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
+    remote_policy[d + 2] = REMOTE_ACK;
+    enqueue(d + 2);
+    wait_host_drained(200);
+    wait_idle(2000);
+    check_control(1'b0);
+
+    // CONTROL writes cut off by presetn set and clear nothing
+    control_write_cut(1'b1);
+    check_control(1'b0);
+    enqueue(d + 2);
+    wait_host_drained(200);
+    wait_idle(2000);
+    control_write(1'b1);
+    wait_quiesced(now + 300, seen);
+    control_write_cut(1'b0);
+    check_control(1'b1);
+    enqueue(d + 2);
+    offered = now + 1;
+    wait_cycles(100);
+    read_status(status);
+    if (host_queue.size() != 1) fail("beat taken after a clearing CONTROL write cut off by an APB reset");
+    control_write(1'b0);
+    check_beat_after_clear(offered, "cut write");
+    wait_idle(2000);
+    check_counters();
+  endtask
+
+  // A CONTROL write whose access phase has begun when presetn falls, a cycle before apb_pready would rise
+  task automatic control_write_cut(bit value);
+    bit [31:0] junk;
+    bit        error;
+    bit        done;
+    fork
+      begin
+        apb_access(1'b1, ADDR_CONTROL, {31'd0, value}, junk, error, done);
+        if (done) begin
+          fail("CONTROL write completes across an APB reset");
+        end
+      end
+      begin
+        @(posedge pclk);
+        apb_reset_pulse(3, 6.0, 2.2);
+      end
+    join
+  endtask
+
+  // Random run: QUIESCE set in random traffic with random readies and answers, STATUS read until quiesced and
+  // on while transport work goes on, then cleared, and the traffic drained
+  task automatic quiesce_random();
+    bit [31:0] status;
+    longint    seen;
+    remote_ack_percent = 70;
+    remote_retry_percent = 10;
+    remote_fatal_percent = 10;
+    remote_second_percent = 25;
+    cpl_ready_percent = 60;
+    tx_ready_percent = 60;
+    conn_ready_percent = 70;
+    host_random_percent = 60;
+    wait_cycles(1500);
+    control_write(1'b1);
+    wait_quiesced(now + 30000, seen);
+    $display("quiesce: random traffic quiesced %0d cycles after QUIESCE", seen - control_first_edge);
+    for (int i = 0; i < 30; i++) read_status(status);
+    control_write(1'b0);
+    wait_cycles(1500);
+    host_random_percent = 0;
+    cpl_ready_percent = 100;
+    tx_ready_percent = 100;
+    conn_ready_percent = 100;
+    wait_idle(8000);
+    check_counters();
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // main
 
@@ -4238,6 +5200,17 @@ module eru_tb;
     pass_enable = 1'b1;
     test_clocking = 1'b0;
     pclk_hold = 1'b0;
+    quiesce_expected = 1'b0;
+    quiesce_low_from = -1;
+    control_first_edge = -1;
+    control_apb_cycle = -1;
+    control_value = 1'b0;
+    control_writes = 0;
+    quiesced_seen = 1'b0;
+    last_exit_edge = 0;
+    timeout_completions = 0;
+    clk_rise_time = 0;
+    pclk_rise_time = 0;
     default_settings();
 
     start_block();
