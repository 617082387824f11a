// Fit queue: channels in dump order, one pending dump each
module fit_queue #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               dump_event,
  input  logic [2:0]         dump_event_channel,
  input  logic [4:0]         dump_event_slot,
  input  logic [15:0]        dump_event_epoch,
  input  logic [3:0]         dump_event_generation,
  input  logic               pop,
  output logic               head_valid,
  output logic [2:0]         head_channel,
  output logic [4:0]         head_slot,
  output logic [15:0]        head_epoch,
  output logic [3:0]         head_generation,
  output logic [15:0]        head_stamp,
  output logic [15:0]        cycle_count,
  output logic [7:0]         fits_missed_count,
  output logic               fits_missed_event
);

  logic [7:0][2:0]                 order_q;
  logic [2:0]                      read_pointer_q;
  logic [2:0]                      write_pointer_q;
  logic [NUM_CHANNELS-1:0]         pending_q;
  logic [NUM_CHANNELS-1:0][4:0]    slot_q;
  logic [NUM_CHANNELS-1:0][15:0]   epoch_q;
  logic [NUM_CHANNELS-1:0][3:0]    generation_q;
  logic [NUM_CHANNELS-1:0][15:0]   stamp_q;
  logic                            event_pending;
  logic [15:0]                     cycle_count_q;
  logic [7:0]                      missed_q;
  logic                            missed_event_q;
  logic                            popping;
  logic                            event_known;
  logic                            still_pending;

  assign head_valid = read_pointer_q != write_pointer_q;
  assign head_channel = order_q[read_pointer_q];
  assign popping = pop && head_valid;
  assign event_known = dump_event && (32'(dump_event_channel) < NUM_CHANNELS);
  assign still_pending = event_pending && !(popping && head_channel == dump_event_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      pending_q <= '0;
      slot_q <= '0;
      epoch_q <= '0;
      generation_q <= '0;
      stamp_q <= '0;
      cycle_count_q <= '0;
      missed_q <= '0;
      missed_event_q <= 1'b0;
    end else if (clear) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      pending_q <= '0;
      cycle_count_q <= '0;
      missed_q <= '0;
      missed_event_q <= 1'b0;
    end else begin
      cycle_count_q <= cycle_count_q + 16'd1;
      missed_event_q <= 1'b0;

      // pop the head
      if (popping) begin
        read_pointer_q <= read_pointer_q + 3'd1;
        pending_q[head_channel] <= 1'b0;
      end

      // a new dump replaces one whose fit has not started
      if (event_known) begin
        slot_q[dump_event_channel] <= dump_event_slot;
        epoch_q[dump_event_channel] <= dump_event_epoch;
        generation_q[dump_event_channel] <= dump_event_generation;
        stamp_q[dump_event_channel] <= cycle_count_q;
        pending_q[dump_event_channel] <= 1'b1;
        if (still_pending) begin
          missed_event_q <= 1'b1;
          if (missed_q != 8'hFF) begin
            missed_q <= missed_q + 8'd1;
          end
        end else begin
          order_q[write_pointer_q] <= dump_event_channel;
          write_pointer_q <= write_pointer_q + 3'd1;
        end
      end
    end
  end

  // reads by channel number, written out so that no index passes the end
  always_comb begin
    head_slot = '0;
    head_epoch = '0;
    head_generation = '0;
    head_stamp = '0;
    event_pending = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (32'(head_channel) == c) begin
        head_slot = slot_q[c];
        head_epoch = epoch_q[c];
        head_generation = generation_q[c];
        head_stamp = stamp_q[c];
      end
      if (32'(dump_event_channel) == c) begin
        event_pending = pending_q[c];
      end
    end
  end
  assign cycle_count = cycle_count_q;
  assign fits_missed_count = missed_q;
  assign fits_missed_event = missed_event_q;

endmodule
