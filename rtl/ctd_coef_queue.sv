// ==============================================================
// ctd_coef_queue.sv  coefficient write queue, three pushes per cycle
// ==============================================================
module ctd_coef_queue #(
  parameter int WIDTH = 35
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic [2:0]            push_valid,
  input  logic [2:0][WIDTH-1:0] push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic [3:0]       write_slot [3];
  logic [1:0]       push_count;

  // ============================================================
  // Push placement
  // ============================================================
  // Valid pushes take consecutive entries in port order, so that
  // events of one cycle keep the order coefficient, cut, open.
  always_comb begin
    write_slot[0] = write_pointer;
    write_slot[1] = write_pointer + 4'(push_valid[0]);
    write_slot[2] = write_pointer + 4'(push_valid[0]) + 4'(push_valid[1]);
    push_count    = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid[0] && write_slot[0] == 4'(i)) begin
        entry[i] <= push_data[0];
      end else if (push_valid[1] && write_slot[1] == 4'(i)) begin
        entry[i] <= push_data[1];
      end else if (push_valid[2] && write_slot[2] == 4'(i)) begin
        entry[i] <= push_data[2];
      end
    end
  end

  // ============================================================
  // Pointers
  // ============================================================
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push_count);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(push_count) - 5'(pop);
    end
  end

  assign head_valid = count != 5'd0;
  assign head_data  = entry[read_pointer];

  // ============================================================
  // Assertions
  // ============================================================
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || flush)
    count + 5'(push_count) - 5'(pop) <= 5'(DEPTH));

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n || flush)
    !pop || head_valid);

endmodule
