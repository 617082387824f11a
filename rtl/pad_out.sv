// Output pad, 16 mA
module pad_out (
  input  logic from_core,
  output wire  pad
);

  (* keep *) sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (from_core)
  );

endmodule
