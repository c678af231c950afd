// Reset bypass mux from kit cells, select=1 gives the test reset
module emt_reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic select,
  output logic rst_n_out
);

  logic select_n;

  // Fixed cells keep synthesis from folding the port reset into the
  // synchronized one, which would let it reach flops with test_mode at 0.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_and_or (
    .A1 (func_rst_n),
    .A2 (select_n),
    .B1 (test_rst_n),
    .B2 (select),
    .Y  (rst_n_out)
  );

endmodule
