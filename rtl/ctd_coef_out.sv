// ==============================================================
// ctd_coef_out.sv  coefficient port beat buffer and skid register
// ==============================================================
module ctd_coef_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic        push_header,
  input  logic        push_last,
  input  logic [63:0] push_data,
  output logic [2:0]  level,
  output logic        holding,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_hdr,
  output logic        coef_last,
  output logic [63:0] coef_data,
  output logic        block_drained
);

  localparam int DEPTH = 4;

  // ============================================================
  // Beat buffer
  // ============================================================
  logic [65:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        send;
  logic [65:0] head;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[write_pointer] <= {push_header, push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push_valid);
      read_pointer  <= read_pointer + 2'(send);
      count         <= count + 3'(push_valid) - 3'(send);
    end
  end

  assign head  = entry[read_pointer];
  assign level = count;

  // ============================================================
  // Skid and port registers
  // ============================================================
  // The buffer hands a beat over whenever the skid register is
  // empty, without looking at coef_ready. The port register takes
  // the skid beat first, so coef_ready only steers the two loads.
  logic        out_valid;
  logic [65:0] out_beat;
  logic        skid_valid;
  logic [65:0] skid_beat;
  logic        out_load;

  assign send     = count != 3'd0 && !skid_valid;
  assign out_load = !out_valid || coef_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid || send;
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  // Port register reset so that no port bit is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else if (out_load && skid_valid) begin
      out_beat <= skid_beat;
    end else if (out_load && send) begin
      out_beat <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && send) begin
      skid_beat <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_drained <= 1'b0;
    end else begin
      block_drained <= out_valid && coef_ready && out_beat[64];
    end
  end

  assign coef_valid = out_valid;
  assign coef_hdr   = out_beat[65];
  assign coef_last  = out_beat[64];
  assign coef_data  = out_beat[63:0];
  assign holding    = count != 3'd0 || skid_valid || out_valid;

  // ============================================================
  // Assertions
  // ============================================================
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !push_valid || count < 3'(DEPTH) || send);

endmodule
