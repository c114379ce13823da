// Reset synchronizer: asserts at once, releases on the second clock edge.
// In test mode the pin drives the reset directly, so scan controls it.
module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_in_n),
    .D       (1'b1),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_in_n),
    .D       (meta),
    .Q       (released)
  );

  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
