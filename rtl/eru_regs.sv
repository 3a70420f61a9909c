// APB registers and their crossings to the core

module eru_regs (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_alive,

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

  // Core units
  input  logic        init_done,
  input  logic [9:0][1:0] count_increment,
  input  logic [2:0]  irq_cause,
  input  logic        errinj_used,
  input  logic        descriptors_all_free,
  output logic        quiesce,
  output logic        configured,
  output logic [15:0] prescale,
  output logic [10:0] timeout,
  output logic [3:0]  max_retry,
  output logic [1:0]  epoch,
  output logic        errinj_load,
  output logic        errinj_enable,
  output logic [2:0]  errinj_macro,
  output logic [5:0]  errinj_bit_a,
  output logic [5:0]  errinj_bit_b,
  output logic        errinj_double
);

  // APB to core
  logic        config_toggle;
  logic        config_errinj_load;
  logic [15:0] held_prescale;
  logic [10:0] held_timeout;
  logic [3:0]  held_max_retry;
  logic [16:0] held_errinj;
  logic        config_errinj_seen;
  logic        count_request_toggle;
  logic [3:0]  count_index;
  logic        control_quiesce;
  logic        quiesce_toggle;

  // Core to APB
  logic        count_ack_toggle;
  logic [31:0] count_value;
  logic        core_ready;
  logic        config_request_toggle;
  logic [2:0]  irq_toggle;
  logic        errinj_used_toggle;
  logic        quiesced;

  eru_regs_apb u_apb (
    .clk                   (apb_clk),
    .reset_n               (apb_reset_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .apb_irq               (apb_irq),
    .config_toggle         (config_toggle),
    .config_errinj_load    (config_errinj_load),
    .held_prescale         (held_prescale),
    .held_timeout          (held_timeout),
    .held_max_retry        (held_max_retry),
    .held_errinj           (held_errinj),
    .config_errinj_seen    (config_errinj_seen),
    .control_quiesce       (control_quiesce),
    .quiesce_toggle        (quiesce_toggle),
    .count_request_toggle  (count_request_toggle),
    .count_index           (count_index),
    .count_ack_toggle      (count_ack_toggle),
    .count_value           (count_value),
    .core_alive            (core_alive),
    .core_ready            (core_ready),
    .core_epoch            (epoch),
    .config_request_toggle (config_request_toggle),
    .irq_toggle            (irq_toggle),
    .errinj_used_toggle    (errinj_used_toggle),
    .core_quiesce          (quiesce),
    .core_quiesced         (quiesced)
  );

  // The APB alive level is the APB reset synchronizer's output itself
  eru_regs_core u_core (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .apb_alive             (apb_reset_n),
    .config_toggle         (config_toggle),
    .config_errinj_load    (config_errinj_load),
    .config_prescale       (held_prescale),
    .config_timeout        (held_timeout),
    .config_max_retry      (held_max_retry),
    .config_errinj         (held_errinj),
    .config_errinj_seen    (config_errinj_seen),
    .count_request_toggle  (count_request_toggle),
    .count_index           (count_index),
    .control_quiesce       (control_quiesce),
    .quiesce_toggle        (quiesce_toggle),
    .count_ack_toggle      (count_ack_toggle),
    .count_value           (count_value),
    .core_ready            (core_ready),
    .config_request_toggle (config_request_toggle),
    .irq_toggle            (irq_toggle),
    .errinj_used_toggle    (errinj_used_toggle),
    .quiesced              (quiesced),
    .init_done             (init_done),
    .count_increment       (count_increment),
    .irq_cause             (irq_cause),
    .errinj_used           (errinj_used),
    .descriptors_all_free  (descriptors_all_free),
    .quiesce               (quiesce),
    .configured            (configured),
    .prescale              (prescale),
    .timeout               (timeout),
    .max_retry             (max_retry),
    .epoch                 (epoch),
    .errinj_load           (errinj_load),
    .errinj_enable         (errinj_enable),
    .errinj_macro          (errinj_macro),
    .errinj_bit_a          (errinj_bit_a),
    .errinj_bit_b          (errinj_bit_b),
    .errinj_double         (errinj_double)
  );

endmodule
