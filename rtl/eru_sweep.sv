// Timeout sweeper, time base and deadline store
//
// The deadline macro runs a four-cycle frame: reads in slots 0 and 2 and the
// write-back of each read three cycles later, in slots 3 and 1. Slot 0 always
// reads the next word of the sweep, slot 2 serves the arm queue or else sweeps
// too. A read's data is registered, checked and written back the cycle after,
// and the last write is forwarded to a read of the same word that missed it.
// An expired deadline that finds the timeout queue full stalls the sweep at its
// word, so deadlines fire in sweep order and none is passed over.

module eru_sweep
  import eru_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // Configuration
  input  logic [15:0] prescale,
  input  logic [10:0] timeout,

  // Initialization pass
  input  logic        init_start,
  output logic        init_done,

  // Time base
  output logic [12:0] now,

  // Arms from the context pipeline
  input  logic        arm_valid,
  input  logic [8:0]  arm_context,
  input  logic [1:0]  arm_generation,
  output logic        arm_pop,

  // Timeouts to the intake
  output logic        timeout_valid,
  output logic [8:0]  timeout_context,
  output logic [1:0]  timeout_generation,
  input  logic        timeout_ready,
  output logic        timeout_waiting,

  // Counter pulse
  output logic        count_timeout
);

  // Time base
  logic [15:0] prescale_count;
  logic        tick;
  logic [12:0] now_next;
  logic [12:0] arm_deadline;

  // Count down from PRESCALE, so a smaller new value never waits for the counter to wrap
  assign tick = prescale_count == 16'd0;
  assign now_next = tick ? now + 13'd1 : now;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      prescale_count <= '0;
      now <= '0;
      arm_deadline <= '0;
    end
    else begin
      prescale_count <= tick ? prescale : prescale_count - 16'd1;
      now <= now_next;
      arm_deadline <= now_next + {2'b0, timeout};
    end
  end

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

  // Arm queue
  typedef struct packed {
    logic [8:0] context_index;
    logic [1:0] generation;
  } arm_entry_t;

  arm_entry_t arm_queue [4];
  logic [2:0] arm_count;
  logic [1:0] arm_head;
  logic       arm_take;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      arm_count <= '0;
      arm_head <= '0;
    end
    else begin
      arm_count <= arm_count + 3'(arm_valid) - 3'(arm_take);
      if (arm_take) begin
        arm_head <= arm_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm_valid) begin
      arm_queue[arm_head + arm_count[1:0]].context_index <= arm_context;
      arm_queue[arm_head + arm_count[1:0]].generation <= arm_generation;
    end
  end

  assign arm_pop = arm_take;

  // Access frame
  logic [1:0] slot;
  logic [7:0] sweep_address;
  logic       read_enable;
  logic       read_is_arm;
  logic [7:0] read_address;
  logic       stall;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slot <= '0;
    end
    else if (init_done) begin
      slot <= slot + 2'd1;
    end
  end

  assign read_enable = init_done & ~slot[0];
  assign arm_take = init_done & (slot == 2'd2) & (arm_count != 3'd0);
  assign read_is_arm = arm_take;
  assign read_address = read_is_arm ? arm_queue[arm_head].context_index[8:1] : sweep_address;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sweep_address <= '0;
    end
    else if (stall) begin
      sweep_address <= read_second.address;
    end
    else if (read_enable && !read_is_arm) begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // Read pipeline
  typedef struct packed {
    logic valid;
    logic is_arm;
    logic skip;
    logic [7:0] address;
    logic half;
    logic [1:0] generation;
  } read_stage_t;

  read_stage_t read_first;
  read_stage_t read_second;
  logic [31:0] read_word;
  logic [31:0] macro_read_data;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_first.valid <= 1'b0;
      read_second.valid <= 1'b0;
    end
    else begin
      read_first.valid <= read_enable;
      read_second.valid <= read_first.valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first.is_arm <= read_is_arm;
    read_first.skip <= stall;
    read_first.address <= read_address;
    read_first.half <= arm_queue[arm_head].context_index[0];
    read_first.generation <= arm_queue[arm_head].generation;
    read_second.is_arm <= read_first.is_arm;
    read_second.skip <= read_first.skip;
    read_second.address <= read_first.address;
    read_second.half <= read_first.half;
    read_second.generation <= read_first.generation;
  end

  // Read data is used only in the cycle after its own read
  always_ff @(posedge clk) begin
    if (read_first.valid) begin
      read_word <= macro_read_data;
    end
  end

  // Write-back register, held after its write for forwarding
  logic        write_valid;
  logic        write_held;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // Latest contents of the word
  logic [31:0] current_word;
  deadline_t   current_half [2];

  assign current_word = (write_held && write_address == read_second.address) ? write_data : read_word;
  assign current_half[0] = deadline_t'(current_word[15:0]);
  assign current_half[1] = deadline_t'(current_word[31:16]);

  // Expiry: armed and at most 4095 ticks past its time
  logic [1:0]  expired;
  logic [12:0] elapsed [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      elapsed[half] = now - current_half[half].deadline;
      expired[half] = current_half[half].armed & ~elapsed[half][12];
    end
  end

  // Timeout queue space decides which expired deadlines fire now
  //
  // A sweep read made in the cycle of a stall is of a later word and fires
  // nothing.
  logic [2:0] timeout_count;
  logic       sweep_check;
  logic [1:0] fire;
  logic       fire_any;
  logic       stalled;

  assign sweep_check = read_second.valid & ~read_second.is_arm & ~read_second.skip;

  always_comb begin
    fire = 2'b00;
    if (sweep_check) begin
      fire[0] = expired[0] & (timeout_count <= 3'd3);
      fire[1] = expired[1] & (timeout_count <= (expired[0] ? 3'd2 : 3'd3));
    end
  end

  assign fire_any = fire != 2'b00;
  assign stall = sweep_check & ((expired & ~fire) != 2'b00);

  // Stalled until the word is read again with room for its timeouts
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stalled <= 1'b0;
    end
    else if (sweep_check) begin
      stalled <= stall;
    end
  end

  // The intake holds host enqueues while a timeout waits here
  assign timeout_waiting = stalled | (timeout_count != 3'd0);

  // New word
  deadline_t new_half [2];
  deadline_t armed_half;

  assign armed_half.armed = 1'b1;
  assign armed_half.generation = read_second.generation;
  assign armed_half.deadline = arm_deadline;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      new_half[half] = current_half[half];
      if (fire[half]) begin
        new_half[half].armed = 1'b0;
      end
      if (read_second.is_arm && read_second.half == half[0]) begin
        new_half[half] = armed_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
      write_held <= 1'b0;
    end
    else begin
      write_valid <= read_second.valid & (read_second.is_arm | fire_any);
      if (read_second.valid && (read_second.is_arm || fire_any)) begin
        write_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_second.valid && (read_second.is_arm || fire_any)) begin
      write_address <= read_second.address;
      write_data <= {new_half[1], new_half[0]};
    end
  end

  // Deadline macro
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_write_data;

  always_comb begin
    macro_enable = 1'b0;
    macro_write = 1'b0;
    macro_address = read_address;
    macro_write_data = write_data;
    if (init_write) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = init_address;
      macro_write_data = '0;
    end
    else if (write_valid) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = write_address;
    end
    else if (read_enable) begin
      macro_enable = 1'b1;
    end
  end

  eru_sram_256x32 u_deadline (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // Timeout queue
  typedef struct packed {
    logic [8:0] context_index;
    logic [1:0] generation;
  } timeout_entry_t;

  timeout_entry_t timeout_queue [4];
  logic [1:0]     timeout_head;
  logic           timeout_take;
  logic [1:0]     fire_tail;

  assign timeout_take = timeout_valid & timeout_ready;
  assign timeout_valid = timeout_count != 3'd0;
  assign timeout_context = timeout_queue[timeout_head].context_index;
  assign timeout_generation = timeout_queue[timeout_head].generation;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      timeout_count <= '0;
      timeout_head <= '0;
    end
    else begin
      timeout_count <= timeout_count + 3'(fire[0]) + 3'(fire[1]) - 3'(timeout_take);
      if (timeout_take) begin
        timeout_head <= timeout_head + 2'd1;
      end
    end
  end

  // Half 0 goes in first when both fire
  assign fire_tail = timeout_head + timeout_count[1:0];

  always_ff @(posedge clk) begin
    if (fire[0]) begin
      timeout_queue[fire_tail].context_index <= {read_second.address, 1'b0};
      timeout_queue[fire_tail].generation <= current_half[0].generation;
    end
    if (fire[1]) begin
      timeout_queue[fire_tail + 2'(fire[0])].context_index <= {read_second.address, 1'b1};
      timeout_queue[fire_tail + 2'(fire[0])].generation <= current_half[1].generation;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_timeout <= 1'b0;
    end
    else begin
      count_timeout <= timeout_take;
    end
  end

  // Checks

  // The sweep reads at least once in every four cycles
  logic [2:0] cycles_since_sweep;

  always_ff @(posedge clk) begin
    if (!core_reset_n || !init_done) begin
      cycles_since_sweep <= '0;
    end
    else if (read_enable && !read_is_arm) begin
      cycles_since_sweep <= '0;
    end
    else begin
      cycles_since_sweep <= cycles_since_sweep + 3'd1;
    end
  end

  sweep_read_interval: assert property (@(posedge clk) disable iff (!core_reset_n) cycles_since_sweep < 3'd4);

  // Pushes never overflow either queue
  arm_queue_bound: assert property (@(posedge clk) disable iff (!core_reset_n) arm_count <= 3'd4);
  timeout_queue_bound: assert property (@(posedge clk) disable iff (!core_reset_n) timeout_count <= 3'd4);

  // No read is dropped by a write in its slot
  read_slot_free: assert property (@(posedge clk) disable iff (!core_reset_n) !(write_valid && read_enable));

endmodule
