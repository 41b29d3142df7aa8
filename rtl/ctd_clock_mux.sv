// ==============================================================
// ctd_clock_mux.sv  Static clock multiplexer built from library cells
// ==============================================================

module ctd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The library has no MUX2 cell. The mux is built from fixed cell
  // instances so that synthesis cannot merge it with other logic and the
  // clock constraints can name its pins.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
