// Top-level testbench of the error-recovery unit
`timescale 1ns / 1ps

module eru_tb;
  import eru_model_pkg::*;

  // ports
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

  eru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rxp_data    (rxp_data),
    .rxp_side    (rxp_side),
    .rxp_valid   (rxp_valid),
    .dma_data    (dma_data),
    .dma_side    (dma_side),
    .dma_valid   (dma_valid),
    .host_valid  (host_valid),
    .host_desc   (host_desc),
    .host_dest   (host_dest),
    .host_ready  (host_ready),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_ready   (cpl_ready),
    .tev_valid   (tev_valid),
    .tev_data    (tev_data),
    .tev_ready   (tev_ready),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_ready    (tx_ready),
    .conn_valid  (conn_valid),
    .conn_data   (conn_data),
    .conn_ready  (conn_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  eru_model          model;
  eru_register_model registers;

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    half_ns;
  longint watchdog_cycles;

  // time
  longint cycle;
  longint now;
  longint apb_cycle;
  bit     apb_busy;
  event   apb_sample_event;

  // clock periods as simulated, in ps, and two pclk cycles in clk cycles rounded up
  longint clk_first_rise_ps;
  longint pclk_first_rise_ps;
  longint clk_period_ps;
  longint pclk_period_ps;
  int     two_pclk_cycles;

  // ---------------------------------------------------------------------------------------------
  // failures

  function void fail(string message);
    model.fail(message);
  endfunction

  function bit check_fails(bit wrong);
    return model.check_fails(wrong);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // stimulus state

  typedef struct {
    int        dest;
    bit [63:0] desc;
  } host_item_t;

  typedef struct {
    bit [63:0] word;
    longint    not_before;
    int        dest;
    bit        guarded;
  } event_item_t;

  host_item_t  host_queue[$];
  event_item_t tev_queue[$];
  event_item_t response_queue[$];
  bit          response_first;
  int          host_dest_offered;
  bit          host_taken;
  bit          tev_taken;
  int          tev_dest_offered;
  bit [14:0]   sequence_number;

  // random host traffic
  int host_random_percent;
  int host_dest_low;
  int host_dest_high;
  int host_outstanding_limit;
  int guard_cycles;
  int risk_guard;
  bit retry_races_timeout;

  // output stream readiness, percent of cycles
  int cpl_ready_percent;
  int tx_ready_percent;
  int conn_ready_percent;

  // remote target behaviour
  localparam int REMOTE_DEFAULT = -1;
  localparam int REMOTE_ACK = 0;
  localparam int REMOTE_IGNORE = 1;
  localparam int REMOTE_RETRY = 2;
  localparam int REMOTE_FATAL = 3;
  int remote_ack_percent;
  int remote_retry_percent;
  int remote_fatal_percent;
  int remote_delay_min;
  int remote_delay_max;
  int remote_second_percent;
  int remote_policy [DESTINATIONS];

  // last handshakes per destination, for spacing events of different streams
  longint last_host_accept [DESTINATIONS];
  longint last_event_accept [DESTINATIONS];

  // observed counts
  longint host_accepts;
  longint event_accepts;
  longint cpl_outputs;
  longint tx_outputs;
  longint connect_outputs;
  int     last_connect_context [DESTINATIONS];
  bit [7:0] last_connect_generation [DESTINATIONS];

  // measurement windows
  bit     measure_intake;
  longint intake_handshakes;
  longint intake_first;
  longint intake_last;
  bit     measure_flush;
  longint flush_outputs;
  longint flush_first;
  longint flush_last;

  // reset tracking
  longint core_release_edge;
  bit     core_in_reset;
  int     reset_edges;
  bit     apb_in_reset;
  bit     irq_must_stay_low;
  bit     check_handshakes_in_reset;

  // quiesce as the bench expects the core to hold it, from the CONTROL writes seen at the APB pins
  bit      quiesce_expected;
  longint  quiesce_low_from;
  longint  control_first_edge;
  longint  control_apb_cycle;
  bit      control_value;
  int      control_writes;
  bit      quiesced_seen;
  longint  last_exit_edge;
  longint  timeout_completions;
  longint  host_accept_edge [64];
  bit      host_ready_history [64];
  realtime clk_rise_time;
  realtime pclk_rise_time;

  // pass-through history, two edges deep
  logic [511:0] rxp_data_history [4];
  logic [63:0]  rxp_side_history [4];
  logic         rxp_valid_history [4];
  longint       pass_checked;
  bit           pass_enable;

  // capture mode: the bench drives and samples the ports itself, aligned to the capture pulses
  bit           test_clocking;
  bit           pclk_hold;

  // ---------------------------------------------------------------------------------------------
  // helpers for stimulus

  function bit [63:0] new_descriptor(int d);
    bit [63:0] desc;
    sequence_number = sequence_number + 15'd1;
    desc[63:56] = 8'($urandom);
    desc[55:47] = d[8:0];
    desc[46:32] = sequence_number;
    desc[31:0] = $urandom;
    return desc;
  endfunction

  function void enqueue(int d);
    host_item_t item;
    item.dest = d;
    item.desc = new_descriptor(d);
    host_queue.push_back(item);
  endfunction

  function void send_event(bit [63:0] word, int d, longint delay);
    event_item_t item;
    item.word = word;
    item.not_before = now + delay;
    item.dest = d;
    item.guarded = 1'b0;
    tev_queue.push_back(item);
  endfunction

  function void send_ack(int c, int delay);
    send_event(make_event(4'h1, c, model.generation(c), 1'b0, 8'h00, 24'($urandom)), model.context_dest[c],
               delay);
  endfunction

  function void send_error(int c, bit retryable, bit [7:0] code, int delay);
    send_event(make_event(4'h2, c, model.generation(c), retryable, code, 24'h0), model.context_dest[c], delay);
  endfunction

  // remote target: answer a connect request
  function void remote_answer(bit [31:0] word);
    int          d;
    int          c;
    int          policy;
    int          draw;
    event_item_t item;
    d = int'(word[25:17]);
    c = int'(word[16:8]);
    policy = remote_policy[d];
    if (policy == REMOTE_DEFAULT) begin
      draw = $urandom_range(99);
      if (draw < remote_ack_percent) begin
        policy = REMOTE_ACK;
      end else if (draw < remote_ack_percent + remote_retry_percent) begin
        policy = REMOTE_RETRY;
      end else if (draw < remote_ack_percent + remote_retry_percent + remote_fatal_percent) begin
        policy = REMOTE_FATAL;
      end else begin
        policy = REMOTE_IGNORE;
      end
    end
    item.not_before = now + $urandom_range(remote_delay_max, remote_delay_min);
    item.dest = d;
    item.guarded = 1'b1;
    case (policy)
      REMOTE_ACK: item.word = make_event(4'h1, c, word[7:0], 1'b0, 8'h00, 24'($urandom));
      REMOTE_RETRY: item.word = make_event(4'h2, c, word[7:0], 1'b1, 8'($urandom), 24'h0);
      REMOTE_FATAL: item.word = make_event(4'h2, c, word[7:0], 1'b0, 8'($urandom), 24'h0);
      default: return;
    endcase
    response_queue.push_back(item);

    // a second answer to the same request right behind the first: a duplicate or an error
    if ($urandom_range(99) < remote_second_percent) begin
      if ($urandom_range(1) == 0) begin
        item.word = make_event(4'h1, c, word[7:0], 1'b0, 8'h00, 24'($urandom));
      end else begin
        item.word = make_event(4'h2, c, word[7:0], 1'($urandom), 8'($urandom), 24'h0);
      end
      response_queue.push_back(item);
    end
  endfunction

  // a destination that no event of another stream touched lately
  function bit host_may_offer(int d);
    if (now - last_event_accept[d] < guard_cycles) begin
      return 1'b0;
    end
    if (tev_valid === 1'b1 && tev_dest_offered == d && tev_data[63:60] == 4'h2) begin
      return 1'b0;
    end
    return !model.destination_at_risk(d, risk_guard);
  endfunction

  // an acknowledgment and an enqueue to its destination give the same outputs in either order
  function bit event_may_offer(event_item_t item);
    if (!item.guarded || item.word[63:60] == 4'h1) begin
      return 1'b1;
    end
    if (now - last_host_accept[item.dest] < guard_cycles) begin
      return 1'b0;
    end
    if (host_valid === 1'b1 && host_dest_offered == item.dest) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // an answer that would race the context's timeout is not sent
  function bit event_obsolete(event_item_t item);
    int c;
    if (!item.guarded) begin
      return 1'b0;
    end
    c = int'(item.word[59:51]);
    if (model.context_state[c] == CTX_FREE || model.generation(c) != item.word[50:43]) begin
      return 1'b1;
    end

    // a retryable error with a retry left reconnects in either order
    if (retry_races_timeout && item.word[63:60] == 4'h2 && item.word[42] &&
        model.context_retry[c] < model.max_retry) begin
      return 1'b0;
    end
    return model.destination_at_risk(item.dest, risk_guard);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // core clock: sample just before each rising edge, drive just after it

  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(half_ns - 0.05);
      sample_core();
      #(0.05);
      clk = 1'b1;
      cycle = cycle + 1;
      clk_rise_time = $realtime;
      if (cycle == 1) clk_first_rise_ps = longint'(clk_rise_time * 1000.0);
      #(0.1);
      drive_core();
      #(half_ns - 0.1);
      clk = 1'b0;
    end
  end

  function void sample_core();
    bit [63:0] word;
    int        d;
    now = cycle + 1;
    model.set_time(now);

    // pass-through, two edges
    for (int i = 3; i > 0; i--) begin
      rxp_data_history[i] = rxp_data_history[i - 1];
      rxp_side_history[i] = rxp_side_history[i - 1];
      rxp_valid_history[i] = rxp_valid_history[i - 1];
    end
    rxp_data_history[0] = rxp_data;
    rxp_side_history[0] = rxp_side;
    rxp_valid_history[0] = rxp_valid;
    if (test_clocking) begin
      if (check_fails(now > watchdog_cycles)) begin
        fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, now));
        finish_run();
      end
      return;
    end
    if (pass_enable && now > 4) begin
      if (check_fails(dma_valid !== rxp_valid_history[2] || dma_data !== rxp_data_history[2] ||
          dma_side !== rxp_side_history[2])) begin
        fail($sformatf("pass-through: dma_valid %b dma_side %h differ from rxp_valid %b rxp_side %h two cycles before",
                       dma_valid, dma_side, rxp_valid_history[2], rxp_side_history[2]));
      end
      pass_checked++;
    end

    // reset windows
    // a beat offered when rst_n fell may still leave at the first edge; none after it
    core_in_reset = (rst_n !== 1'b1);
    if (core_in_reset) begin
      reset_edges++;
      quiesce_expected = 1'b0;
      quiesce_low_from = -1;
      quiesced_seen = 1'b0;
    end else begin
      reset_edges = 0;
    end
    host_ready_history[now % 64] = (host_ready === 1'b1);
    if (check_handshakes_in_reset && core_in_reset) begin
      if (check_fails(host_valid === 1'b1 && host_ready !== 1'b0)) fail("host_ready not low during core reset");
      if (check_fails(tev_valid === 1'b1 && tev_ready !== 1'b0)) fail("tev_ready not low during core reset");
      if (reset_edges > 1) begin
        if (check_fails(cpl_ready === 1'b1 && cpl_valid !== 1'b0)) fail("completion handshake during core reset");
        if (check_fails(tx_ready === 1'b1 && tx_valid !== 1'b0)) fail("TX handshake during core reset");
        if (check_fails(conn_ready === 1'b1 && conn_valid !== 1'b0)) fail("connect handshake during core reset");
      end
      return;
    end
    if (core_in_reset) begin
      return;
    end
    if (now < core_release_edge + 256) begin
      if (check_fails(host_valid === 1'b1 && host_ready === 1'b1)) begin
        fail("host handshake during the initialization pass");
      end
      if (check_fails(tev_valid === 1'b1 && tev_ready === 1'b1)) begin
        fail("transport handshake during the initialization pass");
      end
    end

    // control outputs known after reset
    if (now > core_release_edge + 2) begin
      if (check_fails($isunknown({host_ready, tev_ready, cpl_valid, tx_valid, conn_valid}))) begin
        fail($sformatf("unknown stream control: host_ready %b tev_ready %b cpl_valid %b tx_valid %b conn_valid %b",
                       host_ready, tev_ready, cpl_valid, tx_valid, conn_valid));
      end
    end

    // QUIESCE held: host_ready low from the seventh clk edge after the write's apb_pready
    if (check_fails(quiesce_low_from >= 0 && now > quiesce_low_from && host_ready !== 1'b0)) begin
      fail($sformatf("host_ready %b at clk edge %0d after the CONTROL write that set QUIESCE, expected low from edge 7",
                     host_ready, now - control_first_edge + 1));
    end

    // host enqueue
    if (host_valid === 1'b1 && host_ready === 1'b1) begin
      d = int'(host_dest);
      model.host_enqueue(d, host_desc);
      last_host_accept[d] = now;
      host_accept_edge[host_accepts % 64] = now;
      host_accepts++;
      void'(host_queue.pop_front());
      host_taken = 1'b1;
      if (measure_intake) begin
        intake_handshakes++;
        if (intake_first < 0) intake_first = now;
        intake_last = now;
      end
    end

    // transport event
    if (tev_valid === 1'b1 && tev_ready === 1'b1) begin
      word = tev_data;
      model.transport_event(word);
      if (tev_dest_offered >= 0 && word[63:60] == 4'h2) begin
        last_event_accept[tev_dest_offered] = now;
      end
      event_accepts++;
      tev_taken = 1'b1;
      if (measure_intake) begin
        intake_handshakes++;
        if (intake_first < 0) intake_first = now;
        intake_last = now;
      end
    end

    // connect request
    if (conn_valid === 1'b1 && conn_ready === 1'b1) begin
      if (check_fails($isunknown(conn_data))) begin
        fail("unknown connect request data");
      end else begin
        model.connect_request(conn_data);
        connect_outputs++;
        d = int'(conn_data[25:17]);
        last_connect_context[d] = int'(conn_data[16:8]);
        last_connect_generation[d] = conn_data[7:0];
        remote_answer(conn_data);
      end
    end

    // completion and TX
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      if (check_fails($isunknown(cpl_data))) begin
        fail("unknown completion data");
      end else begin
        model.descriptor_out(STREAM_CPL, cpl_data);
        cpl_outputs++;
        last_exit_edge = now;
        if (cpl_data[63:56] == STATUS_TIMEOUT) timeout_completions++;
        note_flush_output();
      end
    end
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      if (check_fails($isunknown(tx_data))) begin
        fail("unknown TX data");
      end else begin
        model.descriptor_out(STREAM_TX, tx_data);
        tx_outputs++;
        last_exit_edge = now;
        note_flush_output();
      end
    end

    if (now % 64 == 0) begin
      model.check_overdue();
    end
    if (check_fails(now > watchdog_cycles)) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, now));
      finish_run();
    end
  endfunction

  function void note_flush_output();
    if (measure_flush) begin
      flush_outputs++;
      if (flush_first < 0) flush_first = now;
      flush_last = now;
    end
  endfunction

  function void drive_core();
    event_item_t item;
    int          d;
    int          chosen;
    bit          blocked [CONTEXTS];

    if (test_clocking) begin
      return;
    end

    // pass-through beats
    for (int i = 0; i < 16; i++) begin
      rxp_data[i * 32 +: 32] = $urandom;
    end
    rxp_side = {$urandom, $urandom};
    rxp_valid = ($urandom_range(3) != 0);

    // output streams
    cpl_ready = ($urandom_range(99) < cpl_ready_percent);
    tx_ready = ($urandom_range(99) < tx_ready_percent);
    conn_ready = ($urandom_range(99) < conn_ready_percent);

    // host stream: a source holds valid and data until the transfer
    if (host_taken) begin
      host_valid = 1'b0;
      host_taken = 1'b0;
    end
    if (host_valid !== 1'b1) begin
      host_valid = 1'b0;
      if (host_queue.size() > 0) begin
        host_dest = host_queue[0].dest[8:0];
        host_desc = host_queue[0].desc;
        host_dest_offered = host_queue[0].dest;
        host_valid = 1'b1;
      end else if (host_random_percent > 0 && $urandom_range(99) < host_random_percent) begin
        d = int'($urandom_range(host_dest_high, host_dest_low));
        if (host_may_offer(d) && model.outstanding(d) < host_outstanding_limit) begin
          host_item_t host_item;
          host_item.dest = d;
          host_item.desc = new_descriptor(d);
          host_queue.push_back(host_item);
          host_dest = d[8:0];
          host_desc = host_item.desc;
          host_dest_offered = d;
          host_valid = 1'b1;
        end
      end
    end

    // transport stream: directed events and answers take turns
    if (tev_taken) begin
      tev_valid = 1'b0;
      tev_taken = 1'b0;
    end
    if (tev_valid !== 1'b1) begin
      tev_valid = 1'b0;
      tev_dest_offered = -1;
      chosen = 0;
      response_first = !response_first;
      for (int pass = 0; pass < 2 && chosen == 0; pass++) begin
        if ((pass == 0) == response_first) begin
          for (int i = 0; i < response_queue.size(); i++) begin
            item = response_queue[i];
            if (item.not_before > now) continue;
            if (event_obsolete(item)) begin
              response_queue.delete(i);
              i--;
              continue;
            end
            if (!event_may_offer(item)) continue;
            response_queue.delete(i);
            chosen = 1;
            break;
          end
        end else if (tev_queue.size() > 0) begin
          item = tev_queue[0];
          if (item.not_before <= now) begin
            void'(tev_queue.pop_front());
            chosen = 1;
          end
        end
      end
      if (chosen != 0) begin
        tev_data = item.word;
        tev_dest_offered = item.dest;
        tev_valid = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // APB clock and master

  initial begin
    pclk = 1'b0;
    apb_cycle = 0;
    #(3.3);
    forever begin
      #(4.9);
      sample_apb();
      -> apb_sample_event;
      #(0.1);
      pclk = 1'b1;
      apb_cycle = apb_cycle + 1;
      pclk_rise_time = $realtime;
      if (apb_cycle == 1) pclk_first_rise_ps = longint'(pclk_rise_time * 1000.0);
      #(0.5);
      watch_control_write();
      #(4.5);
      if (!pclk_hold) begin
        pclk = 1'b0;
      end
    end
  end

  function void sample_apb();
    apb_in_reset = (presetn !== 1'b1);
    if (check_fails(apb_in_reset && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b0)) begin
      fail("APB transfer completes during the APB reset");
    end
    if (check_fails(irq_must_stay_low && apb_irq !== 1'b0)) begin
      fail("apb_irq raised across a reset");
    end
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error, output bit done);
    int waited;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    waited = 0;
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    while (!done) begin
      @(apb_sample_event);
      if (presetn !== 1'b1) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        if (check_fails($isunknown({apb_prdata, apb_pslverr}))) begin
          fail($sformatf("APB access to %h ends with unknown data or pslverr", address));
        end
      end else begin
        waited++;
        if (check_fails(waited > 500)) begin
          fail($sformatf("APB access to %h never completes", address));
          break;
        end
      end
    end
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
    bit [31:0] read_data;
    bit        error;
    bit        done;
    apb_access(1'b1, address, data, read_data, error, done);
    if (check_fails(done && error != expect_error)) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (done && !error) begin
      registers.write(address, data);
    end
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit done;
    bit [31:0] expected;
    apb_access(1'b0, address, 32'h0, data, error, done);
    if (check_fails(done && error != expect_error)) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
    if (check_fails(done && !error && registers.expected_read(address, expected) && data != expected)) begin
      fail($sformatf("APB read of %h gives %h, expected %h", address, data, expected));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // run control

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // configuration written and given time to cross; a new PRESCALE takes effect from the next tick
  task automatic configure(int unsigned prescale, int unsigned timeout, int unsigned max_retry);
    int unsigned old_tick;
    old_tick = ((model.prescale > registers.prescale) ? model.prescale : registers.prescale) + 1;
    apb_write(ADDR_PRESCALE, prescale);
    apb_write(ADDR_TIMEOUT, timeout);
    apb_write(ADDR_MAX_RETRY, max_retry);
    wait_cycles(100 + int'(old_tick));
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
  endtask

  task automatic wait_core_ready(int limit);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[1] != 1'b1 && polls < limit);
    if (check_fails(status[1] != 1'b1)) begin
      fail("STATUS never shows the core ready");
    end
    if (check_fails(status[0] != 1'b1)) begin
      fail($sformatf("STATUS %h: core ready but not alive", status));
    end
  endtask

  // Clock periods from the edges simulated so far. Every delay of the clock processes rounds to 1 ps, so the
  // clk period is twice period_ns / 2 rounded (1.066 ns for 1.066667), and every edge must lie a whole number
  // of such periods after the first.
  function void measure_clocks();
    longint clk_span_ps;
    longint pclk_span_ps;
    clk_span_ps = longint'(clk_rise_time * 1000.0) - clk_first_rise_ps;
    pclk_span_ps = longint'(pclk_rise_time * 1000.0) - pclk_first_rise_ps;
    clk_period_ps = clk_span_ps / (cycle - 1);
    pclk_period_ps = pclk_span_ps / (apb_cycle - 1);
    if (check_fails(clk_span_ps != clk_period_ps * (cycle - 1) ||
                    pclk_span_ps != pclk_period_ps * (apb_cycle - 1))) begin
      fail($sformatf("clock edges not a whole number of ps apart: clk %0d ps over %0d cycles, pclk %0d ps over %0d",
                     clk_span_ps, cycle - 1, pclk_span_ps, apb_cycle - 1));
    end
    two_pclk_cycles = int'((2 * pclk_period_ps + clk_period_ps - 1) / clk_period_ps);
  endfunction

  task automatic start_block();
    bit [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(20);
    #(0.37);
    presetn = 1'b1;
    wait_cycles(7);
    #(0.41);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    wait_core_ready(400);
    apb_read(ADDR_STATUS, status);
    model.core_reset();
    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
    measure_clocks();
  endtask

  function bit stimulus_idle();
    return host_queue.size() == 0 && host_valid !== 1'b1 && tev_queue.size() == 0 && tev_valid !== 1'b1 &&
           response_queue.size() == 0;
  endfunction

  function bit model_idle();
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_output[d].size() > 0 || model.connect_expected[d] ||
          model.enqueue_race[d].size() > 0) begin
        return 1'b0;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (model.reconnect_expected[c] || model.ack_race_pending[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // everything offered taken and everything due seen
  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!(stimulus_idle() && model_idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (check_fails(waited >= limit)) begin
      fail($sformatf("block not idle after %0d cycles", limit));
      model.check_drained();
    end
    wait_cycles(40);
  endtask

  // no connecting context left whose timeout falls within the run
  task automatic wait_timeouts_resolved(int limit);
    int  waited;
    bit  pending;
    waited = 0;
    do begin
      pending = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (model.context_state[c] == CTX_CONNECTING && model.timeout_latest(c) < now + 20000) begin
          pending = 1'b1;
        end
      end
      if (pending) begin
        @(posedge clk);
        waited++;
      end
    end while (pending && waited < limit);
    if (check_fails(pending)) begin
      fail("connecting contexts still waiting for their timeouts");
    end
  endtask

  task automatic check_counters();
    bit [31:0] value;
    wait_timeouts_resolved(20000);
    wait_idle(4000);
    for (int n = 0; n < COUNTERS; n++) begin
      apb_read(ADDR_COUNT + 12'(4 * n), value);
      model.check_counter(n, value);
    end
  endtask

  task automatic check_one_counter(int n);
    bit [31:0] value;
    apb_read(ADDR_COUNT + 12'(4 * n), value);
    model.check_counter(n, value);
  endtask

  task automatic check_irq_status(bit [2:0] must_be_set, bit [2:0] must_be_clear);
    bit [31:0] value;
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails((value[2:0] & must_be_set) != must_be_set || (value[2:0] & must_be_clear) != 3'b000)) begin
      fail($sformatf("IRQ_STATUS %h: expected bits %b set and %b clear", value, must_be_set, must_be_clear));
    end
  endtask

  task automatic clear_irq();
    apb_write(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // context of a destination once its connect request has been seen
  task automatic wait_connected_context(int d, output int c);
    int waited;
    waited = 0;
    while (model.destination_context[d] < 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    c = model.destination_context[d];
    if (check_fails(c < 0)) begin
      fail($sformatf("no connect request for destination %0d", d));
      c = 0;
    end
  endtask

  task automatic wait_host_drained(int limit);
    int waited;
    waited = 0;
    while ((host_queue.size() > 0 || host_valid === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (check_fails(waited >= limit)) begin
      fail($sformatf("host enqueues not accepted within %0d cycles", limit));
    end
  endtask

  task automatic wait_events_drained(int limit);
    int waited;
    waited = 0;
    while ((tev_queue.size() > 0 || tev_valid === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (check_fails(waited >= limit)) begin
      fail($sformatf("transport events not accepted within %0d cycles", limit));
    end
  endtask

  function void default_settings();
    host_random_percent = 0;
    host_dest_low = 0;
    host_dest_high = 511;
    host_outstanding_limit = 6;
    guard_cycles = 48;
    risk_guard = 64;
    retry_races_timeout = 1'b0;
    cpl_ready_percent = 100;
    tx_ready_percent = 100;
    conn_ready_percent = 100;
    remote_ack_percent = 100;
    remote_retry_percent = 0;
    remote_fatal_percent = 0;
    remote_delay_min = 4;
    remote_delay_max = 40;
    remote_second_percent = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      remote_policy[d] = REMOTE_DEFAULT;
      last_host_accept[d] = -100000;
      last_event_accept[d] = -100000;
      last_connect_context[d] = -1;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // runs

  // destinations connected and acknowledged, chains of a few descriptors
  task automatic connect_destinations(int first, int number, int descriptors, int policy);
    for (int d = first; d < first + number; d++) begin
      remote_policy[d] = policy;
    end
    for (int k = 0; k < descriptors; k++) begin
      for (int d = first; d < first + number; d++) begin
        enqueue(d);
      end
    end
  endtask

  task automatic wait_until(longint cycle_number);
    while (now < cycle_number) begin
      @(posedge clk);
    end
  endtask

  // unknown kinds and late answers, all dropped
  task automatic send_dropped_events(int number);
    bit [3:0] kinds [4];
    kinds = '{4'h0, 4'h3, 4'h7, 4'hF};
    for (int i = 0; i < number; i++) begin
      send_event(make_event(kinds[i % 4], 400 + i, 8'h3F, 1'b0, 8'h00, 24'h0), -1, 0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // latency from a handshake to the first transfer on an output stream

  localparam int PORT_HOST = 0;
  localparam int PORT_TRANSPORT = 1;
  localparam int PORT_CONNECT = 2;
  localparam int PORT_TRANSMIT = 3;
  localparam int PORT_COMPLETION = 4;

  // as the specification states them, in clock edges after the handshake
  localparam int LATENCY_CONNECT_IDLE = 8;
  localparam int LATENCY_TRANSMIT_CONNECTED = 15;
  localparam int LATENCY_TRANSMIT_ACKNOWLEDGE = 18;
  localparam int LATENCY_RECONNECT_ERROR = 8;
  localparam int LATENCY_COMPLETION_TEARDOWN = 18;

  // largest sample of each latency figure
  int latency_largest [string];

  function longint port_transfers(int port);
    case (port)
      PORT_HOST: return host_accepts;
      PORT_TRANSPORT: return event_accepts;
      PORT_CONNECT: return connect_outputs;
      PORT_TRANSMIT: return tx_outputs;
      default: return cpl_outputs;
    endcase
  endfunction

  // a stimulus queued on return is taken at an edge that falls on this cycle of every four
  task automatic wait_handshake_phase(int phase);
    @(posedge clk);
    while ((now + 1) % 4 != phase) begin
      @(posedge clk);
    end
  endtask

  // The caller queues the stimulus in the same time step, with nothing else under way. The handshake is edge 0
  // and the output is counted at the edge at which it transfers.
  task automatic measure_latency(string figure, int from_port, int to_port, int expected);
    longint from_before;
    longint to_before;
    longint accepted;
    int     edges;
    int     waited;
    from_before = port_transfers(from_port);
    to_before = port_transfers(to_port);
    waited = 0;
    while (port_transfers(from_port) == from_before && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    accepted = now;
    if (check_fails(port_transfers(from_port) != from_before + 1 || port_transfers(to_port) != to_before)) begin
      fail($sformatf("%s: %0d input handshakes and %0d output transfers by the handshake, expected 1 and 0", figure,
                     port_transfers(from_port) - from_before, port_transfers(to_port) - to_before));
      return;
    end
    waited = 0;
    while (port_transfers(to_port) == to_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (check_fails(port_transfers(to_port) == to_before)) begin
      fail($sformatf("%s: no output transfer within 200 cycles of the handshake at cycle %0d", figure, accepted));
      return;
    end
    edges = int'(now - accepted);
    if (!latency_largest.exists(figure) || edges > latency_largest[figure]) begin
      latency_largest[figure] = edges;
    end
    if (check_fails(edges != expected)) begin
      fail($sformatf("%s: %0d cycles after the handshake at cycle %0d, the specification states %0d", figure, edges,
                     accepted, expected));
    end
  endtask

  // Five latencies of an idle block with every ready high, each taken four times, over both banks of contexts,
  // destinations and descriptors and at each cycle of every four. Destinations 480 to 483 connect, reconnect
  // after a retryable error, are acknowledged and take an enqueue while connected. Destinations 484 to 487
  // connect with two descriptors each and are torn down. Every context is free again at the end.
  task automatic measure_latencies();
    int c;
    for (int d = 480; d < 488; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
    end

    for (int d = 480; d < 484; d++) begin
      wait_handshake_phase(d % 4);
      enqueue(d);
      measure_latency("latency_connect_idle_cycles", PORT_HOST, PORT_CONNECT, LATENCY_CONNECT_IDLE);
      wait_idle(500);
      c = model.destination_context[d];

      wait_handshake_phase(d % 4);
      send_error(c, 1'b1, 8'h21, 0);
      measure_latency("latency_reconnect_error_cycles", PORT_TRANSPORT, PORT_CONNECT, LATENCY_RECONNECT_ERROR);
      wait_idle(500);

      wait_handshake_phase(d % 4);
      send_ack(c, 0);
      measure_latency("latency_transmit_acknowledge_cycles", PORT_TRANSPORT, PORT_TRANSMIT,
                      LATENCY_TRANSMIT_ACKNOWLEDGE);
      wait_idle(500);

      wait_handshake_phase(d % 4);
      enqueue(d);
      measure_latency("latency_transmit_connected_cycles", PORT_HOST, PORT_TRANSMIT, LATENCY_TRANSMIT_CONNECTED);
      wait_idle(500);
    end

    for (int d = 484; d < 488; d++) begin
      enqueue(d);
      enqueue(d);
    end
    wait_host_drained(200);
    wait_idle(500);
    for (int d = 484; d < 488; d++) begin
      wait_handshake_phase(d % 4);
      send_error(model.destination_context[d], 1'b0, 8'h42, 0);
      measure_latency("latency_completion_teardown_cycles", PORT_TRANSPORT, PORT_COMPLETION,
                      LATENCY_COMPLETION_TEARDOWN);
      wait_idle(500);
    end

    // connected destinations with empty chains: nothing to flush
    for (int d = 480; d < 484; d++) begin
      send_error(model.destination_context[d], 1'b0, 8'h43, 0);
    end
    wait_idle(500);
    foreach (latency_largest[name]) begin
      $display("FIGURE %s %0d", name, latency_largest[name]);
    end
    if (check_fails(latency_largest.size() != 5)) begin
      fail($sformatf("%0d of 5 latency figures measured", latency_largest.size()));
    end
  endtask

  // A second acknowledgment of a context two cycles behind the first, with the first in each tracker entry from
  // 0 to 28 in turn. Destination 470 is connected and tx_ready held low, so each enqueue to it holds the lowest
  // free entry: the first until its walk ends, the others behind its destination key. The second acknowledgment
  // must wait for the first one's context key and be dropped. Entries 29 to 31 are left out, since host
  // enqueues hold at most 28.
  task automatic acknowledgment_in_every_entry();
    int f;
    f = 470;
    remote_policy[f] = REMOTE_ACK;
    enqueue(f);
    for (int d = 471; d < 500; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    wait_idle(1000);
    for (int entry = 0; entry < 29; entry++) begin
      tx_ready_percent = 0;
      for (int k = 0; k < entry; k++) begin
        enqueue(f);
      end
      wait_host_drained(200);
      wait_cycles(4);
      send_ack(model.destination_context[471 + entry], 0);
      send_ack(model.destination_context[471 + entry], 2);
      wait_events_drained(50);
      wait_cycles(12);
      tx_ready_percent = 100;
      wait_idle(1000);
    end
  endtask

  // normal operation, enqueues during a drain (R3)
  task automatic run_normal();
    int c;
    int e;

    measure_latencies();

    // every context taken in order, one per destination, with the store and the free map both full; then all
    // torn down, which frees them all again
    model.expect_lowest_contexts(CONTEXTS);
    for (int d = 0; d < DESTINATIONS; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    wait_host_drained(6000);
    for (int d = 0; d < DESTINATIONS; d++) begin
      wait_connected_context(d, c);
    end
    if (check_fails(model.lowest_free() != -1 || model.strict_context.size() != 0)) begin
      fail("not every context taken by 512 connects");
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      send_error(model.destination_context[d], 1'b0, 8'(d), 0);
      remote_policy[d] = REMOTE_DEFAULT;
    end
    wait_idle(6000);

    // acknowledgments offered in the cycles around an enqueue to their destination
    for (int d = 448; d < 464; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      for (int k = 0; k < 3; k++) enqueue(d);
    end
    wait_host_drained(2000);
    for (int d = 448; d < 464; d++) begin
      wait_connected_context(d, c);
    end
    wait_cycles(20);
    for (int d = 448; d < 464; d++) begin
      enqueue(d);
      send_ack(model.destination_context[d], d % 4);
      wait_cycles(8 + d % 3);
    end
    wait_idle(2000);

    // many destinations, random order, every connect answered twice in a row
    remote_second_percent = 100;
    host_random_percent = 70;
    host_dest_low = 0;
    host_dest_high = 47;
    host_outstanding_limit = 8;
    wait_cycles(2500);
    host_random_percent = 0;
    wait_idle(4000);

    // a long flush ahead of an acknowledgment, then enqueues to the draining destination
    remote_policy[100] = REMOTE_IGNORE;
    remote_policy[101] = REMOTE_IGNORE;
    for (int k = 0; k < 120; k++) enqueue(100);
    for (int k = 0; k < 5; k++) enqueue(101);
    wait_host_drained(3000);
    wait_connected_context(100, e);
    wait_connected_context(101, c);
    wait_cycles(20);
    send_error(e, 1'b0, 8'h5A, 0);
    send_ack(c, 2);
    wait_cycles(40);
    for (int k = 0; k < 12; k++) enqueue(101);
    wait_idle(4000);
    acknowledgment_in_every_entry();
    send_dropped_events(8);
    wait_idle(1000);
    check_counters();
  endtask

  // the flush storm and the figures
  task automatic run_workload();
    int     c;
    int     storm_first;
    longint storm_start;
    bit [31:0] completions_before;
    longint fill_start;
    longint fill_end;
    longint fill_count;
    bit [31:0] value;

    quiesce_before_figures();
    clear_irq();
    intake_fill();
    for (int d = 0; d < 64; d++) remote_policy[d] = REMOTE_IGNORE;

    // fill the store: 64 destinations x 8 descriptors, none acknowledged; the first 48 connects take contexts in
    // order
    model.expect_lowest_contexts(48);
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < 64; d++) begin
        enqueue(d);
      end
    end
    fill_count = host_accepts;
    while (host_accepts < fill_count + 40 && now < 20000) @(posedge clk);
    fill_start = now;
    fill_count = host_accepts;
    wait_host_drained(6000);
    fill_end = now;
    $display("FIGURE enqueue_sustained_per_cycle %0.3f", real'(host_accepts - fill_count) / real'(fill_end - fill_start + 1));
    if (check_fails(model.held != DESCRIPTORS)) begin
      fail($sformatf("store holds %0d descriptors after the fill, expected 512", model.held));
    end
    for (int d = 0; d < 64; d++) begin
      wait_connected_context(d, c);
    end

    // store full: one more enqueue must wait for a credit
    remote_policy[200] = REMOTE_ACK;
    enqueue(200);
    wait_cycles(300);
    if (check_fails(host_queue.size() != 1)) begin
      fail("enqueue accepted with the descriptor store full");
    end

    // storm: every destination torn down, late answers, new enqueues and acknowledgments
    apb_read(ADDR_COUNT + 4 * COUNT_COMPLETIONS, completions_before);
    measure_flush = 1'b1;
    storm_start = now;
    for (int d = 0; d < 64; d++) begin
      c = model.destination_context[d];
      send_error(c, 1'b0, 8'(8'h80 + d), 0);
      if (d % 4 == 0) begin
        send_event(make_event(4'h1, c, model.generation(c) - 8'd1, 1'b0, 8'h00, 24'h0), -1, 0);
      end
    end
    for (int d = 64; d < 96; d++) begin
      remote_policy[d] = REMOTE_ACK;
    end
    remote_delay_min = 2;
    remote_delay_max = 10;
    storm_first = 0;
    while (model.count[COUNT_COMPLETIONS] < 300 && now < 40000) begin
      @(posedge clk);
      if (host_queue.size() < 2 && storm_first < 48) begin
        enqueue(64 + storm_first % 32);
        storm_first++;
      end
    end
    wait_idle(6000);
    measure_flush = 1'b0;
    $display("FIGURE flush_descriptors_per_cycle %0.3f", real'(flush_outputs) / real'(flush_last - flush_first + 1));
    $display("FIGURE storm64_start_ns %0d", edge_ns(storm_start));
    $display("FIGURE storm64_end_ns %0d", edge_ns(flush_last) + 1);
    check_irq_status(3'b100, 3'b011);

    // all 512 free again: refill the whole store, then flush it
    for (int d = 300; d < 364; d++) remote_policy[d] = REMOTE_IGNORE;
    model.expect_lowest_contexts(48);
    for (int k = 0; k < 8; k++) begin
      for (int d = 300; d < 364; d++) enqueue(d);
    end
    wait_host_drained(6000);
    if (check_fails(model.held != DESCRIPTORS)) begin
      fail($sformatf("store holds %0d descriptors after the refill, expected 512", model.held));
    end
    for (int d = 300; d < 364; d++) begin
      wait_connected_context(d, c);
      send_error(c, 1'b0, 8'h00, 0);
    end
    wait_idle(6000);
    check_counters();
    apb_read(ADDR_COUNT + 4 * COUNT_COMPLETIONS, value);
    if (check_fails(value != completions_before + 32'd1024)) begin
      fail($sformatf("COUNT 6 rose by %0d over two full flushes, expected 1024", value - completions_before));
    end

    flush_storm_all(64);
    check_counters();
    apb_read(ADDR_COUNT + 4 * COUNT_COMPLETIONS, value);
    if (check_fails(value != completions_before + 32'd1536)) begin
      fail($sformatf("COUNT 6 rose by %0d over three full flushes, expected 1536", value - completions_before));
    end
    quiesce_mid_storm();
  endtask

  // ---------------------------------------------------------------------------------------------
  // intake from an idle block until the tracker is full

  localparam int INTAKE_WINDOW = 96;
  localparam int INTAKE_HELPERS = 40;
  localparam int TRACKER_ENTRIES = 32;

  // readies and valids of the host and transport streams in each cycle of the window
  bit intake_host_ready [INTAKE_WINDOW];
  bit intake_tev_ready [INTAKE_WINDOW];
  bit intake_host_valid [INTAKE_WINDOW];
  bit intake_tev_valid [INTAKE_WINDOW];

  // A stream's buffer holds two events behind its port register, and its ready for the next cycle stays high
  // only while the buffer, after this cycle's arrival and grant, leaves room for the event that may still arrive
  // behind a ready that is high now (specification, Figures). So the readies that a stream offered in two
  // cycles in a row tell whether the intake moved one of its events into the tracker between them. Gives the
  // number of events moved, with grant[j] set at the edge that ends sample j, or -1 for readies that no such
  // buffer can give. The stream must be offered in every cycle.
  function automatic int intake_grants(input bit ready [INTAKE_WINDOW], input bit valid [INTAKE_WINDOW],
                                       output int grant [INTAKE_WINDOW]);
    int held;
    int count;
    held = 0;
    count = 0;
    for (int k = 0; k < INTAKE_WINDOW; k++) grant[k] = 0;
    for (int j = 1; j < INTAKE_WINDOW; j++) begin
      if (j >= 2 && valid[j - 2] && ready[j - 2]) held++;
      if (ready[j - 1]) begin
        if (held > 1) return -1;
        if (ready[j]) begin
          grant[j] = held;
          held = 0;
        end else if (held == 0) begin
          return -1;
        end
      end else begin
        if (held != 2) return -1;
        if (ready[j]) begin
          grant[j] = 1;
          held = 1;
        end
      end
      count += grant[j];
    end
    return count;
  endfunction

  // every even context's retry count moved past its base, the timeouts of one tick
  task automatic wait_wave(input int base [CONTEXTS], input longint limit, output int changed);
    do begin
      @(posedge clk);
      changed = 0;
      for (int d = 0; d < DESTINATIONS; d += 2) begin
        if (model.context_retry[d] != base[d]) changed++;
      end
    end while (changed < DESTINATIONS / 2 && now < limit);
  endtask

  // destinations of the intake phase
  function automatic int helper_dest(int i);
    return 2 * i + 1;
  endfunction

  // Every even context connecting with a deadline due at one time base tick, so that when that tick comes the
  // sweep finds an expired deadline in every word it reads. The host and transport streams are then offered
  // back to back into an empty tracker just before such a tick, while conn_ready is low and four connect
  // requests wait, so that no enqueue, retryable error or timeout can issue and every event stays in the
  // tracker until it is full.
  task automatic intake_fill();
    int        c;
    int        base [CONTEXTS];
    int        changed;
    int        host_grant [INTAKE_WINDOW];
    int        tev_grant [INTAKE_WINDOW];
    int        host_entries;
    int        tev_entries;
    int        timeouts;
    int        first_entry;
    int        last_port;
    int        last_kind;
    int        span;
    int        first_gap;
    longint    probe_seen;
    longint    wave_seen;
    longint    window_start;
    bit [31:0] timeouts_before;
    bit [31:0] timeouts_after;
    real       figure;

    // all 512 contexts taken in order, then the odd ones freed
    configure(3, 2047, 15);
    model.expect_lowest_contexts(CONTEXTS);
    for (int d = 0; d < DESTINATIONS; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    wait_host_drained(8000);
    for (int d = 0; d < DESTINATIONS; d++) begin
      wait_connected_context(d, c);
    end
    for (int d = 1; d < DESTINATIONS; d += 2) begin
      send_error(model.destination_context[d], 1'b0, 8'h0D, 0);
    end
    wait_idle(4000);

    // connected contexts for the transport stream's retryable errors
    for (int i = 0; i < INTAKE_HELPERS; i++) begin
      remote_policy[helper_dest(i)] = REMOTE_ACK;
      enqueue(helper_dest(i));
    end
    wait_idle(3000);

    // ticks of 2,048 cycles, deadlines one tick ahead; the old deadlines now lie thousands of ticks away
    configure(2047, 1, 15);

    // one context reconnected, to find a tick from its timeout
    base[0] = model.context_retry[0];
    send_error(model.destination_context[0], 1'b1, 8'h2A, 0);
    while (model.context_retry[0] < base[0] + 2 && now < 60000) @(posedge clk);
    probe_seen = now;

    // the rest re-armed after that tick, all due at the next
    for (int d = 2; d < DESTINATIONS; d += 2) begin
      send_error(model.destination_context[d], 1'b1, 8'h2B, 0);
    end
    wait_idle(3000);
    if (check_fails(now > probe_seen + 1400)) begin
      fail($sformatf("intake: re-arming took %0d cycles, past the next tick", now - probe_seen));
    end

    // the tick: every even context times out, the first reconnect request marks it
    for (int d = 0; d < DESTINATIONS; d += 2) base[d] = model.context_retry[d];
    wave_seen = -1;
    while (wave_seen < 0 && now < probe_seen + 3000) begin
      @(posedge clk);
      for (int d = 0; d < DESTINATIONS; d += 2) begin
        if (model.context_retry[d] != base[d]) wave_seen = now;
      end
    end
    if (check_fails(wave_seen < 0)) begin
      fail("intake: no timeout at the tick after the re-arming");
      return;
    end
    wait_wave(base, wave_seen + 2000, changed);
    if (check_fails(changed != DESTINATIONS / 2)) begin
      fail($sformatf("intake: %0d of 256 even contexts timed out at one tick", changed));
    end
    wait_idle(1000);

    // The first timeout of the next tick reaches the intake about ten cycles before its reconnect request
    // would; the window opens sixteen cycles before that request's time.
    window_start = wave_seen + 2048 - 16;
    wait_until(window_start - 300);
    apb_read(ADDR_COUNT + 4 * COUNT_TIMEOUTS, timeouts_before);

    // Four connect requests waiting: the connect queue leaves no room. A connect arms its deadline once the
    // tracker sends it to the connect queue, while the model arms these four with the settings written after
    // the window, when they leave the port, so TIMEOUT goes to 2,047 first. At 1 their deadlines would expire
    // at the window's tick, and at some clk periods (0.98 ns) the sweep then fires them before the model
    // expects any timeout.
    apb_write(ADDR_TIMEOUT, 32'd2047);
    wait_cycles(20);
    conn_ready_percent = 0;
    for (int d = 81; d < 89; d += 2) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    wait_host_drained(100);
    if (check_fails(now > window_start - 40)) begin
      fail("intake: hold not set up before the window");
    end
    wait_until(window_start - 1);

    // both streams back to back from the next edge
    for (int d = 0; d < DESTINATIONS; d += 2) base[d] = model.context_retry[d];
    for (int d = 89; d < 89 + 2 * INTAKE_HELPERS; d += 2) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    for (int i = 0; i < INTAKE_HELPERS; i++) begin
      send_error(model.destination_context[helper_dest(i)], 1'b1, 8'h2C, 0);
    end
    for (int k = 0; k < INTAKE_WINDOW; k++) begin
      #(0.2);
      intake_host_ready[k] = (host_ready === 1'b1);
      intake_tev_ready[k] = (tev_ready === 1'b1);
      intake_host_valid[k] = (host_valid === 1'b1);
      intake_tev_valid[k] = (tev_valid === 1'b1);
      @(posedge clk);
    end
    apb_read(ADDR_COUNT + 4 * COUNT_TIMEOUTS, timeouts_after);

    // settings for what follows, applied before the held connects and timeouts re-arm
    apb_write(ADDR_TIMEOUT, 32'd2047);
    apb_write(ADDR_PRESCALE, 32'd3);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
    conn_ready_percent = 100;
    wait_wave(base, now + 4000, changed);
    if (check_fails(changed != DESTINATIONS / 2)) begin
      fail($sformatf("intake: %0d of 256 even contexts timed out at the tick of the window", changed));
    end
    wait_idle(4000);

    // everything torn down
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_state[d] != DEST_IDLE && model.destination_context[d] >= 0) begin
        send_error(model.destination_context[d], 1'b0, 8'h0E, 0);
      end
    end
    wait_idle(6000);

    // entries of each stream, the first entry and the last port entry
    host_entries = intake_grants(intake_host_ready, intake_host_valid, host_grant);
    tev_entries = intake_grants(intake_tev_ready, intake_tev_valid, tev_grant);
    if (check_fails(host_entries < 0 || tev_entries < 0)) begin
      fail("intake: readies that no buffer of two events can give");
      return;
    end
    for (int k = 0; k < INTAKE_WINDOW; k++) begin
      if (check_fails(!intake_host_valid[k] || !intake_tev_valid[k])) begin
        fail($sformatf("intake: a stream not offered in cycle %0d of the window", k));
      end
      if (check_fails(k >= INTAKE_WINDOW - 40 && (intake_host_ready[k] || intake_tev_ready[k]))) begin
        fail($sformatf("intake: a stream taken again in cycle %0d, with the tracker full", k));
      end
    end
    first_entry = 2;
    last_port = -1;
    last_kind = 0;
    first_gap = -1;
    for (int k = 2; k < INTAKE_WINDOW; k++) begin
      if (check_fails(host_grant[k] + tev_grant[k] > 1)) begin
        fail($sformatf("intake: two port events enter in cycle %0d", k));
      end
      if (host_grant[k] + tev_grant[k] == 1) begin
        last_port = k;
        last_kind = tev_grant[k];
      end
    end
    for (int k = 2; k <= last_port; k++) begin
      if (host_grant[k] + tev_grant[k] == 0 && first_gap < 0) first_gap = k;
    end
    timeouts = TRACKER_ENTRIES - host_entries - tev_entries;
    span = last_port - first_entry + 1;
    $display("intake: %0d host and %0d transport events and %0d timeouts entered, port entries over %0d cycles,",
             host_entries, tev_entries, timeouts, span);
    $display("intake: first cycle without a port entry %0d, COUNT 2 went from %0d to %0d", first_gap,
             timeouts_before, timeouts_after);
    if (check_fails(timeouts < 1)) begin
      fail("intake: no timeout entered the tracker in the window");
    end
    if (check_fails(span < TRACKER_ENTRIES - 1 || (span == TRACKER_ENTRIES - 1 && last_kind != 1))) begin
      fail($sformatf("intake: %0d timeouts cannot have entered around %0d port entries in %0d cycles", timeouts,
                     host_entries + tev_entries, span));
    end
    if (check_fails(first_gap >= 0 && first_gap < 4)) begin
      fail($sformatf("intake: a timeout entered in cycle %0d, too early to be of the tick", first_gap));
    end
    if (check_fails(timeouts_after - timeouts_before < timeouts ||
                    timeouts_after - timeouts_before > timeouts + 2)) begin
      fail($sformatf("intake: COUNT 2 rose by %0d, expected %0d to %0d timeouts", timeouts_after - timeouts_before,
                     timeouts, timeouts + 2));
    end
    figure = real'(TRACKER_ENTRIES) / real'(span > TRACKER_ENTRIES ? span : TRACKER_ENTRIES);
    $display("FIGURE intake_events_per_cycle %0.3f", figure);
    $display("FIGURE intake_timeouts %0d", timeouts);
    configure(3, 2047, 3);
  endtask

  // time of the rising edge at which the bench samples cycle n, in whole ns
  function longint edge_ns(longint n);
    return (clk_first_rise_ps + (n - 1) * clk_period_ps) / 1000;
  endfunction

  // The flush storm over every destination. The store is filled with one descriptor for each of the 512
  // destinations, so every context is connecting, and all 512 are torn down by target errors offered back to
  // back. As each flush is seen, a new enqueue to that destination connects with a context that a teardown
  // freed, is acknowledged and drains to TX, while the remaining teardowns go on.
  task automatic flush_storm_all(int reconnects);
    int     c;
    int     next_reconnect;
    longint start;
    longint completions_due;

    // no destination left connected, so every context is free
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_state[d] != DEST_IDLE && model.destination_context[d] >= 0) begin
        send_error(model.destination_context[d], 1'b0, 8'h3C, 0);
      end
    end
    wait_idle(4000);
    if (check_fails(model.lowest_free() != 0 || model.held != 0)) begin
      fail($sformatf("storm over every destination starts with context %0d lowest free and %0d descriptors held",
                     model.lowest_free(), model.held));
    end

    // one descriptor per destination: the store and the free map both full
    model.expect_lowest_contexts(CONTEXTS);
    for (int d = 0; d < DESTINATIONS; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    wait_host_drained(8000);
    for (int d = 0; d < DESTINATIONS; d++) begin
      wait_connected_context(d, c);
    end
    if (check_fails(model.held != DESCRIPTORS || model.lowest_free() != -1)) begin
      fail($sformatf("store holds %0d descriptors and context %0d is free before the storm", model.held,
                     model.lowest_free()));
    end
    wait_cycles(20);

    // every destination torn down back to back; reconnects follow the flushes
    flush_outputs = 0;
    flush_first = -1;
    flush_last = -1;
    measure_flush = 1'b1;
    start = now;
    completions_due = model.count[COUNT_COMPLETIONS] + DESCRIPTORS;
    for (int d = 0; d < DESTINATIONS; d++) begin
      send_error(model.destination_context[d], 1'b0, 8'(d), 0);
    end
    remote_delay_min = 2;
    remote_delay_max = 10;
    next_reconnect = 0;
    while ((model.count[COUNT_COMPLETIONS] < completions_due || next_reconnect < reconnects) &&
           now < start + 8000) begin
      @(posedge clk);
      if (next_reconnect < reconnects && host_queue.size() < 2 &&
          model.destination_state[next_reconnect] == DEST_IDLE &&
          model.destination_output[next_reconnect].size() == 0) begin
        remote_policy[next_reconnect] = REMOTE_ACK;
        enqueue(next_reconnect);
        next_reconnect++;
      end
    end
    wait_idle(6000);
    measure_flush = 1'b0;
    $display("FIGURE storm512_descriptors_per_cycle %0.3f", real'(flush_outputs) / real'(flush_last - flush_first + 1));
    $display("FIGURE storm512_start_ns %0d", edge_ns(start));
    $display("FIGURE storm512_end_ns %0d", edge_ns(flush_last) + 1);
    if (check_fails(next_reconnect < reconnects)) begin
      fail($sformatf("storm over every destination: %0d of %0d reconnecting enqueues offered", next_reconnect,
                     reconnects));
    end
    check_irq_status(3'b100, 3'b011);
  endtask

  // races that the specification leaves free (R1, R15), tracker cases (second review 1 and 2) and the models'
  // counterexamples (M1 to M4)
  task automatic run_races();
    int     c;
    int     c3;
    int     late;
    longint start;
    bit [7:0] old_generation;

    // the planned M2 case with one descriptor (design review B2)
    flushed_descriptor_first(145);

    configure(3, 50, 0);

    // R1: enqueues to one destination in every cycle around its timeout
    remote_policy[10] = REMOTE_IGNORE;
    enqueue(10);
    wait_connected_context(10, c);
    wait_until(model.timeout_earliest(c) - 40);
    start = now;
    while (now < start + 700) begin
      if (host_queue.size() < 2) enqueue(10);
      @(posedge clk);
    end
    wait_idle(4000);

    // R15: acknowledgments spread over the timeout window
    configure(3, 50, 1);
    for (int d = 20; d < 28; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
      enqueue(d);
    end
    wait_host_drained(1000);
    for (int d = 20; d < 28; d++) begin
      wait_connected_context(d, c);
    end
    for (int i = 0; i < 8; i++) begin
      c = model.destination_context[20 + i];
      late = int'(model.timeout_earliest(c) - now) + i * 40 - 20;
      if (late < 0) late = 0;
      send_ack(c, late);
      remote_policy[20 + i] = REMOTE_ACK;
    end
    wait_idle(6000);

    // second review 1: an enqueue behind a stalled flush and an unknown destination
    configure(99, 1000, 3);
    remote_policy[40] = REMOTE_IGNORE;
    remote_policy[42] = REMOTE_IGNORE;
    for (int k = 0; k < 40; k++) enqueue(40);
    enqueue(42);
    wait_host_drained(1000);
    wait_connected_context(40, c);
    wait_connected_context(42, c3);
    wait_cycles(20);
    cpl_ready_percent = 0;
    send_error(c, 1'b0, 8'h33, 0);
    wait_cycles(60);
    remote_policy[40] = REMOTE_ACK;
    enqueue(41);
    send_ack(c3, 0);
    enqueue(40);
    wait_cycles(300);
    if (check_fails(model.connect_expected[40] == 1'b0 || model.destination_output[40].size() != 40)) begin
      fail("enqueue behind a stalled flush went ahead of it");
    end
    cpl_ready_percent = 100;
    wait_idle(3000);

    // second review 2: late acknowledgment to the context that the next enqueue claims
    remote_policy[50] = REMOTE_IGNORE;
    enqueue(50);
    wait_connected_context(50, c);
    if (c != model.lowest_free() && model.context_dest[c] == 50) begin
      // the context is in use now, so the lowest free one is above it
    end
    old_generation = model.generation(c);
    send_error(c, 1'b0, 8'h44, 0);
    wait_idle(1000);
    if (check_fails(model.lowest_free() != c)) begin
      fail($sformatf("context %0d freed by the teardown is not the lowest free one (%0d)", c, model.lowest_free()));
    end
    remote_policy[51] = REMOTE_IGNORE;
    enqueue(51);
    send_event(make_event(4'h1, c, old_generation, 1'b0, 8'h00, 24'h0), -1, 0);
    wait_connected_context(51, c3);
    if (check_fails(c3 != c)) begin
      fail($sformatf("enqueue to an idle destination took context %0d, expected the lowest free %0d", c3, c));
    end
    wait_cycles(100);
    send_ack(c3, 0);
    wait_idle(2000);

    // the models' counterexamples
    enqueue_behind_flush_and_timeout(140, 150);
    ack_then_stale_ack(160);
    two_timeouts(180, 181);

    // the last-context case with deadlines beyond the run, whose 512 teardowns leave no timeout behind in it
    configure(99, 2047, 0);
    last_free_context();

    // events of unknown kinds
    send_dropped_events(8);
    wait_idle(1000);
    check_counters();
  endtask

  // M1: every context but one taken by a live destination. An enqueue to a connected destination claims the last
  // free context as its candidate and gives it back, and an enqueue to the last idle destination in the next
  // cycle finds no candidate. It must wait for the returned context, not issue without one. The first enqueue
  // goes to a connected destination with an empty chain, because 511 connecting chains and the two enqueues
  // would need 513 descriptors.
  task automatic last_free_context();
    int c;
    int live;
    int idle;
    int last;
    int wanted;
    int connecting[$];

    live = -1;
    idle = -1;
    for (int d = 0; d < DESTINATIONS && live < 0; d++) begin
      if (model.destination_state[d] == DEST_CONNECTED && model.outstanding(d) == 0) live = d;
    end
    for (int d = DESTINATIONS - 1; d >= 0 && idle < 0; d--) begin
      if (model.destination_state[d] == DEST_IDLE) idle = d;
    end
    if (check_fails(live < 0 || idle < 0)) begin
      fail("last-context case: no connected destination with an empty chain, or no idle one");
      return;
    end

    // every free context but one
    wanted = -1;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (model.context_state[k] == CTX_FREE) wanted++;
    end
    for (int d = 0; d < DESTINATIONS && connecting.size() < wanted; d++) begin
      if (d != idle && model.destination_state[d] == DEST_IDLE) begin
        remote_policy[d] = REMOTE_IGNORE;
        enqueue(d);
        connecting.push_back(d);
      end
    end
    wait_host_drained(6000);
    foreach (connecting[i]) begin
      wait_connected_context(connecting[i], c);
    end
    last = model.lowest_free();
    for (int k = last + 1; k < CONTEXTS; k++) begin
      if (check_fails(model.context_state[k] == CTX_FREE)) begin
        fail($sformatf("last-context case: contexts %0d and %0d still free", last, k));
      end
    end
    wait_cycles(20);

    remote_policy[idle] = REMOTE_IGNORE;
    enqueue(live);
    enqueue(idle);
    wait_host_drained(100);
    if (check_fails(last_host_accept[idle] != last_host_accept[live] + 1)) begin
      fail($sformatf("last-context case: enqueues accepted at cycles %0d and %0d, not in consecutive cycles",
                     last_host_accept[live], last_host_accept[idle]));
    end
    wait_connected_context(idle, c);
    if (check_fails(c != last)) begin
      fail($sformatf("enqueue to the last idle destination connected with context %0d, expected %0d", c, last));
    end

    // the new connections torn down again
    connecting.push_back(idle);
    foreach (connecting[i]) begin
      send_error(model.destination_context[connecting[i]], 1'b0, 8'h4D, 0);
      remote_policy[connecting[i]] = REMOTE_DEFAULT;
    end
    wait_idle(8000);
  endtask

  // M2: an enqueue to a destination whose flush is stalled while the timeout of its old context waits in the
  // tracker with its destination still unknown. The connect queue is filled with conn_ready low before the
  // teardown, so the timeout cannot issue, and the enqueue is offered only after the timeout's latest firing
  // time. The enqueue must keep waiting for the flush after the timeout has been dropped.
  task automatic enqueue_behind_flush_and_timeout(int d, int first_other);
    int     c;
    longint fired_by;

    // short deadline for d, long ones for the connects that fill the queue
    configure(3, 100, 3);
    remote_policy[d] = REMOTE_IGNORE;
    for (int k = 0; k < 24; k++) enqueue(d);
    wait_host_drained(1000);
    wait_connected_context(d, c);
    fired_by = model.timeout_latest(c);
    configure(3, 2047, 3);

    conn_ready_percent = 0;
    for (int x = first_other; x < first_other + 4; x++) begin
      remote_policy[x] = REMOTE_ACK;
      enqueue(x);
    end
    wait_host_drained(200);
    wait_cycles(30);

    // teardown with the completion stream held, before the deadline can expire
    cpl_ready_percent = 0;
    if (check_fails(now + 40 >= model.timeout_earliest(c))) begin
      fail("bench: the teardown of the flush-and-timeout case comes too late");
    end
    send_error(c, 1'b0, 8'h3D, 0);
    wait_events_drained(50);
    wait_until(fired_by);

    // the enqueue, then the timeout let go
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_host_drained(100);
    wait_cycles(40);
    conn_ready_percent = 100;
    wait_cycles(300);
    if (check_fails(model.destination_output[d].size() != 24 || !model.connect_expected[d])) begin
      fail("enqueue behind a stalled flush and a pending timeout went ahead of the flush");
    end
    cpl_ready_percent = 100;
    wait_idle(3000);
  endtask

  // The M2 bench case as the specification plans it: cpl_ready low, a teardown of a destination with one
  // descriptor, its deadline expiring, then an enqueue to the destination, and no connect request for it before
  // the flushed descriptor has left. The new connection's descriptor must then leave on TX. Before the walk
  // ended at the port (design review B2), the new descriptor left on TX ahead of the flushed one.
  task automatic flushed_descriptor_first(int d);
    int     c;
    int     waited;
    longint fired_by;
    configure(3, 100, 3);
    remote_policy[d] = REMOTE_IGNORE;
    enqueue(d);
    wait_host_drained(100);
    wait_connected_context(d, c);
    fired_by = model.timeout_latest(c);
    cpl_ready_percent = 0;
    send_error(c, 1'b0, 8'h3E, 0);
    wait_events_drained(50);
    wait_until(fired_by);
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_host_drained(100);
    wait_cycles(300);
    if (check_fails(!model.connect_expected[d] || model.destination_output[d].size() != 1)) begin
      fail($sformatf("connect request for destination %0d left while its flushed descriptor waits for cpl_ready", d));
    end
    cpl_ready_percent = 100;
    waited = 0;
    while (model.outstanding(d) != 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (check_fails(model.outstanding(d) != 0)) begin
      fail($sformatf("the new connection's descriptor for destination %0d did not leave after the flushed one", d));
    end
    wait_idle(2000);
  endtask

  // M3: a destination connecting with two descriptors, its acknowledgment, a stale acknowledgment of the same
  // context a cycle later, and an enqueue to the destination swept over the cycles in which the acknowledgment
  // resolves its destination. All three descriptors leave on TX in order.
  task automatic ack_then_stale_ack(int first_dest);
    int c;
    int d;
    configure(3, 2047, 3);
    for (int offset = 1; offset <= 8; offset++) begin
      d = first_dest + offset;
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
      enqueue(d);
      wait_host_drained(200);
      wait_connected_context(d, c);
      wait_cycles(40);
      send_ack(c, 0);
      send_event(make_event(4'h1, c, model.generation(c) - 8'd1, 1'b0, 8'h00, 24'h0), -1, 0);
      wait_cycles(offset);
      enqueue(d);
      wait_idle(1000);
    end
  endtask

  // M4: MAX_RETRY 1, a connect that gets no answer and two timeouts of its context, the first reconnecting and the
  // second tearing down, with an enqueue to another destination between them. The destination ends idle with
  // its chain on the completion stream and no connect after the teardown. The second timeout comes a sweep pass
  // after the first one's reconnect, when the first has long left the tracker, so the bench checks the outcome
  // and leaves the interleaving of the model's trace to the message model.
  task automatic two_timeouts(int d, int other);
    int c;
    int waited;
    configure(3, 1, 1);
    remote_policy[d] = REMOTE_IGNORE;
    remote_policy[other] = REMOTE_IGNORE;
    enqueue(d);
    enqueue(d);
    wait_host_drained(200);
    wait_connected_context(d, c);
    waited = 0;
    while (model.context_retry[c] == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (check_fails(model.context_retry[c] == 0)) begin
      fail($sformatf("no reconnect of context %0d after its first timeout", c));
    end
    enqueue(other);
    wait_timeouts_resolved(6000);
    wait_idle(3000);
    if (check_fails(model.destination_state[d] != DEST_IDLE || model.count[COUNT_TEARDOWNS] == 0)) begin
      fail($sformatf("destination %0d not idle after two timeouts with MAX_RETRY 1", d));
    end
  endtask

  // Late acknowledgments during a long flush while others connect (R11). The long flush's teardown is the
  // third of three sent back to back into an empty tracker, so it holds a later entry than the first, and
  // the enqueues behind it must see its destination as known from its decode on.
  task automatic run_late_ack();
    int     c;
    int     c58;
    int     c59;
    bit [7:0] old_generation;
    bit     checked;

    remote_policy[58] = REMOTE_IGNORE;
    remote_policy[59] = REMOTE_IGNORE;
    remote_policy[60] = REMOTE_IGNORE;
    for (int k = 0; k < 8; k++) begin
      enqueue(58);
      enqueue(59);
    end
    for (int k = 0; k < 300; k++) enqueue(60);
    wait_host_drained(3000);
    wait_connected_context(58, c58);
    wait_connected_context(59, c59);
    wait_connected_context(60, c);
    old_generation = model.generation(c);

    // tracker empty, then three teardowns
    wait_cycles(200);
    send_error(c58, 1'b0, 8'h58, 0);
    send_error(c59, 1'b0, 8'h59, 0);
    send_error(c, 1'b0, 8'h61, 0);
    wait_cycles(30);
    for (int i = 0; i < 40; i++) begin
      send_event(make_event(4'h1, c, old_generation, 1'b0, 8'h00, 24'h0), -1, 0);
    end
    for (int d = 61; d < 81; d++) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    checked = 1'b0;
    while (model.destination_output[60].size() > 0) begin
      @(posedge clk);
      if (model.destination_output[60].size() <= 20 && !checked) begin
        checked = 1'b1;
        for (int d = 61; d < 81; d++) begin
          if (check_fails(model.destination_state[d] != DEST_CONNECTED)) begin
            fail($sformatf("destination %0d not acknowledged while the long flush runs", d));
          end
        end
        if (check_fails(tev_queue.size() > 0)) begin
          fail("late acknowledgments still waiting at the end of the long flush");
        end
      end
    end
    wait_idle(3000);
    check_counters();
    return_queue_full();
    check_counters();
  endtask

  // Forty short chains, each a drain of one descriptor, follow a flush of 300 descriptors. Their returns wait
  // behind the flush's walk, so the walker must hold back new chains while the return queue is full. A return
  // lost to an overflow would leave the free list short, which a full store then shows.
  task automatic return_queue_full();
    int c;
    int c2;
    int c3;
    remote_policy[150] = REMOTE_IGNORE;
    remote_policy[151] = REMOTE_IGNORE;
    remote_policy[152] = REMOTE_IGNORE;
    for (int k = 0; k < 8; k++) begin
      enqueue(150);
      enqueue(151);
    end
    for (int k = 0; k < 300; k++) enqueue(152);
    wait_host_drained(3000);
    wait_connected_context(150, c);
    wait_connected_context(151, c2);
    wait_connected_context(152, c3);
    wait_cycles(200);
    send_error(c, 1'b0, 8'h50, 0);
    send_error(c2, 1'b0, 8'h51, 0);
    send_error(c3, 1'b0, 8'h52, 0);
    wait_cycles(30);
    for (int d = 161; d < 201; d++) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    wait_idle(4000);

    // the whole store, then flushed
    remote_policy[210] = REMOTE_IGNORE;
    for (int k = 0; k < DESCRIPTORS; k++) enqueue(210);
    wait_host_drained(4000);
    wait_connected_context(210, c);
    if (check_fails(model.held != DESCRIPTORS)) begin
      fail($sformatf("store holds %0d descriptors after the return queue filled", model.held));
    end
    send_error(c, 1'b0, 8'h5A, 0);
    wait_idle(4000);
  endtask

  // A walk that must wait for its link write. From the fresh free list, alternate enqueues give destination
  // 120 every slot of one bank, with the first descriptor of 122 among them. The flush of 120 then reads that
  // bank in every cycle, and the walk has first claim, so the link of a second descriptor of 122 to its first
  // waits until the flush ends. The flush of 122 is queued behind that of 120 and must not be walked before
  // the link is written, since the old next pointer of its first slot leads elsewhere.
  task automatic walk_behind_link();
    int c;
    int c2;
    int c3;
    remote_policy[120] = REMOTE_IGNORE;
    remote_policy[121] = REMOTE_IGNORE;
    remote_policy[122] = REMOTE_IGNORE;
    for (int k = 0; k < 40; k++) begin
      enqueue(k == 10 ? 122 : 120);
      enqueue(121);
    end
    wait_host_drained(2000);
    wait_connected_context(120, c);
    wait_connected_context(121, c2);
    wait_connected_context(122, c3);
    wait_cycles(20);
    send_error(c, 1'b0, 8'h7B, 0);
    while (cpl_outputs == 0 && now < 50000) @(posedge clk);
    enqueue(122);
    wait_cycles(3);
    send_error(c3, 1'b0, 8'h7C, 0);
    wait_cycles(100);
    remote_policy[121] = REMOTE_ACK;
    send_ack(c2, 0);
    wait_idle(3000);
  endtask

  // Events in chosen tracker entries. With conn_ready low and the connect queue full, enqueues and retryable
  // errors wait in their entries, which fill from entry 0 in the order of entry. The kinds are 0 an enqueue to
  // d, 1 an acknowledgment of c, 2 a retryable error of c and 3 a fatal error of c.
  task automatic place_entry(int kind, int d, int c);
    case (kind)
      0: begin
        enqueue(d);
        wait_host_drained(100);
      end
      1: begin
        send_ack(c, 0);
        wait_events_drained(100);
      end
      2: begin
        send_error(c, 1'b1, 8'h31, 0);
        wait_events_drained(100);
      end
      default: begin
        send_error(c, 1'b0, 8'h30, 0);
        wait_events_drained(100);
      end
    endcase
    wait_cycles(6);
  endtask

  // four connect requests fill the port register and the queue
  task automatic stall_connect_queue(int first);
    conn_ready_percent = 0;
    for (int d = first; d < first + 4; d++) begin
      enqueue(d);
      wait_host_drained(100);
      wait_cycles(20);
    end
  endtask

  // Four fills of the tracker, each with dependent events in chosen entries:
  // 1. Entry 4 holds the teardown of the connecting 330, whose flush waits for cpl_ready, and entry 31 an
  //    enqueue to 330, which must not connect before the flush ends. Acknowledgments of 331 and 332 in
  //    entries 28 and 29 wait behind their enqueues in entries 5 and 6. The retryable error of 333 in entry
  //    30 resolves once conn_ready rises, which must clear only entry 31's dependency on entry 30.
  // 2. Entry 13 holds a retryable error of the connecting 334 and entry 27 an acknowledgment with the
  //    generation that the error replaces, which must wait for the reconnect and is then dropped as late.
  // 3. Entry 3 holds the flush of 335 until entry 9 has taken an enqueue to the connected 401. A fatal error
  //    of 401's context then takes entry 3 and must wait for entry 9, although its number is lower.
  // 4. With MAX_RETRY at 0, entry 16 holds a retryable error of the connecting 420, which tears it down, and
  //    entry 25 an acknowledgment of 421. Once the error resolves to 420, the drain of 421 must leave on TX
  //    while the flush of 420 is held by cpl_ready.
  // Each pair needs a fill of its own, since an event with an unknown destination holds back every later one.
  task automatic full_tracker_order();
    int connected;
    int connecting;
    int flushed;
    bit [7:0] generation;
    longint start;
    int torn_down;
    int reconnected;
    int acknowledged [2];
    int filler;

    remote_policy[335] = REMOTE_IGNORE;
    for (int d = 330; d < 334; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    enqueue(330);
    enqueue(330);
    wait_host_drained(200);
    wait_connected_context(330, torn_down);
    for (int k = 0; k < 2; k++) begin
      wait_connected_context(331 + k, acknowledged[k]);
    end
    wait_connected_context(333, reconnected);
    wait_cycles(200);

    // teardown in entry 4, enqueue in entry 31
    stall_connect_queue(336);
    filler = 340;
    for (int entry = 0; entry < 32; entry++) begin
      case (entry)
        4: begin
          cpl_ready_percent = 0;
          place_entry(3, 0, torn_down);
        end
        5, 6: place_entry(0, 326 + entry, 0);
        28, 29: place_entry(1, 0, acknowledged[entry - 28]);
        30: place_entry(2, 0, reconnected);
        31: place_entry(0, 330, 0);
        default: begin
          place_entry(0, filler, 0);
          filler++;
        end
      endcase
    end
    wait_cycles(20);
    generation = last_connect_generation[330];
    remote_policy[333] = REMOTE_ACK;
    conn_ready_percent = 100;
    wait_cycles(200);
    if (check_fails(last_connect_context[330] != torn_down || last_connect_generation[330] != generation)) begin
      fail("enqueue in entry 31 connected while the flush in entry 4 is held");
    end
    remote_policy[330] = REMOTE_ACK;
    cpl_ready_percent = 100;
    wait_idle(3000);

    // error in entry 13, late acknowledgment in entry 27
    remote_policy[334] = REMOTE_IGNORE;
    enqueue(334);
    wait_connected_context(334, connecting);
    generation = model.generation(connecting);
    wait_cycles(100);
    stall_connect_queue(370);
    filler = 374;
    for (int entry = 0; entry < 28; entry++) begin
      case (entry)
        13: place_entry(2, 0, connecting);
        27: begin
          send_event(make_event(4'h1, connecting, generation, 1'b0, 8'h00, 24'h334), 334, 0);
          wait_events_drained(100);
          wait_cycles(6);
        end
        default: begin
          place_entry(0, filler, 0);
          filler++;
        end
      endcase
    end
    wait_cycles(40);
    remote_policy[334] = REMOTE_ACK;
    conn_ready_percent = 100;
    wait_idle(3000);

    // enqueue in entry 9, fatal error in entry 3
    enqueue(335);
    remote_policy[401] = REMOTE_ACK;
    enqueue(401);
    wait_connected_context(335, flushed);
    wait_connected_context(401, connected);
    wait_cycles(200);
    stall_connect_queue(402);
    cpl_ready_percent = 0;
    filler = 406;
    for (int entry = 0; entry < 10; entry++) begin
      case (entry)
        3: place_entry(3, 0, flushed);
        9: place_entry(0, 401, 0);
        default: begin
          place_entry(0, filler, 0);
          filler++;
        end
      endcase
    end
    cpl_ready_percent = 100;
    wait_cycles(40);
    place_entry(3, 0, connected);
    wait_cycles(20);
    if (check_fails(model.destination_output[401].size() != 1)) begin
      fail("teardown of destination 401 ahead of the enqueue in entry 9");
    end
    conn_ready_percent = 100;
    wait_idle(3000);

    // error in entry 16, drain in entry 25
    configure(99, 1000, 0);
    remote_policy[420] = REMOTE_IGNORE;
    remote_policy[421] = REMOTE_IGNORE;
    for (int k = 0; k < 4; k++) enqueue(420);
    enqueue(421);
    wait_connected_context(420, flushed);
    wait_connected_context(421, connecting);
    wait_cycles(100);
    stall_connect_queue(422);
    filler = 426;
    for (int entry = 0; entry < 26; entry++) begin
      case (entry)
        16: place_entry(2, 0, flushed);
        25: place_entry(1, 0, connecting);
        default: begin
          place_entry(0, filler, 0);
          filler++;
        end
      endcase
    end
    cpl_ready_percent = 0;
    conn_ready_percent = 100;
    start = now;
    while (model.destination_output[421].size() > 0 && now < start + 400) @(posedge clk);
    if (check_fails(model.destination_output[421].size() > 0)) begin
      fail("drain in entry 25 held behind the flush of another destination in entry 16");
    end
    cpl_ready_percent = 100;
    wait_idle(3000);
    configure(99, 1000, 3);
  endtask

  // An enqueue in entry 3 behind a retryable error in entry 0 and a fatal error in entry 1, both of the
  // connecting context of its destination. The retryable error waits for the full connect queue and the fatal
  // error waits for the retryable one on the context, so neither has read its context when the enqueue
  // arrives. When conn_ready rises, each resolves to the destination that entry 3 already holds, which must
  // keep its dependency on both: the enqueue must neither connect nor join the chain that the teardown
  // flushes while cpl_ready holds the flush. In the other tracker cases an event has resolved before the
  // enqueue behind it arrives.
  task automatic teardown_resolved_behind_enqueue();
    int c;
    remote_policy[450] = REMOTE_IGNORE;
    enqueue(450);
    enqueue(450);
    wait_host_drained(200);
    wait_connected_context(450, c);
    wait_cycles(200);

    // errors in entries 0 and 1, enqueues in entries 2 and 3
    stall_connect_queue(452);
    cpl_ready_percent = 0;
    place_entry(2, 0, c);
    place_entry(3, 0, c);
    place_entry(0, 456, 0);
    place_entry(0, 450, 0);
    wait_cycles(20);
    conn_ready_percent = 100;
    wait_cycles(200);
    if (check_fails(!model.connect_expected[450] || model.destination_output[450].size() != 2)) begin
      fail("enqueue in entry 3 went ahead of the teardown of its destination in entry 1");
    end
    remote_policy[450] = REMOTE_ACK;
    cpl_ready_percent = 100;
    wait_idle(3000);
  endtask

  // stalled streams (R14) and the intake limits
  task automatic run_stall();
    int     c;
    int     c2;
    longint start;
    longint accepted;

    walk_behind_link();

    // completions flow while TX is held low
    remote_policy[70] = REMOTE_IGNORE;
    remote_policy[71] = REMOTE_IGNORE;
    for (int k = 0; k < 20; k++) begin
      enqueue(70);
      enqueue(71);
    end
    wait_host_drained(1000);
    wait_connected_context(70, c);
    wait_connected_context(71, c2);
    tx_ready_percent = 0;
    send_ack(c, 0);
    wait_cycles(30);
    send_error(c2, 1'b0, 8'h71, 0);
    start = now;
    while (model.destination_output[71].size() > 0 && now < start + 400) @(posedge clk);
    if (check_fails(model.destination_output[71].size() > 0)) begin
      fail("completions held behind a stalled TX chain");
    end
    tx_ready_percent = 100;
    wait_idle(2000);

    // TX drains while completions are held low, stalls inside chains
    for (int k = 0; k < 30; k++) begin
      enqueue(72);
      enqueue(73);
    end
    remote_policy[72] = REMOTE_IGNORE;
    remote_policy[73] = REMOTE_IGNORE;
    wait_host_drained(1000);
    wait_connected_context(72, c);
    wait_connected_context(73, c2);
    cpl_ready_percent = 0;
    send_error(c, 1'b0, 8'h72, 0);
    wait_cycles(30);
    send_ack(c2, 0);
    start = now;
    while (model.destination_output[73].size() > 0 && now < start + 400) @(posedge clk);
    if (check_fails(model.destination_output[73].size() > 0)) begin
      fail("TX drain held behind a stalled completion chain");
    end
    cpl_ready_percent = 30;
    tx_ready_percent = 30;
    host_random_percent = 50;
    host_dest_low = 74;
    host_dest_high = 90;
    wait_cycles(1500);
    host_random_percent = 0;
    cpl_ready_percent = 100;
    tx_ready_percent = 100;
    wait_idle(3000);

    // host-entry cap: enqueues to a connected destination with TX held low
    enqueue(95);
    wait_host_drained(200);
    wait_connected_context(95, c);
    wait_idle(1000);
    tx_ready_percent = 0;
    for (int k = 0; k < 60; k++) enqueue(95);
    wait_cycles(400);
    accepted = 60 - host_queue.size();
    if (check_fails(accepted >= 60 || host_valid !== 1'b1)) begin
      fail("host enqueues not held back while TX is stalled");
    end
    send_dropped_events(8);
    wait_events_drained(100);
    tx_ready_percent = 100;
    wait_idle(3000);

    full_tracker_order();
    teardown_resolved_behind_enqueue();
    check_counters();
  endtask

  // Latest timeout, as derived in the specification (Timeout sweeper, Worst-case latency): cycles after the
  // connect or reconnect request and TIMEOUT ticks, for the arm queue full, one pass at the sweep's minimum
  // share, the work of all 512 contexts at one arm per four cycles and all 512 descriptors walked ahead of it,
  // another pass, and the intake, tracker and output path.
  localparam int TIMEOUT_LATE_BOUND = 18 + 1024 + 4 * 512 + 512 + 1024 + 40 + 512;

  // timeouts on time while arms arrive (R6), every one within the derived bound
  task automatic run_sweeper();
    model.timeout_slack = TIMEOUT_LATE_BOUND - SWEEP_PASS_CYCLES - 4;
    arm_queue_from_idle();
    configure(3, 100, 2);
    remote_delay_min = 4;
    remote_delay_max = 30;
    model.expect_lowest_contexts(120);
    for (int d = 100; d < 220; d++) begin
      remote_policy[d] = (d % 2 == 0) ? REMOTE_IGNORE : REMOTE_ACK;
      enqueue(d);
    end
    host_random_percent = 30;
    host_dest_low = 240;
    host_dest_high = 300;
    wait_cycles(2500);
    host_random_percent = 0;
    wait_idle(6000);
    check_counters();

    // reconnects back to back: one arm per cycle fills the arm queue, and every deadline must still fire
    for (int d = 320; d < 352; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    wait_host_drained(2000);
    for (int d = 320; d < 352; d++) begin
      int c;
      wait_connected_context(d, c);
    end
    for (int d = 320; d < 352; d++) begin
      send_error(model.destination_context[d], 1'b1, 8'h21, 0);
    end
    wait_idle(6000);
    check_counters();
    arm_queue_burst();
    timeout_worst_case();
    timeouts_under_host_load();
  endtask

  localparam int HOST_LOAD_CYCLES = 10000;

  // Timeouts under a sustained host load: PRESCALE 3, TIMEOUT 11 and MAX_RETRY 15, and in 80% of the cycles an
  // enqueue drawn for a destination from 0 to 399, offered unless the model cannot order it against a pending
  // timeout. Each connect request is answered once, 40 cycles after it leaves, with a retryable TARGET_ERROR, or
  // in one case of four never. Every timeout must take effect within TIMEOUT x (PRESCALE + 1) + 5,178 cycles of
  // its request, which the model checks. An answer may meet its context's timeout, and both orders give the same
  // reconnect while a retry is left, so only an answer to the last attempt is held back.
  task automatic timeouts_under_host_load();
    longint timeouts_before;
    longint accepts_before;
    watchdog_cycles = now + HOST_LOAD_CYCLES + 40000;
    configure(3, 11, 15);
    model.slowest_timeout = 0;
    timeouts_before = model.count[COUNT_TIMEOUTS];
    accepts_before = host_accepts;
    for (int d = 0; d < DESTINATIONS; d++) begin
      remote_policy[d] = REMOTE_DEFAULT;
    end
    remote_ack_percent = 0;
    remote_retry_percent = 75;
    remote_fatal_percent = 0;
    remote_delay_min = 40;
    remote_delay_max = 40;
    retry_races_timeout = 1'b1;
    host_dest_low = 0;
    host_dest_high = 399;
    host_random_percent = 80;
    wait_cycles(HOST_LOAD_CYCLES);
    host_random_percent = 0;

    // every later attempt answered, so the connections run out of retries and time out
    remote_retry_percent = 100;
    wait_timeouts_resolved(20000);
    wait_idle(4000);
    $display("sweeper: %0d enqueues under load, %0d timeouts, the slowest taking effect %0d cycles after its request, bound %0d",
             host_accepts - accepts_before, model.count[COUNT_TIMEOUTS] - timeouts_before, model.slowest_timeout,
             11 * 4 + TIMEOUT_LATE_BOUND);
    retry_races_timeout = 1'b0;
    check_counters();
  endtask

  // Every context connecting with TIMEOUT at 2,047 and PRESCALE at 3. Just before the lower half's deadlines
  // expire, retryable errors for the upper half (whose deadlines were moved well past) arrive back to back, so
  // that 512 reconnects compete for the arm queue: the queue stays full, the sweep keeps its minimum share, and
  // the tracker fills with work that waits for arms. Every timeout of the lower half must take effect within
  // the derived bound, which the model checks.
  task automatic timeout_worst_case();
    int     c;
    longint due [CONTEXTS];
    int     retry_before [CONTEXTS];
    int     late;
    int     late_max;
    int     late_context;
    int     seen;
    longint first_due;

    // every context free first
    watchdog_cycles = 90000;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_state[d] != DEST_IDLE && model.destination_context[d] >= 0) begin
        send_error(model.destination_context[d], 1'b0, 8'h30, 0);
      end
    end
    wait_idle(4000);
    configure(3, 2047, 15);
    model.expect_lowest_contexts(CONTEXTS);
    for (int d = 0; d < DESTINATIONS; d++) begin
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
    end
    wait_host_drained(8000);
    for (int d = 0; d < DESTINATIONS; d++) begin
      wait_connected_context(d, c);
    end
    first_due = model.context_arm_late[model.destination_context[0]] + model.context_timeout_cycles[0];

    // the upper half re-armed once, so that its deadlines lie well past the lower half's
    wait_until(first_due - 4500);
    for (int d = 256; d < DESTINATIONS; d++) begin
      send_error(model.destination_context[d], 1'b1, 8'h31, 0);
    end
    wait_idle(4000);

    // the lower half's deadlines, and the upper half's reconnects arriving as they expire
    for (int d = 0; d < 256; d++) begin
      c = model.destination_context[d];
      due[c] = model.context_arm_late[c] + model.context_timeout_cycles[c];
      retry_before[c] = model.context_retry[c];
    end
    wait_until(first_due - 60);
    for (int d = 256; d < DESTINATIONS; d++) begin
      send_error(model.destination_context[d], 1'b1, 8'h32, 0);
    end
    late_max = 0;
    late_context = -1;
    seen = 0;
    while (seen < 256 && now < first_due + 9000) begin
      @(posedge clk);
      seen = 0;
      for (int d = 0; d < 256; d++) begin
        c = model.destination_context[d];
        if (model.context_retry[c] != retry_before[c]) begin
          seen++;
          if (due[c] >= 0) begin
            late = int'(now - due[c]);
            if (late > late_max) begin
              late_max = late;
              late_context = c;
            end
            due[c] = -1;
          end
        end
      end
    end
    if (check_fails(seen < 256)) begin
      fail($sformatf("worst case: %0d of 256 timeouts seen", seen));
    end
    $display("sweeper: slowest of 256 timeouts took effect %0d cycles after its deadline (context %0d), bound %0d",
             late_max, late_context, TIMEOUT_LATE_BOUND);
    wait_idle(6000);

    // every context torn down while no deadline is near
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_state[d] != DEST_IDLE && model.destination_context[d] >= 0) begin
        send_error(model.destination_context[d], 1'b0, 8'h33, 0);
      end
    end
    wait_idle(6000);
    check_counters();
  endtask

  // Four retryable errors wait in the tracker while conn_ready is low and the connect queue is full. When it
  // rises, the queue drains one request per cycle, so the errors issue in four consecutive cycles and their
  // reconnects reach the arm queue together, faster than the deadline macro takes them. Each batch releases
  // conn_ready at another phase of the four-cycle deadline frame, so one of them finds the arm queue empty and
  // fills it with all four. Every reconnect must still be armed and every later connect must still leave.
  task automatic arm_queue_burst();
    int first;
    configure(3, 2047, 15);
    for (int d = 370; d < 374; d++) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    wait_idle(2000);
    for (int batch = 0; batch < 8; batch++) begin
      conn_ready_percent = 0;
      first = 380 + 5 * batch;
      for (int d = first; d < first + 5; d++) begin
        remote_policy[d] = REMOTE_ACK;
        enqueue(d);
      end
      wait_host_drained(400);
      wait_cycles(40);
      for (int d = 370; d < 374; d++) begin
        send_error(model.destination_context[d], 1'b1, 8'h24, 0);
      end
      wait_events_drained(100);
      wait_cycles(10);
      while (now % 4 != batch % 4) @(posedge clk);
      conn_ready_percent = 100;
      wait_idle(3000);
    end
    check_counters();
  endtask

  // Four retryable errors from idle, whose reconnects arm within five cycles while the deadline macro takes
  // one arm in four cycles. The first error issues at its hit check and the others a cycle apart behind it,
  // so the arm queue reaches three entries here; arm_queue_burst fills it. The batches start at every phase
  // of the four-cycle deadline frame.
  task automatic arm_queue_from_idle();
    int c;
    int contexts [4];
    configure(3, 2047, 15);
    for (int d = 360; d < 364; d++) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    wait_idle(2000);
    for (int batch = 0; batch < 12; batch++) begin
      tx_ready_percent = 0;
      for (int d = 360; d < 364; d++) begin
        enqueue(d);
      end
      wait_host_drained(200);
      wait_cycles(20 + batch % 4);
      for (int d = 360; d < 364; d++) begin
        send_error(model.destination_context[d], 1'b1, 8'h23, 0);
      end
      wait_cycles(40);
      tx_ready_percent = 100;
      wait_idle(2000);
    end
    check_counters();
  endtask

  // retries up to MAX_RETRY, retries used up, MAX_RETRY 0, timeouts
  task automatic run_retry();
    int c;
    configure(99, 1000, 3);

    // retryable errors until the retries are used up
    remote_policy[90] = REMOTE_RETRY;
    for (int k = 0; k < 3; k++) enqueue(90);
    wait_idle(3000);

    // retry count kept across an acknowledgment
    remote_policy[91] = REMOTE_ACK;
    enqueue(91);
    wait_idle(1000);
    c = model.destination_context[91];
    remote_policy[91] = REMOTE_IGNORE;
    send_error(c, 1'b1, 8'h00, 0);
    wait_cycles(100);
    enqueue(91);
    wait_cycles(60);
    send_error(c, 1'b1, 8'h12, 0);
    wait_cycles(100);
    remote_policy[91] = REMOTE_ACK;
    send_ack(c, 0);
    wait_idle(1000);

    // MAX_RETRY 0
    configure(99, 1000, 0);
    remote_policy[92] = REMOTE_RETRY;
    enqueue(92);
    enqueue(92);
    wait_idle(1000);

    // timeouts with retries left, then used up
    configure(3, 40, 2);
    remote_policy[93] = REMOTE_IGNORE;
    enqueue(93);
    wait_idle(5000);
    remote_policy[94] = REMOTE_IGNORE;
    enqueue(94);
    wait_connected_context(94, c);
    wait_cycles(200);
    remote_policy[94] = REMOTE_ACK;
    wait_idle(5000);
    check_counters();
    quiesce_unanswered();
    quiesce_transport_work();
  endtask

  // a random mix with stalls on every output stream
  task automatic run_random();
    configure(3, 400, 2);
    remote_ack_percent = 70;
    remote_retry_percent = 10;
    remote_fatal_percent = 10;
    remote_second_percent = 25;
    cpl_ready_percent = 60;
    tx_ready_percent = 60;
    conn_ready_percent = 70;
    host_random_percent = 60;
    host_dest_low = 0;
    host_dest_high = 63;
    host_outstanding_limit = 10;
    for (int i = 0; i < 18; i++) begin
      wait_cycles(1000);
      send_dropped_events(2);
    end
    host_random_percent = 0;
    cpl_ready_percent = 100;
    tx_ready_percent = 100;
    conn_ready_percent = 100;
    wait_idle(8000);
    check_counters();
    quiesce_random();
  endtask

  task automatic run_test(string name);
    case (name)
      "normal": run_normal();
      "workload", "storm": run_workload();
      "races": run_races();
      "late_ack": run_late_ack();
      "stall": run_stall();
      "sweeper": run_sweeper();
      "retry": run_retry();
      "random": run_random();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "secded": run_secded();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // rst_n alone, asserted and released in the middle of a cycle
  task automatic core_reset_pulse(int hold_cycles, real assert_fraction, real release_fraction);
    bit [31:0] status;
    bit        error;
    bit        done;
    bit [1:0]  epoch_before;
    epoch_before = model.epoch;
    @(posedge clk);
    #(period_ns * assert_fraction);
    rst_n = 1'b0;
    model.core_reset();
    model.epoch = epoch_before + 2'd1;
    wait_cycles(hold_cycles);
    #(period_ns * release_fraction);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;

    first_write_after_core_reset();
    wait_core_ready(800);
    apb_read(ADDR_STATUS, status);
    if (check_fails(status[3:2] != epoch_before + 2'd1)) begin
      fail($sformatf("epoch %0d after a core reset, expected %0d", status[3:2], epoch_before + 2'd1));
    end
    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
  endtask

  // The core's alive level rises 64 core cycles after release and then crosses two pclk stages, so a write
  // that ends before then must be refused. The first write starts in the first pclk cycle after release and
  // the second right behind it, ending about 70 core cycles after release at 937.5 MHz. The writes take pclk
  // time, so at 1.09375 GHz the second one ends 78 to 86 cycles after release against a limit of 85, and in
  // some resets it ends too late to be held to the rule.
  task automatic first_write_after_core_reset();
    bit [31:0] value;
    bit        error;
    bit        done;
    longint    alive_seen;
    alive_seen = core_release_edge + 64 + 2 * pclk_period_ps / clk_period_ps;
    for (int write = 0; write < 2; write++) begin
      apb_access(1'b1, ADDR_PRESCALE, {16'd0, registers.prescale}, value, error, done);
      if (check_fails(!done)) begin
        fail("configuration write right after a core reset never completes");
      end else if (check_fails(!error && now < alive_seen)) begin
        fail($sformatf("configuration write ends without pslverr %0d core cycles after the core reset",
                       now - core_release_edge));
      end
    end
  endtask

  // a COUNT read that the core reset cuts off ends with pslverr, or with the value from before the reset
  task automatic count_read_across_reset(int hold_cycles, real assert_fraction = 0.43, real release_fraction = 0.61);
    bit [31:0]       value;
    bit              error;
    bit              done;
    longint unsigned count_at_start;
    longint unsigned count_at_reset;
    count_at_start = model.count[COUNT_HOST];
    count_at_reset = count_at_start;
    fork
      begin
        apb_access(1'b0, ADDR_COUNT, 32'h0, value, error, done);
        if (check_fails(!done)) begin
          fail("COUNT read across a core reset never completes");
        end else if (check_fails(error && value != 32'h0)) begin
          fail($sformatf("COUNT read ends with pslverr and data %h", value));
        end else if (check_fails(!error && (value < count_at_start - 4 || value > count_at_reset))) begin
          fail($sformatf("COUNT read across a core reset gives %0d, expected %0d to %0d from before it", value,
                         count_at_start - 4, count_at_reset));
        end
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        #(2.3);
        count_at_reset = model.count[COUNT_HOST];
        core_reset_pulse(hold_cycles, assert_fraction, release_fraction);
      end
    join
  endtask

  // the port rule after a core reset: not ready until initialized and configured, then ready
  task automatic offer_in_first_cycle(int d);
    enqueue(d);
    send_event(make_event(4'h1, 500, 8'h3F, 1'b0, 8'h00, 24'h0), -1, 0);
  endtask

  task automatic check_config_write_refused();
    bit [31:0] value;
    apb_write(ADDR_PRESCALE, 32'd77, 1'b1);
    apb_write(ADDR_MAX_RETRY, 32'd9, 1'b1);
    apb_read(ADDR_PRESCALE, value);
    apb_read(ADDR_COUNT + 4, value, 1'b1);
  endtask

  task automatic run_core_reset();
    int        c;
    int        first_dest;
    int        c_first;
    bit [7:0]  old_generation;
    bit [31:0] value;

    // three configuration writes, so the toggle count is odd
    configure(3, 2047, 1);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);

    // an unanswered connect on context 0, for the old acknowledgment later
    remote_policy[33] = REMOTE_IGNORE;
    enqueue(33);
    wait_connected_context(33, c);
    old_generation = model.generation(c);

    // traffic, then a core reset in mid-traffic with a COUNT read pending
    host_random_percent = 60;
    host_dest_low = 0;
    host_dest_high = 31;
    wait_cycles(600);
    clear_irq();
    irq_must_stay_low = 1'b1;
    fork
      count_read_across_reset(300);
      begin
        wait (rst_n === 1'b0);
        remote_ack_percent = 0;
        host_random_percent = 0;
        wait_cycles(60);
        check_config_write_refused();
        offer_in_first_cycle(35);
      end
    join

    // second review 4: the old acknowledgment names the first new connection's context and count
    wait_host_drained(1000);
    wait_cycles(100);
    first_dest = -1;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_context[d] == c) first_dest = d;
    end
    if (check_fails(first_dest < 0)) begin
      fail($sformatf("no connection on context %0d after the core reset", c));
    end else begin
      if (check_fails(model.generation(c)[5:0] != old_generation[5:0])) begin
        fail($sformatf("context %0d count %0d after the reset, expected %0d", c, model.generation(c)[5:0],
                       old_generation[5:0]));
      end
      send_event(make_event(4'h1, c, old_generation, 1'b0, 8'h00, 24'h0), -1, 0);
      wait_cycles(300);
      if (check_fails(model.destination_state[first_dest] != DEST_CONNECTING)) begin
        fail("old acknowledgment connected a new connection after a core reset");
      end
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.destination_context[d] >= 0 && model.destination_state[d] == DEST_CONNECTING) begin
        send_ack(model.destination_context[d], 0);
      end
    end
    remote_ack_percent = 100;
    wait_idle(3000);
    check_irq_status(3'b000, 3'b111);
    irq_must_stay_low = 1'b0;

    // the core asked for its configuration again: one retry, then teardown
    remote_policy[34] = REMOTE_RETRY;
    enqueue(34);
    wait_idle(2000);
    check_counters();

    // fourth write: even count; reset with enqueues and events offered throughout
    apb_write(ADDR_MAX_RETRY, 32'd2);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
    host_random_percent = 60;
    wait_cycles(500);
    clear_irq();
    irq_must_stay_low = 1'b1;
    fork
      core_reset_pulse(40, 0.71, 0.18);
      begin
        wait (rst_n === 1'b0);
        wait_cycles(20);
        host_random_percent = 0;
        wait_cycles(10);
        offer_in_first_cycle(36);
      end
    join
    wait_idle(3000);
    check_irq_status(3'b000, 3'b111);
    irq_must_stay_low = 1'b0;
    remote_policy[37] = REMOTE_RETRY;
    enqueue(37);
    wait_idle(2000);
    check_counters();

    offers_from_release(25, 38);
    short_core_resets(39);
    measure_core_ready(41);
    quiesce_core_resets(60);
    count_read_swept_across_reset(70);
    one_edge_resets_in_traffic(200);
  endtask

  // A host enqueue and a transport event offered from the cycle in which rst_n rises, so that valid is high at
  // the first edge after release, with every output stream ready. Neither may be taken before the core is
  // initialized and configured, and both are taken after that.
  task automatic offers_from_release(int hold_cycles, int d);
    remote_policy[d] = REMOTE_ACK;
    fork
      core_reset_pulse(hold_cycles, 0.35, 0.55);
      begin
        wait (rst_n === 1'b0);
        repeat (hold_cycles) @(posedge clk);
        enqueue(d);
        send_event(make_event(4'h1, 501, 8'h3F, 1'b0, 8'h00, 24'h0), -1, 0);
      end
    join
    wait_host_drained(1000);
    wait_events_drained(100);
    if (check_fails(last_host_accept[d] < core_release_edge + 256)) begin
      fail($sformatf("enqueue offered at release taken at cycle %0d, before the initialization ends", last_host_accept[d]));
    end
    wait_idle(2000);
    check_counters();
  endtask

  // D4: a one-cycle rst_n pulse with a COUNT read waiting, then a pulse half a cycle long with no clock edge in it.
  // The core's alive level must stay low long enough for the APB side to see each reset: the epoch advances by
  // one, the waiting read ends, and a configuration write in the first pclk cycle after release is refused.
  task automatic short_core_resets(int d);
    for (int pulse = 0; pulse < 2; pulse++) begin
      clear_irq();
      irq_must_stay_low = 1'b1;
      if (pulse == 0) begin
        count_read_across_reset(1, 0.5, 0.5);
      end else begin
        core_reset_pulse(0, 0.2, 0.5);
      end
      wait_cycles(100);
      check_irq_status(3'b000, 3'b111);
      irq_must_stay_low = 1'b0;

      // the configuration in use again: one retry, then teardown
      remote_policy[d + pulse] = REMOTE_RETRY;
      enqueue(d + pulse);
      wait_idle(2000);
      check_counters();
    end
  endtask

  // past the end of a COUNT read's wait at the shortest core period
  localparam int COUNT_SWEEP_LAST = 79;

  // COUNT 0 or COUNT 7 read with rst_n falling every other core cycle of its wait, counted from the pclk edge of
  // its setup phase, and on past its end. Twenty enqueues are counted and have left on TX before each read, so
  // the read ends with 20 or with apb_pslverr and data 0, never with a value counted after the reset.
  task automatic count_read_swept_across_reset(int d);
    int              counter;
    longint unsigned expected;
    bit [31:0]       value;
    bit              error;
    bit              done;
    int              failed;
    failed = 0;
    watchdog_cycles = now + 40000;
    remote_policy[d] = REMOTE_ACK;
    core_reset_pulse(10, 0.4, 0.3);
    for (int fall = 1; fall <= COUNT_SWEEP_LAST; fall += 2) begin
      counter = (fall % 4 == 1) ? COUNT_HOST : COUNT_TRANSMITS;
      for (int k = 0; k < 20; k++) enqueue(d);
      wait_idle(2000);
      expected = model.count[counter];
      if (check_fails(expected != 20)) begin
        fail($sformatf("bench: COUNT %0d holds %0d before the read, expected 20", counter, expected));
      end
      fork
        begin
          apb_access(1'b0, ADDR_COUNT + 12'(4 * counter), 32'h0, value, error, done);
          if (check_fails(!done)) begin
            fail($sformatf("COUNT %0d read with rst_n falling %0d cycles after its setup phase never completes",
                           counter, fall));
          end else if (check_fails(error && value != 32'h0)) begin
            fail($sformatf("COUNT %0d read with rst_n falling %0d cycles after its setup phase ends with pslverr and data %h",
                           counter, fall, value));
          end else if (check_fails(!error && value != expected[31:0])) begin
            fail($sformatf("COUNT %0d read with rst_n falling %0d cycles after its setup phase gives %0d without pslverr, expected %0d or pslverr",
                           counter, fall, value, expected));
            failed++;
          end
        end
        begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
          repeat (fall - 1) @(posedge clk);
          core_reset_pulse(5 + fall % 21, 0.1 + 0.8 * (fall % 7) / 6.0, 0.5);
        end
      join
    end
    $display("COUNT reads across a core reset: %0d of %0d wrong", failed, (COUNT_SWEEP_LAST + 1) / 2);
    wait_idle(2000);
    check_counters();
  endtask

  // Forty rst_n pulses, each low at exactly one rising clk edge, in the middle of traffic on 24 destinations.
  // The fall and the rise lie at random points of their cycles. Traffic goes on after each pulse.
  task automatic one_edge_resets_in_traffic(int first_dest);
    real fall_fraction;
    real rise_fraction;
    watchdog_cycles = now + 40000;
    configure(3, 400, 2);
    remote_ack_percent = 70;
    remote_retry_percent = 15;
    remote_fatal_percent = 15;
    host_random_percent = 60;
    host_dest_low = first_dest;
    host_dest_high = first_dest + 23;
    for (int pulse = 0; pulse < 40; pulse++) begin
      wait_cycles(40 + $urandom_range(160));
      fall_fraction = 0.1 + 0.8 * $urandom_range(1000) / 1000.0;
      rise_fraction = 0.1 + 0.8 * $urandom_range(1000) / 1000.0;
      core_reset_pulse(1, fall_fraction, rise_fraction);
    end
    wait_cycles(200);
    host_random_percent = 0;
    wait_idle(4000);
    check_counters();
  endtask

  // Ready time after a core reset (specification, Initialization). The core toggles its configuration request
  // at edge 262 after the rise of rst_n, the first edge after the rise being edge 1. With w the time from that
  // edge to the next pclk edge, the first edge at which host_ready and tev_ready are both high is edge
  // N = 269 + floor((w + 4 Tp) / Tc). A pclk edge at the request edge's own time does not count, because the
  // request synchronizer's first stage then takes the old value, so w lies in (0, Tp].
  localparam int CORE_REQUEST_EDGE = 262;
  localparam int CORE_READY_BASE = 269;
  localparam int CORE_READY_HOLD = 30;
  localparam int CORE_READY_RELEASES = 20;

  // A release whose w lies exactly on a count step, or whose request edge meets a pclk edge, would be decided
  // by the simulator's order of events rather than by the formula. Releases are therefore chosen with w at
  // least this many ps away from every such tie wherever the clocks allow it.
  localparam int CORE_READY_CLEARANCE_PS = 5;

  function automatic longint positive_mod(longint value, longint modulus);
    longint rest;
    rest = value % modulus;
    return (rest < 0) ? rest + modulus : rest;
  endfunction

  function automatic longint greatest_common_divisor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // expected ready time for a wait of w ps, at the simulated periods
  function automatic int core_ready_edges(longint w_ps);
    return CORE_READY_BASE + int'((w_ps + 4 * pclk_period_ps) / clk_period_ps);
  endfunction

  // w in ps for a request at clk edge request_edge, predicted from the last clk and pclk edges
  function automatic longint predicted_wait(longint request_edge);
    longint request_ps;
    request_ps = longint'(clk_rise_time * 1000.0) + (request_edge - cycle) * clk_period_ps;
    return pclk_period_ps - positive_mod(request_ps - longint'(pclk_rise_time * 1000.0), pclk_period_ps);
  endfunction

  // distance in ps from w to the nearest tie: a count step, or a pclk edge at the request edge
  function automatic longint wait_clearance(longint w_ps);
    longint toggle;
    longint clearance;
    toggle = positive_mod(w_ps + 4 * pclk_period_ps, clk_period_ps);
    clearance = (toggle < clk_period_ps - toggle) ? toggle : clk_period_ps - toggle;
    if (w_ps < clearance) clearance = w_ps;
    if (pclk_period_ps - w_ps < clearance) clearance = pclk_period_ps - w_ps;
    return clearance;
  endfunction

  // The first slot edge from earliest on whose release gives w in (low_ps, high_ps], searched over span edges.
  // The first one clear of every tie by CORE_READY_CLEARANCE_PS is taken, else the clearest one. Gives -1
  // where none gives such a w without a tie.
  function automatic void find_release(longint earliest, longint low_ps, longint high_ps, longint span,
                                       output longint first_edge, output longint w_ps);
    longint w;
    longint clearance;
    longint best;
    first_edge = -1;
    w_ps = -1;
    best = 0;
    for (longint slot_edge = earliest; slot_edge < earliest + span; slot_edge++) begin
      w = predicted_wait(slot_edge + CORE_READY_HOLD + CORE_REQUEST_EDGE);
      if (w > low_ps && w <= high_ps) begin
        clearance = wait_clearance(w);
        if (clearance > best) begin
          best = clearance;
          first_edge = slot_edge;
          w_ps = w;
          if (clearance >= CORE_READY_CLEARANCE_PS) break;
        end
      end
    end
  endfunction

  // A core reset of an idle block from the given edge, released CORE_READY_HOLD cycles later in the middle of a
  // cycle. The wait w is taken from the simulated request edge and the pclk edge after it, held against the
  // prediction, and the ready time is checked against the formula for that w.
  task automatic core_ready_from(longint first_edge, longint predicted_w, output int edges, output longint w_ps);
    bit [31:0] status;
    bit [1:0]  epoch_before;
    int        waited;
    int        expected;
    realtime   request_time;
    if (check_fails(now > first_edge)) begin
      fail($sformatf("core reset for the ready time due at cycle %0d, already at %0d", first_edge, now));
    end
    wait_until(first_edge);
    epoch_before = model.epoch;
    #(period_ns * 0.4);
    rst_n = 1'b0;
    model.core_reset();
    model.epoch = epoch_before + 2'd1;
    wait_until(first_edge + CORE_READY_HOLD);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;

    // the request edge and the first pclk edge after it
    wait_until(core_release_edge + CORE_REQUEST_EDGE - 1);
    request_time = clk_rise_time;
    @(posedge pclk);
    while (pclk_rise_time <= request_time) begin
      @(posedge pclk);
    end
    w_ps = longint'((pclk_rise_time - request_time) * 1000.0);
    if (check_fails(w_ps != predicted_w)) begin
      fail($sformatf("core reset released after cycle %0d: w is %0d ps, predicted %0d ps", first_edge +
                     CORE_READY_HOLD, w_ps, predicted_w));
    end
    expected = core_ready_edges(w_ps);

    // the readies are settled at the falling edge ahead of the edge that would take a transfer
    waited = 0;
    @(negedge clk);
    while (!(host_ready === 1'b1 && tev_ready === 1'b1) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    edges = int'(cycle + 2 - core_release_edge);
    if (check_fails(waited >= 1000)) begin
      fail($sformatf("host_ready and tev_ready not both high 1000 cycles after the core reset at cycle %0d",
                     core_release_edge));
    end else if (check_fails(edges != expected)) begin
      fail($sformatf("core ready at edge %0d after rst_n rose with w %0d ps, the specification gives %0d", edges,
                     w_ps, expected));
    end
    $display("core ready: w %0d ps, edge %0d, expected %0d", w_ps, edges, expected);

    wait_core_ready(800);
    apb_read(ADDR_STATUS, status);
    if (check_fails(status[3:2] != epoch_before + 2'd1)) begin
      fail($sformatf("epoch %0d after a core reset, expected %0d", status[3:2], epoch_before + 2'd1));
    end
    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
  endtask

  // Twenty core resets, then traffic again. The first release puts w in the window that gives the fewest edges
  // and the second in the one that gives the most, and the other 18 take one eighteenth of the pclk period
  // each. Each slot starts at the first edge, from the end of the one before, whose w the measured periods and
  // edge times place in its range. w takes every value that the clocks allow within one repeat of their
  // relation, Tp / gcd(Tc, Tp) clk cycles, so that is as far as a slot looks. Where Tc divides Tp the clocks are
  // locked and w cannot move.
  task automatic measure_core_ready(int d);
    longint span;
    longint low_end;
    longint top_start;
    longint low_ps [CORE_READY_RELEASES];
    longint high_ps [CORE_READY_RELEASES];
    longint first_edge;
    longint predicted;
    longint w_ps;
    int     edges;
    int     fewest;
    int     most;
    int     fewest_expected;
    int     most_expected;

    @(posedge clk);
    measure_clocks();
    span = pclk_period_ps / greatest_common_divisor(clk_period_ps, pclk_period_ps);
    if (check_fails(pclk_period_ps % clk_period_ps == 0)) begin
      fail($sformatf("clk period %0d ps divides the pclk period %0d ps: the clocks are locked, so w never moves",
                     clk_period_ps, pclk_period_ps));
    end

    // ends of w that give the fewest and the most edges
    fewest_expected = CORE_READY_BASE + int'(4 * pclk_period_ps / clk_period_ps);
    most_expected = core_ready_edges(pclk_period_ps);
    low_end = (4 * pclk_period_ps / clk_period_ps + 1) * clk_period_ps - 4 * pclk_period_ps;
    top_start = (5 * pclk_period_ps / clk_period_ps) * clk_period_ps - 4 * pclk_period_ps;
    $display("core ready: clk %0d ps, pclk %0d ps, %0d edges for w below %0d ps, %0d from %0d ps", clk_period_ps,
             pclk_period_ps, fewest_expected, low_end, most_expected, top_start);
    low_ps[0] = 0;
    high_ps[0] = low_end - 1;
    low_ps[1] = top_start - 1;
    high_ps[1] = pclk_period_ps;
    for (int part = 0; part < CORE_READY_RELEASES - 2; part++) begin
      low_ps[part + 2] = pclk_period_ps * part / (CORE_READY_RELEASES - 2);
      high_ps[part + 2] = pclk_period_ps * (part + 1) / (CORE_READY_RELEASES - 2);
    end

    fewest = 1000000;
    most = -1;
    for (int slot = 0; slot < CORE_READY_RELEASES; slot++) begin
      @(posedge clk);
      find_release(now + 2, low_ps[slot], high_ps[slot], span, first_edge, predicted);
      if (check_fails(first_edge < 0)) begin
        fail($sformatf("no release within %0d cycles gives w in (%0d, %0d] ps clear of a tie", span, low_ps[slot],
                       high_ps[slot]));
        continue;
      end
      core_ready_from(first_edge, predicted, edges, w_ps);
      if (edges < fewest) fewest = edges;
      if (edges > most) most = edges;
    end
    $display("FIGURE core_ready_min_cycles %0d", fewest);
    $display("FIGURE core_ready_max_cycles %0d", most);
    if (check_fails(fewest != fewest_expected || most != most_expected)) begin
      fail($sformatf("core ready %0d to %0d cycles after rst_n rises, the specification gives %0d to %0d at Tc %0d ps",
                     fewest, most, fewest_expected, most_expected, clk_period_ps));
    end
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_idle(2000);
    check_counters();
  endtask

  // presetn alone, asserted in the middle of a pclk cycle
  task automatic apb_reset_pulse(int hold_cycles, real assert_ns, real release_ns);
    @(posedge pclk);
    #(assert_ns);
    apb_reset_from_now(hold_cycles, release_ns);
  endtask

  // presetn asserted at once, held, released, then checked from the APB side
  task automatic apb_reset_from_now(int hold_cycles, real release_ns);
    bit [31:0] value;
    bit        error;
    bit        done;
    presetn = 1'b0;
    registers.apb_reset();
    repeat (hold_cycles) @(posedge pclk);
    #(release_ns);
    presetn = 1'b1;

    // an access in the first cycle after release
    apb_access(1'b0, ADDR_ID, 32'h0, value, error, done);
    if (check_fails(!done || error || value != ID_VALUE)) begin
      fail($sformatf("first access after the APB reset: done %b pslverr %b data %h", done, error, value));
    end

    // the epoch comes back from the core
    repeat (4) @(posedge pclk);
    apb_read(ADDR_STATUS, value);
    if (check_fails(value[1:0] != 2'b11 || value[3:2] != model.epoch)) begin
      fail($sformatf("STATUS %h after an APB reset, expected alive, ready and epoch %0d", value, model.epoch));
    end
  endtask

  // the core keeps PRESCALE, TIMEOUT and MAX_RETRY: one destination left to time out
  task automatic check_core_configuration(int d);
    int c;
    remote_policy[d] = REMOTE_IGNORE;
    enqueue(d);
    wait_connected_context(d, c);
    wait_timeouts_resolved(8000);
    wait_idle(6000);
  endtask

  task automatic run_apb_reset();
    bit [31:0] value;
    bit [31:0] junk;
    bit        error;
    bit        done;

    // three configuration writes
    configure(3, 60, 1);
    host_random_percent = 50;
    host_dest_low = 0;
    host_dest_high = 31;
    wait_cycles(400);

    // an access cut off by the reset, then the reset itself
    fork
      apb_access(1'b0, ADDR_COUNT, 32'h0, junk, error, done);
      apb_reset_pulse(6, 3.7, 6.1);
    join
    apb_read(ADDR_PRESCALE, value);
    apb_read(ADDR_COUNT, value);
    check_irq_status(3'b000, 3'b111);
    wait_cycles(300);
    host_random_percent = 0;
    wait_idle(3000);
    check_core_configuration(40);

    // four writes, new values reach the core
    apb_write(ADDR_PRESCALE, 32'd4);
    apb_write(ADDR_TIMEOUT, 32'd50);
    apb_write(ADDR_MAX_RETRY, 32'd1);
    apb_write(ADDR_MAX_RETRY, 32'd2);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
    check_core_configuration(41);
    host_random_percent = 50;
    wait_cycles(300);
    apb_reset_pulse(3, 8.2, 0.7);
    wait_cycles(200);
    host_random_percent = 0;
    wait_idle(3000);
    check_core_configuration(42);

    // release swept over the pclk phase
    for (int i = 0; i < 4; i++) begin
      apb_reset_pulse(2, 1.3 + 2.1 * i, 0.4 + 2.3 * i);
      apb_read(ADDR_MAX_RETRY, value);
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    wait_cycles(40);
    if (check_fails(apb_irq !== 1'b0)) begin
      fail("apb_irq high after APB resets with no cause");
    end
    apb_reset_near_edge(44);
    write_cut_by_apb_reset(46);
    injection_across_apb_reset(43);
    apb_reset_during_core_init(50);
    resets_together(57);
    check_counters();
    quiesce_apb_resets(60);
    old_ack_after_apb_reset_in_init(70);
  endtask

  // C5: presetn falls 0.2 ns before a pclk edge, so the configuration toggle clears 0.2 ns after the APB side's
  // alive level falls. The reset is made once with the toggle at 1 and once at 0, during traffic, and the core
  // must keep its applied configuration both times. The toggle is 1 exactly after an odd number of configuration
  // writes since the last APB reset, as long as the core is configured and so asks for nothing.
  task automatic apb_reset_near_edge(int d);
    bit [31:0] status;
    for (int level = 1; level >= 0; level--) begin
      apb_read(ADDR_STATUS, status);
      if (check_fails(status[1] != 1'b1)) begin
        fail($sformatf("STATUS %h before the C5 reset: the core is not configured, so the toggle level is unknown",
                       status));
      end
      apb_write(ADDR_PRESCALE, model.prescale);
      apb_write(ADDR_TIMEOUT, model.timeout);
      apb_write(ADDR_MAX_RETRY, model.max_retry);
      if (registers.writes % 2 != level) begin
        apb_write(ADDR_MAX_RETRY, model.max_retry);
      end
      wait_cycles(100);
      host_random_percent = 50;
      wait_cycles(200);
      apb_reset_same_core_edge(3, 1.9 + 3.0 * level);
      wait_cycles(200);
      host_random_percent = 0;
      wait_idle(3000);
      check_core_configuration(d + level);
      if (check_fails(model.destination_state[d + level] != DEST_IDLE)) begin
        fail($sformatf("destination %0d not torn down: the core lost its configuration across the APB reset %s %0d",
                       d + level, "with the configuration toggle at", level));
      end
    end
  endtask

  // presetn falls 0.2 ns before a pclk edge that has no core edge in the 0.35 ns before it or the 0.15 ns after it.
  // The fall of alive and the toggle's clear then enter the core's synchronizers at the same core edge, which
  // leaves the toggle the least margin. With a core edge between them, alive would gain a cycle and hide a late
  // alive synchronizer. The two clocks drift against each other by the smaller of Tp mod Tc and Tc minus that in
  // each pclk cycle (406 ps at 1.066 ns, 54 ps at 0.914 ns), so the search runs for as many pclk cycles as that
  // step takes to cross a whole core period. Where Tc divides Tp the clocks are locked and the phase never moves.
  task automatic apb_reset_same_core_edge(int hold_cycles, real release_ns);
    realtime pclk_edge;
    realtime pclk_period;
    realtime core_edge;
    realtime core_period;
    realtime next_pclk_edge;
    realtime lead;
    bit      found;
    longint  step_ps;
    int      searched;
    step_ps = positive_mod(pclk_period_ps, clk_period_ps);
    if (clk_period_ps - step_ps < step_ps) step_ps = clk_period_ps - step_ps;
    if (check_fails(step_ps == 0)) begin
      fail($sformatf("clk period %0d ps divides the pclk period %0d ps: the clocks are locked, so %s",
                     clk_period_ps, pclk_period_ps, "no pclk edge can have the phase that the C5 reset needs"));
      return;
    end
    searched = int'((clk_period_ps + step_ps - 1) / step_ps) + 1;
    found = 1'b0;
    @(posedge pclk);
    pclk_edge = $realtime;
    for (int tries = 0; tries < searched && !found; tries++) begin
      @(posedge pclk);
      pclk_period = $realtime - pclk_edge;
      pclk_edge = $realtime;
      @(posedge clk);
      core_edge = $realtime;
      @(posedge clk);
      core_period = $realtime - core_edge;
      next_pclk_edge = pclk_edge + pclk_period;
      lead = next_pclk_edge - core_edge;
      lead = lead - core_period * $floor(lead / core_period);
      found = lead >= 0.35 && lead <= core_period - 0.15;
    end
    if (check_fails(!found)) begin
      fail($sformatf("no pclk edge in %0d with the core clock phase that the C5 reset needs", searched));
      return;
    end
    #(next_pclk_edge - 0.2 - $realtime);
    apb_reset_from_now(hold_cycles, release_ns);
  endtask

  // A configuration write whose access phase has begun when presetn falls, a cycle before apb_pready would rise.
  // It does not complete and has no effect, and the core keeps its applied configuration.
  task automatic write_cut_by_apb_reset(int d);
    bit [31:0] junk;
    bit        error;
    bit        done;
    fork
      begin
        apb_access(1'b1, ADDR_TIMEOUT, 32'd7, junk, error, done);
        if (check_fails(done)) begin
          fail("configuration write completes across an APB reset");
        end
      end
      begin
        @(posedge pclk);
        apb_reset_pulse(3, 6.0, 2.2);
      end
    join
    apb_read(ADDR_TIMEOUT, junk);
    check_core_configuration(d);
  endtask

  // D2: an APB reset that overlaps the core's initialization after a core reset. The core finishes its
  // initialization while the APB side is in reset or its request is still crossing, so the request is lost and
  // must be made again when the APB side's alive level rises. presetn falls at points from before the core's
  // alive level rises to after its request has left. The two resets never overlap, so the epoch advances by one
  // as after any core reset, and the core takes the registers' reset values. A host enqueue offered from the
  // core's release must wait until the core is configured, which is after presetn rises.
  task automatic apb_reset_during_core_init(int d);
    int        offsets [7];
    int        holds [7];
    longint    apb_release;
    bit [31:0] value;
    bit [1:0]  epoch_before;
    offsets = '{20, 100, 230, 250, 258, 266, 280};
    holds = '{40, 20, 3, 3, 3, 3, 3};
    for (int i = 0; i < 7; i++) begin
      remote_policy[d + i] = REMOTE_ACK;
      epoch_before = model.epoch;
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      model.core_reset();
      wait_cycles(10);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      core_release_edge = cycle + 1;
      enqueue(d + i);

      wait_cycles(offsets[i]);
      @(posedge pclk);
      #(2.7);
      presetn = 1'b0;
      registers.apb_reset();
      model.configure(registers.prescale, registers.timeout, registers.max_retry, epoch_before + 2'd1);
      repeat (holds[i]) @(posedge pclk);
      #(4.1);
      presetn = 1'b1;
      apb_release = now;

      // an access in the first cycle after release, then the core ready
      apb_read(ADDR_ID, value);
      wait_core_ready(800);
      apb_read(ADDR_STATUS, value);
      if (check_fails(value[3:2] != epoch_before + 2'd1)) begin
        fail($sformatf("STATUS %h after a core reset and an APB reset during its initialization, expected epoch %0d",
                       value, epoch_before + 2'd1));
      end
      model.configure(registers.prescale, registers.timeout, registers.max_retry, value[3:2]);
      wait_host_drained(1000);
      if (check_fails(last_host_accept[d + i] <= apb_release)) begin
        fail($sformatf("enqueue taken at cycle %0d, before presetn rose at cycle %0d", last_host_accept[d + i],
                       apb_release));
      end
      wait_idle(2000);
    end
  endtask

  // rst_n and presetn low at the same time: the epoch restarts at 1. presetn falls inside the core reset and
  // rises before rst_n, then again rises only after the core's initialization.
  task automatic resets_together(int d);
    bit [31:0] value;
    for (int order = 0; order < 2; order++) begin
      remote_policy[d + order] = REMOTE_ACK;
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      model.core_reset();
      wait_cycles(8);
      @(posedge pclk);
      #(3.1);
      presetn = 1'b0;
      registers.apb_reset();
      model.configure(registers.prescale, registers.timeout, registers.max_retry, 2'd1);
      if (order == 0) begin
        repeat (3) @(posedge pclk);
        #(4.1);
        presetn = 1'b1;
        wait_cycles(10);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        core_release_edge = cycle + 1;
      end else begin
        wait_cycles(10);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        core_release_edge = cycle + 1;
        repeat (40) @(posedge pclk);
        #(4.1);
        presetn = 1'b1;
      end
      apb_read(ADDR_ID, value);
      wait_core_ready(800);
      apb_read(ADDR_STATUS, value);
      if (check_fails(value[3:2] != 2'd1)) begin
        fail($sformatf("STATUS %h after rst_n and presetn were low together, expected epoch 1", value));
      end
      enqueue(d + order);
      wait_idle(2000);
    end
  endtask

  // An unanswered connect on context 0, a core reset, and an APB reset while STATUS shows the core alive and not
  // ready. The resets do not overlap, so the epoch advances, and the old connect's acknowledgment, which names
  // the next connection's context and count, must be dropped and counted. Each round's connection is the next
  // round's old one.
  task automatic old_ack_after_apb_reset_in_init(int d);
    int        offsets [4];
    int        holds [4];
    int        c;
    int        c_new;
    bit [7:0]  old_generation;
    bit [1:0]  epoch_before;
    longint    tx_before;
    bit [31:0] status;
    offsets = '{120, 170, 210, 250};
    holds = '{30, 130, 70, 100};

    // every context free, so the connect takes context 0 with count 1
    core_reset_pulse(10, 0.4, 0.3);
    configure(3, 2047, 3);
    remote_policy[d] = REMOTE_IGNORE;
    model.expect_lowest_contexts(1);
    enqueue(d);
    wait_connected_context(d, c);
    old_generation = last_connect_generation[d];

    for (int round = 0; round < 4; round++) begin
      epoch_before = model.epoch;
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      model.core_reset();
      model.epoch = epoch_before + 2'd1;
      wait_cycles(5 + 6 * round);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      core_release_edge = cycle + 1;

      // APB reset with the core alive and not ready
      wait_until(core_release_edge + offsets[round]);
      apb_read(ADDR_STATUS, status);
      if (check_fails(status[1:0] != 2'b01)) begin
        fail($sformatf("STATUS %h %0d cycles after rst_n rose, expected the core alive and not ready", status,
                       now - core_release_edge));
      end
      @(posedge pclk);
      #(2.7);
      presetn = 1'b0;
      registers.apb_reset();
      model.configure(registers.prescale, registers.timeout, registers.max_retry, epoch_before + 2'd1);
      wait_cycles(holds[round]);
      #(period_ns * 0.6);
      presetn = 1'b1;

      wait_core_ready(800);
      apb_read(ADDR_STATUS, status);
      if (check_fails(status[3:2] != epoch_before + 2'd1)) begin
        fail($sformatf("STATUS %h after a core reset and an APB reset during its initialization, expected epoch %0d",
                       status, epoch_before + 2'd1));
      end
      configure(3, 2047, 3);

      // the next connection on context 0, then the old acknowledgment
      remote_policy[d + 1 + round] = REMOTE_IGNORE;
      model.expect_lowest_contexts(1);
      enqueue(d + 1 + round);
      wait_connected_context(d + 1 + round, c_new);
      if (check_fails(c_new != c || model.generation(c_new)[5:0] != old_generation[5:0])) begin
        fail($sformatf("bench: connection on context %0d count %0d, expected context %0d count %0d", c_new,
                       model.generation(c_new)[5:0], c, old_generation[5:0]));
      end
      tx_before = tx_outputs;
      send_event(make_event(4'h1, c, old_generation, 1'b0, 8'h00, 24'h0), -1, 0);
      wait_events_drained(100);
      wait_cycles(100);
      if (check_fails(tx_outputs != tx_before || model.destination_state[d + 1 + round] != DEST_CONNECTING)) begin
        fail($sformatf("acknowledgment of context %0d generation %h from before the resets connected destination %0d",
                       c, old_generation, d + 1 + round));
      end
      check_one_counter(COUNT_DROPPED);
      old_generation = last_connect_generation[d + 1 + round];
    end

    // the last connection answered
    send_ack(c, 0);
    wait_idle(2000);
    check_counters();
  endtask

  // An injection armed before an APB reset stays with the core, and ERRINJ is then written again with the arm
  // bit clear and another bank in its macro field. That write cancels the old injection, which the secded run
  // checks on its own. Here the point is that an injection never lands on a macro that no arming write
  // selected. The next connect writes a context in the bank that only the clear write named, and its
  // acknowledgment must read it back clean.
  task automatic injection_across_apb_reset(int d);
    int        bank;
    int        c;
    bit [31:0] value;
    bank = model.lowest_free() % 2;
    arm_injection(2 * (1 - bank), 5, 0, 1'b0);
    apb_reset_pulse(3, 4.4, 2.6);
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value != 32'h0)) begin
      fail($sformatf("ERRINJ %h after an APB reset, expected its reset value", value));
    end

    // every configuration register written again, ERRINJ without its arm bit
    apb_write(ADDR_PRESCALE, model.prescale);
    apb_write(ADDR_TIMEOUT, model.timeout);
    apb_write(ADDR_MAX_RETRY, model.max_retry);
    value = errinj_value(2 * bank, 5, 0, 1'b0);
    value[0] = 1'b0;
    apb_write(ADDR_ERRINJ, value);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);

    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_connected_context(d, c);
    if (check_fails(c % 2 != bank)) begin
      fail($sformatf("connect of destination %0d took context %0d, outside bank %0d", d, c, bank));
    end
    wait_idle(2000);
    check_one_counter(COUNT_CORRECTED);
    check_irq_status(3'b000, 3'b011);
  endtask

  // ---------------------------------------------------------------------------------------------
  // SEC-DED through the error injection register

  function bit [31:0] errinj_value(int macro, int bit_a, int bit_b, bit double);
    bit [31:0] value;
    value = '0;
    value[0] = 1'b1;
    value[3:1] = macro[2:0];
    value[9:4] = bit_a[5:0];
    value[15:10] = bit_b[5:0];
    value[16] = double;
    return value;
  endfunction

  task automatic arm_injection(int macro, int bit_a, int bit_b, bit double);
    bit [31:0] value;
    apb_write(ADDR_ERRINJ, errinj_value(macro, bit_a, bit_b, double));
    wait_cycles(100);
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value[0] != 1'b1)) begin
      fail($sformatf("ERRINJ %h: arm cleared before any write to macro %0d", value, macro));
    end
  endtask

  task automatic injection_used(output bit used);
    bit [31:0] value;
    apb_read(ADDR_ERRINJ, value);
    used = !value[0];
  endtask

  // the use crosses back through the synchronizers, so the arm bit may take a while to clear
  task automatic expect_injection_used(int macro);
    bit used;
    used = 1'b0;
    for (int polls = 0; polls < 8 && !used; polls++) begin
      injection_used(used);
    end
    if (check_fails(!used)) begin
      fail($sformatf("ERRINJ arm for macro %0d still set after a write to it", macro));
    end
  endtask

  // lowest free context in the wanted bank, filling one context if needed
  task automatic context_bank_ready(int bank, int filler);
    int c;
    if (model.lowest_free() % 2 != bank) begin
      remote_policy[filler] = REMOTE_IGNORE;
      enqueue(filler);
      wait_connected_context(filler, c);
      wait_cycles(20);
    end
  endtask

  // An injection armed on a context macro and cancelled by a write without its arm bit flips nothing, and the
  // next arming write applies again. The bank stays idle from the arming write until the cancelling one has
  // reached the core, so the order is not free.
  task automatic injection_cancelled(int macro, int d);
    int        bank;
    int        c;
    bit [31:0] value;
    bank = macro / 2;
    context_bank_ready(bank, d + 2);
    arm_injection(macro, 11, 0, 1'b0);
    value = errinj_value(macro, 11, 0, 1'b0);
    value[0] = 1'b0;
    apb_write(ADDR_ERRINJ, value);
    wait_cycles(100);

    // read back as written
    apb_read(ADDR_ERRINJ, value);

    // the connect writes the macro and the acknowledgment reads it back
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_connected_context(d, c);
    if (check_fails(c % 2 != bank)) begin
      fail($sformatf("context %0d not in bank %0d", c, bank));
    end
    wait_idle(1000);
    check_one_counter(COUNT_CORRECTED);
    check_one_counter(COUNT_UNCORRECTABLE);
    check_irq_status(3'b000, 3'b011);
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value[0] != 1'b0)) begin
      fail($sformatf("ERRINJ %h: arm bit set after the cancelling write and a write to macro %0d", value, macro));
    end

    // arming again
    context_bank_ready(bank, d + 3);
    arm_injection(macro, 11, 0, 1'b0);
    remote_policy[d + 1] = REMOTE_ACK;
    enqueue(d + 1);
    wait_connected_context(d + 1, c);
    if (check_fails(c % 2 != bank)) begin
      fail($sformatf("context %0d not in bank %0d", c, bank));
    end
    wait_idle(1000);
    expect_injection_used(macro);
    model.count[COUNT_CORRECTED]++;
    check_one_counter(COUNT_CORRECTED);
    check_irq_status(3'b010, 3'b101);
    clear_irq();
  endtask

  // An injection flips one word, even when more writes to its macro follow within a few cycles. Acknowledgments
  // of the connecting contexts in bank 0 write that bank every other cycle. The burst starts one cycle later in
  // each of four rounds, so that the writes behind the used one meet every phase of the arming in the core.
  task automatic injection_used_once(int first_dest);
    int c [8];
    int d;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) begin
        d = first_dest + 8 * round + k;
        remote_policy[d] = REMOTE_IGNORE;
        enqueue(d);
      end
      for (int k = 0; k < 8; k++) begin
        wait_connected_context(first_dest + 8 * round + k, c[k]);
      end
      wait_cycles(20);
      arm_injection(0, 13, 0, 1'b0);
      wait_cycles(round);
      for (int k = 0; k < 8; k++) begin
        if (c[k] % 2 == 0) begin
          send_ack(c[k], 0);
        end
      end
      wait_events_drained(100);
      wait_cycles(40);
      expect_injection_used(0);

      // each context read back by its teardown
      for (int k = 0; k < 8; k++) begin
        send_error(c[k], 1'b0, 8'h4C, 0);
      end
      wait_idle(2000);
      model.count[COUNT_CORRECTED]++;
      check_one_counter(COUNT_CORRECTED);
      check_one_counter(COUNT_UNCORRECTABLE);
      clear_irq();
    end
  endtask

  // A second arming write before any write to the first macro replaces the injection. The first macro, in the
  // other context bank, is then written clean and leaves the arm bit set, and the second one takes the flip.
  task automatic injection_rearmed(int first_macro, int second_macro, int d);
    int        c;
    bit        used;

    context_bank_ready(first_macro / 2, d + 2);
    arm_injection(first_macro, 21, 0, 1'b0);
    arm_injection(second_macro, 30, 0, 1'b0);

    // first macro written and read back clean
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_connected_context(d, c);
    if (check_fails(c % 2 != first_macro / 2)) begin
      fail($sformatf("context %0d not in bank %0d", c, first_macro / 2));
    end
    wait_idle(1000);
    check_one_counter(COUNT_CORRECTED);
    check_one_counter(COUNT_UNCORRECTABLE);
    check_irq_status(3'b000, 3'b011);
    injection_used(used);
    if (check_fails(used)) begin
      fail($sformatf("ERRINJ arm cleared by a write to macro %0d after the injection moved to macro %0d",
                     first_macro, second_macro));
    end

    // second macro takes the flip
    context_bank_ready(second_macro / 2, d + 3);
    remote_policy[d + 1] = REMOTE_ACK;
    enqueue(d + 1);
    wait_connected_context(d + 1, c);
    if (check_fails(c % 2 != second_macro / 2)) begin
      fail($sformatf("context %0d not in bank %0d", c, second_macro / 2));
    end
    wait_idle(1000);
    expect_injection_used(second_macro);
    model.count[COUNT_CORRECTED]++;
    check_one_counter(COUNT_CORRECTED);
    check_irq_status(3'b010, 3'b101);
    clear_irq();
  endtask

  task automatic run_secded();
    int  c;
    int  d;
    bit  used;
    bit [31:0] value;

    apb_write(ADDR_IRQ_ENABLE, 32'h7);

    // next pointers on a fresh free list (slots 0, 1, 2 in order): replay from the corrected pointer
    remote_policy[200] = REMOTE_IGNORE;
    enqueue(200);
    wait_connected_context(200, c);
    wait_cycles(20);
    arm_injection(5, 3, 0, 1'b0);
    enqueue(200);
    wait_host_drained(100);
    wait_cycles(30);
    expect_injection_used(5);
    send_ack(c, 0);
    wait_idle(500);
    model.count[COUNT_CORRECTED]++;
    check_counters();
    check_irq_status(3'b010, 3'b101);
    clear_irq();

    // a fresh free list again, since the returned chain still holds the flipped link
    core_reset_pulse(30, 0.45, 0.55);
    remote_policy[201] = REMOTE_IGNORE;
    enqueue(201);
    enqueue(201);
    wait_connected_context(201, c);
    wait_cycles(30);
    arm_injection(7, 6, 0, 1'b0);
    enqueue(201);
    wait_host_drained(100);
    wait_cycles(30);
    expect_injection_used(7);
    send_ack(c, 0);
    wait_idle(500);
    model.count[COUNT_CORRECTED]++;
    check_counters();
    check_irq_status(3'b010, 3'b101);
    clear_irq();

    // an unused injection is discarded by a core reset
    apb_write(ADDR_ERRINJ, errinj_value(1, 4, 0, 1'b0));
    wait_cycles(50);
    core_reset_pulse(30, 0.5, 0.5);
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value[0] != 1'b0)) begin
      fail($sformatf("ERRINJ %h: arm survives a core reset", value));
    end

    // descriptors and their check bits: one enqueue at a time to a connected destination
    remote_policy[210] = REMOTE_ACK;
    remote_policy[211] = REMOTE_ACK;
    enqueue(210);
    enqueue(211);
    wait_idle(500);
    for (int injection = 0; injection < 20; injection++) begin
      int macro;
      int flip;
      // descriptor bits spread over the word, then the check bits of the high words
      macro = (injection < 16) ? 4 + 2 * (injection % 2) : 4 + injection % 4;
      flip = (injection < 16) ? (injection * 29 + 2) % 64 : ((macro % 2 == 0) ? 17 + macro : 14 + macro);
      arm_injection(macro, flip, 0, 1'b0);
      // a walked slot goes straight back to the top of the free list, so two destinations take two slots
      used = 1'b0;
      for (int tries = 0; tries < 6 && !used; tries++) begin
        enqueue(210);
        enqueue(211);
        wait_idle(300);
        wait_cycles(100);
        injection_used(used);
      end
      if (check_fails(!used)) begin
        fail($sformatf("no write reached descriptor macro %0d", macro));
      end
      model.count[COUNT_CORRECTED]++;
      check_one_counter(COUNT_CORRECTED);
    end
    check_counters();
    check_irq_status(3'b010, 3'b101);
    clear_irq();

    // contexts: the connect writes the flipped word, the acknowledgment reads it
    for (int macro = 0; macro < 4; macro++) begin
      d = 220 + macro;
      context_bank_ready(macro / 2, 230 + macro);
      arm_injection(macro, 5 + 13 * macro, 0, 1'b0);
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
      wait_connected_context(d, c);
      wait_cycles(30);
      expect_injection_used(macro);
      if (check_fails(c % 2 != macro / 2)) begin
        fail($sformatf("context %0d not in bank %0d", c, macro / 2));
      end
      send_ack(c, 0);
      wait_idle(500);
      model.count[COUNT_CORRECTED]++;
      check_counters();
    end
    check_irq_status(3'b010, 3'b101);
    clear_irq();

    // double errors in contexts: the next event on the context is dropped
    for (int macro = 0; macro < 4; macro++) begin
      d = 240 + macro;
      context_bank_ready(macro / 2, 250 + macro);
      arm_injection(macro, 9 + macro, 40 + macro, 1'b1);
      remote_policy[d] = REMOTE_IGNORE;
      enqueue(d);
      wait_connected_context(d, c);
      wait_cycles(30);
      expect_injection_used(macro);
      model.context_poisoned[c] = 1'b1;
      send_ack(c, 0);
      wait_events_drained(100);
      wait_cycles(60);
      check_counters();
      if (check_fails(model.destination_state[d] != DEST_CONNECTING)) begin
        fail("model: acknowledgment to a poisoned context not dropped");
      end
    end
    check_irq_status(3'b001, 3'b000);
    clear_irq();
    core_reset_pulse(30, 0.3, 0.8);

    // double errors in descriptors stop the walker; a core reset recovers
    for (int macro = 4; macro < 8; macro++) begin
      d = 260 + macro;
      remote_policy[d] = REMOTE_ACK;
      remote_policy[d + 10] = REMOTE_ACK;
      enqueue(d);
      enqueue(d + 10);
      wait_idle(500);
      arm_injection(macro, (macro % 2 == 0) ? 2 : 15, (macro % 2 == 0) ? 50 : 16, 1'b1);
      used = 1'b0;
      for (int tries = 0; tries < 6 && !used; tries++) begin
        enqueue(d);
        enqueue(d + 10);
        wait_cycles(250);
        injection_used(used);
      end
      if (check_fails(!used)) begin
        fail($sformatf("no write reached descriptor macro %0d", macro));
      end
      wait_cycles(100);
      apb_read(ADDR_COUNT + 4 * COUNT_UNCORRECTABLE, value);
      if (check_fails(value != 32'd1)) begin
        fail($sformatf("COUNT 9 reads %0d after a double error in descriptor macro %0d, expected 1", value, macro));
      end
      check_irq_status(3'b001, 3'b000);
      clear_irq();
      core_reset_pulse(30, 0.6, 0.2);
    end

    // clean traffic after recovery
    remote_policy[270] = REMOTE_ACK;
    for (int k = 0; k < 4; k++) enqueue(270);
    wait_idle(1000);
    check_counters();

    // an armed injection cancelled, and one moved to another macro before its use
    injection_cancelled(2, 300);
    injection_rearmed(1, 3, 310);
    check_counters();
    injection_used_once(460);
    check_counters();

    // next pointers met by a walk and by a free-list pop, and a new ERRINJ write crossing an injection's use
    watchdog_cycles = 90000;
    pointer_double_in_walk(320);
    pointer_in_pop(330, 1'b0);
    pointer_in_pop(340, 1'b1);
    injection_crossing(400);
    cancel_swept(430, 444);
  endtask

  // A double error in a next pointer that a walk reads. From a fresh free list the chain of destination d
  // takes slots 0 (bank 0) and 1 (bank 1), and linking slot 1 rewrites the high word of slot 0, the first
  // write to macro 5 after the arming. The walk must stop on that pointer: COUNT 9 and the uncorrectable cause
  // rise, COUNT 8 does not, and no word that the block does not hold leaves.
  task automatic pointer_double_in_walk(int d);
    int        c;
    bit [31:0] value;
    core_reset_pulse(30, 0.4, 0.6);
    clear_irq();
    remote_policy[d] = REMOTE_IGNORE;
    enqueue(d);
    wait_connected_context(d, c);
    wait_cycles(30);
    arm_injection(5, 2, 11, 1'b1);
    enqueue(d);
    wait_host_drained(100);
    wait_cycles(30);
    expect_injection_used(5);
    send_ack(c, 0);
    wait_cycles(300);
    apb_read(ADDR_COUNT + 4 * COUNT_UNCORRECTABLE, value);
    if (check_fails(value != 32'd1)) begin
      fail($sformatf("COUNT 9 reads %0d after a double error in a next pointer read by the walk, expected 1", value));
    end
    apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, value);
    if (check_fails(value != 32'd0)) begin
      fail($sformatf("COUNT 8 reads %0d after a double error in a next pointer, expected 0", value));
    end
    check_irq_status(3'b001, 3'b010);
    clear_irq();
    core_reset_pulse(30, 0.6, 0.3);
  endtask

  // An error in a free-list link that a pop's prefetch reads. From a fresh free list the chain of destination d
  // takes slots 0 and 1; its walk returns it to the free list with one write of slot 1's high word (macro 7)
  // whose next pointer is the old free head. The free head is then slot 0, whose next pointer the walk gave, so
  // the next enqueue pops slot 0 and prefetches slot 1's high word. A single error is corrected, counted in
  // COUNT 8 with its cause, and every later enqueue still gets a slot of its own. A double error is counted in
  // COUNT 9 with its cause, after which the block's state is not trusted until a core reset.
  task automatic pointer_in_pop(int d, bit double);
    int        c;
    bit [31:0] value;
    core_reset_pulse(30, 0.35, 0.55);
    clear_irq();
    remote_policy[d] = REMOTE_IGNORE;
    enqueue(d);
    enqueue(d);
    wait_connected_context(d, c);
    wait_host_drained(100);
    wait_cycles(30);
    arm_injection(7, 4, 10, double);
    remote_policy[d] = REMOTE_ACK;
    send_ack(c, 0);
    wait_idle(500);
    expect_injection_used(7);
    apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, value);
    if (check_fails(value != 32'd0)) begin
      fail($sformatf("COUNT 8 reads %0d before the pop that reads the flipped link, expected 0", value));
    end

    // the pop of slot 0 prefetches slot 1's link
    remote_policy[d + 1] = REMOTE_ACK;
    enqueue(d + 1);
    if (!double) begin
      for (int k = 0; k < 6; k++) enqueue(d + 1);
      wait_idle(1000);
      model.count[COUNT_CORRECTED]++;
      check_counters();
      check_irq_status(3'b010, 3'b101);
    end else begin
      wait_cycles(300);
      apb_read(ADDR_COUNT + 4 * COUNT_UNCORRECTABLE, value);
      if (check_fails(value != 32'd1)) begin
        fail($sformatf("COUNT 9 reads %0d after a double error in a free-list link, expected 1", value));
      end
      apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, value);
      if (check_fails(value != 32'd0)) begin
        fail($sformatf("COUNT 8 reads %0d after a double error in a free-list link, expected 0", value));
      end
      check_irq_status(3'b001, 3'b010);
    end
    clear_irq();
    core_reset_pulse(30, 0.5, 0.45);
  endtask

  // A new ERRINJ write while an armed injection is used. Injection A flips a bit of context macro 0, and the
  // write of injection B, for context macro 2, is made while a connect writes a context of bank 0 at offsets
  // swept over the cycles in which B reaches the core. The interface allows two outcomes. Either B takes
  // effect first, so the bank 0 word is clean, the arm bit stays set and the next write to macro 2 takes B's
  // flip; or A is used first, so the bank 0 word is flipped, the arm bit clears and macro 2 is never flipped.
  // Each trial is checked against that set, and both outcomes must be seen over the sweep.
  task automatic injection_crossing(int first_dest);
    int        c;
    int        d;
    int        filler;
    int        seen [2];
    bit        armed;
    bit        flipped;
    bit [31:0] value;
    bit [31:0] corrected_before;
    seen = '{0, 0};
    d = first_dest;
    filler = first_dest + 60;
    for (int offset = 2; offset < 16; offset++) begin
      context_bank_ready(0, filler);
      filler++;
      arm_injection(0, 7, 0, 1'b0);
      apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, corrected_before);
      remote_policy[d] = REMOTE_ACK;
      fork
        apb_write(ADDR_ERRINJ, errinj_value(2, 9, 0, 1'b0));
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == ADDR_ERRINJ);
          @(posedge clk);
          wait_cycles(offset);
          enqueue(d);
        end
      join
      wait_connected_context(d, c);
      if (check_fails(c % 2 != 0)) begin
        fail($sformatf("crossing: context %0d not in bank 0", c));
      end
      wait_idle(1000);
      apb_read(ADDR_ERRINJ, value);
      armed = value[0];
      apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, value);
      flipped = (value != corrected_before);
      if (check_fails(value - corrected_before > 1)) begin
        fail($sformatf("crossing at offset %0d: COUNT 8 rose by %0d", offset, value - corrected_before));
      end
      if (check_fails(flipped == armed)) begin
        fail($sformatf("crossing at offset %0d: bank 0 word %s and arm bit %0d, which the interface does not allow",
                       offset, flipped ? "flipped" : "clean", armed));
      end
      if (flipped) model.count[COUNT_CORRECTED]++;
      seen[flipped]++;
      $display("crossing at offset %0d: %s", offset, flipped ? "injection A used first" : "write B first, A replaced");
      d++;

      // B applies to the next write to macro 2 only if it was not overtaken
      context_bank_ready(1, filler);
      filler++;
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
      wait_connected_context(d, c);
      if (check_fails(c % 2 != 1)) begin
        fail($sformatf("crossing: context %0d not in bank 1", c));
      end
      wait_idle(1000);
      if (!flipped) begin
        expect_injection_used(2);
        model.count[COUNT_CORRECTED]++;
      end
      apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, value);
      if (check_fails(value != model.count[COUNT_CORRECTED])) begin
        fail({$sformatf("crossing at offset %0d: %s, and then macro 2 %s", offset,
                        flipped ? "injection A used first with the arm bit cleared" : "write B first",
                        value > model.count[COUNT_CORRECTED] ? "took B's flip" : "stayed clean"),
              $sformatf(" (COUNT 8 %0d, expected %0d), which the interface does not allow", value,
                        model.count[COUNT_CORRECTED])});
        model.count[COUNT_CORRECTED] = value;
      end
      apb_read(ADDR_ERRINJ, value);
      if (check_fails(value[0] != 1'b0)) begin
        fail($sformatf("crossing at offset %0d: ERRINJ %h still armed after a write to macro 2", offset, value));
      end
      clear_irq();
      d++;
    end
    $display("crossing: %0d trials with A used first, %0d with B first", seen[1], seen[0]);
    if (check_fails(seen[0] == 0 || seen[1] == 0)) begin
      fail("crossing: the sweep did not give both orders");
    end
    check_counters();
  endtask

  // A write with the arm bit clear, swept across the connect write of a bank 0 context while nothing is armed.
  // It must flip nothing at any offset, also in the cycles in which the core takes the write and the units load
  // its fields.
  task automatic cancel_swept(int first_dest, int first_filler);
    int        c;
    int        d;
    int        filler;
    bit [31:0] value;
    bit [31:0] corrected_before;
    d = first_dest;
    filler = first_filler;
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value[0] != 1'b0)) begin
      fail($sformatf("cancel sweep: ERRINJ %h armed before it starts", value));
    end
    for (int offset = 2; offset < 16; offset++) begin
      context_bank_ready(0, filler);
      filler++;
      apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, corrected_before);
      value = errinj_value(0, 7, 0, 1'b0);
      value[0] = 1'b0;
      remote_policy[d] = REMOTE_ACK;
      fork
        apb_write(ADDR_ERRINJ, value);
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_paddr == ADDR_ERRINJ);
          @(posedge clk);
          wait_cycles(offset);
          enqueue(d);
        end
      join
      wait_connected_context(d, c);
      if (check_fails(c % 2 != 0)) begin
        fail($sformatf("cancel sweep: context %0d not in bank 0", c));
      end
      wait_idle(1000);
      apb_read(ADDR_COUNT + 4 * COUNT_CORRECTED, value);
      if (check_fails(value != corrected_before)) begin
        fail($sformatf("cancel sweep at offset %0d: a write without the arm bit flipped a word (COUNT 8 %0d, was %0d)",
                       offset, value, corrected_before));
        model.count[COUNT_CORRECTED] += int'(value - corrected_before);
      end
      d++;
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // registers

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] status;
    bit        error;
    bit        done;
    bit [11:0] unmapped [6];
    int        c;

    // reset values
    apb_read(ADDR_ID, value);
    apb_read(ADDR_PRESCALE, value);
    apb_read(ADDR_TIMEOUT, value);
    apb_read(ADDR_MAX_RETRY, value);
    apb_read(ADDR_IRQ_ENABLE, value);
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value != 32'h0)) fail($sformatf("IRQ_STATUS %h after reset", value));
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value != 32'h0)) fail($sformatf("ERRINJ %h after reset", value));
    apb_read(ADDR_STATUS, status);
    if (check_fails(status[1:0] != 2'b11 || status[31:4] != '0)) fail($sformatf("STATUS %h", status));

    // clamps and field widths
    apb_write(ADDR_PRESCALE, 32'd0);
    apb_read(ADDR_PRESCALE, value);
    apb_write(ADDR_PRESCALE, 32'd2);
    apb_read(ADDR_PRESCALE, value);
    apb_write(ADDR_PRESCALE, 32'h0001_0005);
    apb_read(ADDR_PRESCALE, value);
    apb_write(ADDR_TIMEOUT, 32'd0);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_MAX_RETRY, 32'hFFFF_FFF5);
    apb_read(ADDR_MAX_RETRY, value);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFA);
    apb_read(ADDR_IRQ_ENABLE, value);
    apb_write(ADDR_ERRINJ, 32'h0001_FFFE);
    apb_read(ADDR_ERRINJ, value);
    if (check_fails(value != 32'h0001_FFFE)) fail($sformatf("ERRINJ reads %h, expected 0001fffe", value));
    apb_write(ADDR_ERRINJ, 32'h0);

    // read-only and unmapped addresses; the two low address bits are ignored
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_read(ADDR_ID, value);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, value);
    if (check_fails(value != status)) fail($sformatf("STATUS %h changed to %h by a write", status, value));
    apb_access(1'b0, ADDR_PRESCALE + 12'd3, 32'h0, value, error, done);
    if (check_fails(error || value != {16'd0, registers.prescale})) begin
      fail($sformatf("PRESCALE at address 00b reads %h, pslverr %b", value, error));
    end
    unmapped = '{12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h068, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      apb_write(unmapped[i], 32'hA5A5_A5A5);
      apb_read(unmapped[i], value);
      if (check_fails(value != 32'h0)) fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
    end

    // every counter, with the settings back at work values
    configure(3, 30, 1);
    remote_policy[1] = REMOTE_RETRY;
    remote_policy[2] = REMOTE_FATAL;
    remote_policy[3] = REMOTE_IGNORE;
    remote_policy[4] = REMOTE_ACK;
    for (int k = 0; k < 3; k++) begin
      for (int d = 1; d < 5; d++) enqueue(d);
    end
    send_dropped_events(4);
    wait_idle(4000);
    check_counters();
    apb_write(ADDR_COUNT + 8, 32'hFFFF_FFFF);
    check_counters();

    // interrupt status, enable and pin
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value[2] != 1'b1)) fail($sformatf("IRQ_STATUS %h after teardowns with flush", value));
    wait_cycles(30);
    if (check_fails(apb_irq !== 1'b0)) fail("apb_irq high with IRQ_ENABLE 0");
    apb_write(ADDR_IRQ_ENABLE, 32'h4);
    repeat (3) @(posedge pclk);
    if (check_fails(apb_irq !== 1'b1)) fail("apb_irq low with a pending enabled cause");
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value[2] != 1'b1)) fail("IRQ_STATUS cleared by a write of 0 to its bit");
    apb_write(ADDR_IRQ_STATUS, 32'h4);
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value[2] != 1'b0)) fail("IRQ_STATUS bit 2 not cleared by a write of 1");
    repeat (3) @(posedge pclk);
    if (check_fails(apb_irq !== 1'b0)) fail("apb_irq high after the cause was cleared");

    // the pslverr cases while the core is in reset
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b0;
    model.core_reset();
    wait_cycles(60);
    check_config_write_refused();
    apb_write(ADDR_TIMEOUT, 32'd5, 1'b1);
    apb_write(ADDR_ERRINJ, 32'h1, 1'b1);
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
    apb_read(ADDR_ID, value);
    apb_read(ADDR_STATUS, value);
    if (check_fails(value[1:0] != 2'b00)) fail($sformatf("STATUS %h while the core is in reset", value));
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    first_write_after_core_reset();
    wait_core_ready(800);
    apb_read(ADDR_STATUS, value);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, value[3:2]);
    remote_policy[5] = REMOTE_ACK;
    enqueue(5);
    wait_idle(1000);
    check_counters();

    // capture mode
    capture_mode_case(6);
    quiesce_registers(7);
  endtask


  // ---------------------------------------------------------------------------------------------
  // capture mode

  // With test_mode high and scan_en low, every group clock pulses once in four test-clock cycles and the
  // APB side runs on group 3's clock in place of pclk. pclk is held high meanwhile, so the APB side can only
  // move on those pulses. The bench drives and samples the ports itself here, and counts a transfer only at
  // a pulse.
  longint pulse_phase;

  function bit is_pulse(longint edge_number);
    return edge_number % 4 == pulse_phase;
  endfunction

  function logic [255:0] capture_outputs();
    return 256'({host_ready, tev_ready, cpl_valid, tx_valid, tx_data, conn_valid, dma_valid, dma_side, apb_pready,
                 apb_pslverr, apb_prdata, apb_irq});
  endfunction

  // one test-clock edge; outputs may only change at a pulse
  task automatic capture_edge(output bit pulse);
    logic [255:0] previous;
    previous = capture_outputs();
    @(posedge clk);
    #(0.3);
    pulse = is_pulse(cycle);
    if (check_fails(!pulse && capture_outputs() !== previous)) begin
      fail($sformatf("outputs change at test-clock edge %0d, between capture pulses", cycle));
    end
  endtask

  task automatic capture_next_pulse();
    bit pulse;
    do begin
      capture_edge(pulse);
    end while (!pulse);
  endtask

  task automatic enter_capture_mode();
    @(posedge pclk);
    #(1.0);
    pclk_hold = 1'b1;
    @(posedge clk);
    #(half_ns + 0.1);
    test_clocking = 1'b1;
    pass_enable = 1'b0;
    host_valid = 1'b0;
    host_taken = 1'b0;
    tev_valid = 1'b0;
    tev_taken = 1'b0;
    cpl_ready = 1'b1;
    tx_ready = 1'b1;
    conn_ready = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
  endtask

  task automatic leave_capture_mode();
    @(posedge clk);
    #(half_ns + 0.1);
    test_mode = 1'b0;
    wait_cycles(2);
    pclk_hold = 1'b0;
    test_clocking = 1'b0;
    wait_cycles(8);
    pass_enable = 1'b1;
  endtask

  // pass-through: the beat present at one pulse leaves at the next, four test-clock cycles later
  task automatic capture_pass_through();
    logic [576:0] offered [64];
    logic [576:0] seen [64];
    longint       edge_number [64];
    int           first_change;
    first_change = -1;
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      #(0.3);
      edge_number[i] = cycle;
      seen[i] = {dma_valid, dma_side, dma_data};
      if (i >= 16 && first_change < 0 && seen[i] !== seen[i - 1]) begin
        first_change = i;
      end
      for (int w = 0; w < 16; w++) begin
        rxp_data[w * 32 +: 32] = $urandom;
      end
      rxp_side = {$urandom, $urandom};
      rxp_valid = 1'($urandom);
      offered[i] = {rxp_valid, rxp_side, rxp_data};
    end
    if (check_fails(first_change < 0)) begin
      fail("pass-through output never changes in capture mode");
      pulse_phase = 0;
      return;
    end
    pulse_phase = edge_number[first_change] % 4;
    for (int i = 16; i < 64; i++) begin
      if (check_fails(is_pulse(edge_number[i]) && seen[i] !== offered[i - 5])) begin
        fail($sformatf("capture pulse at edge %0d: dma_valid %b dma_side %h, expected the beat of the pulse before",
                       edge_number[i], seen[i][576], seen[i][575:512]));
      end
      if (check_fails(!is_pulse(edge_number[i]) && seen[i] !== seen[i - 1])) begin
        fail($sformatf("pass-through output changes at test-clock edge %0d, between capture pulses",
                       edge_number[i]));
      end
    end
  endtask

  // APB read of ID on the capture pulses: setup phase at one pulse, apb_pready high from the second pulse of
  // the access phase
  task automatic capture_apb_read();
    bit pulse;
    int high_edge;
    capture_next_pulse();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    capture_next_pulse();
    apb_penable = 1'b1;
    high_edge = -1;
    for (int i = 1; i <= 64 && high_edge < 0; i++) begin
      capture_edge(pulse);
      if (apb_pready === 1'b1) begin
        high_edge = i;
      end
    end
    if (check_fails(high_edge < 0)) begin
      fail("APB read in capture mode never completes on the capture pulses");
    end else begin
      if (check_fails(high_edge != 4)) begin
        fail($sformatf("apb_pready rises %0d test-clock cycles into the access phase, expected 4 (one pulse)",
                       high_edge));
      end
      if (check_fails(apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)) begin
        fail($sformatf("APB read of ID in capture mode: data %h pslverr %b", apb_prdata, apb_pslverr));
      end
      capture_next_pulse();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An enqueue to a connected destination crosses every group on its way to TX. Every group takes one edge
  // per capture pulse, so the descriptor must reach TX in as many pulses as the functional mode takes cycles.
  task automatic capture_enqueue(int d);
    bit        pulse;
    bit        accepted;
    bit        delivered;
    logic      ready_before;
    logic      valid_before;
    logic [63:0] data_before;
    bit [63:0] desc;
    longint    accepted_edge;
    desc = new_descriptor(d);
    accepted = 1'b0;
    delivered = 1'b0;
    accepted_edge = 0;
    capture_next_pulse();
    host_dest = d[8:0];
    host_desc = desc;
    host_valid = 1'b1;
    for (int e = 0; e < 1200 && !delivered; e++) begin
      ready_before = host_ready;
      valid_before = tx_valid;
      data_before = tx_data;
      capture_edge(pulse);
      if (!pulse) continue;
      if (!accepted && ready_before === 1'b1) begin
        accepted = 1'b1;
        accepted_edge = cycle;
        model.host_enqueue(d, desc);
        host_accepts++;
        host_valid = 1'b0;
      end
      if (valid_before === 1'b1) begin
        model.descriptor_out(STREAM_TX, data_before);
        tx_outputs++;
        delivered = 1'b1;
        $display("capture mode: enqueue to TX in %0d test-clock cycles", cycle - accepted_edge);
      end
    end
    host_valid = 1'b0;
    if (check_fails(!accepted)) begin
      fail("host enqueue not accepted in capture mode");
    end else if (check_fails(!delivered)) begin
      fail("descriptor enqueued in capture mode never leaves on TX");
    end else if (check_fails(cycle - accepted_edge != 4 * LATENCY_TRANSMIT_CONNECTED)) begin
      fail($sformatf("capture mode: enqueue to TX in %0d test-clock cycles, expected %0d capture pulses of four",
                     cycle - accepted_edge, LATENCY_TRANSMIT_CONNECTED));
    end
  endtask

  task automatic capture_mode_case(int d);
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_idle(2000);
    enter_capture_mode();
    wait_cycles(16);
    capture_pass_through();
    capture_apb_read();
    capture_enqueue(d);
    capture_next_pulse();
    capture_next_pulse();
    leave_capture_mode();
    wait_idle(1000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // quiesce

  // from QUIESCE held and the last descriptor gone to STATUS bit 4: seven cycles of QUIESCE, five for the
  // counters, and two pclk cycles in clk cycles, rounded up (19 at 937.5 MHz, 22 at 1.09375 GHz)
  function int quiesced_settle();
    return 7 + 5 + two_pclk_cycles;
  endfunction

  // a CONTROL write that the core may still be taking in
  localparam int CONTROL_SETTLE = 32;

  bit control_watch_done;

  // A CONTROL write takes effect at the pclk edge at which apb_pready rises. It is seen half a nanosecond after
  // that edge, so that the clk edges after it are counted from the first. An edge within 10 ps of the pclk edge
  // is not counted.
  function void watch_control_write();
    if (apb_psel !== 1'b1) begin
      control_watch_done = 1'b0;
    end
    if (control_watch_done || presetn !== 1'b1 || apb_psel !== 1'b1 || apb_penable !== 1'b1 ||
        apb_pready !== 1'b1 || apb_pwrite !== 1'b1 || apb_paddr[11:2] != ADDR_CONTROL[11:2] ||
        apb_pslverr !== 1'b0) begin
      return;
    end
    control_watch_done = 1'b1;
    control_first_edge = (clk_rise_time > pclk_rise_time + 0.01) ? cycle : cycle + 1;
    control_apb_cycle = apb_cycle;
    control_value = apb_pwdata[0];
    control_writes++;
    if (control_value && !quiesce_expected) begin
      quiesce_expected = 1'b1;
      quiesce_low_from = control_first_edge + 6;
      quiesced_seen = 1'b0;
    end else if (!control_value) begin
      quiesce_expected = 1'b0;
      quiesce_low_from = -1;
      quiesced_seen = 1'b0;
    end
  endfunction

  task automatic control_write(bit value, bit expect_error = 1'b0);
    apb_write(ADDR_CONTROL, {31'd0, value}, expect_error);
  endtask

  task automatic check_control(bit expected);
    bit [31:0] value;
    apb_read(ADDR_CONTROL, value);
    if (check_fails(value != {31'd0, expected})) begin
      fail($sformatf("CONTROL reads %h, expected %0d", value, expected));
    end
  endtask

  // the next access starts three pclk cycles after the last CONTROL write's apb_pready
  task automatic wait_control_settled();
    while (apb_cycle < control_apb_cycle + 2) @(posedge pclk);
  endtask

  task automatic check_irq_quiesced(bit expected);
    bit [31:0] value;
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value[IRQ_QUIESCED] != expected)) begin
      fail($sformatf("IRQ_STATUS %h: bit 3 (quiesce reached) %0d, expected %0d", value, value[IRQ_QUIESCED],
                     expected));
    end
  endtask

  task automatic check_irq_pin(bit expected);
    repeat (3) @(posedge pclk);
    if (check_fails(apb_irq !== expected)) begin
      fail($sformatf("apb_irq %b, expected %b", apb_irq, expected));
    end
  endtask

  // every accepted descriptor has left, exactly once by the scoreboard, and none is outstanding
  function void check_nothing_held(string where);
    longint unsigned left;
    left = model.count[COUNT_COMPLETIONS] + model.count[COUNT_TRANSMITS];
    if (check_fails(model.held != 0 || model.count[COUNT_HOST] != left)) begin
      fail($sformatf("%s: %0d descriptors held, %0d accepted and %0d left", where, model.held,
                     model.count[COUNT_HOST], left));
      return;
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (check_fails(model.outstanding(d) != 0)) begin
        fail($sformatf("%s: destination %0d has %0d descriptors outstanding", where, d, model.outstanding(d)));
        return;
      end
    end
  endfunction

  // STATUS read with the quiesce rules. Bit 4 reads 1 only with nothing held, reads 0 with the core not alive
  // or QUIESCE clear, stays 1 once read while QUIESCE is held and the core is seen alive, and must read 1
  // when the read starts long enough after the last descriptor left and QUIESCE arrived.
  task automatic read_status(output bit [31:0] status);
    longint start;
    longint settled;
    bit     due;
    start = now;
    settled = (last_exit_edge > quiesce_low_from) ? last_exit_edge : quiesce_low_from;
    due = quiesce_expected && model.held == 0 && start > settled + quiesced_settle();
    apb_read(ADDR_STATUS, status);
    if (status[4]) begin
      check_nothing_held($sformatf("STATUS %h read at cycle %0d", status, now));
      if (check_fails(!status[0])) begin
        fail($sformatf("STATUS %h: quiesced with the core not alive", status));
      end
      if (quiesce_expected) begin
        quiesced_seen = 1'b1;
      end else if (check_fails(start > control_first_edge + CONTROL_SETTLE)) begin
        fail($sformatf("STATUS %h: quiesced with QUIESCE clear", status));
      end
    end else if (check_fails(status[0] && quiesce_expected && quiesced_seen)) begin
      fail($sformatf("STATUS %h: bit 4 fell back to 0 while QUIESCE is held", status));
    end else if (check_fails(status[0] && due)) begin
      fail($sformatf("STATUS %h read from cycle %0d: not quiesced %0d cycles after the last descriptor left at %0d",
                     status, start, start - last_exit_edge, last_exit_edge));
    end
  endtask

  // STATUS polled until bit 4 reads 1. A read that starts after the deadline must read 1.
  task automatic wait_quiesced(longint deadline, output longint seen);
    bit [31:0] status;
    longint    start;
    seen = -1;
    do begin
      start = now;
      read_status(status);
    end while (!status[4] && start <= deadline);
    if (check_fails(!status[4])) begin
      fail($sformatf("STATUS bit 4 still 0 in a read from cycle %0d, after the deadline at cycle %0d", start,
                     deadline));
    end else begin
      seen = now;
    end
  endtask

  // Time to QUIESCED as the specification bounds it, with every output stream ready
  function longint quiesced_bound(int longest_chain);
    return 64 + longint'(model.max_retry + 1) * (longint'(model.timeout) * (model.prescale + 1) + 5178) +
           longest_chain;
  endfunction

  function int longest_chain();
    int longest;
    longest = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (model.outstanding(d) > longest) longest = model.outstanding(d);
    end
    return longest;
  endfunction

  // QUIESCE set on an idle intake, whose host_ready is high until the core sees it. Gives the edge at which
  // host_ready falls, counted from the first clk edge after the write's apb_pready.
  task automatic quiesce_idle_write(output int fall_edge);
    if (check_fails(host_ready !== 1'b1)) begin
      fail("host_ready low on an idle block before QUIESCE is set");
    end
    control_write(1'b1);
    fall_edge = -1;
    for (longint s = control_first_edge; s <= now; s++) begin
      if (host_ready_history[(s - 1) % 64] && !host_ready_history[s % 64]) begin
        fall_edge = int'(s - control_first_edge);
      end
    end
    if (check_fails(fall_edge < 0 || fall_edge > 7)) begin
      fail($sformatf("host_ready falls at clk edge %0d after the CONTROL write's apb_pready, expected 7 at most",
                     fall_edge));
    end
  endtask

  // QUIESCE cleared on an idle intake: host_ready high again from the seventh clk edge after apb_pready
  task automatic quiesce_idle_clear();
    control_write(1'b0);
    wait_until(control_first_edge + 12);
    for (longint s = control_first_edge + 7; s <= now; s++) begin
      if (check_fails(!host_ready_history[s % 64])) begin
        fail($sformatf("host_ready low at clk edge %0d after the CONTROL write that cleared QUIESCE",
                       s - control_first_edge));
      end
    end
  endtask

  // A CONTROL write, with a beat to d offered from clk edge k + 1 after its apb_pready (the first after it is 1)
  task automatic control_write_with_beat(bit value, int d, int k, output longint offered);
    int writes_before;
    writes_before = control_writes;
    offered = -1;
    fork
      control_write(value);
      begin
        int waited;
        waited = 0;
        while (control_writes == writes_before && waited < 300) begin
          @(posedge clk);
          waited++;
        end
        if (control_writes != writes_before) begin
          if (check_fails(cycle > control_first_edge + k - 1)) begin
            fail($sformatf("beat for clk edge %0d after apb_pready set up too late", k + 1));
          end
          while (cycle < control_first_edge + k - 1) @(posedge clk);
          enqueue(d);
          offered = control_first_edge + k;
        end
      end
    join
  endtask

  // a beat that waited through QUIESCE is taken at the first edge with host_ready high, the seventh after the
  // clearing write's apb_pready at the latest
  task automatic check_beat_after_clear(longint offered, string where);
    wait_until((offered > control_first_edge + 7 ? offered : control_first_edge + 7) + 2);
    if (check_fails(host_queue.size() != 0)) begin
      fail($sformatf("%s: beat offered from cycle %0d still waits at cycle %0d, after QUIESCE was cleared", where,
                     offered, now));
    end
  endtask

  // Beats that waited through QUIESCE go in one per cycle after the clear, the intake's full rate, from the
  // seventh clk edge after its apb_pready at the latest
  task automatic clear_at_full_rate(int number, string where);
    longint base;
    longint first;
    base = host_accepts;
    control_write(1'b0);
    wait_host_drained(200);
    if (check_fails(host_accepts - base != number)) begin
      fail($sformatf("%s: %0d beats taken after the clear, expected %0d", where, host_accepts - base, number));
      return;
    end
    first = host_accept_edge[base % 64];
    if (check_fails(first > control_first_edge + 7)) begin
      fail($sformatf("%s: first waiting beat taken at clk edge %0d after the clearing write's apb_pready", where,
                     first - control_first_edge + 1));
    end
    for (int i = 1; i < number; i++) begin
      if (check_fails(host_accept_edge[(base + i) % 64] != first + i)) begin
        fail($sformatf("%s: beat %0d of %0d taken at cycle %0d, %0d cycles after the first", where, i + 1, number,
                       host_accept_edge[(base + i) % 64], host_accept_edge[(base + i) % 64] - first));
        break;
      end
    end
  endtask

  // Registers run: CONTROL, the host_ready bound at eight phases, IRQ bit 3, a beat offered around each edge of
  // the crossing, and the full rate after a clear
  task automatic quiesce_registers(int d);
    bit [31:0] value;
    int        fall;
    int        largest;
    longint    seen;
    longint    offered;
    bit        waited;
    int        taken;
    longint    connects_before;
    string     accepted;

    check_control(1'b0);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    wait_cycles(40);
    check_control(1'b0);
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_idle(1000);
    check_irq_quiesced(1'b0);

    // host_ready low from the seventh clk edge, at eight phases of clk against pclk
    largest = 0;
    for (int i = 0; i < 8; i++) begin
      repeat (i + 2) @(posedge pclk);
      quiesce_idle_write(fall);
      if (fall > largest) largest = fall;
      wait_control_settled();
      check_control(1'b1);
      wait_quiesced(now + 200, seen);
      if (i == 0) begin
        check_irq_quiesced(1'b1);
        check_irq_pin(1'b1);
        apb_write(ADDR_IRQ_ENABLE, 32'h7);
        check_irq_pin(1'b0);
        apb_write(ADDR_IRQ_STATUS, 32'h7);
        check_irq_quiesced(1'b1);
        apb_write(ADDR_IRQ_STATUS, 32'h8);
        check_irq_quiesced(1'b0);
        apb_write(ADDR_IRQ_ENABLE, 32'h8);
        check_irq_pin(1'b0);

        // the value that the core holds, written again
        apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
        repeat (20) @(posedge pclk);
        wait_quiesced(now, seen);
        check_control(1'b1);
        check_irq_quiesced(1'b0);
      end
      apb_write(ADDR_IRQ_STATUS, 32'h8);
      quiesce_idle_clear();
      wait_control_settled();
      if (i % 2 == 0) begin
        read_status(value);
        if (check_fails(value[4] != 1'b0)) begin
          fail($sformatf("STATUS %h three pclk cycles after QUIESCE was cleared", value));
        end
        check_control(1'b0);
      end else begin
        check_control(1'b0);
        read_status(value);
      end
    end
    $display("FIGURE quiesce_ready_low_edges %0d", largest);

    // QUIESCE set with a beat offered from edge k + 1: taken while host_ready is high, then STATUS bit 4
    // waits for it, or held until the clear
    accepted = "";
    for (int k = 2; k < 11; k++) begin
      repeat (k % 4 + 1) @(posedge pclk);
      control_write_with_beat(1'b1, d, k, offered);
      wait_quiesced(now + 300, seen);
      waited = (host_queue.size() != 0);
      accepted = {accepted, waited ? " waits" : " taken"};
      apb_write(ADDR_IRQ_STATUS, 32'h8);
      control_write(1'b0);
      if (waited) check_beat_after_clear(offered, "set");
      wait_idle(500);
    end
    $display("quiesce: a beat offered from clk edge 3 to 11 after the write that sets QUIESCE:%s", accepted);

    // QUIESCE cleared with a beat offered from edge k + 1
    for (int k = 2; k < 11; k++) begin
      repeat (k % 4 + 1) @(posedge pclk);
      control_write(1'b1);
      wait_quiesced(now + 300, seen);
      apb_write(ADDR_IRQ_STATUS, 32'h8);
      control_write_with_beat(1'b0, d, k, offered);
      check_beat_after_clear(offered, "clear");
      wait_idle(500);
    end

    // A beat taken in the last cycles before host_ready falls and then held by tx_ready low counts as accepted,
    // so neither STATUS bit 4 nor IRQ_STATUS bit 3 may rise until it has left. QUIESCED must not rise in the
    // cycles before the beat reaches the counters either, since IRQ_STATUS bit 3 would keep that rise.
    taken = 0;
    for (int trial = 0; trial < 32; trial++) begin
      repeat (trial / 4 + 1) @(posedge pclk);
      tx_ready_percent = 0;
      control_write_with_beat(1'b1, d, 2 + trial % 4, offered);
      waited = (host_queue.size() != 0);
      if (!waited) begin
        taken++;
        repeat (20) @(posedge pclk);
        read_status(value);
        if (check_fails(value[4])) fail("STATUS bit 4 reads 1 while a beat taken as QUIESCE was set is held");
        check_irq_quiesced(1'b0);
      end
      tx_ready_percent = 100;
      wait_quiesced(now + 300, seen);
      check_irq_quiesced(1'b1);
      apb_write(ADDR_IRQ_STATUS, 32'h8);
      control_write(1'b0);
      if (waited) check_beat_after_clear(offered, "held on TX");
      wait_idle(500);
    end
    if (check_fails(taken == 0)) fail("no beat taken in the last cycles before QUIESCE, so the held case never ran");

    // model counterexample M6: beats offered after STATUS bit 4 reads 1 on an empty block stay out, and no
    // connect request leaves
    control_write(1'b1);
    wait_quiesced(now + 300, seen);
    for (int e = 8; e < 12; e++) begin
      remote_policy[e] = REMOTE_ACK;
      enqueue(e);
    end
    connects_before = connect_outputs;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(40);
      read_status(value);
    end
    if (check_fails(host_queue.size() != 4 || connect_outputs != connects_before)) begin
      fail($sformatf("M6: %0d beats taken and %0d connect requests while quiesced", 4 - host_queue.size(),
                     connect_outputs - connects_before));
    end
    apb_write(ADDR_IRQ_STATUS, 32'h8);
    control_write(1'b0);
    wait_host_drained(200);
    wait_idle(1000);

    // sixteen beats waiting through QUIESCE, then the full intake rate
    control_write(1'b1);
    for (int i = 0; i < 16; i++) enqueue(d);
    wait_quiesced(now + 300, seen);
    wait_cycles(100);
    if (check_fails(host_queue.size() != 16)) begin
      fail($sformatf("%0d beats taken while QUIESCE is held", 16 - host_queue.size()));
    end
    apb_write(ADDR_IRQ_STATUS, 32'h8);
    clear_at_full_rate(16, "registers");
    wait_idle(1000);
    check_counters();
  endtask

  // Workload run, ahead of the figures: QUIESCE set and cleared on the idle block
  task automatic quiesce_before_figures();
    int     fall;
    longint seen;
    quiesce_idle_write(fall);
    wait_quiesced(now + 200, seen);
    quiesce_idle_clear();
    apb_write(ADDR_IRQ_STATUS, 32'hF);
  endtask

  // Workload run: QUIESCE in the middle of a storm over 64 destinations with six descriptors each, half
  // acknowledged and half torn down back to back, late acknowledgments among them, while beats to 16 further
  // destinations are offered in every cycle. STATUS is read throughout. Then sixteen beats that waited go in at
  // the full rate after the clear.
  task automatic quiesce_mid_storm();
    int        c;
    int        next;
    int        reads;
    longint    exits_before;
    longint    exits_at_write;
    longint    start;
    longint    seen;
    bit [31:0] status;

    for (int d = 400; d < 464; d++) remote_policy[d] = REMOTE_IGNORE;
    for (int d = 464; d < 480; d++) remote_policy[d] = REMOTE_ACK;
    for (int k = 0; k < 6; k++) begin
      for (int d = 400; d < 464; d++) enqueue(d);
    end
    wait_host_drained(4000);
    for (int d = 400; d < 464; d++) begin
      wait_connected_context(d, c);
    end
    wait_cycles(20);

    remote_delay_min = 2;
    remote_delay_max = 10;
    for (int d = 400; d < 464; d++) begin
      c = model.destination_context[d];
      if (d % 2 == 0) begin
        send_error(c, 1'b0, 8'(8'h40 + d % 64), 0);
      end else begin
        send_ack(c, 0);
      end
      if (d % 8 == 1) begin
        send_event(make_event(4'h1, c, model.generation(c) - 8'd1, 1'b0, 8'h00, 24'h0), -1, 0);
      end
    end
    exits_before = cpl_outputs + tx_outputs;
    start = now;
    next = 0;
    reads = 0;
    fork
      begin
        while (cpl_outputs + tx_outputs < exits_before + 150 && now < start + 4000) @(posedge clk);
        control_write(1'b1);
        exits_at_write = cpl_outputs + tx_outputs;
      end
      begin
        while (!quiesced_seen && now < start + 20000) begin
          @(posedge clk);
          if (host_queue.size() < 2) begin
            enqueue(464 + next % 16);
            next++;
          end
        end
      end
      begin
        // a pclk cycle between reads leaves the bus to the CONTROL write
        do begin
          read_status(status);
          reads++;
          @(posedge pclk);
          #(2.0);
        end while (!(quiesce_expected && status[4]) && now < start + 20000);
      end
    join
    if (check_fails(!quiesced_seen)) begin
      fail("storm: STATUS bit 4 never read 1 after QUIESCE was set");
    end
    $display("quiesce: storm quiesced at cycle %0d after %0d STATUS reads, %0d descriptors left before the CONTROL write ended and %0d after",
             now, reads, exits_at_write - exits_before, cpl_outputs + tx_outputs - exits_at_write);

    // quiesced: STATUS stays 1, the waiting beats stay out
    for (int i = 0; i < 6; i++) read_status(status);
    while (host_queue.size() < 16) enqueue(464 + host_queue.size());
    wait_cycles(50);
    if (check_fails(host_queue.size() != 16)) begin
      fail($sformatf("storm: %0d beats taken while quiesced", 16 - host_queue.size()));
    end
    clear_at_full_rate(16, "storm");
    wait_idle(4000);
    check_counters();
  endtask

  // Retry run: destinations that never answer, with TIMEOUT 8, PRESCALE 3 and MAX_RETRY 1. QUIESCE is set while
  // beats of the longest chain are still offered. STATUS bit 4 must read 1 within the bound of the specification
  // (Time to QUIESCED), and every descriptor leaves on completion with status 8'hF0.
  task automatic quiesce_unanswered();
    longint    timeouts_before;
    longint    accepted_before;
    longint    base;
    longint    bound;
    longint    seen;
    int        longest;

    configure(3, 8, 1);
    for (int d = 95; d < 99; d++) remote_policy[d] = REMOTE_IGNORE;
    timeouts_before = timeout_completions;
    accepted_before = host_accepts;
    for (int d = 96; d < 99; d++) begin
      for (int k = 0; k < 4; k++) enqueue(d);
    end
    for (int k = 0; k < 48; k++) enqueue(95);
    while (host_accepts < accepted_before + 40 && now < 60000) @(posedge clk);
    control_write(1'b1);
    longest = longest_chain();
    base = control_first_edge + 5;
    bound = quiesced_bound(longest);
    wait_quiesced(base + bound + two_pclk_cycles, seen);
    $display("quiesce: destinations that never answer quiesced, last descriptor %0d cycles and STATUS bit 4 read %0d cycles after QUIESCE, bound %0d with a chain of %0d",
             last_exit_edge - base, seen - base, bound, longest);
    $display("FIGURE quiesce_unanswered_cycles %0d", last_exit_edge - base);
    if (check_fails(timeout_completions - timeouts_before != host_accepts - accepted_before)) begin
      fail($sformatf("%0d of %0d descriptors to destinations that never answer completed with status f0",
                     timeout_completions - timeouts_before, host_accepts - accepted_before));
    end
    if (check_fails(host_queue.size() == 0)) begin
      fail("every beat taken although QUIESCE was set while they were offered");
    end

    // the rest after the clear, answered
    configure(3, 1000, 1);
    remote_policy[95] = REMOTE_ACK;
    control_write(1'b0);
    wait_host_drained(1000);
    wait_idle(3000);
    check_counters();
  endtask

  // Retry run (design review, Q1): transport work after QUIESCED, with every chain empty. A retryable error on a
  // connected context and its reconnect, answered; late acknowledgments; a fatal error on a connected context;
  // a retryable error whose reconnect is not answered, its timeout's reconnect, and a fatal error after it.
  // STATUS bit 4 stays 1 and IRQ_STATUS bit 3 is not set again.
  task automatic quiesce_transport_work();
    int        c [4];
    bit [7:0]  old_generation;
    bit [31:0] status;
    longint    seen;

    configure(3, 300, 2);
    for (int d = 100; d < 104; d++) begin
      remote_policy[d] = REMOTE_ACK;
      enqueue(d);
    end
    wait_idle(2000);
    for (int i = 0; i < 4; i++) c[i] = model.destination_context[100 + i];
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    control_write(1'b1);
    wait_quiesced(now + 300, seen);
    check_irq_quiesced(1'b1);
    apb_write(ADDR_IRQ_STATUS, 32'h8);
    irq_must_stay_low = 1'b1;

    old_generation = model.generation(c[0]);
    send_error(c[0], 1'b1, 8'h25, 0);
    send_event(make_event(4'h1, c[0], old_generation, 1'b0, 8'h00, 24'h0), -1, 30);
    send_error(c[1], 1'b0, 8'h26, 0);
    remote_policy[102] = REMOTE_IGNORE;
    send_error(c[2], 1'b1, 8'h27, 0);
    send_event(make_event(4'h1, c[3], model.generation(c[3]) - 8'd1, 1'b0, 8'h00, 24'h0), -1, 10);
    while (!(model.context_retry[c[2]] == 2 && !model.reconnect_expected[c[2]]) && now < seen + 6000) begin
      read_status(status);
    end
    send_error(c[2], 1'b0, 8'h28, 0);
    while (!(stimulus_idle() && model_idle()) && now < seen + 8000) begin
      read_status(status);
    end
    if (check_fails(model.context_state[c[2]] != CTX_FREE || model.destination_state[100] != DEST_CONNECTED ||
        model.destination_state[101] != DEST_IDLE || model.destination_state[102] != DEST_IDLE)) begin
      fail("transport work after QUIESCED did not end as expected");
    end
    check_control(1'b1);
    check_irq_quiesced(1'b0);
    irq_must_stay_low = 1'b0;
    check_counters();
    read_status(status);
    control_write(1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // rst_n alone with QUIESCE as it is. While the core is in reset CONTROL and STATUS bit 4 read 0 and a CONTROL
  // write is refused. The first access after release is a CONTROL write, and every CONTROL write until 250
  // cycles after release must end with apb_pslverr, since the core is not ready before 269 + 40 ns / Tc cycles
  // (306 at 937.5 MHz, more at a shorter period). A beat to d is offered from the release, to be taken once the
  // core is configured.
  task automatic core_reset_with_control(int hold_cycles, int d);
    bit [31:0] status;
    bit [1:0]  epoch_before;
    int        alive_writes;
    epoch_before = model.epoch;
    remote_policy[d] = REMOTE_ACK;
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b0;
    model.core_reset();
    model.epoch = epoch_before + 2'd1;
    wait_cycles(60);
    check_control(1'b0);
    read_status(status);
    if (check_fails(status[4] != 1'b0 || status[1:0] != 2'b00)) begin
      fail($sformatf("STATUS %h while the core is in reset", status));
    end
    control_write(1'b1, 1'b1);
    wait_cycles(hold_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    enqueue(d);

    // refused until the core is ready, also once STATUS shows it alive (design review, Q10)
    alive_writes = 0;
    while (now < core_release_edge + 250) begin
      control_write(1'b1, 1'b1);
      read_status(status);
      if (status[1:0] == 2'b01) alive_writes++;
    end
    if (check_fails(alive_writes == 0)) begin
      fail("no CONTROL write while STATUS showed the core alive and not ready");
    end
    wait_core_ready(800);
    apb_read(ADDR_STATUS, status);
    if (check_fails(status[3:2] != epoch_before + 2'd1)) begin
      fail($sformatf("epoch %0d after a core reset, expected %0d", status[3:2], epoch_before + 2'd1));
    end
    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
    wait_host_drained(1000);
    check_control(1'b0);
    read_status(status);
    if (check_fails(status[4] != 1'b0)) fail($sformatf("STATUS %h after a core reset", status));
    if (check_fails(quiesce_expected)) fail("bench: QUIESCE still expected after a core reset");
  endtask

  // Core reset run: rst_n alone while quiesced and drained, and again in mid-drain with a drain to TX stalled
  // and a chain connecting. QUIESCE is cleared, CONTROL and STATUS bit 4 read 0, no cause is raised, and the
  // queued descriptors are discarded without a completion.
  task automatic quiesce_core_resets(int d);
    longint    seen;
    bit [31:0] status;
    bit [31:0] value;

    configure(3, 2047, 1);
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_idle(2000);
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    control_write(1'b1);
    wait_quiesced(now + 300, seen);
    check_irq_quiesced(1'b1);
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    irq_must_stay_low = 1'b1;
    core_reset_with_control(40, d + 1);
    wait_idle(2000);
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value[3:0] != 4'h0)) fail($sformatf("IRQ_STATUS %h after a core reset while quiesced", value));
    irq_must_stay_low = 1'b0;

    // mid-drain
    remote_policy[d + 2] = REMOTE_ACK;
    enqueue(d + 2);
    wait_idle(2000);
    tx_ready_percent = 0;
    for (int k = 0; k < 24; k++) enqueue(d + 2);
    remote_policy[d + 3] = REMOTE_IGNORE;
    for (int k = 0; k < 10; k++) enqueue(d + 3);
    wait_host_drained(1000);
    control_write(1'b1);
    tx_ready_percent = 40;
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (check_fails(status[4])) fail("STATUS bit 4 reads 1 with descriptors queued");
    end
    if (check_fails(model.held == 0)) fail("bench: nothing held for the reset in mid-drain");
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    irq_must_stay_low = 1'b1;
    $display("quiesce: core reset in mid-drain with %0d descriptors held", model.held);
    core_reset_with_control(30, d + 4);
    tx_ready_percent = 100;
    wait_idle(2000);
    apb_read(ADDR_IRQ_STATUS, value);
    if (check_fails(value[3:0] != 4'h0)) fail($sformatf("IRQ_STATUS %h after a core reset in mid-drain", value));
    irq_must_stay_low = 1'b0;
    check_counters();

    // a CONTROL write near the fall of rst_n
    apb_write(ADDR_IRQ_ENABLE, 32'hF);
    for (int i = 0; i < 8; i++) begin
      control_write_at_core_reset(-62.0 + 9.3 * i, d + 5);
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  // A CONTROL write setting QUIESCE with rst_n falling the given time from the pclk edge at which apb_pready
  // would rise. The order is free: the write ends with apb_pslverr or without, and QUIESCE is clear after the
  // reset either way, with no cause raised.
  task automatic control_write_at_core_reset(real offset_ns, int d);
    bit [31:0] value;
    bit [31:0] status;
    bit        error;
    bit        done;
    bit [1:0]  epoch_before;
    epoch_before = model.epoch;
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    irq_must_stay_low = 1'b1;
    @(posedge pclk);
    #(2.0);
    fork
      begin
        repeat (4) @(posedge pclk);
        #(2.0);
        apb_access(1'b1, ADDR_CONTROL, 32'h1, value, error, done);
      end
      begin
        #(68.0 + offset_ns);
        rst_n = 1'b0;
        model.core_reset();
        model.epoch = epoch_before + 2'd1;
      end
    join
    if (check_fails(!done)) fail("CONTROL write at the fall of rst_n never completes");
    $display("quiesce: CONTROL write with rst_n falling %0.1f ns from apb_pready ends with pslverr %b", offset_ns,
             error);
    wait_cycles(40);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    wait_core_ready(800);
    apb_read(ADDR_STATUS, status);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, status[3:2]);
    check_control(1'b0);
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_host_drained(200);
    wait_idle(2000);
    read_status(status);
    check_irq_quiesced(1'b0);
    irq_must_stay_low = 1'b0;
  endtask

  // presetn alone, released with a CONTROL write of the given value as the first access, which must end with
  // apb_pslverr because the APB side does not yet see the core alive. STATUS is then polled until it shows the
  // core alive.
  task automatic apb_reset_with_control(bit value);
    bit [31:0] status;
    int        polls;
    @(posedge pclk);
    #(3.1);
    presetn = 1'b0;
    registers.apb_reset();
    repeat (4) @(posedge pclk);
    #(0.3);
    if (check_fails(apb_irq !== 1'b0)) fail("apb_irq high during an APB reset");
    #(2.4);
    presetn = 1'b1;
    control_write(value, 1'b1);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1:0] != 2'b11 && polls < 10);
    if (check_fails(status[1:0] != 2'b11)) fail($sformatf("STATUS %h after an APB reset", status));
  endtask

  // APB reset run: presetn alone while quiesced and drained, while quiesced in mid-drain, and with QUIESCE clear,
  // then CONTROL writes cut off by presetn. The core stays quiesced and host_ready low, CONTROL and STATUS bit 4
  // read 1 again, IRQ_STATUS bit 3 is not set again, and a configuration write afterwards leaves QUIESCE set
  // (design review, Q3).
  task automatic quiesce_apb_resets(int d);
    int        c;
    longint    seen;
    longint    offered;
    bit [31:0] status;

    configure(3, 2047, 1);
    remote_policy[d] = REMOTE_ACK;
    enqueue(d);
    wait_idle(2000);
    control_write(1'b1);
    wait_quiesced(now + 300, seen);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    check_irq_pin(1'b1);
    enqueue(d);
    offered = now + 1;
    apb_reset_with_control(1'b0);
    check_control(1'b1);
    repeat (20) @(posedge pclk);
    check_irq_quiesced(1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    irq_must_stay_low = 1'b1;
    apb_write(ADDR_PRESCALE, model.prescale);
    apb_write(ADDR_TIMEOUT, model.timeout);
    apb_write(ADDR_MAX_RETRY, model.max_retry);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
    read_status(status);
    check_control(1'b1);
    check_irq_quiesced(1'b0);
    irq_must_stay_low = 1'b0;
    if (check_fails(host_queue.size() != 1)) fail("beat taken across an APB reset while quiesced");
    control_write(1'b0);
    check_beat_after_clear(offered, "APB reset");
    wait_idle(2000);

    // mid-drain: a chain connecting when presetn falls, acknowledged after the configuration is written again
    remote_policy[d + 1] = REMOTE_IGNORE;
    for (int k = 0; k < 8; k++) enqueue(d + 1);
    wait_host_drained(500);
    wait_connected_context(d + 1, c);
    apb_write(ADDR_IRQ_STATUS, 32'hF);
    control_write(1'b1);
    read_status(status);
    apb_reset_with_control(1'b0);
    check_control(1'b1);
    apb_write(ADDR_PRESCALE, model.prescale);
    apb_write(ADDR_TIMEOUT, model.timeout);
    apb_write(ADDR_MAX_RETRY, model.max_retry);
    apb_write(ADDR_IRQ_ENABLE, 32'h8);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
    read_status(status);
    if (check_fails(status[4])) fail("STATUS bit 4 reads 1 with a chain connecting");
    check_control(1'b1);
    send_ack(c, 0);
    wait_quiesced(now + 500, seen);
    check_irq_quiesced(1'b1);
    check_irq_pin(1'b1);
    apb_write(ADDR_IRQ_STATUS, 32'h8);
    check_irq_pin(1'b0);
    control_write(1'b0);

    // QUIESCE clear: a CONTROL write as the first access sets nothing
    apb_reset_with_control(1'b1);
    check_control(1'b0);
    apb_write(ADDR_PRESCALE, model.prescale);
    apb_write(ADDR_TIMEOUT, model.timeout);
    apb_write(ADDR_MAX_RETRY, model.max_retry);
    wait_cycles(100);
    model.configure(registers.prescale, registers.timeout, registers.max_retry, model.epoch);
    remote_policy[d + 2] = REMOTE_ACK;
    enqueue(d + 2);
    wait_host_drained(200);
    wait_idle(2000);
    check_control(1'b0);

    // CONTROL writes cut off by presetn set and clear nothing
    control_write_cut(1'b1);
    check_control(1'b0);
    enqueue(d + 2);
    wait_host_drained(200);
    wait_idle(2000);
    control_write(1'b1);
    wait_quiesced(now + 300, seen);
    control_write_cut(1'b0);
    check_control(1'b1);
    enqueue(d + 2);
    offered = now + 1;
    wait_cycles(100);
    read_status(status);
    if (check_fails(host_queue.size() != 1)) fail("beat taken after a clearing CONTROL write cut off by an APB reset");
    control_write(1'b0);
    check_beat_after_clear(offered, "cut write");
    wait_idle(2000);
    check_counters();
  endtask

  // A CONTROL write whose access phase has begun when presetn falls, a cycle before apb_pready would rise
  task automatic control_write_cut(bit value);
    bit [31:0] junk;
    bit        error;
    bit        done;
    fork
      begin
        apb_access(1'b1, ADDR_CONTROL, {31'd0, value}, junk, error, done);
        if (check_fails(done)) begin
          fail("CONTROL write completes across an APB reset");
        end
      end
      begin
        @(posedge pclk);
        apb_reset_pulse(3, 6.0, 2.2);
      end
    join
  endtask

  // Random run: QUIESCE set in random traffic with random readies and answers, STATUS read until quiesced and
  // on while transport work goes on, then cleared, and the traffic drained
  task automatic quiesce_random();
    bit [31:0] status;
    longint    seen;
    remote_ack_percent = 70;
    remote_retry_percent = 10;
    remote_fatal_percent = 10;
    remote_second_percent = 25;
    cpl_ready_percent = 60;
    tx_ready_percent = 60;
    conn_ready_percent = 70;
    host_random_percent = 60;
    wait_cycles(1500);
    control_write(1'b1);
    wait_quiesced(now + 30000, seen);
    $display("quiesce: random traffic quiesced %0d cycles after QUIESCE", seen - control_first_edge);
    for (int i = 0; i < 30; i++) read_status(status);
    control_write(1'b0);
    wait_cycles(1500);
    host_random_percent = 0;
    cpl_ready_percent = 100;
    tx_ready_percent = 100;
    conn_ready_percent = 100;
    wait_idle(8000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  function void finish_run();
    $display("FIGURE cycles %0d", now);
    $display("FIGURE checks_%s %0d", test_name, model.checks);
    $display("run %s: %0d host enqueues, %0d transport events, %0d connect requests, %0d completions, %0d TX words, %0d pass-through beats checked",
             test_name, host_accepts, event_accepts, connect_outputs, cpl_outputs, tx_outputs, pass_checked);
    if (model.failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d check(s) failed, first: %s", model.failures, model.first_failure);
      $error("%0d check(s) failed", model.failures);
      $finish;
    end
  endfunction

  initial begin
    model = new();
    model.trace = $test$plusargs("trace");
    registers = new();
    test_name = "normal";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_cycles = 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // inputs before reset acts
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    host_valid = 1'b0;
    host_desc = '0;
    host_dest = '0;
    tev_valid = 1'b0;
    tev_data = '0;
    cpl_ready = 1'b0;
    tx_ready = 1'b0;
    conn_ready = 1'b0;
    rxp_data = '0;
    rxp_side = '0;
    rxp_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int i = 0; i < 4; i++) begin
      rxp_data_history[i] = '0;
      rxp_side_history[i] = '0;
      rxp_valid_history[i] = 1'b0;
    end
    sequence_number = '0;
    host_dest_offered = -1;
    apb_busy = 1'b0;
    host_taken = 1'b0;
    tev_taken = 1'b0;
    tev_dest_offered = -1;
    response_first = 1'b0;
    host_accepts = 0;
    event_accepts = 0;
    cpl_outputs = 0;
    tx_outputs = 0;
    connect_outputs = 0;
    measure_intake = 1'b0;
    measure_flush = 1'b0;
    intake_handshakes = 0;
    intake_first = -1;
    intake_last = -1;
    flush_outputs = 0;
    flush_first = -1;
    flush_last = -1;
    core_release_edge = 1000000000;
    core_in_reset = 1'b1;
    reset_edges = 0;
    apb_in_reset = 1'b1;
    irq_must_stay_low = 1'b0;
    check_handshakes_in_reset = 1'b1;
    pass_checked = 0;
    pass_enable = 1'b1;
    test_clocking = 1'b0;
    pclk_hold = 1'b0;
    quiesce_expected = 1'b0;
    quiesce_low_from = -1;
    control_first_edge = -1;
    control_apb_cycle = -1;
    control_value = 1'b0;
    control_writes = 0;
    quiesced_seen = 1'b0;
    last_exit_edge = 0;
    timeout_completions = 0;
    clk_rise_time = 0;
    pclk_rise_time = 0;
    default_settings();

    start_block();
    run_test(test_name);
    finish_run();
  end

endmodule
