// Sticky per-channel samples-lost flags
module samples_lost_flags
  import medll_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_domain_in_reset,
  input  logic                    sample_gap,
  input  logic                    sample_overflow,
  input  logic [NUM_CHANNELS-1:0] channel_enabled,
  input  logic [NUM_CHANNELS-1:0] cfg_write,
  input  logic [NUM_CHANNELS-1:0] clear_flags,
  output logic [NUM_CHANNELS-1:0] samples_lost
);

  logic lost;

  assign lost = sample_domain_in_reset || sample_gap || sample_overflow;

  // A loss in the same cycle as a clear wins, so that no loss goes unreported.
  // sample_sync does not clear the flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_lost <= '0;
    end else begin
      samples_lost <= (samples_lost & ~(cfg_write | clear_flags)) | ({NUM_CHANNELS{lost}} & channel_enabled);
    end
  end

endmodule
