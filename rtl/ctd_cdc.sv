// ==============================================================
// ctd_cdc.sv  Control and status crossings between core and APB
// ==============================================================

module ctd_cdc (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        core_idle,
  input  logic        core_tables_ready,
  input  logic [7:0]  core_pass_id,
  input  logic [4:0]  core_events,
  input  logic        core_token0,
  input  logic        core_token1,
  input  logic        core_block0,
  input  logic        core_block1,
  output logic        core_halt,

  input  logic        apb_core_reset_async,
  input  logic        apb_core_in_reset,
  input  logic        apb_control_write,
  input  logic        apb_halt,
  input  logic        apb_events_clear,
  input  logic [4:0]  apb_clear_mask,
  output logic        apb_status_idle,
  output logic        apb_status_tables_ready,
  output logic [7:0]  apb_status_pass_id,
  output logic [4:0]  apb_events,
  output logic [31:0] apb_tokens0,
  output logic [31:0] apb_tokens1,
  output logic [31:0] apb_blocks,
  output logic        apb_snapshot_fresh
);

  // APB side of the control and clear requests
  logic        apb_control_request;
  logic        apb_halt_hold;
  logic        apb_clear_request;
  logic [4:0]  apb_clear_hold;

  // APB side of the snapshot handshake
  logic        apb_snapshot_ack;

  // Core side of the snapshot handshake
  logic        core_snapshot_request;
  logic        core_snapshot_idle;
  logic        core_snapshot_tables_ready;
  logic [7:0]  core_snapshot_pass_id;
  logic [4:0]  core_snapshot_events;
  logic [31:0] core_snapshot_tokens0;
  logic [31:0] core_snapshot_tokens1;
  logic [31:0] core_snapshot_blocks;
  logic        core_snapshot_clear_ack;

  // ==============================================================
  // Core domain
  // ==============================================================

  logic        core_idle_reg;
  logic        core_tables_ready_reg;
  logic [7:0]  core_pass_id_reg;
  logic [4:0]  core_events_reg;
  logic [1:0]  core_token_reg;
  logic [1:0]  core_block_reg;
  logic [1:0]  core_block_step;
  logic [31:0] core_tokens0;
  logic [31:0] core_tokens1;
  logic [31:0] core_blocks;
  logic [4:0]  core_sticky;
  logic        core_control_request_sync;
  logic        core_control_ack;
  logic        core_clear_request_sync;
  logic        core_clear_ack;
  logic [4:0]  core_clear_mask;
  logic        core_snapshot_ack_sync;
  logic        core_snapshot_run;
  logic        core_snapshot_take;

  // --------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_idle_reg         <= 1'b0;
      core_tables_ready_reg <= 1'b0;
      core_pass_id_reg      <= 8'd0;
      core_events_reg       <= 5'd0;
      core_token_reg        <= 2'd0;
      core_block_reg        <= 2'd0;
    end else begin
      core_idle_reg         <= core_idle;
      core_tables_ready_reg <= core_tables_ready;
      core_pass_id_reg      <= core_pass_id;
      core_events_reg       <= core_events;
      core_token_reg        <= {core_token1, core_token0};
      core_block_reg        <= {core_block1, core_block0};
    end
  end

  // --------------------------------------------------------------
  // Counters and sticky events
  // --------------------------------------------------------------

  ctd_sync u_clear_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_clear_request),
    .q     (core_clear_request_sync)
  );

  // The mask is applied once, on the rising request, while the APB side
  // holds it stable.
  assign core_clear_mask = (core_clear_request_sync && !core_clear_ack) ? apb_clear_hold : 5'd0;

  assign core_block_step = {1'b0, core_block_reg[0]} + {1'b0, core_block_reg[1]};

  // An event in the same cycle as its clear leaves the bit set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_tokens0   <= 32'd0;
      core_tokens1   <= 32'd0;
      core_blocks    <= 32'd0;
      core_sticky    <= 5'd0;
      core_clear_ack <= 1'b0;
    end else begin
      core_tokens0   <= core_tokens0 + {31'd0, core_token_reg[0]};
      core_tokens1   <= core_tokens1 + {31'd0, core_token_reg[1]};
      core_blocks    <= core_blocks + {30'd0, core_block_step};
      core_sticky    <= (core_sticky & ~core_clear_mask) | core_events_reg;
      core_clear_ack <= core_clear_request_sync;
    end
  end

  // --------------------------------------------------------------
  // CONTROL receive
  // --------------------------------------------------------------

  ctd_sync u_control_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_control_request),
    .q     (core_control_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_control_ack <= 1'b0;
      core_halt        <= 1'b0;
    end else begin
      core_control_ack <= core_control_request_sync;
      if (core_control_request_sync && !core_control_ack)
        core_halt <= apb_halt_hold;
    end
  end

  // --------------------------------------------------------------
  // Status snapshot send
  // --------------------------------------------------------------

  // Left without reset, so that after a core reset the request waits for
  // the APB side to return to zero rather than restarting on its own.
  ctd_sync u_snapshot_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (apb_snapshot_ack),
    .q     (core_snapshot_ack_sync)
  );

  // Zero from the first edge in reset to the first edge after it, so the
  // held words keep their last value while the core registers reset
  always_ff @(posedge core_clk) begin
    core_snapshot_run <= core_rst_n;
  end

  // A new snapshot is taken as soon as the APB side has captured the last
  assign core_snapshot_take = core_snapshot_run && core_snapshot_request == core_snapshot_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_snapshot_request <= 1'b0;
    else if (core_snapshot_take)
      core_snapshot_request <= ~core_snapshot_request;
  end

  assert property (@(posedge core_clk) !core_rst_n || core_snapshot_request == $past(core_snapshot_request) || $past(core_snapshot_request == core_snapshot_ack_sync));

  // Held data, read by the APB side two APB edges after the request
  // toggles at the earliest, so its path needs a maximum delay of one APB
  // period.
  logic        core_snapshot_clk;

  ctd_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (core_snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk) begin
    core_snapshot_idle         <= core_idle_reg;
    core_snapshot_tables_ready <= core_tables_ready_reg;
    core_snapshot_pass_id      <= core_pass_id_reg;
    core_snapshot_events       <= core_sticky;
    core_snapshot_tokens0      <= core_tokens0;
    core_snapshot_tokens1      <= core_tokens1;
    core_snapshot_blocks       <= core_blocks;
    core_snapshot_clear_ack    <= core_clear_ack;
  end

  // ==============================================================
  // APB domain
  // ==============================================================

  logic        apb_link_rst_n;
  logic        apb_snapshot_rst_n;
  logic        apb_control_ack_sync;
  logic        apb_control_queued;
  logic        apb_control_send;
  logic [4:0]  apb_clear_queued;
  logic        apb_clear_send;
  logic [4:0]  apb_clear_pending;
  logic        apb_snapshot_request_sync;
  logic        apb_snapshot_capture;
  logic        apb_snapshot_seen;
  logic        apb_snapshot_clear_ack;
  logic [4:0]  apb_snapshot_events;

  // The core-side handshake state restarts with the core, so the APB side
  // of every crossing restarts with it too. The snapshot handshake ignores
  // the APB reset, so that a reset of APB alone cannot cut a capture short
  // or leave the copies without a value. It takes the synchronized core
  // reset, which cannot meet a capture's setup window.
  assign apb_link_rst_n     = apb_rst_n & ~apb_core_reset_async;
  assign apb_snapshot_rst_n = ~apb_core_in_reset;

  // --------------------------------------------------------------
  // CONTROL send
  // --------------------------------------------------------------

  // The request is a level that returns to zero after the acknowledge. A
  // toggle would change when the APB domain alone is reset, and the core
  // would then take the reset value of CONTROL.
  ctd_sync u_control_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_link_rst_n),
    .d     (core_control_ack),
    .q     (apb_control_ack_sync)
  );

  assign apb_control_send = apb_control_queued && !apb_control_request && !apb_control_ack_sync;

  // A core reset queues CONTROL, so the core takes it again on release
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_control_request <= 1'b0;
      apb_control_queued  <= 1'b0;
    end else if (apb_core_reset_async) begin
      apb_control_request <= 1'b0;
      apb_control_queued  <= 1'b1;
    end else begin
      if (apb_control_request && apb_control_ack_sync)
        apb_control_request <= 1'b0;
      else if (apb_control_send)
        apb_control_request <= 1'b1;
      apb_control_queued <= (apb_control_queued && !apb_control_send) || apb_control_write;
    end
  end

  // Held data, left without reset so that an APB reset cannot change it
  // while the core samples it. It leaves on the same edge as the request,
  // so its path into the core needs a maximum delay of one core period.
  always_ff @(posedge apb_clk) begin
    if (apb_control_send)
      apb_halt_hold <= apb_halt;
  end

  assert property (@(posedge apb_clk) !apb_control_request || !$past(apb_control_request) || apb_halt_hold == $past(apb_halt_hold));

  // --------------------------------------------------------------
  // EVENTS clear send
  // --------------------------------------------------------------

  // The acknowledge returns inside the snapshot, so the snapshot that
  // completes a clear was taken after the core applied it. No clear starts
  // before the first snapshot, which may still carry an acknowledge from
  // before a reset.
  assign apb_clear_send = (apb_clear_queued != 5'd0) && !apb_clear_request && !apb_snapshot_clear_ack && apb_snapshot_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_link_rst_n) begin
      apb_clear_request <= 1'b0;
      apb_clear_queued  <= 5'd0;
    end else begin
      if (apb_clear_request && apb_snapshot_clear_ack)
        apb_clear_request <= 1'b0;
      else if (apb_clear_send)
        apb_clear_request <= 1'b1;
      apb_clear_queued <= (apb_clear_send ? 5'd0 : apb_clear_queued) | (apb_events_clear ? apb_clear_mask : 5'd0);
    end
  end

  // held like the CONTROL data
  always_ff @(posedge apb_clk) begin
    if (apb_clear_send)
      apb_clear_hold <= apb_clear_queued;
  end

  assert property (@(posedge apb_clk) !apb_clear_request || !$past(apb_clear_request) || apb_clear_hold == $past(apb_clear_hold));

  // Bits being cleared read as zero until the snapshot that completes
  // their clear arrives
  assign apb_clear_pending = apb_clear_queued | ((apb_clear_request && !apb_snapshot_clear_ack) ? apb_clear_hold : 5'd0);
  assign apb_events        = apb_snapshot_events & ~apb_clear_pending;

  // --------------------------------------------------------------
  // Status snapshot receive
  // --------------------------------------------------------------

  ctd_sync u_snapshot_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_snapshot_rst_n),
    .d     (core_snapshot_request),
    .q     (apb_snapshot_request_sync)
  );

  assign apb_snapshot_capture = apb_snapshot_request_sync != apb_snapshot_ack;

  always_ff @(posedge apb_clk) begin
    if (!apb_snapshot_rst_n) begin
      apb_snapshot_ack       <= 1'b0;
      apb_snapshot_seen      <= 1'b0;
      apb_snapshot_clear_ack <= 1'b0;
    end else if (apb_snapshot_capture) begin
      apb_snapshot_ack       <= apb_snapshot_request_sync;
      apb_snapshot_seen      <= 1'b1;
      apb_snapshot_clear_ack <= core_snapshot_clear_ack;
    end
  end

  // The copies take the synchronized core reset. The asynchronous one could
  // meet the setup window, and each bit would then resolve on its own.
  always_ff @(posedge apb_clk) begin
    if (apb_core_in_reset) begin
      apb_snapshot_events     <= 5'd0;
      apb_status_idle         <= 1'b0;
      apb_status_tables_ready <= 1'b0;
      apb_status_pass_id      <= 8'd0;
      apb_tokens0             <= 32'd0;
      apb_tokens1             <= 32'd0;
      apb_blocks              <= 32'd0;
    end else if (apb_snapshot_capture) begin
      apb_snapshot_events     <= core_snapshot_events;
      apb_status_idle         <= core_snapshot_idle;
      apb_status_tables_ready <= core_snapshot_tables_ready;
      apb_status_pass_id      <= core_snapshot_pass_id;
      apb_tokens0             <= core_snapshot_tokens0;
      apb_tokens1             <= core_snapshot_tokens1;
      apb_blocks              <= core_snapshot_blocks;
    end
  end

  // A snapshot captured since the APB reset ended, which the slave waits
  // for before its first access
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_snapshot_fresh <= 1'b0;
    else if (apb_snapshot_capture)
      apb_snapshot_fresh <= 1'b1;
  end

endmodule
