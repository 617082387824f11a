// March engine beside one SRAM.
// The collar runs one March element at a time over its own memory, up or down, with a read,
// a write or a read then a write at each address. Every pin it drives into the SRAM's BIST
// port comes straight from a flop. A read is compared two cycles after it is issued, when the
// wrapper's output register holds the word, and the first mismatch of a run is kept.
module bist_collar #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_enable,
  input  logic                  element_start,
  input  logic                  element_descending,
  input  logic                  element_read,
  input  logic                  element_read_value,
  input  logic                  element_write,
  input  logic                  element_write_value,
  output logic                  element_done,
  output logic                  fail,
  output logic [9:0]            fail_address,
  output logic                  sram_bist_en,
  output logic                  sram_bist_men,
  output logic                  sram_bist_wen,
  output logic                  sram_bist_ren,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [DATA_WIDTH-1:0] sram_bist_din,
  input  logic [DATA_WIDTH-1:0] sram_read_data
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = '1;

  // element held from its start
  logic descending;
  logic read_enabled;
  logic read_value;
  logic write_enabled;
  logic write_value;

  logic at_end;
  logic [ADDR_WIDTH-1:0] next_address;

  // reads in flight
  logic read_pending;
  logic read_checked;
  logic [ADDR_WIDTH-1:0] pending_address;
  logic [ADDR_WIDTH-1:0] checked_address;
  logic mismatch;

  assign at_end = descending ? (sram_bist_addr == '0) : (sram_bist_addr == LAST_ADDRESS);

  assign next_address = descending ? sram_bist_addr - 1'b1 : sram_bist_addr + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descending <= 1'b0;
      read_enabled <= 1'b0;
      read_value <= 1'b0;
      write_enabled <= 1'b0;
      write_value <= 1'b0;
    end else if (bist_enable && element_start) begin
      descending <= element_descending;
      read_enabled <= element_read;
      read_value <= element_read_value;
      write_enabled <= element_write;
      write_value <= element_write_value;
    end
  end

  // address and access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_addr <= '0;
    end else begin
      sram_bist_en <= bist_enable;
      if (!bist_enable) begin
        sram_bist_men <= 1'b0;
        sram_bist_ren <= 1'b0;
        sram_bist_wen <= 1'b0;
      end else if (element_start) begin
        sram_bist_men <= 1'b1;
        sram_bist_ren <= element_read;
        sram_bist_wen <= !element_read;
        sram_bist_addr <= element_descending ? LAST_ADDRESS : '0;
      end else if (sram_bist_men) begin
        if (sram_bist_ren && write_enabled) begin
          sram_bist_ren <= 1'b0;
          sram_bist_wen <= 1'b1;
        end else if (at_end) begin
          sram_bist_men <= 1'b0;
          sram_bist_ren <= 1'b0;
          sram_bist_wen <= 1'b0;
        end else begin
          sram_bist_ren <= read_enabled;
          sram_bist_wen <= !read_enabled;
          sram_bist_addr <= next_address;
        end
      end
    end
  end

  assign sram_bist_din = {DATA_WIDTH{write_value}};

  // read data check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_checked <= 1'b0;
      pending_address <= '0;
      checked_address <= '0;
    end else begin
      read_pending <= sram_bist_ren;
      read_checked <= read_pending;
      pending_address <= sram_bist_addr;
      checked_address <= pending_address;
    end
  end

  assign mismatch = sram_read_data != {DATA_WIDTH{read_value}};

  // The fail flag and its address stay until the next run enables the collar, so they can
  // still be read after the controller has dropped bist_enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (bist_enable && !sram_bist_en) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (read_checked && mismatch && !fail) begin
      fail <= 1'b1;
      fail_address <= 10'(checked_address);
    end
  end

  assign element_done = !sram_bist_men && !read_pending && !read_checked;

endmodule
