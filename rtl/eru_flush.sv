// Flush engine: walk queues, chain walker and the completion and TX outputs
//
// Walk records wait in one queue per output stream. The walker starts the next chain whose stream has buffer
// credit, reads one descriptor per cycle from the chain manager's store and follows the raw next pointer,
// which is checked two cycles later. A corrected pointer drops the reads made after it and replays from the
// corrected value, and an uncorrectable pointer or descriptor stops the walker for good.

module eru_flush
  import eru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32,
  localparam int ENTRY_WIDTH = $clog2(TRACKER_DEPTH),
  localparam int FILL_WIDTH = $clog2(TRACKER_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   core_reset_n,

  // Walk records from the chain manager
  input  logic                   walk_record_valid,
  input  logic                   walk_record_stream,
  input  logic [ENTRY_WIDTH-1:0] walk_record_entry,
  input  logic [8:0]             walk_record_head,
  input  logic [9:0]             walk_record_count,
  input  logic [7:0]             walk_record_status,
  input  logic                   walk_record_wait,
  input  logic [1:0]             walk_record_wait_slot,
  input  logic                   operation_retire_valid,
  input  logic [1:0]             operation_retire_slot,

  // Walk reads into the descriptor store
  output logic                   walk_read_valid,
  output logic                   walk_read_raw,
  output logic [8:0]             walk_read_pointer,
  input  logic [63:0]            walk_word_low,
  input  logic [21:0]            walk_word_high,

  // Walked chains back to the free list
  output logic                   chain_return_valid,
  output logic [8:0]             chain_return_head,
  output logic [8:0]             chain_return_last,
  output logic [8:0]             chain_return_head_next,
  output logic [9:0]             chain_return_count,
  input  logic                   chain_return_credit,

  // End of a walk to the tracker, one per stream
  output logic [1:0]                  walk_done_valid,
  output logic [1:0][ENTRY_WIDTH-1:0] walk_done_entry,

  // Output streams
  output logic                   cpl_valid,
  output logic [63:0]            cpl_data,
  input  logic                   cpl_ready,
  output logic                   tx_valid,
  output logic [63:0]            tx_data,
  input  logic                   tx_ready,

  // Counter and error pulses
  output logic                   count_desc_completion,
  output logic                   count_desc_tx,
  output logic                   error_corrected,
  output logic                   error_uncorrectable
);

  // Eight credits cover the seven-cycle loop from a read to the credit of its transfer. The port register
  // holds one of them, so the buffer never holds more than seven words.
  localparam int OUTPUT_DEPTH = 8;
  localparam int CREDITS = 8;

  // Eight return credits cover the short chains that start while a long walk holds the bank of a
  // walked chain's push, so the walker does not wait for the return queue in a flush storm.
  localparam int RETURN_CREDITS = 8;

  localparam int COMPLETION = 0;
  localparam int TX = 1;

  // One read in flight
  typedef struct packed {
    logic                   valid;
    logic                   first;
    logic                   last;
    logic                   stream;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [7:0]             status;
    logic [8:0]             head;
    logic [9:0]             count;
    logic [9:0]             left;
  } read_tag_t;

  // Walk records by tracker entry

  logic [8:0] record_head [TRACKER_DEPTH];
  logic [9:0] record_count [TRACKER_DEPTH];
  logic [7:0] record_status [TRACKER_DEPTH];
  logic [1:0] record_wait_slot [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] record_wait;

  always_ff @(posedge clk) begin
    if (walk_record_valid) begin
      record_head[walk_record_entry] <= walk_record_head;
      record_count[walk_record_entry] <= walk_record_count;
      record_status[walk_record_entry] <= walk_record_status;
      record_wait_slot[walk_record_entry] <= walk_record_wait_slot;
    end
  end

  // A record waits until the queued descriptor operation that it names has retired.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (!core_reset_n) begin
        record_wait[entry] <= 1'b0;
      end
      else if (walk_record_valid && walk_record_entry == ENTRY_WIDTH'(entry)) begin
        record_wait[entry] <= walk_record_wait;
      end
      else if (operation_retire_valid && record_wait_slot[entry] == operation_retire_slot) begin
        record_wait[entry] <= 1'b0;
      end
    end
  end

  // Walk queues of entry numbers, head in slot 0

  logic [ENTRY_WIDTH-1:0] queue_entry [2][TRACKER_DEPTH];
  logic [FILL_WIDTH-1:0]  queue_fill [2];
  logic [1:0]             queue_pop;
  logic [1:0]             queue_push;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      queue_push[stream] = walk_record_valid && walk_record_stream == stream[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      for (int slot = 0; slot < TRACKER_DEPTH; slot++) begin
        if (queue_push[stream] && FILL_WIDTH'(slot) == queue_fill[stream] - FILL_WIDTH'(queue_pop[stream])) begin
          queue_entry[stream][slot] <= walk_record_entry;
        end
        else if (queue_pop[stream] && slot < TRACKER_DEPTH - 1) begin
          queue_entry[stream][slot] <= queue_entry[stream][slot + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (!core_reset_n) begin
        queue_fill[stream] <= '0;
      end
      else begin
        queue_fill[stream] <= queue_fill[stream] + FILL_WIDTH'(queue_push[stream]) - FILL_WIDTH'(queue_pop[stream]);
      end
    end
  end

  // Walker registers: the read of this cycle and the chain that it belongs to

  logic                   walk_stream;
  logic [ENTRY_WIDTH-1:0] walk_entry;
  logic [7:0]             walk_status;
  logic [8:0]             walk_head;
  logic [9:0]             walk_count;
  logic [9:0]             walk_left;
  logic                   walk_first;
  logic                   halted;

  // Chain put back by a replay before its first read counted
  logic                   resume_valid;
  logic                   resume_stream;
  logic [ENTRY_WIDTH-1:0] resume_entry;
  logic [7:0]             resume_status;
  logic [8:0]             resume_head;
  logic [9:0]             resume_count;

  logic [3:0]             credit [2];
  logic [1:0]             credit_back [2];
  logic [3:0]             return_credit;
  logic                   last_stream;

  read_tag_t              tag_now;
  read_tag_t              tag_1;
  read_tag_t              tag_2;

  logic [9:0]             left_after;
  logic [1:0]             consume;
  logic [1:0]             credit_open;
  logic [1:0]             stream_ready;
  logic [ENTRY_WIDTH-1:0] queue_head [2];
  logic                   resume_ready;
  logic                   chain_continues;
  logic                   chain_stalled;
  logic                   start_allowed;
  logic                   start_resume;
  logic [1:0]             start_stream;
  logic                   start_any;
  logic                   chosen_stream;
  logic [ENTRY_WIDTH-1:0] chosen_entry;

  assign left_after = walk_left - 10'(walk_read_valid);
  assign chain_continues = walk_read_valid && left_after != '0;
  assign chain_stalled = !walk_read_valid && walk_left != '0;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      consume[stream] = walk_read_valid && walk_stream == stream[0];
      credit_open[stream] = credit[stream] != 4'(consume[stream]);
      queue_head[stream] = queue_entry[stream][0];
      stream_ready[stream] = queue_fill[stream] != '0 && !record_wait[queue_head[stream]] && credit_open[stream];
    end
  end

  assign resume_ready = resume_valid && credit_open[resume_stream];

  // Check stage signals, used by the walker below
  logic             check_valid;
  logic             pointer_used;
  logic             replay;
  logic             halt_pointer;
  logic             halt_desc;
  logic             kill;
  logic [4:0]       next_syndrome;
  pointer_decoded_t next_decoded;
  logic [8:0]       last_next;
  logic [8:0]       head_next;

  // Next chain: a replayed chain first, then the other stream on a tie. The check results come late in the
  // cycle, so they only hold back the queue pop and the credit here; the walker registers give them priority.
  assign start_allowed = !halted && !chain_continues && !chain_stalled;
  assign start_resume = start_allowed && resume_ready;

  always_comb begin
    start_stream = '0;
    if (start_allowed && !resume_valid && return_credit != '0) begin
      if (stream_ready[0] && stream_ready[1]) begin
        start_stream[0] = last_stream;
        start_stream[1] = !last_stream;
      end
      else begin
        start_stream = stream_ready;
      end
    end
  end

  // Records at both queue heads are read in parallel, and the stream choice comes last.
  logic [8:0] head_of_queue [2];
  logic [9:0] count_of_queue [2];
  logic [7:0] status_of_queue [2];
  logic [8:0] chosen_head;
  logic [9:0] chosen_count;
  logic [7:0] chosen_status;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      head_of_queue[stream] = record_head[queue_head[stream]];
      count_of_queue[stream] = record_count[queue_head[stream]];
      status_of_queue[stream] = record_status[queue_head[stream]];
    end
  end

  assign start_any = start_resume || start_stream != '0;
  assign chosen_stream = start_stream[1];
  assign chosen_entry = chosen_stream ? queue_head[1] : queue_head[0];
  assign chosen_head = chosen_stream ? head_of_queue[1] : head_of_queue[0];
  assign chosen_count = chosen_stream ? count_of_queue[1] : count_of_queue[0];
  assign chosen_status = chosen_stream ? status_of_queue[1] : status_of_queue[0];
  assign queue_pop = kill ? 2'b00 : start_stream;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      walk_read_valid <= 1'b0;
      walk_read_raw <= 1'b0;
      walk_left <= '0;
      walk_first <= 1'b0;
      halted <= 1'b0;
      resume_valid <= 1'b0;
      last_stream <= 1'b0;
    end
    else if (halted || halt_pointer || halt_desc) begin
      walk_read_valid <= 1'b0;
      halted <= 1'b1;
    end
    else if (replay) begin
      // restart from the checked descriptor, and put back a chain started behind it
      walk_read_valid <= 1'b0;
      walk_stream <= tag_2.stream;
      walk_entry <= tag_2.entry;
      walk_status <= tag_2.status;
      walk_head <= tag_2.head;
      walk_count <= tag_2.count;
      walk_left <= tag_2.left;
      walk_first <= 1'b0;
      if (walk_entry != tag_2.entry) begin
        resume_valid <= 1'b1;
        resume_stream <= walk_stream;
        resume_entry <= walk_entry;
        resume_status <= walk_status;
        resume_head <= walk_head;
        resume_count <= walk_count;
      end
    end
    else if (chain_continues) begin
      walk_read_valid <= credit_open[walk_stream];
      walk_read_raw <= 1'b1;
      walk_left <= left_after;
      walk_first <= 1'b0;
    end
    else if (chain_stalled) begin
      // resume from a checked pointer once no read is in flight
      if (credit_open[walk_stream] && !tag_1.valid) begin
        walk_read_valid <= 1'b1;
        walk_read_raw <= 1'b0;
        walk_read_pointer <= tag_2.valid ? next_decoded.data : last_next;
      end
    end
    else begin
      walk_read_valid <= start_any;
      walk_read_raw <= 1'b0;
      walk_left <= '0;
      walk_first <= 1'b1;
      if (start_resume) begin
        resume_valid <= 1'b0;
        walk_read_pointer <= resume_head;
        walk_stream <= resume_stream;
        walk_entry <= resume_entry;
        walk_status <= resume_status;
        walk_head <= resume_head;
        walk_count <= resume_count;
        walk_left <= resume_count;
      end
      else if (start_any) begin
        last_stream <= chosen_stream;
        walk_read_pointer <= chosen_head;
        walk_stream <= chosen_stream;
        walk_entry <= chosen_entry;
        walk_status <= chosen_status;
        walk_head <= chosen_head;
        walk_count <= chosen_count;
        walk_left <= chosen_count;
      end
    end
  end

  // Read tags

  always_comb begin
    tag_now.valid = walk_read_valid;
    tag_now.first = walk_first;
    tag_now.last = left_after == '0;
    tag_now.stream = walk_stream;
    tag_now.entry = walk_entry;
    tag_now.status = walk_status;
    tag_now.head = walk_head;
    tag_now.count = walk_count;
    tag_now.left = left_after;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tag_1 <= '0;
      tag_2 <= '0;
    end
    else begin
      tag_1 <= tag_now;
      tag_1.valid <= tag_now.valid && !kill;
      tag_2 <= tag_1;
      tag_2.valid <= tag_1.valid && !kill;
    end
  end

  // Check stage: next pointer of the descriptor read two cycles ago

  logic [8:0] current_pointer;
  logic       fix_halt;

  assign next_syndrome = pointer_syndrome(walk_word_high[8:0], walk_word_high[13:9]);
  assign next_decoded = pointer_correct(walk_word_high[8:0], next_syndrome);
  assign check_valid = tag_2.valid && !halted && !fix_halt;
  assign pointer_used = check_valid && !tag_2.last;
  assign replay = pointer_used && next_decoded.corrected;
  assign halt_pointer = pointer_used && next_decoded.uncorrectable;
  assign halt_desc = fix_halt;
  assign kill = replay || halt_pointer || halt_desc;
  assign current_pointer = tag_2.first ? tag_2.head : last_next;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      last_next <= next_decoded.data;
      if (tag_2.first) begin
        head_next <= next_decoded.data;
      end
    end
  end

  // End of a chain: its slots go back to the free list at once, and its walk ends when the last
  // descriptor leaves the port (see the output buffers)
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      chain_return_valid <= 1'b0;
    end
    else begin
      chain_return_valid <= check_valid && tag_2.last;
    end
  end

  always_ff @(posedge clk) begin
    chain_return_head <= tag_2.head;
    chain_return_last <= current_pointer;
    chain_return_head_next <= tag_2.first ? next_decoded.data : head_next;
    chain_return_count <= tag_2.count;
  end

  // Correction stage: descriptor SEC-DED

  logic          fix_valid;
  logic          fix_stream;
  logic          fix_last;
  logic [ENTRY_WIDTH-1:0] fix_entry;
  logic [7:0]    fix_status;
  logic [63:0]   fix_data;
  logic [7:0]    fix_syndrome;
  desc_decoded_t fix_decoded;
  logic          fix_write;
  logic [63:0]   fix_word;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fix_valid <= 1'b0;
    end
    else begin
      fix_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    fix_stream <= tag_2.stream;
    fix_last <= tag_2.last;
    fix_entry <= tag_2.entry;
    fix_status <= tag_2.status;
    fix_data <= walk_word_low;
    fix_syndrome <= desc_syndrome(walk_word_low, walk_word_high[21:14]);
  end

  assign fix_decoded = desc_correct(fix_data, fix_syndrome);
  assign fix_halt = fix_valid && fix_decoded.uncorrectable;
  assign fix_write = fix_valid && !fix_decoded.uncorrectable;
  assign fix_word = fix_stream ? fix_decoded.data : {fix_status, fix_decoded.data[55:0]};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_corrected <= 1'b0;
      error_uncorrectable <= 1'b0;
    end
    else begin
      error_corrected <= replay || (fix_valid && fix_decoded.corrected);
      error_uncorrectable <= halt_pointer || fix_halt;
    end
  end

  // Output buffers and port registers, one per stream

  logic [63:0]          buffer_word [2][OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] buffer_last [2];
  logic [ENTRY_WIDTH-1:0] buffer_entry [2][OUTPUT_DEPTH];
  logic [2:0]           buffer_read [2];
  logic [2:0]           buffer_write [2];
  logic [3:0]           buffer_fill [2];
  logic [1:0]           port_valid;
  logic [63:0]          port_data [2];
  logic [1:0]           port_last;
  logic [ENTRY_WIDTH-1:0] port_entry [2];
  logic [1:0]           port_ready;
  logic [1:0]           port_take;
  logic [1:0]           buffer_nonempty;
  logic [1:0]           stream_write;
  logic [1:0]           buffer_push;
  logic [1:0]           buffer_pop;
  logic [1:0]           handshake;

  // Every arriving word is written at the buffer's write slot, and the slot is kept only when the word
  // cannot go straight to the port. The ready pins so reach only the port register and the buffer's
  // pointers, not the enables of the buffer words.

  assign port_ready[COMPLETION] = cpl_ready;
  assign port_ready[TX] = tx_ready;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      port_take[stream] = !port_valid[stream] || port_ready[stream];
      buffer_nonempty[stream] = buffer_fill[stream] != '0;
      stream_write[stream] = fix_write && fix_stream == stream[0];
      buffer_push[stream] = stream_write[stream] && (buffer_nonempty[stream] || !port_take[stream]);
      buffer_pop[stream] = buffer_nonempty[stream] && port_take[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (stream_write[stream]) begin
        buffer_word[stream][buffer_write[stream]] <= fix_word;
        buffer_last[stream][buffer_write[stream]] <= fix_last;
        buffer_entry[stream][buffer_write[stream]] <= fix_entry;
      end
      if (port_take[stream]) begin
        port_data[stream] <= buffer_nonempty[stream] ? buffer_word[stream][buffer_read[stream]] : fix_word;
        port_last[stream] <= buffer_nonempty[stream] ? buffer_last[stream][buffer_read[stream]] : fix_last;
        port_entry[stream] <= buffer_nonempty[stream] ? buffer_entry[stream][buffer_read[stream]] : fix_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (!core_reset_n) begin
        port_valid[stream] <= 1'b0;
        buffer_read[stream] <= '0;
        buffer_write[stream] <= '0;
        buffer_fill[stream] <= '0;
      end
      else begin
        if (port_take[stream]) begin
          port_valid[stream] <= buffer_nonempty[stream] || stream_write[stream];
        end
        if (buffer_pop[stream]) begin
          buffer_read[stream] <= buffer_read[stream] + 3'd1;
        end
        if (buffer_push[stream]) begin
          buffer_write[stream] <= buffer_write[stream] + 3'd1;
        end
        buffer_fill[stream] <= buffer_fill[stream] + 4'(buffer_push[stream]) - 4'(buffer_pop[stream]);
      end
    end
  end

  // A walk ends when its last descriptor leaves the port, not when it passes the pointer check. The
  // destination is then released only after every descriptor of the walk has left, so a descriptor of the
  // next connection on the other stream cannot overtake one held here by a low ready.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (!core_reset_n) begin
        walk_done_valid[stream] <= 1'b0;
      end
      else begin
        walk_done_valid[stream] <= port_valid[stream] && port_ready[stream] && port_last[stream];
      end
      walk_done_entry[stream] <= port_entry[stream];
    end
  end

  // Valid is masked by the asynchronously asserted reset, as ready is at the input
  // ports, so that no transfer completes in reset before an edge has cleared the port flop
  assign cpl_valid = port_valid[COMPLETION] & core_reset_n;
  assign cpl_data = port_data[COMPLETION];
  assign tx_valid = port_valid[TX] & core_reset_n;
  assign tx_data = port_data[TX];

  // Credits: taken at each read, given back a cycle after a transfer or a dropped read

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (!core_reset_n) begin
        handshake[stream] <= 1'b0;
        credit_back[stream] <= '0;
        credit[stream] <= 4'(CREDITS);
      end
      else begin
        handshake[stream] <= port_valid[stream] && port_ready[stream];
        credit_back[stream] <= 2'(kill && tag_1.valid && tag_1.stream == stream[0]) + 2'(kill && consume[stream]);
        credit[stream] <= credit[stream] - 4'(consume[stream]) + 4'(handshake[stream]) + 4'(credit_back[stream]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_desc_completion <= 1'b0;
      count_desc_tx <= 1'b0;
    end
    else begin
      count_desc_completion <= port_valid[COMPLETION] && cpl_ready;
      count_desc_tx <= port_valid[TX] && tx_ready;
    end
  end

  // A chain takes a slot of the return queue when it starts
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      return_credit <= 4'(RETURN_CREDITS);
    end
    else begin
      return_credit <= return_credit - 4'(queue_pop != '0) + 4'(chain_return_credit);
    end
  end

  // Assertions

  // Sampled at the clock, so unknown values before the first reset edge never fire it
  assert property (@(posedge clk) disable iff (!core_reset_n) buffer_push[0] |-> buffer_fill[0] < 4'(CREDITS - 1));
  assert property (@(posedge clk) disable iff (!core_reset_n) buffer_push[1] |-> buffer_fill[1] < 4'(CREDITS - 1));
  assert property (@(posedge clk) disable iff (!core_reset_n) credit[0] <= 4'(CREDITS) && credit[1] <= 4'(CREDITS));
  assert property (@(posedge clk) disable iff (!core_reset_n) return_credit <= 4'(RETURN_CREDITS));
  assert property (@(posedge clk) disable iff (!core_reset_n) replay && walk_entry != tag_2.entry |-> !resume_valid);
  assert property (@(posedge clk) disable iff (!core_reset_n) walk_read_valid |-> walk_left != '0);
  assert property (@(posedge clk) disable iff (!core_reset_n) walk_read_valid && walk_read_raw |-> tag_1.valid);
  assert property (@(posedge clk) disable iff (!core_reset_n) walk_record_valid |-> walk_record_count != '0);

endmodule
