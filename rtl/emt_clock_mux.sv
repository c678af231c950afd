// Clock mux from kit cells, select=1 gives clk1
module emt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell, so an AND-OR with its own inverter stands in.
  // Both are instantiated to give the constraints fixed pins (u_and_or/Y).
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
