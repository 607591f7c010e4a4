module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // scan test drives the reset straight from the pin
  reset_mux u_bypass (
    .functional_rst_n (released),
    .test_rst_n       (rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (rst_sync_n)
  );

endmodule
