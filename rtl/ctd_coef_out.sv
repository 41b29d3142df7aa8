// ==============================================================
// ctd_coef_out.sv  coefficient port register and beat store
// ==============================================================
module ctd_coef_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic        push_header,
  input  logic        push_last,
  input  logic [63:0] push_data,
  output logic        holding,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_hdr,
  output logic        coef_last,
  output logic [63:0] coef_data,
  output logic        block_drained
);

  // ============================================================
  // Port register and store
  // ============================================================
  // The port register holds the oldest beat and the store the next
  // two. The source pushes only against room that it counts itself,
  // so coef_ready steers the port register load and nothing else.
  logic [65:0] store [2];
  logic        store_write;
  logic        store_read;
  logic [1:0]  store_count;
  logic        out_valid;
  logic [65:0] out_beat;
  logic        out_load;
  logic        take_store;
  logic        push_to_out;
  logic        push_to_store;

  assign out_load      = !out_valid || coef_ready;
  assign take_store    = out_load && store_count != 2'd0;
  assign push_to_out   = push_valid && out_load && store_count == 2'd0;
  assign push_to_store = push_valid && !push_to_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      store_write <= 1'b0;
      store_read  <= 1'b0;
      store_count <= '0;
    end else begin
      if (out_load) begin
        out_valid <= store_count != 2'd0 || push_valid;
      end
      store_write <= store_write ^ push_to_store;
      store_read  <= store_read ^ take_store;
      store_count <= store_count + 2'(push_to_store) - 2'(take_store);
    end
  end

  // The data bits are reset too, so that no port bit is unknown
  // after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else if (take_store) begin
      out_beat <= store[store_read];
    end else if (push_to_out) begin
      out_beat <= {push_header, push_last, push_data};
    end
  end

  // Store. The gate opens on every push and push_to_store still
  // selects the load, to keep coef_ready off the gate's enable.
  logic store_clk;

  ctd_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (push_to_store) begin
      store[store_write] <= {push_header, push_last, push_data};
    end
  end

  // Drained block pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_drained <= 1'b0;
    end else begin
      block_drained <= out_valid && coef_ready && out_beat[64];
    end
  end

  assign holding    = out_valid || store_count != 2'd0;
  assign coef_valid = out_valid;
  assign coef_hdr   = out_beat[65];
  assign coef_last  = out_beat[64];
  assign coef_data  = out_beat[63:0];

  // ============================================================
  // Assertions
  // ============================================================
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !push_to_store || store_count < 2'd2 || take_store);

endmodule
