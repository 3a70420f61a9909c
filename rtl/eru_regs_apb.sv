// APB side of the register block
//
// An APB3 slave with registered inputs and outputs, so every access has one
// wait state and a counter read waits until the core answers. Configuration
// goes to the core as held copies and a toggle, and the copies keep their
// values through an APB reset, since a toggle can still be crossing. Interrupt causes, the
// error injection's use, the counter answer and the core's configuration
// request come back as toggles, ignored while the core is not alive.
// QUIESCE goes to the core on a toggle of its own, and the core's QUIESCE
// and QUIESCED come back as levels.

module eru_regs_apb (
  input  logic        clk,
  input  logic        reset_n,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Configuration to the core
  output logic        config_toggle,
  output logic        config_errinj_load,
  output logic [15:0] held_prescale,
  output logic [10:0] held_timeout,
  output logic [3:0]  held_max_retry,
  output logic [16:0] held_errinj,
  output logic        config_errinj_seen,

  // Quiesce to the core
  output logic        control_quiesce,
  output logic        quiesce_toggle,

  // Counter read
  output logic        count_request_toggle,
  output logic [3:0]  count_index,
  input  logic        count_ack_toggle,
  input  logic [31:0] count_value,

  // Levels and toggles from the core
  input  logic        core_alive,
  input  logic        core_ready,
  input  logic [1:0]  core_epoch,
  input  logic        config_request_toggle,
  input  logic [2:0]  irq_toggle,
  input  logic        errinj_used_toggle,
  input  logic        core_quiesce,
  input  logic        core_quiesced
);

  localparam logic [31:0] ID_VALUE = 32'h4552_5501;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_PRESCALE = 10'h002;
  localparam logic [9:0] ADDR_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDR_MAX_RETRY = 10'h004;
  localparam logic [9:0] ADDR_ERRINJ = 10'h005;
  localparam logic [9:0] ADDR_CONTROL = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
  localparam logic [9:0] ADDR_COUNT_FIRST = 10'h010;
  localparam logic [9:0] ADDR_COUNT_LAST = 10'h019;

  // Port registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  word_address;
  logic [16:0] pwdata_q;
  logic        unused_port_bits;

  // Received levels and toggles
  logic        core_alive_sync;
  logic        core_ready_sync;
  logic        request_sync;
  logic        request_seen;
  logic        ack_sync;
  logic        ack_seen;
  logic [2:0]  irq_sync;
  logic [2:0]  irq_seen;
  logic        used_sync;
  logic        used_seen;
  logic        core_alive_seen;
  logic        quiesce_sync;
  logic        quiesced_sync;
  logic        quiesced_seen;

  logic        request_edge;
  logic        ack_edge;
  logic [2:0]  irq_edge;
  logic        used_edge;
  logic        alive_rise;
  logic        quiesced_rise;

  // Access decode
  logic        access_start;
  logic        is_config_address;
  logic        is_count_address;
  logic        config_write;
  logic        config_write_refused;
  logic        control_write;
  logic        control_write_refused;
  logic        count_read;
  logic        count_read_refused;
  logic        simple_access;
  logic        count_waiting;
  logic        count_abort;
  logic [31:0] read_value;

  // Registers
  logic [15:0] config_prescale;
  logic [10:0] config_timeout;
  logic [3:0]  config_max_retry;
  logic [16:0] config_errinj;
  logic [1:0]  config_epoch;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  // Next register values, which the held copies take with the toggle
  logic [15:0] prescale_next;
  logic [10:0] timeout_next;
  logic [3:0]  max_retry_next;
  logic [16:0] errinj_next;
  logic        config_send;

  // Port registers
  //
  // No reset here: the reset synchronizer releases a cycle after presetn
  // rises, and a setup phase in that first cycle must still be seen. Every
  // register that acts on an access has its own reset.
  always_ff @(posedge clk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    word_address <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata[16:0];
  end

  // Byte offset and data bits above the widest register are ignored
  assign unused_port_bits = ^{apb_paddr[1:0], apb_pwdata[31:17]};

  // Core levels, two stages
  eru_sync #(.STAGES(2)) u_core_alive_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (core_alive),
    .q       (core_alive_sync)
  );

  eru_sync #(.STAGES(2)) u_core_ready_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (core_ready),
    .q       (core_ready_sync)
  );

  // Core toggles, two stages more than alive
  //
  // These synchronizers have no reset, so they follow the core through an
  // APB reset and the edge detectors start from the core's real state.
  eru_sync #(.STAGES(4)) u_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (config_request_toggle),
    .q       (request_sync)
  );

  eru_sync #(.STAGES(4)) u_ack_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (count_ack_toggle),
    .q       (ack_sync)
  );

  eru_sync #(.STAGES(4)) u_irq_sync_0 (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (irq_toggle[0]),
    .q       (irq_sync[0])
  );

  eru_sync #(.STAGES(4)) u_irq_sync_1 (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (irq_toggle[1]),
    .q       (irq_sync[1])
  );

  eru_sync #(.STAGES(4)) u_irq_sync_2 (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (irq_toggle[2]),
    .q       (irq_sync[2])
  );

  eru_sync #(.STAGES(4)) u_used_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (errinj_used_toggle),
    .q       (used_sync)
  );

  // Core quiesce levels, two stages
  //
  // No reset, so they follow the core through an APB reset and QUIESCED
  // shows no new rise after one.
  eru_sync #(.STAGES(2)) u_quiesce_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (core_quiesce),
    .q       (quiesce_sync)
  );

  eru_sync #(.STAGES(2)) u_quiesced_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (core_quiesced),
    .q       (quiesced_sync)
  );

  // Edge detectors
  //
  // The last seen value always follows the synchronizer, and an edge counts
  // only while the core is alive and this side is out of reset. That re-bases
  // every detector while the core or this domain is in reset.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    ack_seen <= ack_sync;
    irq_seen <= irq_sync;
    used_seen <= used_sync;
    quiesced_seen <= quiesced_sync;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_alive_seen <= 1'b0;
    end else begin
      core_alive_seen <= core_alive_sync;
    end
  end

  assign request_edge = (request_sync ^ request_seen) & core_alive_sync & reset_n;
  assign ack_edge = (ack_sync ^ ack_seen) & core_alive_sync & reset_n;
  assign irq_edge = (irq_sync ^ irq_seen) & {3{core_alive_sync & reset_n}};
  assign used_edge = (used_sync ^ used_seen) & core_alive_sync & reset_n;
  assign alive_rise = core_alive_sync & ~core_alive_seen;
  assign quiesced_rise = quiesced_sync & ~quiesced_seen & core_alive_sync & reset_n;

  // Access decode
  //
  // A transfer's setup phase appears once in the port registers, so it
  // starts exactly one response.
  assign access_start = psel_q & ~penable_q;
  assign is_config_address = (word_address == ADDR_PRESCALE) | (word_address == ADDR_TIMEOUT) | (word_address == ADDR_MAX_RETRY) | (word_address == ADDR_ERRINJ);
  assign is_count_address = (word_address >= ADDR_COUNT_FIRST) & (word_address <= ADDR_COUNT_LAST);
  assign config_write = access_start & pwrite_q & is_config_address & core_alive_sync;
  assign config_write_refused = access_start & pwrite_q & is_config_address & ~core_alive_sync;
  assign control_write = access_start & pwrite_q & (word_address == ADDR_CONTROL) & core_alive_sync & core_ready_sync;
  assign control_write_refused = access_start & pwrite_q & (word_address == ADDR_CONTROL) & ~(core_alive_sync & core_ready_sync);
  assign count_read = access_start & ~pwrite_q & is_count_address & core_alive_sync;
  assign count_read_refused = access_start & ~pwrite_q & is_count_address & ~core_alive_sync;
  assign simple_access = access_start & ~count_read;
  assign count_abort = count_waiting & ~core_alive_sync;

  // Read data
  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {27'b0, quiesced_sync & core_alive_sync, config_epoch, core_ready_sync & core_alive_sync, core_alive_sync};
      ADDR_PRESCALE: read_value = {16'b0, config_prescale};
      ADDR_TIMEOUT: read_value = {21'b0, config_timeout};
      ADDR_MAX_RETRY: read_value = {28'b0, config_max_retry};
      ADDR_ERRINJ: read_value = {15'b0, config_errinj};
      ADDR_CONTROL: read_value = {31'b0, quiesce_sync & core_alive_sync};
      ADDR_IRQ_STATUS: read_value = {28'b0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {28'b0, irq_enable};
      default: read_value = '0;
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (simple_access) begin
      apb_pready <= 1'b1;
      apb_pslverr <= config_write_refused | control_write_refused | count_read_refused;
      apb_prdata <= pwrite_q ? 32'b0 : read_value;
    end else if (count_waiting & ack_edge) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata <= count_value;
    end else if (count_abort) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
  end

  // Counter read request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_waiting <= 1'b0;
    end else if (count_read) begin
      count_waiting <= 1'b1;
    end else if (ack_edge | count_abort) begin
      count_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_request_toggle <= 1'b0;
      count_index <= '0;
    end else if (count_read) begin
      count_request_toggle <= ~count_request_toggle;
      count_index <= 4'(word_address - ADDR_COUNT_FIRST);
    end
  end

  // Configuration registers
  //
  // The arm bit clears when the core reports its use, or when the core is
  // reset, since the core's copy of the arm is then gone.
  always_comb begin
    prescale_next = config_prescale;
    timeout_next = config_timeout;
    max_retry_next = config_max_retry;
    errinj_next = config_errinj;
    if (config_write & (word_address == ADDR_PRESCALE)) begin
      prescale_next = (pwdata_q[15:0] < 16'd3) ? 16'd3 : pwdata_q[15:0];
    end
    if (config_write & (word_address == ADDR_TIMEOUT)) begin
      timeout_next = (pwdata_q[10:0] == 11'd0) ? 11'd1 : pwdata_q[10:0];
    end
    if (config_write & (word_address == ADDR_MAX_RETRY)) begin
      max_retry_next = pwdata_q[3:0];
    end
    if (config_write & (word_address == ADDR_ERRINJ)) begin
      errinj_next = pwdata_q[16:0];
    end else if (used_edge | ~core_alive_sync) begin
      errinj_next[0] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_prescale <= 16'd99;
      config_timeout <= 11'd1000;
      config_max_retry <= 4'd3;
      config_errinj <= '0;
    end else begin
      config_prescale <= prescale_next;
      config_timeout <= timeout_next;
      config_max_retry <= max_retry_next;
      config_errinj <= errinj_next;
    end
  end

  // Epoch, taken from the core at each rise of its alive level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_epoch <= '0;
    end else if (alive_rise) begin
      config_epoch <= core_epoch;
    end
  end

  // Configuration to the core, on every accepted write and each core request
  //
  // The held copies, the ERRINJ load bit and the used toggle as this side had
  // seen it have no reset: an APB reset can come while their toggle crosses.
  // The core loads the error injection fields only after a write to ERRINJ,
  // so other updates never re-arm an injection that the core has used. It
  // arms a written injection only if it has reported no use since the write.
  assign config_send = config_write | request_edge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_toggle <= 1'b0;
    end else if (config_send) begin
      config_toggle <= ~config_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (config_send) begin
      held_prescale <= prescale_next;
      held_timeout <= timeout_next;
      held_max_retry <= max_retry_next;
      held_errinj <= errinj_next;
      config_errinj_load <= config_write & (word_address == ADDR_ERRINJ);
      config_errinj_seen <= used_sync;
    end
  end

  // Quiesce to the core, its bit held through an APB reset like the configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiesce_toggle <= 1'b0;
    end else if (control_write) begin
      quiesce_toggle <= ~quiesce_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (control_write) begin
      control_quiesce <= pwdata_q[0];
    end
  end

  // Interrupts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= '0;
    end else if (access_start & pwrite_q & (word_address == ADDR_IRQ_ENABLE)) begin
      irq_enable <= pwdata_q[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
    end else if (access_start & pwrite_q & (word_address == ADDR_IRQ_STATUS)) begin
      irq_status <= (irq_status & ~pwdata_q[3:0]) | {quiesced_rise, irq_edge};
    end else begin
      irq_status <= irq_status | {quiesced_rise, irq_edge};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
