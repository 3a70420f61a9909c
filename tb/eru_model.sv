// Reference model of the error-recovery unit at transaction level
`timescale 1ns / 1ps

package eru_model_pkg;

  localparam int CONTEXTS = 512;
  localparam int DESTINATIONS = 512;
  localparam int DESCRIPTORS = 512;
  localparam int COUNTERS = 10;
  localparam int SWEEP_PASS_CYCLES = 1024;

  localparam bit [7:0] STATUS_TIMEOUT = 8'hF0;
  localparam bit [31:0] ID_VALUE = 32'h4552_5501;

  // counter numbers
  localparam int COUNT_HOST = 0;
  localparam int COUNT_EVENTS = 1;
  localparam int COUNT_TIMEOUTS = 2;
  localparam int COUNT_DROPPED = 3;
  localparam int COUNT_CONNECTS = 4;
  localparam int COUNT_TEARDOWNS = 5;
  localparam int COUNT_COMPLETIONS = 6;
  localparam int COUNT_TRANSMITS = 7;
  localparam int COUNT_CORRECTED = 8;
  localparam int COUNT_UNCORRECTABLE = 9;

  // register addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_PRESCALE = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam bit [11:0] ADDR_MAX_RETRY = 12'h010;
  localparam bit [11:0] ADDR_ERRINJ = 12'h014;
  localparam bit [11:0] ADDR_CONTROL = 12'h018;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h020;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam bit [11:0] ADDR_COUNT = 12'h040;

  // interrupt causes
  localparam int IRQ_UNCORRECTABLE = 0;
  localparam int IRQ_CORRECTED = 1;
  localparam int IRQ_FLUSH = 2;
  localparam int IRQ_QUIESCED = 3;

  typedef enum int {
    CTX_FREE = 0,
    CTX_CONNECTING = 1,
    CTX_CONNECTED = 2
  } context_state_t;

  typedef enum int {
    DEST_IDLE = 0,
    DEST_CONNECTING = 1,
    DEST_CONNECTED = 2
  } destination_state_t;

  typedef enum int {
    STREAM_CPL = 0,
    STREAM_TX = 1
  } stream_t;

  // a descriptor on its way out, with the stream the model expects
  typedef struct {
    bit [63:0] desc;
    stream_t   stream;
    bit [7:0]  status;
  } expected_output_t;

  // transport event fields
  function automatic bit [63:0] make_event(bit [3:0] kind, int context_id, bit [7:0] generation,
                                           bit retryable, bit [7:0] code, bit [23:0] remote);
    bit [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[59:51] = context_id[8:0];
    word[50:43] = generation;
    word[42] = retryable;
    word[41:34] = code;
    word[33:10] = remote;
    return word;
  endfunction

  class eru_model;

    // core configuration as applied
    int unsigned prescale;
    int unsigned timeout;
    int unsigned max_retry;
    bit [1:0]    epoch;

    // contexts
    context_state_t context_state [CONTEXTS];
    int             context_dest [CONTEXTS];
    bit [5:0]       context_count [CONTEXTS];
    int unsigned    context_retry [CONTEXTS];
    bit [23:0]      context_remote [CONTEXTS];
    bit [7:0]       context_error [CONTEXTS];

    // deadline of a connecting context, as a window of the arming cycle
    longint context_arm_early [CONTEXTS];
    longint context_arm_late [CONTEXTS];
    longint context_timeout_cycles [CONTEXTS];
    longint context_request [CONTEXTS];

    // destinations
    destination_state_t destination_state [DESTINATIONS];
    int                 destination_context [DESTINATIONS];
    bit [63:0]          destination_chain [DESTINATIONS][$];
    expected_output_t   destination_output [DESTINATIONS][$];

    // descriptor to destination, for descriptors the block holds
    int descriptor_dest [bit [55:0]];

    // connect requests the model waits for
    bit connect_expected [DESTINATIONS];
    longint connect_cause [DESTINATIONS];
    bit reconnect_expected [CONTEXTS];

    // context word holding a double error, found by the next event that reads it
    bit context_poisoned [CONTEXTS];

    // acknowledgment racing a timeout of the same context
    bit        ack_race_pending [CONTEXTS];
    bit [7:0]  ack_race_generation [CONTEXTS];
    bit [23:0] ack_race_remote [CONTEXTS];

    // enqueues accepted while the destination's context may already have timed out
    bit [63:0] enqueue_race [DESTINATIONS][$];
    longint    enqueue_race_cycle [DESTINATIONS][$];

    // descriptors that a walk may still hold in its output stages when a connect leaves
    int walk_slack;

    // contexts that a burst of enqueues to idle destinations must take, in this order
    int strict_context[$];

    // counters, exact part and the part that timing leaves open
    longint unsigned count [COUNTERS];
    longint unsigned timeouts_possible;
    longint unsigned arms;

    // interrupt causes raised since the last clear
    bit [2:0] irq_raised;

    // descriptors held by the block
    int held;

    // failures
    int    failures;
    string first_failure;
    longint checks;
    longint now;
    int    timeout_slack;
    longint slowest_timeout;
    bit    trace;

    function new();
      prescale = 99;
      timeout = 1000;
      max_retry = 3;
      epoch = 0;
      failures = 0;
      first_failure = "";
      checks = 0;
      now = 0;
      timeout_slack = SWEEP_PASS_CYCLES + 256;
      slowest_timeout = 0;
      walk_slack = 4;
      irq_raised = '0;
      core_reset();
    endfunction

    // A check is one evaluation of a condition that fails the run when it holds. Every such condition of the
    // model and the bench goes through here, once for each time it is evaluated, so that each run can print
    // how many checks it made.
    function bit check_fails(bit wrong);
      checks++;
      return wrong;
    endfunction

    function void fail(string message);
      failures++;
      if (failures == 1) begin
        first_failure = message;
      end
      if (failures <= 40) begin
        $display("ERROR cycle %0d: %s", now, message);
      end
    endfunction

    // state after the initialization pass; the epoch moves on in the register side
    function void core_reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        context_state[c] = CTX_FREE;
        context_dest[c] = 0;
        context_count[c] = '0;
        context_retry[c] = 0;
        context_remote[c] = '0;
        context_error[c] = '0;
        context_arm_early[c] = 0;
        context_arm_late[c] = 0;
        context_timeout_cycles[c] = 0;
        context_request[c] = 0;
        reconnect_expected[c] = 1'b0;
        ack_race_pending[c] = 1'b0;
        context_poisoned[c] = 1'b0;
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        destination_state[d] = DEST_IDLE;
        destination_context[d] = -1;
        destination_chain[d].delete();
        destination_output[d].delete();
        connect_expected[d] = 1'b0;
        enqueue_race[d].delete();
        enqueue_race_cycle[d].delete();
      end
      descriptor_dest.delete();
      strict_context.delete();
      for (int n = 0; n < COUNTERS; n++) begin
        count[n] = 0;
      end
      timeouts_possible = 0;
      arms = 0;
      held = 0;
    endfunction

    function void set_time(longint cycle);
      now = cycle;
    endfunction

    // configuration as the core applies it
    function void configure(int unsigned new_prescale, int unsigned new_timeout, int unsigned new_max_retry,
                            bit [1:0] new_epoch);
      prescale = new_prescale;
      timeout = new_timeout;
      max_retry = new_max_retry;
      epoch = new_epoch;
    endfunction

    function bit [7:0] generation(int c);
      return {epoch, context_count[c]};
    endfunction

    // the next enqueues to idle destinations, issued in order with nothing freed meanwhile, take these
    function void expect_lowest_contexts(int number);
      strict_context.delete();
      for (int c = 0; c < CONTEXTS && strict_context.size() < number; c++) begin
        if (context_state[c] == CTX_FREE) begin
          strict_context.push_back(c);
        end
      end
    endfunction

    function int lowest_free();
      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_state[c] == CTX_FREE) begin
          return c;
        end
      end
      return -1;
    endfunction

    function int outstanding(int d);
      return destination_chain[d].size() + destination_output[d].size() + enqueue_race[d].size();
    endfunction

    // chain leaves on one stream, in order
    function void queue_walk(int d, stream_t stream, bit [7:0] status);
      expected_output_t item;
      while (destination_chain[d].size() > 0) begin
        item.desc = destination_chain[d].pop_front();
        item.stream = stream;
        item.status = status;
        destination_output[d].push_back(item);
      end
    endfunction

    // deadline windows: one pass after the deadline, one more if the timeout queue was full, and the
    // tracker's latency
    function longint tick_cycles();
      return longint'(prescale) + 1;
    endfunction

    function longint timeout_earliest(int c);
      return context_arm_early[c] + context_timeout_cycles[c] - tick_cycles() + 1;
    endfunction

    function longint timeout_latest(int c);
      return context_arm_late[c] + context_timeout_cycles[c] + tick_cycles() + SWEEP_PASS_CYCLES + timeout_slack;
    endfunction

    function bit timeout_can_fire(int c);
      return context_state[c] == CTX_CONNECTING && !reconnect_expected[c] && now >= timeout_earliest(c);
    endfunction

    // a destination whose order against its pending timeout is not known
    function bit destination_at_risk(int d, longint guard);
      int c;
      c = destination_context[d];
      if (destination_state[d] != DEST_CONNECTING || c < 0) begin
        return 1'b0;
      end
      if (context_state[c] != CTX_CONNECTING || context_dest[c] != d) begin
        return 1'b0;
      end
      return now + guard >= timeout_earliest(c);
    endfunction

    function void arm(int c, longint early);
      context_arm_early[c] = early;
      context_arm_late[c] = now;
      context_request[c] = now;
      context_timeout_cycles[c] = longint'(timeout) * tick_cycles();
      arms++;
      timeouts_possible++;
    endfunction

    // host enqueue in the model's order
    function void append(int d, bit [63:0] desc, longint accepted);
      destination_chain[d].push_back(desc);
      case (destination_state[d])
        DEST_IDLE: begin
          destination_state[d] = DEST_CONNECTING;
          destination_context[d] = -1;
          connect_expected[d] = 1'b1;
          connect_cause[d] = accepted;
        end
        DEST_CONNECTING: begin
        end
        DEST_CONNECTED: begin
          queue_walk(d, STREAM_TX, 8'h00);
        end
      endcase
    endfunction

    // host enqueue accepted; next to a timeout of the destination's context either order is legal
    function void host_enqueue(int d, bit [63:0] desc);
      count[COUNT_HOST]++;
      held++;
      if (check_fails(descriptor_dest.exists(desc[55:0]))) begin
        fail($sformatf("bench reused descriptor %h", desc));
      end
      descriptor_dest[desc[55:0]] = d;
      if (enqueue_race[d].size() > 0 || destination_at_risk(d, 0)) begin
        enqueue_race[d].push_back(desc);
        enqueue_race_cycle[d].push_back(now);
      end else begin
        append(d, desc, now);
      end
    endfunction

    // racing enqueues that turned out to come after the timeout teardown
    function void settle_enqueues_after(int d);
      if (trace) $display("model cycle %0d: %0d racing enqueues to %0d came after the timeout", now,
                          enqueue_race[d].size(), d);
      while (enqueue_race[d].size() > 0) begin
        append(d, enqueue_race[d].pop_front(), enqueue_race_cycle[d].pop_front());
      end
    endfunction

    // racing enqueues that turned out to come before a timeout that reconnected
    function void settle_enqueues_before(int d);
      if (trace && enqueue_race[d].size() > 0) $display("model cycle %0d: %0d racing enqueues to %0d came before the timeout", now,
                          enqueue_race[d].size(), d);
      while (enqueue_race[d].size() > 0) begin
        destination_chain[d].push_back(enqueue_race[d].pop_front());
        void'(enqueue_race_cycle[d].pop_front());
      end
    endfunction

    // reconnect of a context, after a retryable error or a timeout
    function void reconnect(int c, longint early);
      int d;
      d = context_dest[c];
      context_count[c] = context_count[c] + 6'd1;
      context_retry[c] = context_retry[c] + 1;
      context_state[c] = CTX_CONNECTING;
      reconnect_expected[c] = 1'b1;
      context_arm_early[c] = early;
      context_timeout_cycles[c] = longint'(timeout) * tick_cycles();
      destination_state[d] = DEST_CONNECTING;
    endfunction

    // teardown of a context and flush of its destination's chain
    function void teardown(int c, bit [7:0] status);
      int d;
      d = context_dest[c];
      context_state[c] = CTX_FREE;
      context_error[c] = status;
      count[COUNT_TEARDOWNS]++;
      if (trace) $display("model cycle %0d: teardown of context %0d destination %0d", now, c, d);
      if (destination_chain[d].size() > 0) begin
        irq_raised[IRQ_FLUSH] = 1'b1;
      end
      queue_walk(d, STREAM_CPL, status);
      destination_state[d] = DEST_IDLE;
      destination_context[d] = -1;
    endfunction

    // a timeout of a connecting context, applied when its effect is seen
    function void apply_timeout(int c);
      int d;
      d = context_dest[c];
      if (check_fails(now > timeout_latest(c))) begin
        fail($sformatf("timeout of context %0d seen at cycle %0d, later than cycle %0d", c, now,
                       timeout_latest(c)));
      end
      count[COUNT_TIMEOUTS]++;
      if (now - context_request[c] > slowest_timeout) begin
        slowest_timeout = now - context_request[c];
      end
      if (trace) $display("model cycle %0d: timeout of context %0d applied", now, c);
      if (context_retry[c] < max_retry) begin
        reconnect(c, now - SWEEP_PASS_CYCLES - timeout_slack);
        settle_enqueues_before(d);
      end else begin
        teardown(c, STATUS_TIMEOUT);
      end
      if (ack_race_pending[c]) begin
        if (trace) $display("model cycle %0d: timeout of context %0d came before its acknowledgment", now, c);
        ack_race_pending[c] = 1'b0;
        count[COUNT_DROPPED]++;
      end
    endfunction

    function void transport_event(bit [63:0] word);
      bit [3:0]  kind;
      int        c;
      bit [7:0]  event_generation;
      bit        retryable;
      bit [7:0]  code;
      int        d;
      kind = word[63:60];
      c = int'(word[59:51]);
      event_generation = word[50:43];
      retryable = word[42];
      code = word[41:34];
      if (code == 8'h00) begin
        code = 8'h01;
      end
      count[COUNT_EVENTS]++;
      d = context_dest[c];
      if (kind == 4'h1 && context_state[c] == CTX_CONNECTING && event_generation == generation(c) &&
          !ack_race_pending[c] && timeout_can_fire(c)) begin
        ack_race_pending[c] = 1'b1;
        ack_race_generation[c] = event_generation;
        ack_race_remote[c] = word[33:10];
      end else if (context_poisoned[c] && kind inside {4'h1, 4'h2}) begin
        context_poisoned[c] = 1'b0;
        count[COUNT_DROPPED]++;
        count[COUNT_UNCORRECTABLE]++;
        irq_raised[IRQ_UNCORRECTABLE] = 1'b1;
      end else if (kind == 4'h1 && context_state[c] == CTX_CONNECTING && event_generation == generation(c)) begin
        context_state[c] = CTX_CONNECTED;
        context_remote[c] = word[33:10];
        destination_state[d] = DEST_CONNECTED;
        queue_walk(d, STREAM_TX, 8'h00);
      end else if (kind == 4'h2 && context_state[c] != CTX_FREE && event_generation == generation(c)) begin
        // a timeout that may have come first gives the same reconnect, armed as early as it fired
        if (retryable && context_retry[c] < max_retry) begin
          context_error[c] = code;
          reconnect(c, timeout_can_fire(c) ? timeout_earliest(c) : now);
          settle_enqueues_before(d);
        end else begin
          teardown(c, code);
        end
      end else begin
        count[COUNT_DROPPED]++;
      end
    endfunction

    // the racing acknowledgment came first
    function void settle_ack_first(int c);
      int d;
      if (trace) $display("model cycle %0d: acknowledgment of context %0d came before its timeout", now, c);
      d = context_dest[c];
      ack_race_pending[c] = 1'b0;
      context_state[c] = CTX_CONNECTED;
      context_remote[c] = ack_race_remote[c];
      destination_state[d] = DEST_CONNECTED;
      queue_walk(d, STREAM_TX, 8'h00);
    endfunction

    // a context seen by its effects: settle what was open on it
    function bit settle_timeout_on(int c);
      if (ack_race_pending[c]) begin
        apply_timeout(c);
        return 1'b1;
      end
      if (timeout_can_fire(c)) begin
        apply_timeout(c);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // connect request observed on the connect stream
    function void connect_request(bit [31:0] word);
      int       kind;
      int       attempt;
      int       d;
      int       c;
      bit [7:0] request_generation;
      kind = int'(word[31:30]);
      attempt = int'(word[29:26]);
      d = int'(word[25:17]);
      c = int'(word[16:8]);
      request_generation = word[7:0];
      count[COUNT_CONNECTS]++;
      if (check_fails(kind > 1)) begin
        fail($sformatf("connect request %h has kind %0d", word, kind));
      end else if (kind == 0) begin
        if (!connect_expected[d] && enqueue_race[d].size() > 0) begin
          if (destination_context[d] >= 0) begin
            if (check_fails(!settle_timeout_on(destination_context[d]))) begin
              fail($sformatf("connect to destination %0d before its context timed out", d));
            end
          end
          settle_enqueues_after(d);
        end
        if (check_fails(!connect_expected[d])) begin
          fail($sformatf("unexpected connect request %h to destination %0d", word, d));
          return;
        end
        if (context_state[c] != CTX_FREE) begin
          void'(settle_timeout_on(c));
        end
        if (check_fails(context_state[c] != CTX_FREE)) begin
          fail($sformatf("connect request %h takes context %0d, which is not free", word, c));
          return;
        end
        connect_expected[d] = 1'b0;
        if (strict_context.size() > 0) begin
          if (check_fails(c != strict_context[0])) begin
            fail($sformatf("connect request %h takes context %0d, expected the lowest free context %0d", word, c,
                           strict_context[0]));
          end
          void'(strict_context.pop_front());
        end
        if (check_fails(destination_output[d].size() > walk_slack)) begin
          fail($sformatf("connect request %h to destination %0d while %0d descriptors of its last walk wait",
                         word, d, destination_output[d].size()));
        end
        if (check_fails(attempt != 0)) begin
          fail($sformatf("connect request %h has attempt %0d", word, attempt));
        end
        context_count[c] = context_count[c] + 6'd1;
        if (check_fails(request_generation != generation(c))) begin
          fail($sformatf("connect request %h: generation %h, expected %h", word, request_generation,
                         generation(c)));
        end
        context_state[c] = CTX_CONNECTING;
        context_dest[c] = d;
        context_retry[c] = 0;
        destination_context[d] = c;
        arm(c, connect_cause[d]);
        if (check_fails(destination_state[d] != DEST_CONNECTING)) begin
          fail($sformatf("connect request %h for destination %0d in state %0d", word, d,
                         destination_state[d]));
        end
      end else begin
        if (!reconnect_expected[c]) begin
          void'(settle_timeout_on(c));
        end
        if (check_fails(!reconnect_expected[c])) begin
          fail($sformatf("unexpected reconnect request %h for context %0d", word, c));
          return;
        end
        reconnect_expected[c] = 1'b0;
        if (check_fails(d != context_dest[c])) begin
          fail($sformatf("reconnect request %h: destination %0d, expected %0d", word, d, context_dest[c]));
        end
        if (check_fails(attempt != int'(context_retry[c]))) begin
          fail($sformatf("reconnect request %h: attempt %0d, expected %0d", word, attempt,
                         context_retry[c]));
        end
        if (check_fails(request_generation != generation(c))) begin
          fail($sformatf("reconnect request %h: generation %h, expected %h", word, request_generation,
                         generation(c)));
        end
        arm(c, context_arm_early[c]);
      end
    endfunction

    // descriptor observed on the completion or TX stream
    function void descriptor_out(stream_t stream, bit [63:0] data);
      int               d;
      int               c;
      expected_output_t item;
      string            name;
      name = (stream == STREAM_CPL) ? "completion" : "TX";
      if (check_fails(!descriptor_dest.exists(data[55:0]))) begin
        fail($sformatf("%s word %h is no descriptor the block holds", name, data));
        return;
      end
      d = descriptor_dest[data[55:0]];
      c = destination_context[d];

      // a walk the model does not expect yet can only follow an open race or a timeout
      if (destination_output[d].size() == 0 && c >= 0) begin
        if (ack_race_pending[c] && stream == STREAM_TX) begin
          settle_ack_first(c);
        end else if (stream == STREAM_CPL && data[63:56] == STATUS_TIMEOUT) begin
          void'(settle_timeout_on(c));
        end
      end
      if (destination_output[d].size() == 0 && enqueue_race[d].size() > 0 &&
          enqueue_race[d][0][55:0] == data[55:0] && stream == STREAM_CPL) begin
        if (trace) $display("model cycle %0d: racing enqueue to %0d came before the timeout", now, d);
        destination_chain[d].push_back(enqueue_race[d].pop_front());
        void'(enqueue_race_cycle[d].pop_front());
        queue_walk(d, STREAM_CPL, STATUS_TIMEOUT);
      end
      if (check_fails(destination_output[d].size() == 0)) begin
        fail($sformatf("%s word %h for destination %0d, which has no walk due", name, data, d));
        descriptor_dest.delete(data[55:0]);
        return;
      end

      item = destination_output[d].pop_front();
      if (check_fails(item.desc[55:0] != data[55:0])) begin
        fail($sformatf("%s word %h for destination %0d out of order, expected descriptor %h", name, data, d,
                       item.desc));
      end else if (check_fails(item.stream != stream)) begin
        fail($sformatf("descriptor %h left on the %s stream, expected the other", data, name));
      end else if (stream == STREAM_TX) begin
        if (check_fails(data != item.desc)) begin
          fail($sformatf("TX word %h, expected %h unchanged", data, item.desc));
        end
      end else if (check_fails(data[63:56] != item.status)) begin
        fail($sformatf("completion word %h has status %h, expected %h", data, data[63:56], item.status));
      end
      if (descriptor_dest.exists(item.desc[55:0])) begin
        descriptor_dest.delete(item.desc[55:0]);
      end
      held--;
      if (stream == STREAM_CPL) begin
        count[COUNT_COMPLETIONS]++;
      end else begin
        count[COUNT_TRANSMITS]++;
      end
    endfunction

    // timeouts that must have shown their effect by now
    function void check_overdue();
      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_state[c] == CTX_CONNECTING && !reconnect_expected[c]) begin
          if (check_fails(now > timeout_latest(c))) begin
            fail($sformatf("context %0d did not time out by cycle %0d", c, timeout_latest(c)));
            context_arm_late[c] = now;
          end
        end
      end
    endfunction

    // nothing left in flight: every expectation met
    function void check_drained();
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (check_fails(destination_output[d].size() > 0)) begin
          fail($sformatf("destination %0d: %0d descriptors never left, first %h", d,
                         destination_output[d].size(), destination_output[d][0].desc));
        end
        if (check_fails(connect_expected[d])) begin
          fail($sformatf("destination %0d: connect request never seen", d));
        end
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (check_fails(reconnect_expected[c])) begin
          fail($sformatf("context %0d: reconnect request never seen", c));
        end
      end
    endfunction

    // counter readback, exact where the order of events fixes it
    function void check_counter(int n, bit [31:0] value);
      longint unsigned low;
      longint unsigned high;
      low = count[n];
      high = count[n];
      if (n == COUNT_TIMEOUTS) begin
        high = arms;
      end
      if (n == COUNT_DROPPED) begin
        high = count[n] + arms - count[COUNT_TIMEOUTS];
      end
      if (check_fails(value < low[31:0] || value > high[31:0])) begin
        fail($sformatf("COUNT %0d reads %0d, expected %0d to %0d", n, value, low, high));
      end
    endfunction

  endclass

  // register side as seen on the APB
  class eru_register_model;
    bit [15:0] prescale;
    bit [10:0] timeout;
    bit [3:0]  max_retry;
    bit [16:0] errinj;
    bit [3:0]  irq_status;
    bit [3:0]  irq_enable;
    int        writes;

    function new();
      apb_reset();
    endfunction

    function void apb_reset();
      prescale = 16'd99;
      timeout = 11'd1000;
      max_retry = 4'd3;
      errinj = '0;
      irq_status = '0;
      irq_enable = '0;
      writes = 0;
    endfunction

    // whether a write or read takes pslverr
    function bit needs_core(bit [11:0] address, bit write);
      if (write) begin
        return address == ADDR_PRESCALE || address == ADDR_TIMEOUT || address == ADDR_MAX_RETRY ||
               address == ADDR_ERRINJ || address == ADDR_CONTROL;
      end
      return address >= ADDR_COUNT && address < ADDR_COUNT + 4 * COUNTERS;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      case (address)
        ADDR_PRESCALE: begin
          prescale = (data[15:0] < 16'd3) ? 16'd3 : data[15:0];
          writes++;
        end
        ADDR_TIMEOUT: begin
          timeout = (data[10:0] == 11'd0) ? 11'd1 : data[10:0];
          writes++;
        end
        ADDR_MAX_RETRY: begin
          max_retry = data[3:0];
          writes++;
        end
        ADDR_ERRINJ: begin
          errinj = data[16:0];
          writes++;
        end
        ADDR_IRQ_STATUS: begin
          irq_status = irq_status & ~data[3:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable = data[3:0];
        end
        default: begin
        end
      endcase
    endfunction

    // expected value of a plain register; returns 0 where the value is not fixed here
    function bit expected_read(bit [11:0] address, output bit [31:0] value);
      value = '0;
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_PRESCALE: value = {16'd0, prescale};
        ADDR_TIMEOUT: value = {21'd0, timeout};
        ADDR_MAX_RETRY: value = {28'd0, max_retry};
        ADDR_IRQ_ENABLE: value = {28'd0, irq_enable};
        // an armed injection clears its arm bit when used
        ADDR_ERRINJ: begin
          if (errinj[0]) begin
            return 1'b0;
          end
          value = {15'd0, errinj};
        end
        // CONTROL reads the core's QUIESCE once it has crossed back, which the bench checks where it has settled
        ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_CONTROL: return 1'b0;
        default: begin
          if (address >= ADDR_COUNT && address < ADDR_COUNT + 4 * COUNTERS) begin
            return 1'b0;
          end
        end
      endcase
      return 1'b1;
    endfunction
  endclass

endpackage
