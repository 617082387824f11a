// Reference table writes: every lane in the same cycle, each with its own slice of one entry
module ref_lanes_check (
  input logic             clk,
  input logic             rst_n,
  input logic             bist_active,
  input logic [4:0]       lane_enable,
  input logic [4:0]       lane_write_enable,
  input logic [4:0][9:0]  lane_address,
  input logic [4:0][31:0] lane_write_data,
  input logic [9:0]       entry_address,
  input logic [159:0]     entry_data,
  input logic             report,
  input int               writes_expected
);

  logic [4:0] lane_write;
  int writes_checked = 0;

  assign lane_write = lane_enable & lane_write_enable;

  lanes_together: assert property (@(posedge clk) disable iff (!rst_n || bist_active)
      (lane_write == 5'b00000 || lane_write == 5'b11111)
      && (lane_write_enable == 5'b00000 || lane_write_enable == 5'b11111))
    else $error("reference lanes written apart: write enables %b, writes %b", lane_write_enable, lane_write);

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    lane_slice: assert property (@(posedge clk) disable iff (!rst_n || bist_active)
        lane_write[lane] |-> lane_address[lane] == entry_address
                             && lane_write_data[lane] == entry_data[32*lane +: 32])
      else $error("reference lane %0d written at %0d with %08x, entry %0d holds %08x", lane,
                  lane_address[lane], lane_write_data[lane], entry_address, entry_data[32*lane +: 32]);
  end

  always_ff @(posedge clk) begin
    if (rst_n && !bist_active && lane_write == 5'b11111) writes_checked <= writes_checked + 1;
  end

  always @(posedge report) begin
    $display("reference lanes: %0d entry writes checked, %0d expected", writes_checked, writes_expected);
    if (writes_checked != writes_expected)
      $error("reference lanes: %0d entry writes, where the testbench expected %0d", writes_checked, writes_expected);
  end

endmodule
