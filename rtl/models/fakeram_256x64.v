// ==============================================================
// fakeram_256x64.v  Behavioural model of the 256x64 SRAM macro
// ==============================================================

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam WIDTH = 64;
  localparam DEPTH = 256;

  reg     [WIDTH-1:0] mem [0:DEPTH-1];
  integer             index;

  // --------------------------------------------------------------
  // One access per clock, read data valid after a read only
  // --------------------------------------------------------------

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {WIDTH{1'bx}};
    end else if (we_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end else if (^addr_in !== 1'bx) begin
      // possible write, known word
      mem[addr_in] <= {WIDTH{1'bx}};
      rd_out       <= {WIDTH{1'bx}};
    end else begin
      // possible write, unknown word
      for (index = 0; index < DEPTH; index = index + 1)
        mem[index] <= {WIDTH{1'bx}};
      rd_out <= {WIDTH{1'bx}};
    end
  end

endmodule
