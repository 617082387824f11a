// Outbound packet builder.
// FIT, STATUS and RAW_TAPS packets are generated one byte a cycle, and a second stage runs the
// CRC-8 and packs the bytes into whole 32-bit words in the 512-word u_out_mem FIFO. A fit result
// is captured whole when it arrives; a raw-tap packet reads its nine taps from the dump ring, one
// ring word ahead of the bytes that need it. A separate reader moves words from u_out_mem into the
// byte FIFO towards the host. A host reset or a BIST run empties everything on this side, so the
// next packet is the first in the FIFO.
module packet_builder
  import medll_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    host_in_reset,
  input  logic                    bist_hold,
  input  logic                    raw_taps_enable,

  // fit result, captured on result_valid
  input  logic                    result_valid,
  input  logic [2:0]              result_channel,
  input  logic [3:0]              result_generation,
  input  logic [15:0]             result_epoch,
  input  logic [2:0][9:0]         result_delay,
  input  logic [2:0][15:0]        result_amp_i,
  input  logic [2:0][15:0]        result_amp_q,
  input  logic [2:0]              result_valid_mask,
  input  logic [1:0]              result_direct,
  input  logic                    result_no_direct,
  input  logic [15:0]             result_fit_cycles,
  input  logic [15:0]             result_update_cycles,
  input  logic [31:0]             result_code_freq,
  input  logic [31:0]             result_carrier_freq,

  // dumps for raw-tap packets
  input  logic                    dump_event,
  input  logic [2:0]              dump_event_channel,
  input  logic [4:0]              dump_event_slot,
  input  logic [15:0]             dump_event_epoch,
  input  logic [3:0]              dump_event_generation,

  // dump ring read port
  output logic                    ring_rd_req,
  output logic [7:0]              ring_rd_addr,
  input  logic                    ring_rd_grant,
  input  logic [47:8]             ring_rd_data,

  // status sources
  input  logic [7:0]              malformed_count,
  input  logic [7:0]              refused_load_count,
  input  logic                    fits_missed_event,
  input  logic [NUM_CHANNELS-1:0] dump_overrun,
  input  logic [NUM_CHANNELS-1:0] samples_lost,
  input  logic [NUM_CHANNELS-1:0] channel_enabled,
  input  logic                    bist_running,
  input  logic                    clear_counters,
  input  logic                    status_request,

  // outbound word FIFO memory
  output logic                    out_mem_enable,
  output logic                    out_mem_write_enable,
  output logic [8:0]              out_mem_address,
  output logic [31:0]             out_mem_write_data,
  input  logic [31:0]             out_mem_read_data,

  // byte FIFO towards the host
  output logic                    tx_valid,
  output logic [7:0]              tx_data,
  input  logic                    tx_ready
);

  localparam int NC = NUM_CHANNELS;

  // RAW_TAPS carries 4 header bytes and 45 tap bytes, padded to a whole word
  localparam logic [7:0] RAW_LENGTH = 8'd52;

  // words a packet takes in u_out_mem
  localparam logic [9:0] FIT_WORDS = (10'(LENGTH_FIT) + 10'd4) >> 2;
  localparam logic [9:0] STATUS_WORDS = (10'(LENGTH_STATUS) + 10'd4) >> 2;
  localparam logic [9:0] RAW_WORDS = (10'(RAW_LENGTH) + 10'd4) >> 2;
  localparam logic [9:0] OUT_WORDS = 10'(OUT_DEPTH);
  localparam logic [9:0] FIT_USED_LIMIT = OUT_WORDS - FIT_WORDS;
  localparam logic [9:0] STATUS_USED_LIMIT = OUT_WORDS - STATUS_WORDS;
  localparam logic [9:0] RAW_USED_LIMIT = OUT_WORDS - RAW_WORDS - 10'(NC) * FIT_WORDS;

  typedef enum logic [1:0] {
    KIND_FIT,
    KIND_STATUS,
    KIND_RAW
  } kind_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_WAIT,
    FETCH_CAPTURE
  } fetch_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_CAPTURE,
    READ_SEND
  } read_t;

  logic flush;

  // requests
  logic        fit_pending;
  logic        fit_taken;
  logic        fit_busy;
  logic [35:0][7:0] fit_snapshot;
  logic        status_pending;
  logic [27:0] raw_queue [8];
  logic [3:0]  raw_queue_head;
  logic [3:0]  raw_queue_tail;
  logic        raw_queue_empty;
  logic        raw_queue_full;
  logic        raw_push;
  logic        raw_pop;
  logic [27:0] raw_queue_entry;

  // generator
  logic        active;
  logic        idle;
  kind_t       kind;
  logic [5:0]  byte_index;
  logic [5:0]  payload_index;
  logic [5:0]  last_index;
  logic        emit;
  logic        start_fit;
  logic        start_status;
  logic        drop_fit;
  logic        drop_raw;
  logic [7:0]  byte_value;
  logic [7:0]  payload_byte;
  logic [7:0]  tap_value;

  // check and packing stage
  logic        stage_valid;
  logic [7:0]  stage_byte;
  logic        stage_sync;
  logic        stage_first;
  logic        stage_last;
  logic [7:0]  stage_output;
  logic [7:0]  crc;
  logic [7:0]  crc_start;
  logic [7:0]  crc_next;
  logic [9:0]  used_words;

  // raw packet
  logic [2:0]  raw_channel;
  logic [7:0]  raw_base;
  logic [15:0] raw_epoch;
  logic [3:0]  raw_generation;
  logic [3:0]  tap_index;
  logic [2:0]  tap_byte;
  logic [39:0] tap_word;
  logic        tap_valid;
  logic        in_tap_bytes;
  logic        tap_byte_taken;
  fetch_t      fetch_state;

  // payload sources
  logic [7:0]       samples_lost_wide;
  logic [35:0][7:0] fit_result;
  logic [11:0][7:0] status_payload;
  logic [3:0][7:0]  raw_header;
  logic [7:0]       fit_flags;
  logic [7:0]       raw_flags;

  // word packing and memory
  logic [23:0] word_shift;
  logic [1:0]  word_byte;
  logic        write_pending;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  read_t       read_state;
  logic        read_issue;
  logic [31:0] out_word;
  logic [1:0]  out_byte;

  // counters
  logic [7:0] raw_dropped_count;
  logic [7:0] fit_dropped_count;
  logic [7:0] fits_missed_count;
  logic [7:0] dump_overrun_count;
  logic       bist_ran;

  assign flush = host_in_reset || bist_hold;

  // raw-tap queue, one entry per dump
  assign raw_queue_empty = raw_queue_head == raw_queue_tail;
  assign raw_queue_full = (raw_queue_head[2:0] == raw_queue_tail[2:0]) && (raw_queue_head[3] != raw_queue_tail[3]);
  assign raw_push = dump_event && raw_taps_enable && !raw_queue_full;
  assign raw_queue_entry = raw_queue[raw_queue_head[2:0]];

  always_ff @(posedge clk) begin
    if (raw_push) begin
      raw_queue[raw_queue_tail[2:0]] <= {dump_event_generation, dump_event_epoch, dump_event_slot, dump_event_channel};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_queue_head <= 4'd0;
      raw_queue_tail <= 4'd0;
    end else if (flush) begin
      raw_queue_head <= 4'd0;
      raw_queue_tail <= 4'd0;
    end else begin
      if (raw_push) begin
        raw_queue_tail <= raw_queue_tail + 4'd1;
      end
      if (raw_pop) begin
        raw_queue_head <= raw_queue_head + 4'd1;
      end
    end
  end

  // packet selection: fits first, then status, then raw taps
  assign used_words = write_pointer - read_pointer;
  // a packet starts only once the last one has left the packing stage, so used_words is exact
  assign idle = !active && !stage_valid && !flush;
  assign start_fit = idle && fit_pending && (used_words <= FIT_USED_LIMIT);
  assign drop_fit = idle && fit_pending && (used_words > FIT_USED_LIMIT);
  assign start_status = idle && !fit_pending && status_pending && (used_words <= STATUS_USED_LIMIT);
  assign raw_pop = idle && !fit_pending && !status_pending && !raw_queue_empty;
  assign drop_raw = raw_pop && (used_words > RAW_USED_LIMIT);

  // one fit result is held until its packet is built; a result that finds it busy is dropped
  assign fit_busy = fit_pending || (active && (kind == KIND_FIT));
  assign fit_taken = result_valid && !fit_busy && !flush;

  always_ff @(posedge clk) begin
    if (fit_taken) begin
      fit_snapshot <= fit_result;
    end
  end

  // a status request made during a BIST run is answered when the run ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_pending <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      if (flush) begin
        fit_pending <= 1'b0;
      end else if (fit_taken) begin
        fit_pending <= 1'b1;
      end else if (start_fit || drop_fit) begin
        fit_pending <= 1'b0;
      end

      if (host_in_reset) begin
        status_pending <= 1'b0;
      end else if (status_request) begin
        status_pending <= 1'b1;
      end else if (start_status) begin
        status_pending <= 1'b0;
      end
    end
  end

  // generator state
  assign in_tap_bytes = (kind == KIND_RAW) && (payload_index >= 6'd4) && (payload_index < 6'd49);
  assign emit = active && (!in_tap_bytes || tap_valid);
  assign payload_index = byte_index - 6'd3;
  assign tap_byte_taken = emit && in_tap_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      kind <= KIND_FIT;
      byte_index <= 6'd0;
      last_index <= 6'd0;
      raw_channel <= 3'd0;
      raw_base <= 8'd0;
      raw_epoch <= 16'd0;
      raw_generation <= 4'd0;
    end else if (flush) begin
      active <= 1'b0;
      byte_index <= 6'd0;
    end else if (!active) begin
      byte_index <= 6'd0;
      if (start_fit) begin
        active <= 1'b1;
        kind <= KIND_FIT;
        last_index <= 6'(LENGTH_FIT + 8'd3);
      end else if (start_status) begin
        active <= 1'b1;
        kind <= KIND_STATUS;
        last_index <= 6'(LENGTH_STATUS + 8'd3);
      end else if (raw_pop && !drop_raw) begin
        active <= 1'b1;
        kind <= KIND_RAW;
        last_index <= 6'(RAW_LENGTH + 8'd3);
        raw_channel <= raw_queue_entry[2:0];
        raw_base <= {raw_queue_entry[7:3], 3'd0} + {3'd0, raw_queue_entry[7:3]};
        raw_epoch <= raw_queue_entry[23:8];
        raw_generation <= raw_queue_entry[27:24];
      end
    end else if (emit) begin
      byte_index <= byte_index + 6'd1;
      if (byte_index == last_index) begin
        active <= 1'b0;
      end
    end
  end

  // payload sources
  assign samples_lost_wide = 8'(samples_lost);
  assign fit_flags = {result_no_direct, result_direct, samples_lost_wide[result_channel], result_generation};
  assign raw_flags = {3'd0, samples_lost_wide[raw_channel], raw_generation};

  assign fit_result = {result_carrier_freq,
                       result_code_freq,
                       result_update_cycles,
                       result_fit_cycles,
                       result_amp_q[2],
                       result_amp_i[2],
                       result_amp_q[1],
                       result_amp_i[1],
                       result_amp_q[0],
                       result_amp_i[0],
                       6'd0,
                       result_delay[2],
                       6'd0,
                       result_delay[1],
                       6'd0,
                       result_delay[0],
                       result_epoch,
                       8'd0,
                       5'd0,
                       result_valid_mask,
                       fit_flags,
                       5'd0,
                       result_channel};

  assign status_payload = {24'd0,
                           dump_overrun_count,
                           6'd0,
                           bist_ran,
                           bist_running,
                           8'(channel_enabled),
                           fit_dropped_count,
                           samples_lost_wide,
                           fits_missed_count,
                           raw_dropped_count,
                           refused_load_count,
                           malformed_count};

  assign raw_header = {raw_epoch, raw_flags, 5'd0, raw_channel};

  always_comb begin
    payload_byte = 8'd0;
    case (kind)
      KIND_FIT: begin
        if (payload_index < 6'd36) begin
          payload_byte = fit_snapshot[payload_index];
        end
      end
      KIND_STATUS: begin
        if (payload_index < 6'd12) begin
          payload_byte = status_payload[payload_index[3:0]];
        end
      end
      default: begin
        if (payload_index < 6'd4) begin
          payload_byte = raw_header[payload_index[1:0]];
        end else if (in_tap_bytes) begin
          payload_byte = tap_value;
        end
      end
    endcase
  end

  always_comb begin
    case (tap_byte)
      3'd0:    tap_value = tap_word[7:0];
      3'd1:    tap_value = tap_word[15:8];
      3'd2:    tap_value = tap_word[23:16];
      3'd3:    tap_value = tap_word[31:24];
      default: tap_value = tap_word[39:32];
    endcase
  end

  always_comb begin
    if (byte_index == 6'd0) begin
      byte_value = SYNC_OUTBOUND;
    end else if (byte_index == 6'd1) begin
      case (kind)
        KIND_FIT:    byte_value = TYPE_FIT;
        KIND_STATUS: byte_value = TYPE_STATUS;
        default:     byte_value = TYPE_RAW_TAPS;
      endcase
    end else if (byte_index == 6'd2) begin
      case (kind)
        KIND_FIT:    byte_value = LENGTH_FIT;
        KIND_STATUS: byte_value = LENGTH_STATUS;
        default:     byte_value = RAW_LENGTH;
      endcase
    end else begin
      byte_value = payload_byte;
    end
  end

  // check and packing stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_byte <= 8'd0;
      stage_sync <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit;
      stage_byte <= byte_value;
      stage_sync <= byte_index == 6'd0;
      stage_first <= byte_index == 6'd1;
      stage_last <= byte_index == last_index;
    end
  end

  // check over type, length and payload; the last byte of a packet is the check itself
  assign crc_start = stage_first ? 8'h00 : crc;
  assign stage_output = stage_last ? crc : stage_byte;

  crc8_update u_crc (
    .crc      (crc_start),
    .data     (stage_byte),
    .next_crc (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 8'd0;
    end else if (stage_valid && !stage_sync && !stage_last) begin
      crc <= crc_next;
    end
  end

  // ring reads for the raw taps, one tap ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      tap_index <= 4'd0;
      tap_byte <= 3'd0;
      tap_valid <= 1'b0;
      tap_word <= 40'd0;
    end else if (flush || !active) begin
      fetch_state <= FETCH_IDLE;
      tap_index <= 4'd0;
      tap_byte <= 3'd0;
      tap_valid <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if ((kind == KIND_RAW) && !tap_valid && (tap_index < 4'd9)) begin
            fetch_state <= FETCH_REQUEST;
          end
        end
        FETCH_REQUEST: begin
          if (ring_rd_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          fetch_state <= FETCH_CAPTURE;
        end
        default: begin
          tap_word <= {ring_rd_data[27:8], ring_rd_data[47:28]};
          tap_valid <= 1'b1;
          fetch_state <= FETCH_IDLE;
        end
      endcase

      if (tap_byte_taken) begin
        if (tap_byte == 3'd4) begin
          tap_byte <= 3'd0;
          tap_valid <= 1'b0;
          tap_index <= tap_index + 4'd1;
        end else begin
          tap_byte <= tap_byte + 3'd1;
        end
      end
    end
  end

  assign ring_rd_req = fetch_state == FETCH_REQUEST;
  assign ring_rd_addr = raw_base + {4'd0, tap_index};

  // pack bytes into words, little-endian
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_shift <= 24'd0;
      word_byte <= 2'd0;
      write_pending <= 1'b0;
      write_address <= 9'd0;
      write_word <= 32'd0;
      write_pointer <= 10'd0;
    end else if (flush) begin
      word_byte <= 2'd0;
      write_pending <= 1'b0;
      write_pointer <= 10'd0;
    end else begin
      write_pending <= 1'b0;
      if (stage_valid) begin
        word_shift <= {stage_output, word_shift[23:8]};
        word_byte <= word_byte + 2'd1;
        if (word_byte == 2'd3) begin
          write_pending <= 1'b1;
          write_address <= write_pointer[8:0];
          write_word <= {stage_output, word_shift};
          write_pointer <= write_pointer + 10'd1;
        end
      end
    end
  end

  // word reader towards the byte FIFO; a pending write has the memory port
  assign read_issue = (read_state == READ_IDLE) && !write_pending && (read_pointer != write_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_pointer <= 10'd0;
      out_word <= 32'd0;
      out_byte <= 2'd0;
    end else if (flush) begin
      read_state <= READ_IDLE;
      read_pointer <= 10'd0;
      out_byte <= 2'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_issue) begin
            read_pointer <= read_pointer + 10'd1;
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          read_state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          out_word <= out_mem_read_data;
          out_byte <= 2'd0;
          read_state <= READ_SEND;
        end
        default: begin
          if (tx_ready) begin
            out_byte <= out_byte + 2'd1;
            if (out_byte == 2'd3) begin
              read_state <= READ_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign tx_valid = read_state == READ_SEND;
  assign tx_data = out_word[8*out_byte +: 8];

  assign out_mem_enable = write_pending || read_issue;
  assign out_mem_write_enable = write_pending;
  assign out_mem_address = write_pending ? write_address : read_pointer[8:0];
  assign out_mem_write_data = write_word;

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_dropped_count <= 8'd0;
      fit_dropped_count <= 8'd0;
      fits_missed_count <= 8'd0;
      dump_overrun_count <= 8'd0;
      bist_ran <= 1'b0;
    end else if (clear_counters) begin
      raw_dropped_count <= 8'd0;
      fit_dropped_count <= 8'd0;
      fits_missed_count <= 8'd0;
      dump_overrun_count <= 8'd0;
      bist_ran <= 1'b0;
    end else begin
      if (bist_hold) begin
        bist_ran <= 1'b1;
      end
      if ((drop_raw || (dump_event && raw_taps_enable && raw_queue_full && !flush)) && (raw_dropped_count != 8'hFF)) begin
        raw_dropped_count <= raw_dropped_count + 8'd1;
      end
      if (!flush && (drop_fit || (result_valid && fit_busy)) && (fit_dropped_count != 8'hFF)) begin
        fit_dropped_count <= fit_dropped_count + 8'd1;
      end
      if (fits_missed_event && (fits_missed_count != 8'hFF)) begin
        fits_missed_count <= fits_missed_count + 8'd1;
      end
      if ((|dump_overrun) && (dump_overrun_count != 8'hFF)) begin
        dump_overrun_count <= dump_overrun_count + 8'd1;
      end
    end
  end

endmodule
