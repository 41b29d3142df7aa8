// ==============================================================
// ctd_sram_128x64_2p.sv  Wrapper for the 128x64 two-port register file
// ==============================================================

module ctd_sram_128x64_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic macro_ren;
  logic macro_wen;

  // idle in scan shift, clocks stopped
  assign macro_ren = ren & ~test_mode;
  assign macro_wen = wen & ~test_mode;

  // Port clocks
  logic read_clk;
  logic write_clk;

  ctd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  ctd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // Both port clocks are gated from one clock, so a read and a write of
  // one word in the same cycle return the old word.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
