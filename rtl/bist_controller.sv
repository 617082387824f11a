// March C- sequencer for the eight SRAM collars.
// A start from the TAP is taken only while every channel is disabled. We then hold the
// datapath, give the functional SRAM enables time to fall, switch the macros to their BIST
// ports and broadcast the six elements {up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
// down(r1,w0); down(r0)} to every collar, waiting at each for the slowest memory. The first
// failing memory and address are kept and passed to the TAP through a toggle handshake.
module bist_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_request,
  output logic             start_acknowledge,
  input  logic             any_channel_enabled,
  output logic             datapath_hold,
  output logic [7:0]       collar_bist_enable,
  output logic             element_start,
  output logic             element_descending,
  output logic             element_read,
  output logic             element_read_value,
  output logic             element_write,
  output logic             element_write_value,
  input  logic [7:0]       collar_element_done,
  input  logic [7:0]       collar_fail,
  input  logic [7:0][9:0]  collar_fail_address,
  output logic             status_busy,
  output logic             status_done,
  output logic             status_fail,
  output logic             status_refused,
  output logic [2:0]       status_memory,
  output logic [9:0]       status_address,
  output logic [16:0]      tap_status,
  output logic             tap_status_toggle,
  input  logic             tap_status_acknowledge
);

  // Four cycles at each mode change keep the SRAM enables low for a cycle on each side of
  // every A_BIST_EN edge, even with up to three registers between the held datapath and a
  // wrapper's enable pin.
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ENABLE,
    ELEMENT_START,
    ELEMENT_WAIT,
    DISABLE
  } state_t;

  state_t state;
  logic [1:0] settle_count;
  logic [2:0] element;

  logic request_sync;
  logic request_new;
  logic acknowledge_sync;

  logic all_done;
  logic [7:0] failing;
  logic [2:0] first_failing;

  // start handshake
  bit_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_sync)
  );

  assign request_new = request_sync && !start_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
    end else begin
      start_acknowledge <= request_sync;
    end
  end

  // collars
  assign all_done = &(collar_element_done | ~collar_bist_enable);

  assign failing = collar_fail & collar_bist_enable;

  // lowest number on a tie
  always_comb begin
    first_failing = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (failing[i]) begin
        first_failing = 3'(i);
      end
    end
  end

  // run sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= 2'd0;
      element <= 3'd0;
      datapath_hold <= 1'b0;
      collar_bist_enable <= 8'h00;
      element_start <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_refused <= 1'b0;
      status_memory <= 3'd0;
      status_address <= 10'd0;
    end else begin
      element_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_new && any_channel_enabled) begin
            status_refused <= 1'b1;
          end else if (request_new) begin
            state <= ENTER;
            settle_count <= 2'd0;
            datapath_hold <= 1'b1;
            status_busy <= 1'b1;
            status_done <= 1'b0;
            status_fail <= 1'b0;
            status_refused <= 1'b0;
            status_memory <= 3'd0;
            status_address <= 10'd0;
          end
        end

        ENTER: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_LAST) begin
            state <= ENABLE;
            settle_count <= 2'd0;
            collar_bist_enable <= 8'hFF;
          end
        end

        ENABLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_LAST) begin
            state <= ELEMENT_START;
            settle_count <= 2'd0;
            element <= 3'd0;
          end
        end

        ELEMENT_START: begin
          state <= ELEMENT_WAIT;
          element_start <= 1'b1;
        end

        ELEMENT_WAIT: begin
          if (all_done && !element_start && element == LAST_ELEMENT) begin
            state <= DISABLE;
            settle_count <= 2'd0;
            collar_bist_enable <= 8'h00;
          end else if (all_done && !element_start) begin
            state <= ELEMENT_START;
            element <= element + 3'd1;
          end
        end

        DISABLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_LAST) begin
            state <= IDLE;
            datapath_hold <= 1'b0;
            status_busy <= 1'b0;
            status_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (state == ELEMENT_WAIT && |failing && !status_fail) begin
        status_fail <= 1'b1;
        status_memory <= first_failing;
        status_address <= collar_fail_address[first_failing];
      end
    end
  end

  // March C- element table
  always_comb begin
    element_descending = 1'b0;
    element_read = 1'b1;
    element_read_value = 1'b0;
    element_write = 1'b1;
    element_write_value = 1'b0;
    case (element)
      3'd0: begin
        element_read = 1'b0;
      end
      3'd1: begin
        element_write_value = 1'b1;
      end
      3'd2: begin
        element_read_value = 1'b1;
      end
      3'd3: begin
        element_descending = 1'b1;
        element_write_value = 1'b1;
      end
      3'd4: begin
        element_descending = 1'b1;
        element_read_value = 1'b1;
      end
      default: begin
        element_descending = 1'b1;
        element_write = 1'b0;
      end
    endcase
  end

  // Status copy for the TAP. A new copy is loaded only after the TAP has acknowledged the
  // previous one, so the bus is stable for the two tck edges it takes the toggle to cross.
  bit_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_status_acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_status <= 17'd0;
      tap_status_toggle <= 1'b0;
    end else if (tap_status_toggle == acknowledge_sync) begin
      tap_status <= {status_address, status_memory, status_refused, status_fail, status_done, status_busy};
      tap_status_toggle <= !tap_status_toggle;
    end
  end

endmodule
