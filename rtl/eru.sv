// Fulgurite error-recovery unit, top level
//
// The block takes host enqueues and transport events, tracks each in flight,
// keeps per-context and per-destination state in SRAM, and flushes or drains
// the descriptor chains of a destination on teardown or connect. The receive
// parser's bus to DMA crosses it through two register stages of its own.

module eru
  import eru_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Receive parser to DMA
  input  logic [511:0] rxp_data,
  input  logic [63:0]  rxp_side,
  input  logic         rxp_valid,
  output logic [511:0] dma_data,
  output logic [63:0]  dma_side,
  output logic         dma_valid,

  // Host enqueue
  input  logic         host_valid,
  input  logic [63:0]  host_desc,
  input  logic [8:0]   host_dest,
  output logic         host_ready,

  // Completion
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_ready,

  // Transport events
  input  logic         tev_valid,
  input  logic [63:0]  tev_data,
  output logic         tev_ready,

  // TX scheduler
  output logic         tx_valid,
  output logic [63:0]  tx_data,
  input  logic         tx_ready,

  // Connect requests
  output logic         conn_valid,
  output logic [31:0]  conn_data,
  input  logic         conn_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENTRY_WIDTH = $clog2(TRACKER_DEPTH);
  localparam int FILL_WIDTH = $clog2(TRACKER_DEPTH + 1);

  // Clocks and resets
  logic [3:0]  clk_group;
  logic        apb_clk;
  logic        scan_en_frame;
  logic        core_reset_n;
  logic        core_alive;
  logic        apb_reset_n;

  // Configuration from the registers
  logic        configured;
  logic        quiesce;
  logic        descriptors_all_free;
  logic [15:0] prescale;
  logic [10:0] timeout;
  logic [3:0]  max_retry;
  logic [1:0]  epoch;
  logic        errinj_load;
  logic        errinj_enable;
  logic [2:0]  errinj_macro;
  logic [5:0]  errinj_bit_a;
  logic [5:0]  errinj_bit_b;
  logic        errinj_double;

  // Intake and tracker
  logic                   event_valid;
  event_t                 event_data;
  logic [FILL_WIDTH-1:0]  retire_count;
  logic [FILL_WIDTH-1:0]  retire_host_count;

  // Timeouts and arms
  logic        timeout_valid;
  logic [8:0]  timeout_context;
  logic [1:0]  timeout_generation;
  logic        timeout_ready;
  logic        timeout_waiting;
  logic [12:0] now;
  logic        arm_valid;
  logic [8:0]  arm_context;
  logic [1:0]  arm_generation;
  logic        arm_pop;

  // Context work
  logic                   candidate_valid;
  logic [8:0]             candidate_context;
  logic                   free_map_empty;
  logic                   arm_space;
  logic                   conn_space;
  logic                   ctx_issue_valid;
  event_kind_e            ctx_issue_kind;
  logic [ENTRY_WIDTH-1:0] ctx_issue_entry;
  logic                   ctx_issue_candidate;
  logic [8:0]             ctx_issue_context;
  logic [7:0]             ctx_issue_generation;
  logic [23:0]            ctx_issue_info;
  logic [8:0]             ctx_issue_dest;
  logic                   resolve_valid;
  logic [ENTRY_WIDTH-1:0] resolve_entry;
  logic                   resolve_drop;
  chain_kind_e            resolve_kind;
  logic [8:0]             resolve_dest;

  // Destination work
  logic                   chain_issue_valid;
  logic [1:0]             chain_issue_kind;
  logic [8:0]             chain_issue_dest;
  logic [63:0]            chain_issue_desc;
  logic [7:0]             chain_issue_status;
  logic [ENTRY_WIDTH-1:0] chain_issue_entry;
  logic                   chain_pop_ready;
  logic                   enq_result_valid;
  logic                   enq_result_idle;
  logic                   enq_result_walk;
  logic                   chain_result_valid;
  logic                   chain_result_walk;
  logic                   desc_credit_return_valid;
  logic [9:0]             desc_credit_return_count;

  // Chain manager and flush engine
  logic                   walk_record_valid;
  logic                   walk_record_stream;
  logic [ENTRY_WIDTH-1:0] walk_record_entry;
  logic [8:0]             walk_record_head;
  logic [9:0]             walk_record_count;
  logic [7:0]             walk_record_status;
  logic                   walk_record_wait;
  logic [1:0]             walk_record_wait_slot;
  logic                   operation_retire_valid;
  logic [1:0]             operation_retire_slot;
  logic                   walk_read_valid;
  logic                   walk_read_raw;
  logic [8:0]             walk_read_pointer;
  logic [63:0]            walk_word_low;
  logic [21:0]            walk_word_high;
  logic                   chain_return_valid;
  logic [8:0]             chain_return_head;
  logic [8:0]             chain_return_last;
  logic [8:0]             chain_return_head_next;
  logic [9:0]             chain_return_count;
  logic                   chain_return_credit;
  logic [1:0]                  walk_done_valid;
  logic [1:0][ENTRY_WIDTH-1:0] walk_done_entry;

  // Initialization
  logic        ctx_init_done;
  logic        chain_init_done;
  logic        sweep_init_done;
  logic        init_done;

  // Counter, error and injection reports
  logic        count_host;
  logic        count_tev;
  logic        intake_drop;
  logic        count_timeout;
  logic        ctx_drop;
  logic        count_connect;
  logic        count_teardown;
  logic        teardown_flush;
  logic        count_desc_completion;
  logic        count_desc_tx;
  logic        ctx_corrected;
  logic        ctx_uncorrectable;
  logic        chain_corrected;
  logic        chain_uncorrectable;
  logic        flush_corrected;
  logic        flush_uncorrectable;
  logic        ctx_errinj_used;
  logic        chain_errinj_used;
  logic [9:0][1:0] count_increment;
  logic [2:0]  irq_cause;
  logic        errinj_used;

  // Clocks, resets and test
  eru_test u_test (
    .clk           (clk),
    .pclk          (pclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_group     (clk_group),
    .apb_clk       (apb_clk),
    .scan_en_frame (scan_en_frame)
  );

  eru_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .presetn      (presetn),
    .core_reset_n (core_reset_n),
    .core_alive   (core_alive),
    .apb_reset_n  (apb_reset_n)
  );

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // Receive parser to DMA
  eru_passthru u_passthru (
    .clk_stage1 (clk_group[0]),
    .clk_stage2 (clk_group[3]),
    .rxp_data   (rxp_data),
    .rxp_side   (rxp_side),
    .rxp_valid  (rxp_valid),
    .dma_data   (dma_data),
    .dma_side   (dma_side),
    .dma_valid  (dma_valid)
  );

  // Intake
  eru_intake #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_intake (
    .clk                      (clk_group[0]),
    .core_reset_n             (core_reset_n),
    .core_ready               (configured),
    .quiesce                  (quiesce),
    .host_valid               (host_valid),
    .host_desc                (host_desc),
    .host_dest                (host_dest),
    .host_ready               (host_ready),
    .tev_valid                (tev_valid),
    .tev_data                 (tev_data),
    .tev_ready                (tev_ready),
    .timeout_valid            (timeout_valid),
    .timeout_context          (timeout_context),
    .timeout_generation       (timeout_generation),
    .timeout_ready            (timeout_ready),
    .timeout_waiting          (timeout_waiting),
    .event_valid              (event_valid),
    .event_data               (event_data),
    .retire_count             (retire_count),
    .retire_host_count        (retire_host_count),
    .desc_credit_return_valid (desc_credit_return_valid),
    .desc_credit_return_count (desc_credit_return_count),
    .count_host               (count_host),
    .count_tev                (count_tev),
    .count_drop               (intake_drop)
  );

  // In-flight tracker
  eru_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                (clk_group[1]),
    .core_reset_n       (core_reset_n),
    .event_valid        (event_valid),
    .event_data         (event_data),
    .retire_count       (retire_count),
    .retire_host_count  (retire_host_count),
    .candidate_valid      (candidate_valid),
    .candidate_context    (candidate_context),
    .free_map_empty       (free_map_empty),
    .arm_space            (arm_space),
    .conn_space           (conn_space),
    .ctx_issue_valid      (ctx_issue_valid),
    .ctx_issue_kind       (ctx_issue_kind),
    .ctx_issue_entry      (ctx_issue_entry),
    .ctx_issue_candidate  (ctx_issue_candidate),
    .ctx_issue_context    (ctx_issue_context),
    .ctx_issue_generation (ctx_issue_generation),
    .ctx_issue_info       (ctx_issue_info),
    .ctx_issue_dest       (ctx_issue_dest),
    .resolve_valid        (resolve_valid),
    .resolve_entry        (resolve_entry),
    .resolve_drop         (resolve_drop),
    .resolve_kind         (resolve_kind),
    .resolve_dest         (resolve_dest),
    .chain_issue_valid  (chain_issue_valid),
    .chain_issue_kind   (chain_issue_kind),
    .chain_issue_dest   (chain_issue_dest),
    .chain_issue_desc   (chain_issue_desc),
    .chain_issue_status (chain_issue_status),
    .chain_issue_entry  (chain_issue_entry),
    .chain_pop_ready    (chain_pop_ready),
    .enq_result_valid   (enq_result_valid),
    .enq_result_walk    (enq_result_walk),
    .chain_result_valid (chain_result_valid),
    .chain_result_walk  (chain_result_walk),
    .walk_done_valid    (walk_done_valid),
    .walk_done_entry    (walk_done_entry),
    .irq_teardown_flush (teardown_flush)
  );

  // Context pipeline
  eru_ctx #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_ctx (
    .clk                  (clk_group[2]),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en_frame),
    .init_start           (1'b1),
    .init_done            (ctx_init_done),
    .candidate_valid      (candidate_valid),
    .candidate_context    (candidate_context),
    .free_map_empty       (free_map_empty),
    .arm_space            (arm_space),
    .conn_space           (conn_space),
    .ctx_issue_valid      (ctx_issue_valid),
    .ctx_issue_kind       (ctx_issue_kind),
    .ctx_issue_entry      (ctx_issue_entry),
    .ctx_issue_candidate  (ctx_issue_candidate),
    .ctx_issue_context    (ctx_issue_context),
    .ctx_issue_generation (ctx_issue_generation),
    .ctx_issue_info       (ctx_issue_info),
    .ctx_issue_dest       (ctx_issue_dest),
    .resolve_valid        (resolve_valid),
    .resolve_entry        (resolve_entry),
    .resolve_drop         (resolve_drop),
    .resolve_kind         (resolve_kind),
    .resolve_dest         (resolve_dest),
    .enq_result_valid     (enq_result_valid),
    .enq_result_idle      (enq_result_idle),
    .now                 (now),
    .epoch               (epoch),
    .max_retry           (max_retry),
    .arm_valid           (arm_valid),
    .arm_context         (arm_context),
    .arm_generation      (arm_generation),
    .arm_pop             (arm_pop),
    .conn_valid          (conn_valid),
    .conn_data           (conn_data),
    .conn_ready          (conn_ready),
    .count_connect       (count_connect),
    .count_teardown      (count_teardown),
    .count_drop          (ctx_drop),
    .error_corrected     (ctx_corrected),
    .error_uncorrectable (ctx_uncorrectable),
    .errinj_load         (errinj_load),
    .errinj_enable       (errinj_enable),
    .errinj_macro        (errinj_macro),
    .errinj_bit_a        (errinj_bit_a),
    .errinj_bit_b        (errinj_bit_b),
    .errinj_double       (errinj_double),
    .errinj_used         (ctx_errinj_used)
  );

  // Timeout sweeper
  eru_sweep u_sweep (
    .clk                (clk_group[2]),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en_frame),
    .init_start         (1'b1),
    .prescale           (prescale),
    .timeout            (timeout),
    .now                (now),
    .init_done          (sweep_init_done),
    .arm_valid          (arm_valid),
    .arm_context        (arm_context),
    .arm_generation     (arm_generation),
    .arm_pop            (arm_pop),
    .timeout_valid      (timeout_valid),
    .timeout_context    (timeout_context),
    .timeout_generation (timeout_generation),
    .timeout_ready      (timeout_ready),
    .timeout_waiting    (timeout_waiting),
    .count_timeout      (count_timeout)
  );

  // Chain manager
  eru_chain #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_chain (
    .clk                      (clk_group[2]),
    .core_reset_n             (core_reset_n),
    .scan_en                  (scan_en_frame),
    .init_start               (1'b1),
    .init_done                (chain_init_done),
    .chain_issue_valid        (chain_issue_valid),
    .chain_issue_kind         (chain_issue_kind),
    .chain_issue_dest         (chain_issue_dest),
    .chain_issue_desc         (chain_issue_desc),
    .chain_issue_status       (chain_issue_status),
    .chain_issue_entry        (chain_issue_entry),
    .chain_pop_ready          (chain_pop_ready),
    .enq_result_valid         (enq_result_valid),
    .enq_result_idle          (enq_result_idle),
    .enq_result_walk          (enq_result_walk),
    .chain_result_valid       (chain_result_valid),
    .chain_result_walk        (chain_result_walk),
    .desc_credit_return_valid (desc_credit_return_valid),
    .desc_credit_return_count (desc_credit_return_count),
    .descriptors_all_free     (descriptors_all_free),
    .walk_record_valid        (walk_record_valid),
    .walk_record_stream       (walk_record_stream),
    .walk_record_entry        (walk_record_entry),
    .walk_record_head         (walk_record_head),
    .walk_record_count        (walk_record_count),
    .walk_record_status       (walk_record_status),
    .walk_record_wait         (walk_record_wait),
    .walk_record_wait_slot    (walk_record_wait_slot),
    .operation_retire_valid   (operation_retire_valid),
    .operation_retire_slot    (operation_retire_slot),
    .walk_read_valid          (walk_read_valid),
    .walk_read_raw            (walk_read_raw),
    .walk_read_pointer        (walk_read_pointer),
    .walk_word_low            (walk_word_low),
    .walk_word_high           (walk_word_high),
    .chain_return_valid       (chain_return_valid),
    .chain_return_head        (chain_return_head),
    .chain_return_last        (chain_return_last),
    .chain_return_head_next   (chain_return_head_next),
    .chain_return_count       (chain_return_count),
    .chain_return_credit      (chain_return_credit),
    .error_corrected          (chain_corrected),
    .error_uncorrectable      (chain_uncorrectable),
    .errinj_load              (errinj_load),
    .errinj_enable            (errinj_enable),
    .errinj_macro             (errinj_macro),
    .errinj_bit_a             (errinj_bit_a),
    .errinj_bit_b             (errinj_bit_b),
    .errinj_double            (errinj_double),
    .errinj_used              (chain_errinj_used)
  );

  // Flush engine
  eru_flush #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_flush (
    .clk                    (clk_group[3]),
    .core_reset_n           (core_reset_n),
    .walk_record_valid      (walk_record_valid),
    .walk_record_stream     (walk_record_stream),
    .walk_record_entry      (walk_record_entry),
    .walk_record_head       (walk_record_head),
    .walk_record_count      (walk_record_count),
    .walk_record_status     (walk_record_status),
    .walk_record_wait       (walk_record_wait),
    .walk_record_wait_slot  (walk_record_wait_slot),
    .operation_retire_valid (operation_retire_valid),
    .operation_retire_slot  (operation_retire_slot),
    .walk_read_valid        (walk_read_valid),
    .walk_read_raw          (walk_read_raw),
    .walk_read_pointer      (walk_read_pointer),
    .walk_word_low          (walk_word_low),
    .walk_word_high         (walk_word_high),
    .chain_return_valid     (chain_return_valid),
    .chain_return_head      (chain_return_head),
    .chain_return_last      (chain_return_last),
    .chain_return_head_next (chain_return_head_next),
    .chain_return_count     (chain_return_count),
    .chain_return_credit    (chain_return_credit),
    .walk_done_valid        (walk_done_valid),
    .walk_done_entry        (walk_done_entry),
    .cpl_valid              (cpl_valid),
    .cpl_data               (cpl_data),
    .cpl_ready              (cpl_ready),
    .tx_valid               (tx_valid),
    .tx_data                (tx_data),
    .tx_ready               (tx_ready),
    .count_desc_completion  (count_desc_completion),
    .count_desc_tx          (count_desc_tx),
    .error_corrected        (flush_corrected),
    .error_uncorrectable    (flush_uncorrectable)
  );

  // Each store starts its initialization pass in the first cycle after core
  // reset; the configuration is requested when all three have finished
  always_ff @(posedge clk_group[3]) begin
    if (!core_reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= ctx_init_done & chain_init_done & sweep_init_done;
    end
  end

  // Counter increments, in register order
  assign count_increment[0] = {1'b0, count_host};
  assign count_increment[1] = {1'b0, count_tev};
  assign count_increment[2] = {1'b0, count_timeout};
  assign count_increment[3] = 2'(intake_drop) + 2'(ctx_drop);
  assign count_increment[4] = {1'b0, count_connect};
  assign count_increment[5] = {1'b0, count_teardown};
  assign count_increment[6] = {1'b0, count_desc_completion};
  assign count_increment[7] = {1'b0, count_desc_tx};
  assign count_increment[8] = 2'(ctx_corrected) + 2'(chain_corrected) + 2'(flush_corrected);
  assign count_increment[9] = 2'(ctx_uncorrectable) + 2'(chain_uncorrectable) + 2'(flush_uncorrectable);

  // Interrupt causes
  assign irq_cause[0] = ctx_uncorrectable | chain_uncorrectable | flush_uncorrectable;
  assign irq_cause[1] = ctx_corrected | chain_corrected | flush_corrected;
  assign irq_cause[2] = teardown_flush;

  assign errinj_used = ctx_errinj_used | chain_errinj_used;

  // Registers
  eru_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .core_clk        (clk_group[3]),
    .core_reset_n    (core_reset_n),
    .core_alive      (core_alive),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .init_done       (init_done),
    .count_increment (count_increment),
    .irq_cause       (irq_cause),
    .errinj_used     (errinj_used),
    .descriptors_all_free (descriptors_all_free),
    .quiesce         (quiesce),
    .configured      (configured),
    .prescale        (prescale),
    .timeout         (timeout),
    .max_retry       (max_retry),
    .epoch           (epoch),
    .errinj_load     (errinj_load),
    .errinj_enable   (errinj_enable),
    .errinj_macro    (errinj_macro),
    .errinj_bit_a    (errinj_bit_a),
    .errinj_bit_b    (errinj_bit_b),
    .errinj_double   (errinj_double)
  );

endmodule
