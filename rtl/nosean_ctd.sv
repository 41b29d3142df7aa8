// ==============================================================
// nosean_ctd.sv  AC coefficient-token decoder top level
// ==============================================================
module nosean_ctd #(
  parameter int GROUPS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sec_valid,
  output logic          sec_ready,
  input  logic [127:0]  sec_data,
  output logic          sec_req_valid,
  input  logic          sec_req_ready,
  output logic [3:0]    sec_req_slot,
  output logic          sec_req_desc,
  output logic          coef0_valid,
  input  logic          coef0_ready,
  output logic          coef0_hdr,
  output logic          coef0_last,
  output logic [63:0]   coef0_data,
  output logic          coef1_valid,
  input  logic          coef1_ready,
  output logic          coef1_hdr,
  output logic          coef1_last,
  output logic [63:0]   coef1_data,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]   scan_out
);

  // ============================================================
  // Clocks and resets
  // ============================================================
  logic [3:0]  core_clk_group;

  // APB flops start on group 0, and the scan insertion step spreads
  // them over the other group clocks.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  apb_clk_group;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_core_reset_async;
  logic        apb_core_in_reset;

  ctd_clkrst u_clkrst (
    .clk                  (clk),
    .rst_n                (rst_n),
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .test_clk             (test_clk),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .core_clk_group       (core_clk_group),
    .apb_clk_group        (apb_clk_group),
    .core_rst_n           (core_rst_n),
    .apb_rst_n            (apb_rst_n),
    .apb_core_reset_async (apb_core_reset_async),
    .apb_core_in_reset    (apb_core_in_reset)
  );

  // ============================================================
  // Input unit
  // ============================================================
  logic [1:0]               start_valid;
  logic [1:0][2:0]          start_slot;
  logic [1:0][23:0]         start_bits;
  logic [1:0][11:0]         start_blocks;
  logic [1:0][15:0]         start_group;
  logic [1:0]               desc_valid;
  logic [1:0][2:0]          desc_slot;
  logic [127:0]             desc_data;
  logic [1:0][GROUPS-1:0]   desc_taken;
  logic [1:0][GROUPS-1:0]   word_req;
  logic [1:0][GROUPS-1:0]   word_grant;
  logic [1:0]               word_valid;
  logic [2:0]               word_slot;
  logic [63:0]              word_data;
  logic [1:0][GROUPS-1:0]   group_end;
  logic [1:0]               lane_idle;
  logic                     tab_valid_lane0;
  logic                     tab_valid_lane1;
  logic [1:0]               tab_mem;
  logic [10:0]              tab_addr;
  logic [127:0]             tab_data;
  logic                     abort;
  logic [7:0]               pass_id;
  logic                     tables_ready;
  logic                     in_idle;
  logic                     ev_header_error;
  logic                     ev_group_refused;
  logic                     ev_orphan;

  ctd_in #(
    .GROUPS (GROUPS)
  ) u_in (
    .clk              (core_clk_group[2]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .sec_valid        (sec_valid),
    .sec_ready        (sec_ready),
    .sec_data         (sec_data),
    .sec_req_valid    (sec_req_valid),
    .sec_req_ready    (sec_req_ready),
    .sec_req_slot     (sec_req_slot),
    .sec_req_desc     (sec_req_desc),
    .start_valid      (start_valid),
    .start_slot       (start_slot),
    .start_bits       (start_bits),
    .start_blocks     (start_blocks),
    .start_group      (start_group),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .desc_data        (desc_data),
    .desc_taken       (desc_taken),
    .word_req         (word_req),
    .word_grant       (word_grant),
    .word_valid       (word_valid),
    .word_slot        (word_slot),
    .word_data        (word_data),
    .group_end        (group_end),
    .lane_idle        (lane_idle),
    .tab_valid_lane0  (tab_valid_lane0),
    .tab_valid_lane1  (tab_valid_lane1),
    .tab_mem          (tab_mem),
    .tab_addr         (tab_addr),
    .tab_data         (tab_data),
    .abort            (abort),
    .pass_id          (pass_id),
    .tables_ready     (tables_ready),
    .in_idle          (in_idle),
    .ev_header_error  (ev_header_error),
    .ev_group_refused (ev_group_refused),
    .ev_orphan        (ev_orphan)
  );

  // ============================================================
  // Decode lanes
  // ============================================================
  logic        core_halt;
  logic [1:0]  group_error;
  logic [1:0]  token_issued;
  logic [1:0]  block_drained;

  ctd_lane #(
    .GROUPS (GROUPS)
  ) u_lane0 (
    .clk           (core_clk_group[0]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .halt          (core_halt),
    .pass_id       (pass_id),
    .abort         (abort),
    .start_valid   (start_valid[0]),
    .start_slot    (start_slot[0]),
    .start_bits    (start_bits[0]),
    .start_blocks  (start_blocks[0]),
    .start_group   (start_group[0]),
    .desc_valid    (desc_valid[0]),
    .desc_slot     (desc_slot[0]),
    .desc_data     (desc_data),
    .desc_taken    (desc_taken[0]),
    .word_req      (word_req[0]),
    .word_grant    (word_grant[0]),
    .word_valid    (word_valid[0]),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .group_end     (group_end[0]),
    .group_error   (group_error[0]),
    .idle          (lane_idle[0]),
    .token_issued  (token_issued[0]),
    .block_drained (block_drained[0]),
    .tab_valid     (tab_valid_lane0),
    .tab_mem       (tab_mem),
    .tab_addr      (tab_addr),
    .tab_data      (tab_data),
    .coef_valid    (coef0_valid),
    .coef_ready    (coef0_ready),
    .coef_hdr      (coef0_hdr),
    .coef_last     (coef0_last),
    .coef_data     (coef0_data)
  );

  ctd_lane #(
    .GROUPS (GROUPS)
  ) u_lane1 (
    .clk           (core_clk_group[1]),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .halt          (core_halt),
    .pass_id       (pass_id),
    .abort         (abort),
    .start_valid   (start_valid[1]),
    .start_slot    (start_slot[1]),
    .start_bits    (start_bits[1]),
    .start_blocks  (start_blocks[1]),
    .start_group   (start_group[1]),
    .desc_valid    (desc_valid[1]),
    .desc_slot     (desc_slot[1]),
    .desc_data     (desc_data),
    .desc_taken    (desc_taken[1]),
    .word_req      (word_req[1]),
    .word_grant    (word_grant[1]),
    .word_valid    (word_valid[1]),
    .word_slot     (word_slot),
    .word_data     (word_data),
    .group_end     (group_end[1]),
    .group_error   (group_error[1]),
    .idle          (lane_idle[1]),
    .token_issued  (token_issued[1]),
    .block_drained (block_drained[1]),
    .tab_valid     (tab_valid_lane1),
    .tab_mem       (tab_mem),
    .tab_addr      (tab_addr),
    .tab_data      (tab_data),
    .coef_valid    (coef1_valid),
    .coef_ready    (coef1_ready),
    .coef_hdr      (coef1_hdr),
    .coef_last     (coef1_last),
    .coef_data     (coef1_data)
  );

  // ============================================================
  // Status crossing
  // ============================================================
  logic         core_idle;
  logic         apb_control_write;
  logic         apb_halt;
  logic         apb_events_clear;
  logic [4:0]   apb_clear_mask;
  logic         apb_status_idle;
  logic         apb_status_tables_ready;
  logic [7:0]   apb_status_pass_id;
  logic [4:0]   apb_events;
  logic [31:0]  apb_tokens0;
  logic [31:0]  apb_tokens1;
  logic [31:0]  apb_blocks;
  logic         apb_snapshot_fresh;

  // STATUS.idle covers both lanes and the input unit
  assign core_idle = in_idle & lane_idle[0] & lane_idle[1];

  ctd_cdc u_cdc (
    .core_clk                (core_clk_group[3]),
    .scan_en                 (scan_en),
    .core_rst_n              (core_rst_n),
    .apb_clk                 (apb_clk_group[0]),
    .apb_rst_n               (apb_rst_n),
    .core_idle               (core_idle),
    .core_tables_ready       (tables_ready),
    .core_pass_id            (pass_id),
    .core_events             ({ev_orphan, ev_group_refused, group_error, ev_header_error}),
    .core_token0             (token_issued[0]),
    .core_token1             (token_issued[1]),
    .core_block0             (block_drained[0]),
    .core_block1             (block_drained[1]),
    .core_halt               (core_halt),
    .apb_core_reset_async    (apb_core_reset_async),
    .apb_core_in_reset       (apb_core_in_reset),
    .apb_control_write       (apb_control_write),
    .apb_halt                (apb_halt),
    .apb_events_clear        (apb_events_clear),
    .apb_clear_mask          (apb_clear_mask),
    .apb_status_idle         (apb_status_idle),
    .apb_status_tables_ready (apb_status_tables_ready),
    .apb_status_pass_id      (apb_status_pass_id),
    .apb_events              (apb_events),
    .apb_tokens0             (apb_tokens0),
    .apb_tokens1             (apb_tokens1),
    .apb_blocks              (apb_blocks),
    .apb_snapshot_fresh      (apb_snapshot_fresh)
  );

  // ============================================================
  // APB registers
  // ============================================================
  ctd_apb #(
    .GROUPS (GROUPS)
  ) u_apb (
    .clk                     (apb_clk_group[0]),
    .rst_n                   (apb_rst_n),
    .apb_psel                (apb_psel),
    .apb_penable             (apb_penable),
    .apb_pwrite              (apb_pwrite),
    .apb_paddr               (apb_paddr),
    .apb_pwdata              (apb_pwdata),
    .apb_prdata              (apb_prdata),
    .apb_pready              (apb_pready),
    .apb_pslverr             (apb_pslverr),
    .apb_core_in_reset       (apb_core_in_reset),
    .apb_control_write       (apb_control_write),
    .apb_halt                (apb_halt),
    .apb_events_clear        (apb_events_clear),
    .apb_clear_mask          (apb_clear_mask),
    .apb_status_idle         (apb_status_idle),
    .apb_status_tables_ready (apb_status_tables_ready),
    .apb_status_pass_id      (apb_status_pass_id),
    .apb_events              (apb_events),
    .apb_tokens0             (apb_tokens0),
    .apb_tokens1             (apb_tokens1),
    .apb_blocks              (apb_blocks),
    .apb_snapshot_fresh      (apb_snapshot_fresh)
  );

  // ============================================================
  // Scan ports
  // ============================================================
  // Chains and scan_in are connected by the scan insertion step
  assign scan_out = '0;

endmodule
