// C/A code at nine taps a quarter chip apart, and its load to a code phase.
// Tap 0 is the generator's own chip and taps 1 to 8 are a shift register
// that takes one place a quarter-chip step, so tap 4 is the prompt. A load
// restarts the generator at chip 0 and runs chip steps (four places each)
// and then quarter steps, one a cycle, until tap 0 sits at the requested
// phase and taps 1 to 8 hold the chips before it.
module code_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  logic [5:0]  prn,
  input  logic [11:0] code_phase,
  input  logic        step,
  output logic [8:0]  chips,
  output logic        at_wrap,
  output logic        loading
);

  logic        chip;
  logic        at_start;
  logic [8:1]  delay;
  logic [1:0]  quarter;
  logic [10:0] load_chips;
  logic [1:0]  load_quarters;
  logic [10:0] chip_index;
  logic        chip_step;
  logic        load_quarter_step;
  logic        quarter_step;
  logic        advance;

  // load sequence
  assign chip_index = {1'b0, code_phase[11:2]};
  assign chip_step = load_chips != '0;
  assign load_quarter_step = !chip_step && load_quarters != '0;
  assign loading = chip_step || load_quarters != '0;
  assign quarter_step = step || load_quarter_step;
  assign advance = chip_step || (quarter_step && quarter == 2'd3);

  // Chips 0 and 1 take a whole code period more, so that the delay line
  // fills with the last chips of the period before them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_chips <= '0;
      load_quarters <= '0;
    end else if (clear) begin
      load_chips <= '0;
      load_quarters <= '0;
    end else if (load) begin
      load_chips <= (chip_index < 11'd2) ? chip_index + 11'd1023 : chip_index;
      load_quarters <= code_phase[1:0];
    end else if (chip_step) begin
      load_chips <= load_chips - 11'd1;
    end else if (load_quarter_step) begin
      load_quarters <= load_quarters - 2'd1;
    end
  end

  // delay line and quarter count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      quarter <= '0;
    end else if (clear || load) begin
      delay <= '0;
      quarter <= '0;
    end else if (chip_step) begin
      delay <= {delay[4:1], {4{chip}}};
    end else if (quarter_step) begin
      delay <= {delay[7:1], chip};
      quarter <= quarter + 2'd1;
    end
  end

  gold_generator u_gold_generator (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .load     (load),
    .prn      (prn),
    .advance  (advance),
    .chip     (chip),
    .at_start (at_start)
  );

  assign chips = {delay, chip};
  assign at_wrap = quarter == 2'd3 && at_start;

endmodule
