`timescale 1ns / 1ps
// Tarboro-MEDLL chip-level testbench

module medll_tb;

  import medll_pkg::NUM_CHANNELS;

  localparam real SAMPLE_HALF_NS = 12.207;
  localparam real HOST_HALF_NS = 10.0;
  localparam real TEST_HALF_NS = 10.0;
  localparam real TCK_HALF_NS = 50.0;

  localparam logic [7:0] SYNC_INBOUND = 8'hA5;
  localparam logic [7:0] SYNC_OUTBOUND = 8'h5A;
  localparam logic [7:0] CHANNEL_CONFIG = 8'h01;
  localparam logic [7:0] REF_LOAD = 8'h02;
  localparam logic [7:0] GLOBAL_CONFIG = 8'h03;
  localparam logic [7:0] CLEAR_FLAGS = 8'h04;
  localparam logic [7:0] STATUS_REQUEST = 8'h05;
  localparam logic [7:0] FIT = 8'h81;
  localparam logic [7:0] RAW_TAPS = 8'h82;
  localparam logic [7:0] STATUS = 8'h83;
  localparam int FIT_LENGTH = 36;
  localparam int RAW_LENGTH = 52;
  localparam int STATUS_LENGTH = 12;

  localparam int TEST_EPOCH = 16384;
  localparam int MAX_EPOCH = 43008;
  localparam int SAMPLE_DEPTH = 262144;
  localparam logic [31:0] IDCODE = 32'h14D11001;
  localparam logic [31:0] NOMINAL_CODE_FREQ = 32'd429077299;
  localparam logic [31:0] SLOW_CODE_FREQ = 32'd386169569;
  localparam logic [3:0][31:0] MULTIPATH_CARRIER_FREQ = {32'h0, 32'h0001_1EB8, 32'h0, 32'hFFFD_70A4};
  localparam logic [31:0] MULTIPATH_CODE_FREQ = 32'h1993_317F;
  localparam logic [31:0] OVERLOAD_CODE_FREQ = 32'hD000_0000;
  localparam int FIT_CYCLE_LIMIT = 5000;
  localparam int DUMP_UPDATE_LIMIT = 32000;
  localparam int TRUNCATION_CYCLES = 4096;
  localparam logic [159:0] BLANK_ENTRY = {16'hFFFF, 144'h0};
  // A STATUS asked for during a BIST run leaves when the run ends. From the edge that leaves
  // Update-DR to its last byte that is the run's 10,276 cycles and 500 ns of request crossing,
  // status crossing and packet, read off the RTL, so a change of two core cycles shows.
  localparam longint BIST_ANSWER_NS = 103260;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire tdo;
  wire [7:0] scan_out;
  logic [7:0] scan_in = 8'h00;
  logic sample_clk = 1'b0;
  logic [1:0] sample_i = 2'b00;
  logic [1:0] sample_q = 2'b00;
  logic sample_sync = 1'b0;
  logic sample_rst_n = 1'b0;
  wire fe_enable;
  logic host_clk = 1'b0;
  logic host_rst_n = 1'b0;
  logic [3:0] host_rx_data = 4'h0;
  logic host_rx_valid = 1'b0;
  wire host_rx_ready;
  wire [7:0] host_tx_data;
  wire host_tx_valid;
  logic host_tx_ready = 1'b0;

  medll_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_out(scan_out),
    .scan_in(scan_in),
    .sample_clk(sample_clk),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_sync(sample_sync),
    .sample_rst_n(sample_rst_n),
    .fe_enable(fe_enable),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .host_rx_data(host_rx_data),
    .host_rx_valid(host_rx_valid),
    .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data),
    .host_tx_valid(host_tx_valid),
    .host_tx_ready(host_tx_ready)
  );

  // run control and failures
  string test_name = "workload";
  int error_count = 0;
  longint clk_cycles = 0;
  real watchdog_us = 4000.0;

  function automatic void fail(string message);
    error_count++;
    $display("%0t ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0t %s", $realtime, message);
  endfunction

  // clocks
  real clk_half_ns = 5.0;
  bit sample_clock_run = 1'b1;
  longint sample_index = 0;
  longint sample_stop_after = -1;
  bit file_start_pending = 1'b0;

  // clk stops low while clk_run is clear
  bit clk_run = 1'b1;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) if (clk_run || clk) clk = ~clk;
  end

  initial forever #(HOST_HALF_NS) host_clk = ~host_clk;
  initial forever #(TEST_HALF_NS) test_clk = ~test_clk;
  initial forever #(TCK_HALF_NS) tck = ~tck;

  // The sample clock is held low while sample_clock_run is clear, or after sample_stop_after.
  initial forever begin
    if (sample_clock_run && (sample_stop_after < 0 || sample_index <= sample_stop_after)) begin
      #(SAMPLE_HALF_NS) sample_clk = 1'b1;
      #(SAMPLE_HALF_NS) sample_clk = 1'b0;
    end else begin
      #(SAMPLE_HALF_NS);
    end
  end

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // watchdog
  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // sample source
  logic [5:0] sample_mem [0:SAMPLE_DEPTH-1];
  int sample_length = 0;
  int file_length = 0;
  longint sample_offset = 0;
  longint sync_sample = -1;
  logic [31:0] noise_state = 32'h2545_F491;

  function automatic logic [4:0] sample_word(longint index);
    logic [4:0] word;
    if (sample_length > 0) begin
      word = sample_mem[(index - sample_offset) % sample_length][4:0];
    end else begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      word = {1'b0, noise_state[11:8]};
    end
    if (index == sync_sample) word[4] = 1'b1;
    return word;
  endfunction

  always @(posedge sample_clk) sample_index <= sample_index + 1;

  always @(negedge sample_clk) begin
    logic [4:0] word;
    if (file_start_pending) begin
      sample_offset = sample_index;
      sample_length = file_length;
      sample_stop_after = sample_index;
      file_start_pending = 1'b0;
    end
    word = sample_word(sample_index);
    sample_i <= word[1:0];
    sample_q <= word[3:2];
    sample_sync <= word[4];
  end

  // One sample edge a fixed 2 ns after a clk edge, so that its strobe lands a fixed number of
  // clk cycles later. Only for use while sample_clock_run is clear.
  task automatic sample_pulse(int cycles);
    repeat (cycles) @(posedge clk);
    #2 sample_clk = 1'b1;
    #4 sample_clk = 1'b0;
  endtask

  task automatic wait_sample(longint index);
    while (sample_index < index) @(posedge clk);
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_samples(string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing; run model/cases.py", path));
      return;
    end
    for (int n = 0; n < SAMPLE_DEPTH; n++) sample_mem[n] = 6'h20;
    $readmemh(path, sample_mem);
    file_length = 0;
    while (file_length < SAMPLE_DEPTH && sample_mem[file_length] != 6'h20) file_length++;
    note($sformatf("samples: %0d from %s", file_length, path));
    if (file_length == 0) fail($sformatf("no samples in %s", path));
  endtask

  // Channels configured while the sample clock is stopped take the file's first sample first,
  // which is where the model starts. The sample port holds the last sample captured before the
  // clock stops and delivers it at the first edge after the restart, so the file's first sample
  // is the last one presented before the stop. The gap also sets samples-lost, which the caller
  // clears.
  task automatic stop_samples();
    file_start_pending = 1'b1;
    while (file_start_pending || sample_index <= sample_stop_after) @(posedge clk);
    wait_clk(40);
  endtask

  task automatic start_file_samples();
    sample_stop_after = -1;
  endtask

  // CRC-8, polynomial 0x07
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[7]) value = (value << 1) ^ 8'h07;
      else value = value << 1;
    end
    return value;
  endfunction

  typedef logic [7:0] byte_queue[$];

  function automatic logic [7:0] crc8(byte_queue data);
    logic [7:0] crc;
    crc = 8'h00;
    foreach (data[n]) crc = crc8_byte(crc, data[n]);
    return crc;
  endfunction

  // host sender: nibbles, low first, with valid held until taken
  logic [3:0] nibble_queue[$];
  bit send_paused = 1'b0;
  longint nibbles_taken = 0;

  always @(negedge host_clk) begin
    if (nibble_queue.size() != 0 && !send_paused) begin
      host_rx_valid <= 1'b1;
      host_rx_data <= nibble_queue[0];
    end else begin
      host_rx_valid <= 1'b0;
    end
  end

  // In shift mode the host domain runs on test_clk and takes a nibble only on the edges where
  // group 3 is clocked, which the bench finds with its own copy of the phase counter. Both
  // clocks toggle at the same instants, so this block sees the phase before the edge.
  bit shift_link = 1'b0;
  logic [1:0] shift_phase_model = 2'd0;

  always @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) shift_phase_model <= 2'd0;
    else if (scan_en) shift_phase_model <= shift_phase_model + 2'd1;
  end

  always @(posedge host_clk) begin
    if (host_rx_valid && host_rx_ready && (!shift_link || shift_phase_model == 2'd3)) begin
      if (nibble_queue.size() != 0) void'(nibble_queue.pop_front());
      nibbles_taken++;
    end
  end

  task automatic push_bytes(byte_queue data);
    foreach (data[n]) begin
      nibble_queue.push_back(data[n][3:0]);
      nibble_queue.push_back(data[n][7:4]);
    end
  endtask

  function automatic byte_queue frame(logic [7:0] kind, byte_queue payload, int length = -1,
                                      bit bad_check = 1'b0);
    byte_queue body;
    byte_queue packet;
    logic [7:0] check;
    body.push_back(kind);
    body.push_back(length < 0 ? 8'(payload.size()) : 8'(length));
    foreach (payload[n]) body.push_back(payload[n]);
    check = crc8(body);
    if (bad_check) check = ~check;
    packet.push_back(SYNC_INBOUND);
    foreach (body[n]) packet.push_back(body[n]);
    packet.push_back(check);
    return packet;
  endfunction

  task automatic wait_sent(real timeout_us = 2000.0);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (nibble_queue.size() != 0 && $realtime < limit) @(posedge host_clk);
    if (nibble_queue.size() != 0) begin
      fail($sformatf("host link took no nibble for %0.0f us (%0d left)", timeout_us, nibble_queue.size()));
      nibble_queue.delete();
    end
  endtask

  task automatic send(byte_queue packet);
    push_bytes(packet);
    wait_sent();
  endtask

  function automatic void put16(ref byte_queue data, input logic [15:0] value);
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
  endfunction

  function automatic void put32(ref byte_queue data, input logic [31:0] value);
    for (int n = 0; n < 4; n++) data.push_back(value[8*n +: 8]);
  endfunction

  // channel expectations
  int generation[NUM_CHANNELS];
  realtime config_time[NUM_CHANNELS];

  function automatic byte_queue channel_config_packet(int channel, bit enable, bit sync_enable,
                                                       bit test_epoch, int window_code, int prn,
                                                       logic [31:0] carrier_freq,
                                                       logic [31:0] code_freq, int code_phase);
    byte_queue payload;
    payload.push_back(8'(channel));
    payload.push_back({5'b0, test_epoch, sync_enable, enable});
    payload.push_back(8'(window_code));
    payload.push_back(8'(prn));
    put32(payload, carrier_freq);
    put32(payload, code_freq);
    put16(payload, 16'(code_phase));
    put16(payload, 16'h0000);
    return frame(CHANNEL_CONFIG, payload);
  endfunction

  task automatic configure_channel(int channel, bit enable, bit sync_enable = 1'b1,
                                   bit test_epoch = 1'b1, int window_code = 0, int prn = 1,
                                   logic [31:0] carrier_freq = 32'h0, logic [31:0] code_freq = NOMINAL_CODE_FREQ,
                                   int code_phase = 0);
    send(channel_config_packet(channel, enable, sync_enable, test_epoch, window_code, prn,
                               carrier_freq, code_freq, code_phase));
    generation[channel] = (generation[channel] + 1) % 16;
    config_time[channel] = $realtime;
  endtask

  logic [9:0] table_lo = 10'd384;
  logic [9:0] table_hi = 10'd640;

  task automatic global_config(bit front_end, bit raw_taps, logic [15:0] norm_floor = 16'd1024,
                               logic [15:0] amp_threshold = 16'd4096, logic [7:0] pivot_floor = 8'd16,
                               logic [15:0] code_gain = 16'd2048, logic [15:0] carrier_gain = 16'd16384,
                               bit bad_check = 1'b0);
    byte_queue payload;
    payload.push_back({6'b0, raw_taps, front_end});
    put16(payload, 16'(table_lo));
    put16(payload, 16'(table_hi));
    put16(payload, norm_floor);
    put16(payload, amp_threshold);
    payload.push_back(pivot_floor);
    put16(payload, code_gain);
    put16(payload, carrier_gain);
    put16(payload, 16'h0000);
    send(frame(GLOBAL_CONFIG, payload, -1, bad_check));
  endtask

  task automatic clear_flags(logic [7:0] mask, bit counters);
    byte_queue payload;
    payload.push_back(mask);
    payload.push_back({7'b0, counters});
    payload.push_back(8'h00);
    payload.push_back(8'h00);
    send(frame(CLEAR_FLAGS, payload));
  endtask

  // reference table
  logic [159:0] table_mem [0:1023];
  bit table_from_file = 1'b0;

  task automatic load_table_file();
    string path;
    if (table_from_file) return;
    path = "tests/cases/ref_table.hex";
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing; model/reftable.py has not produced it", path));
      return;
    end
    $readmemh(path, table_mem);
    table_from_file = 1'b1;
  endtask

  // Entry writes the chip must make, which the reference lane checker counts on the RTL.
  // Loads sent while the chip must refuse them are not counted.
  int ref_writes_expected = 0;
  bit ref_lanes_report = 1'b0;

  task automatic send_ref_word(int index, logic [159:0] word, bit written);
    byte_queue payload;
    put16(payload, 16'(index));
    for (int n = 0; n < 20; n++) payload.push_back(word[8*n +: 8]);
    push_bytes(frame(REF_LOAD, payload));
    if (written) ref_writes_expected++;
  endtask

  task automatic send_ref_entry(int index, bit written = 1'b1);
    send_ref_word(index, table_mem[index], written);
  endtask

  task automatic load_table(int first, int last);
    for (int index = first; index <= last; index++) send_ref_entry(index);
    wait_sent(4000.0);
  endtask

  // outbound monitor
  typedef struct packed {
    logic [63:0] stamp;
    logic [7:0] channel;
    logic [3:0] generation;
    logic samples_lost;
    logic [1:0] direct_path;
    logic no_direct_path;
    logic [2:0] path_valid;
    logic [15:0] epoch;
    logic [2:0][15:0] delay;
    logic [2:0][15:0] amp_i;
    logic [2:0][15:0] amp_q;
    logic [15:0] fit_cycles;
    logic [15:0] dump_update_cycles;
    logic [31:0] code_command;
    logic [31:0] carrier_command;
  } fit_record;

  typedef struct packed {
    logic [63:0] stamp;
    logic [7:0] channel;
    logic [3:0] generation;
    logic samples_lost;
    logic [15:0] epoch;
    logic [8:0][19:0] tap_i;
    logic [8:0][19:0] tap_q;
  } raw_record;

  typedef struct packed {
    logic [63:0] stamp;
    logic [7:0] malformed;
    logic [7:0] refused;
    logic [7:0] raw_dropped;
    logic [7:0] fits_missed;
    logic [7:0] samples_lost;
    logic [7:0] fits_dropped;
    logic [7:0] enabled;
    logic [7:0] bist;
  } status_record;

  fit_record fit_log[$];
  raw_record raw_log[$];
  status_record status_log[$];
  longint bytes_received = 0;
  int max_fit_cycles = 0;
  int max_dump_update_cycles = 0;

  bit monitor_on = 1'b0;
  bit ready_random = 1'b0;
  bit host_stalled = 1'b0;
  logic [31:0] ready_state = 32'h1B87_3593;
  int rx_position = 0;
  int rx_length = 0;
  logic [7:0] rx_packet [0:259];
  bit previous_offer = 1'b0;
  logic [7:0] previous_data = 8'h00;
  int link_reset_edges = 0;
  int core_reset_edges = 0;

  always @(negedge host_clk) begin
    if (host_stalled) begin
      host_tx_ready <= 1'b0;
    end else if (ready_random) begin
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      host_tx_ready <= ready_state[3:0] != 4'h0;
    end else begin
      host_tx_ready <= 1'b1;
    end
  end

  // Reset edges seen in host_clk, so a partial packet is dropped and the next byte is a sync byte.
  always @(posedge host_clk) begin
    if (!host_rst_n || !rst_n) link_reset_edges <= 4;
    else if (link_reset_edges > 0) link_reset_edges <= link_reset_edges - 1;
    if (!rst_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end

  // ready and valid while a domain behind the port is in reset
  always @(posedge host_clk) begin
    if (monitor_on) begin
      if (!host_rst_n && host_rx_ready) fail("host_rx_ready high while host_rst_n is asserted");
      if (!host_rst_n && host_tx_valid) fail("host_tx_valid high while host_rst_n is asserted");
      if (core_reset_edges > 4 && host_rx_ready) fail("host_rx_ready high while the core domain is in reset");
      if (core_reset_edges > 4 && host_tx_valid) fail("host_tx_valid high while the core domain is in reset");
    end
  end

  always @(posedge host_clk) begin
    if (monitor_on) begin
      if (link_reset_edges != 0 || !host_rst_n || !rst_n) begin
        rx_position = 0;
        previous_offer = 1'b0;
      end else begin
        if (previous_offer && !host_tx_valid) fail("host_tx_valid fell before the byte was taken");
        if (previous_offer && host_tx_valid && host_tx_data != previous_data)
          fail($sformatf("host_tx_data changed from %02x to %02x while waiting", previous_data, host_tx_data));
        previous_offer = host_tx_valid && !host_tx_ready;
        previous_data = host_tx_data;
        if (host_tx_valid && host_tx_ready) receive_byte(host_tx_data);
      end
    end
  end

  function automatic void receive_byte(logic [7:0] data);
    bytes_received++;
    if (rx_position == 0 && data != SYNC_OUTBOUND) begin
      fail($sformatf("outbound byte %02x where a sync byte belongs", data));
      return;
    end
    rx_packet[rx_position] = data;
    rx_position++;
    if (rx_position == 3) rx_length = int'(data);
    if (rx_position >= 3 && rx_position == rx_length + 4) begin
      finish_packet();
      rx_position = 0;
    end
  endfunction

  function automatic logic [7:0] payload_byte(int index);
    return rx_packet[3 + index];
  endfunction

  function automatic logic [15:0] payload16(int index);
    return {payload_byte(index + 1), payload_byte(index)};
  endfunction

  function automatic logic [31:0] payload32(int index);
    return {payload16(index + 2), payload16(index)};
  endfunction

  function automatic void finish_packet();
    logic [7:0] crc;
    logic [7:0] kind;
    int length;
    kind = rx_packet[1];
    length = rx_length;
    crc = 8'h00;
    for (int n = 1; n < length + 3; n++) crc = crc8_byte(crc, rx_packet[n]);
    if (crc != rx_packet[length + 3]) begin
      fail($sformatf("outbound packet type %02x: check %02x, expected %02x", kind, rx_packet[length + 3], crc));
      return;
    end
    if (length % 4 != 0) fail($sformatf("outbound packet type %02x: length %0d is not whole words", kind, length));
    case (kind)
      FIT: if (length != FIT_LENGTH) fail($sformatf("FIT length %0d", length)); else take_fit();
      RAW_TAPS: if (length != RAW_LENGTH) fail($sformatf("RAW_TAPS length %0d", length)); else take_raw();
      STATUS: if (length != STATUS_LENGTH) fail($sformatf("STATUS length %0d", length)); else take_status();
      default: fail($sformatf("unknown outbound type %02x", kind));
    endcase
  endfunction

  function automatic void check_generation(string kind, int channel, int packet_generation);
    int previous;
    previous = (generation[channel] + 15) % 16;
    if (packet_generation == generation[channel]) return;
    if (packet_generation == previous && $realtime - config_time[channel] < 20000.0) return;
    fail($sformatf("%s for channel %0d carries generation %0d, expected %0d", kind, channel,
                   packet_generation, generation[channel]));
  endfunction

  function automatic void take_fit();
    fit_record record;
    record.stamp = 64'($time);
    record.channel = payload_byte(0);
    record.generation = payload_byte(1)[3:0];
    record.samples_lost = payload_byte(1)[4];
    record.direct_path = payload_byte(1)[6:5];
    record.no_direct_path = payload_byte(1)[7];
    record.path_valid = payload_byte(2)[2:0];
    record.epoch = payload16(4);
    for (int p = 0; p < 3; p++) begin
      record.delay[p] = payload16(6 + 2 * p);
      record.amp_i[p] = payload16(12 + 4 * p);
      record.amp_q[p] = payload16(14 + 4 * p);
    end
    record.fit_cycles = payload16(24);
    record.dump_update_cycles = payload16(26);
    record.code_command = payload32(28);
    record.carrier_command = payload32(32);
    fit_log.push_back(record);

    if (record.channel >= NUM_CHANNELS) begin
      fail($sformatf("FIT for channel %0d", record.channel));
      return;
    end
    check_generation("FIT", record.channel, record.generation);
    if (payload_byte(2)[7:3] != 0 || payload_byte(3) != 0) fail("FIT reserved bits set");
    for (int p = 0; p < 3; p++) if (record.delay[p][15:10] != 0) fail("FIT delay above 10 bits");
    if (record.direct_path > 2) fail("FIT direct path index 3");
    if (!record.no_direct_path && !record.path_valid[record.direct_path])
      fail($sformatf("FIT channel %0d: direct path %0d is not a valid path", record.channel, record.direct_path));
    for (int p = 0; p < 3; p++)
      if (!record.path_valid[p] && (record.amp_i[p] != 0 || record.amp_q[p] != 0))
        fail($sformatf("FIT channel %0d: dropped path %0d has a nonzero amplitude", record.channel, p));
    if (int'(record.fit_cycles) > max_fit_cycles) max_fit_cycles = int'(record.fit_cycles);
    if (int'(record.dump_update_cycles) > max_dump_update_cycles) max_dump_update_cycles = int'(record.dump_update_cycles);
    if (record.fit_cycles > FIT_CYCLE_LIMIT)
      fail($sformatf("FIT channel %0d took %0d cycles", record.channel, record.fit_cycles));
    if (record.dump_update_cycles > DUMP_UPDATE_LIMIT)
      fail($sformatf("FIT channel %0d: %0d cycles from dump to update", record.channel, record.dump_update_cycles));
    check_fit_expected(record);
  endfunction

  function automatic logic [19:0] field20(int bit_offset);
    logic [19:0] value;
    for (int b = 0; b < 20; b++) value[b] = payload_byte((bit_offset + b) / 8)[(bit_offset + b) % 8];
    return value;
  endfunction

  function automatic void take_raw();
    raw_record record;
    record.stamp = 64'($time);
    record.channel = payload_byte(0);
    record.generation = payload_byte(1)[3:0];
    record.samples_lost = payload_byte(1)[4];
    record.epoch = payload16(2);
    for (int k = 0; k < 9; k++) begin
      record.tap_i[k] = field20(32 + 40 * k);
      record.tap_q[k] = field20(52 + 40 * k);
    end
    raw_log.push_back(record);
    if (payload_byte(1)[7:5] != 0) fail("RAW_TAPS direct-path bits set");
    if (payload_byte(49) != 0 || payload16(50) != 0) fail("RAW_TAPS reserved bytes set");
    if (record.channel >= NUM_CHANNELS) begin
      fail($sformatf("RAW_TAPS for channel %0d", record.channel));
      return;
    end
    check_generation("RAW_TAPS", record.channel, record.generation);
    check_raw_expected(record);
  endfunction

  function automatic void take_status();
    status_record record;
    record.stamp = 64'($time);
    record.malformed = payload_byte(0);
    record.refused = payload_byte(1);
    record.raw_dropped = payload_byte(2);
    record.fits_missed = payload_byte(3);
    record.samples_lost = payload_byte(4);
    record.fits_dropped = payload_byte(5);
    record.enabled = payload_byte(6);
    record.bist = payload_byte(7);
    status_log.push_back(record);
    if (payload_byte(9) != 0 || payload16(10) != 0 || payload_byte(7)[7:2] != 0) fail("STATUS reserved bits set");
  endfunction

  task automatic request_status(output status_record status, input real timeout_us = 200.0);
    int previous_count;
    realtime limit;
    byte_queue empty;
    previous_count = status_log.size();
    send(frame(STATUS_REQUEST, empty));
    limit = $realtime + timeout_us * 1000.0;
    while (status_log.size() == previous_count && $realtime < limit) @(posedge host_clk);
    if (status_log.size() == previous_count) begin
      fail("no STATUS answer");
      status = '0;
    end else begin
      status = status_log[$];
    end
  endtask

  task automatic expect_status(string label, int malformed = -1, int refused = -1, int raw_dropped = -1,
                               int fits_missed = -1, int samples_lost = -1, int fits_dropped = -1,
                               int enabled = -1);
    status_record status;
    request_status(status);
    note($sformatf("STATUS %s: malformed %0d refused %0d raw_dropped %0d fits_missed %0d lost %02x fits_dropped %0d enabled %02x bist %02x",
                   label, status.malformed, status.refused, status.raw_dropped, status.fits_missed,
                   status.samples_lost, status.fits_dropped, status.enabled, status.bist));
    if (malformed >= 0 && status.malformed != 8'(malformed))
      fail($sformatf("%s: malformed count %0d, expected %0d", label, status.malformed, malformed));
    if (refused >= 0 && status.refused != 8'(refused))
      fail($sformatf("%s: refused-load count %0d, expected %0d", label, status.refused, refused));
    if (raw_dropped >= 0 && status.raw_dropped != 8'(raw_dropped))
      fail($sformatf("%s: raw packets dropped %0d, expected %0d", label, status.raw_dropped, raw_dropped));
    if (fits_missed >= 0 && status.fits_missed != 8'(fits_missed))
      fail($sformatf("%s: fits missed %0d, expected %0d", label, status.fits_missed, fits_missed));
    if (samples_lost >= 0 && status.samples_lost != 8'(samples_lost))
      fail($sformatf("%s: samples-lost flags %02x, expected %02x", label, status.samples_lost, samples_lost));
    if (fits_dropped >= 0 && status.fits_dropped != 8'(fits_dropped))
      fail($sformatf("%s: fit packets dropped %0d, expected %0d", label, status.fits_dropped, fits_dropped));
    if (enabled >= 0 && status.enabled != 8'(enabled))
      fail($sformatf("%s: enable mask %02x, expected %02x", label, status.enabled, enabled));
  endtask

  // model expectations
  logic [383:0] expected_taps [0:1023];
  logic [383:0] expected_fits [0:1023];
  int expected_tap_count = 0;
  int expected_fit_count = 0;
  int taps_matched = 0;
  int fits_matched = 0;

  // Tap record: {generation, channel, epoch, 9 x {I, Q}}; word 0 holds the record count.
  task automatic load_expected_taps(string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing; run model/cases.py", path));
      return;
    end
    $readmemh(path, expected_taps);
    expected_tap_count = int'(expected_taps[0][31:0]);
    note($sformatf("expected dumps: %0d from %s", expected_tap_count, path));
  endtask

  // Fit record: {generation, channel, epoch, valid, direct, delays, amplitudes, commands}.
  task automatic load_expected_fits(string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing; model/fit.py has not produced it", path));
      return;
    end
    $readmemh(path, expected_fits);
    expected_fit_count = int'(expected_fits[0][31:0]);
    note($sformatf("expected fits: %0d from %s", expected_fit_count, path));
  endtask

  function automatic void check_raw_expected(raw_record record);
    logic [383:0] entry;
    for (int n = 1; n <= expected_tap_count; n++) begin
      entry = expected_taps[n];
      if (entry[383:380] == record.generation && entry[379:376] == record.channel[3:0]
          && entry[375:360] == record.epoch) begin
        for (int k = 0; k < 9; k++) begin
          if (entry[40*k + 20 +: 20] != record.tap_i[k] || entry[40*k +: 20] != record.tap_q[k]) begin
            fail($sformatf("RAW_TAPS channel %0d epoch %0d tap %0d: (%0d, %0d), model (%0d, %0d)",
                           record.channel, record.epoch, k, $signed(record.tap_i[k]), $signed(record.tap_q[k]),
                           $signed(entry[40*k + 20 +: 20]), $signed(entry[40*k +: 20])));
            for (int j = 0; j < 9; j++)
              $display("  tap %0d chip (%0d, %0d) model (%0d, %0d)", j, $signed(record.tap_i[j]), $signed(record.tap_q[j]),
                       $signed(entry[40*j + 20 +: 20]), $signed(entry[40*j +: 20]));
            return;
          end
        end
        taps_matched++;
        return;
      end
    end
  endfunction

  function automatic void check_fit_expected(fit_record record);
    logic [383:0] entry;
    for (int n = 1; n <= expected_fit_count; n++) begin
      entry = expected_fits[n];
      if (entry[383:380] == record.generation && entry[379:376] == record.channel[3:0]
          && entry[375:360] == record.epoch) begin
        if (entry[359:352] != {record.no_direct_path, record.direct_path, record.path_valid, 2'b00}
            || entry[351:304] != record.delay || entry[303:208] != {record.amp_i, record.amp_q}
            || entry[207:144] != {record.code_command, record.carrier_command})
          fail($sformatf("FIT channel %0d epoch %0d differs from the model", record.channel, record.epoch));
        else
          fits_matched++;
        return;
      end
    end
  endfunction

  // TAP driver
  task automatic tap_step(logic mode_select, logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(bit instruction, logic [31:0] value, int length, output logic [31:0] captured);
    logic unused;
    logic out_bit;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, value[n], out_bit);
      captured[n] = out_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Data register shift with a stay in Pause-DR after bit `pause_after`
  task automatic tap_shift_paused(logic [31:0] value, int length, int pause_after, int pause_cycles,
                                  output logic [31:0] captured);
    logic unused;
    logic out_bit;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int n = 0; n < length; n++) begin
      tap_step(n == pause_after || n == length - 1, value[n], out_bit);
      captured[n] = out_bit;
      if (n == pause_after) begin
        repeat (pause_cycles) tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [31:0] captured;
    tap_shift(1'b1, 32'(instruction), 4, captured);
    if (captured[3:0] != 4'b0001) fail($sformatf("TAP instruction capture %b, expected 0001", captured[3:0]));
  endtask

  task automatic bist_status(output logic [31:0] status);
    tap_instruction(4'h8);
    tap_shift(1'b0, 32'h0, 32, status);
  endtask

  // reset tasks
  task automatic release_all();
    #37;
    trst_n = 1'b1;
    #41;
    rst_n = 1'b1;
    #13;
    sample_rst_n = 1'b1;
    #29;
    host_rst_n = 1'b1;
    wait_clk(40);
    monitor_on = 1'b1;
  endtask

  // After a host or core reset the sender's valid is already high, so the first edge with
  // ready high takes a nibble.
  task automatic expect_first_cycle_transfer(string label);
    longint taken;
    int edges;
    taken = nibbles_taken;
    edges = 0;
    while (nibbles_taken == taken && edges < 40) begin
      @(posedge host_clk);
      edges++;
    end
    if (nibbles_taken == taken) fail($sformatf("%s: no nibble taken within 40 host cycles of the reset", label));
    else note($sformatf("%s: first nibble taken %0d host cycles after the reset pin rose", label, edges));
  endtask

  // common set-ups
  task automatic configure_all(int window_code, bit test_epoch = 1'b1, bit sync_enable = 1'b1);
    for (int c = 0; c < NUM_CHANNELS; c++)
      configure_channel(c, 1'b1, sync_enable, test_epoch, window_code, c + 1, 32'(c * 32'h0010_0000),
                        NOMINAL_CODE_FREQ, (c * 173) % 4092);
  endtask

  // Sync every channel on one sample so that they all dump together.
  task automatic sync_channels(output longint sync_at);
    sync_at = sample_index + 40;
    sync_sample = sync_at;
    wait_sample(sync_at + 2);
  endtask

  function automatic int count_fits(int channel, int first = 0);
    int count;
    count = 0;
    for (int n = first; n < fit_log.size(); n++) if (fit_log[n].channel == channel) count++;
    return count;
  endfunction

  function automatic int count_raws(int channel, int first = 0);
    int count;
    count = 0;
    for (int n = first; n < raw_log.size(); n++) if (raw_log[n].channel == channel) count++;
    return count;
  endfunction

  // Epochs of one channel's packets after `first` must run on without a gap.
  function automatic int epoch_gaps(bit fits, int channel, int first);
    int gaps;
    int last;
    gaps = 0;
    last = -1;
    if (fits) begin
      for (int n = first; n < fit_log.size(); n++)
        if (fit_log[n].channel == channel) begin
          if (last >= 0 && int'(fit_log[n].epoch) != last + 1) gaps += int'(fit_log[n].epoch) - last - 1;
          last = int'(fit_log[n].epoch);
        end
    end else begin
      for (int n = first; n < raw_log.size(); n++)
        if (raw_log[n].channel == channel) begin
          if (last >= 0 && int'(raw_log[n].epoch) != last + 1) gaps += int'(raw_log[n].epoch) - last - 1;
          last = int'(raw_log[n].epoch);
        end
    end
    return gaps;
  endfunction

  task automatic table_setup(bit raw_taps, int first_entry, int last_entry);
    load_table_file();
    table_lo = 10'(first_entry);
    table_hi = 10'(last_entry);
    global_config(1'b1, raw_taps);
    load_table(first_entry, last_entry);
  endtask

  task automatic tracking_setup(int window_code, bit raw_taps, int first_entry, int last_entry);
    table_setup(raw_taps, first_entry, last_entry);
    configure_all(window_code);
  endtask

  // Every channel on the file's satellite (PRN 7), each with its own small carrier offset, all
  // taking the file's first sample first.
  task automatic file_tracking(int window_code);
    stop_samples();
    for (int c = 0; c < NUM_CHANNELS; c++)
      configure_channel(c, 1'b1, 1'b1, 1'b1, window_code, 7, 32'(c * 5243), NOMINAL_CODE_FREQ, 4);
    wait_clk(2000);
    start_file_samples();
    clear_flags(8'hFF, 1'b0);
  endtask

  // runs
  byte_queue no_bytes;
  longint sync_point;

  task automatic run_workload();
    longint sync_at;
    int first_fit;
    int first_raw;
    status_record status;
    int batch;
    watchdog_us = 4000.0;
    load_samples("tests/cases/multipath_samples.hex");
    load_expected_taps("tests/cases/workload_taps.hex");
    load_expected_fits("tests/cases/workload_fits.hex");
    table_setup(1'b1, 192, 832);
    file_tracking(4);
    sync_at = sample_offset;
    first_fit = fit_log.size();
    first_raw = raw_log.size();
    wait_sample(sync_at + 4 * TEST_EPOCH);
    wait_us(340.0);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (count_fits(c, first_fit) < 4) fail($sformatf("workload: channel %0d gave %0d fits in 4 epochs", c, count_fits(c, first_fit)));
      if (count_raws(c, first_raw) < 4) fail($sformatf("workload: channel %0d gave %0d raw packets in 4 epochs", c, count_raws(c, first_raw)));
      if (epoch_gaps(1'b1, c, first_fit) != 0) fail($sformatf("workload: channel %0d fit epochs have gaps", c));
    end

    // The figures hold for every channel dumping at once, so each epoch's fits must be one a
    // channel, run back to back, and every channel's dumps and fits must equal the model's. The
    // case files hold records for more channels than the chip may have; only its own can match.
    for (int epoch = 0; epoch < 4; epoch++) begin
      batch = 0;
      for (int n = first_fit; n < fit_log.size(); n++) if (int'(fit_log[n].epoch) == epoch) batch++;
      if (batch != NUM_CHANNELS) fail($sformatf("workload: %0d fits in epoch %0d, expected one a channel (%0d)", batch, epoch, NUM_CHANNELS));
    end
    check_batch_cycles("workload", first_fit);
    if (taps_matched != 4 * NUM_CHANNELS)
      fail($sformatf("workload: %0d of %0d model dumps seen and equal", taps_matched, 4 * NUM_CHANNELS));
    if (fits_matched != 4 * NUM_CHANNELS)
      fail($sformatf("workload: %0d of %0d model fits seen and equal", fits_matched, 4 * NUM_CHANNELS));
    request_status(status);
    $display("FIGURE fit_cycles %0d", max_fit_cycles);
    $display("FIGURE dump_update_cycles %0d", max_dump_update_cycles);
    $display("FIGURE fits_missed %0d", status.fits_missed);
    expect_status("workload end", 0, 0, 0, 0, -1, 0);
  endtask

  // Fits and raw taps of the multipath channels against the channel and fit models.
  task automatic run_multipath();
    watchdog_us = 3000.0;
    load_samples("tests/cases/multipath_samples.hex");
    load_expected_taps("tests/cases/multipath_taps.hex");
    load_expected_fits("tests/cases/multipath_fits.hex");
    if (error_count != 0) return;
    table_setup(1'b1, 320, 1023);
    capture_mode_loads(528, 548);
    global_config(1'b1, 1'b1);
    stop_samples();

    // channel 0 at generation 5, the others at 1
    repeat (4) configure_channel(0, 1'b0);
    configure_channel(0, 1'b1, 1'b0, 1'b1, 1, 2, MULTIPATH_CARRIER_FREQ[0], MULTIPATH_CODE_FREQ, 2050);
    configure_channel(1, 1'b1, 1'b0, 1'b1, 2, 7, 32'h0, NOMINAL_CODE_FREQ, 4);
    configure_channel(2, 1'b1, 1'b0, 1'b1, 3, 7, MULTIPATH_CARRIER_FREQ[2], NOMINAL_CODE_FREQ, 4);
    configure_channel(3, 1'b1, 1'b0, 1'b1, 4, 7, 32'h0, NOMINAL_CODE_FREQ, 4);

    // Channels from 4 on, where the chip has them, start one, two and three quarter chips past
    // the signal, so that their code generators take quarter steps after a load.
    for (int c = 4; c < NUM_CHANNELS; c++)
      configure_channel(c, 1'b1, 1'b0, 1'b1, c - 4, 7, 32'h0, NOMINAL_CODE_FREQ, c + 1);
    wait_clk(2000);
    start_file_samples();
    clear_flags(8'((1 << NUM_CHANNELS) - 1), 1'b0);
    wait_sample(sample_offset + 3 * TEST_EPOCH + 50);
    wait_us(200.0);

    // The case files hold three epochs of seven channels; the chip's own are expected.
    if (taps_matched != 3 * NUM_CHANNELS)
      fail($sformatf("multipath: %0d of %0d model dumps seen and equal", taps_matched, 3 * NUM_CHANNELS));
    if (fits_matched != 3 * NUM_CHANNELS)
      fail($sformatf("multipath: %0d of %0d model fits seen and equal", fits_matched, 3 * NUM_CHANNELS));
    check_batch_cycles("multipath", 0);
  endtask

  // Reference loads taken in capture mode, where every macro clock stops, so the table must
  // keep its entries. Each load would blank an entry near the direct path, which the model's
  // fits would show. A core reset brings the chip in and out of test mode.
  task automatic capture_mode_loads(int first, int last);
    // A packet commits a few cycles after the link takes its last nibble, so the reset waits
    // for the caller's last load to be written.
    wait_us(1.0);
    #3 rst_n = 1'b0;
    wait_us(0.5);
    test_mode = 1'b1;
    wait_us(0.5);
    rst_n = 1'b1;
    wait_us(1.0);
    for (int index = first; index <= last; index++) send_ref_word(index, BLANK_ENTRY, 1'b1);
    wait_sent();
    wait_us(1.0);
    #3 rst_n = 1'b0;
    wait_us(0.5);
    test_mode = 1'b0;
    wait_us(0.5);
    rst_n = 1'b1;
    wait_us(2.0);
  endtask

  // Every channel dumps on the same sample, so the fits of an epoch run back to back. The first
  // one's dump-to-update count is its fit cycles plus 1, and each later one's is the last one's
  // plus its own fit cycles plus 3. These offsets come from the fixed state store and dump
  // event spacing and were read off the RTL, so a slip in the fit queue's cycle counter shows.
  function automatic void check_batch_cycles(string label, int first_fit);
    int previous_epoch;
    int previous_update;
    int expected;
    previous_epoch = -1;
    previous_update = 0;
    for (int n = first_fit; n < fit_log.size(); n++) begin
      if (int'(fit_log[n].epoch) != previous_epoch) expected = int'(fit_log[n].fit_cycles) + 1;
      else expected = previous_update + int'(fit_log[n].fit_cycles) + 3;
      if (int'(fit_log[n].dump_update_cycles) != expected)
        fail($sformatf("%s: FIT channel %0d epoch %0d took %0d cycles from dump to update, expected %0d",
                       label, fit_log[n].channel, fit_log[n].epoch, fit_log[n].dump_update_cycles, expected));
      previous_epoch = int'(fit_log[n].epoch);
      previous_update = int'(fit_log[n].dump_update_cycles);
    end
  endfunction

  // Core reset in mid-packet and mid-stream, then a packet in the first cycle after it.
  task automatic run_reset_core();
    byte_queue packet;
    int first_fit;
    watchdog_us = 3000.0;
    tracking_setup(0, 1'b1, 448, 576);
    sync_channels(sync_point);
    wait_sample(sync_point + TEST_EPOCH + 200);
    expect_status("before core reset", 0, 0, 0, 0, -1, 0, (1 << NUM_CHANNELS) - 1);

    packet = channel_config_packet(2, 1'b1, 1'b1, 1'b1, 1, 9, 32'h0, NOMINAL_CODE_FREQ, 100);
    push_bytes(packet);
    while (nibble_queue.size() > 20) @(posedge host_clk);
    #3.3 rst_n = 1'b0;
    nibble_queue.delete();
    wait_us(1.5);
    for (int c = 0; c < NUM_CHANNELS; c++) generation[c] = 0;
    packet = frame(STATUS_REQUEST, no_bytes);
    push_bytes(packet);
    #5.1 rst_n = 1'b1;
    expect_first_cycle_transfer("core reset");
    wait_sent();
    wait_us(5.0);
    if (fe_enable !== 1'b0) fail("fe_enable still set after a core reset");
    expect_status("after core reset", 0, 0, 0, 0, 0, 0, 0);

    tracking_setup(0, 1'b1, 448, 576);
    sync_channels(sync_point);
    first_fit = fit_log.size();
    wait_sample(sync_point + 2 * TEST_EPOCH);

    // The second epoch's fits run back to back at W = 16, about 1,400 cycles and a FIT packet
    // each, so the wait allows 15 us a channel.
    wait_us(15.0 * NUM_CHANNELS);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (count_fits(c, first_fit) < 2) fail($sformatf("core reset: channel %0d gave %0d fits afterwards", c, count_fits(c, first_fit)));
    expect_status("core reset end", 0, 0, 0, 0, -1, 0, (1 << NUM_CHANNELS) - 1);
  endtask

  // Host reset: the cut packet is not committed, tracking goes on, framing restarts.
  task automatic run_reset_host();
    byte_queue packet;
    int first_fit;
    status_record status;
    watchdog_us = 3000.0;
    tracking_setup(0, 1'b1, 448, 576);
    configure_channel(NUM_CHANNELS - 1, 1'b0);
    sync_channels(sync_point);
    wait_sample(sync_point + TEST_EPOCH + 150);
    ready_random = 1'b1;

    packet = channel_config_packet(NUM_CHANNELS - 1, 1'b1, 1'b1, 1'b1, 1, 9, 32'h0, NOMINAL_CODE_FREQ, 100);
    push_bytes(packet);
    while (nibble_queue.size() > 14) @(posedge host_clk);
    #4.7 host_rst_n = 1'b0;
    nibble_queue.delete();
    wait_us(0.8);
    packet = frame(STATUS_REQUEST, no_bytes);
    push_bytes(packet);
    #2.9 host_rst_n = 1'b1;
    expect_first_cycle_transfer("host reset");
    wait_sent();
    wait_us(10.0);
    ready_random = 1'b0;
    first_fit = fit_log.size();
    wait_sample(sync_point + 3 * TEST_EPOCH + 150);
    wait_us(40.0);
    for (int c = 0; c < NUM_CHANNELS - 1; c++) begin
      if (count_fits(c, first_fit) < 2) fail($sformatf("host reset: channel %0d gave %0d fits afterwards", c, count_fits(c, first_fit)));
      if (epoch_gaps(1'b1, c, first_fit) != 0) fail($sformatf("host reset: channel %0d fit epochs have gaps", c));
    end
    if (count_fits(NUM_CHANNELS - 1, 0) != 0 || count_raws(NUM_CHANNELS - 1, 0) != 0) fail("host reset: the cut CHANNEL_CONFIG was committed");
    expect_status("after host reset", 0, 0, 0, 0, 0, 0, (1 << (NUM_CHANNELS - 1)) - 1);
  endtask

  // A sample reset sets samples-lost on every enabled channel, and a sync sample soon after it
  // restarts the epochs of the channels with sync_enable.
  task automatic run_reset_sample();
    int first_raw;
    longint sync_at;
    longint restart_sample;
    realtime sync_time;
    int lost_mask;
    watchdog_us = 3000.0;
    tracking_setup(0, 1'b1, 448, 576);
    configure_channel(NUM_CHANNELS - 1, 1'b1, 1'b0, 1'b1);
    sync_channels(sync_at);
    wait_sample(sync_at + TEST_EPOCH / 2);
    lost_mask = (1 << NUM_CHANNELS) - 1;
    expect_status("before sample reset", 0, 0, 0, 0, 0, 0, lost_mask);

    @(posedge sample_clk);
    #5.5 sample_rst_n = 1'b0;
    wait_us(1.0);
    expect_status("in sample reset", 0, 0, 0, 0, lost_mask, 0, lost_mask);
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    restart_sample = sample_index;
    sync_sample = restart_sample + 8;
    wait_sample(sync_sample + 1);
    sync_time = $realtime;
    first_raw = raw_log.size();
    expect_status("sync after sample reset", 0, 0, 0, 0, lost_mask, 0, lost_mask);

    wait_sample(sync_sample + TEST_EPOCH - 64);
    for (int c = 0; c < NUM_CHANNELS - 1; c++)
      if (count_raws(c, first_raw) != 0) fail($sformatf("sample reset: channel %0d dumped inside the restarted epoch", c));
    if (count_raws(NUM_CHANNELS - 1, first_raw) != 1)
      fail("sample reset: the channel without sync_enable left its own epochs");
    // The channels dump together and their RAW_TAPS packets leave one after another, 56 bytes
    // or about 46 samples each, so the wait allows 50 samples a channel.
    wait_sample(sync_sample + TEST_EPOCH + 50 * NUM_CHANNELS);
    for (int c = 0; c < NUM_CHANNELS - 1; c++) begin
      if (count_raws(c, first_raw) != 1) begin
        fail($sformatf("sample reset: channel %0d gave %0d dumps at the end of the restarted epoch", c, count_raws(c, first_raw)));
      end
    end
    for (int n = first_raw; n < raw_log.size(); n++)
      if (raw_log[n].channel < NUM_CHANNELS - 1 && !raw_log[n].samples_lost)
        fail($sformatf("sample reset: RAW_TAPS channel %0d without samples-lost", raw_log[n].channel));
    clear_flags(8'(lost_mask), 1'b0);
    expect_status("after clear", 0, 0, 0, 0, 0, 0, lost_mask);
  endtask

  // Bad check, unknown type, wrong length, channel out of range, truncation, garbage.
  task automatic run_malformed();
    byte_queue payload;
    byte_queue packet;
    byte_queue good;
    int count;
    watchdog_us = 1500.0;
    global_config(1'b1, 1'b0);
    expect_status("start", 0, 0, 0, 0, 0, 0, 0);
    if (fe_enable !== 1'b1) fail("fe_enable not set by GLOBAL_CONFIG");

    global_config(1'b0, 1'b0, 16'd1, 16'd64, 8'd16, 16'd256, 16'd256, 1'b1);
    expect_status("bad check", 1, 0, 0, 0, 0, 0, 0);
    if (fe_enable !== 1'b1) fail("fe_enable changed by a GLOBAL_CONFIG with a bad check");

    packet = channel_config_packet(0, 1'b1, 1'b0, 1'b1, 0, 1, 32'h0, NOMINAL_CODE_FREQ, 0);
    packet[packet.size() - 1] = ~packet[packet.size() - 1];
    send(packet);
    expect_status("config with bad check", 2, 0, 0, 0, 0, 0, 0);

    payload = {};
    send(frame(8'h07, payload));
    payload = {8'h11, 8'h22, 8'h33, 8'h44};
    send(frame(8'h86, payload));
    expect_status("unknown types", 4, 0, 0, 0, 0, 0, 0);

    payload = {8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    send(frame(CHANNEL_CONFIG, payload));
    payload = {8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    send(frame(CLEAR_FLAGS, payload));
    payload = {8'h00};
    send(frame(STATUS_REQUEST, payload));
    expect_status("wrong lengths", 7, 0, 0, 0, 0, 0, 0);

    send(channel_config_packet(NUM_CHANNELS, 1'b1, 1'b0, 1'b1, 0, 1, 32'h0, NOMINAL_CODE_FREQ, 0));
    send(channel_config_packet(8'h81, 1'b1, 1'b0, 1'b1, 0, 1, 32'h0, NOMINAL_CODE_FREQ, 0));
    expect_status("channels out of range", 9, 0, 0, 0, 0, 0, 0);

    packet = channel_config_packet(1, 1'b1, 1'b0, 1'b1, 0, 3, 32'h0, NOMINAL_CODE_FREQ, 0);
    while (packet.size() > 9) void'(packet.pop_back());
    send(packet);
    wait_clk(TRUNCATION_CYCLES + 200);
    expect_status("truncated", 10, 0, 0, 0, 0, 0, 0);

    payload = {8'h00, 8'h13, 8'h5A, 8'hFF, 8'h01, 8'h83};
    send(payload);
    expect_status("garbage between packets", 10, 0, 0, 0, 0, 0, 0);

    // A stalled packet shorter than the truncation time must still be taken.
    packet = channel_config_packet(1, 1'b1, 1'b0, 1'b1, 0, 3, 32'h0, NOMINAL_CODE_FREQ, 0);
    good = packet;
    while (good.size() > 10) void'(good.pop_back());
    send(good);
    wait_clk(TRUNCATION_CYCLES - 800);
    good = {};
    for (int n = 10; n < packet.size(); n++) good.push_back(packet[n]);
    send(good);
    generation[1] = (generation[1] + 1) % 16;
    config_time[1] = $realtime;
    expect_status("slow packet", 10, 0, 0, 0, 0, 0, 2);

    if (file_exists("tests/cases/malformed_stream.hex")) begin
      logic [7:0] stream [0:4095];
      for (int n = 0; n < 4096; n++) stream[n] = 8'h00;
      $readmemh("tests/cases/malformed_stream.hex", stream);
      count = int'({stream[1], stream[0]});
      packet = {};
      for (int n = 0; n < count; n++) packet.push_back(stream[4 + n]);
      send(packet);
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (stream[3][c]) begin
          generation[c] = (generation[c] + 1) % 16;
          config_time[c] = $realtime;
        end
      expect_status("stream from the host model", 10 + int'(stream[2]), 0, 0, 0, 0, 0, 2 | int'(stream[3]));
    end else begin
      fail("case file tests/cases/malformed_stream.hex is missing; run model/cases.py");
    end

    clear_flags(8'h00, 1'b1);
    expect_status("counters cleared", 0, 0, 0, 0, 0, 0, -1);

    // the count stops at 255
    payload = {};
    packet = frame(8'h07, payload);
    for (int n = 0; n < 260; n++) push_bytes(packet);
    wait_sent();
    expect_status("260 unknown packets", 255, 0, 0, 0, 0, 0, -1);
    clear_flags(8'h00, 1'b1);
    expect_status("counters cleared again", 0, 0, 0, 0, 0, 0, -1);
  endtask

  // Fit packet whose dump has no RAW_TAPS packet
  function automatic int raws_missing(int first_fit);
    int missing;
    bit found;
    missing = 0;
    for (int n = first_fit; n < fit_log.size(); n++) begin
      found = 1'b0;
      foreach (raw_log[r])
        if (raw_log[r].channel == fit_log[n].channel && raw_log[r].epoch == fit_log[n].epoch
            && raw_log[r].generation == fit_log[n].generation) found = 1'b1;
      if (!found) missing++;
    end
    return missing;
  endfunction

  // Host stalled for several epochs: raw packets go first, fits are kept and none is missed.
  // The stall lasts one epoch longer than the outbound FIFO takes to refuse raw packets, which
  // is still short of filling it with fits.
  task automatic run_host_stall();
    int first_fit;
    int missing_raw;
    int missing_fit;
    int stall_epochs;
    longint stall_at;
    status_record status;
    watchdog_us = 9000.0;
    stall_epochs = (512 - 14 - 10 * NUM_CHANNELS) / (24 * NUM_CHANNELS) + 1;
    tracking_setup(0, 1'b1, 448, 576);
    sync_channels(sync_point);
    wait_sample(sync_point + TEST_EPOCH + 300);
    first_fit = fit_log.size();
    host_stalled = 1'b1;
    wait_sample(sync_point + (1 + stall_epochs) * TEST_EPOCH + 300);
    host_stalled = 1'b0;
    wait_us(100.0);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (count_fits(c, first_fit) < stall_epochs)
        fail($sformatf("host stall: channel %0d gave %0d fits over a %0d-epoch stall", c, count_fits(c, first_fit), stall_epochs));
      if (epoch_gaps(1'b1, c, first_fit) != 0) fail($sformatf("host stall: channel %0d lost fit packets", c));
    end
    missing_raw = raws_missing(first_fit);
    request_status(status);
    note($sformatf("host stall: %0d epochs, %0d raw packets missing, STATUS says %0d dropped",
                   stall_epochs, missing_raw, status.raw_dropped));
    if (status.raw_dropped == 0) fail("host stall: no raw packet was dropped");
    if (int'(status.raw_dropped) != missing_raw) fail("host stall: raw packets missing and counted differ");
    if (status.fits_missed != 0) fail($sformatf("host stall: fits missed %0d", status.fits_missed));
    if (status.fits_dropped != 0) fail($sformatf("host stall: fit packets dropped %0d", status.fits_dropped));

    // A stall two epochs longer fills the FIFO with fits, which are then dropped and counted.
    clear_flags(8'h00, 1'b1);
    stall_at = sample_index;
    first_fit = fit_log.size();
    host_stalled = 1'b1;
    wait_sample(stall_at + (stall_epochs + 2) * TEST_EPOCH);
    host_stalled = 1'b0;
    wait_sample(stall_at + (stall_epochs + 4) * TEST_EPOCH);
    wait_us(60.0);
    missing_fit = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) missing_fit += epoch_gaps(1'b1, c, first_fit);
    request_status(status);
    note($sformatf("host stall: %0d epochs, %0d fit packets missing, STATUS says %0d dropped",
                   stall_epochs + 2, missing_fit, status.fits_dropped));
    if (status.fits_dropped == 0) fail("host stall: no fit packet dropped in the long stall");
    if (int'(status.fits_dropped) != missing_fit) fail("host stall: fit packets missing and counted differ");
    if (status.fits_missed != 0) fail($sformatf("host stall: fits missed %0d in the long stall", status.fits_missed));
  endtask

  // Reference load and BIST start while tracking are both refused.
  task automatic run_refusals();
    logic [31:0] status;
    int first_fit;
    watchdog_us = 5000.0;
    tap_reset();
    tracking_setup(0, 1'b0, 448, 576);
    sync_channels(sync_point);
    expect_status("tracking", 0, 0, 0, 0, 0, 0, (1 << NUM_CHANNELS) - 1);
    send_ref_entry(500, 1'b0);
    send_ref_entry(501, 1'b0);
    wait_sent();
    expect_status("load while tracking", 0, 2, 0, 0, 0, 0, (1 << NUM_CHANNELS) - 1);

    tap_instruction(4'h8);
    tap_shift(1'b0, 32'h1, 32, status);
    wait_us(5.0);
    bist_status(status);
    note($sformatf("BIST status after a start while tracking: %08x", status));
    if (!status[3]) fail("BIST start while tracking was not refused");
    if (status[0]) fail("BIST busy after a refused start");
    first_fit = fit_log.size();
    wait_sample(sync_point + 2 * TEST_EPOCH + 100);
    wait_us(40.0);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (count_fits(c, first_fit) < 1) fail($sformatf("refusals: channel %0d stopped after the refused BIST", c));

    for (int c = 0; c < NUM_CHANNELS; c++) configure_channel(c, 1'b0);
    wait_us(60.0);
    send_ref_entry(500);
    wait_sent();
    expect_status("load with channels off", 0, 2, 0, 0, 0, 0, 0);
    load_while_fitting();
    near_tie_fit();
    fit_overload();
  endtask

  // With every channel disabled, a reference load is still refused while a fit runs, and the
  // next one after the fit is written. The refused load would blank entry 512, where the next
  // fit on the file's signal finds its direct path, and the written one blanks entry 448. The
  // model's fit has only the second.
  task automatic load_while_fitting();
    int first_raw;
    int first_fit;
    int first_taps;
    int first_fits;
    realtime dump_seen;
    global_config(1'b1, 1'b1);

    // Channel 0 starts 23 chips before the code's end, so its first dump comes about 35 us
    // after the configuration, and its fit at W = 256 on entries 448 to 576 takes about 18 us.
    first_raw = raw_log.size();
    first_fit = fit_log.size();
    configure_channel(0, 1'b1, 1'b0, 1'b0, 4, 1, 32'h0, NOMINAL_CODE_FREQ, 4000);
    while (count_raws(0, first_raw) == 0 && $realtime - config_time[0] < 100000.0) @(posedge host_clk);
    if (count_raws(0, first_raw) == 0) begin
      fail("load while fitting: no dump within 100 us");
      return;
    end
    dump_seen = $realtime;
    for (int c = 0; c < NUM_CHANNELS; c++) configure_channel(c, 1'b0);
    send_ref_word(512, BLANK_ENTRY, 1'b0);
    wait_sent();
    note($sformatf("load while fitting: load taken %0.1f us after the RAW_TAPS packet", ($realtime - dump_seen) / 1000.0));
    expect_status("load while a fit runs", 0, 3, 0, 0, -1, 0, 0);
    wait_us(40.0);
    for (int n = first_fit; n < fit_log.size(); n++)
      if (fit_log[n].channel == 0) fail($sformatf("load while fitting: FIT of generation %0d after the disable", fit_log[n].generation));
    send_ref_word(448, BLANK_ENTRY, 1'b1);
    wait_sent();
    expect_status("load after the fit", 0, 3, 0, 0, -1, 0, 0);

    // the next fit, against the model
    load_samples("tests/cases/reconfigure_samples.hex");
    load_expected_taps("tests/cases/refused_load_taps.hex");
    load_expected_fits("tests/cases/refused_load_fits.hex");
    if (error_count != 0) return;
    first_taps = taps_matched;
    first_fits = fits_matched;
    stop_samples();
    configure_channel(0, 1'b1, 1'b0, 1'b1, 0, 12, 32'h0, NOMINAL_CODE_FREQ, 4);
    wait_clk(2000);
    start_file_samples();
    clear_flags(8'hFF, 1'b0);
    wait_sample(sample_offset + TEST_EPOCH + 50);
    wait_us(40.0);
    if (taps_matched != first_taps + expected_tap_count)
      fail($sformatf("load while fitting: %0d of %0d model dumps seen and equal", taps_matched - first_taps, expected_tap_count));
    if (fits_matched != first_fits + expected_fit_count)
      fail($sformatf("load while fitting: %0d of %0d model fits seen and equal", fits_matched - first_fits, expected_fit_count));

    // Entry 448 is restored for the overload, which runs on noise again.
    for (int c = 0; c < NUM_CHANNELS; c++) configure_channel(c, 1'b0);
    send_ref_entry(448);
    wait_sent();
    sample_length = 0;
    clear_flags(8'hFF, 1'b0);
    expect_status("entry 448 restored", 0, 3, 0, 0, 0, 0, 0);
  endtask

  // Two loaded entries, 506 and 517, are the only ones above a norm floor of 0xA000, and 517
  // scores one above 506. Its I sum lies just above a multiple of 256, so a correlator sum a few
  // units low ties the two, and the fit then takes 506. The scorer drops the low 8 bits of each
  // sum, so elsewhere such a slip does not reach the pins.
  task automatic near_tie_fit();
    logic [175:0] entries [0:7];
    int count;
    int first_taps;
    int first_fits;
    load_samples("tests/cases/reconfigure_samples.hex");
    load_expected_taps("tests/cases/near_tie_taps.hex");
    load_expected_fits("tests/cases/near_tie_fits.hex");
    if (!file_exists("tests/cases/near_tie_entries.hex"))
      fail("case file tests/cases/near_tie_entries.hex is missing; run model/cases.py");
    if (error_count != 0) return;
    $readmemh("tests/cases/near_tie_entries.hex", entries);
    count = int'(entries[0][31:0]);

    // loaded entries and a raised norm floor
    global_config(1'b1, 1'b1, 16'hA000);
    for (int n = 1; n <= count; n++) send_ref_word(int'(entries[n][175:160]), entries[n][159:0], 1'b1);
    wait_sent();

    // one fit on the file, against the model
    first_taps = taps_matched;
    first_fits = fits_matched;
    stop_samples();
    configure_channel(0, 1'b1, 1'b0, 1'b1, 0, 12, 32'h0, NOMINAL_CODE_FREQ, 4);
    wait_clk(2000);
    start_file_samples();
    clear_flags(8'hFF, 1'b0);
    wait_sample(sample_offset + TEST_EPOCH + 50);
    wait_us(40.0);
    if (taps_matched != first_taps + expected_tap_count)
      fail($sformatf("near tie: %0d of %0d model dumps seen and equal", taps_matched - first_taps, expected_tap_count));
    if (fits_matched != first_fits + expected_fit_count)
      fail($sformatf("near tie: %0d of %0d model fits seen and equal", fits_matched - first_fits, expected_fit_count));

    // table and floor restored
    configure_channel(0, 1'b0);
    for (int n = 1; n <= count; n++) send_ref_entry(int'(entries[n][175:160]));
    wait_sent();
    global_config(1'b1, 1'b1);
    sample_length = 0;
    clear_flags(8'hFF, 1'b0);
    expect_status("near tie end", 0, 3, 0, 0, 0, 0, 0);
  endtask

  // Normal epochs of about 5,040 samples on every channel at W = 256 are shorter than four fits,
  // so a dump still waiting is replaced and counted. Every dump gives a RAW_TAPS packet, so
  // once the sample clock stops and the queue drains, the count is the dumps without a FIT.
  task automatic fit_overload();
    int first_fit;
    int first_raw;
    int missed;
    int dumps;
    int fits;
    status_record status;
    table_lo = 10'd192;
    table_hi = 10'd832;
    global_config(1'b1, 1'b1);
    load_table(192, 447);
    load_table(577, 832);
    first_fit = fit_log.size();
    first_raw = raw_log.size();

    // Channel 0 goes one generation further, so that bit 2 of its generation differs from the
    // others' while it waits in the queue behind their dumps.
    configure_channel(0, 1'b0);
    for (int c = 0; c < NUM_CHANNELS; c++)
      configure_channel(c, 1'b1, 1'b0, 1'b0, 4, 3 * c + 11, 32'(c * 32'h0003_1000), OVERLOAD_CODE_FREQ, 97 * c);
    clear_flags(8'hFF, 1'b1);
    wait_sample(sample_index + 8 * 5040);
    sample_clock_run = 1'b0;
    wait_us(250.0);
    request_status(status);
    missed = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      dumps = 0;
      fits = 0;
      for (int n = first_raw; n < raw_log.size(); n++)
        if (raw_log[n].channel == c && raw_log[n].generation == generation[c]) dumps++;
      for (int n = first_fit; n < fit_log.size(); n++)
        if (fit_log[n].channel == c && fit_log[n].generation == generation[c]) fits++;
      note($sformatf("fit overload: channel %0d, %0d dumps, %0d fits", c, dumps, fits));
      missed += dumps - fits;
    end
    note($sformatf("fit overload: %0d dumps without a FIT, STATUS says %0d fits missed", missed, status.fits_missed));
    if (missed == 0) fail("fit overload: every dump got its fit");
    if (int'(status.fits_missed) != missed) fail("fit overload: fits missed and counted differ");
    if (status.raw_dropped != 0 || status.fits_dropped != 0)
      fail($sformatf("fit overload: %0d raw and %0d fit packets dropped", status.raw_dropped, status.fits_dropped));
    sample_clock_run = 1'b1;
  endtask

  // A stopped sample clock sets samples-lost. A sample_sync does not clear it, while CLEAR_FLAGS
  // and the channel's own CHANNEL_CONFIG do.
  task automatic run_sample_gap();
    int lost_mask;
    int first_fit;
    longint sync_at;
    watchdog_us = 2500.0;
    tracking_setup(0, 1'b1, 448, 576);
    configure_channel(NUM_CHANNELS - 1, 1'b0);
    lost_mask = (1 << (NUM_CHANNELS - 1)) - 1;
    sync_channels(sync_at);
    wait_sample(sync_at + 2000);
    expect_status("before gap", 0, 0, 0, 0, 0, 0, lost_mask);

    // gap threshold, with samples placed on chosen clk edges
    sample_clock_run = 1'b0;
    #30;
    repeat (4) sample_pulse(3);
    sample_pulse(64);
    repeat (4) sample_pulse(3);
    sample_clock_run = 1'b1;
    wait_us(3.0);
    expect_status("after 63 cycles without a sample", 0, 0, 0, 0, 0, 0, lost_mask);
    sample_clock_run = 1'b0;
    #30;
    repeat (4) sample_pulse(3);
    sample_pulse(65);
    repeat (4) sample_pulse(3);
    sample_clock_run = 1'b1;
    wait_us(3.0);
    expect_status("after 64 cycles without a sample", 0, 0, 0, 0, lost_mask, 0, lost_mask);
    clear_flags(8'(lost_mask), 1'b0);
    expect_status("gap flags cleared", 0, 0, 0, 0, 0, 0, lost_mask);

    sample_clock_run = 1'b0;
    wait_clk(200);
    sample_clock_run = 1'b1;
    wait_us(3.0);
    expect_status("after 200 cycles without samples", 0, 0, 0, 0, lost_mask, 0, lost_mask);

    sync_sample = sample_index + 30;
    wait_sample(sync_sample + 10);
    wait_us(2.0);
    expect_status("after sample_sync", 0, 0, 0, 0, lost_mask, 0, lost_mask);
    first_fit = fit_log.size();
    wait_sample(sync_sample + TEST_EPOCH + 200);
    wait_us(30.0);
    for (int n = first_fit; n < fit_log.size(); n++)
      if (!fit_log[n].samples_lost) fail($sformatf("sample gap: FIT channel %0d without samples-lost", fit_log[n].channel));

    clear_flags(8'h03, 1'b0);
    expect_status("after CLEAR_FLAGS 03", 0, 0, 0, 0, lost_mask & ~3, 0, lost_mask);
    configure_channel(2, 1'b1, 1'b1, 1'b1, 0, 3, 32'h0, NOMINAL_CODE_FREQ, 0);
    wait_us(2.0);
    expect_status("after CHANNEL_CONFIG 2", 0, 0, 0, 0, lost_mask & ~7, 0, lost_mask);
  endtask

  // A sample_sync in mid-epoch restarts test epochs without a dump. A data-bit flip at a code
  // boundary does not split a normal epoch, and a single path in noise gives the direct delay.
  task automatic run_sync_and_flip();
    int first_raw;
    int first_fit;
    longint sync_at;
    watchdog_us = 6000.0;
    tracking_setup(1, 1'b1, 416, 608);
    sync_channels(sync_at);
    wait_sample(sync_at + TEST_EPOCH / 3);
    first_raw = raw_log.size();
    first_fit = fit_log.size();
    sync_sample = sample_index + 20;
    sync_at = sync_sample;
    wait_sample(sync_at + TEST_EPOCH - 40);
    if (raw_log.size() != first_raw) fail("sample_sync in mid-epoch made a dump");
    wait_sample(sync_at + TEST_EPOCH + 400);
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (count_raws(c, first_raw) != 1) fail($sformatf("sync: channel %0d gave %0d dumps for the restarted epoch", c, count_raws(c, first_raw)));
    wait_us(50.0);
    expect_status("after mid-epoch sync", 0, 0, 0, 0, 0, 0, (1 << NUM_CHANNELS) - 1);
    for (int c = 0; c < NUM_CHANNELS; c++) configure_channel(c, 1'b0);
    wait_us(60.0);

    // normal epochs on a signal with data-bit flips
    load_samples("tests/cases/flip_samples.hex");
    load_expected_taps("tests/cases/flip_taps.hex");
    load_expected_fits("tests/cases/flip_fits.hex");
    if (error_count != 0) return;
    stop_samples();
    configure_channel(0, 1'b1, 1'b0, 1'b0, 1, 5, 32'h0, NOMINAL_CODE_FREQ, 4);
    configure_channel(1, 1'b1, 1'b1, 1'b0, 1, 5, 32'h0, NOMINAL_CODE_FREQ, 2008);
    configure_channel(2, 1'b1, 1'b1, 1'b0, 1, 5, 32'h0, SLOW_CODE_FREQ, 4);
    wait_clk(2000);
    start_file_samples();
    clear_flags(8'h07, 1'b0);
    first_raw = raw_log.size();
    first_fit = fit_log.size();
    wait_sample(sample_offset + 3 * MAX_EPOCH + 1000);
    wait_us(50.0);
    if (taps_matched < expected_tap_count)
      fail($sformatf("flip: %0d of %0d model dumps seen and equal", taps_matched, expected_tap_count));
    if (fits_matched < expected_fit_count)
      fail($sformatf("flip: %0d of %0d model fits seen and equal", fits_matched, expected_fit_count));
    for (int n = first_fit; n < fit_log.size(); n++) begin
      int direct;
      if (fit_log[n].channel != 0) continue;
      if (fit_log[n].no_direct_path) begin
        fail($sformatf("single path: epoch %0d has no direct path", fit_log[n].epoch));
        continue;
      end
      direct = int'(fit_log[n].delay[fit_log[n].direct_path]);
      if (direct < 512 - 26 || direct > 512 + 26)
        fail($sformatf("single path: direct delay %0d in epoch %0d, expected 512 +- 26", direct, fit_log[n].epoch));
    end
  endtask

  // Right after every channel dumps, the channel whose fit runs and the channel whose fit waits
  // last are reconfigured. Neither old fit may send a FIT or write a command. Fits follow the
  // round-robin dump order, which the previous epoch's FIT packets show. Both channels take the
  // model's samples from their first one, so a stale command would show in their second dump.
  task automatic run_reconfigure();
    longint sync_at;
    int running;
    int queued;
    int order_start;
    int old_generation;
    int first_fit;
    watchdog_us = 3000.0;
    load_samples("tests/cases/reconfigure_samples.hex");
    load_expected_taps("tests/cases/reconfigure_taps.hex");
    load_expected_fits("tests/cases/reconfigure_fits.hex");
    tracking_setup(4, 1'b1, 192, 832);
    sync_channels(sync_at);
    wait_sample(sync_at + TEST_EPOCH + 20);
    order_start = fit_log.size();
    wait_sample(sync_at + 2 * TEST_EPOCH + 20);
    if (fit_log.size() < order_start + NUM_CHANNELS) begin
      fail("reconfigure: fewer fits than channels in the epoch before");
      return;
    end
    running = int'(fit_log[order_start].channel);
    queued = int'(fit_log[order_start + NUM_CHANNELS - 1].channel);
    note($sformatf("reconfigure: channel %0d fit running, channel %0d fit queued", running, queued));

    old_generation = generation[running];
    first_fit = fit_log.size();
    stop_samples();
    configure_channel(running, 1'b1, 1'b0, 1'b1, 0, 12, 32'h0, NOMINAL_CODE_FREQ, 4);
    configure_channel(queued, 1'b1, 1'b0, 1'b1, 0, 12, 32'h0, NOMINAL_CODE_FREQ, 4);
    wait_clk(2000);
    start_file_samples();
    clear_flags(8'hFF, 1'b0);
    wait_sample(sample_offset + 2 * TEST_EPOCH + 50);
    wait_us(250.0);
    for (int n = first_fit; n < fit_log.size(); n++)
      if ((fit_log[n].channel == running || fit_log[n].channel == queued) && fit_log[n].generation == old_generation)
        fail($sformatf("reconfigure: FIT for channel %0d generation %0d (old) after the reconfigure",
                       fit_log[n].channel, old_generation));
    if (count_fits(running, first_fit) == 0 || count_fits(queued, first_fit) == 0)
      fail("reconfigure: no FIT for the new generation");
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (c != running && c != queued && (epoch_gaps(1'b1, c, first_fit) != 0 || count_fits(c, first_fit) < 2))
        fail($sformatf("reconfigure: channel %0d fits disturbed", c));
    if (taps_matched != 4) fail($sformatf("reconfigure: %0d of 4 model dumps seen and equal", taps_matched));
    if (fits_matched != 4) fail($sformatf("reconfigure: %0d of 4 model fits seen and equal", fits_matched));
    expect_status("after reconfigure", 0, 0, 0, 0, 0, 0, (1 << NUM_CHANNELS) - 1);
  endtask

  // IDCODE, BYPASS, a TAP reset in mid-shift, and a BIST run through the TAP.
  task automatic run_bist();
    logic [31:0] captured;
    logic [31:0] status;
    logic [31:0] again;
    int polls;
    int status_before;
    realtime start_edge;
    longint answer_ns;
    int offered;
    watchdog_us = 3000.0;
    tap_reset();
    tap_shift(1'b0, 32'h0, 32, captured);
    if (captured != IDCODE) fail($sformatf("IDCODE after reset %08x, expected %08x", captured, IDCODE));
    tap_instruction(4'h1);
    tap_shift(1'b0, 32'hFFFF_FFFF, 32, captured);
    if (captured != IDCODE) fail($sformatf("IDCODE instruction %08x", captured));

    tap_instruction(4'hF);
    tap_shift(1'b0, 32'hA5C3_0F69, 32, captured);
    if (captured != 32'h4B86_1ED2) fail($sformatf("BYPASS gave %08x", captured));
    tap_instruction(4'h5);
    tap_shift(1'b0, 32'h0000_FFFF, 32, captured);
    if (captured != 32'h0001_FFFE) fail($sformatf("unused instruction 5 is not BYPASS: %08x", captured));

    // The bypass flop keeps its bit through Pause-DR, so the shift goes on one bit late.
    tap_instruction(4'hF);
    tap_shift_paused(32'h0000_8000, 32, 15, 4, captured);
    if (captured != 32'h0001_0000) fail($sformatf("BYPASS through Pause-DR gave %08x, expected 00010000", captured));

    // trst_n in the middle of a BYPASS shift
    tap_instruction(4'hF);
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    @(negedge tck);
    repeat (5) @(negedge tck);
    #7 trst_n = 1'b0;
    #130 trst_n = 1'b1;

    // trst_n is released through a two-stage synchronizer, so idle three cycles first
    repeat (3) begin
      @(negedge tck);
      tms = 1'b0;
      @(posedge tck);
    end
    tap_shift(1'b0, 32'h0, 32, captured);
    if (captured != IDCODE) fail($sformatf("IDCODE after trst_n in mid-shift %08x", captured));

    load_table_file();
    global_config(1'b1, 1'b0);
    expect_status("before BIST", 0, 0, 0, 0, 0, 0, 0);
    tap_instruction(4'h8);
    tap_shift(1'b0, 32'h1, 32, captured);
    start_edge = $realtime;
    status_before = status_log.size();
    polls = 0;
    do begin
      wait_us(20.0);
      tap_shift(1'b0, 32'h0, 32, status);
      polls++;

      // A request while the run is surely going on must be answered after it, and a
      // reference load must be refused.
      if (polls == 1) begin
        if (!status[0]) fail($sformatf("BIST not busy 20 us after the request: %08x", status));
        push_bytes(frame(STATUS_REQUEST, no_bytes));
        send_ref_entry(500, 1'b0);
      end
    end while (status[0] && polls < 100);
    note($sformatf("BIST status %08x after %0d polls", status, polls));
    if (status[0]) fail("BIST still busy after 2 ms");
    if (!status[1]) fail("BIST not done");
    if (status[2]) fail($sformatf("BIST failed: memory %0d address 0x%03x", status[6:4], status[16:7]));
    if (status[3]) fail("BIST refused with every channel disabled");
    if (status[31:17] != 0) fail("BIST status upper bits set");
    if (polls < 2) fail("BIST run shorter than two polls (40 us)");
    wait_us(10.0);
    if (status_log.size() != status_before + 1) begin
      fail("STATUS requested during the BIST run was not answered after it");
    end else begin
      answer_ns = longint'(status_log[status_before].stamp) - longint'(start_edge);
      note($sformatf("STATUS answered %0d ns after the start left Update-DR", answer_ns));
      if (answer_ns != BIST_ANSWER_NS)
        fail($sformatf("STATUS answered %0d ns after the start, expected %0d", answer_ns, BIST_ANSWER_NS));
    end
    wait_us(20.0);
    tap_shift(1'b0, 32'h0, 32, again);
    if (again != status) fail($sformatf("BIST status moved from %08x to %08x", status, again));
    expect_status("after BIST", 0, 1, 0, 0, 0, 0, 0);

    // A TAP reset in mid-run leaves the run going, and its status can be read afterwards.
    tap_shift(1'b0, 32'h1, 32, captured);
    wait_us(20.0);
    tap_shift(1'b0, 32'h0, 32, status);
    if (!status[0]) fail($sformatf("BIST run before the TAP reset not busy: %08x", status));
    #3 trst_n = 1'b0;
    #250 trst_n = 1'b1;
    wait_us(150.0);
    tap_reset();
    bist_status(status);
    note($sformatf("BIST status %08x after a TAP reset in mid-run", status));
    if (status[3:0] != 4'b0010) fail($sformatf("BIST run did not finish through a TAP reset: %08x", status));

    // A core reset in mid-run stops it and clears the status.
    tap_shift(1'b0, 32'h1, 32, captured);
    wait_us(20.0);
    tap_shift(1'b0, 32'h0, 32, status);
    if (!status[0]) fail($sformatf("second BIST run not busy: %08x", status));
    #3 rst_n = 1'b0;
    wait_us(1.0);
    rst_n = 1'b1;
    wait_us(20.0);
    tap_shift(1'b0, 32'h0, 32, status);
    note($sformatf("BIST status %08x after a core reset in mid-run", status));
    if (status != 32'h0) fail($sformatf("BIST status %08x after a core reset, expected 0", status));
    expect_status("after a core reset in BIST", 0, 0, 0, 0, 0, 0, 0);

    // In capture mode the core runs on test_clk, so it takes a GLOBAL_CONFIG with clk stopped.
    // The macros stop in test mode, so nothing comes back on the host link.
    #3 rst_n = 1'b0;
    wait_us(0.5);
    test_mode = 1'b1;
    wait_us(0.5);
    rst_n = 1'b1;
    clk_run = 1'b0;
    wait_us(1.0);
    if (fe_enable !== 1'b0) fail("fe_enable set after the reset into capture mode");
    global_config(1'b1, 1'b0);
    wait_us(1.0);
    if (fe_enable !== 1'b1) fail("capture mode with clk stopped: GLOBAL_CONFIG not taken on test_clk");

    // The sample port runs on test_clk too, so channel 0 dumps with sample_clk stopped as well.
    // Its packets carry the stopped out memory's stale words, so only their bytes are counted.
    monitor_on = 1'b0;
    sample_clock_run = 1'b0;
    global_config(1'b1, 1'b1);
    configure_channel(0, 1'b1, 1'b0, 1'b0, 0, 1, 32'h0, 32'hFFFF_FFFF, 4000);
    offered = 0;
    repeat (5000) begin
      @(posedge host_clk);
      if (host_tx_valid === 1'b1) offered++;
    end
    note($sformatf("capture mode: host_tx_valid high on %0d host_clk edges with sample_clk stopped", offered));
    if (offered == 0) fail("capture mode: no outbound byte from a channel fed on test_clk");

    // In shift mode each group takes one test_clk edge in four. On the RTL the registers keep
    // their function, so a GLOBAL_CONFIG with a 160 us gap after its tenth byte must still be
    // taken: 2,000 core cycles, inside the 4,096 of the truncation rule. A scan netlist shifts its
    // chains instead, which shows as scan_in's ones on every scan_out, and then fe_enable is
    // left alone. The nibbles are not waited for, because a shifting chip takes none.
    #3 rst_n = 1'b0;
    wait_us(0.5);
    scan_en = 1'b1;
    scan_in = 8'hFF;
    wait_us(0.5);
    rst_n = 1'b1;
    shift_link = 1'b1;
    wait_us(2.0);
    begin
      byte_queue payload;
      byte_queue packet;
      byte_queue part;
      payload = {8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      packet = frame(GLOBAL_CONFIG, payload);
      part = packet[0:9];
      push_bytes(part);
      wait_us(4.0);
      nibble_queue.delete();
      wait_us(160.0);
      part = packet[10:$];
      push_bytes(part);
      wait_us(4.0);
      nibble_queue.delete();
    end
    note($sformatf("shift mode: fe_enable %b, scan_out %02x after a GLOBAL_CONFIG with a 160 us gap",
                   fe_enable, scan_out));
    if (scan_out === 8'hFF) note("shift mode: the chains shift, so fe_enable is not checked");
    else if (fe_enable !== 1'b1) fail("shift mode: GLOBAL_CONFIG with a 2,000-cycle gap was not taken");
    #3 rst_n = 1'b0;
    wait_us(0.5);
    scan_en = 1'b0;
    scan_in = 8'h00;
    shift_link = 1'b0;
  endtask

  // main
  initial begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      generation[c] = 0;
      config_time[c] = -1.0e9;
    end
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, clk half period %0.3f ns", test_name, clk_half_ns));
    release_all();

    case (test_name)
      "workload": run_workload();
      "multipath": run_multipath();
      "reset_core": run_reset_core();
      "reset_host": run_reset_host();
      "reset_sample": run_reset_sample();
      "malformed": run_malformed();
      "host_stall": run_host_stall();
      "refusals": run_refusals();
      "sample_gap": run_sample_gap();
      "sync_and_flip": run_sync_and_flip();
      "reconfigure": run_reconfigure();
      "bist": run_bist();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_us(2.0);
    note($sformatf("received %0d FIT, %0d RAW_TAPS, %0d STATUS, %0d bytes; %0d clk cycles",
                   fit_log.size(), raw_log.size(), status_log.size(), bytes_received, clk_cycles));
    note($sformatf("reference entry writes expected: %0d", ref_writes_expected));
    ref_lanes_report = 1'b1;
    #1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
