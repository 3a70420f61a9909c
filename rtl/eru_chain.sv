// Chain manager: destination store, descriptor store and free list
//
// A destination word is read when the tracker issues and written back exactly four cycles later. An
// enqueue pops the free head at issue, and its descriptor writes and the link of the old tail then run from a
// small ordered queue in the descriptor slots that the chain walk leaves free. A walk record leaves for the
// flush engine marked with the queued operation that it must wait for, and a walked chain comes back whole
// onto the free stack with one write of its last high word.

module eru_chain
  import eru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  localparam int ENTRY_WIDTH = $clog2(TRACKER_DEPTH)
) (
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   scan_en,

  // Initialization pass
  input  logic                   init_start,
  output logic                   init_done,

  // Destination work from the tracker
  input  logic                   chain_issue_valid,
  input  logic [1:0]             chain_issue_kind,
  input  logic [8:0]             chain_issue_dest,
  input  logic [63:0]            chain_issue_desc,
  input  logic [7:0]             chain_issue_status,
  input  logic [ENTRY_WIDTH-1:0] chain_issue_entry,

  // Results to the tracker and the context pipeline
  output logic                   chain_pop_ready,
  output logic                   enq_result_valid,
  output logic                   enq_result_idle,
  output logic                   enq_result_walk,
  output logic                   chain_result_valid,
  output logic                   chain_result_walk,

  // Descriptor credits to the intake
  output logic                   desc_credit_return_valid,
  output logic [9:0]             desc_credit_return_count,
  output logic                   descriptors_all_free,

  // Walk records to the flush engine
  output logic                   walk_record_valid,
  output logic                   walk_record_stream,
  output logic [ENTRY_WIDTH-1:0] walk_record_entry,
  output logic [8:0]             walk_record_head,
  output logic [9:0]             walk_record_count,
  output logic [7:0]             walk_record_status,
  output logic                   walk_record_wait,
  output logic [1:0]             walk_record_wait_slot,
  output logic                   operation_retire_valid,
  output logic [1:0]             operation_retire_slot,

  // Walk reads from the flush engine
  input  logic                   walk_read_valid,
  input  logic                   walk_read_raw,
  input  logic [8:0]             walk_read_pointer,
  output logic [63:0]            walk_word_low,
  output logic [21:0]            walk_word_high,

  // Walked chains back to the free list
  input  logic                   chain_return_valid,
  input  logic [8:0]             chain_return_head,
  input  logic [8:0]             chain_return_last,
  input  logic [8:0]             chain_return_head_next,
  input  logic [9:0]             chain_return_count,
  output logic                   chain_return_credit,

  // Free-list prefetch errors
  output logic                   error_corrected,
  output logic                   error_uncorrectable,

  // Error injection into the descriptor macros
  input  logic                   errinj_load,
  input  logic                   errinj_enable,
  input  logic [2:0]             errinj_macro,
  input  logic [5:0]             errinj_bit_a,
  input  logic [5:0]             errinj_bit_b,
  input  logic                   errinj_double,
  output logic                   errinj_used
);

  localparam int OPERATION_DEPTH = 4;
  localparam int RETURN_DEPTH = 8;
  localparam int DESCRIPTORS = 512;

  localparam logic STREAM_COMPLETION = 1'b0;
  localparam logic STREAM_TX = 1'b1;

  // Initialization pass

  logic       init_running;
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      init_running <= 1'b0;
      init_done <= 1'b0;
      init_address <= '0;
    end
    else if (init_running) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hFF) begin
        init_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
    else if (init_start && !init_done) begin
      init_running <= 1'b1;
    end
  end

  // Macro pins

  logic [1:0]       state_enable;
  logic [1:0]       state_write;
  logic [7:0]       state_address [2];
  logic [33:0]      state_write_data [2];
  logic [33:0]      state_read_data [2];

  logic [1:0]       low_enable;
  logic [1:0]       low_write;
  logic [7:0]       low_address [2];
  logic [63:0]      low_write_data [2];
  logic [63:0]      low_read_data [2];

  logic [1:0]       high_enable;
  logic [1:0]       high_write;
  logic [7:0]       high_address [2];
  logic [63:0]      high_write_data [2];
  logic [63:0]      high_read_data [2];

  eru_sram_256x34 u_state_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (state_enable[0]),
    .we_in   (state_write[0]),
    .addr_in (state_address[0]),
    .wd_in   (state_write_data[0]),
    .rd_out  (state_read_data[0])
  );

  eru_sram_256x34 u_state_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (state_enable[1]),
    .we_in   (state_write[1]),
    .addr_in (state_address[1]),
    .wd_in   (state_write_data[1]),
    .rd_out  (state_read_data[1])
  );

  eru_sram_256x64 u_desc_b0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (low_enable[0]),
    .we_in   (low_write[0]),
    .addr_in (low_address[0]),
    .wd_in   (low_write_data[0]),
    .rd_out  (low_read_data[0])
  );

  eru_sram_256x64 u_desc_b0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (high_enable[0]),
    .we_in   (high_write[0]),
    .addr_in (high_address[0]),
    .wd_in   (high_write_data[0]),
    .rd_out  (high_read_data[0])
  );

  eru_sram_256x64 u_desc_b1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (low_enable[1]),
    .we_in   (low_write[1]),
    .addr_in (low_address[1]),
    .wd_in   (low_write_data[1]),
    .rd_out  (low_read_data[1])
  );

  eru_sram_256x64 u_desc_b1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (high_enable[1]),
    .we_in   (high_write[1]),
    .addr_in (high_address[1]),
    .wd_in   (high_write_data[1]),
    .rd_out  (high_read_data[1])
  );

  // Free list registers

  logic [8:0]  free_head;
  logic [8:0]  free_next;
  logic [9:0]  free_count;
  logic        free_next_known;
  logic        free_broken;
  logic        prefetch_in_flight;
  logic        prefetch_bank;

  // Destination pipeline, issue stage

  logic issue_enqueue;
  logic pop_now;

  assign issue_enqueue = chain_issue_valid && chain_issue_kind == CHAIN_ENQUEUE;
  assign pop_now = issue_enqueue;

  // Stage 1: destination word on rd_out

  logic                   stage1_valid;
  logic [1:0]             stage1_kind;
  logic [8:0]             stage1_dest;
  logic [63:0]            stage1_desc;
  logic [7:0]             stage1_status;
  logic [ENTRY_WIDTH-1:0] stage1_entry;
  logic [8:0]             stage1_pointer;
  dest_word_t             stage1_word;

  assign stage1_word = stage1_dest[0] ? state_read_data[1] : state_read_data[0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= chain_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= chain_issue_kind;
    stage1_dest <= chain_issue_dest;
    stage1_desc <= chain_issue_desc;
    stage1_status <= chain_issue_status;
    stage1_entry <= chain_issue_entry;
    stage1_pointer <= free_head;
  end

  // Results, two cycles after issue
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      enq_result_valid <= 1'b0;
      enq_result_idle <= 1'b0;
      enq_result_walk <= 1'b0;
      chain_result_valid <= 1'b0;
      chain_result_walk <= 1'b0;
    end
    else begin
      enq_result_valid <= stage1_valid && stage1_kind == CHAIN_ENQUEUE;
      enq_result_idle <= stage1_word.state == DEST_IDLE;
      enq_result_walk <= stage1_word.state == DEST_CONNECTED;
      chain_result_valid <= stage1_valid && (stage1_kind == CHAIN_ACK || stage1_kind == CHAIN_TEARDOWN);
      chain_result_walk <= stage1_word.count != '0;
    end
  end

  // Stage 2: new word and descriptor operation

  logic                   stage2_valid;
  logic [1:0]             stage2_kind;
  logic [8:0]             stage2_dest;
  logic [63:0]            stage2_desc;
  logic [7:0]             stage2_status;
  logic [ENTRY_WIDTH-1:0] stage2_entry;
  logic [8:0]             stage2_pointer;
  dest_word_t             stage2_word;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind <= stage1_kind;
    stage2_dest <= stage1_dest;
    stage2_desc <= stage1_desc;
    stage2_status <= stage1_status;
    stage2_entry <= stage1_entry;
    stage2_pointer <= stage1_pointer;
    stage2_word <= stage1_word;
  end

  logic       stage2_chain_empty;
  logic       stage2_enqueue;
  logic [8:0] appended_head;
  logic [9:0] appended_count;
  dest_word_t stage2_new_word;
  logic       stage2_walk;
  logic       stage2_walk_stream;
  logic [8:0] stage2_walk_head;
  logic [9:0] stage2_walk_count;

  assign stage2_chain_empty = stage2_word.count == '0;
  assign stage2_enqueue = stage2_kind == CHAIN_ENQUEUE;
  assign appended_head = stage2_chain_empty ? stage2_pointer : stage2_word.head;
  assign appended_count = stage2_word.count + 10'd1;

  always_comb begin
    stage2_new_word = stage2_word;
    stage2_new_word.spare = '0;
    stage2_walk = 1'b0;
    stage2_walk_stream = STREAM_TX;
    stage2_walk_head = stage2_word.head;
    stage2_walk_count = stage2_word.count;
    case (stage2_kind)
      CHAIN_ENQUEUE: begin
        stage2_new_word.head = appended_head;
        stage2_new_word.tail = stage2_pointer;
        stage2_new_word.count = appended_count;
        stage2_walk_head = appended_head;
        stage2_walk_count = appended_count;
        if (stage2_word.state == DEST_IDLE) begin
          stage2_new_word.state = DEST_CONNECTING;
        end
        if (stage2_word.state == DEST_CONNECTED) begin
          stage2_walk = 1'b1;
          stage2_new_word.count = '0;
        end
      end
      CHAIN_ACK: begin
        stage2_new_word.state = DEST_CONNECTED;
        stage2_walk = !stage2_chain_empty;
        stage2_new_word.count = '0;
      end
      CHAIN_RECONNECT: begin
        stage2_new_word.state = DEST_CONNECTING;
      end
      default: begin
        stage2_new_word.state = DEST_IDLE;
        stage2_walk = !stage2_chain_empty;
        stage2_walk_stream = STREAM_COMPLETION;
        stage2_new_word.count = '0;
      end
    endcase
  end

  // Stage 3: queue the operation and the walk record

  logic                   stage3_valid;
  logic [8:0]             stage3_dest;
  dest_word_t             stage3_word;
  logic                   stage3_operation;
  logic [8:0]             stage3_pointer;
  logic [63:0]            stage3_desc;
  logic [7:0]             stage3_desc_check;
  logic                   stage3_link;
  logic [8:0]             stage3_tail;
  logic                   stage3_walk;
  logic                   stage3_walk_stream;
  logic [8:0]             stage3_walk_head;
  logic [9:0]             stage3_walk_count;
  logic [7:0]             stage3_status;
  logic [ENTRY_WIDTH-1:0] stage3_entry;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage3_valid <= 1'b0;
      stage3_operation <= 1'b0;
      stage3_walk <= 1'b0;
    end
    else begin
      stage3_valid <= stage2_valid;
      stage3_operation <= stage2_valid && stage2_enqueue;
      stage3_walk <= stage2_valid && stage2_walk;
    end
  end

  always_ff @(posedge clk) begin
    stage3_dest <= stage2_dest;
    stage3_word <= stage2_new_word;
    stage3_pointer <= stage2_pointer;
    stage3_desc <= stage2_desc;
    stage3_desc_check <= desc_check(stage2_desc);
    stage3_link <= !stage2_chain_empty;
    stage3_tail <= stage2_word.tail;
    stage3_walk_stream <= stage2_walk_stream;
    stage3_walk_head <= stage2_walk_head;
    stage3_walk_count <= stage2_walk_count;
    stage3_status <= stage2_status;
    stage3_entry <= stage2_entry;
  end

  // Stage 4: destination write-back, four cycles after issue

  logic       stage4_valid;
  logic [8:0] stage4_dest;
  dest_word_t stage4_word;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage4_valid <= 1'b0;
    end
    else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_dest <= stage3_dest;
    stage4_word <= stage3_word;
  end

  // The tracker keeps the write slot free, so the write-back needs no check here.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      state_enable[bank] = 1'b0;
      state_write[bank] = 1'b0;
      state_address[bank] = chain_issue_dest[8:1];
      state_write_data[bank] = stage4_word;
      if (init_running) begin
        state_enable[bank] = 1'b1;
        state_write[bank] = 1'b1;
        state_address[bank] = init_address;
        state_write_data[bank] = '0;
      end
      else if (stage4_valid && stage4_dest[0] == bank[0]) begin
        state_enable[bank] = 1'b1;
        state_write[bank] = 1'b1;
        state_address[bank] = stage4_dest[8:1];
      end
      else if (chain_issue_valid && chain_issue_dest[0] == bank[0]) begin
        state_enable[bank] = 1'b1;
      end
    end
  end

  // Ordered queue of descriptor operations
  //
  // Entries from operation_head to operation_write have both words written and wait for their link;
  // entries from operation_write to operation_tail still wait for their writes.

  logic [8:0]  operation_pointer [OPERATION_DEPTH];
  logic [63:0] operation_desc [OPERATION_DEPTH];
  logic [7:0]  operation_desc_check [OPERATION_DEPTH];
  logic        operation_link [OPERATION_DEPTH];
  logic [8:0]  operation_tail [OPERATION_DEPTH];

  logic [1:0]  operation_head;
  logic [1:0]  operation_write;
  logic [1:0]  operation_tail_index;
  logic [2:0]  operation_count;
  logic [2:0]  operation_written;

  always_ff @(posedge clk) begin
    if (stage3_operation) begin
      operation_pointer[operation_tail_index] <= stage3_pointer;
      operation_desc[operation_tail_index] <= stage3_desc;
      operation_desc_check[operation_tail_index] <= stage3_desc_check;
      operation_link[operation_tail_index] <= stage3_link;
      operation_tail[operation_tail_index] <= stage3_tail;
    end
  end

  // Walk record, marked with the youngest queued operation
  assign walk_record_valid = stage3_walk;
  assign walk_record_stream = stage3_walk_stream;
  assign walk_record_entry = stage3_entry;
  assign walk_record_head = stage3_walk_head;
  assign walk_record_count = stage3_walk_count;
  assign walk_record_status = stage3_status;
  assign walk_record_wait = stage3_operation || operation_count != '0;
  assign walk_record_wait_slot = stage3_operation ? operation_tail_index : operation_tail_index - 2'd1;

  // Writer: both words of the new slot

  logic       writer_active;
  logic [8:0] writer_pointer;
  logic       writer_low_done;
  logic       writer_high_done;
  logic       writer_low_request;
  logic       writer_high_request;
  logic       writer_low_grant;
  logic       writer_high_grant;
  logic       writer_finish;

  assign writer_active = operation_count != operation_written;
  assign writer_pointer = operation_pointer[operation_write];
  assign writer_low_request = writer_active && !writer_low_done;
  assign writer_high_request = writer_active && !writer_high_done;
  assign writer_finish = writer_active && (writer_low_done || writer_low_grant) && (writer_high_done || writer_high_grant);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      writer_low_done <= 1'b0;
      writer_high_done <= 1'b0;
    end
    else if (writer_finish) begin
      writer_low_done <= 1'b0;
      writer_high_done <= 1'b0;
    end
    else begin
      writer_low_done <= writer_low_done || writer_low_grant;
      writer_high_done <= writer_high_done || writer_high_grant;
    end
  end

  // Linker: read the old tail's high word, then rewrite it with the new next pointer

  localparam logic [1:0] LINK_READ = 2'd0;
  localparam logic [1:0] LINK_WRITE_FRESH = 2'd1;
  localparam logic [1:0] LINK_WRITE_HELD = 2'd2;

  logic [1:0] link_state;
  logic [7:0] link_desc_check;
  logic       linker_active;
  logic [8:0] linker_tail;
  logic [8:0] linker_pointer;
  logic       linker_request;
  logic       linker_write;
  logic [7:0] linker_check_field;
  logic       linker_grant;
  logic       operation_retire;

  assign linker_active = operation_written != '0;
  assign linker_tail = operation_tail[operation_head];
  assign linker_pointer = operation_pointer[operation_head];
  assign linker_request = linker_active && operation_link[operation_head];
  assign linker_write = link_state != LINK_READ;

  // A fresh write takes the check bits straight from the read data of the cycle before.
  assign linker_check_field = link_state == LINK_WRITE_FRESH ? high_read_data[linker_tail[0]][21:14] : link_desc_check;

  assign operation_retire = linker_active && (!operation_link[operation_head] || (linker_write && linker_grant));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      link_state <= LINK_READ;
    end
    else if (operation_retire) begin
      link_state <= LINK_READ;
    end
    else if (link_state == LINK_READ && linker_request && linker_grant) begin
      link_state <= LINK_WRITE_FRESH;
    end
    else if (link_state == LINK_WRITE_FRESH) begin
      link_state <= LINK_WRITE_HELD;
    end
  end

  always_ff @(posedge clk) begin
    if (link_state == LINK_WRITE_FRESH) begin
      link_desc_check <= high_read_data[linker_tail[0]][21:14];
    end
  end

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      operation_head <= '0;
      operation_write <= '0;
      operation_tail_index <= '0;
      operation_count <= '0;
      operation_written <= '0;
    end
    else begin
      operation_head <= operation_head + 2'(operation_retire);
      operation_write <= operation_write + 2'(writer_finish);
      operation_tail_index <= operation_tail_index + 2'(stage3_operation);
      operation_count <= operation_count + 3'(stage3_operation) - 3'(operation_retire);
      operation_written <= operation_written + 3'(writer_finish) - 3'(operation_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      operation_retire_valid <= 1'b0;
    end
    else begin
      operation_retire_valid <= operation_retire;
    end
  end

  always_ff @(posedge clk) begin
    operation_retire_slot <= operation_head;
  end

  // Return queue of walked chains

  logic [8:0] return_head [RETURN_DEPTH];
  logic [8:0] return_last [RETURN_DEPTH];
  logic [8:0] return_head_next [RETURN_DEPTH];
  logic [9:0] return_count [RETURN_DEPTH];
  logic [2:0] return_read;
  logic [2:0] return_write;
  logic [3:0] return_fill;
  logic       return_pending;
  logic       push_request;
  logic       push_grant;

  assign return_pending = return_fill != '0;

  always_ff @(posedge clk) begin
    if (chain_return_valid) begin
      return_head[return_write] <= chain_return_head;
      return_last[return_write] <= chain_return_last;
      return_head_next[return_write] <= chain_return_head_next;
      return_count[return_write] <= chain_return_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      return_read <= '0;
      return_write <= '0;
      return_fill <= '0;
    end
    else begin
      return_read <= return_read + 3'(push_grant);
      return_write <= return_write + 3'(chain_return_valid);
      return_fill <= return_fill + 4'(chain_return_valid) - 4'(push_grant);
    end
  end

  // Free list: pop at issue, prefetch of the new head's next pointer, push of a whole chain

  logic       prefetch_request;
  logic [8:0] prefetch_address;
  logic       prefetch_grant;
  logic       free_available;
  logic [3:0] enqueues_in_flight;
  logic       operation_space;

  // A push has the free list to itself. It waits one cycle after a chain arrives, because chain_pop_ready
  // was low in that cycle and no enqueue can then pop, and it waits for a prefetch in flight.
  logic return_waiting;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      return_waiting <= 1'b0;
    end
    else begin
      return_waiting <= return_pending;
    end
  end

  assign push_request = return_waiting && return_pending && init_done && !prefetch_in_flight;
  assign prefetch_request = init_done && !free_broken && !prefetch_in_flight && !push_request && free_count >= 10'd2 && (pop_now || !free_next_known);
  assign prefetch_address = pop_now ? free_next : free_head;

  assign descriptors_all_free = free_count == 10'(DESCRIPTORS);
  assign free_available = init_done && !free_broken && free_count != '0 && (free_next_known || prefetch_in_flight || free_count == 10'd1);
  assign enqueues_in_flight = 4'(pop_now) + 4'(stage1_valid && stage1_kind == CHAIN_ENQUEUE) + 4'(stage2_valid && stage2_enqueue) + 4'(stage3_operation);
  assign operation_space = 4'(operation_count) + enqueues_in_flight < 4'(OPERATION_DEPTH);

  // The enqueue presented on chain_issue in this cycle is already counted.
  assign chain_pop_ready = free_available && operation_space && !pop_now && !return_pending;

  // Prefetched next pointer
  logic [8:0]       prefetch_next;
  logic [4:0]       prefetch_next_check;
  logic [4:0]       prefetch_syndrome;
  pointer_decoded_t prefetch_decoded;

  assign prefetch_next = prefetch_bank ? high_read_data[1][8:0] : high_read_data[0][8:0];
  assign prefetch_next_check = prefetch_bank ? high_read_data[1][13:9] : high_read_data[0][13:9];
  assign prefetch_syndrome = pointer_syndrome(prefetch_next, prefetch_next_check);
  assign prefetch_decoded = pointer_correct(prefetch_next, prefetch_syndrome);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_head <= '0;
      free_next <= '0;
      free_count <= '0;
      free_next_known <= 1'b0;
      free_broken <= 1'b0;
      prefetch_in_flight <= 1'b0;
      prefetch_bank <= 1'b0;
    end
    else if (init_running) begin
      free_head <= 9'd0;
      free_next <= 9'd1;
      free_count <= 10'(DESCRIPTORS);
      free_next_known <= 1'b1;
      free_broken <= 1'b0;
      prefetch_in_flight <= 1'b0;
    end
    else begin
      prefetch_in_flight <= prefetch_grant;
      if (prefetch_grant) begin
        prefetch_bank <= prefetch_address[0];
      end
      if (pop_now) begin
        free_head <= free_next;
        free_count <= free_count - 10'd1;
        free_next_known <= 1'b0;
      end
      else if (push_grant) begin
        free_head <= return_head[return_read];
        free_next <= return_count[return_read] == 10'd1 ? free_head : return_head_next[return_read];
        free_count <= free_count + return_count[return_read];
        free_next_known <= 1'b1;
      end
      else if (prefetch_in_flight) begin
        free_next <= prefetch_decoded.data;
        free_next_known <= 1'b1;
        free_broken <= prefetch_decoded.uncorrectable;
      end
    end
  end

  // Credits and return acknowledgment
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      desc_credit_return_valid <= 1'b0;
      chain_return_credit <= 1'b0;
      error_corrected <= 1'b0;
      error_uncorrectable <= 1'b0;
    end
    else begin
      desc_credit_return_valid <= push_grant;
      chain_return_credit <= push_grant;
      error_corrected <= prefetch_in_flight && prefetch_decoded.corrected;
      error_uncorrectable <= prefetch_in_flight && prefetch_decoded.uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    desc_credit_return_count <= return_count[return_read];
  end

  // Slot arbitration before the walk
  //
  // The walk's own read from a register (chain start, replay, resume) wins here. A raw-pointer walk read is
  // known only late in the cycle and takes its bank in the final address mux below, so every grant here
  // is lost when the raw walk lands on the same bank.

  logic       register_walk;
  logic [1:0] raw_take;
  logic [8:0] raw_pointer;
  logic       walk_bank;

  assign register_walk = walk_read_valid && !walk_read_raw;

  logic [1:0] early_low_enable;
  logic [1:0] early_low_write;
  logic [7:0] early_low_address [2];
  logic [1:0] early_high_enable;
  logic [1:0] early_high_write;
  logic [7:0] early_high_address [2];
  logic [8:0] early_high_next [2];
  logic [4:0] early_high_next_check [2];
  logic [7:0] early_high_check [2];
  logic [1:0] linker_select;
  logic [1:0] prefetch_select;
  logic [1:0] push_select;
  logic [1:0] writer_high_select;
  logic [1:0] writer_low_select;
  logic [8:0] push_last;

  assign push_last = return_last[return_read];

  // Check bits of each next pointer, ahead of the slot mux
  logic [4:0] init_next_check [2];
  logic [4:0] linker_next_check;
  logic [4:0] free_head_check;

  assign init_next_check[0] = pointer_check({init_address, 1'b0} + 9'd1);
  assign init_next_check[1] = pointer_check({init_address, 1'b1} + 9'd1);
  assign linker_next_check = pointer_check(linker_pointer);
  assign free_head_check = pointer_check(free_head);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      early_low_enable[bank] = 1'b0;
      early_low_write[bank] = 1'b0;
      early_low_address[bank] = writer_pointer[8:1];
      writer_low_select[bank] = 1'b0;
      early_high_enable[bank] = 1'b0;
      early_high_write[bank] = 1'b0;
      early_high_address[bank] = writer_pointer[8:1];
      early_high_next[bank] = '0;
      early_high_next_check[bank] = pointer_check(9'd0);
      early_high_check[bank] = operation_desc_check[operation_write];
      linker_select[bank] = 1'b0;
      prefetch_select[bank] = 1'b0;
      push_select[bank] = 1'b0;
      writer_high_select[bank] = 1'b0;

      // low macro
      if (init_running) begin
        early_low_enable[bank] = 1'b1;
        early_low_write[bank] = 1'b1;
        early_low_address[bank] = init_address;
      end
      else if (register_walk && walk_read_pointer[0] == bank[0]) begin
        early_low_enable[bank] = 1'b1;
        early_low_address[bank] = walk_read_pointer[8:1];
      end
      else if (writer_low_request && writer_pointer[0] == bank[0]) begin
        early_low_enable[bank] = 1'b1;
        early_low_write[bank] = 1'b1;
        writer_low_select[bank] = 1'b1;
      end

      // high macro
      if (init_running) begin
        early_high_enable[bank] = 1'b1;
        early_high_write[bank] = 1'b1;
        early_high_address[bank] = init_address;
        early_high_next[bank] = {init_address, bank[0]} + 9'd1;
        early_high_next_check[bank] = init_next_check[bank];
        early_high_check[bank] = '0;
      end
      else if (register_walk && walk_read_pointer[0] == bank[0]) begin
        early_high_enable[bank] = 1'b1;
        early_high_address[bank] = walk_read_pointer[8:1];
      end
      else if (linker_request && linker_tail[0] == bank[0]) begin
        early_high_enable[bank] = 1'b1;
        early_high_write[bank] = linker_write;
        early_high_address[bank] = linker_tail[8:1];
        early_high_next[bank] = linker_pointer;
        early_high_next_check[bank] = linker_next_check;
        early_high_check[bank] = linker_check_field;
        linker_select[bank] = 1'b1;
      end
      else if (prefetch_request && prefetch_address[0] == bank[0]) begin
        early_high_enable[bank] = 1'b1;
        early_high_address[bank] = prefetch_address[8:1];
        prefetch_select[bank] = 1'b1;
      end
      else if (push_request && push_last[0] == bank[0]) begin
        early_high_enable[bank] = 1'b1;
        early_high_write[bank] = 1'b1;
        early_high_address[bank] = push_last[8:1];
        early_high_next[bank] = free_head;
        early_high_next_check[bank] = free_head_check;
        early_high_check[bank] = '0;
        push_select[bank] = 1'b1;
      end
      else if (writer_high_request && writer_pointer[0] == bank[0]) begin
        early_high_enable[bank] = 1'b1;
        early_high_write[bank] = 1'b1;
        writer_high_select[bank] = 1'b1;
      end
    end
  end

  // Grants, lost to a raw walk read on the same bank
  assign writer_low_grant = |(writer_low_select & ~raw_take);
  assign writer_high_grant = |(writer_high_select & ~raw_take);
  assign linker_grant = |(linker_select & ~raw_take);
  assign prefetch_grant = |(prefetch_select & ~raw_take);
  assign push_grant = |(push_select & ~raw_take);

  // Write data, and the injected error of an armed macro

  logic       errinj_armed;
  logic [1:0] errinj_target;
  logic [5:0] errinj_first;
  logic [5:0] errinj_second;
  logic       errinj_both;
  logic [63:0] errinj_mask;
  logic [1:0] errinj_low_hit;
  logic [1:0] errinj_high_hit;

  always_comb begin
    errinj_mask = 64'd1 << errinj_first;
    if (errinj_both) begin
      errinj_mask = errinj_mask | (64'd1 << errinj_second);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      errinj_low_hit[bank] = errinj_armed && errinj_target == {bank[0], 1'b0};
      errinj_high_hit[bank] = errinj_armed && errinj_target == {bank[0], 1'b1};
      low_write_data[bank] = init_running ? 64'd0 : operation_desc[operation_write];
      high_write_data[bank] = {42'd0, early_high_check[bank], early_high_next_check[bank], early_high_next[bank]};
      if (errinj_low_hit[bank]) begin
        low_write_data[bank] = low_write_data[bank] ^ errinj_mask;
      end
      if (errinj_high_hit[bank]) begin
        high_write_data[bank] = high_write_data[bank] ^ errinj_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      errinj_armed <= 1'b0;
      errinj_used <= 1'b0;
    end
    else begin
      errinj_used <= |((errinj_low_hit & low_write) | (errinj_high_hit & high_write));
      if (errinj_load) begin
        errinj_armed <= errinj_enable & errinj_macro[2];
      end
      else if (|((errinj_low_hit & low_write) | (errinj_high_hit & high_write))) begin
        errinj_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (errinj_load) begin
      errinj_target <= errinj_macro[1:0];
      errinj_first <= errinj_bit_a;
      errinj_second <= errinj_bit_b;
      errinj_both <= errinj_double;
    end
  end

  // Chain walk path
  //
  // The raw next pointer of the descriptor read in the cycle before goes through the bank select and the
  // per-bank address mux straight to the macros. Keep any other logic off raw_pointer.

  assign raw_pointer = walk_bank ? high_read_data[1][8:0] : high_read_data[0][8:0];
  assign raw_take[0] = walk_read_valid && walk_read_raw && !raw_pointer[0];
  assign raw_take[1] = walk_read_valid && walk_read_raw && raw_pointer[0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      low_enable[bank] = raw_take[bank] || early_low_enable[bank];
      low_write[bank] = early_low_write[bank] && !raw_take[bank];
      low_address[bank] = raw_take[bank] ? raw_pointer[8:1] : early_low_address[bank];
      high_enable[bank] = raw_take[bank] || early_high_enable[bank];
      high_write[bank] = early_high_write[bank] && !raw_take[bank];
      high_address[bank] = raw_take[bank] ? raw_pointer[8:1] : early_high_address[bank];
    end
  end

  // Walk data capture

  logic walk_capture;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      walk_capture <= 1'b0;
      walk_bank <= 1'b0;
    end
    else begin
      walk_capture <= walk_read_valid;
      if (walk_read_valid) begin
        walk_bank <= walk_read_raw ? raw_pointer[0] : walk_read_pointer[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_capture) begin
      walk_word_low <= walk_bank ? low_read_data[1] : low_read_data[0];
      walk_word_high <= walk_bank ? high_read_data[1][21:0] : high_read_data[0][21:0];
    end
  end

  // Assertions

  // Destination write-back exactly four cycles after issue, unless a core reset came in between
  property state_write_after_issue;
    @(posedge clk) disable iff (!core_reset_n)
    $past(chain_issue_valid, 4) && $past(core_reset_n, 4) && $past(core_reset_n, 3) && $past(core_reset_n, 2) &&
      $past(core_reset_n, 1) |->
      state_enable[$past(chain_issue_dest[0], 4)] && state_write[$past(chain_issue_dest[0], 4)] &&
      state_address[$past(chain_issue_dest[0], 4)] == $past(chain_issue_dest[8:1], 4);
  endproperty
  assert property (state_write_after_issue);

  // Issue never reads a bank in its write-back cycle
  assert property (@(posedge clk) disable iff (!core_reset_n)
    chain_issue_valid |-> !(stage4_valid && stage4_dest[0] == chain_issue_dest[0]));

  // No issue during initialization
  assert property (@(posedge clk) disable iff (!core_reset_n) chain_issue_valid |-> init_done);

  // Enqueues only when a descriptor can be popped, never from an empty list
  assert property (@(posedge clk) disable iff (!core_reset_n) issue_enqueue |-> $past(chain_pop_ready));
  assert property (@(posedge clk) disable iff (!core_reset_n) issue_enqueue |-> free_count != '0);

  // Queues never overflow
  assert property (@(posedge clk) disable iff (!core_reset_n) stage3_operation |-> operation_count < 3'(OPERATION_DEPTH));
  assert property (@(posedge clk) disable iff (!core_reset_n) chain_return_valid |-> return_fill < 4'(RETURN_DEPTH));

  // A raw walk read follows a walk read
  assert property (@(posedge clk) disable iff (!core_reset_n) walk_read_valid && walk_read_raw |-> walk_capture);

  // The walk never reads a slot whose write or link is still queued. A read that follows a corrupt
  // pointer is dropped by the flush engine and is left out here.
  logic [8:0] walk_read_slot;
  logic       walk_read_clean;
  logic       walk_read_pending;
  logic       raw_pointer_clean;

  assign walk_read_slot = walk_read_raw ? raw_pointer : walk_read_pointer;
  assign raw_pointer_clean = pointer_syndrome(raw_pointer, walk_bank ? high_read_data[1][13:9] : high_read_data[0][13:9]) == '0;

  logic [1:0] operation_position [OPERATION_DEPTH];
  logic [2:0] return_position [RETURN_DEPTH];

  always_comb begin
    walk_read_pending = 1'b0;
    for (int slot = 0; slot < OPERATION_DEPTH; slot++) begin
      operation_position[slot] = 2'(slot) - operation_head;
      if (3'(operation_position[slot]) < operation_count) begin
        if (operation_link[slot] && operation_tail[slot] == walk_read_slot) begin
          walk_read_pending = 1'b1;
        end
        if (3'(operation_position[slot]) >= operation_written && operation_pointer[slot] == walk_read_slot) begin
          walk_read_pending = 1'b1;
        end
      end
    end
    if (stage1_valid && stage1_kind == CHAIN_ENQUEUE && stage1_pointer == walk_read_slot) begin
      walk_read_pending = 1'b1;
    end
    if (stage2_valid && stage2_enqueue && stage2_pointer == walk_read_slot) begin
      walk_read_pending = 1'b1;
    end
    if (stage3_operation && stage3_pointer == walk_read_slot) begin
      walk_read_pending = 1'b1;
    end
  end

  logic walk_previous_clean;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      walk_previous_clean <= 1'b1;
    end
    else if (walk_read_valid) begin
      walk_previous_clean <= walk_read_clean;
    end
  end

  assign walk_read_clean = !walk_read_raw || (raw_pointer_clean && walk_previous_clean);

  assert property (@(posedge clk) disable iff (!core_reset_n) walk_read_valid && walk_read_clean |-> !walk_read_pending);

  // Free count plus descriptors in use and on their way back is always 512
  logic [9:0] descriptors_in_use;
  logic [9:0] descriptors_returning;

  always_ff @(posedge clk) begin
    if (!core_reset_n || init_running) begin
      descriptors_in_use <= '0;
    end
    else begin
      descriptors_in_use <= descriptors_in_use + 10'(pop_now) - (chain_return_valid ? chain_return_count : 10'd0);
    end
  end

  always_comb begin
    descriptors_returning = '0;
    for (int slot = 0; slot < RETURN_DEPTH; slot++) begin
      return_position[slot] = 3'(slot) - return_read;
      if (4'(return_position[slot]) < return_fill) begin
        descriptors_returning = descriptors_returning + return_count[slot];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!core_reset_n || !init_done)
    11'(free_count) + 11'(descriptors_in_use) + 11'(descriptors_returning) == 11'(DESCRIPTORS));

  // No descriptor is popped twice before the walk has read it
  logic [DESCRIPTORS-1:0] descriptor_taken;

  always_ff @(posedge clk) begin
    if (!core_reset_n || init_running) begin
      descriptor_taken <= '0;
    end
    else begin
      if (walk_read_valid && walk_read_clean) begin
        descriptor_taken[walk_read_slot] <= 1'b0;
      end
      if (pop_now) begin
        descriptor_taken[free_head] <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!core_reset_n) pop_now |-> !descriptor_taken[free_head]);

  // A prefetch result never meets a pop or a push
  assert property (@(posedge clk) disable iff (!core_reset_n) prefetch_in_flight |-> !pop_now && !push_grant);
  assert property (@(posedge clk) disable iff (!core_reset_n) push_request |-> !pop_now);

endmodule
