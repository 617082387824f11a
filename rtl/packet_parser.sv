// Inbound packet parser.
// Nibbles from the host FIFO are paired into bytes, low nibble first. While hunting we slide over
// the nibble stream, not the byte stream, so a reset that cut a byte in half cannot leave us out of
// step for good. Type, length and payload run through a CRC-8 and the payload shifts into a byte
// register; a packet is committed one cycle after its check byte matches, and never before.
module packet_parser
  import medll_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          host_in_reset,

  // nibbles from the host FIFO
  input  logic                          rx_valid,
  input  logic [3:0]                    rx_data,
  output logic                          rx_ready,

  // reasons to refuse a reference load
  input  logic                          any_channel_enabled,
  input  logic                          fit_busy,
  input  logic                          bist_hold,

  // channel configuration; the fields shared by all channels are valid with cfg_write
  output logic [NUM_CHANNELS-1:0]       cfg_write,
  output logic [NUM_CHANNELS-1:0]       cfg_enable,
  output logic [NUM_CHANNELS-1:0]       cfg_sync_enable,
  output logic [NUM_CHANNELS-1:0]       cfg_test_epoch,
  output logic [NUM_CHANNELS-1:0][2:0]  cfg_window,
  output logic [NUM_CHANNELS-1:0][5:0]  cfg_prn,
  output logic [NUM_CHANNELS-1:0][31:0] cfg_carrier_freq,
  output logic [NUM_CHANNELS-1:0][31:0] cfg_code_freq,
  output logic [NUM_CHANNELS-1:0][11:0] cfg_code_phase,

  // global configuration
  output logic                          fe_enable,
  output logic                          raw_taps_enable,
  output logic [9:0]                    table_lo,
  output logic [9:0]                    table_hi,
  output logic [15:0]                   norm_floor,
  output logic [15:0]                   amp_threshold,
  output logic [7:0]                    pivot_floor,
  output logic [15:0]                   code_gain,
  output logic [15:0]                   carrier_gain,

  // reference table write, all five lanes at once
  output logic                          ref_wr_en,
  output logic [9:0]                    ref_wr_addr,
  output logic [159:0]                  ref_wr_data,

  // events and counters
  output logic                          malformed_event,
  output logic                          refused_load_event,
  output logic [7:0]                    malformed_count,
  output logic [7:0]                    refused_load_count,
  output logic [NUM_CHANNELS-1:0]       clear_flags,
  output logic                          clear_counters,
  output logic                          status_request
);

  localparam int NC = NUM_CHANNELS;
  localparam int PAYLOAD_BYTES = 22;

  // byte offsets of each payload in the shift register, which fills from the top
  localparam int CONFIG_BASE = 8 * (PAYLOAD_BYTES - 16);
  localparam int REF_BASE = 8 * (PAYLOAD_BYTES - 22);
  localparam int CLEAR_BASE = 8 * (PAYLOAD_BYTES - 4);

  typedef enum logic [2:0] {
    HUNT,
    TYPE,
    LENGTH,
    PAYLOAD,
    CHECK
  } state_t;

  state_t                     state;
  logic [3:0]                 low_nibble;
  logic                       low_valid;
  logic                       nibble_take;
  logic                       byte_valid;
  logic [7:0]                 byte_value;
  logic                       sync_found;
  logic [7:0]                 packet_type;
  logic [7:0]                 byte_count;
  logic [7:0]                 crc;
  logic [7:0]                 crc_next;
  logic [7:0]                 crc_start;
  logic [8*PAYLOAD_BYTES-1:0] payload;
  logic [11:0]                idle_cycles;
  logic                       timeout;
  logic                       type_known;
  logic [7:0]                 type_length;
  logic                       packet_error;
  logic                       commit;

  // decoded payload fields
  logic [7:0]   config_channel;
  logic [2:0]   config_flags;
  logic [7:0]   config_window;
  logic [7:0]   config_prn;
  logic [31:0]  config_carrier_freq;
  logic [31:0]  config_code_freq;
  logic [15:0]  config_code_phase;
  logic         config_valid;
  logic         config_valid_q;
  logic [NC-1:0] config_select_q;
  logic         ref_index_valid_q;
  logic [15:0]  ref_index;
  logic         ref_refused;
  logic [NC-1:0] clear_mask;
  logic         clear_counters_bit;
  logic         commit_config;
  logic         commit_ref;
  logic         commit_global;
  logic         commit_clear;
  logic         commit_status;
  logic         commit_malformed;

  // nibble and byte stream
  assign rx_ready = !host_in_reset;
  assign nibble_take = rx_valid && rx_ready;
  assign byte_valid = nibble_take && low_valid && (state != HUNT);
  assign byte_value = {rx_data, low_nibble};
  assign sync_found = nibble_take && low_valid && (state == HUNT) && ({rx_data, low_nibble} == SYNC_INBOUND);

  // packet types and their lengths
  always_comb begin
    type_known = 1'b1;
    case (packet_type)
      TYPE_CHANNEL_CONFIG: type_length = LENGTH_CHANNEL_CONFIG;
      TYPE_REF_LOAD:       type_length = LENGTH_REF_LOAD;
      TYPE_GLOBAL_CONFIG:  type_length = LENGTH_GLOBAL_CONFIG;
      TYPE_CLEAR_FLAGS:    type_length = LENGTH_CLEAR_FLAGS;
      TYPE_STATUS_REQUEST: type_length = LENGTH_STATUS_REQUEST;
      default: begin
        type_known = 1'b0;
        type_length = 8'd0;
      end
    endcase
  end

  // running check, restarted on the type byte
  assign crc_start = (state == TYPE) ? 8'h00 : crc;

  crc8_update u_crc (
    .crc      (crc_start),
    .data     (byte_value),
    .next_crc (crc_next)
  );

  // mid-packet time-out after 4096 cycles without a nibble
  assign timeout = (state != HUNT) && !nibble_take && (idle_cycles == 12'd4095);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 12'd0;
    end else if (host_in_reset || nibble_take || (state == HUNT)) begin
      idle_cycles <= 12'd0;
    end else begin
      idle_cycles <= idle_cycles + 12'd1;
    end
  end

  // framing
  always_comb begin
    packet_error = timeout;
    if (byte_valid && (state == LENGTH) && (!type_known || (byte_value != type_length))) begin
      packet_error = 1'b1;
    end
    if (byte_valid && (state == CHECK) && (byte_value != crc)) begin
      packet_error = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      low_nibble <= 4'd0;
      low_valid <= 1'b0;
      packet_type <= 8'd0;
      byte_count <= 8'd0;
      crc <= 8'd0;
      commit <= 1'b0;
    end else if (host_in_reset) begin
      state <= HUNT;
      low_valid <= 1'b0;
      commit <= 1'b0;
    end else begin
      commit <= byte_valid && (state == CHECK) && (byte_value == crc);

      if (timeout) begin
        state <= HUNT;
        low_valid <= 1'b0;
      end else if (state == HUNT) begin
        if (sync_found) begin
          state <= TYPE;
          low_valid <= 1'b0;
        end else if (nibble_take) begin
          low_nibble <= rx_data;
          low_valid <= 1'b1;
        end
      end else if (nibble_take && !low_valid) begin
        low_nibble <= rx_data;
        low_valid <= 1'b1;
      end else if (byte_valid) begin
        low_valid <= 1'b0;
        crc <= crc_next;
        case (state)
          TYPE: begin
            packet_type <= byte_value;
            state <= LENGTH;
          end
          LENGTH: begin
            byte_count <= byte_value;
            if (packet_error) begin
              state <= HUNT;
            end else if (byte_value == 8'd0) begin
              state <= CHECK;
            end else begin
              state <= PAYLOAD;
            end
          end
          PAYLOAD: begin
            byte_count <= byte_count - 8'd1;
            if (byte_count == 8'd1) begin
              state <= CHECK;
            end
          end
          default: begin
            state <= HUNT;
          end
        endcase
      end
    end
  end

  // Payload bytes shift in from the top, so the last byte always ends at the top. The register
  // also serves as the reference holding register, because it stays still from the check byte
  // until the next packet's payload, at least six nibbles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (byte_valid && (state == PAYLOAD)) begin
      payload <= {byte_value, payload[8*PAYLOAD_BYTES-1:8]};
    end
  end

  // payload fields
  assign config_channel = payload[CONFIG_BASE +: 8];
  assign config_flags = payload[CONFIG_BASE + 8 +: 3];
  assign config_window = payload[CONFIG_BASE + 16 +: 8];
  assign config_prn = payload[CONFIG_BASE + 24 +: 8];
  assign config_carrier_freq = payload[CONFIG_BASE + 32 +: 32];
  assign config_code_freq = payload[CONFIG_BASE + 64 +: 32];
  assign config_code_phase = payload[CONFIG_BASE + 96 +: 16];

  assign config_valid = (config_channel < 8'(NC))
                        && (config_window <= 8'd4)
                        && (config_prn >= 8'd1)
                        && (config_prn <= 8'd32)
                        && (config_code_phase <= 16'd4091);

  assign ref_index = payload[REF_BASE +: 16];
  assign ref_wr_addr = ref_index[9:0];
  assign ref_wr_data = payload[REF_BASE + 16 +: 160];
  assign ref_refused = any_channel_enabled || fit_busy || bist_hold;

  assign clear_mask = payload[CLEAR_BASE +: NC];
  assign clear_counters_bit = payload[CLEAR_BASE + 8];

  // Field checks are registered every cycle. The payload is complete at least two cycles before
  // the commit, because the check byte takes two nibbles, so the registered checks are current.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid_q <= 1'b0;
      config_select_q <= '0;
      ref_index_valid_q <= 1'b0;
    end else begin
      config_valid_q <= config_valid;
      ref_index_valid_q <= ref_index < 16'd1024;
      for (int c = 0; c < NC; c++) begin
        config_select_q[c] <= config_channel == 8'(c);
      end
    end
  end

  // commit decode
  assign commit_config = commit && (packet_type == TYPE_CHANNEL_CONFIG) && config_valid_q;
  assign commit_ref = commit && (packet_type == TYPE_REF_LOAD) && ref_index_valid_q;
  assign commit_global = commit && (packet_type == TYPE_GLOBAL_CONFIG);
  assign commit_clear = commit && (packet_type == TYPE_CLEAR_FLAGS);
  assign commit_status = commit && (packet_type == TYPE_STATUS_REQUEST);
  assign commit_malformed = commit && (((packet_type == TYPE_CHANNEL_CONFIG) && !config_valid_q)
                                       || ((packet_type == TYPE_REF_LOAD) && !ref_index_valid_q));

  // The channel takes its configuration on cfg_write. Enable, flags, PRN and code phase come
  // straight from the payload register, which holds still for several cycles after the commit;
  // the window and the two frequencies are kept per channel for the fit engine.
  for (genvar c = 0; c < NC; c++) begin : g_channel_config
    assign cfg_enable[c] = config_flags[0];
    assign cfg_sync_enable[c] = config_flags[1];
    assign cfg_test_epoch[c] = config_flags[2];
    assign cfg_prn[c] = config_prn[5:0];
    assign cfg_code_phase[c] = config_code_phase[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_write[c] <= 1'b0;
        cfg_window[c] <= 3'd0;
        cfg_carrier_freq[c] <= 32'd0;
        cfg_code_freq[c] <= 32'd0;
      end else begin
        cfg_write[c] <= commit_config && config_select_q[c];
        if (commit_config && config_select_q[c]) begin
          cfg_window[c] <= config_window[2:0];
          cfg_carrier_freq[c] <= config_carrier_freq;
          cfg_code_freq[c] <= config_code_freq;
        end
      end
    end
  end

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_enable <= 1'b0;
      raw_taps_enable <= 1'b0;
      table_lo <= 10'd0;
      table_hi <= 10'd0;
      norm_floor <= 16'd0;
      amp_threshold <= 16'd0;
      pivot_floor <= 8'd0;
      code_gain <= 16'd0;
      carrier_gain <= 16'd0;
    end else if (commit_global) begin
      fe_enable <= payload[CONFIG_BASE];
      raw_taps_enable <= payload[CONFIG_BASE + 1];
      table_lo <= payload[CONFIG_BASE + 8 +: 10];
      table_hi <= payload[CONFIG_BASE + 24 +: 10];
      norm_floor <= payload[CONFIG_BASE + 40 +: 16];
      amp_threshold <= payload[CONFIG_BASE + 56 +: 16];
      pivot_floor <= payload[CONFIG_BASE + 72 +: 8];
      code_gain <= payload[CONFIG_BASE + 80 +: 16];
      carrier_gain <= payload[CONFIG_BASE + 96 +: 16];
    end
  end

  // requests and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_wr_en <= 1'b0;
      refused_load_event <= 1'b0;
      malformed_event <= 1'b0;
      clear_flags <= '0;
      clear_counters <= 1'b0;
      status_request <= 1'b0;
    end else begin
      ref_wr_en <= commit_ref && !ref_refused;
      refused_load_event <= commit_ref && ref_refused;
      malformed_event <= packet_error || commit_malformed;
      clear_flags <= commit_clear ? clear_mask : '0;
      clear_counters <= commit_clear && clear_counters_bit;
      status_request <= commit_status;
    end
  end

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= 8'd0;
      refused_load_count <= 8'd0;
    end else if (clear_counters) begin
      malformed_count <= 8'd0;
      refused_load_count <= 8'd0;
    end else begin
      if (malformed_event && (malformed_count != 8'hFF)) begin
        malformed_count <= malformed_count + 8'd1;
      end
      if (refused_load_event && (refused_load_count != 8'hFF)) begin
        refused_load_count <= refused_load_count + 8'd1;
      end
    end
  end

endmodule
