// Dump ring port: writer first, then fit engine reads, then packet builder reads
module ring_arbiter (
  input  logic        writer_enable,
  input  logic [7:0]  writer_address,
  input  logic [47:0] writer_data,
  output logic        writer_grant,
  input  logic        fit_request,
  input  logic [7:0]  fit_address,
  output logic        fit_grant,
  input  logic        builder_request,
  input  logic [7:0]  builder_address,
  output logic        builder_grant,
  output logic        memory_enable,
  output logic        memory_write_enable,
  output logic [7:0]  memory_address,
  output logic [47:0] memory_write_data
);

  assign writer_grant = writer_enable;
  assign fit_grant = fit_request && !writer_enable;
  assign builder_grant = builder_request && !writer_enable && !fit_request;

  assign memory_enable = writer_enable || fit_request || builder_request;
  assign memory_write_enable = writer_enable;
  assign memory_write_data = writer_data;

  always_comb begin
    if (writer_enable) begin
      memory_address = writer_address;
    end else if (fit_request) begin
      memory_address = fit_address;
    end else begin
      memory_address = builder_address;
    end
  end

endmodule
