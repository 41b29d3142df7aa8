// ==============================================================
// ctd_apb.sv  APB slave and register map
// ==============================================================

module ctd_apb #(
  parameter int GROUPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // only bits 5:0 are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        apb_core_in_reset,
  output logic        apb_control_write,
  output logic        apb_halt,
  output logic        apb_events_clear,
  output logic [4:0]  apb_clear_mask,
  input  logic        apb_status_idle,
  input  logic        apb_status_tables_ready,
  input  logic [7:0]  apb_status_pass_id,
  input  logic [4:0]  apb_events,
  input  logic [31:0] apb_tokens0,
  input  logic [31:0] apb_tokens1,
  input  logic [31:0] apb_blocks,
  input  logic        apb_snapshot_fresh
);

  // --------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_EVENTS  = 12'h00C;
  localparam logic [11:0] ADDR_TOKENS0 = 12'h010;
  localparam logic [11:0] ADDR_TOKENS1 = 12'h014;
  localparam logic [11:0] ADDR_BLOCKS  = 12'h018;
  localparam logic [11:0] ADDR_CONFIG  = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h4E43_5401;
  localparam logic [3:0]  LANES        = 4'd2;

  logic        control_halt;
  logic        core_reset_event;
  logic        core_idle;
  logic        core_tables_ready;
  logic [7:0]  core_pass_id;
  logic [4:0]  core_events;
  logic [31:0] core_tokens0;
  logic [31:0] core_tokens1;
  logic [31:0] core_blocks;
  logic        ready_delay;
  logic        writable;
  logic        mapped;
  logic        access_error;
  logic        transfer_done;
  logic        transfer_pending;
  logic        write_done;
  logic [31:0] read_value;

  // --------------------------------------------------------------
  // Core-domain copies
  // --------------------------------------------------------------

  // The copies are masked here as well, so that every core-domain field
  // reads zero from the first cycle in which STATUS.core_in_reset reads 1.
  assign core_idle         = apb_status_idle & ~apb_core_in_reset;
  assign core_tables_ready = apb_status_tables_ready & ~apb_core_in_reset;
  assign core_pass_id      = apb_core_in_reset ? 8'd0 : apb_status_pass_id;
  assign core_events       = apb_core_in_reset ? 5'd0 : apb_events;
  assign core_tokens0      = apb_core_in_reset ? 32'd0 : apb_tokens0;
  assign core_tokens1      = apb_core_in_reset ? 32'd0 : apb_tokens1;
  assign core_blocks       = apb_core_in_reset ? 32'd0 : apb_blocks;

  // --------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------

  always_comb begin
    mapped     = 1'b1;
    writable   = 1'b0;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        writable   = 1'b1;
        read_value = {31'd0, control_halt};
      end
      ADDR_STATUS: begin
        read_value = {16'd0, core_pass_id, 5'd0, apb_core_in_reset, core_tables_ready, core_idle};
      end
      ADDR_EVENTS: begin
        writable   = 1'b1;
        read_value = {26'd0, core_reset_event, core_events};
      end
      ADDR_TOKENS0: begin
        read_value = core_tokens0;
      end
      ADDR_TOKENS1: begin
        read_value = core_tokens1;
      end
      ADDR_BLOCKS: begin
        read_value = core_blocks;
      end
      ADDR_CONFIG: begin
        read_value = {24'd0, LANES, 4'(GROUPS)};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_error = !mapped || (apb_pwrite && !writable);

  // --------------------------------------------------------------
  // Transfer
  // --------------------------------------------------------------

  // Read data and error are registered in the setup phase, and again in
  // every wait cycle, so they are valid whenever pready is high.
  assign transfer_done    = apb_psel && apb_penable && apb_pready;
  assign transfer_pending = apb_psel && !transfer_done;
  assign write_done       = transfer_done && apb_pwrite && !access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= 1'b0;
      apb_pready  <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      // Ready two cycles after reset at the earliest, and only once the
      // copies hold a snapshot taken since. A core in reset needs none.
      ready_delay <= 1'b1;
      apb_pready  <= apb_pready || (ready_delay && (apb_snapshot_fresh || apb_core_in_reset));
      if (transfer_pending && !apb_pwrite && !access_error)
        apb_prdata <= read_value;
      else
        apb_prdata <= 32'd0;
      apb_pslverr <= transfer_pending && access_error;
    end
  end

  // --------------------------------------------------------------
  // CONTROL and EVENTS
  // --------------------------------------------------------------

  // The write pulses leave in the access cycle itself, so a read that
  // follows a clear at once already sees the cleared bits.
  assign apb_control_write = write_done && apb_paddr == ADDR_CONTROL;
  assign apb_events_clear  = write_done && apb_paddr == ADDR_EVENTS;
  assign apb_clear_mask    = apb_pwdata[4:0];
  assign apb_halt          = control_halt;

  // core_reset stays set while the core is in reset, even against a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_halt     <= 1'b0;
      core_reset_event <= 1'b0;
    end else begin
      if (apb_control_write)
        control_halt <= apb_pwdata[0];
      core_reset_event <= apb_core_in_reset || (core_reset_event && !(apb_events_clear && apb_pwdata[5]));
    end
  end

endmodule
