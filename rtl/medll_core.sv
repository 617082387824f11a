// Tarboro-MEDLL core: clock roots, resets, channels, fit engine, host packets, memories and test
module medll_core
  import medll_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,
  input  logic       sample_clk,
  input  logic       sample_rst_n,
  input  logic [1:0] sample_i,
  input  logic [1:0] sample_q,
  input  logic       sample_sync,
  output logic       fe_enable,
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic [3:0] host_rx_data,
  input  logic       host_rx_valid,
  output logic       host_rx_ready,
  output logic [7:0] host_tx_data,
  output logic       host_tx_valid,
  input  logic       host_tx_ready
);

  localparam int NC = NUM_CHANNELS;

  // clock roots and gates
  logic       core_clock_root;
  logic       sample_clock_root;
  logic       host_clock_root;
  logic [1:0] shift_phase_value;
  logic [3:0] group_enable;
  logic       clk_g0;
  logic       clk_g1;
  logic       clk_g2;
  logic       clk_g3;
  logic       sample_clk_g;
  logic       host_clk_g;

  // resets
  logic sample_reset_source_n;
  logic host_reset_source_n;
  logic tap_reset_source_n;
  logic core_rst_n;
  logic host_domain_rst_n;
  logic host_in_reset;

  // samples
  logic       sample_strobe;
  logic [1:0] sample_i_core;
  logic [1:0] sample_q_core;
  logic       sample_sync_core;
  logic       sample_domain_in_reset;
  logic       sample_gap;
  logic       sample_overflow;

  // channel configuration
  logic [NC-1:0]       cfg_write;
  logic [NC-1:0]       cfg_enable;
  logic [NC-1:0]       cfg_sync_enable;
  logic [NC-1:0]       cfg_test_epoch;
  logic [NC-1:0][2:0]  cfg_window;
  logic [NC-1:0][5:0]  cfg_prn;
  logic [NC-1:0][31:0] cfg_carrier_freq;
  logic [NC-1:0][31:0] cfg_code_freq;
  logic [NC-1:0][11:0] cfg_code_phase;

  // global configuration
  logic        raw_taps_enable;
  logic [9:0]  table_lo;
  logic [9:0]  table_hi;
  logic [15:0] norm_floor;
  logic [15:0] amp_threshold;
  logic [7:0]  pivot_floor;
  logic [15:0] code_gain;
  logic [15:0] carrier_gain;

  // channel outputs
  logic [NC-1:0]       channel_enabled;
  logic [NC-1:0][3:0]  channel_generation;
  logic [NC-1:0]       dump_ready;
  logic [NC-1:0][19:0] dump_i;
  logic [NC-1:0][19:0] dump_q;
  logic [NC-1:0][15:0] dump_epoch;
  logic [NC-1:0][3:0]  dump_generation;
  logic [NC-1:0]       dump_overrun;
  logic                any_channel_enabled;

  // dump writer
  logic [3:0]    dump_tap;
  logic [NC-1:0] dump_ack;
  logic          dump_event;
  logic [2:0]    dump_event_channel;
  logic [4:0]    dump_event_slot;
  logic [15:0]   dump_event_epoch;
  logic [3:0]    dump_event_generation;

  // dump ring
  logic        ring_wr_en;
  logic [7:0]  ring_wr_addr;
  logic [47:0] ring_wr_data;
  logic        ring_wr_grant;
  logic        fit_ring_req;
  logic [7:0]  fit_ring_addr;
  logic        fit_ring_grant;
  logic        builder_ring_req;
  logic [7:0]  builder_ring_addr;
  logic        builder_ring_grant;
  logic [47:0] ring_rd_data;
  logic        dump_mem_enable;
  logic        dump_mem_write_enable;
  logic [7:0]  dump_mem_address;
  logic [47:0] dump_mem_write_data;

  // reference table
  logic         ref_rd_en;
  logic [9:0]   ref_rd_addr;
  logic [159:0] ref_rd_data;
  logic         ref_wr_en;
  logic [9:0]   ref_wr_addr;
  logic [159:0] ref_wr_data;
  logic         ref_mem_enable;
  logic [9:0]   ref_mem_address;

  // state memory
  logic        state_en;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  // fit engine
  logic [NC-1:0] cmd_write;
  logic [31:0]   cmd_code_freq;
  logic [31:0]   cmd_carrier_freq;
  logic          result_valid;
  logic [2:0]    result_channel;
  logic [3:0]    result_generation;
  logic [15:0]   result_epoch;
  logic [2:0][9:0]  result_delay;
  logic [2:0][15:0] result_amp_i;
  logic [2:0][15:0] result_amp_q;
  logic [2:0]    result_valid_mask;
  logic [1:0]    result_direct;
  logic          result_no_direct;
  logic [15:0]   result_fit_cycles;
  logic [15:0]   result_update_cycles;
  logic [31:0]   result_code_freq;
  logic [31:0]   result_carrier_freq;
  logic          fit_busy;
  logic [7:0]    fits_missed_count;
  logic          fits_missed_event;

  // host packets
  logic          rx_valid;
  logic [3:0]    rx_data;
  logic          rx_ready;
  logic          tx_valid;
  logic [7:0]    tx_data;
  logic          tx_ready;
  logic          malformed_event;
  logic          refused_load_event;
  logic [7:0]    malformed_count;
  logic [7:0]    refused_load_count;
  logic [NC-1:0] clear_flags;
  logic          clear_counters;
  logic          status_request;
  logic [NC-1:0] samples_lost;
  logic          out_mem_enable;
  logic          out_mem_write_enable;
  logic [8:0]    out_mem_address;
  logic [31:0]   out_mem_write_data;
  logic [31:0]   out_mem_read_data;

  // test and BIST
  logic             bist_start_request;
  logic             bist_start_acknowledge;
  logic [16:0]      bist_tap_status;
  logic             bist_tap_status_toggle;
  logic             bist_tap_status_acknowledge;
  logic             datapath_hold;
  logic [7:0]       collar_bist_enable;
  logic             element_start;
  logic             element_descending;
  logic             element_read;
  logic             element_read_value;
  logic             element_write;
  logic             element_write_value;
  logic [7:0]       collar_element_done;
  logic [7:0]       collar_fail;
  logic [7:0][9:0]  collar_fail_address;
  logic             bist_status_busy;
  logic             bist_status_done;
  logic             bist_status_fail;
  logic             bist_status_refused;
  logic [2:0]       bist_status_memory;
  logic [9:0]       bist_status_address;

  // SRAM BIST ports, index 0..4 reference lanes, 5 dump, 6 state, 7 out
  logic [7:0]        sram_bist_en;
  logic [7:0]        sram_bist_men;
  logic [7:0]        sram_bist_wen;
  logic [7:0]        sram_bist_ren;
  logic [4:0][9:0]   ref_bist_addr;
  logic [4:0][31:0]  ref_bist_din;
  logic [7:0]        dump_bist_addr;
  logic [47:0]       dump_bist_din;
  logic [7:0]        state_bist_addr;
  logic [31:0]       state_bist_din;
  logic [8:0]        out_bist_addr;
  logic [31:0]       out_bist_din;

  // clock roots
  clock_mux u_clk_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clock_root)
  );

  clock_mux u_sample_clk_mux (
    .clk0    (sample_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (sample_clock_root)
  );

  clock_mux u_host_clk_mux (
    .clk0    (host_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (host_clock_root)
  );

  // staggered shift groups
  shift_phase u_shift_phase (
    .test_clk (test_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .phase    (shift_phase_value)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group_enable
    assign group_enable[g] = !test_mode || !scan_en || (shift_phase_value == 2'(g));
  end

  clock_gate u_group_gate0 (
    .clk         (core_clock_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_g0)
  );

  clock_gate u_group_gate1 (
    .clk         (core_clock_root),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_g1)
  );

  clock_gate u_group_gate2 (
    .clk         (core_clock_root),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_g2)
  );

  clock_gate u_group_gate3 (
    .clk         (core_clock_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_g3)
  );

  clock_gate u_sample_gate (
    .clk         (sample_clock_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (sample_clk_g)
  );

  clock_gate u_host_gate (
    .clk         (host_clock_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (host_clk_g)
  );

  // Domain resets, every one taken from rst_n in test mode. The sample and TAP reset
  // synchronizers sit inside sample_port and tap_controller.
  // Kit muxes, so case analysis on test_mode cuts rst_n from them in func.
  clock_mux u_sample_reset_mux (
    .clk0    (sample_rst_n),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (sample_reset_source_n)
  );

  clock_mux u_host_reset_mux (
    .clk0    (host_rst_n),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (host_reset_source_n)
  );

  clock_mux u_tap_reset_mux (
    .clk0    (trst_n),
    .clk1    (rst_n),
    .select  (test_mode),
    .clk_out (tap_reset_source_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk_g0),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk_g),
    .rst_n_in  (host_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (host_domain_rst_n)
  );

  // Host reset as a level in clk. It starts low after a core reset so that a result in the first
  // cycles is kept; the FIFOs guard the crossing themselves.
  bit_sync #(.RESET_VALUE(1'b0)) u_host_reset_level (
    .clk   (clk_g0),
    .rst_n (core_rst_n),
    .d     (!host_domain_rst_n),
    .q     (host_in_reset)
  );

  // sample port
  sample_port u_sample_port (
    .sample_clk             (sample_clk_g),
    .sample_rst_n           (sample_reset_source_n),
    .clk                    (clk_g0),
    .core_rst_n             (core_rst_n),
    .test_mode              (test_mode),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_sync            (sample_sync),
    .sample_strobe          (sample_strobe),
    .sample_i_core          (sample_i_core),
    .sample_q_core          (sample_q_core),
    .sample_sync_core       (sample_sync_core),
    .sample_domain_in_reset (sample_domain_in_reset),
    .sample_gap             (sample_gap),
    .sample_overflow        (sample_overflow)
  );

  // channels
  for (genvar c = 0; c < NC; c++) begin : g_channel
    channel u_channel (
      .clk              (clk_g0),
      .rst_n            (core_rst_n),
      .clear            (datapath_hold),
      .scan_en          (scan_en),
      .sample_strobe    (sample_strobe),
      .sample_i         (sample_i_core),
      .sample_q         (sample_q_core),
      .sample_sync      (sample_sync_core),
      .cfg_write        (cfg_write[c]),
      .cfg_enable       (cfg_enable[c]),
      .cfg_sync_enable  (cfg_sync_enable[c]),
      .cfg_test_epoch   (cfg_test_epoch[c]),
      .cfg_prn          (cfg_prn[c]),
      .cfg_carrier_freq (cfg_carrier_freq[c]),
      .cfg_code_freq    (cfg_code_freq[c]),
      .cfg_code_phase   (cfg_code_phase[c]),
      .cmd_write        (cmd_write[c]),
      .cmd_code_freq    (cmd_code_freq),
      .cmd_carrier_freq (cmd_carrier_freq),
      .dump_tap         (dump_tap),
      .dump_ack         (dump_ack[c]),
      .enabled          (channel_enabled[c]),
      .generation       (channel_generation[c]),
      .dump_ready       (dump_ready[c]),
      .dump_i           (dump_i[c]),
      .dump_q           (dump_q[c]),
      .dump_epoch       (dump_epoch[c]),
      .dump_generation  (dump_generation[c]),
      .dump_overrun     (dump_overrun[c])
    );
  end

  assign any_channel_enabled = |channel_enabled;

  // dump ring
  dump_writer u_dump_writer (
    .clk                   (clk_g0),
    .rst_n                 (core_rst_n),
    .clear                 (datapath_hold),
    .dump_ready            (dump_ready),
    .dump_i                (dump_i),
    .dump_q                (dump_q),
    .dump_epoch            (dump_epoch),
    .dump_generation       (dump_generation),
    .dump_tap              (dump_tap),
    .dump_ack              (dump_ack),
    .ring_wr_en            (ring_wr_en),
    .ring_wr_addr          (ring_wr_addr),
    .ring_wr_data          (ring_wr_data),
    .ring_wr_grant         (ring_wr_grant),
    .dump_event            (dump_event),
    .dump_event_channel    (dump_event_channel),
    .dump_event_slot       (dump_event_slot),
    .dump_event_epoch      (dump_event_epoch),
    .dump_event_generation (dump_event_generation)
  );

  ring_arbiter u_ring_arbiter (
    .writer_enable       (ring_wr_en),
    .writer_address      (ring_wr_addr),
    .writer_data         (ring_wr_data),
    .writer_grant        (ring_wr_grant),
    .fit_request         (fit_ring_req),
    .fit_address         (fit_ring_addr),
    .fit_grant           (fit_ring_grant),
    .builder_request     (builder_ring_req),
    .builder_address     (builder_ring_addr),
    .builder_grant       (builder_ring_grant),
    .memory_enable       (dump_mem_enable),
    .memory_write_enable (dump_mem_write_enable),
    .memory_address      (dump_mem_address),
    .memory_write_data   (dump_mem_write_data)
  );

  // fit engine
  fit_engine u_fit_engine (
    .clk                   (clk_g0),
    .rst_n                 (core_rst_n),
    .clear                 (datapath_hold),
    .dump_event            (dump_event),
    .dump_event_channel    (dump_event_channel),
    .dump_event_slot       (dump_event_slot),
    .dump_event_epoch      (dump_event_epoch),
    .dump_event_generation (dump_event_generation),
    .channel_generation    (channel_generation),
    .channel_enable        (channel_enabled),
    .cfg_window            (cfg_window),
    .channel_code_freq     (cfg_code_freq),
    .channel_carrier_freq  (cfg_carrier_freq),
    .table_lo              (table_lo),
    .table_hi              (table_hi),
    .norm_floor            (norm_floor),
    .amp_threshold         (amp_threshold),
    .pivot_floor           (pivot_floor),
    .code_gain             (code_gain),
    .carrier_gain          (carrier_gain),
    .ring_rd_req           (fit_ring_req),
    .ring_rd_addr          (fit_ring_addr),
    .ring_rd_grant         (fit_ring_grant),
    .ring_rd_data          (ring_rd_data),
    .ref_rd_en             (ref_rd_en),
    .ref_rd_addr           (ref_rd_addr),
    .ref_rd_data           (ref_rd_data),
    .state_en              (state_en),
    .state_we              (state_we),
    .state_addr            (state_addr),
    .state_wdata           (state_wdata),
    .state_rdata           (state_rdata),
    .cmd_write             (cmd_write),
    .cmd_code_freq         (cmd_code_freq),
    .cmd_carrier_freq      (cmd_carrier_freq),
    .result_valid          (result_valid),
    .result_channel        (result_channel),
    .result_generation     (result_generation),
    .result_epoch          (result_epoch),
    .result_delay          (result_delay),
    .result_amp_i          (result_amp_i),
    .result_amp_q          (result_amp_q),
    .result_valid_mask     (result_valid_mask),
    .result_direct         (result_direct),
    .result_no_direct      (result_no_direct),
    .result_fit_cycles     (result_fit_cycles),
    .result_update_cycles  (result_update_cycles),
    .result_code_freq      (result_code_freq),
    .result_carrier_freq   (result_carrier_freq),
    .busy                  (fit_busy),
    .fits_missed_count     (fits_missed_count),
    .fits_missed_event     (fits_missed_event)
  );

  // reference writes win over fit reads; loads are refused while the fit engine is busy
  assign ref_mem_enable = ref_wr_en || ref_rd_en;
  assign ref_mem_address = ref_wr_en ? ref_wr_addr : ref_rd_addr;

  // host link
  host_rx u_host_rx (
    .host_clk      (host_clk_g),
    .host_rst_n    (host_domain_rst_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .clk           (clk_g0),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_ready      (rx_ready)
  );

  host_tx u_host_tx (
    .host_clk      (host_clk_g),
    .host_rst_n    (host_domain_rst_n),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .clk           (clk_g0),
    .rst_n         (core_rst_n),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_ready      (tx_ready)
  );

  packet_parser u_packet_parser (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .host_in_reset       (host_in_reset),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_ready            (rx_ready),
    .any_channel_enabled (any_channel_enabled),
    .fit_busy            (fit_busy),
    .bist_hold           (datapath_hold),
    .cfg_write           (cfg_write),
    .cfg_enable          (cfg_enable),
    .cfg_sync_enable     (cfg_sync_enable),
    .cfg_test_epoch      (cfg_test_epoch),
    .cfg_window          (cfg_window),
    .cfg_prn             (cfg_prn),
    .cfg_carrier_freq    (cfg_carrier_freq),
    .cfg_code_freq       (cfg_code_freq),
    .cfg_code_phase      (cfg_code_phase),
    .fe_enable           (fe_enable),
    .raw_taps_enable     (raw_taps_enable),
    .table_lo            (table_lo),
    .table_hi            (table_hi),
    .norm_floor          (norm_floor),
    .amp_threshold       (amp_threshold),
    .pivot_floor         (pivot_floor),
    .code_gain           (code_gain),
    .carrier_gain        (carrier_gain),
    .ref_wr_en           (ref_wr_en),
    .ref_wr_addr         (ref_wr_addr),
    .ref_wr_data         (ref_wr_data),
    .malformed_event     (malformed_event),
    .refused_load_event  (refused_load_event),
    .malformed_count     (malformed_count),
    .refused_load_count  (refused_load_count),
    .clear_flags         (clear_flags),
    .clear_counters      (clear_counters),
    .status_request      (status_request)
  );

  samples_lost_flags u_samples_lost_flags (
    .clk                    (clk_g0),
    .rst_n                  (core_rst_n),
    .sample_domain_in_reset (sample_domain_in_reset),
    .sample_gap             (sample_gap),
    .sample_overflow        (sample_overflow),
    .channel_enabled        (channel_enabled),
    .cfg_write              (cfg_write),
    .clear_flags            (clear_flags),
    .samples_lost           (samples_lost)
  );

  packet_builder u_packet_builder (
    .clk                   (clk_g0),
    .rst_n                 (core_rst_n),
    .host_in_reset         (host_in_reset),
    .bist_hold             (datapath_hold),
    .raw_taps_enable       (raw_taps_enable),
    .result_valid          (result_valid),
    .result_channel        (result_channel),
    .result_generation     (result_generation),
    .result_epoch          (result_epoch),
    .result_delay          (result_delay),
    .result_amp_i          (result_amp_i),
    .result_amp_q          (result_amp_q),
    .result_valid_mask     (result_valid_mask),
    .result_direct         (result_direct),
    .result_no_direct      (result_no_direct),
    .result_fit_cycles     (result_fit_cycles),
    .result_update_cycles  (result_update_cycles),
    .result_code_freq      (result_code_freq),
    .result_carrier_freq   (result_carrier_freq),
    .dump_event            (dump_event),
    .dump_event_channel    (dump_event_channel),
    .dump_event_slot       (dump_event_slot),
    .dump_event_epoch      (dump_event_epoch),
    .dump_event_generation (dump_event_generation),
    .ring_rd_req           (builder_ring_req),
    .ring_rd_addr          (builder_ring_addr),
    .ring_rd_grant         (builder_ring_grant),
    .ring_rd_data          (ring_rd_data[47:8]),
    .malformed_count       (malformed_count),
    .refused_load_count    (refused_load_count),
    .fits_missed_event     (fits_missed_event),
    .dump_overrun          (dump_overrun),
    .samples_lost          (samples_lost),
    .channel_enabled       (channel_enabled),
    .bist_running          (bist_status_busy),
    .clear_counters        (clear_counters),
    .status_request        (status_request),
    .out_mem_enable        (out_mem_enable),
    .out_mem_write_enable  (out_mem_write_enable),
    .out_mem_address       (out_mem_address),
    .out_mem_write_data    (out_mem_write_data),
    .out_mem_read_data     (out_mem_read_data),
    .tx_valid              (tx_valid),
    .tx_data               (tx_data),
    .tx_ready              (tx_ready)
  );

  // memories, each clocked from the group tree nearest its place
  sram_1024x32 u_ref_mem0 (
    .clk          (clk_g0),
    .test_mode    (test_mode),
    .enable       (ref_mem_enable),
    .write_enable (ref_wr_en),
    .address      (ref_mem_address),
    .write_data   (ref_wr_data[31:0]),
    .read_data    (ref_rd_data[31:0]),
    .bist_en      (sram_bist_en[0]),
    .bist_men     (sram_bist_men[0]),
    .bist_wen     (sram_bist_wen[0]),
    .bist_ren     (sram_bist_ren[0]),
    .bist_addr    (ref_bist_addr[0]),
    .bist_din     (ref_bist_din[0])
  );

  sram_1024x32 u_ref_mem1 (
    .clk          (clk_g1),
    .test_mode    (test_mode),
    .enable       (ref_mem_enable),
    .write_enable (ref_wr_en),
    .address      (ref_mem_address),
    .write_data   (ref_wr_data[63:32]),
    .read_data    (ref_rd_data[63:32]),
    .bist_en      (sram_bist_en[1]),
    .bist_men     (sram_bist_men[1]),
    .bist_wen     (sram_bist_wen[1]),
    .bist_ren     (sram_bist_ren[1]),
    .bist_addr    (ref_bist_addr[1]),
    .bist_din     (ref_bist_din[1])
  );

  sram_1024x32 u_ref_mem2 (
    .clk          (clk_g2),
    .test_mode    (test_mode),
    .enable       (ref_mem_enable),
    .write_enable (ref_wr_en),
    .address      (ref_mem_address),
    .write_data   (ref_wr_data[95:64]),
    .read_data    (ref_rd_data[95:64]),
    .bist_en      (sram_bist_en[2]),
    .bist_men     (sram_bist_men[2]),
    .bist_wen     (sram_bist_wen[2]),
    .bist_ren     (sram_bist_ren[2]),
    .bist_addr    (ref_bist_addr[2]),
    .bist_din     (ref_bist_din[2])
  );

  sram_1024x32 u_ref_mem3 (
    .clk          (clk_g3),
    .test_mode    (test_mode),
    .enable       (ref_mem_enable),
    .write_enable (ref_wr_en),
    .address      (ref_mem_address),
    .write_data   (ref_wr_data[127:96]),
    .read_data    (ref_rd_data[127:96]),
    .bist_en      (sram_bist_en[3]),
    .bist_men     (sram_bist_men[3]),
    .bist_wen     (sram_bist_wen[3]),
    .bist_ren     (sram_bist_ren[3]),
    .bist_addr    (ref_bist_addr[3]),
    .bist_din     (ref_bist_din[3])
  );

  sram_1024x32 u_ref_mem4 (
    .clk          (clk_g1),
    .test_mode    (test_mode),
    .enable       (ref_mem_enable),
    .write_enable (ref_wr_en),
    .address      (ref_mem_address),
    .write_data   (ref_wr_data[159:128]),
    .read_data    (ref_rd_data[159:128]),
    .bist_en      (sram_bist_en[4]),
    .bist_men     (sram_bist_men[4]),
    .bist_wen     (sram_bist_wen[4]),
    .bist_ren     (sram_bist_ren[4]),
    .bist_addr    (ref_bist_addr[4]),
    .bist_din     (ref_bist_din[4])
  );

  sram_256x48 u_dump_mem (
    .clk          (clk_g0),
    .test_mode    (test_mode),
    .enable       (dump_mem_enable),
    .write_enable (dump_mem_write_enable),
    .address      (dump_mem_address),
    .write_data   (dump_mem_write_data),
    .read_data    (ring_rd_data),
    .bist_en      (sram_bist_en[5]),
    .bist_men     (sram_bist_men[5]),
    .bist_wen     (sram_bist_wen[5]),
    .bist_ren     (sram_bist_ren[5]),
    .bist_addr    (dump_bist_addr),
    .bist_din     (dump_bist_din)
  );

  sram_256x32 u_state_mem (
    .clk          (clk_g2),
    .test_mode    (test_mode),
    .enable       (state_en),
    .write_enable (state_we),
    .address      (state_addr),
    .write_data   (state_wdata),
    .read_data    (state_rdata),
    .bist_en      (sram_bist_en[6]),
    .bist_men     (sram_bist_men[6]),
    .bist_wen     (sram_bist_wen[6]),
    .bist_ren     (sram_bist_ren[6]),
    .bist_addr    (state_bist_addr),
    .bist_din     (state_bist_din)
  );

  sram_512x32 u_out_mem (
    .clk          (clk_g3),
    .test_mode    (test_mode),
    .enable       (out_mem_enable),
    .write_enable (out_mem_write_enable),
    .address      (out_mem_address),
    .write_data   (out_mem_write_data),
    .read_data    (out_mem_read_data),
    .bist_en      (sram_bist_en[7]),
    .bist_men     (sram_bist_men[7]),
    .bist_wen     (sram_bist_wen[7]),
    .bist_ren     (sram_bist_ren[7]),
    .bist_addr    (out_bist_addr),
    .bist_din     (out_bist_din)
  );

  // TAP and memory BIST
  tap_controller u_tap_controller (
    .tck                     (tck),
    .trst_n                  (tap_reset_source_n),
    .test_mode               (test_mode),
    .tms                     (tms),
    .tdi                     (tdi),
    .tdo                     (tdo),
    .tdo_enable              (tdo_enable),
    .bist_request            (bist_start_request),
    .bist_acknowledge        (bist_start_acknowledge),
    .bist_status             (bist_tap_status),
    .bist_status_toggle      (bist_tap_status_toggle),
    .bist_status_acknowledge (bist_tap_status_acknowledge)
  );

  bist_controller u_bist_controller (
    .clk                    (clk_g0),
    .rst_n                  (core_rst_n),
    .start_request          (bist_start_request),
    .start_acknowledge      (bist_start_acknowledge),
    .any_channel_enabled    (any_channel_enabled),
    .datapath_hold          (datapath_hold),
    .collar_bist_enable     (collar_bist_enable),
    .element_start          (element_start),
    .element_descending     (element_descending),
    .element_read           (element_read),
    .element_read_value     (element_read_value),
    .element_write          (element_write),
    .element_write_value    (element_write_value),
    .collar_element_done    (collar_element_done),
    .collar_fail            (collar_fail),
    .collar_fail_address    (collar_fail_address),
    .status_busy            (bist_status_busy),
    .status_done            (bist_status_done),
    .status_fail            (bist_status_fail),
    .status_refused         (bist_status_refused),
    .status_memory          (bist_status_memory),
    .status_address         (bist_status_address),
    .tap_status             (bist_tap_status),
    .tap_status_toggle      (bist_tap_status_toggle),
    .tap_status_acknowledge (bist_tap_status_acknowledge)
  );

  bist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_bist_collar_ref0 (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[0]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[0]),
    .fail                (collar_fail[0]),
    .fail_address        (collar_fail_address[0]),
    .sram_bist_en        (sram_bist_en[0]),
    .sram_bist_men       (sram_bist_men[0]),
    .sram_bist_wen       (sram_bist_wen[0]),
    .sram_bist_ren       (sram_bist_ren[0]),
    .sram_bist_addr      (ref_bist_addr[0]),
    .sram_bist_din       (ref_bist_din[0]),
    .sram_read_data      (ref_rd_data[31:0])
  );

  bist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_bist_collar_ref1 (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[1]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[1]),
    .fail                (collar_fail[1]),
    .fail_address        (collar_fail_address[1]),
    .sram_bist_en        (sram_bist_en[1]),
    .sram_bist_men       (sram_bist_men[1]),
    .sram_bist_wen       (sram_bist_wen[1]),
    .sram_bist_ren       (sram_bist_ren[1]),
    .sram_bist_addr      (ref_bist_addr[1]),
    .sram_bist_din       (ref_bist_din[1]),
    .sram_read_data      (ref_rd_data[63:32])
  );

  bist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_bist_collar_ref2 (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[2]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[2]),
    .fail                (collar_fail[2]),
    .fail_address        (collar_fail_address[2]),
    .sram_bist_en        (sram_bist_en[2]),
    .sram_bist_men       (sram_bist_men[2]),
    .sram_bist_wen       (sram_bist_wen[2]),
    .sram_bist_ren       (sram_bist_ren[2]),
    .sram_bist_addr      (ref_bist_addr[2]),
    .sram_bist_din       (ref_bist_din[2]),
    .sram_read_data      (ref_rd_data[95:64])
  );

  bist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_bist_collar_ref3 (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[3]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[3]),
    .fail                (collar_fail[3]),
    .fail_address        (collar_fail_address[3]),
    .sram_bist_en        (sram_bist_en[3]),
    .sram_bist_men       (sram_bist_men[3]),
    .sram_bist_wen       (sram_bist_wen[3]),
    .sram_bist_ren       (sram_bist_ren[3]),
    .sram_bist_addr      (ref_bist_addr[3]),
    .sram_bist_din       (ref_bist_din[3]),
    .sram_read_data      (ref_rd_data[127:96])
  );

  bist_collar #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_bist_collar_ref4 (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[4]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[4]),
    .fail                (collar_fail[4]),
    .fail_address        (collar_fail_address[4]),
    .sram_bist_en        (sram_bist_en[4]),
    .sram_bist_men       (sram_bist_men[4]),
    .sram_bist_wen       (sram_bist_wen[4]),
    .sram_bist_ren       (sram_bist_ren[4]),
    .sram_bist_addr      (ref_bist_addr[4]),
    .sram_bist_din       (ref_bist_din[4]),
    .sram_read_data      (ref_rd_data[159:128])
  );

  bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (48)
  ) u_bist_collar_dump (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[5]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[5]),
    .fail                (collar_fail[5]),
    .fail_address        (collar_fail_address[5]),
    .sram_bist_en        (sram_bist_en[5]),
    .sram_bist_men       (sram_bist_men[5]),
    .sram_bist_wen       (sram_bist_wen[5]),
    .sram_bist_ren       (sram_bist_ren[5]),
    .sram_bist_addr      (dump_bist_addr),
    .sram_bist_din       (dump_bist_din),
    .sram_read_data      (ring_rd_data)
  );

  bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_bist_collar_state (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[6]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[6]),
    .fail                (collar_fail[6]),
    .fail_address        (collar_fail_address[6]),
    .sram_bist_en        (sram_bist_en[6]),
    .sram_bist_men       (sram_bist_men[6]),
    .sram_bist_wen       (sram_bist_wen[6]),
    .sram_bist_ren       (sram_bist_ren[6]),
    .sram_bist_addr      (state_bist_addr),
    .sram_bist_din       (state_bist_din),
    .sram_read_data      (state_rdata)
  );

  bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32)
  ) u_bist_collar_out (
    .clk                 (clk_g0),
    .rst_n               (core_rst_n),
    .bist_enable         (collar_bist_enable[7]),
    .element_start       (element_start),
    .element_descending  (element_descending),
    .element_read        (element_read),
    .element_read_value  (element_read_value),
    .element_write       (element_write),
    .element_write_value (element_write_value),
    .element_done        (collar_element_done[7]),
    .fail                (collar_fail[7]),
    .fail_address        (collar_fail_address[7]),
    .sram_bist_en        (sram_bist_en[7]),
    .sram_bist_men       (sram_bist_men[7]),
    .sram_bist_wen       (sram_bist_wen[7]),
    .sram_bist_ren       (sram_bist_ren[7]),
    .sram_bist_addr      (out_bist_addr),
    .sram_bist_din       (out_bist_din),
    .sram_read_data      (out_mem_read_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // outputs read only through other paths
  logic unused_signals;
  assign unused_signals = ^{scan_in,
                            fits_missed_count,
                            bist_status_done,
                            bist_status_fail,
                            bist_status_refused,
                            bist_status_memory,
                            bist_status_address,
                            malformed_event,
                            refused_load_event};

endmodule
