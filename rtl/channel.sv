// One tracking channel: carrier and code NCOs, mixer, C/A code taps, nine
// complex accumulators and the dump registers with their epoch bookkeeping.
// A strobe registers the mixer output and starts both NCO adds. On the next
// cycle the code carry is known, so the epoch end is decided, a held loop
// command reaches the NCO words before the following strobe, and the Q
// accumulators add. The I accumulators add a cycle later, with the same taps,
// and the code then takes its step. We rely on strobes being at least two
// cycles apart, so no stage ever holds two samples.
module channel
  import medll_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_en,

  // samples
  input  logic                 sample_strobe,
  input  logic [1:0]           sample_i,
  input  logic [1:0]           sample_q,
  input  logic                 sample_sync,

  // configuration commit
  input  logic                 cfg_write,
  input  logic                 cfg_enable,
  input  logic                 cfg_sync_enable,
  input  logic                 cfg_test_epoch,
  input  logic [5:0]           cfg_prn,
  input  logic [31:0]          cfg_carrier_freq,
  input  logic [31:0]          cfg_code_freq,
  input  logic [11:0]          cfg_code_phase,

  // loop command
  input  logic                 cmd_write,
  input  logic [31:0]          cmd_code_freq,
  input  logic [31:0]          cmd_carrier_freq,

  // dump port
  input  logic [3:0]           dump_tap,
  input  logic                 dump_ack,
  output logic                 enabled,
  output logic [3:0]           generation,
  output logic                 dump_ready,
  output logic [ACC_WIDTH-1:0] dump_i,
  output logic [ACC_WIDTH-1:0] dump_q,
  output logic [15:0]          dump_epoch,
  output logic [3:0]           dump_generation,
  output logic                 dump_overrun
);

  logic        restart_all;
  logic        sync_enable_q;
  logic        test_epoch_q;
  logic [31:0] carrier_freq_q;
  logic [31:0] code_freq_q;
  logic [31:0] pending_carrier_freq;
  logic [31:0] pending_code_freq;
  logic        pending_valid;

  logic        loading;
  logic        accept;
  logic [2:0]  octant;
  logic        code_step_early;
  logic        code_step;
  logic [8:0]  chips;
  logic        at_wrap;

  logic signed [2:0] value_i;
  logic signed [2:0] value_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] mix_i;
  logic signed [4:0] mix_q;
  logic signed [4:0] mixed_i;
  logic signed [4:0] mixed_q;
  logic        sampled;
  logic        accumulate;
  logic        sampled_sync;

  logic        restart_now;
  logic        restart_epoch;
  logic        zero_now;
  logic        zero_later;
  logic        zero_base;
  logic        fresh;
  logic [15:0] sample_count;
  logic        count_at_test_end;
  logic        count_at_max_end;
  logic        epoch_closing;
  logic        epoch_end;
  logic [15:0] epoch_count;

  assign restart_all = clear || cfg_write;

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      sync_enable_q <= 1'b0;
      test_epoch_q <= 1'b0;
      generation <= '0;
    end else if (clear) begin
      enabled <= 1'b0;
      sync_enable_q <= 1'b0;
      test_epoch_q <= 1'b0;
      generation <= '0;
    end else if (cfg_write) begin
      enabled <= cfg_enable;
      sync_enable_q <= cfg_sync_enable;
      test_epoch_q <= cfg_test_epoch;
      generation <= generation + 4'd1;
    end
  end

  // NCO words: the configured ones, then each held command from its epoch end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_freq_q <= '0;
      code_freq_q <= '0;
    end else if (cfg_write) begin
      carrier_freq_q <= cfg_carrier_freq;
      code_freq_q <= cfg_code_freq;
    end else if (epoch_closing && pending_valid) begin
      carrier_freq_q <= pending_carrier_freq;
      code_freq_q <= pending_code_freq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_carrier_freq <= '0;
      pending_code_freq <= '0;
    end else if (cmd_write) begin
      pending_carrier_freq <= cmd_carrier_freq;
      pending_code_freq <= cmd_code_freq;
    end
  end

  // A command that arrives on the cycle an epoch end is decided waits for the
  // next end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (restart_all) begin
      pending_valid <= 1'b0;
    end else if (cmd_write) begin
      pending_valid <= 1'b1;
    end else if (epoch_closing) begin
      pending_valid <= 1'b0;
    end
  end

  // sample stage
  assign accept = sample_strobe && enabled && !loading && !restart_all;

  carrier_nco u_carrier_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart_all),
    .advance   (accept),
    .frequency (carrier_freq_q),
    .octant    (octant)
  );

  code_nco u_code_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart_all),
    .advance    (accept),
    .frequency  (code_freq_q),
    .step_early (code_step_early),
    .step       (code_step)
  );

  // mixer
  assign value_i = sample_i[1] ? (sample_i[0] ? -3'sd3 : -3'sd1) : (sample_i[0] ? 3'sd3 : 3'sd1);
  assign value_q = sample_q[1] ? (sample_q[0] ? -3'sd3 : -3'sd1) : (sample_q[0] ? 3'sd3 : 3'sd1);

  always_comb begin
    case (octant)
      3'd0: cosine = 3'sd2;
      3'd1: cosine = 3'sd1;
      3'd2: cosine = -3'sd1;
      3'd3: cosine = -3'sd2;
      3'd4: cosine = -3'sd2;
      3'd5: cosine = -3'sd1;
      3'd6: cosine = 3'sd1;
      default: cosine = 3'sd2;
    endcase
  end

  always_comb begin
    case (octant)
      3'd0: sine = 3'sd1;
      3'd1: sine = 3'sd2;
      3'd2: sine = 3'sd2;
      3'd3: sine = 3'sd1;
      3'd4: sine = -3'sd1;
      3'd5: sine = -3'sd2;
      3'd6: sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  assign mix_i = 5'(value_i) * 5'(cosine) + 5'(value_q) * 5'(sine);
  assign mix_q = 5'(value_q) * 5'(cosine) - 5'(value_i) * 5'(sine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else if (accept) begin
      mixed_i <= mix_i;
      mixed_q <= mix_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      sampled_sync <= 1'b0;
    end else begin
      sampled <= accept;
      sampled_sync <= accept && sample_sync;
    end
  end

  // code taps
  code_generator u_code_generator (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .load       (cfg_write),
    .prn        (cfg_prn),
    .code_phase (cfg_code_phase),
    .step       (code_step),
    .chips      (chips),
    .at_wrap    (at_wrap),
    .loading    (loading)
  );

  // epoch end, decided the cycle after the strobe
  assign restart_now = sampled_sync && sync_enable_q && test_epoch_q && !restart_all;
  assign count_at_test_end = sample_count == 16'(TEST_EPOCH_SAMPLES - 1);
  assign count_at_max_end = sample_count == 16'(MAX_EPOCH_SAMPLES - 1);

  always_comb begin
    epoch_closing = 1'b0;
    if (sampled && !restart_now && !restart_all) begin
      if (test_epoch_q) begin
        epoch_closing = count_at_test_end;
      end else begin
        epoch_closing = (code_step_early && at_wrap) || count_at_max_end;
      end
    end
  end

  // Q adds now and I next cycle, both from the same zero_base. Nothing can
  // change fresh in between.
  assign zero_now = fresh || (sampled_sync && sync_enable_q && test_epoch_q);
  assign zero_base = sampled ? zero_now : zero_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      restart_epoch <= 1'b0;
      epoch_end <= 1'b0;
      zero_later <= 1'b1;
    end else begin
      accumulate <= sampled && !restart_all;
      restart_epoch <= restart_now;
      epoch_end <= epoch_closing;
      zero_later <= zero_now;
    end
  end

  // accumulate stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      sample_count <= '0;
      epoch_count <= '0;
    end else if (restart_all) begin
      fresh <= 1'b1;
      sample_count <= '0;
      epoch_count <= '0;
    end else if (epoch_end) begin
      fresh <= 1'b1;
      sample_count <= '0;
      epoch_count <= epoch_count + 16'd1;
    end else if (restart_epoch) begin
      fresh <= 1'b0;
      sample_count <= 16'd1;
    end else if (accumulate) begin
      fresh <= 1'b0;
      sample_count <= sample_count + 16'd1;
    end
  end

  tap_accumulators u_tap_accumulators (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .add_q       (sampled),
    .add_i       (accumulate),
    .zero_base   (zero_base),
    .dump_load_q (epoch_closing),
    .dump_load_i (epoch_end),
    .chips       (chips),
    .mix_i       (mixed_i),
    .mix_q       (mixed_q),
    .dump_tap    (dump_tap),
    .dump_i      (dump_i),
    .dump_q      (dump_q)
  );

  // dump status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_epoch <= '0;
      dump_generation <= '0;
    end else if (epoch_end) begin
      dump_epoch <= epoch_count;
      dump_generation <= generation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready <= 1'b0;
      dump_overrun <= 1'b0;
    end else if (restart_all) begin
      dump_ready <= 1'b0;
      dump_overrun <= 1'b0;
    end else begin
      dump_ready <= epoch_end || (dump_ready && !dump_ack);
      dump_overrun <= epoch_end && dump_ready && !dump_ack;
    end
  end

endmodule
