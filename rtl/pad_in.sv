// Input pad, kept even where the core leaves it unread
module pad_in (
  input  wire  pad,
  output logic to_core
);

  // the cell's pad pin is bidirectional, so it gets a net of its own
  wire pad_net;

  assign pad_net = pad;

  (* keep *) sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (to_core)
  );

endmodule
