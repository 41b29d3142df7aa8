// ==============================================================
// ctd_in_arbiter.sv  round-robin arbiter with one-hot grant
// ==============================================================
module ctd_in_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [WIDTH-1:0]  request,
  output logic [WIDTH-1:0]  grant
);

  // Positions above the last grant go first
  logic [WIDTH-1:0]  above_last;
  logic [WIDTH-1:0]  masked;
  logic [WIDTH-1:0]  masked_first;
  logic [WIDTH-1:0]  request_first;

  assign masked        = request & above_last;
  assign masked_first  = masked & (~masked + WIDTH'(1));
  assign request_first = request & (~request + WIDTH'(1));
  assign grant         = (masked != '0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (request != '0) begin
      above_last <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
