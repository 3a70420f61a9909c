// Intake of host enqueues, transport events and timeouts
//
// Each stream lands in a two-entry buffer behind its port register, and the
// arbiter moves one event per cycle into the tracker's input register, in
// round-robin order tev, timeout, host. Host enqueues wait while a timeout
// waits, here or in the sweeper. The intake counts the tracker entries
// that it has handed out, and the host entries and free descriptors that it
// has accepted, so it never takes an event that the tracker or the chain
// manager cannot hold.

module eru_intake
  import eru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_ready,
  input  logic        quiesce,

  // Host enqueue port
  input  logic        host_valid,
  input  logic [63:0] host_desc,
  input  logic [8:0]  host_dest,
  output logic        host_ready,

  // Transport event port
  input  logic        tev_valid,
  input  logic [63:0] tev_data,
  output logic        tev_ready,

  // Timeouts from the sweeper
  input  logic        timeout_valid,
  input  logic [8:0]  timeout_context,
  input  logic [1:0]  timeout_generation,
  output logic        timeout_ready,
  input  logic        timeout_waiting,

  // Tracker
  output logic        event_valid,
  output event_t      event_data,
  input  logic [$clog2(TRACKER_DEPTH+1)-1:0] retire_count,
  input  logic [$clog2(TRACKER_DEPTH+1)-1:0] retire_host_count,

  // Descriptor credits from the chain manager
  input  logic        desc_credit_return_valid,
  input  logic [9:0]  desc_credit_return_count,

  // Counter pulses
  output logic        count_host,
  output logic        count_tev,
  output logic        count_drop
);

  localparam int COUNT_BITS = $clog2(TRACKER_DEPTH + 1);
  localparam int HOST_LIMIT = TRACKER_DEPTH - 4;
  localparam int DESCRIPTORS = 512;

  // Arbiter request and grant bits
  localparam int TEV = 0;
  localparam int TIMEOUT = 1;
  localparam int HOST = 2;

  typedef struct packed {
    logic [63:0] desc;
    logic [8:0] dest;
  } host_entry_t;

  typedef struct packed {
    logic [8:0] context_index;
    logic [1:0] generation;
  } timeout_entry_t;

  // Transport event without its reserved bits, which are never read
  typedef struct packed {
    logic [3:0] kind;
    logic [8:0] context_index;
    logic [7:0] generation;
    logic retryable;
    logic [7:0] code;
    logic [23:0] remote_id;
  } tev_entry_t;

  // Port registers
  logic        host_ready_q;
  logic        host_ready_presented;
  logic        host_valid_pin;
  host_entry_t host_pin;
  logic        tev_ready_q;
  logic        tev_ready_presented;
  logic        tev_valid_pin;
  tev_entry_t  tev_pin;
  logic        timeout_ready_q;

  logic host_arrived;
  logic tev_arrived;
  logic timeout_arrived;

  assign host_ready = host_ready_q & core_reset_n;
  assign tev_ready = tev_ready_q & core_reset_n;
  assign timeout_ready = timeout_ready_q;

  always_ff @(posedge clk) begin
    host_valid_pin <= host_valid;
    host_pin.desc <= host_desc;
    host_pin.dest <= host_dest;
    tev_valid_pin <= tev_valid;
    tev_pin <= tev_entry_t'(tev_data[63:10]);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      host_ready_presented <= 1'b0;
      tev_ready_presented <= 1'b0;
    end
    else begin
      host_ready_presented <= host_ready_q;
      tev_ready_presented <= tev_ready_q;
    end
  end

  assign host_arrived = host_valid_pin & host_ready_presented;
  assign tev_arrived = tev_valid_pin & tev_ready_presented;
  assign timeout_arrived = timeout_valid & timeout_ready_q;

  // Buffers behind the port registers
  //
  // A stream's item waits in its port register for one cycle and moves into
  // the two-entry buffer if the arbiter does not take it. The copy into the
  // buffer's tail is made whether or not the arbiter takes the item, to keep
  // the grant off the buffer's write enable, and only the count follows the
  // grant.

  host_entry_t    host_buffer [2];
  logic [1:0]     host_buffer_count;
  logic           host_buffer_head;
  tev_entry_t     tev_buffer [2];
  logic [1:0]     tev_buffer_count;
  logic           tev_buffer_head;
  timeout_entry_t timeout_buffer [2];
  logic [1:0]     timeout_buffer_count;
  logic           timeout_buffer_head;
  timeout_entry_t timeout_pin;

  assign timeout_pin.context_index = timeout_context;
  assign timeout_pin.generation = timeout_generation;

  // Heads seen by the arbiter
  logic           host_pending;
  host_entry_t    host_head;
  logic           tev_pending;
  tev_entry_t     tev_head;
  logic           timeout_pending;
  timeout_entry_t timeout_head;

  assign host_pending = (host_buffer_count != 2'd0) | host_arrived;
  assign host_head = (host_buffer_count != 2'd0) ? host_buffer[host_buffer_head] : host_pin;
  assign tev_pending = (tev_buffer_count != 2'd0) | tev_arrived;
  assign tev_head = (tev_buffer_count != 2'd0) ? tev_buffer[tev_buffer_head] : tev_pin;

  // The timeout stream has no port register: its buffer is its skid
  assign timeout_pending = timeout_buffer_count != 2'd0;
  assign timeout_head = timeout_buffer[timeout_buffer_head];

  // Admission limits
  logic [COUNT_BITS-1:0] entries_used;
  logic [COUNT_BITS-1:0] host_entries_used;
  logic [9:0]            desc_credits;
  logic                  tracker_space;

  // A retire reported in this cycle has already freed its entry
  assign tracker_space = (entries_used < COUNT_BITS'(TRACKER_DEPTH)) | (retire_count != '0);

  // Round-robin arbiter
  logic       tev_known;
  logic [2:0] request;
  logic [2:0] grant;
  logic [2:0] priority_first;

  assign tev_known = (tev_head.kind == TEV_CONNECT_ACK) | (tev_head.kind == TEV_TARGET_ERROR);

  // An unknown transport event is dropped and needs no tracker entry
  assign request[TEV] = tev_pending & (tracker_space | ~tev_known);
  assign request[TIMEOUT] = timeout_pending & tracker_space;
  // A host enqueue never enters ahead of a timeout that is due, so that the
  // timeout's latency stays bounded under a sustained host load
  assign request[HOST] = host_pending & tracker_space & ~timeout_pending & ~timeout_waiting;

  always_comb begin
    grant = 3'b000;
    if (priority_first[TEV]) begin
      if (request[TEV]) begin
        grant[TEV] = 1'b1;
      end
      else if (request[TIMEOUT]) begin
        grant[TIMEOUT] = 1'b1;
      end
      else if (request[HOST]) begin
        grant[HOST] = 1'b1;
      end
    end
    else if (priority_first[TIMEOUT]) begin
      if (request[TIMEOUT]) begin
        grant[TIMEOUT] = 1'b1;
      end
      else if (request[HOST]) begin
        grant[HOST] = 1'b1;
      end
      else if (request[TEV]) begin
        grant[TEV] = 1'b1;
      end
    end
    else begin
      if (request[HOST]) begin
        grant[HOST] = 1'b1;
      end
      else if (request[TEV]) begin
        grant[TEV] = 1'b1;
      end
      else if (request[TIMEOUT]) begin
        grant[TIMEOUT] = 1'b1;
      end
    end
  end

  // Rotate past the winner
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      priority_first <= 3'b001;
    end
    else if (grant != 3'b000) begin
      priority_first <= {grant[1:0], grant[2]};
    end
  end

  // Buffer updates
  logic [1:0] host_buffer_count_next;
  logic [1:0] tev_buffer_count_next;
  logic [1:0] timeout_buffer_count_next;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      host_buffer_count <= 2'd0;
      host_buffer_head <= 1'b0;
      tev_buffer_count <= 2'd0;
      tev_buffer_head <= 1'b0;
      timeout_buffer_count <= 2'd0;
      timeout_buffer_head <= 1'b0;
    end
    else begin
      host_buffer_count <= host_buffer_count_next;
      tev_buffer_count <= tev_buffer_count_next;
      timeout_buffer_count <= timeout_buffer_count_next;
      if (grant[HOST] && host_buffer_count != 2'd0) begin
        host_buffer_head <= ~host_buffer_head;
      end
      if (grant[TEV] && tev_buffer_count != 2'd0) begin
        tev_buffer_head <= ~tev_buffer_head;
      end
      if (grant[TIMEOUT]) begin
        timeout_buffer_head <= ~timeout_buffer_head;
      end
    end
  end

  // Host buffer
  logic host_to_buffer;
  logic host_from_buffer;

  assign host_from_buffer = grant[HOST] & (host_buffer_count != 2'd0);
  assign host_to_buffer = host_arrived & ~(grant[HOST] & (host_buffer_count == 2'd0));

  always_comb begin
    host_buffer_count_next = host_buffer_count;
    if (host_to_buffer && !host_from_buffer) begin
      host_buffer_count_next = host_buffer_count + 2'd1;
    end
    else if (!host_to_buffer && host_from_buffer) begin
      host_buffer_count_next = host_buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (host_arrived) begin
      host_buffer[host_buffer_head ^ host_buffer_count[0]] <= host_pin;
    end
  end

  // Transport event buffer
  logic tev_to_buffer;
  logic tev_from_buffer;

  assign tev_from_buffer = grant[TEV] & (tev_buffer_count != 2'd0);
  assign tev_to_buffer = tev_arrived & ~(grant[TEV] & (tev_buffer_count == 2'd0));

  always_comb begin
    tev_buffer_count_next = tev_buffer_count;
    if (tev_to_buffer && !tev_from_buffer) begin
      tev_buffer_count_next = tev_buffer_count + 2'd1;
    end
    else if (!tev_to_buffer && tev_from_buffer) begin
      tev_buffer_count_next = tev_buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tev_arrived) begin
      tev_buffer[tev_buffer_head ^ tev_buffer_count[0]] <= tev_pin;
    end
  end

  // Timeout buffer
  always_comb begin
    timeout_buffer_count_next = timeout_buffer_count;
    if (timeout_arrived && !grant[TIMEOUT]) begin
      timeout_buffer_count_next = timeout_buffer_count + 2'd1;
    end
    else if (!timeout_arrived && grant[TIMEOUT]) begin
      timeout_buffer_count_next = timeout_buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_arrived) begin
      timeout_buffer[timeout_buffer_head ^ timeout_buffer_count[0]] <= timeout_pin;
    end
  end

  // Ready flops
  //
  // The next cycle may bring one more arrival while ready is high, so ready
  // stays high only while the buffer will hold at most one item besides it.
  // Host enqueues are counted against the credits and the host-entry cap at
  // acceptance, and ready also keeps room for that unseen arrival.

  logic                  host_ready_next;
  logic                  tev_ready_next;
  logic                  timeout_ready_next;
  logic [9:0]            desc_credits_next;
  logic [COUNT_BITS-1:0] host_entries_next;
  logic                  host_room;

  assign desc_credits_next = desc_credits - 10'(host_arrived) + (desc_credit_return_valid ? desc_credit_return_count : 10'd0);
  assign host_entries_next = host_entries_used + COUNT_BITS'(host_arrived) - retire_host_count;
  assign host_room = (desc_credits_next > 10'(host_ready_q)) & (host_entries_next + COUNT_BITS'(host_ready_q) < COUNT_BITS'(HOST_LIMIT));
  assign host_ready_next = core_ready & ~quiesce & host_room & ({1'b0, host_buffer_count_next} + {2'b0, host_ready_q} <= 3'd1);
  assign tev_ready_next = core_ready & ({1'b0, tev_buffer_count_next} + {2'b0, tev_ready_q} <= 3'd1);
  assign timeout_ready_next = core_ready & (timeout_buffer_count_next <= 2'd1);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      host_ready_q <= 1'b0;
      tev_ready_q <= 1'b0;
      timeout_ready_q <= 1'b0;
    end
    else begin
      host_ready_q <= host_ready_next;
      tev_ready_q <= tev_ready_next;
      timeout_ready_q <= timeout_ready_next;
    end
  end

  // Event to the tracker
  event_t next_event;
  logic   next_event_valid;

  always_comb begin
    next_event = '0;
    next_event_valid = 1'b0;
    if (grant[HOST]) begin
      next_event_valid = 1'b1;
      next_event.kind = EVENT_ENQUEUE;
      next_event.dest = host_head.dest;
      next_event.info = host_head.desc;
    end
    else if (grant[TIMEOUT]) begin
      next_event_valid = 1'b1;
      next_event.kind = EVENT_TIMEOUT;
      next_event.context_index = timeout_head.context_index;
      next_event.generation = {6'b0, timeout_head.generation};
      next_event.info = {55'b0, 1'b1, STATUS_TIMEOUT};
    end
    else if (grant[TEV]) begin
      next_event_valid = tev_known;
      next_event.context_index = tev_head.context_index;
      next_event.generation = tev_head.generation;
      if (tev_head.kind == TEV_CONNECT_ACK) begin
        next_event.kind = EVENT_ACK;
        next_event.info = {40'b0, tev_head.remote_id};
      end
      else begin
        next_event.kind = EVENT_ERROR;
        next_event.info = {55'b0, tev_head.retryable, tev_head.code};
        // a zero error code is reported as code 1
        if (tev_head.code == 8'h00) begin
          next_event.info[7:0] = 8'h01;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_valid <= 1'b0;
    end
    else begin
      event_valid <= next_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_data <= next_event;
  end

  // Entry and credit counts
  logic event_admitted;

  assign event_admitted = next_event_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entries_used <= '0;
      host_entries_used <= '0;
      desc_credits <= 10'(DESCRIPTORS);
    end
    else begin
      entries_used <= entries_used + COUNT_BITS'(event_admitted) - retire_count;
      host_entries_used <= host_entries_next;
      desc_credits <= desc_credits_next;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_host <= 1'b0;
      count_tev <= 1'b0;
      count_drop <= 1'b0;
    end
    else begin
      count_host <= host_arrived;
      count_tev <= tev_arrived;
      count_drop <= grant[TEV] & ~tev_known;
    end
  end

endmodule
