// Copies each channel's held dump into the dump ring, nine words a dump.
// Channels with a dump ready are served round robin. The word register ahead
// of the ring port is reloaded on the cycle its word is granted, so a dump
// takes nine cycles when the ring is free. The channel is acknowledged, and
// the dump event raised, on the cycle after its last word is written.
module dump_writer
  import medll_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    clear,

  // channel dump ports
  input  logic [NUM_CHANNELS-1:0]                 dump_ready,
  input  logic [NUM_CHANNELS-1:0][ACC_WIDTH-1:0]  dump_i,
  input  logic [NUM_CHANNELS-1:0][ACC_WIDTH-1:0]  dump_q,
  input  logic [NUM_CHANNELS-1:0][15:0]           dump_epoch,
  input  logic [NUM_CHANNELS-1:0][3:0]            dump_generation,
  output logic [3:0]                              dump_tap,
  output logic [NUM_CHANNELS-1:0]                 dump_ack,

  // ring write port
  output logic                                    ring_wr_en,
  output logic [RING_ADDR_WIDTH-1:0]              ring_wr_addr,
  output logic [RING_WIDTH-1:0]                   ring_wr_data,
  input  logic                                    ring_wr_grant,

  // dump event
  output logic                                    dump_event,
  output logic [2:0]                              dump_event_channel,
  output logic [4:0]                              dump_event_slot,
  output logic [15:0]                             dump_event_epoch,
  output logic [3:0]                              dump_event_generation
);

  logic       busy;
  logic [2:0] channel;
  logic [2:0] last_channel;
  logic [3:0] next_tap;
  logic [4:0] slot;
  logic       word_is_last;

  logic [NUM_CHANNELS-1:0] eligible;
  logic       found;
  logic [2:0] chosen;
  logic       start;
  logic       load_word;
  logic       word_done;
  logic       dump_done;

  logic [ACC_WIDTH-1:0] selected_i;
  logic [ACC_WIDTH-1:0] selected_q;
  logic [15:0] selected_epoch;
  logic [3:0]  selected_generation;
  logic [RING_ADDR_WIDTH-1:0] slot_base;

  // Skip a channel acknowledged last cycle, whose dump_ready is still high.
  assign eligible = dump_ready & ~dump_ack;

  // round robin, starting after the channel served last
  always_comb begin
    found = 1'b0;
    chosen = '0;
    for (int offset = 1; offset <= NUM_CHANNELS; offset++) begin
      int candidate;
      candidate = int'(last_channel) + offset;
      if (candidate >= NUM_CHANNELS) begin
        candidate = candidate - NUM_CHANNELS;
      end
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        chosen = 3'(candidate);
      end
    end
  end

  assign start = !busy && found;

  // channel select
  always_comb begin
    selected_i = '0;
    selected_q = '0;
    selected_epoch = '0;
    selected_generation = '0;
    for (int index = 0; index < NUM_CHANNELS; index++) begin
      if (channel == 3'(index)) begin
        selected_i = dump_i[index];
        selected_q = dump_q[index];
        selected_epoch = dump_epoch[index];
        selected_generation = dump_generation[index];
      end
    end
  end

  // word sequencing
  assign word_done = ring_wr_en && ring_wr_grant;
  assign dump_done = word_done && word_is_last;
  assign load_word = busy && next_tap < 4'(NUM_TAPS) && (!ring_wr_en || ring_wr_grant);
  assign slot_base = RING_ADDR_WIDTH'({slot, 3'b000}) + RING_ADDR_WIDTH'(slot);
  assign dump_tap = next_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= '0;
      last_channel <= 3'(NUM_CHANNELS - 1);
      next_tap <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      channel <= '0;
      last_channel <= 3'(NUM_CHANNELS - 1);
      next_tap <= '0;
    end else if (start) begin
      busy <= 1'b1;
      channel <= chosen;
      last_channel <= chosen;
      next_tap <= '0;
    end else if (dump_done) begin
      busy <= 1'b0;
    end else if (load_word) begin
      next_tap <= next_tap + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_en <= 1'b0;
      word_is_last <= 1'b0;
    end else if (clear) begin
      ring_wr_en <= 1'b0;
      word_is_last <= 1'b0;
    end else if (load_word) begin
      ring_wr_en <= 1'b1;
      word_is_last <= next_tap == 4'(NUM_TAPS - 1);
    end else if (word_done) begin
      ring_wr_en <= 1'b0;
      word_is_last <= 1'b0;
    end
  end

  // word: I, Q, channel, tap, epoch bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_addr <= '0;
      ring_wr_data <= '0;
    end else if (load_word) begin
      ring_wr_addr <= slot_base + RING_ADDR_WIDTH'(next_tap);
      ring_wr_data <= {selected_i, selected_q, channel, next_tap, selected_epoch[0]};
    end
  end

  // slot count and the dump event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (clear) begin
      slot <= '0;
    end else if (dump_done) begin
      slot <= (slot == 5'(RING_SLOTS - 1)) ? '0 : slot + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ack <= '0;
      dump_event <= 1'b0;
    end else if (clear) begin
      dump_ack <= '0;
      dump_event <= 1'b0;
    end else begin
      dump_ack <= dump_done ? NUM_CHANNELS'(1) << channel : '0;
      dump_event <= dump_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_event_channel <= '0;
      dump_event_slot <= '0;
      dump_event_epoch <= '0;
      dump_event_generation <= '0;
    end else if (dump_done) begin
      dump_event_channel <= channel;
      dump_event_slot <= slot;
      dump_event_epoch <= selected_epoch;
      dump_event_generation <= selected_generation;
    end
  end

endmodule
