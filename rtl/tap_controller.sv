// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST register.
// The state machine, instruction and data registers run on the rising edge of tck and tdo
// is launched on the falling edge. A BIST start is a level request into the clk domain that
// is held until the core acknowledges it, and the core's status arrives as a snapshot under
// a toggle handshake, so the BIST register captures a coherent word at any time.
module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic [16:0] bist_status,
  input  logic        bist_status_toggle,
  output logic        bist_status_acknowledge
);

  import medll_pkg::IDCODE_VALUE;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'h1;
  localparam logic [3:0] INSTRUCTION_BIST = 4'h8;
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  logic tap_rst_n;

  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic select_idcode;
  logic select_bist;
  logic select_bypass;

  logic [31:0] data_shift;
  logic bypass_bit;
  logic serial_out;

  logic acknowledge_sync;
  logic start_taken;
  logic status_toggle_sync;
  logic [16:0] status;
  logic status_stale;
  logic refresh_seen;
  logic [31:0] status_word;

  reset_sync u_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // TAP state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= INSTRUCTION_CAPTURE;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTRUCTION_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // Unused codes fall back to BYPASS as well as 0xF.
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_bist = instruction == INSTRUCTION_BIST;
  assign select_bypass = !select_idcode && !select_bist;

  // Busy is reported from the moment a start is shifted in until a status word that left
  // the core after the acknowledge has arrived, so a poll never sees the previous run's done.
  assign status_word = {15'd0, status[16:1], status[0] || status_stale};

  // data registers
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= 32'd0;
      bypass_bit <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
      data_shift <= select_idcode ? IDCODE_VALUE : status_word;
    end else if (state == SHIFT_DR) begin
      bypass_bit <= tdi;
      data_shift <= {tdi, data_shift[31:1]};
    end
  end

  // tdo on the falling edge
  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = instruction_shift[0];
    end else if (select_bypass) begin
      serial_out = bypass_bit;
    end else begin
      serial_out = data_shift[0];
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= serial_out;
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  // BIST start request
  bit_sync u_acknowledge_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_acknowledge),
    .q     (acknowledge_sync)
  );

  // A start shifted in while the core still acknowledges the previous one is dropped.
  assign start_taken = state == UPDATE_DR && select_bist && data_shift[0] && !acknowledge_sync;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_request <= 1'b0;
    end else if (bist_request && acknowledge_sync) begin
      bist_request <= 1'b0;
    end else if (start_taken) begin
      bist_request <= 1'b1;
    end
  end

  // BIST status from the core
  bit_sync u_status_toggle_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (bist_status_toggle),
    .q     (status_toggle_sync)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status <= 17'd0;
      bist_status_acknowledge <= 1'b0;
    end else if (status_toggle_sync != bist_status_acknowledge) begin
      status <= bist_status;
      bist_status_acknowledge <= status_toggle_sync;
    end
  end

  // The first snapshot taken after the acknowledge may have left the core before the start
  // did, so we wait for the second.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      status_stale <= 1'b0;
      refresh_seen <= 1'b0;
    end else if (start_taken) begin
      status_stale <= 1'b1;
      refresh_seen <= 1'b0;
    end else if (status_stale && !bist_request && status_toggle_sync != bist_status_acknowledge) begin
      status_stale <= refresh_seen ? 1'b0 : 1'b1;
      refresh_seen <= 1'b1;
    end
  end

endmodule
