module pad_out (
  output wire pad,
  input logic core
);

  // one drive strength for every output, so the report pads match each other
  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
