// ==============================================================
// ctd_lane.sv  Decode lane, slot scheduler and token loop
// ==============================================================

module ctd_lane #(
  parameter int GROUPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               halt,
  input  logic [7:0]         pass_id,
  // verilator lint_off SYMRSVDWORD
  input  logic               abort,
  // verilator lint_on SYMRSVDWORD
  input  logic               start_valid,
  input  logic [2:0]         start_slot,
  input  logic [23:0]        start_bits,
  input  logic [11:0]        start_blocks,
  input  logic [15:0]        start_group,
  input  logic               desc_valid,
  input  logic [2:0]         desc_slot,
  input  logic [127:0]       desc_data,
  output logic [GROUPS-1:0]  desc_taken,
  output logic [GROUPS-1:0]  word_req,
  input  logic [GROUPS-1:0]  word_grant,
  input  logic               word_valid,
  input  logic [2:0]         word_slot,
  input  logic [63:0]        word_data,
  output logic [GROUPS-1:0]  group_end,
  output logic               group_error,
  output logic               idle,
  output logic               token_issued,
  output logic               block_drained,
  input  logic               tab_valid,
  input  logic [1:0]         tab_mem,
  input  logic [10:0]        tab_addr,
  input  logic [127:0]       tab_data,
  output logic               coef_valid,
  input  logic               coef_ready,
  output logic               coef_hdr,
  output logic               coef_last,
  output logic [63:0]        coef_data
);

  localparam logic [31:0] FINAL_STATE = 32'h0013_0000;
  localparam logic [4:0]  BANDS       = 5'd16;

  // The top-row memory holds 24 words per slot in 128 words
  assert property (@(posedge clk) GROUPS <= 5);

  // ============================================================
  // Input registers
  // ============================================================
  logic          halt_q;
  logic          abort_q;
  logic          abort_late;
  logic          table_valid_q;
  logic [1:0]    table_memory_q;
  logic [10:0]   table_address_q;
  logic [127:0]  table_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_q        <= 1'b0;
      abort_q       <= 1'b0;
      abort_late    <= 1'b0;
      table_valid_q <= 1'b0;
    end else begin
      halt_q        <= halt;
      abort_q       <= abort;
      abort_late    <= abort_q;
      table_valid_q <= tab_valid;
    end
  end

  logic  table_clk;

  ctd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (tab_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_memory_q  <= tab_mem;
    table_address_q <= tab_addr;
    table_data_q    <= tab_data;
  end

  // ============================================================
  // Slot control
  // ============================================================
  logic [GROUPS-1:0]  active;
  logic [GROUPS-1:0]  loaded;
  logic [GROUPS-1:0]  ending;
  logic [GROUPS-1:0]  end_error;
  logic [GROUPS-1:0]  live;
  logic [GROUPS-1:0]  slot_clear;
  logic [11:0]        blocks_left [GROUPS];
  logic [15:0]        group_id    [GROUPS];

  logic [GROUPS-1:0]  end_set;
  logic [GROUPS-1:0]  end_set_error;
  logic [GROUPS-1:0]  end_pick;
  logic [GROUPS-1:0]  load_pick;
  logic               load_valid;
  logic [2:0]         load_slot;
  logic [31:0]        load_state;
  logic               load_short;

  assign live = active & ~ending;

  // Ended groups leave one per cycle, so group_error names exactly one
  assign end_pick   = ending & (~ending + GROUPS'(1));
  assign slot_clear = abort_q ? {GROUPS{1'b1}} : end_pick;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (!rst_n || slot_clear[slot]) begin
        active[slot]    <= 1'b0;
        loaded[slot]    <= 1'b0;
        ending[slot]    <= 1'b0;
        end_error[slot] <= 1'b0;
      end else if (start_valid && start_slot == 3'(slot)) begin
        active[slot]    <= 1'b1;
        loaded[slot]    <= 1'b0;
        ending[slot]    <= 1'b0;
        end_error[slot] <= 1'b0;
      end else begin
        if (load_pick[slot]) begin
          loaded[slot] <= 1'b1;
        end
        if (end_set[slot] && !ending[slot]) begin
          ending[slot]    <= 1'b1;
          end_error[slot] <= end_set_error[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_end   <= '0;
      group_error <= 1'b0;
    end else begin
      group_end   <= abort_q ? '0 : end_pick;
      group_error <= !abort_q && ((end_pick & end_error) != '0);
    end
  end

  // ============================================================
  // State load
  // ============================================================
  logic [GROUPS-1:0]  state_present;
  logic [GROUPS-1:0]  load_candidate;

  assign load_candidate = live & ~loaded & state_present;
  assign load_pick      = abort_q ? '0 : (load_candidate & (~load_candidate + GROUPS'(1)));
  assign load_valid     = load_pick != '0;

  always_comb begin
    load_slot = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (load_pick[slot]) begin
        load_slot = 3'(slot);
      end
    end
  end

  // ============================================================
  // Token loop control
  // ============================================================
  logic               s1_valid;
  logic [2:0]         s1_slot;
  logic               s1_count;
  logic [2:0]         s1_bands;
  logic               s1_kill;
  logic               s2_valid;
  logic [2:0]         s2_slot;
  logic               s2_count;
  logic [2:0]         s2_bands;
  logic               s3_valid;
  logic [2:0]         s3_slot;
  logic               s3_count;
  logic [2:0]         s3_bands;
  logic               s4_valid;
  logic [2:0]         s4_slot;
  logic               s4_count;
  logic [2:0]         s4_bands;
  logic               s4_continue;
  logic               s4_last;
  logic               s4_next_coefficient;
  logic               s4_early_error;
  logic               s4_error;
  logic               s4_commit;

  logic               issue_valid;
  logic [GROUPS-1:0]  issue_grant;
  logic [2:0]         issue_slot;
  logic               issue_count;
  logic [2:0]         issue_bands;

  logic [4:0]         s3_symbol;
  logic               s3_block_done;
  logic               s3_next_coefficient;
  logic               s3_error;
  logic               s3_window_ok;
  logic               s3_last;
  logic               s4_renorm;
  logic               s4_final_ok;
  logic               s4_past_end_after;
  logic               s4_past_end_direct;
  logic               s4_large_after;
  logic               s4_large_direct;
  logic               s4_error_after;
  logic               s4_error_direct;
  logic [15:0]        s4_value;

  logic [7:0]  live_any;

  assign live_any = 8'(live);
  assign s1_kill  = s1_valid & ~live_any[s1_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || abort_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid & ~s1_kill;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot  <= issue_slot;
    s1_count <= issue_count;
    s1_bands <= issue_bands;
    s2_slot  <= s1_slot;
    s2_count <= s1_count;
    s2_bands <= s1_bands;
    s3_slot  <= s2_slot;
    s3_count <= s2_count;
    s3_bands <= s2_bands;
    s4_slot  <= s3_slot;
    s4_count <= s3_count;
    s4_bands <= s3_bands;
  end

  // The slot may issue again in cycle 4 only if nothing known by cycle 3 stops it
  logic  s3_blocks_done;

  always_comb begin
    s3_blocks_done = blocks_left[0] == '0;
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s3_slot == 3'(slot)) begin
        s3_blocks_done = blocks_left[slot] == '0;
      end
    end
  end

  assign s3_last = s3_block_done & s3_blocks_done;

  always_ff @(posedge clk) begin
    s4_continue         <= s3_valid & ~s3_last & ~s3_error & s3_window_ok;
    s4_last             <= s3_last;
    s4_next_coefficient <= s3_next_coefficient;
    s4_early_error      <= s3_error;
  end

  // Both error outcomes are formed before the renormalization test settles
  assign s4_error_after  = s4_early_error | s4_past_end_after | (s4_count & s4_large_after);
  assign s4_error_direct = s4_early_error | s4_past_end_direct | (s4_count & s4_large_direct);
  assign s4_error        = s4_renorm ? s4_error_after : s4_error_direct;
  assign s4_commit       = s4_valid & ~s4_error & ~abort_q;

  // Group ends from the loop, the state load and the descriptor checks
  logic [GROUPS-1:0]  in_loop;
  logic [GROUPS-1:0]  busy;
  logic [GROUPS-1:0]  next_coefficient;
  logic [GROUPS-1:0]  count_ready;
  logic [GROUPS-1:0]  count_error;
  logic [3*GROUPS-1:0] count_bands;

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      in_loop[slot] = s4_valid && s4_slot == 3'(slot);
      busy[slot]    = (s1_valid && s1_slot == 3'(slot))
                    | (s2_valid && s2_slot == 3'(slot))
                    | (s3_valid && s3_slot == 3'(slot));

      end_set[slot]       = 1'b0;
      end_set_error[slot] = 1'b0;
      if (in_loop[slot] && !abort_q && (s4_error || s4_last)) begin
        end_set[slot]       = 1'b1;
        end_set_error[slot] = s4_error | ~s4_final_ok;
      end else if (load_pick[slot] && (load_short || blocks_left[slot] == '0)) begin
        end_set[slot]       = 1'b1;
        end_set_error[slot] = load_short | (load_state != FINAL_STATE);
      end else if (live[slot] && loaded[slot] && !busy[slot] && !in_loop[slot]
                   && !next_coefficient[slot] && count_error[slot]) begin
        end_set[slot]       = 1'b1;
        end_set_error[slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (!rst_n) begin
        blocks_left[slot] <= '0;
      end else if (start_valid && start_slot == 3'(slot)) begin
        blocks_left[slot] <= start_blocks;
      end else if (issue_valid && issue_grant[slot] && issue_count) begin
        blocks_left[slot] <= blocks_left[slot] - 12'd1;
      end
    end
  end

  // Group ids, one gate for every slot
  logic  group_id_clk;

  ctd_clock_gate u_group_id_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .gated_clk   (group_id_clk)
  );

  always_ff @(posedge group_id_clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (start_slot == 3'(slot)) begin
        group_id[slot] <= start_group;
      end
    end
  end

  // ============================================================
  // Band reservation
  // ============================================================
  // Reserved from a count token's issue until the coefficient unit
  // releases the varblock, or until the count token is dropped. Drops
  // are returned one cycle late, which only delays admission. The sum
  // is formed for every need that the issue can add, so the scheduler
  // only selects it.
  logic [4:0]  band_used;
  logic        release_valid;
  logic [2:0]  release_bands;
  logic [3:0]  drop_bands;
  logic [5:0]  band_base;
  logic [5:0]  band_next [4];
  logic [1:0]  band_add;
  logic        fit_one;
  logic        fit_two;
  logic        fit_four;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_q) begin
      drop_bands <= '0;
    end else begin
      drop_bands <= ((s1_kill && s1_count) ? 4'(s1_bands) : 4'd0)
                  + ((s4_valid && s4_count && s4_error) ? 4'(s4_bands) : 4'd0);
    end
  end

  assign band_base = 6'(band_used)
                   - (release_valid ? 6'(release_bands) : 6'd0)
                   - 6'(drop_bands);

  always_comb begin
    for (int need = 0; need < 3; need++) begin
      band_next[need] = band_base + (6'd1 << need);
    end
    band_next[3] = band_base;
  end

  // The need is one-hot (1, 2 or 4), so its upper bits index the sum
  assign band_add = (issue_valid && issue_count) ? issue_bands[2:1] : 2'd3;

  // Releases of varblocks dropped by an abort may follow the reset of the count
  always_ff @(posedge clk) begin
    if (!rst_n || abort_q) begin
      band_used <= '0;
    end else begin
      band_used <= band_next[band_add][5] ? 5'd0 : band_next[band_add][4:0];
    end
  end

  assign fit_one  = band_used <= BANDS - 5'd1;
  assign fit_two  = band_used <= BANDS - 5'd2;
  assign fit_four = band_used <= BANDS - 5'd4;

  // ============================================================
  // Scheduler
  // ============================================================
  logic [GROUPS-1:0]  window_ok;
  logic [GROUPS-1:0]  count_ok;
  logic [GROUPS-1:0]  is_count;
  logic [GROUPS-1:0]  ready;
  logic [GROUPS-1:0]  ready_masked;
  logic [GROUPS-1:0]  ready_source;
  logic [2:0]         round_robin;
  logic               stall;

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      count_ok[slot] = count_ready[slot]
                     & ((count_bands[3 * slot] & fit_one)
                      | (count_bands[3 * slot + 1] & fit_two)
                      | (count_bands[3 * slot + 2] & fit_four));
      if (in_loop[slot]) begin
        is_count[slot] = ~s4_next_coefficient;
        ready[slot]    = s4_continue & (s4_next_coefficient | count_ok[slot]);
      end else begin
        is_count[slot] = ~next_coefficient[slot];
        ready[slot]    = live[slot] & loaded[slot] & ~busy[slot] & window_ok[slot]
                       & (next_coefficient[slot] | count_ok[slot]);
      end
      ready_masked[slot] = ready[slot] & (3'(slot) >= round_robin);
    end
  end

  assign ready_source = (ready_masked != '0) ? ready_masked : ready;
  assign issue_grant  = ready_source & (~ready_source + GROUPS'(1));
  assign issue_valid  = (ready != '0) & ~halt_q & ~stall & ~abort_q;

  always_comb begin
    issue_slot  = '0;
    issue_count = 1'b0;
    issue_bands = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (issue_grant[slot]) begin
        issue_slot  = 3'(slot);
        issue_count = is_count[slot];
        issue_bands = count_bands[3 * slot +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (issue_valid) begin
      round_robin <= (issue_slot == 3'(GROUPS - 1)) ? 3'd0 : issue_slot + 3'd1;
    end
  end

  // ============================================================
  // Units
  // ============================================================
  logic [GROUPS-1:0]  word_in_flight;
  logic [5:0]         s1_cluster;
  logic [13:0]        s2_extra;
  logic [15:0]        s4_bits;
  logic               engine_idle;

  ctd_bitrd #(
    .GROUPS (GROUPS)
  ) u_bitrd (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_bits     (start_bits),
    .slot_live      (live),
    .word_req       (word_req),
    .word_grant     (word_grant),
    .word_valid     (word_valid),
    .word_slot      (word_slot),
    .word_data      (word_data),
    .word_in_flight (word_in_flight),
    .window_ok      (window_ok),
    .state_present  (state_present),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_state     (load_state),
    .load_short     (load_short),
    .s1_valid       (s1_valid),
    .s1_slot        (s1_slot),
    .s2_extra       (s2_extra),
    .s3_slot        (s3_slot),
    .s3_symbol      (s3_symbol),
    .s3_window_ok   (s3_window_ok),
    .s4_valid       (s4_valid),
    .s4_slot        (s4_slot),
    .s4_renorm      (s4_renorm),
    .s4_bits        (s4_bits),
    .s4_value           (s4_value),
    .s4_past_end_after  (s4_past_end_after),
    .s4_past_end_direct (s4_past_end_direct)
  );

  ctd_rans #(
    .GROUPS (GROUPS)
  ) u_rans (
    .clk           (clk),
    .test_mode     (test_mode),
    .table_write   (table_valid_q && table_memory_q == 2'd0),
    .table_address (table_address_q),
    .table_data    (table_data_q[38:0]),
    .load_valid    (load_valid),
    .load_slot     (load_slot),
    .load_state    (load_state),
    .s1_valid      (s1_valid),
    .s1_slot       (s1_slot),
    .s1_cluster    (s1_cluster),
    .s3_symbol     (s3_symbol),
    .s4_valid      (s4_valid),
    .s4_slot       (s4_slot),
    .s4_bits       (s4_bits),
    .s4_renorm     (s4_renorm),
    .s4_final_ok   (s4_final_ok)
  );

  logic         s4_close;
  logic [7:0]   s4_position;
  logic [16:0]  s4_descriptor;

  ctd_ctx #(
    .GROUPS (GROUPS)
  ) u_ctx (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .start_valid         (start_valid),
    .start_slot          (start_slot),
    .start_blocks        (start_blocks),
    .slot_active         (active),
    .slot_live           (live),
    .slot_clear          (slot_clear),
    .desc_valid          (desc_valid),
    .desc_slot           (desc_slot),
    .desc_data           (desc_data),
    .desc_taken          (desc_taken),
    .table_write         (table_valid_q && table_memory_q == 2'd1),
    .table_address       (table_address_q[7:0]),
    .table_data          (table_data_q),
    .next_coefficient    (next_coefficient),
    .count_ready         (count_ready),
    .count_error         (count_error),
    .count_bands         (count_bands),
    .engine_idle         (engine_idle),
    .issue_valid         (issue_valid),
    .issue_grant         (issue_grant),
    .issue_count         (issue_count),
    .s4_hot              (in_loop),
    .s1_valid            (s1_valid),
    .s1_slot             (s1_slot),
    .s1_kill             (s1_kill),
    .s1_cluster          (s1_cluster),
    .s2_extra            (s2_extra),
    .s3_count            (s3_count),
    .s3_symbol           (s3_symbol),
    .s3_block_done       (s3_block_done),
    .s3_next_coefficient (s3_next_coefficient),
    .s3_error            (s3_error),
    .s4_valid            (s4_valid),
    .s4_slot             (s4_slot),
    .s4_count            (s4_count),
    .s4_commit           (s4_commit),
    .s4_renorm           (s4_renorm),
    .s4_value            (s4_value[7:0]),
    .s4_large_after      (s4_large_after),
    .s4_large_direct     (s4_large_direct),
    .s4_close            (s4_close),
    .s4_position         (s4_position),
    .s4_descriptor       (s4_descriptor)
  );

  // ============================================================
  // Token events to the coefficient unit
  // ============================================================
  logic         event_open;
  logic         event_coefficient;
  logic         event_cut;
  logic [2:0]   event_slot;
  logic [31:0]  event_descriptor;
  logic [8:0]   event_nonzeros;
  logic [15:0]  event_group;
  logic [7:0]   event_position;
  logic [15:0]  event_value;
  logic         event_close;
  logic         coef_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_q) begin
      event_open        <= 1'b0;
      event_coefficient <= 1'b0;
      event_cut         <= 1'b0;
    end else begin
      event_open        <= s4_valid & s4_count & ~s4_error;
      event_coefficient <= s4_valid & ~s4_count & ~s4_error;
      event_cut         <= s4_valid & ~s4_count & s4_error;
    end
  end

  // Signed value (u >> 1) ^ -(u & 1)
  logic [15:0]  s4_group;

  always_comb begin
    s4_group = group_id[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s4_slot == 3'(slot)) begin
        s4_group = group_id[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    event_slot       <= s4_slot;
    event_descriptor <= {15'd0, s4_descriptor};
    event_nonzeros   <= {1'b0, s4_value[7:0]};
    event_group      <= s4_group;
    event_position   <= s4_position;
    event_value      <= {s4_value[0], s4_value[15:1] ^ {15{s4_value[0]}}};
    event_close      <= s4_close;
  end

  ctd_coef #(
    .GROUPS (GROUPS)
  ) u_coef (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .pass_id       (pass_id),
    .abort         (abort_late),
    .open_valid    (event_open),
    .open_slot     (event_slot),
    .open_desc     (event_descriptor),
    .open_nz       (event_nonzeros),
    .open_group    (event_group),
    .coef_in_valid (event_coefficient),
    .coef_in_slot  (event_slot),
    .coef_in_k     (event_position),
    .coef_in_value (event_value),
    .coef_in_close (event_close),
    .cut_valid     (event_cut),
    .cut_slot      (event_slot),
    .release_valid (release_valid),
    .release_bands (release_bands),
    .stall         (stall),
    .busy          (coef_busy),
    .block_drained (block_drained),
    .order_we      (table_valid_q && table_memory_q == 2'd2),
    .order_addr    (table_address_q[7:0]),
    .order_wdata   (table_data_q[63:0]),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_hdr      (coef_hdr),
    .coef_last     (coef_last),
    .coef_data     (coef_data)
  );

  // ============================================================
  // Status
  // ============================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle         <= 1'b0;
      token_issued <= 1'b0;
    end else begin
      idle         <= (active == '0) & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid
                    & ~event_open & ~event_coefficient & ~event_cut & ~coef_busy
                    & (word_in_flight == '0) & engine_idle & ~abort_q & ~abort_late;
      // A token issued after its group ended in cycle 4 is dropped in cycle 1 and not counted
      token_issued <= s1_valid & ~s1_kill;
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  logic [GROUPS-1:0]  issued_one;
  logic [GROUPS-1:0]  issued_two;
  logic [GROUPS-1:0]  issued_three;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_one   <= '0;
      issued_two   <= '0;
      issued_three <= '0;
    end else begin
      issued_one   <= issue_valid ? issue_grant : '0;
      issued_two   <= issued_one;
      issued_three <= issued_two;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !issue_valid || ((issue_grant & (issued_one | issued_two | issued_three)) == '0));

  assert property (@(posedge clk) disable iff (!rst_n) band_used <= BANDS);

endmodule
