// Static clock select built from one AND-OR cell, clk1 when select is high
module lbt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // select is a mode pin, so the select inverter stays off the clock path
  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
