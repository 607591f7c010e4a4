module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // a kept cell, so that synthesis cannot fold the pin into the functional reset
  sg13g2_mux2_2 u_cell (
    .X  (rst_out_n),
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode)
  );

endmodule
