// In-flight tracker
//
// Every accepted event holds an entry until its last write or the end of its
// walk. The hit check compares the new event with every entry and records all
// older entries that hold its context or its destination (an unknown
// destination matches every destination) as dependency bit vectors, which clear
// as those entries release their keys or resolve to another destination. Each
// cycle the oldest entry with no dependency and free resources issues, and an
// event in its hit check may issue at once when nothing else can.

module eru_tracker
  import eru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH),
  localparam int COUNT_BITS = $clog2(TRACKER_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   core_reset_n,

  // Events from the intake
  input  logic                   event_valid,
  input  event_t                 event_data,
  output logic [COUNT_BITS-1:0]  retire_count,
  output logic [COUNT_BITS-1:0]  retire_host_count,

  // Context pipeline state
  input  logic                   candidate_valid,
  input  logic [8:0]             candidate_context,
  input  logic                   free_map_empty,
  input  logic                   arm_space,
  input  logic                   conn_space,

  // Context work
  output logic                   ctx_issue_valid,
  output event_kind_e            ctx_issue_kind,
  output logic [ENTRY_BITS-1:0]  ctx_issue_entry,
  output logic                   ctx_issue_candidate,
  output logic [8:0]             ctx_issue_context,
  output logic [7:0]             ctx_issue_generation,
  output logic [23:0]            ctx_issue_info,
  output logic [8:0]             ctx_issue_dest,

  // Context read outcome, four cycles after the context issue
  input  logic                   resolve_valid,
  input  logic [ENTRY_BITS-1:0]  resolve_entry,
  input  logic                   resolve_drop,
  input  chain_kind_e            resolve_kind,
  input  logic [8:0]             resolve_dest,

  // Destination work
  output logic                   chain_issue_valid,
  output logic [1:0]             chain_issue_kind,
  output logic [8:0]             chain_issue_dest,
  output logic [63:0]            chain_issue_desc,
  output logic [7:0]             chain_issue_status,
  output logic [ENTRY_BITS-1:0]  chain_issue_entry,
  input  logic                   chain_pop_ready,
  input  logic                   enq_result_valid,
  input  logic                   enq_result_walk,
  input  logic                   chain_result_valid,
  input  logic                   chain_result_walk,

  // Walk ends
  input  logic [1:0]                 walk_done_valid,
  input  logic [1:0][ENTRY_BITS-1:0] walk_done_entry,

  // Interrupt cause
  output logic                   irq_teardown_flush
);

  localparam int DEPTH = TRACKER_DEPTH;

  typedef enum logic [2:0] {
    PHASE_WAIT = 3'd0,
    PHASE_CONTEXT = 3'd1,
    PHASE_DEST_WAIT = 3'd2,
    PHASE_DEST = 3'd3,
    PHASE_WALK = 3'd4,
    PHASE_DONE = 3'd5
  } phase_e;

  // Entries
  logic [DEPTH-1:0]  entry_valid;
  event_kind_e       entry_kind [DEPTH];
  logic [7:0]        entry_generation [DEPTH];
  logic [63:0]       entry_info [DEPTH];
  phase_e            entry_phase [DEPTH];
  chain_kind_e       entry_action [DEPTH];
  logic [DEPTH-1:0]  context_valid;
  logic [8:0]        context_key [DEPTH];
  logic [DEPTH-1:0]  dest_valid;
  logic [DEPTH-1:0]  dest_known;
  logic [8:0]        dest_key [DEPTH];
  logic [DEPTH-1:0]  context_dep [DEPTH];
  logic [DEPTH-1:0]  dest_dep [DEPTH];
  logic [DEPTH-1:0]  entry_ready;

  // Age: older_than[i][j] for i > j says entry i is older than entry j
  logic [DEPTH-1:0]  older_than [DEPTH];


  // Free entry, found a cycle ahead
  logic                  free_found;
  logic [ENTRY_BITS-1:0] free_index;
  logic [DEPTH-1:0]      allocate;

  always_comb begin
    allocate = '0;
    allocate[free_index] = event_valid;
  end

  // Delay lines of the issues
  typedef struct packed {
    logic valid;
    logic [ENTRY_BITS-1:0] entry;
    logic bank;
  } stage_t;

  stage_t context_stage [5];
  stage_t chain_stage [5];
  logic   chain_stage_walk;
  logic   chain_stage_teardown [3];
  logic   chain_walk_now;

  assign chain_walk_now = (enq_result_valid & enq_result_walk) | (chain_result_valid & chain_result_walk);

  // Key releases in this cycle
  //
  // A context key goes three cycles after its issue, so a dependent entry
  // issues in the cycle of the write-back and reads one cycle after it. A
  // destination key goes three cycles after its chain issue unless a walk
  // was queued, and then at the end of the walk.
  logic [DEPTH-1:0] context_release;
  logic [DEPTH-1:0] dest_release;
  logic [DEPTH-1:0] resolve_hit;
  logic [DEPTH-1:0] walk_done_hit;
  logic [DEPTH-1:0] chain_end_hit;
  logic [DEPTH-1:0] dest_differs;

  always_comb begin
    context_release = '0;
    resolve_hit = '0;
    walk_done_hit = '0;
    chain_end_hit = '0;
    context_release[context_stage[3].entry] = context_stage[3].valid;
    resolve_hit[resolve_entry] = resolve_valid;
    walk_done_hit[walk_done_entry[0]] = walk_done_valid[0];
    if (walk_done_valid[1]) begin
      walk_done_hit[walk_done_entry[1]] = 1'b1;
    end
    chain_end_hit[chain_stage[3].entry] = chain_stage[3].valid & ~chain_stage_walk;
    dest_release = walk_done_hit | chain_end_hit | (resolve_hit & {DEPTH{resolve_drop}});
    for (int j = 0; j < DEPTH; j++) begin
      dest_differs[j] = dest_known[j] & (dest_key[j] != resolve_dest);
    end
  end

  // Hit check of the new event
  logic [DEPTH-1:0] new_context_match;
  logic [DEPTH-1:0] new_dest_match;
  logic             new_has_context;
  logic             new_known;

  assign new_has_context = event_data.kind != EVENT_ENQUEUE;
  assign new_known = event_data.kind == EVENT_ENQUEUE;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      new_context_match[j] = context_valid[j] & new_has_context & (context_key[j] == event_data.context_index);
      new_dest_match[j] = dest_valid[j] & (~dest_known[j] | ~new_known | (dest_key[j] == event_data.dest));
    end
  end

  // Resources for an issue in the next cycle
  logic [1:0] context_bank_free;
  logic [1:0] dest_bank_free;
  logic       claims_pending;
  logic       connect_room;
  logic       enqueue_context_ok;

  // A read in the next cycle must not meet the write-back of an issue made
  // three cycles ago, which is known a cycle earlier and kept in a flop
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      context_bank_free <= 2'b11;
      dest_bank_free <= 2'b11;
    end
    else begin
      context_bank_free[0] <= ~(context_stage[2].valid & ~context_stage[2].bank);
      context_bank_free[1] <= ~(context_stage[2].valid & context_stage[2].bank);
      dest_bank_free[0] <= ~(chain_stage[2].valid & ~chain_stage[2].bank);
      dest_bank_free[1] <= ~(chain_stage[2].valid & chain_stage[2].bank);
    end
  end

  assign connect_room = arm_space & conn_space;

  // An enqueue goes without a candidate only when no context is free or claimed
  assign enqueue_context_ok = candidate_valid ? (context_bank_free[candidate_context[0]] & connect_room) : (free_map_empty & ~claims_pending);

  // The resource flags of this cycle are passed in as flags
  typedef struct packed {
    logic pop_ready;
    logic enqueue_ok;
    logic connect_room;
    logic [1:0] context_bank_free;
    logic [1:0] dest_bank_free;
  } resources_t;

  resources_t resources;

  assign resources.pop_ready = chain_pop_ready;
  assign resources.enqueue_ok = enqueue_context_ok;
  assign resources.connect_room = connect_room;
  assign resources.context_bank_free = context_bank_free;
  assign resources.dest_bank_free = dest_bank_free;

  function automatic logic resources_ok(input resources_t free, input event_kind_e kind, input phase_e phase, input logic context_bank, input logic dest_bank, input logic retryable);
    logic result;
    result = 1'b0;
    if (phase == PHASE_DEST_WAIT) begin
      result = free.dest_bank_free[dest_bank];
    end
    else begin
      case (kind)
        EVENT_ENQUEUE: result = free.pop_ready & free.dest_bank_free[dest_bank] & free.enqueue_ok;
        EVENT_ACK: result = free.context_bank_free[context_bank];
        EVENT_ERROR: result = free.context_bank_free[context_bank] & (~retryable | free.connect_room);
        default: result = free.context_bank_free[context_bank] & free.connect_room;
      endcase
    end
    return result;
  endfunction

  // Oldest eligible entry
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;
  logic             pick_any;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = entry_ready[i] & resources_ok(resources, entry_kind[i], entry_phase[i], context_key[i][0], dest_key[i][0], entry_info[i][8]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i && eligible[j] && older_than[j][i]) begin
          pick[i] = 1'b0;
        end
        if (j < i && eligible[j] && !older_than[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
    pick_any = eligible != '0;
  end

  // The new event issues at once when it matches nothing and no entry can go
  logic bypass;

  assign bypass = event_valid & ~pick_any & (new_context_match == '0) & (new_dest_match == '0) & resources_ok(resources, event_data.kind, PHASE_WAIT, event_data.context_index[0], event_data.dest[0], event_data.info[8]);

  // Picked entry's fields
  logic [DEPTH-1:0]      issue_select;
  logic [ENTRY_BITS-1:0] issue_entry;
  event_kind_e           issue_kind;
  phase_e                issue_phase;
  chain_kind_e           issue_action;
  logic [8:0]            issue_context;
  logic [8:0]            issue_dest;
  logic [7:0]            issue_generation;
  logic [63:0]           issue_info;
  logic                  issue_any;

  assign issue_select = bypass ? allocate : pick;
  assign issue_any = pick_any | bypass;

  always_comb begin
    issue_entry = '0;
    issue_kind = EVENT_ENQUEUE;
    issue_phase = PHASE_WAIT;
    issue_action = CHAIN_ENQUEUE;
    issue_context = '0;
    issue_dest = '0;
    issue_generation = '0;
    issue_info = '0;
    if (bypass) begin
      issue_entry = free_index;
      issue_kind = event_data.kind;
      issue_context = event_data.context_index;
      issue_dest = event_data.dest;
      issue_generation = event_data.generation;
      issue_info = event_data.info;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        issue_entry = issue_entry | (ENTRY_BITS'(i) & {ENTRY_BITS{pick[i]}});
        issue_kind = event_kind_e'(issue_kind | (entry_kind[i] & {2{pick[i]}}));
        issue_phase = phase_e'(issue_phase | (entry_phase[i] & {3{pick[i]}}));
        issue_action = chain_kind_e'(issue_action | (entry_action[i] & {2{pick[i]}}));
        issue_context = issue_context | (context_key[i] & {9{pick[i]}});
        issue_dest = issue_dest | (dest_key[i] & {9{pick[i]}});
        issue_generation = issue_generation | (entry_generation[i] & {8{pick[i]}});
        issue_info = issue_info | (entry_info[i] & {64{pick[i]}});
      end
    end
  end

  // Claim of the candidate, decided per entry to keep the issue mux off the key's enable
  logic [DEPTH-1:0] claim_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      claim_select[i] = pick[i] & ~bypass & (entry_phase[i] == PHASE_WAIT) & (entry_kind[i] == EVENT_ENQUEUE) & candidate_valid;
    end
    if (bypass && event_data.kind == EVENT_ENQUEUE && candidate_valid) begin
      claim_select = allocate;
    end
  end

  // First issue of an entry, or its destination work
  logic issue_first;
  logic issue_claims;
  logic issue_context_op;
  logic issue_chain_op;

  assign issue_first = issue_any & (issue_phase == PHASE_WAIT);
  assign issue_claims = issue_first & (issue_kind == EVENT_ENQUEUE) & candidate_valid;
  assign issue_context_op = issue_first & ((issue_kind != EVENT_ENQUEUE) | candidate_valid);
  assign issue_chain_op = issue_any & ((issue_phase == PHASE_DEST_WAIT) | (issue_kind == EVENT_ENQUEUE));

  // Issue registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ctx_issue_valid <= 1'b0;
      chain_issue_valid <= 1'b0;
    end
    else begin
      ctx_issue_valid <= issue_first;
      chain_issue_valid <= issue_chain_op;
    end
  end

  always_ff @(posedge clk) begin
    ctx_issue_kind <= issue_kind;
    ctx_issue_entry <= issue_entry;
    ctx_issue_candidate <= issue_claims;
    ctx_issue_context <= (issue_kind == EVENT_ENQUEUE) ? candidate_context : issue_context;
    ctx_issue_generation <= issue_generation;
    ctx_issue_info <= issue_info[23:0];
    ctx_issue_dest <= issue_dest;
    chain_issue_kind <= (issue_kind == EVENT_ENQUEUE) ? CHAIN_ENQUEUE : issue_action;
    chain_issue_dest <= issue_dest;
    chain_issue_desc <= issue_info;
    chain_issue_status <= issue_info[7:0];
    chain_issue_entry <= issue_entry;
  end

  // Delay lines: stage 0 is loaded with the issue registers, so stage k
  // holds the issue that is k cycles old
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int k = 0; k < 5; k++) begin
        context_stage[k] <= '0;
        chain_stage[k] <= '0;
      end
      chain_stage_walk <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        chain_stage_teardown[k] <= 1'b0;
      end
    end
    else begin
      context_stage[0].valid <= issue_context_op;
      context_stage[0].entry <= issue_entry;
      context_stage[0].bank <= (issue_kind == EVENT_ENQUEUE) ? candidate_context[0] : issue_context[0];
      chain_stage[0].valid <= issue_chain_op;
      chain_stage[0].entry <= issue_entry;
      chain_stage[0].bank <= issue_dest[0];
      chain_stage_teardown[0] <= (issue_phase == PHASE_DEST_WAIT) & (issue_action == CHAIN_TEARDOWN);
      for (int k = 1; k < 5; k++) begin
        context_stage[k] <= context_stage[k-1];
        chain_stage[k] <= chain_stage[k-1];
      end
      chain_stage_teardown[1] <= chain_stage_teardown[0];
      chain_stage_teardown[2] <= chain_stage_teardown[1];
      chain_stage_walk <= chain_walk_now;
    end
  end

  // Claimed candidates stay pending until the free map shows their return
  logic [5:0] claim_history;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      claim_history <= '0;
    end
    else begin
      claim_history <= {claim_history[4:0], issue_claims};
    end
  end

  assign claims_pending = claim_history != '0;

  // Per-entry next state
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] context_valid_next;
  logic [DEPTH-1:0] dest_valid_next;
  logic [DEPTH-1:0] dest_known_next;
  logic [DEPTH-1:0] ready_next;
  logic [DEPTH-1:0] retire;
  phase_e           phase_next [DEPTH];
  phase_e           phase_kept [DEPTH];
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] context_dep_next [DEPTH];
  logic [DEPTH-1:0] dest_dep_next [DEPTH];
  logic [DEPTH-1:0] new_context_dep;
  logic [DEPTH-1:0] new_dest_dep;

  // A key released in this cycle is not recorded by the hit check
  assign new_context_dep = new_context_match & ~context_release;
  assign new_dest_dep = new_dest_match & ~dest_release;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      phase_next[i] = entry_phase[i];
      context_valid_next[i] = context_valid[i] & ~context_release[i];
      dest_valid_next[i] = dest_valid[i] & ~dest_release[i];
      dest_known_next[i] = dest_known[i];
      context_dep_next[i] = context_dep[i] & ~context_release;
      dest_dep_next[i] = dest_dep[i] & ~dest_release;

      // Issue
      issued[i] = issue_select[i] & issue_any;
      if (issued[i]) begin
        if (entry_phase[i] == PHASE_DEST_WAIT) begin
          phase_next[i] = PHASE_DEST;
        end
        else if (entry_kind[i] == EVENT_ENQUEUE) begin
          phase_next[i] = PHASE_DEST;
          context_valid_next[i] = candidate_valid;
        end
        else begin
          phase_next[i] = PHASE_CONTEXT;
        end
      end

      // Context read outcome
      if (resolve_hit[i]) begin
        if (resolve_drop) begin
          phase_next[i] = PHASE_DONE;
        end
        else begin
          phase_next[i] = PHASE_DEST_WAIT;
          dest_known_next[i] = 1'b1;
          dest_dep_next[i] = dest_dep_next[i] & ~dest_differs;
        end
      end
      else if (resolve_valid && dest_differs[i]) begin
        dest_dep_next[i][resolve_entry] = 1'b0;
      end

      // Chain results
      if (chain_stage[2].valid && chain_stage[2].entry == ENTRY_BITS'(i) && chain_walk_now) begin
        phase_next[i] = PHASE_WALK;
      end
      if (chain_end_hit[i] || walk_done_hit[i]) begin
        phase_next[i] = PHASE_DONE;
      end

      // Readiness leaves out this cycle's issue, which only clears it
      phase_kept[i] = issued[i] ? entry_phase[i] : phase_next[i];

      valid_next[i] = entry_valid[i] & ~((phase_next[i] == PHASE_DONE) & ~context_valid_next[i] & ~dest_valid_next[i]);
      retire[i] = entry_valid[i] & ~valid_next[i];

      // New entry
      if (allocate[i]) begin
        valid_next[i] = 1'b1;
        retire[i] = 1'b0;
        context_valid_next[i] = new_has_context;
        dest_valid_next[i] = 1'b1;
        dest_known_next[i] = new_known;
        context_dep_next[i] = new_context_dep;
        dest_dep_next[i] = new_dest_dep;
        phase_next[i] = PHASE_WAIT;
        if (bypass) begin
          if (event_data.kind == EVENT_ENQUEUE) begin
            phase_next[i] = PHASE_DEST;
            context_valid_next[i] = candidate_valid;
          end
          else begin
            phase_next[i] = PHASE_CONTEXT;
          end
        end
      end

      if (allocate[i]) begin
        phase_kept[i] = bypass ? PHASE_CONTEXT : PHASE_WAIT;
      end
      ready_next[i] = (entry_valid[i] | allocate[i]) & ((phase_kept[i] == PHASE_WAIT) | (phase_kept[i] == PHASE_DEST_WAIT));
      if (phase_kept[i] == PHASE_WAIT && context_dep_next[i] != '0) begin
        ready_next[i] = 1'b0;
      end
      if (dest_dep_next[i] != '0 && (phase_kept[i] == PHASE_DEST_WAIT || (phase_kept[i] == PHASE_WAIT && (allocate[i] ? event_data.kind : entry_kind[i]) == EVENT_ENQUEUE))) begin
        ready_next[i] = 1'b0;
      end
      ready_next[i] = ready_next[i] & ~issued[i];
    end
  end

  // Entry registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      entry_valid <= '0;
      context_valid <= '0;
      dest_valid <= '0;
      dest_known <= '0;
      entry_ready <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_phase[i] <= PHASE_DONE;
        context_dep[i] <= '0;
        dest_dep[i] <= '0;
      end
    end
    else begin
      entry_valid <= valid_next;
      context_valid <= context_valid_next;
      dest_valid <= dest_valid_next;
      dest_known <= dest_known_next;
      entry_ready <= ready_next;
      for (int i = 0; i < DEPTH; i++) begin
        entry_phase[i] <= phase_next[i];
        context_dep[i] <= context_dep_next[i];
        dest_dep[i] <= dest_dep_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (allocate[i]) begin
        entry_kind[i] <= event_data.kind;
        entry_generation[i] <= event_data.generation;
        entry_info[i] <= event_data.info;
        context_key[i] <= event_data.context_index;
        dest_key[i] <= event_data.dest;
      end
      if (claim_select[i]) begin
        context_key[i] <= candidate_context;
      end
      if (resolve_hit[i] && !resolve_drop) begin
        dest_key[i] <= resolve_dest;
        entry_action[i] <= resolve_kind;
      end
    end
  end

  // Age order: a new entry is younger than every entry present
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < i; j++) begin
        if (allocate[i]) begin
          older_than[i][j] <= 1'b0;
        end
        else if (allocate[j]) begin
          older_than[i][j] <= 1'b1;
        end
      end
    end
  end

  // Free entry for the next allocation
  logic [DEPTH-1:0] free_vector;

  assign free_vector = ~entry_valid & ~allocate;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_found <= 1'b1;
      free_index <= '0;
    end
    else begin
      free_found <= free_vector != '0;
      free_index <= '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (free_vector[i]) begin
          free_index <= ENTRY_BITS'(i);
        end
      end
    end
  end

  // Retire counts for the intake, one cycle behind the retire itself, which
  // only makes the intake's count of used entries more cautious
  logic [DEPTH-1:0]      retired;
  logic [DEPTH-1:0]      retired_host;
  logic [COUNT_BITS-1:0] retire_sum;
  logic [COUNT_BITS-1:0] retire_host_sum;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      retired <= '0;
      retired_host <= '0;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        retired[i] <= retire[i];
        retired_host[i] <= retire[i] & (entry_kind[i] == EVENT_ENQUEUE);
      end
    end
  end

  always_comb begin
    retire_sum = '0;
    retire_host_sum = '0;
    for (int i = 0; i < DEPTH; i++) begin
      retire_sum = retire_sum + COUNT_BITS'(retired[i]);
      retire_host_sum = retire_host_sum + COUNT_BITS'(retired_host[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      retire_count <= '0;
      retire_host_count <= '0;
      irq_teardown_flush <= 1'b0;
    end
    else begin
      retire_count <= retire_sum;
      retire_host_count <= retire_host_sum;
      irq_teardown_flush <= chain_result_valid & chain_result_walk & chain_stage_teardown[2];
    end
  end

  // Checks

  // An event always finds a free entry
  allocate_free: assert property (@(posedge clk) disable iff (!core_reset_n) event_valid |-> free_found && !entry_valid[free_index]);

  // No destination read meets the write-back of the issue four cycles before
  dest_read_slot_free: assert property (@(posedge clk) disable iff (!core_reset_n) chain_issue_valid && chain_stage[4].valid |-> chain_issue_dest[0] != chain_stage[4].bank);

  // Results come two cycles after their chain issue
  enqueue_result_distance: assert property (@(posedge clk) disable iff (!core_reset_n) enq_result_valid |-> chain_stage[2].valid);

  // Walks end only for entries that wait for them
  walk_done_expected_completion: assert property (@(posedge clk) disable iff (!core_reset_n) walk_done_valid[0] |-> entry_valid[walk_done_entry[0]] && entry_phase[walk_done_entry[0]] == PHASE_WALK);
  walk_done_expected_tx: assert property (@(posedge clk) disable iff (!core_reset_n) walk_done_valid[1] |-> entry_valid[walk_done_entry[1]] && entry_phase[walk_done_entry[1]] == PHASE_WALK);
  walk_done_distinct: assert property (@(posedge clk) disable iff (!core_reset_n) walk_done_valid == 2'b11 |-> walk_done_entry[0] != walk_done_entry[1]);

  // Outcomes come only for entries in their context work
  resolve_expected: assert property (@(posedge clk) disable iff (!core_reset_n) resolve_valid |-> entry_valid[resolve_entry] && entry_phase[resolve_entry] == PHASE_CONTEXT);

endmodule
