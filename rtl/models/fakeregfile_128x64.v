// ==============================================================
// fakeregfile_128x64.v  Behavioural model of the 128x64 register file
// ==============================================================

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  output reg [63:0] rdata_out,
  input             wen_in,
  input             ren_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  localparam WIDTH = 64;
  localparam DEPTH = 128;

  reg     [WIDTH-1:0] mem [0:DEPTH-1];
  integer             index;

  // --------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------

  // A read and a write of one word on the same edge return the old word,
  // because the write below lands in the nonblocking region.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {WIDTH{1'bx}};
  end

  // --------------------------------------------------------------
  // Write port, bit mask
  // --------------------------------------------------------------

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
      // possible write, known word
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | ({WIDTH{1'bx}} & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // possible write, unknown word
      for (index = 0; index < DEPTH; index = index + 1)
        mem[index] <= {WIDTH{1'bx}};
    end
  end

endmodule
