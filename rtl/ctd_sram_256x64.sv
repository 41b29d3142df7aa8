// ==============================================================
// ctd_sram_256x64.sv  Wrapper for the 256x64 single-port SRAM
// ==============================================================

module ctd_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_ce;
  logic macro_we;

  // idle in scan shift
  assign macro_ce = ce & ~test_mode;
  assign macro_we = we & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
