// ==============================================================
// ctd_clkrst.sv  Clocks, resets and the shift phase generator
// ==============================================================

module ctd_clkrst (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] core_clk_group,
  output logic [3:0] apb_clk_group,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       apb_core_reset_async,
  output logic       apb_core_in_reset
);

  logic       phase_clk;
  logic [1:0] settle_count;
  logic       phase_run;
  logic [1:0] phase;
  logic [3:0] phase_enable;
  logic [3:0] shift_clk;
  logic       core_released_apb;

  // --------------------------------------------------------------
  // Shift phase generator
  // --------------------------------------------------------------

  ctd_clock_mux u_phase_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (phase_clk)
  );

  // Not scanned and not reset. The load while scan_en is 0 defines it
  // within one clock, and the counter then waits four test_clk cycles
  // before group 0 is enabled.
  always_ff @(posedge phase_clk) begin
    if (!scan_en) begin
      settle_count <= 2'd0;
      phase_run    <= 1'b0;
      phase        <= 2'd0;
    end else if (!phase_run) begin
      settle_count <= settle_count + 2'd1;
      phase_run    <= settle_count == 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Gating with scan_en keeps every enable low from the first edge, even
  // before the load has defined the counter.
  always_comb begin
    for (int group = 0; group < 4; group++)
      phase_enable[group] = scan_en & phase_run & (phase == 2'(group));
  end

  ctd_clock_gate u_phase_gate0 (
    .clk         (phase_clk),
    .enable      (phase_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[0])
  );

  ctd_clock_gate u_phase_gate1 (
    .clk         (phase_clk),
    .enable      (phase_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[1])
  );

  ctd_clock_gate u_phase_gate2 (
    .clk         (phase_clk),
    .enable      (phase_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[2])
  );

  ctd_clock_gate u_phase_gate3 (
    .clk         (phase_clk),
    .enable      (phase_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (shift_clk[3])
  );

  assert property (@(posedge phase_clk) (phase_enable & (phase_enable - 4'd1)) == 4'd0);

  // --------------------------------------------------------------
  // Core group clocks
  // --------------------------------------------------------------

  ctd_clock_mux u_core_mux0 (
    .clk0    (clk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (core_clk_group[0])
  );

  ctd_clock_mux u_core_mux1 (
    .clk0    (clk),
    .clk1    (shift_clk[1]),
    .select  (test_mode),
    .clk_out (core_clk_group[1])
  );

  ctd_clock_mux u_core_mux2 (
    .clk0    (clk),
    .clk1    (shift_clk[2]),
    .select  (test_mode),
    .clk_out (core_clk_group[2])
  );

  ctd_clock_mux u_core_mux3 (
    .clk0    (clk),
    .clk1    (shift_clk[3]),
    .select  (test_mode),
    .clk_out (core_clk_group[3])
  );

  // --------------------------------------------------------------
  // APB group clocks
  // --------------------------------------------------------------

  ctd_clock_mux u_apb_mux0 (
    .clk0    (apb_pclk),
    .clk1    (shift_clk[0]),
    .select  (test_mode),
    .clk_out (apb_clk_group[0])
  );

  ctd_clock_mux u_apb_mux1 (
    .clk0    (apb_pclk),
    .clk1    (shift_clk[1]),
    .select  (test_mode),
    .clk_out (apb_clk_group[1])
  );

  ctd_clock_mux u_apb_mux2 (
    .clk0    (apb_pclk),
    .clk1    (shift_clk[2]),
    .select  (test_mode),
    .clk_out (apb_clk_group[2])
  );

  ctd_clock_mux u_apb_mux3 (
    .clk0    (apb_pclk),
    .clk1    (shift_clk[3]),
    .select  (test_mode),
    .clk_out (apb_clk_group[3])
  );

  // --------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------

  ctd_reset_sync u_core_reset_sync (
    .clk         (core_clk_group[3]),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  ctd_reset_sync u_apb_reset_sync (
    .clk         (apb_clk_group[0]),
    .rst_n_async (apb_presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n)
  );

  // Fed from the pin, like the core synchronizer. At the planned clock
  // ratio the APB domain sees the release after the core has left reset,
  // and the crossings also tolerate the opposite order.
  ctd_reset_sync u_core_reset_to_apb (
    .clk         (apb_clk_group[0]),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_released_apb)
  );

  assign apb_core_reset_async = ~core_released_apb;

  // The assertion above follows rst_n at once, so only the handshake side
  // of the crossings takes it. The read data and the core_reset event see
  // it two stages later, where a falling rst_n cannot meet their setup
  // window. Left without reset, so that it follows the core through an
  // APB reset.
  ctd_sync u_core_in_reset_sync (
    .clk   (apb_clk_group[0]),
    .rst_n (1'b1),
    .d     (apb_core_reset_async),
    .q     (apb_core_in_reset)
  );

endmodule
