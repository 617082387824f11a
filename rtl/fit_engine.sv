// Fit engine. Each queued dump gets a three-path fit of its nine complex
// taps against the reference table, searched near the channel's last
// delays, and the direct path's delay and phase then update the channel's
// code and carrier loops. One fit runs at a time, in dump order.
module fit_engine
  import medll_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  // dumps and channels
  input  logic                                 dump_event,
  input  logic [2:0]                           dump_event_channel,
  input  logic [4:0]                           dump_event_slot,
  input  logic [15:0]                          dump_event_epoch,
  input  logic [3:0]                           dump_event_generation,
  input  logic [NUM_CHANNELS-1:0][3:0]         channel_generation,
  input  logic [NUM_CHANNELS-1:0]              channel_enable,
  input  logic [NUM_CHANNELS-1:0][2:0]         cfg_window,
  input  logic [NUM_CHANNELS-1:0][31:0]        channel_code_freq,
  input  logic [NUM_CHANNELS-1:0][31:0]        channel_carrier_freq,

  // global configuration
  input  logic [9:0]                           table_lo,
  input  logic [9:0]                           table_hi,
  input  logic [15:0]                          norm_floor,
  input  logic [15:0]                          amp_threshold,
  input  logic [7:0]                           pivot_floor,
  input  logic [15:0]                          code_gain,
  input  logic [15:0]                          carrier_gain,

  // dump ring
  output logic                                 ring_rd_req,
  output logic [7:0]                           ring_rd_addr,
  input  logic                                 ring_rd_grant,
  input  logic [47:0]                          ring_rd_data,

  // reference table
  output logic                                 ref_rd_en,
  output logic [9:0]                           ref_rd_addr,
  input  logic [159:0]                         ref_rd_data,

  // state memory
  output logic                                 state_en,
  output logic                                 state_we,
  output logic [7:0]                           state_addr,
  output logic [31:0]                          state_wdata,
  input  logic [31:0]                          state_rdata,

  // loop commands
  output logic [NUM_CHANNELS-1:0]              cmd_write,
  output logic [31:0]                          cmd_code_freq,
  output logic [31:0]                          cmd_carrier_freq,

  // results
  output logic                                 result_valid,
  output logic [2:0]                           result_channel,
  output logic [3:0]                           result_generation,
  output logic [15:0]                          result_epoch,
  output logic [2:0][9:0]                      result_delay,
  output logic [2:0][15:0]                     result_amp_i,
  output logic [2:0][15:0]                     result_amp_q,
  output logic [2:0]                           result_valid_mask,
  output logic [1:0]                           result_direct,
  output logic                                 result_no_direct,
  output logic [15:0]                          result_fit_cycles,
  output logic [15:0]                          result_update_cycles,
  output logic [31:0]                          result_code_freq,
  output logic [31:0]                          result_carrier_freq,
  output logic                                 busy,
  output logic [7:0]                           fits_missed_count,
  output logic                                 fits_missed_event
);

  // queue
  logic        head_valid;
  logic [2:0]  head_channel;
  logic [4:0]  head_slot;
  logic [15:0] head_epoch;
  logic [3:0]  head_generation;
  logic [15:0] head_stamp;
  logic [15:0] cycle_count;
  logic        pop;

  // reader, correlator and scorer
  logic        single_enable;
  logic [9:0]  single_address;
  logic        scan_start;
  logic [9:0]  scan_centre;
  logic [2:0]  scan_window;
  logic [9:0]  other_delay_a;
  logic [9:0]  other_delay_b;
  logic        candidate_valid;
  logic        candidate_keep;
  logic [9:0]  candidate_delay;
  logic [15:0] candidate_norm;
  logic        candidate_last;
  logic [8:0][11:0] mantissa_i;
  logic [8:0][11:0] mantissa_q;
  logic [27:0] sum_i;
  logic [27:0] sum_q;
  logic        scorer_start;
  logic        scorer_done;
  logic        scorer_found;
  logic [9:0]  scorer_delay;

  // solver arithmetic
  logic        issue;
  logic [1:0]  operation;
  logic [23:0] operand_a;
  logic [17:0] operand_b;
  logic [47:0] base;
  logic        last;
  logic [8:0]  tag;
  logic        writeback;
  logic [8:0]  writeback_tag;
  logic [47:0] accumulator;
  logic        arithmetic_pending;
  logic        divide_start;
  logic [47:0] numerator;
  logic [27:0] divisor;
  logic        divide_done;
  logic [16:0] quotient;

  // loops
  logic        code_filter_start;
  logic        carrier_filter_start;
  logic [31:0] code_integrator;
  logic [31:0] carrier_integrator;
  logic [31:0] integrator_next;
  logic [31:0] code_filter_command;
  logic [31:0] carrier_filter_command;
  logic        active;

  fit_queue #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .clear                 (clear),
    .dump_event            (dump_event),
    .dump_event_channel    (dump_event_channel),
    .dump_event_slot       (dump_event_slot),
    .dump_event_epoch      (dump_event_epoch),
    .dump_event_generation (dump_event_generation),
    .pop                   (pop),
    .head_valid            (head_valid),
    .head_channel          (head_channel),
    .head_slot             (head_slot),
    .head_epoch            (head_epoch),
    .head_generation       (head_generation),
    .head_stamp            (head_stamp),
    .cycle_count           (cycle_count),
    .fits_missed_count     (fits_missed_count),
    .fits_missed_event     (fits_missed_event)
  );

  fit_sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (clear),
    .head_valid              (head_valid),
    .head_channel            (head_channel),
    .head_slot               (head_slot),
    .head_epoch              (head_epoch),
    .head_generation         (head_generation),
    .head_stamp              (head_stamp),
    .cycle_count             (cycle_count),
    .pop                     (pop),
    .channel_generation      (channel_generation),
    .channel_enable          (channel_enable),
    .cfg_window              (cfg_window),
    .channel_code_freq       (channel_code_freq),
    .channel_carrier_freq    (channel_carrier_freq),
    .amp_threshold           (amp_threshold),
    .pivot_floor             (pivot_floor),
    .code_gain               (code_gain),
    .carrier_gain            (carrier_gain),
    .ring_rd_req             (ring_rd_req),
    .ring_rd_addr            (ring_rd_addr),
    .ring_rd_grant           (ring_rd_grant),
    .ring_rd_data            (ring_rd_data),
    .single_enable           (single_enable),
    .single_address          (single_address),
    .reference               (ref_rd_data),
    .scan_start              (scan_start),
    .scan_centre             (scan_centre),
    .scan_window             (scan_window),
    .other_delay_a           (other_delay_a),
    .other_delay_b           (other_delay_b),
    .state_en                (state_en),
    .state_we                (state_we),
    .state_addr              (state_addr),
    .state_wdata             (state_wdata),
    .state_rdata             (state_rdata),
    .issue                   (issue),
    .operation               (operation),
    .operand_a               (operand_a),
    .operand_b               (operand_b),
    .base                    (base),
    .last                    (last),
    .tag                     (tag),
    .writeback               (writeback),
    .writeback_tag           (writeback_tag),
    .accumulator             (accumulator),
    .arithmetic_pending      (arithmetic_pending),
    .divide_start            (divide_start),
    .numerator               (numerator),
    .divisor                 (divisor),
    .divide_done             (divide_done),
    .quotient                (quotient),
    .mantissa_i              (mantissa_i),
    .mantissa_q              (mantissa_q),
    .sum_i                   (sum_i),
    .sum_q                   (sum_q),
    .scorer_start            (scorer_start),
    .scorer_done             (scorer_done),
    .scorer_found            (scorer_found),
    .scorer_delay            (scorer_delay),
    .code_filter_start       (code_filter_start),
    .carrier_filter_start    (carrier_filter_start),
    .code_integrator         (code_integrator),
    .carrier_integrator      (carrier_integrator),
    .integrator_next         (integrator_next),
    .code_filter_command     (code_filter_command),
    .carrier_filter_command  (carrier_filter_command),
    .cmd_write               (cmd_write),
    .cmd_code_freq           (cmd_code_freq),
    .cmd_carrier_freq        (cmd_carrier_freq),
    .result_valid            (result_valid),
    .result_channel          (result_channel),
    .result_generation       (result_generation),
    .result_epoch            (result_epoch),
    .result_delay            (result_delay),
    .result_amp_i            (result_amp_i),
    .result_amp_q            (result_amp_q),
    .result_valid_mask       (result_valid_mask),
    .result_direct           (result_direct),
    .result_no_direct        (result_no_direct),
    .result_fit_cycles       (result_fit_cycles),
    .result_update_cycles    (result_update_cycles),
    .active                  (active)
  );

  fit_reference_reader u_reference_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .single_enable   (single_enable),
    .single_address  (single_address),
    .scan_start      (scan_start),
    .centre          (scan_centre),
    .window_code     (scan_window),
    .other_delay_a   (other_delay_a),
    .other_delay_b   (other_delay_b),
    .table_lo        (table_lo),
    .table_hi        (table_hi),
    .norm_floor      (norm_floor),
    .reference_norm  (ref_rd_data[159:144]),
    .ref_rd_en       (ref_rd_en),
    .ref_rd_addr     (ref_rd_addr),
    .candidate_valid (candidate_valid),
    .candidate_keep  (candidate_keep),
    .candidate_delay (candidate_delay),
    .candidate_norm  (candidate_norm),
    .candidate_last  (candidate_last)
  );

  fit_correlator u_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .reference  (ref_rd_data),
    .mantissa_i (mantissa_i),
    .mantissa_q (mantissa_q),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  fit_scorer u_scorer (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .start           (scorer_start),
    .candidate_valid (candidate_valid),
    .candidate_keep  (candidate_keep),
    .candidate_delay (candidate_delay),
    .candidate_norm  (candidate_norm),
    .candidate_last  (candidate_last),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .done            (scorer_done),
    .found           (scorer_found),
    .best_delay      (scorer_delay)
  );

  fit_arithmetic u_arithmetic (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .issue         (issue),
    .operation     (operation),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .base          (base),
    .last          (last),
    .tag           (tag),
    .writeback     (writeback),
    .writeback_tag (writeback_tag),
    .accumulator   (accumulator),
    .pending       (arithmetic_pending)
  );

  fit_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .start     (divide_start),
    .numerator (numerator),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient)
  );

  fit_loop_filter #(
    .CODE_PROPORTIONAL_SHIFT    (4),
    .CODE_INTEGRAL_SHIFT        (7),
    .CARRIER_PROPORTIONAL_SHIFT (16),
    .CARRIER_INTEGRAL_SHIFT     (19)
  ) u_loop_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .code_start         (code_filter_start),
    .carrier_start      (carrier_filter_start),
    .product            (accumulator),
    .code_integrator    (code_integrator),
    .carrier_integrator (carrier_integrator),
    .integrator_next    (integrator_next),
    .code_command       (code_filter_command),
    .carrier_command    (carrier_filter_command)
  );

  assign result_code_freq = cmd_code_freq;
  assign result_carrier_freq = cmd_carrier_freq;
  assign busy = active | head_valid;

endmodule
