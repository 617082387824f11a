// Fit sequencer. It takes one queued dump at a time, copies the taps to the
// state memory and loads the channel's state, solves the amplitudes afresh,
// runs two search passes over the three paths, solves again and updates the
// loops. The solver shares one multiplier-accumulator, whose results come back
// tagged, and one divider. A fit whose generation no longer matches at the
// start or at the commit leaves no trace.
module fit_sequencer
  import medll_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,

  // queue
  input  logic                                 head_valid,
  input  logic [2:0]                           head_channel,
  input  logic [4:0]                           head_slot,
  input  logic [15:0]                          head_epoch,
  input  logic [3:0]                           head_generation,
  input  logic [15:0]                          head_stamp,
  input  logic [15:0]                          cycle_count,
  output logic                                 pop,

  // channels and configuration
  input  logic [NUM_CHANNELS-1:0][3:0]         channel_generation,
  input  logic [NUM_CHANNELS-1:0]              channel_enable,
  input  logic [NUM_CHANNELS-1:0][2:0]         cfg_window,
  input  logic [NUM_CHANNELS-1:0][31:0]        channel_code_freq,
  input  logic [NUM_CHANNELS-1:0][31:0]        channel_carrier_freq,
  input  logic [15:0]                          amp_threshold,
  input  logic [7:0]                           pivot_floor,
  input  logic [15:0]                          code_gain,
  input  logic [15:0]                          carrier_gain,

  // dump ring
  output logic                                 ring_rd_req,
  output logic [7:0]                           ring_rd_addr,
  input  logic                                 ring_rd_grant,
  input  logic [47:0]                          ring_rd_data,

  // reference reader
  output logic                                 single_enable,
  output logic [9:0]                           single_address,
  input  logic [159:0]                         reference,
  output logic                                 scan_start,
  output logic [9:0]                           scan_centre,
  output logic [2:0]                           scan_window,
  output logic [9:0]                           other_delay_a,
  output logic [9:0]                           other_delay_b,

  // state memory
  output logic                                 state_en,
  output logic                                 state_we,
  output logic [7:0]                           state_addr,
  output logic [31:0]                          state_wdata,
  input  logic [31:0]                          state_rdata,

  // multiplier-accumulator
  output logic                                 issue,
  output logic [1:0]                           operation,
  output logic [23:0]                          operand_a,
  output logic [17:0]                          operand_b,
  output logic [47:0]                          base,
  output logic                                 last,
  output logic [8:0]                           tag,
  input  logic                                 writeback,
  input  logic [8:0]                           writeback_tag,
  input  logic [47:0]                          accumulator,
  input  logic                                 arithmetic_pending,

  // divider
  output logic                                 divide_start,
  output logic [47:0]                          numerator,
  output logic [27:0]                          divisor,
  input  logic                                 divide_done,
  input  logic [16:0]                          quotient,

  // correlator and scorer
  output logic [8:0][11:0]                     mantissa_i,
  output logic [8:0][11:0]                     mantissa_q,
  input  logic [27:0]                          sum_i,
  input  logic [27:0]                          sum_q,
  output logic                                 scorer_start,
  input  logic                                 scorer_done,
  input  logic                                 scorer_found,
  input  logic [9:0]                           scorer_delay,

  // loop filters
  output logic                                 code_filter_start,
  output logic                                 carrier_filter_start,
  output logic [31:0]                          code_integrator,
  output logic [31:0]                          carrier_integrator,
  input  logic [31:0]                          integrator_next,
  input  logic [31:0]                          code_filter_command,
  input  logic [31:0]                          carrier_filter_command,

  // results
  output logic [NUM_CHANNELS-1:0]              cmd_write,
  output logic [31:0]                          cmd_code_freq,
  output logic [31:0]                          cmd_carrier_freq,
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
  output logic                                 active
);

  // operations of the multiplier-accumulator
  localparam logic [1:0] LOAD_ADD = 2'd0;
  localparam logic [1:0] LOAD_SUB = 2'd1;
  localparam logic [1:0] ADD = 2'd2;
  localparam logic [1:0] SUB = 2'd3;

  // write-back kinds, tag = {kind, index}
  localparam logic [3:0] KIND_GRAM = 4'd0;
  localparam logic [3:0] KIND_RHS_I = 4'd1;
  localparam logic [3:0] KIND_RHS_Q = 4'd2;
  localparam logic [3:0] KIND_RESIDUAL = 4'd3;
  localparam logic [3:0] KIND_PIVOT = 4'd4;
  localparam logic [3:0] KIND_E32 = 4'd5;
  localparam logic [3:0] KIND_TEST = 4'd6;
  localparam logic [3:0] KIND_AMP_I = 4'd7;
  localparam logic [3:0] KIND_AMP_Q = 4'd8;
  localparam logic [3:0] KIND_CODE = 4'd9;
  localparam logic [3:0] KIND_CARRIER = 4'd10;

  // state memory words
  localparam int STATE_WORDS_USED = 13;
  localparam int STATE_WORDS_LOADED = 10;
  localparam logic [4:0] RESIDUAL_WORD = 5'd13;

  // The taps of the running fit are kept in block 7 of the state memory,
  // which no channel owns while NUM_CHANNELS is at most 7. Word k holds tap I
  // (19:0) and the top of tap Q (31:20), and the low byte of Q stays here.
  localparam logic [2:0] TAP_BLOCK = 3'd7;

  if (NUM_CHANNELS > 7) begin : g_tap_block_check
    $error("the tap block of the state memory needs NUM_CHANNELS of 7 or less");
  end

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    DECIDE,
    RHS,
    FACTOR,
    SUBSTITUTE,
    RESIDUAL,
    SHIFT,
    SCAN,
    WINNER,
    AMPLITUDE,
    DIRECT,
    LOOP,
    COMMIT,
    STORE
  } phase_t;

  function automatic logic [23:0] saturate24(input logic [47:0] value);
    if ($signed(value) > 48'sd8388607) begin
      return 24'h7FFFFF;
    end else if ($signed(value) < -48'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic [47:0] value);
    if ($signed(value) > 48'sd32767) begin
      return 16'h7FFF;
    end else if ($signed(value) < -48'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [16:0] absolute16(input logic [15:0] value);
    return value[15] ? 17'(-$signed({value[15], value})) : {1'b0, value};
  endfunction

  function automatic logic [15:0] pick_tap16(input logic [8:0][15:0] values, input logic [3:0] index);
    logic [15:0] picked;
    picked = values[0];
    for (int k = 1; k < 9; k++) begin
      if (32'(index) == k) begin
        picked = values[k];
      end
    end
    return picked;
  endfunction

  function automatic logic [23:0] pick_path24(input logic [2:0][23:0] values, input logic [1:0] index);
    case (index)
      2'd1: return values[1];
      2'd2: return values[2];
      default: return values[0];
    endcase
  endfunction

  function automatic logic [15:0] pick_path16(input logic [2:0][15:0] values, input logic [1:0] index);
    case (index)
      2'd1: return values[1];
      2'd2: return values[2];
      default: return values[0];
    endcase
  endfunction

  function automatic logic [9:0] pick_path10(input logic [2:0][9:0] values, input logic [1:0] index);
    case (index)
      2'd1: return values[1];
      2'd2: return values[2];
      default: return values[0];
    endcase
  endfunction

  phase_t phase_q;
  logic [4:0]  step_q;
  logic [4:0]  count_q;
  logic [1:0]  segment_q;
  logic [1:0]  chain_q;
  logic [3:0]  tap_q;
  logic        component_q;
  logic        divide_wait_q;
  logic        final_q;
  logic [1:0]  path_q;
  logic        pass_q;

  // entry
  logic [2:0]  channel_q;
  logic [4:0]  slot_q;
  logic [15:0] epoch_q;
  logic [3:0]  generation_q;
  logic [15:0] stamp_q;
  logic [15:0] fit_cycles_q;
  logic [NUM_CHANNELS-1:0] written_q;

  // loading
  logic [3:0]  ring_count_q;
  logic [3:0]  ring_received_q;
  logic [1:0]  ring_pipe_q;
  logic [1:0][3:0] ring_tap_pipe_q;
  logic        ring_mismatch_q;
  logic [4:0]  state_count_q;
  logic [4:0]  state_received_q;
  logic [1:0]  state_pipe_q;
  logic [1:0][4:0] state_word_pipe_q;
  logic [3:0]  stored_generation_q;

  // taps and path state
  logic [8:0][7:0]  tap_low_q;
  logic [2:0][9:0]  delay_q;
  logic [2:0][15:0] amp_i_q;
  logic [2:0][15:0] amp_q_q;
  logic [2:0][23:0] pivot_q;
  logic [2:0][16:0] factor_q;
  logic [31:0]      code_integrator_q;
  logic [31:0]      carrier_integrator_q;

  // solver work registers
  // The diagonal of G is built in the pivot registers, where the factor
  // turns it into the pivots. gram_q holds G21, G31 and G32, and E32 takes
  // the place of G32 after its one use.
  logic [2:0][23:0] gram_q;
  logic [2:0][23:0] rhs_i;
  logic [2:0][23:0] rhs_q;
  logic [31:0]      test;
  logic [22:0]      magnitude_or;
  logic [35:0]      test_scratch;
  logic [23:0]      magnitude_scratch;
  logic [15:0]      held_q;
  logic             half_q;

  // search
  logic [4:0]       length_q;
  logic [8:0][11:0] mantissa_i_q;
  logic [8:0][11:0] mantissa_q_q;

  // results
  logic [1:0]       direct_q;
  logic             no_direct_q;
  logic [2:0]       valid_mask_q;
  logic [16:0]      phase_error_q;

  // combinational
  logic             commit;
  logic [8:0][15:0] live;
  logic [1:0]       solve_index;
  logic             written_now;
  logic [7:0]       enable_padded;
  logic [7:0][3:0]  generation_padded;
  logic [7:0][2:0]  window_padded;
  logic [7:0][31:0] code_freq_padded;
  logic [7:0][31:0] carrier_freq_padded;
  logic [1:0]       other_a;
  logic [1:0]       other_b;
  logic [23:0]      writeback_value24;
  logic [23:0]      gram_value;
  logic [15:0]      writeback_value16;
  logic [23:0]      solve_value24;
  logic [22:0]      residual_magnitude;
  logic             fresh;
  logic             entry_current;
  logic             commit_current;
  logic [4:0]       exponent_shift;
  logic signed [5:0] exponent;
  logic [34:0]      shift_source;
  logic [11:0]      shift_result;
  logic [2:0]       path_valid;
  logic [1:0]       level_index;
  logic [16:0]      level;
  logic             level_valid;
  logic             level_strong;
  logic             level_earlier;
  logic [16:0]      threshold;
  logic             direct_found_q;
  logic [10:0]      code_error;
  logic [15:0]      level_amp_i;
  logic [15:0]      level_amp_q;
  logic [16:0]      signed_quadrature;
  logic             pivot_dropped;
  logic [1:0]       test_index;
  logic [23:0]      test_pivot;
  logic [8:0]       chain_tag;
  logic [1:0]       chain_last;
  logic [23:0]      chain_operand;
  logic [5:0]       operation_index_q;
  logic [1:0]       factor_index;
  logic             factor_skipped;
  logic [3:0]       residual_tap;
  logic [3:0]       tap_index;
  logic [19:0]      tap_i_now;
  logic [19:0]      tap_q_now;
  logic [3:0]       tap_read;
  logic             tap_arriving;
  logic             cross_chain;
  logic [9:0]       row_a;
  logic [9:0]       row_b;
  logic [15:0]      live_now;
  logic             residual_component;
  logic [7:0]       slot_times_nine;
  logic [15:0]      winner_norm;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      live[k] = reference[16*k +: 16];
    end
  end

  // The mantissa registers are needed only from the block scaling to the end
  // of the search, which rewrites all of them, so they also hold the solver's
  // right-hand side (b, then z, then w), the pivot floor test product and the
  // residual magnitudes of the block exponent.
  assign rhs_i = mantissa_i_q[5:0];
  assign rhs_q = mantissa_q_q[5:0];
  assign test_scratch = mantissa_q_q[8:6];
  assign test = test_scratch[31:0];
  assign magnitude_scratch = mantissa_i_q[8:7];
  assign magnitude_or = magnitude_scratch[22:0];

  // channel inputs padded to eight so that every index is in range
  assign enable_padded = 8'(channel_enable);
  assign generation_padded = 32'(channel_generation);
  assign window_padded = 24'(cfg_window);
  assign code_freq_padded = 256'(channel_code_freq);
  assign carrier_freq_padded = 256'(channel_carrier_freq);
  assign solve_index = 2'(step_q - 5'd5);

  // the two other paths of the current one
  always_comb begin
    case (path_q)
      2'd0: begin
        other_a = 2'd1;
        other_b = 2'd2;
      end
      2'd1: begin
        other_a = 2'd0;
        other_b = 2'd2;
      end
      default: begin
        other_a = 2'd0;
        other_b = 2'd1;
      end
    endcase
  end

  assign entry_current = enable_padded[head_channel] && (generation_padded[head_channel] == head_generation);
  assign commit_current = enable_padded[channel_q] && (generation_padded[channel_q] == generation_q);
  always_comb begin
    written_now = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (32'(channel_q) == c) begin
        written_now = written_q[c];
      end
    end
  end

  assign fresh = !written_now || (stored_generation_q != generation_q);

  // write-back values
  assign writeback_value24 = saturate24(48'($signed(accumulator) >>> 12));
  assign writeback_value16 = saturate16(48'($signed(accumulator) >>> 12));
  assign gram_value = saturate24(48'($signed(accumulator) >>> 10));
  assign solve_value24 = 24'($signed(saturate16(48'($signed(quotient)))));
  assign residual_magnitude = writeback_value24[23] ? ~writeback_value24[22:0] : writeback_value24[22:0];

  // block exponent: s = length - 11, mantissa = ({e, 11'b0} >>> length)
  always_comb begin
    exponent_shift = 5'd0;
    for (int b = 0; b < 23; b++) begin
      if (magnitude_or[b]) begin
        exponent_shift = 5'(b + 1);
      end
    end
  end

  assign exponent = $signed({1'b0, length_q}) - 6'sd11;
  assign shift_source = {state_rdata[23:0], 11'b0};
  assign shift_result = 12'($signed(shift_source) >>> length_q);

  // pivot floor test, 256 D < floor G or D <= 0, on the path the factor is at
  assign test_index = (step_q == 5'd9) ? 2'd1 : (step_q == 5'd15) ? 2'd2 : 2'd0;
  assign test_pivot = pick_path24(pivot_q, test_index);
  assign pivot_dropped = ($signed(test_pivot) <= 0) || ($signed({test_pivot, 8'b0}) < $signed(test));

  // direct path: earliest valid path whose amplitude passes the threshold
  assign threshold = (amp_threshold == 16'd0) ? 17'd1 : {1'b0, amp_threshold};

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      path_valid[p] = pivot_q[p] != 24'd0;
    end
  end

  // one path a cycle in the direct step, the direct path in the loop step
  assign level_index = (phase_q == DIRECT) ? step_q[1:0] : direct_q;
  assign level_amp_i = pick_path16(amp_i_q, level_index);
  assign level_amp_q = pick_path16(amp_q_q, level_index);
  assign level = absolute16(level_amp_i) + absolute16(level_amp_q);
  assign level_valid = (level_index == 2'd1) ? path_valid[1] : (level_index == 2'd2) ? path_valid[2] : path_valid[0];
  assign level_strong = level_valid && (level >= threshold);
  assign level_earlier = !direct_found_q || (pick_path10(delay_q, level_index) < pick_path10(delay_q, direct_q));

  assign code_error = 11'd512 - {1'b0, pick_path10(delay_q, direct_q)};
  assign signed_quadrature = level_amp_i[15] ? 17'(-$signed({level_amp_q[15], level_amp_q})) : {level_amp_q[15], level_amp_q};
  assign slot_times_nine = {slot_q, 3'b0} + {3'b0, slot_q};
  assign winner_norm = reference[159:144];
  assign residual_tap = operation_index_q[5:2];

  // one tap index for both the right-hand side and the residual
  assign tap_index = (phase_q == RESIDUAL) ? residual_tap : tap_q;

  // Tap words are read two cycles ahead of their use. The low bytes of Q
  // rotate by one after each tap's last use, so the one in use is always at
  // index 0. Both the right-hand side chains and the residual take nine
  // steps, which brings them back.
  assign tap_i_now = state_rdata[19:0];
  assign tap_q_now = {state_rdata[31:20], tap_low_q[0]};
  assign tap_arriving = ring_pipe_q[1];

  // tap word wanted two cycles from now
  always_comb begin
    if (phase_q == RESIDUAL) begin
      tap_read = (count_q != 5'd2) ? 4'd0 : 4'((operation_index_q + 6'd2) >> 2);
    end else if (count_q != 5'd2) begin
      tap_read = 4'(count_q);
    end else if (tap_q >= 4'd7) begin
      tap_read = tap_q - 4'd7;
    end else begin
      tap_read = tap_q + 4'd2;
    end
  end
  assign live_now = pick_tap16(live, tap_index);
  assign factor_index = (step_q == 5'd3) ? 2'd0 : (step_q == 5'd4) ? 2'd1 : 2'd2;
  assign factor_skipped = (step_q == 5'd10) ? (pivot_q[1] == 24'd0) : (pivot_q[0] == 24'd0);
  assign residual_component = operation_index_q[1];

  // chains of nine products in the right-hand side and Gram steps
  always_comb begin
    chain_tag = {KIND_RHS_I, 5'(segment_q)};
    chain_last = 2'd1;
    if (!final_q) begin
      if (chain_q[0]) begin
        chain_tag = {KIND_RHS_Q, 5'(segment_q)};
      end
    end else begin
      case (segment_q)
        2'd0: begin
          chain_last = 2'd2;
          case (chain_q)
            2'd0: chain_tag = {KIND_GRAM, 5'd0};
            2'd1: chain_tag = {KIND_RHS_I, 5'd0};
            default: chain_tag = {KIND_RHS_Q, 5'd0};
          endcase
        end
        2'd1: begin
          chain_last = 2'd3;
          case (chain_q)
            2'd0: chain_tag = {KIND_GRAM, 5'd1};
            2'd1: chain_tag = {KIND_GRAM, 5'd3};
            2'd2: chain_tag = {KIND_RHS_I, 5'd1};
            default: chain_tag = {KIND_RHS_Q, 5'd1};
          endcase
        end
        2'd2: begin
          chain_last = 2'd3;
          case (chain_q)
            2'd0: chain_tag = {KIND_GRAM, 5'd2};
            2'd1: chain_tag = {KIND_GRAM, 5'd5};
            2'd2: chain_tag = {KIND_RHS_I, 5'd2};
            default: chain_tag = {KIND_RHS_Q, 5'd2};
          endcase
        end
        default: begin
          chain_last = 2'd0;
          chain_tag = {KIND_GRAM, 5'd4};
        end
      endcase
    end
  end

  // Off-diagonal Gram terms need two reference rows. Their chain reads the
  // rows in turn, holds each value of row a for a cycle and issues every
  // other cycle, so it takes 18 cycles instead of 9.
  assign cross_chain = final_q && chain_tag[8:5] == KIND_GRAM
                       && (chain_tag[2:0] == 3'd1 || chain_tag[2:0] == 3'd2 || chain_tag[2:0] == 3'd4);

  always_comb begin
    case (segment_q)
      2'd1: begin
        row_a = delay_q[0];
        row_b = delay_q[1];
      end
      2'd2: begin
        row_a = delay_q[0];
        row_b = delay_q[2];
      end
      default: begin
        row_a = delay_q[2];
        row_b = delay_q[1];
      end
    endcase
  end

  always_comb begin
    case (chain_tag[8:5])
      KIND_RHS_I: chain_operand = 24'($signed(tap_i_now));
      KIND_RHS_Q: chain_operand = 24'($signed(tap_q_now));
      default: chain_operand = cross_chain ? 24'($signed(held_q)) : 24'($signed(live_now));
    endcase
  end

  // issue and memory controls
  always_comb begin
    pop = 1'b0;
    issue = 1'b0;
    operation = LOAD_ADD;
    operand_a = '0;
    operand_b = '0;
    base = '0;
    last = 1'b0;
    tag = '0;
    divide_start = 1'b0;
    numerator = '0;
    divisor = '0;
    single_enable = 1'b0;
    single_address = '0;
    scan_start = 1'b0;
    scorer_start = 1'b0;
    ring_rd_req = 1'b0;
    ring_rd_addr = slot_times_nine + {4'b0, ring_count_q};
    state_en = 1'b0;
    state_we = 1'b0;
    state_addr = {channel_q, 5'd0};
    state_wdata = '0;

    case (phase_q)
      IDLE: begin
        pop = head_valid;
      end

      // an arriving ring word is written at once and the state reads wait
      LOAD: begin
        ring_rd_req = ring_count_q < 4'd9;
        if (tap_arriving) begin
          state_en = 1'b1;
          state_we = 1'b1;
          state_addr = {TAP_BLOCK, 1'b0, ring_tap_pipe_q[1]};
          state_wdata = {ring_rd_data[27:16], ring_rd_data[47:28]};
        end else begin
          state_en = state_count_q < 5'(STATE_WORDS_USED);
          state_addr = {channel_q, state_count_q};
        end
      end

      // a cross chain's last row a read goes to row b, for the next chain
      RHS: begin
        single_enable = 1'b1;
        if (cross_chain) begin
          single_address = (count_q == 5'd1 || (count_q == 5'd2 && (half_q || tap_q == 4'd8))) ? row_b : row_a;
        end else begin
          case (segment_q)
            2'd0: single_address = delay_q[0];
            2'd1: single_address = delay_q[1];
            2'd2: single_address = delay_q[2];
            default: single_address = delay_q[1];
          endcase
        end
        state_en = 1'b1;
        state_addr = {TAP_BLOCK, 1'b0, tap_read};
        if (count_q == 5'd2 && (!cross_chain || half_q)) begin
          issue = 1'b1;
          operation = (tap_q == 4'd0) ? LOAD_ADD : ADD;
          operand_a = chain_operand;
          operand_b = 18'($signed(live_now));
          last = tap_q == 4'd8;
          tag = chain_tag;
        end
      end

      FACTOR: begin
        case (step_q)
          5'd0: begin
            issue = 1'b1;
            operand_a = pivot_q[0];
            operand_b = {10'b0, pivot_floor};
            last = 1'b1;
            tag = {KIND_TEST, 5'd0};
          end
          5'd3: begin
            divide_start = !divide_wait_q && (pivot_q[0] != 24'd0);
            numerator = 48'($signed({gram_q[0], 12'b0}));
            divisor = 28'(pivot_q[0]);
          end
          5'd4: begin
            divide_start = !divide_wait_q && (pivot_q[0] != 24'd0);
            numerator = 48'($signed({gram_q[1], 12'b0}));
            divisor = 28'(pivot_q[0]);
          end
          5'd5: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({pivot_q[1], 12'b0}));
            operand_a = gram_q[0];
            operand_b = 18'($signed(factor_q[0]));
            last = 1'b1;
            tag = {KIND_PIVOT, 5'd1};
          end
          5'd6: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({gram_q[2], 12'b0}));
            operand_a = gram_q[0];
            operand_b = 18'($signed(factor_q[1]));
            last = 1'b1;
            tag = {KIND_E32, 5'd0};
          end
          5'd7: begin
            issue = 1'b1;
            operand_a = pivot_q[1];
            operand_b = {10'b0, pivot_floor};
            last = 1'b1;
            tag = {KIND_TEST, 5'd0};
          end
          5'd10: begin
            divide_start = !divide_wait_q && (pivot_q[1] != 24'd0);
            numerator = 48'($signed({gram_q[2], 12'b0}));
            divisor = 28'(pivot_q[1]);
          end
          5'd11: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({pivot_q[2], 12'b0}));
            operand_a = gram_q[1];
            operand_b = 18'($signed(factor_q[1]));
          end
          5'd12: begin
            issue = 1'b1;
            operation = SUB;
            operand_a = gram_q[2];
            operand_b = 18'($signed(factor_q[2]));
            last = 1'b1;
            tag = {KIND_PIVOT, 5'd2};
          end
          5'd13: begin
            issue = 1'b1;
            operand_a = pivot_q[2];
            operand_b = {10'b0, pivot_floor};
            last = 1'b1;
            tag = {KIND_TEST, 5'd0};
          end
          default: begin
          end
        endcase
      end

      SUBSTITUTE: begin
        case (step_q)
          5'd0: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({component_q ? rhs_q[1] : rhs_i[1], 12'b0}));
            operand_a = component_q ? rhs_q[0] : rhs_i[0];
            operand_b = 18'($signed(factor_q[0]));
            last = 1'b1;
            tag = {component_q ? KIND_RHS_Q : KIND_RHS_I, 5'd1};
          end
          5'd2: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({component_q ? rhs_q[2] : rhs_i[2], 12'b0}));
            operand_a = component_q ? rhs_q[0] : rhs_i[0];
            operand_b = 18'($signed(factor_q[1]));
          end
          5'd3: begin
            issue = 1'b1;
            operation = SUB;
            operand_a = component_q ? rhs_q[1] : rhs_i[1];
            operand_b = 18'($signed(factor_q[2]));
            last = 1'b1;
            tag = {component_q ? KIND_RHS_Q : KIND_RHS_I, 5'd2};
          end
          5'd5, 5'd6, 5'd7: begin
            divide_start = !divide_wait_q && (pick_path24(pivot_q, solve_index) != 24'd0);
            numerator = 48'($signed({component_q ? pick_path24(rhs_q, solve_index) : pick_path24(rhs_i, solve_index), 14'b0}));
            divisor = 28'(pick_path24(pivot_q, solve_index));
          end
          5'd9: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({component_q ? rhs_q[1] : rhs_i[1], 12'b0}));
            operand_a = 24'($signed(component_q ? amp_q_q[2] : amp_i_q[2]));
            operand_b = 18'($signed(factor_q[2]));
            last = 1'b1;
            tag = {component_q ? KIND_AMP_Q : KIND_AMP_I, 5'd1};
          end
          5'd11: begin
            issue = 1'b1;
            operation = LOAD_SUB;
            base = 48'($signed({component_q ? rhs_q[0] : rhs_i[0], 12'b0}));
            operand_a = 24'($signed(component_q ? amp_q_q[1] : amp_i_q[1]));
            operand_b = 18'($signed(factor_q[0]));
          end
          5'd12: begin
            issue = 1'b1;
            operation = SUB;
            operand_a = 24'($signed(component_q ? amp_q_q[2] : amp_i_q[2]));
            operand_b = 18'($signed(factor_q[1]));
            last = 1'b1;
            tag = {component_q ? KIND_AMP_Q : KIND_AMP_I, 5'd0};
          end
          default: begin
          end
        endcase
      end

      RESIDUAL: begin
        single_enable = 1'b1;
        // rows of the two other paths in turn, row a for the even operations
        if (segment_q == 2'd1 && (count_q == 5'd1 || (count_q == 5'd2 && operation_index_q[0]))) begin
          single_address = pick_path10(delay_q, other_b);
        end else begin
          single_address = pick_path10(delay_q, other_a);
        end
        if (segment_q == 2'd1 && count_q == 5'd2) begin
          issue = 1'b1;
          if (operation_index_q[0]) begin
            operation = SUB;
            operand_a = 24'($signed(residual_component ? pick_path16(amp_q_q, other_b) : pick_path16(amp_i_q, other_b)));
            operand_b = 18'($signed(live_now));
            last = 1'b1;
            tag = {KIND_RESIDUAL, residual_tap, residual_component};
          end else begin
            operation = LOAD_SUB;
            base = 48'($signed({residual_component ? tap_q_now : tap_i_now, 12'b0}));
            operand_a = 24'($signed(residual_component ? pick_path16(amp_q_q, other_a) : pick_path16(amp_i_q, other_a)));
            operand_b = 18'($signed(live_now));
          end
        end
        // Residual writes come back on odd operations and the tap reads go
        // out on even ones, so the two never meet.
        if (writeback && writeback_tag[8:5] == KIND_RESIDUAL) begin
          state_en = 1'b1;
          state_we = 1'b1;
          state_addr = {channel_q, RESIDUAL_WORD + writeback_tag[4:0]};
          state_wdata = 32'($signed(writeback_value24));
        end else if (segment_q == 2'd1 && (count_q == 5'd0 || (count_q == 5'd2 && !operation_index_q[0]))) begin
          state_en = 1'b1;
          state_addr = {TAP_BLOCK, 1'b0, tap_read};
        end
      end

      SHIFT: begin
        state_en = count_q < 5'd18;
        state_addr = {channel_q, RESIDUAL_WORD + count_q};
      end

      SCAN: begin
        scan_start = step_q == 5'd0;
        scorer_start = step_q == 5'd0;
      end

      // The scorer holds its winner until the next scan, so it is not copied.
      // The winner's row is read on every cycle of both steps, which keeps
      // its norm and the correlator's sums valid for both divisions.
      WINNER: begin
        single_enable = 1'b1;
        single_address = scorer_delay;
      end

      AMPLITUDE: begin
        single_enable = 1'b1;
        single_address = scorer_delay;
        divide_start = scorer_found && !divide_wait_q;
        if (exponent >= 0) begin
          numerator = 48'($signed(component_q ? sum_q : sum_i)) <<< length_q - 5'd11;
          divisor = 28'(winner_norm);
        end else begin
          numerator = 48'($signed(component_q ? sum_q : sum_i));
          divisor = 28'(winner_norm) << (5'd11 - length_q);
        end
      end

      LOOP: begin
        case (step_q)
          5'd0: begin
            issue = 1'b1;
            operand_a = 24'($signed(code_error));
            operand_b = {2'b0, code_gain};
            last = 1'b1;
            tag = {KIND_CODE, 5'd0};
          end
          5'd1: begin
            divide_start = !divide_wait_q;
            numerator = 48'($signed({signed_quadrature, 14'b0}));
            divisor = 28'(level);
          end
          5'd2: begin
            issue = 1'b1;
            operand_a = 24'($signed(phase_error_q));
            operand_b = {2'b0, carrier_gain};
            last = 1'b1;
            tag = {KIND_CARRIER, 5'd0};
          end
          default: begin
          end
        endcase
      end

      STORE: begin
        state_en = 1'b1;
        state_we = 1'b1;
        state_addr = {channel_q, count_q};
        case (count_q)
          5'd0: state_wdata = {28'b0, generation_q};
          5'd1: state_wdata = {2'b0, delay_q[2], delay_q[1], delay_q[0]};
          5'd2: state_wdata = {amp_q_q[0], amp_i_q[0]};
          5'd3: state_wdata = {amp_q_q[1], amp_i_q[1]};
          5'd4: state_wdata = {amp_q_q[2], amp_i_q[2]};
          5'd5: state_wdata = 32'($signed(pivot_q[0]));
          5'd6: state_wdata = 32'($signed(pivot_q[1]));
          5'd7: state_wdata = 32'($signed(pivot_q[2]));
          5'd8: state_wdata = 32'($signed(factor_q[0]));
          5'd9: state_wdata = 32'($signed(factor_q[1]));
          5'd10: state_wdata = 32'($signed(factor_q[2]));
          5'd11: state_wdata = code_integrator_q;
          default: state_wdata = carrier_integrator_q;
        endcase
      end

      default: begin
      end
    endcase
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      step_q <= '0;
      count_q <= '0;
      segment_q <= '0;
      chain_q <= '0;
      tap_q <= '0;
      component_q <= 1'b0;
      operation_index_q <= '0;
      divide_wait_q <= 1'b0;
      final_q <= 1'b0;
      path_q <= '0;
      pass_q <= 1'b0;
      channel_q <= '0;
      slot_q <= '0;
      epoch_q <= '0;
      generation_q <= '0;
      stamp_q <= '0;
      fit_cycles_q <= '0;
      written_q <= '0;
      ring_count_q <= '0;
      ring_received_q <= '0;
      ring_pipe_q <= '0;
      ring_tap_pipe_q <= '0;
      ring_mismatch_q <= 1'b0;
      state_count_q <= '0;
      state_received_q <= '0;
      state_pipe_q <= '0;
      state_word_pipe_q <= '0;
      stored_generation_q <= '0;
      tap_low_q <= '0;
      delay_q <= '0;
      amp_i_q <= '0;
      amp_q_q <= '0;
      pivot_q <= '0;
      factor_q <= '0;
      code_integrator_q <= '0;
      carrier_integrator_q <= '0;
      gram_q <= '0;
      held_q <= '0;
      half_q <= 1'b0;
      length_q <= '0;
      mantissa_i_q <= '0;
      mantissa_q_q <= '0;
      direct_q <= '0;
      direct_found_q <= 1'b0;
      no_direct_q <= 1'b0;
      valid_mask_q <= '0;
      phase_error_q <= '0;
    end else if (clear) begin
      phase_q <= IDLE;
      written_q <= '0;
      ring_pipe_q <= '0;
      state_pipe_q <= '0;
      divide_wait_q <= 1'b0;
      half_q <= 1'b0;
    end else begin
      if (phase_q != IDLE) begin
        fit_cycles_q <= fit_cycles_q + 16'd1;
      end

      // Integral steps of the loop filters. Without a direct path the loop
      // step still issues the code product, whose write-back lands in the
      // store and must leave the integrator alone.
      if (phase_q == LOOP && code_filter_start) begin
        code_integrator_q <= integrator_next;
      end
      if (phase_q == LOOP && carrier_filter_start) begin
        carrier_integrator_q <= integrator_next;
      end

      // tagged write-backs
      if (writeback) begin
        case (writeback_tag[8:5])
          KIND_GRAM: begin
            case (writeback_tag[2:0])
              3'd0: pivot_q[0] <= gram_value;
              3'd1: gram_q[0] <= gram_value;
              3'd2: gram_q[1] <= gram_value;
              3'd3: pivot_q[1] <= gram_value;
              3'd4: gram_q[2] <= gram_value;
              default: pivot_q[2] <= gram_value;
            endcase
          end
          // Every 24-bit value goes in as two 12-bit words, because a
          // variable two-word part-select comes back from Yosys as a select
          // with a negative base, which Verilator then reads as zero.
          KIND_RHS_I: begin
            mantissa_i_q[{writeback_tag[1:0], 1'b0}] <= writeback_value24[11:0];
            mantissa_i_q[{writeback_tag[1:0], 1'b1}] <= writeback_value24[23:12];
          end
          KIND_RHS_Q: begin
            mantissa_q_q[{writeback_tag[1:0], 1'b0}] <= writeback_value24[11:0];
            mantissa_q_q[{writeback_tag[1:0], 1'b1}] <= writeback_value24[23:12];
          end
          KIND_RESIDUAL: mantissa_i_q[8:7] <= {1'b0, magnitude_or | residual_magnitude};
          KIND_PIVOT: pivot_q[writeback_tag[1:0]] <= writeback_value24;
          KIND_E32: gram_q[2] <= writeback_value24;
          KIND_TEST: mantissa_q_q[8:6] <= {4'b0, accumulator[31:0]};
          KIND_AMP_I: amp_i_q[writeback_tag[1:0]] <= writeback_value16;
          KIND_AMP_Q: amp_q_q[writeback_tag[1:0]] <= writeback_value16;
          default: begin
          end
        endcase
      end

      case (phase_q)
        IDLE: begin
          if (head_valid) begin
            channel_q <= head_channel;
            slot_q <= head_slot;
            epoch_q <= head_epoch;
            generation_q <= head_generation;
            stamp_q <= head_stamp;
            fit_cycles_q <= 16'd1;
            ring_count_q <= '0;
            ring_received_q <= '0;
            ring_mismatch_q <= 1'b0;
            state_count_q <= '0;
            state_received_q <= '0;
            if (entry_current) begin
              phase_q <= LOAD;
            end
          end
        end

        LOAD: begin
          if (ring_rd_req && ring_rd_grant) begin
            ring_count_q <= ring_count_q + 4'd1;
          end
          ring_pipe_q <= {ring_pipe_q[0], ring_rd_req && ring_rd_grant};
          ring_tap_pipe_q <= {ring_tap_pipe_q[0], ring_count_q};
          // ring words arrive in tap order and shift in from the top
          if (ring_pipe_q[1]) begin
            tap_low_q <= {ring_rd_data[15:8], tap_low_q[8:1]};
            ring_received_q <= ring_received_q + 4'd1;
            if (ring_rd_data[7:5] != channel_q || ring_rd_data[4:1] != ring_tap_pipe_q[1] || ring_rd_data[0] != epoch_q[0]) begin
              ring_mismatch_q <= 1'b1;
            end
          end
          // The stored amplitudes (words 2 to 4) are not read, because the
          // fresh solve or the initial state replaces them before any use.
          if (state_en && !state_we) begin
            state_count_q <= (state_count_q == 5'd1) ? 5'd5 : state_count_q + 5'd1;
          end
          state_pipe_q <= {state_pipe_q[0], state_en && !state_we};
          state_word_pipe_q <= {state_word_pipe_q[0], state_count_q};
          if (state_pipe_q[1]) begin
            state_received_q <= state_received_q + 5'd1;
            case (state_word_pipe_q[1])
              5'd0: stored_generation_q <= state_rdata[3:0];
              5'd1: begin
                delay_q[0] <= state_rdata[9:0];
                delay_q[1] <= state_rdata[19:10];
                delay_q[2] <= state_rdata[29:20];
              end
              5'd5: pivot_q[0] <= state_rdata[23:0];
              5'd6: pivot_q[1] <= state_rdata[23:0];
              5'd7: pivot_q[2] <= state_rdata[23:0];
              5'd8: factor_q[0] <= state_rdata[16:0];
              5'd9: factor_q[1] <= state_rdata[16:0];
              5'd10: factor_q[2] <= state_rdata[16:0];
              5'd11: code_integrator_q <= state_rdata;
              default: carrier_integrator_q <= state_rdata;
            endcase
          end
          if (ring_received_q == 4'd9 && state_received_q == 5'(STATE_WORDS_LOADED)) begin
            phase_q <= DECIDE;
          end
        end

        DECIDE: begin
          segment_q <= '0;
          chain_q <= '0;
          tap_q <= '0;
          count_q <= '0;
          step_q <= '0;
          component_q <= 1'b0;
          path_q <= '0;
          pass_q <= 1'b0;
          final_q <= 1'b0;
          if (ring_mismatch_q) begin
            phase_q <= IDLE;
          end else if (fresh) begin
            delay_q[0] <= 10'd512;
            delay_q[1] <= 10'd448;
            delay_q[2] <= 10'd576;
            amp_i_q <= '0;
            amp_q_q <= '0;
            pivot_q <= '0;
            factor_q <= '0;
            code_integrator_q <= code_freq_padded[channel_q];
            carrier_integrator_q <= carrier_freq_padded[channel_q];
            phase_q <= RESIDUAL;
          end else begin
            phase_q <= RHS;
          end
        end

        RHS: begin
          if (issue) begin
            tap_low_q <= {tap_low_q[0], tap_low_q[8:1]};
          end
          if (count_q != 5'd2) begin
            count_q <= count_q + 5'd1;
          end else if (cross_chain && !half_q) begin
            held_q <= live_now;
            half_q <= 1'b1;
          end else if (tap_q != 4'd8) begin
            half_q <= 1'b0;
            tap_q <= tap_q + 4'd1;
          end else begin
            half_q <= 1'b0;
            tap_q <= '0;
            if (chain_q != chain_last) begin
              chain_q <= chain_q + 2'd1;
            end else begin
              chain_q <= '0;
              count_q <= '0;
              if (segment_q == 2'd3 || (!final_q && segment_q == 2'd2)) begin
                segment_q <= '0;
                step_q <= '0;
                phase_q <= final_q ? FACTOR : SUBSTITUTE;
              end else begin
                segment_q <= segment_q + 2'd1;
              end
            end
          end
        end

        FACTOR: begin
          case (step_q)
            5'd0, 5'd5, 5'd6, 5'd7, 5'd11, 5'd12, 5'd13: step_q <= step_q + 5'd1;
            5'd1, 5'd8, 5'd14: begin
              if (!arithmetic_pending && !issue) begin
                step_q <= step_q + 5'd1;
              end
            end
            5'd2: step_q <= 5'd16;
            5'd16: begin
              if (pivot_dropped) begin
                pivot_q[0] <= '0;
              end
              step_q <= 5'd3;
            end
            5'd3, 5'd4, 5'd10: begin
              if (factor_skipped) begin
                factor_q[factor_index] <= '0;
                step_q <= step_q + 5'd1;
              end else if (!divide_wait_q) begin
                divide_wait_q <= 1'b1;
              end else if (divide_done) begin
                divide_wait_q <= 1'b0;
                factor_q[factor_index] <= quotient;
                step_q <= step_q + 5'd1;
              end
            end
            5'd9: begin
              if (pivot_dropped) begin
                pivot_q[1] <= '0;
              end
              step_q <= 5'd10;
            end
            5'd15: begin
              if (pivot_dropped) begin
                pivot_q[2] <= '0;
              end
              step_q <= '0;
              component_q <= 1'b0;
              phase_q <= SUBSTITUTE;
            end
            default: step_q <= '0;
          endcase
        end

        SUBSTITUTE: begin
          case (step_q)
            5'd0, 5'd2, 5'd3, 5'd9, 5'd11, 5'd12: step_q <= step_q + 5'd1;
            5'd1, 5'd4, 5'd10: begin
              if (!arithmetic_pending && !issue) begin
                step_q <= step_q + 5'd1;
              end
            end
            5'd5, 5'd6, 5'd7: begin
              if (pick_path24(pivot_q, solve_index) == 24'd0) begin
                if (component_q) begin
                  mantissa_q_q[{solve_index, 1'b0}] <= '0;
                  mantissa_q_q[{solve_index, 1'b1}] <= '0;
                end else begin
                  mantissa_i_q[{solve_index, 1'b0}] <= '0;
                  mantissa_i_q[{solve_index, 1'b1}] <= '0;
                end
                step_q <= step_q + 5'd1;
              end else if (!divide_wait_q) begin
                divide_wait_q <= 1'b1;
              end else if (divide_done) begin
                divide_wait_q <= 1'b0;
                if (component_q) begin
                  mantissa_q_q[{solve_index, 1'b0}] <= solve_value24[11:0];
                  mantissa_q_q[{solve_index, 1'b1}] <= solve_value24[23:12];
                end else begin
                  mantissa_i_q[{solve_index, 1'b0}] <= solve_value24[11:0];
                  mantissa_i_q[{solve_index, 1'b1}] <= solve_value24[23:12];
                end
                step_q <= step_q + 5'd1;
              end
            end
            5'd8: begin
              if (component_q) begin
                amp_q_q[2] <= rhs_q[2][15:0];
              end else begin
                amp_i_q[2] <= rhs_i[2][15:0];
              end
              step_q <= 5'd9;
            end
            5'd13: begin
              if (!arithmetic_pending && !issue) begin
                step_q <= '0;
                if (!component_q) begin
                  component_q <= 1'b1;
                end else begin
                  component_q <= 1'b0;
                  path_q <= '0;
                  pass_q <= 1'b0;
                  segment_q <= '0;
                  count_q <= '0;
                  tap_q <= '0;
                  direct_q <= '0;
                  direct_found_q <= 1'b0;
                  phase_q <= final_q ? DIRECT : RESIDUAL;
                end
              end
            end
            default: step_q <= '0;
          endcase
        end

        RESIDUAL: begin
          case (segment_q)
            2'd0: begin
              mantissa_i_q[8:7] <= '0;
              operation_index_q <= '0;
              if (count_q != 5'd2) begin
                count_q <= count_q + 5'd1;
              end else begin
                count_q <= '0;
                segment_q <= 2'd1;
              end
            end
            2'd1: begin
              if (count_q != 5'd2) begin
                count_q <= count_q + 5'd1;
              end else begin
                if (operation_index_q[1:0] == 2'd3) begin
                  tap_low_q <= {tap_low_q[0], tap_low_q[8:1]};
                end
                if (operation_index_q != 6'd35) begin
                  operation_index_q <= operation_index_q + 6'd1;
                end else begin
                  segment_q <= 2'd2;
                end
              end
            end
            default: begin
              if (!arithmetic_pending) begin
                segment_q <= '0;
                count_q <= '0;
                phase_q <= SHIFT;
              end
            end
          endcase
        end

        SHIFT: begin
          if (count_q == 5'd0) begin
            length_q <= exponent_shift;
          end
          count_q <= count_q + 5'd1;
          if (count_q >= 5'd2) begin
            if (!count_q[0]) begin
              mantissa_i_q[4'((count_q - 5'd2) >> 1)] <= shift_result;
            end else begin
              mantissa_q_q[4'((count_q - 5'd2) >> 1)] <= shift_result;
            end
          end
          if (count_q == 5'd19) begin
            count_q <= '0;
            step_q <= '0;
            phase_q <= SCAN;
          end
        end

        SCAN: begin
          if (step_q == 5'd0) begin
            step_q <= 5'd1;
          end else if (scorer_done) begin
            count_q <= '0;
            step_q <= '0;
            phase_q <= scorer_found ? WINNER : AMPLITUDE;
          end
        end

        WINNER: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'd4) begin
            count_q <= '0;
            component_q <= 1'b0;
            phase_q <= AMPLITUDE;
          end
        end

        AMPLITUDE: begin
          if (!scorer_found) begin
            divide_wait_q <= 1'b0;
          end else if (!divide_wait_q) begin
            divide_wait_q <= 1'b1;
          end else if (divide_done) begin
            divide_wait_q <= 1'b0;
            component_q <= !component_q;
            if (component_q) begin
              amp_q_q[path_q] <= saturate16(48'($signed(quotient)));
              delay_q[path_q] <= scorer_delay;
            end else begin
              amp_i_q[path_q] <= saturate16(48'($signed(quotient)));
            end
          end
          if (!scorer_found || (divide_wait_q && divide_done && component_q)) begin
            component_q <= 1'b0;
            segment_q <= '0;
            count_q <= '0;
            step_q <= '0;
            tap_q <= '0;
            if (path_q != 2'd2) begin
              path_q <= path_q + 2'd1;
              phase_q <= RESIDUAL;
            end else if (!pass_q) begin
              path_q <= '0;
              pass_q <= 1'b1;
              phase_q <= RESIDUAL;
            end else begin
              final_q <= 1'b1;
              chain_q <= '0;
              phase_q <= RHS;
            end
          end
        end

        DIRECT: begin
          if (level_strong && level_earlier) begin
            direct_q <= step_q[1:0];
            direct_found_q <= 1'b1;
          end
          step_q <= step_q + 5'd1;
          if (step_q == 5'd2) begin
            no_direct_q <= !(direct_found_q || (level_strong && level_earlier));
            valid_mask_q <= path_valid;
            step_q <= '0;
            phase_q <= LOOP;
          end
        end

        LOOP: begin
          if (no_direct_q) begin
            phase_q <= COMMIT;
          end else begin
            case (step_q)
              5'd0, 5'd2: step_q <= step_q + 5'd1;
              5'd1: begin
                if (!divide_wait_q) begin
                  divide_wait_q <= 1'b1;
                end else if (divide_done) begin
                  divide_wait_q <= 1'b0;
                  phase_error_q <= quotient;
                  step_q <= 5'd2;
                end
              end
              5'd3, 5'd4, 5'd5, 5'd6: step_q <= step_q + 5'd1;
              default: phase_q <= COMMIT;
            endcase
          end
        end

        COMMIT: begin
          count_q <= '0;
          if (commit_current) begin
            phase_q <= STORE;
          end else begin
            phase_q <= IDLE;
          end
        end

        STORE: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'(STATE_WORDS_USED - 1)) begin
            written_q[channel_q] <= 1'b1;
            phase_q <= IDLE;
          end
        end

        default: phase_q <= IDLE;
      endcase
    end
  end

  // loop filter hand-off
  assign code_filter_start = writeback && writeback_tag[8:5] == KIND_CODE;
  assign carrier_filter_start = writeback && writeback_tag[8:5] == KIND_CARRIER;
  assign code_integrator = code_integrator_q;
  assign carrier_integrator = carrier_integrator_q;

  // outputs
  assign scan_centre = pick_path10(delay_q, path_q);
  assign scan_window = window_padded[channel_q];
  assign other_delay_a = pick_path10(delay_q, other_a);
  assign other_delay_b = pick_path10(delay_q, other_b);
  assign mantissa_i = mantissa_i_q;
  assign mantissa_q = mantissa_q_q;
  assign active = phase_q != IDLE;

  // the generation is checked in the cycle that writes the command
  assign commit = phase_q == COMMIT && commit_current;

  always_comb begin
    cmd_write = '0;
    if (commit) begin
      cmd_write[channel_q] = 1'b1;
    end
  end

  // without a direct path the integrators stand as the commands
  assign cmd_code_freq = no_direct_q ? code_integrator_q : code_filter_command;
  assign cmd_carrier_freq = no_direct_q ? carrier_integrator_q : carrier_filter_command;
  assign result_valid = commit;
  assign result_channel = channel_q;
  assign result_generation = generation_q;
  assign result_epoch = epoch_q;
  assign result_delay = delay_q;
  assign result_amp_i = amp_i_q;
  assign result_amp_q = amp_q_q;
  assign result_valid_mask = valid_mask_q;
  assign result_direct = direct_q;
  assign result_no_direct = no_direct_q;
  assign result_fit_cycles = fit_cycles_q;
  assign result_update_cycles = cycle_count - stamp_q;

endmodule
