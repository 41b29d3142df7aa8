// ==============================================================
// ctd_reset_sync.sv  Reset synchronizer, asynchronous assert
// ==============================================================

module ctd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // inactive in scan shift
  assign rst_n_sync = stage2 | test_mode;

endmodule
