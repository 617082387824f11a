// CRC-8 over one byte, polynomial x^8 + x^2 + x + 1, most significant bit first
module crc8_update (
  input  logic [7:0] crc,
  input  logic [7:0] data,
  output logic [7:0] next_crc
);

  always_comb begin
    next_crc = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      next_crc = next_crc[7] ? ((next_crc << 1) ^ 8'h07) : (next_crc << 1);
    end
  end

endmodule
