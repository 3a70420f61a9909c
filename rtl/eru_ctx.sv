// Context pipeline, free map and connect requests
//
// An issue reads both macros of the context's bank. The read data are
// registered, checked and corrected over two stages, the event is applied in
// the third and the re-encoded word is written back exactly four cycles after
// the issue, in the slot that the tracker reserved. The free map supplies the
// lowest free context as the candidate of the next enqueue, and connect
// requests leave through a queue in front of the conn port register.

module eru_ctx
  import eru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Initialization pass
  input  logic                  init_start,
  output logic                  init_done,

  // Configuration and time
  input  logic [1:0]            epoch,
  input  logic [3:0]            max_retry,
  input  logic [12:0]           now,

  // Candidate context and queue space for the tracker
  output logic                  candidate_valid,
  output logic [8:0]            candidate_context,
  output logic                  free_map_empty,
  output logic                  arm_space,
  output logic                  conn_space,

  // Context work from the tracker
  input  logic                  ctx_issue_valid,
  input  event_kind_e           ctx_issue_kind,
  input  logic [ENTRY_BITS-1:0] ctx_issue_entry,
  input  logic                  ctx_issue_candidate,
  input  logic [8:0]            ctx_issue_context,
  input  logic [7:0]            ctx_issue_generation,
  input  logic [23:0]           ctx_issue_info,
  input  logic [8:0]            ctx_issue_dest,

  // Outcome to the tracker
  output logic                  resolve_valid,
  output logic [ENTRY_BITS-1:0] resolve_entry,
  output logic                  resolve_drop,
  output chain_kind_e           resolve_kind,
  output logic [8:0]            resolve_dest,

  // Enqueue result from the chain manager
  input  logic                  enq_result_valid,
  input  logic                  enq_result_idle,

  // Deadline arms to the sweeper
  output logic                  arm_valid,
  output logic [8:0]            arm_context,
  output logic [1:0]            arm_generation,
  input  logic                  arm_pop,

  // Connect request port
  output logic                  conn_valid,
  output logic [31:0]           conn_data,
  input  logic                  conn_ready,

  // Error injection into the context macros
  input  logic                  errinj_load,
  input  logic                  errinj_enable,
  input  logic [2:0]            errinj_macro,
  input  logic [5:0]            errinj_bit_a,
  input  logic [5:0]            errinj_bit_b,
  input  logic                  errinj_double,
  output logic                  errinj_used,

  // Counter and interrupt pulses
  output logic                  count_drop,
  output logic                  count_teardown,
  output logic                  count_connect,
  output logic                  error_corrected,
  output logic                  error_uncorrectable
);

  localparam int QUEUE_DEPTH = 4;

  // Initialization pass, from the cycle after the first one with init_start
  logic [7:0] init_address;
  logic       init_write;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      init_address <= '0;
      init_write <= 1'b0;
      init_done <= 1'b0;
    end
    else if (init_write) begin
      init_address <= init_address + 8'd1;
      init_write <= init_address != 8'hFF;
      init_done <= init_address == 8'hFF;
    end
    else if (init_start && !init_done) begin
      init_write <= 1'b1;
    end
  end

  // Pipeline stages
  typedef struct packed {
    logic valid;
    logic read;
    event_kind_e kind;
    logic [ENTRY_BITS-1:0] entry;
    logic candidate;
    logic [8:0] context_index;
    logic [7:0] generation;
    logic [23:0] info;
    logic [8:0] dest;
    logic reserved;
  } stage_t;

  stage_t first;
  stage_t second;
  stage_t third;
  stage_t issue;

  logic [127:0] second_code;
  logic [119:0] third_data;
  logic [7:0]   third_syndrome;
  logic         third_idle;

  // Issue as seen by the pipeline
  assign issue.valid = ctx_issue_valid;
  assign issue.read = ctx_issue_valid & ((ctx_issue_kind != EVENT_ENQUEUE) | ctx_issue_candidate);
  assign issue.kind = ctx_issue_kind;
  assign issue.entry = ctx_issue_entry;
  assign issue.candidate = ctx_issue_candidate;
  assign issue.context_index = ctx_issue_context;
  assign issue.generation = ctx_issue_generation;
  assign issue.info = ctx_issue_info;
  assign issue.dest = ctx_issue_dest;

  // An operation that may connect and arm holds a slot in both queues
  assign issue.reserved = ctx_issue_valid & (((ctx_issue_kind == EVENT_ENQUEUE) & ctx_issue_candidate) | ((ctx_issue_kind == EVENT_ERROR) & ctx_issue_info[8]) | (ctx_issue_kind == EVENT_TIMEOUT));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      first <= '0;
      second <= '0;
      third <= '0;
    end
    else begin
      first <= issue;
      second <= first;
      third <= second;
    end
  end

  // Read data of both banks
  logic [63:0] read_low [2];
  logic [63:0] read_high [2];

  // Read data are taken only in the cycle after their own read
  always_ff @(posedge clk) begin
    if (first.read) begin
      second_code <= {read_high[first.context_index[0]], read_low[first.context_index[0]]};
    end
  end

  // Syndrome stage
  always_ff @(posedge clk) begin
    third_data <= second_code[119:0];
    third_syndrome <= ctx_syndrome(second_code);
    third_idle <= enq_result_valid & enq_result_idle;
  end

  // Correction and the event
  ctx_decoded_t decoded;
  ctx_word_t    word;
  ctx_word_t    new_word;
  logic         corrected;
  logic         uncorrectable;
  logic         generation_match;
  logic         timeout_match;
  logic         context_live;
  logic         retry_left;
  logic         enqueue_use;
  logic         act;
  logic         reconnect;
  logic         teardown;
  logic         write_word;
  logic         connect;
  logic         release_context;

  assign decoded = ctx_correct(third_data, third_syndrome);
  assign word = ctx_word_t'(decoded.data);
  assign corrected = third.read & decoded.corrected;
  assign uncorrectable = third.read & decoded.uncorrectable;

  assign generation_match = (third.generation[7:6] == epoch) & (third.generation[5:0] == word.count);
  assign timeout_match = third.generation[1:0] == word.count[1:0];
  assign context_live = (word.state == CTX_CONNECTING) | (word.state == CTX_CONNECTED);
  assign retry_left = word.retry < max_retry;

  always_comb begin
    act = 1'b0;
    reconnect = 1'b0;
    case (third.kind)
      EVENT_ACK: act = (word.state == CTX_CONNECTING) & generation_match;
      EVENT_ERROR: begin
        act = context_live & generation_match;
        reconnect = third.info[8] & retry_left;
      end
      EVENT_TIMEOUT: begin
        act = (word.state == CTX_CONNECTING) & timeout_match;
        reconnect = retry_left;
      end
      default: act = 1'b0;
    endcase
    act = act & third.valid & ~uncorrectable;
    reconnect = reconnect & act;
  end

  assign enqueue_use = third.valid & third.candidate & third_idle & ~uncorrectable;
  assign teardown = act & (third.kind != EVENT_ACK) & ~reconnect;
  assign write_word = enqueue_use | act;
  assign connect = enqueue_use | reconnect;
  assign release_context = (third.valid & third.candidate & ~enqueue_use) | teardown;

  always_comb begin
    new_word = word;
    new_word.reserved = '0;
    if (enqueue_use) begin
      new_word.state = CTX_CONNECTING;
      new_word.dest = third.dest;
      new_word.count = word.count + 6'd1;
      new_word.retry = 4'd0;
      new_word.remote_id = '0;
      new_word.connect_time = now;
    end
    else if (reconnect) begin
      new_word.state = CTX_CONNECTING;
      new_word.count = word.count + 6'd1;
      new_word.retry = word.retry + 4'd1;
      new_word.last_error = third.info[7:0];
      new_word.connect_time = now;
    end
    else if (teardown) begin
      new_word.state = CTX_FREE;
      new_word.last_error = third.info[7:0];
    end
    else begin
      new_word.state = CTX_CONNECTED;
      new_word.remote_id = third.info[23:0];
    end
  end

  // Write-back stage
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_address;
  ctx_word_t   write_word_data;
  logic        release_valid;
  logic [8:0]  release_index;
  logic        push_valid;
  conn_request_t push_request;
  logic        reserved_unused;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
      release_valid <= 1'b0;
      push_valid <= 1'b0;
      reserved_unused <= 1'b0;
    end
    else begin
      write_valid <= write_word;
      release_valid <= release_context;
      push_valid <= connect;
      reserved_unused <= third.reserved & ~connect;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= third.context_index[0];
    write_address <= third.context_index[8:1];
    write_word_data <= new_word;
    release_index <= third.context_index;
    push_request.kind <= enqueue_use ? CONN_CONNECT : CONN_RECONNECT;
    push_request.attempt <= enqueue_use ? 4'd0 : new_word.retry;
    push_request.dest <= enqueue_use ? third.dest : word.dest;
    push_request.context_index <= third.context_index;
    push_request.generation <= {epoch, new_word.count};
  end

  // Outcome to the tracker
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      resolve_valid <= 1'b0;
    end
    else begin
      resolve_valid <= third.valid & (third.kind != EVENT_ENQUEUE);
    end
  end

  always_ff @(posedge clk) begin
    resolve_entry <= third.entry;
    resolve_drop <= ~act;
    resolve_dest <= word.dest;
    if (third.kind == EVENT_ACK) begin
      resolve_kind <= CHAIN_ACK;
    end
    else if (reconnect) begin
      resolve_kind <= CHAIN_RECONNECT;
    end
    else begin
      resolve_kind <= CHAIN_TEARDOWN;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_drop <= 1'b0;
      count_teardown <= 1'b0;
      error_corrected <= 1'b0;
      error_uncorrectable <= 1'b0;
    end
    else begin
      count_drop <= third.valid & (third.kind != EVENT_ENQUEUE) & ~act;
      count_teardown <= teardown;
      error_corrected <= corrected;
      error_uncorrectable <= uncorrectable;
    end
  end

  // Error injection: flip chosen bits of the next write to the chosen macro
  logic       inject_armed;
  logic [1:0] inject_macro;
  logic [5:0] inject_bit_a;
  logic [5:0] inject_bit_b;
  logic       inject_double;
  logic       inject_now;

  assign inject_now = inject_armed & write_valid & (inject_macro[1] == write_bank);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      inject_armed <= 1'b0;
      errinj_used <= 1'b0;
    end
    else begin
      errinj_used <= inject_now;
      if (errinj_load) begin
        inject_armed <= errinj_enable & ~errinj_macro[2];
      end
      else if (inject_now) begin
        inject_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (errinj_load) begin
      inject_macro <= errinj_macro[1:0];
      inject_bit_a <= errinj_bit_a;
      inject_bit_b <= errinj_bit_b;
      inject_double <= errinj_double;
    end
  end

  // Encoded write word
  logic [127:0] write_code;
  logic [63:0]  inject_mask;

  always_comb begin
    inject_mask = '0;
    inject_mask[inject_bit_a] = 1'b1;
    if (inject_double) begin
      inject_mask[inject_bit_b] = 1'b1;
    end
    write_code = ctx_encode(write_word_data);
    if (inject_now && !inject_macro[0]) begin
      write_code[63:0] = write_code[63:0] ^ inject_mask;
    end
    if (inject_now && inject_macro[0]) begin
      write_code[127:64] = write_code[127:64] ^ inject_mask;
    end
  end

  // Context macros, both banks
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [7:0]  macro_address [2];
  logic [63:0] macro_low_data [2];
  logic [63:0] macro_high_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      macro_enable[bank] = 1'b0;
      macro_write[bank] = 1'b0;
      macro_address[bank] = ctx_issue_context[8:1];
      macro_low_data[bank] = write_code[63:0];
      macro_high_data[bank] = write_code[127:64];
      if (init_write) begin
        macro_enable[bank] = 1'b1;
        macro_write[bank] = 1'b1;
        macro_address[bank] = init_address;
        macro_low_data[bank] = '0;
        macro_high_data[bank] = '0;
      end
      else if (write_valid && write_bank == bank[0]) begin
        macro_enable[bank] = 1'b1;
        macro_write[bank] = 1'b1;
        macro_address[bank] = write_address;
      end
      else if (issue.read && ctx_issue_context[0] == bank[0]) begin
        macro_enable[bank] = 1'b1;
      end
    end
  end

  eru_sram_256x64 u_mem_b0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[0]),
    .we_in   (macro_write[0]),
    .addr_in (macro_address[0]),
    .wd_in   (macro_low_data[0]),
    .rd_out  (read_low[0])
  );

  eru_sram_256x64 u_mem_b0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[0]),
    .we_in   (macro_write[0]),
    .addr_in (macro_address[0]),
    .wd_in   (macro_high_data[0]),
    .rd_out  (read_high[0])
  );

  eru_sram_256x64 u_mem_b1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[1]),
    .we_in   (macro_write[1]),
    .addr_in (macro_address[1]),
    .wd_in   (macro_low_data[1]),
    .rd_out  (read_low[1])
  );

  eru_sram_256x64 u_mem_b1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable[1]),
    .we_in   (macro_write[1]),
    .addr_in (macro_address[1]),
    .wd_in   (macro_high_data[1]),
    .rd_out  (read_high[1])
  );

  // Free map and candidate
  //
  // A claim clears its bit when the issue register carries it, so the
  // candidate register is stale in that cycle and the next one, and is not
  // offered then.
  logic [CONTEXTS-1:0] free_map;
  logic                claim_now;
  logic                claim_last;
  logic                lowest_found;
  logic [8:0]          lowest_index;

  assign claim_now = ctx_issue_valid & ctx_issue_candidate;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_map <= '1;
    end
    else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (claim_now && ctx_issue_context == 9'(c)) begin
          free_map[c] <= 1'b0;
        end
        else if (release_valid && release_index == 9'(c)) begin
          free_map[c] <= 1'b1;
        end
      end
    end
  end

  // Lowest free context, by groups of eight
  logic [63:0] group_any;
  logic [2:0]  group_lowest [64];
  logic        group_found;
  logic [5:0]  group_index;

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      group_any[g] = free_map[g*8 +: 8] != 8'd0;
      group_lowest[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free_map[g*8 + b]) begin
          group_lowest[g] = 3'(b);
        end
      end
    end
    group_found = group_any != '0;
    group_index = 6'd0;
    for (int g = 63; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = 6'(g);
      end
    end
    lowest_found = group_found;
    lowest_index = {group_index, group_lowest[group_index]};
  end

  logic candidate_found;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      candidate_found <= 1'b0;
      claim_last <= 1'b0;
      candidate_context <= '0;
    end
    else begin
      candidate_found <= lowest_found;
      claim_last <= claim_now;
      candidate_context <= lowest_index;
    end
  end

  assign candidate_valid = candidate_found & ~claim_now & ~claim_last;
  assign free_map_empty = ~candidate_found;

  // Queue credits
  //
  // Each operation that may connect reserves one connect queue slot and one
  // arm queue slot at issue and gives back the ones it does not use at the
  // write-back. The tracker sees the count one cycle late, so it asks for two.
  logic [2:0] conn_credit;
  logic [2:0] arm_credit;
  logic [2:0] conn_credit_next;
  logic [2:0] arm_credit_next;
  logic       conn_slot_freed;

  assign arm_credit_next = arm_credit - 3'(issue.reserved) + 3'(reserved_unused) + 3'(arm_pop);
  assign conn_credit_next = conn_credit - 3'(issue.reserved) + 3'(reserved_unused) + 3'(conn_slot_freed);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      arm_credit <= 3'(QUEUE_DEPTH);
      conn_credit <= 3'(QUEUE_DEPTH);
      arm_space <= 1'b0;
      conn_space <= 1'b0;
    end
    else begin
      arm_credit <= arm_credit_next;
      conn_credit <= conn_credit_next;
      arm_space <= arm_credit_next >= 3'd2;
      conn_space <= conn_credit_next >= 3'd2;
    end
  end

  // Arm
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      arm_valid <= 1'b0;
    end
    else begin
      arm_valid <= connect;
    end
  end

  always_ff @(posedge clk) begin
    arm_context <= third.context_index;
    arm_generation <= new_word.count[1:0];
  end

  // Connect queue and port register
  conn_request_t conn_queue [QUEUE_DEPTH];
  logic [2:0]    conn_count;
  logic [1:0]    conn_head;
  logic          port_load;
  logic          load_from_queue;
  logic          load_direct;
  logic          conn_port_valid;

  assign port_load = ~conn_port_valid | conn_ready;
  assign load_from_queue = port_load & (conn_count != 3'd0);
  assign load_direct = port_load & (conn_count == 3'd0) & push_valid;
  assign conn_slot_freed = load_from_queue | load_direct;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      conn_count <= '0;
      conn_head <= '0;
      conn_port_valid <= 1'b0;
    end
    else begin
      conn_count <= conn_count + {2'b0, push_valid & ~load_direct} - {2'b0, load_from_queue};
      if (load_from_queue) begin
        conn_head <= conn_head + 2'd1;
      end
      if (port_load) begin
        conn_port_valid <= load_from_queue | load_direct;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && !load_direct) begin
      conn_queue[conn_head + conn_count[1:0]] <= push_request;
    end
    if (load_from_queue) begin
      conn_data <= conn_queue[conn_head];
    end
    else if (load_direct) begin
      conn_data <= push_request;
    end
  end

  // Valid is masked by the asynchronously asserted reset, as ready is at the input
  // ports, so that no transfer completes in reset before an edge has cleared the port flop
  assign conn_valid = conn_port_valid & core_reset_n;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_connect <= 1'b0;
    end
    else begin
      count_connect <= conn_port_valid & conn_ready;
    end
  end

  // Checks

  // Write-back exactly four cycles after the issue that read the word
  write_distance: assert property (@(posedge clk) disable iff (!core_reset_n) write_valid |-> $past(issue.read, 4) && $past(ctx_issue_context, 4) == {write_address, write_bank});

  // Every read at issue ends four cycles later, seven after the handshake, in a write of the same word at the
  // macro pins, a dropped event, or an enqueue's released candidate. Issues cut off by a core reset are left out.
  write_after_issue: assert property (@(posedge clk) disable iff (!core_reset_n)
    $past(issue.read, 4) && $past(core_reset_n, 4) && $past(core_reset_n, 3) && $past(core_reset_n, 2) && $past(core_reset_n, 1) |->
      (macro_enable[$past(ctx_issue_context[0], 4)] && macro_write[$past(ctx_issue_context[0], 4)] &&
       macro_address[$past(ctx_issue_context[0], 4)] == $past(ctx_issue_context[8:1], 4)) ||
      (resolve_valid && resolve_drop) ||
      (!resolve_valid && release_valid && !push_valid && release_index == $past(ctx_issue_context, 4)));

  // No read is issued into a bank's write-back slot
  read_slot_free: assert property (@(posedge clk) disable iff (!core_reset_n) !(write_valid && issue.read && ctx_issue_context[0] == write_bank));

  // Nothing is issued during initialization
  issue_after_init: assert property (@(posedge clk) disable iff (!core_reset_n) ctx_issue_valid |-> init_done);

  // An enqueue that issues with no candidate finds its destination not idle
  enqueue_without_candidate: assert property (@(posedge clk) disable iff (!core_reset_n) second.valid && second.kind == EVENT_ENQUEUE && !second.candidate |-> enq_result_valid && !enq_result_idle);

  // Enqueue results arrive two cycles after the enqueue issue
  enqueue_result_distance: assert property (@(posedge clk) disable iff (!core_reset_n) enq_result_valid |-> second.valid && second.kind == EVENT_ENQUEUE);

  // A claimed candidate is free, and queue credits stay in range
  claim_free: assert property (@(posedge clk) disable iff (!core_reset_n) claim_now |-> free_map[ctx_issue_context]);
  credit_range: assert property (@(posedge clk) disable iff (!core_reset_n) arm_credit <= 3'(QUEUE_DEPTH) && conn_credit <= 3'(QUEUE_DEPTH));
  conn_queue_bound: assert property (@(posedge clk) disable iff (!core_reset_n) conn_count <= 3'(QUEUE_DEPTH));

endmodule
