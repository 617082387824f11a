// Tarboro-MEDLL shared sizes and codes
package medll_pkg;

  // channel count, 4 to 7 accepted
  localparam int NUM_CHANNELS = 4;

  // taps and accumulators
  localparam int NUM_TAPS = 9;
  localparam int ACC_WIDTH = 20;

  // epochs in samples
  localparam int TEST_EPOCH_SAMPLES = 16384;
  localparam int MAX_EPOCH_SAMPLES = 43008;

  // reference table
  localparam int REF_DEPTH = 1024;
  localparam int REF_ADDR_WIDTH = 10;
  localparam int REF_WIDTH = 160;

  // dump ring
  localparam int RING_SLOTS = 28;
  localparam int RING_ADDR_WIDTH = 8;
  localparam int RING_WIDTH = 48;

  // state memory: 32 words a channel
  localparam int STATE_WORDS = 32;

  // outbound packet FIFO
  localparam int OUT_DEPTH = 512;

  // host packets
  localparam logic [7:0] SYNC_INBOUND = 8'hA5;
  localparam logic [7:0] SYNC_OUTBOUND = 8'h5A;

  localparam logic [7:0] TYPE_CHANNEL_CONFIG = 8'h01;
  localparam logic [7:0] TYPE_REF_LOAD = 8'h02;
  localparam logic [7:0] TYPE_GLOBAL_CONFIG = 8'h03;
  localparam logic [7:0] TYPE_CLEAR_FLAGS = 8'h04;
  localparam logic [7:0] TYPE_STATUS_REQUEST = 8'h05;

  localparam logic [7:0] TYPE_FIT = 8'h81;
  localparam logic [7:0] TYPE_RAW_TAPS = 8'h82;
  localparam logic [7:0] TYPE_STATUS = 8'h83;

  localparam logic [7:0] LENGTH_CHANNEL_CONFIG = 8'd16;
  localparam logic [7:0] LENGTH_REF_LOAD = 8'd22;
  localparam logic [7:0] LENGTH_GLOBAL_CONFIG = 8'd16;
  localparam logic [7:0] LENGTH_CLEAR_FLAGS = 8'd4;
  localparam logic [7:0] LENGTH_STATUS_REQUEST = 8'd0;

  localparam logic [7:0] LENGTH_FIT = 8'd36;
  localparam logic [7:0] LENGTH_RAW_TAPS = 8'd52;
  localparam logic [7:0] LENGTH_STATUS = 8'd12;

  // TAP
  localparam logic [31:0] IDCODE_VALUE = 32'h14D11001;

endpackage
