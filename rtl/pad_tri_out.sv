// Tri-state output pad, 16 mA
module pad_tri_out (
  input  logic from_core,
  input  logic output_enable,
  output wire  pad
);

  (* keep *) sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (from_core),
    .c2p_en (output_enable)
  );

endmodule
