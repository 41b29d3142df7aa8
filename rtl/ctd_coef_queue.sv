// ==============================================================
// ctd_coef_queue.sv  coefficient write queue
// ==============================================================
module ctd_coef_queue #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(push) - 5'(pop);
    end
  end

  assign head_valid = count != 5'd0;
  assign head_data  = entry[read_pointer];

  // ============================================================
  // Assertions
  // ============================================================
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !push || count < 5'(DEPTH) || pop);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !pop || head_valid);

endmodule
