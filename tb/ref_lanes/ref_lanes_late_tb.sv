`timescale 1ns / 1ps
// Reference lane checker alone, driven cycle by cycle from a file of lane writes
module ref_lanes_late_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] lane_write = '0;
  logic [4:0][9:0] lane_address = '0;
  logic [4:0][31:0] lane_write_data = '0;
  logic [9:0] entry_address = '0;
  logic [159:0] entry_data = '0;
  logic report = 1'b0;
  int writes_expected = 0;

  logic [183:0] cycles [0:255];
  int cycle_count;
  string path = "tests/cases/ref_lanes_late.hex";

  ref_lanes_check u_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_active       (1'b0),
    .lane_enable       (lane_write),
    .lane_write_enable (lane_write),
    .lane_address      (lane_address),
    .lane_write_data   (lane_write_data),
    .entry_address     (entry_address),
    .entry_data        (entry_data),
    .report            (report),
    .writes_expected   (writes_expected)
  );

  initial forever #5 clk = ~clk;

  initial begin
    void'($value$plusargs("cycles=%s", path));
    $readmemh(path, cycles);
    cycle_count = int'(cycles[0][31:0]);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every lane takes the line's address and its own slice of the line's entry.
    for (int n = 1; n <= cycle_count; n++) begin
      @(negedge clk);
      lane_write = cycles[n][176 +: 5];
      entry_address = cycles[n][160 +: 10];
      entry_data = cycles[n][159:0];
      for (int lane = 0; lane < 5; lane++) begin
        lane_address[lane] = entry_address;
        lane_write_data[lane] = entry_data[32*lane +: 32];
      end
      if (lane_write == 5'b11111) writes_expected++;
    end

    @(negedge clk);
    lane_write = '0;
    repeat (2) @(negedge clk);
    report = 1'b1;
    #1;
    $display("ref lanes: %0d cycles from %s", cycle_count, path);
    $finish;
  end

endmodule
