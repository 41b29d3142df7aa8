// ==============================================================
// ctd_ctx.sv  Contexts, nonzero prediction and descriptor queues
// ==============================================================

module ctd_ctx #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   start_valid,
  input  logic [2:0]             start_slot,
  input  logic [11:0]            start_blocks,
  input  logic [GROUPS-1:0]      slot_active,
  input  logic [GROUPS-1:0]      slot_live,
  input  logic [GROUPS-1:0]      slot_clear,

  input  logic                   desc_valid,
  input  logic [2:0]             desc_slot,
  input  logic [127:0]           desc_data,
  output logic [GROUPS-1:0]      desc_taken,

  input  logic                   table_write,
  input  logic [7:0]             table_address,
  input  logic [127:0]           table_data,

  output logic [GROUPS-1:0]      next_coefficient,
  output logic [GROUPS-1:0]      count_ready,
  output logic [GROUPS-1:0]      count_error,
  output logic [3*GROUPS-1:0]    count_bands,
  output logic                   engine_idle,

  input  logic                   issue_valid,
  input  logic [GROUPS-1:0]      issue_grant,
  input  logic                   issue_count,
  input  logic [GROUPS-1:0]      s4_hot,

  input  logic                   s1_valid,
  input  logic [2:0]             s1_slot,
  input  logic                   s1_kill,
  output logic [5:0]             s1_cluster,

  input  logic [13:0]            s2_extra,

  input  logic                   s3_count,
  input  logic [4:0]             s3_symbol,
  output logic                   s3_block_done,
  output logic                   s3_next_coefficient,
  output logic                   s3_error,

  input  logic                   s4_valid,
  input  logic [2:0]             s4_slot,
  input  logic                   s4_count,
  input  logic                   s4_commit,
  input  logic                   s4_renorm,
  input  logic [7:0]             s4_value,
  output logic                   s4_large_after,
  output logic                   s4_large_direct,
  output logic                   s4_close,
  output logic [7:0]             s4_position,
  output logic [16:0]            s4_descriptor
);

  // ============================================================
  // Context tables
  // ============================================================
  function automatic logic [7:0] nonzero_context(input logic [5:0] n);
    if (n < 6'd2) begin
      return 8'd0;
    end else if (n < 6'd3) begin
      return 8'd31;
    end else if (n < 6'd5) begin
      return 8'd62;
    end else if (n < 6'd9) begin
      return 8'd93;
    end else if (n < 6'd13) begin
      return 8'd123;
    end else if (n < 6'd21) begin
      return 8'd152;
    end else if (n < 6'd37) begin
      return 8'd180;
    end else begin
      return 8'd206;
    end
  endfunction

  function automatic logic [4:0] frequency_context(input logic [5:0] q);
    if (q == 6'd0) begin
      return 5'd0;
    end else if (q < 6'd16) begin
      return 5'(q - 6'd1);
    end else if (q < 6'd32) begin
      return 5'd7 + 5'(q >> 1);
    end else begin
      return 5'd15 + 5'(q >> 2);
    end
  endfunction

  // Local context of a coefficient token, 37 and above
  function automatic logic [8:0] coefficient_local(input logic [7:0] remaining,
                                                   input logic [7:0] position,
                                                   input logic [1:0] size_log,
                                                   input logic       previous);
    logic [9:0]  rounded;
    logic [5:0]  n;
    logic [5:0]  q;
    rounded = 10'(remaining) + ((10'd1 << size_log) - 10'd1);
    n       = 6'(rounded >> size_log);
    q       = 6'(position >> size_log);
    return 9'd37 + {nonzero_context(n), 1'b0} + {3'd0, frequency_context(q), 1'b0} + 9'(previous);
  endfunction

  // Context of the first coefficient token after a count of nz. Its
  // scan position equals covered, so q is 1 and adds nothing.
  function automatic logic [8:0] first_local(input logic [7:0] nonzeros, input logic [1:0] size_log);
    logic [9:0]  rounded;
    logic [5:0]  n;
    logic        previous;
    rounded  = 10'(nonzeros) + ((10'd1 << size_log) - 10'd1);
    n        = 6'(rounded >> size_log);
    previous = 10'(nonzeros) <= (10'd4 << size_log);
    return 9'd37 + {nonzero_context(n), 1'b0} + 9'(previous);
  endfunction

  function automatic logic count_too_large(input logic [7:0] nonzeros, input logic [1:0] size_log);
    logic [9:0]  limit;
    limit = 10'd63 << size_log;
    return 10'(nonzeros) > limit;
  endfunction

  // ============================================================
  // Descriptor fields
  // ============================================================
  // Size 1 is 16 wide, size 2 is 16 tall, size 3 is both
  function automatic logic [1:0] size_log_of(input logic [1:0] size);
    return 2'(size[0]) + 2'(size[1]);
  endfunction

  function automatic logic descriptor_bad(input logic [13:0] fields);
    return (fields[13:12] == 2'd3)
         | (fields[10] & (fields[4:0] == 5'd31))
         | (fields[11] & (fields[9:5] == 5'd31));
  endfunction

  // Top-row memory word: slot * 24 + channel * 8 + (row % 2) * 4 + column / 8
  function automatic logic [6:0] count_word(input logic [2:0] slot,
                                            input logic [1:0] channel,
                                            input logic       row_odd,
                                            input logic [1:0] column_eighth);
    return 7'({slot, 4'b0000}) + 7'({slot, 3'b000}) + 7'({channel, row_odd, column_eighth});
  endfunction

  // ============================================================
  // Descriptor queues
  // ============================================================
  localparam int BEATS = 2;

  logic [16:0]  queue_entry    [GROUPS][BEATS][4];
  logic         queue_head     [GROUPS];
  logic [1:0]   queue_count    [GROUPS];
  logic [1:0]   queue_index    [GROUPS];
  logic [11:0]  blocks_to_take [GROUPS];

  logic [GROUPS-1:0]  take;
  logic [16:0]        queue_front [GROUPS];

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      queue_front[slot] = '0;
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int index = 0; index < 4; index++) begin
          if (queue_head[slot] == 1'(beat) && queue_index[slot] == 2'(index)) begin
            queue_front[slot] = queue_entry[slot][beat][index];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      logic  last_of_beat;
      last_of_beat = (queue_index[slot] == 2'd3) || (blocks_to_take[slot] == 12'd1);

      if (!rst_n || slot_clear[slot]) begin
        queue_head[slot]  <= 1'b0;
        queue_count[slot] <= '0;
        queue_index[slot] <= '0;
        desc_taken[slot]  <= 1'b0;
      end else begin
        desc_taken[slot] <= take[slot] & last_of_beat;
        if (start_valid && start_slot == 3'(slot)) begin
          queue_head[slot]  <= 1'b0;
          queue_index[slot] <= '0;
        end else if (take[slot]) begin
          queue_index[slot] <= last_of_beat ? 2'd0 : queue_index[slot] + 2'd1;
          if (last_of_beat) begin
            queue_head[slot] <= ~queue_head[slot];
          end
        end
        if (start_valid && start_slot == 3'(slot)) begin
          queue_count[slot] <= '0;
        end else begin
          queue_count[slot] <= queue_count[slot]
                             + 2'(desc_valid && desc_slot == 3'(slot) && slot_active[slot])
                             - 2'(take[slot] && last_of_beat);
        end
      end
    end
  end

  // Queue entries, a gate per slot and beat
  logic [GROUPS-1:0][BEATS-1:0]  queue_clk;

  for (genvar slot = 0; slot < GROUPS; slot++) begin : g_queue
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic [16:0]  beat_entry [4];

      ctd_clock_gate u_gate (
        .clk         (clk),
        .enable      (desc_valid && desc_slot == 3'(slot)
                      && (queue_head[slot] ^ queue_count[slot][0]) == 1'(beat)),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[slot][beat])
      );

      always_ff @(posedge queue_clk[slot][beat]) begin
        for (int index = 0; index < 4; index++) begin
          beat_entry[index] <= desc_data[32 * index +: 17];
        end
      end

      for (genvar index = 0; index < 4; index++) begin : g_index
        assign queue_entry[slot][beat][index] = beat_entry[index];
      end
    end
  end

  // ============================================================
  // Per-slot varblock state
  // ============================================================
  typedef enum logic [1:0] {
    COUNT_EMPTY   = 2'd0,
    COUNT_FORMING = 2'd1,
    COUNT_READY   = 2'd2,
    COUNT_BAD     = 2'd3
  } count_state_t;

  count_state_t  count_state         [GROUPS];
  logic [16:0]   count_descriptor    [GROUPS];
  logic [10:0]   count_context       [GROUPS];
  logic [16:0]   block_descriptor    [GROUPS];
  logic [7:0]    remaining           [GROUPS];
  logic [7:0]    position            [GROUPS];
  logic [11:0]   coefficient_context [GROUPS];
  logic          count_in_flight     [GROUPS];
  logic [7:0]    write_count         [GROUPS];

  logic               engine_form;
  logic               engine_reject;
  logic [2:0]         engine_slot;
  logic [4:0]         engine_column;
  logic [4:0]         engine_row;
  logic [1:0]         engine_size;
  logic [1:0]         engine_channel;
  logic [2:0]         engine_set;
  logic [8:0]         count_local;
  logic [GROUPS-1:0]  write_start;
  logic [GROUPS-1:0]  write_pending;
  logic               job_write;

  logic [11:0]  s4_context;
  logic [7:0]   s4_remaining_next;
  logic         s4_next_coefficient;
  logic [1:0]   s4_size_log;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      logic  issue_here;
      logic  commit_here;
      issue_here  = issue_valid && issue_grant[slot];
      commit_here = s4_commit && s4_slot == 3'(slot);

      if (!rst_n || slot_clear[slot] || (start_valid && start_slot == 3'(slot))) begin
        count_state[slot]      <= COUNT_EMPTY;
        count_in_flight[slot]  <= 1'b0;
        write_pending[slot]    <= 1'b0;
        next_coefficient[slot] <= 1'b0;
        remaining[slot]        <= '0;
        position[slot]         <= '0;
      end else begin
        // Count context from the prediction engine
        if (issue_here && issue_count) begin
          count_state[slot] <= COUNT_EMPTY;
        end else if (take[slot] && engine_reject) begin
          count_state[slot] <= COUNT_BAD;
        end else if (take[slot]) begin
          count_state[slot] <= COUNT_FORMING;
        end else if (engine_form && engine_slot == 3'(slot)) begin
          count_state[slot] <= COUNT_READY;
        end

        if (issue_here && issue_count) begin
          count_in_flight[slot] <= 1'b1;
        end else if ((s4_valid && s4_count && s4_slot == 3'(slot)) || (s1_kill && s1_slot == 3'(slot))) begin
          count_in_flight[slot] <= 1'b0;
        end

        if (commit_here && s4_count) begin
          write_pending[slot] <= 1'b1;
        end else if (write_start[slot]) begin
          write_pending[slot] <= 1'b0;
        end

        // Token results
        if (commit_here) begin
          next_coefficient[slot] <= s4_next_coefficient;
          remaining[slot]        <= s4_count ? s4_value : s4_remaining_next;
          position[slot]         <= s4_count ? (8'd1 << s4_size_log) : s4_position + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (s4_commit && s4_slot == 3'(slot)) begin
        coefficient_context[slot] <= s4_context;
      end
    end
  end

  // Descriptors and block counts, gated per slot
  // The issue grant and the take come late in the cycle, so these gates
  // open on register terms that each of those loads implies, and the
  // loads keep their own conditions.
  logic [GROUPS-1:0]  block_clk;
  logic [GROUPS-1:0]  take_clk;

  for (genvar slot = 0; slot < GROUPS; slot++) begin : g_descriptor
    logic [16:0]  block_desc;
    logic [11:0]  blocks_left;
    logic [16:0]  count_desc;

    ctd_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (count_state[slot] == COUNT_READY
                    && (s4_hot[slot] ? !s4_next_coefficient : !next_coefficient[slot])),
      .test_enable (scan_en),
      .gated_clk   (block_clk[slot])
    );

    ctd_clock_gate u_take_gate (
      .clk         (clk),
      .enable      (!rst_n || slot_clear[slot] || (start_valid && start_slot == 3'(slot))
                    || (slot_live[slot] && count_state[slot] == COUNT_EMPTY
                        && !count_in_flight[slot] && !write_pending[slot])),
      .test_enable (scan_en),
      .gated_clk   (take_clk[slot])
    );

    always_ff @(posedge block_clk[slot]) begin
      if (issue_valid && issue_grant[slot] && issue_count) begin
        block_desc <= count_descriptor[slot];
      end
    end

    always_ff @(posedge take_clk[slot]) begin
      if (!rst_n || slot_clear[slot]) begin
        blocks_left <= '0;
      end else if (start_valid && start_slot == 3'(slot)) begin
        blocks_left <= start_blocks;
      end else if (take[slot]) begin
        blocks_left <= blocks_left - 12'd1;
      end
      if (take[slot]) begin
        count_desc <= queue_front[slot];
      end
    end

    assign block_descriptor[slot] = block_desc;
    assign blocks_to_take[slot]   = blocks_left;
    assign count_descriptor[slot] = count_desc;
  end

  // Count writes, one gate for every slot
  // The commit settles late, so the gate opens on every count token in cycle 4.
  logic  write_clk;

  ctd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s4_valid && s4_count),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (s4_commit && s4_count && s4_slot == 3'(slot)) begin
        write_count[slot] <= s4_value;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      count_ready[slot] = count_state[slot] == COUNT_READY;
      count_error[slot] = count_state[slot] == COUNT_BAD;
      count_bands[3 * slot +: 3] = 3'd1 << size_log_of(count_descriptor[slot][11:10]);
    end
  end

  // ============================================================
  // Prediction engine
  // ============================================================
  // One slot at a time: its count writes, then the reads of the next
  // varblock's neighbours, so a prediction always sees the counts of
  // the varblock before it.
  typedef enum logic [2:0] {
    ENGINE_IDLE  = 3'd0,
    ENGINE_WRITE = 3'd1,
    ENGINE_TOP   = 3'd2,
    ENGINE_LEFT  = 3'd3,
    ENGINE_FORM  = 3'd4
  } engine_state_t;

  engine_state_t      engine_state;
  logic [3:0]         engine_steps;
  logic [7:0]         engine_count;
  logic [8:0]         engine_rounded;
  logic [5:0]         engine_value;
  logic [7:0]         engine_top;
  logic [2:0]         engine_pointer;
  logic [GROUPS-1:0]  job;
  logic [GROUPS-1:0]  job_masked;
  logic [GROUPS-1:0]  job_pick;
  logic [2:0]         job_slot;
  logic               job_any;

  logic               top_read;
  logic               top_write;
  logic [6:0]         top_read_address;
  logic [6:0]         top_write_address;
  logic [63:0]        top_write_data;
  logic [63:0]        top_write_mask;
  logic [63:0]        top_read_data;

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      job[slot] = slot_live[slot] & ~slot_clear[slot]
                & (write_pending[slot]
                   | ((count_state[slot] == COUNT_EMPTY) & ~count_in_flight[slot]
                      & (blocks_to_take[slot] != '0) & (queue_count[slot] != '0)));
      job_masked[slot] = job[slot] & (3'(slot) >= engine_pointer);
    end
  end

  // Round robin from the slot after the last job
  always_comb begin
    logic [GROUPS-1:0]  source;
    source   = (job_masked != '0) ? job_masked : job;
    job_pick = source & (~source + GROUPS'(1));
    job_any  = (engine_state == ENGINE_IDLE) && (job != '0);
    job_slot = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (job_pick[slot]) begin
        job_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      write_start[slot] = job_any && job_pick[slot] && write_pending[slot];
      take[slot]        = job_any && job_pick[slot] && !write_pending[slot];
    end
  end

  logic [16:0]  job_descriptor;
  logic [16:0]  job_write_descriptor;
  logic [7:0]   job_write_count;

  assign job_write = (job_pick & write_pending) != '0;

  always_comb begin
    job_descriptor       = queue_front[0];
    job_write_descriptor = block_descriptor[0];
    job_write_count      = write_count[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (job_slot == 3'(slot)) begin
        job_descriptor       = queue_front[slot];
        job_write_descriptor = block_descriptor[slot];
        job_write_count      = write_count[slot];
      end
    end
  end

  // Write steps: first row at the first column word, first row at the
  // next column word, then the same for the second row
  function automatic logic [3:0] write_steps(input logic [1:0] size, input logic [2:0] column_byte);
    logic split;
    split = size[0] & (column_byte == 3'd7);
    return {size[1] & split, size[1], split, 1'b1};
  endfunction

  logic         engine_cancel;
  logic [1:0]   step;
  logic [3:0]   steps_left;
  logic         step_row_odd;
  logic [4:0]   write_column;
  logic [7:0]   step_bytes;

  logic [7:0]   clear_any;

  assign clear_any     = 8'(slot_clear);
  assign engine_cancel = clear_any[engine_slot] | (start_valid & (start_slot == engine_slot));

  always_comb begin
    step = 2'd3;
    for (int index = 3; index >= 0; index--) begin
      if (engine_steps[index]) begin
        step = 2'(index);
      end
    end
  end

  assign steps_left   = engine_steps & ~(4'd1 << step);
  assign step_row_odd = engine_row[0] ^ step[1];
  assign write_column = engine_column + 5'(step[0]);

  // Bytes of the covered columns inside the word being written
  always_comb begin
    step_bytes = 8'd1 << write_column[2:0];
    if (engine_size[0] && !step[0] && (engine_column[2:0] != 3'd7)) begin
      step_bytes = step_bytes | (8'd2 << engine_column[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_IDLE;
      engine_pointer <= '0;
      engine_slot    <= '0;
      engine_steps   <= '0;
    end else if (engine_state != ENGINE_IDLE && engine_cancel) begin
      engine_state <= ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (job_any) begin
            engine_slot    <= job_slot;
            engine_pointer <= (job_slot == 3'(GROUPS - 1)) ? 3'd0 : job_slot + 3'd1;
            if (job_write) begin
              engine_state <= ENGINE_WRITE;
              engine_steps <= write_steps(job_write_descriptor[11:10], job_write_descriptor[2:0]);
            end else if (!descriptor_bad(job_descriptor[13:0])) begin
              engine_state <= ENGINE_TOP;
            end
          end
        end
        ENGINE_WRITE: begin
          engine_steps <= steps_left;
          if (steps_left == '0) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_TOP: begin
          engine_state <= ENGINE_LEFT;
        end
        ENGINE_LEFT: begin
          engine_state <= ENGINE_FORM;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_any) begin
      {engine_set, engine_channel, engine_size, engine_row, engine_column}
        <= job_write ? job_write_descriptor : job_descriptor;
      engine_count <= job_write_count;
    end
  end

  assign engine_reject = job_any && !job_write && descriptor_bad(job_descriptor[13:0]);
  assign engine_idle   = engine_state == ENGINE_IDLE;

  // ============================================================
  // Top-row memory
  // ============================================================
  logic [4:0]  left_column;

  assign left_column = engine_column - 5'd1;

  // Every block that the varblock covers gets (nz + covered - 1) >> log_covered
  assign engine_rounded    = 9'(engine_count) + 9'((9'd1 << size_log_of(engine_size)) - 9'd1);
  assign engine_value      = 6'(engine_rounded >> size_log_of(engine_size));
  assign top_write         = (engine_state == ENGINE_WRITE) && !engine_cancel;
  assign top_write_address = count_word(engine_slot, engine_channel, step_row_odd, write_column[4:3]);
  assign top_write_data    = {8{2'b00, engine_value}};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      top_write_mask[8 * index +: 8] = {8{step_bytes[index]}};
    end
  end

  always_comb begin
    top_read         = 1'b0;
    top_read_address = count_word(engine_slot, engine_channel, ~engine_row[0], engine_column[4:3]);
    if (engine_state == ENGINE_TOP) begin
      top_read = engine_row != '0;
    end else if (engine_state == ENGINE_LEFT) begin
      top_read         = engine_column != '0;
      top_read_address = count_word(engine_slot, engine_channel, engine_row[0], left_column[4:3]);
    end
  end

  ctd_sram_128x64_2p u_top_row (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (top_read),
    .raddr     (top_read_address),
    .rdata     (top_read_data),
    .wen       (top_write),
    .waddr     (top_write_address),
    .wdata     (top_write_data),
    .wmask     (top_write_mask)
  );

  // ============================================================
  // Count context
  // ============================================================
  logic [7:0]  engine_left;
  logic [8:0]  neighbour_sum;
  logic [7:0]  neighbour_mean;
  logic [7:0]  prediction;

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_LEFT) begin
      engine_top <= top_read_data[8 * engine_column[2:0] +: 8];
    end
  end

  assign engine_left    = top_read_data[8 * left_column[2:0] +: 8];
  assign neighbour_sum  = 9'(engine_top) + 9'(engine_left) + 9'd1;
  assign neighbour_mean = 8'(neighbour_sum >> 1);

  always_comb begin
    if (engine_row != '0 && engine_column != '0) begin
      prediction = neighbour_mean;
    end else if (engine_row != '0) begin
      prediction = engine_top;
    end else if (engine_column != '0) begin
      prediction = engine_left;
    end else begin
      prediction = 8'd32;
    end
  end

  assign count_local    = (prediction < 8'd8) ? 9'(prediction) : 9'd4 + 9'(prediction >> 1);
  assign engine_form    = (engine_state == ENGINE_FORM) && !engine_cancel;

  // Count contexts, one gate for every slot
  logic  form_clk;

  ctd_clock_gate u_form_gate (
    .clk         (clk),
    .enable      (engine_state == ENGINE_FORM),
    .test_enable (scan_en),
    .gated_clk   (form_clk)
  );

  always_ff @(posedge form_clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (engine_form && engine_slot == 3'(slot)) begin
        count_context[slot] <= {engine_set, count_local[7:0]};
      end
    end
  end

  // ============================================================
  // Issue: context map address
  // ============================================================
  logic [11:0]  slot_context [GROUPS];
  logic [11:0]  slot_count   [GROUPS];
  logic [11:0]  issue_context;
  logic [3:0]   s1_byte;
  logic [127:0] map_word;

  always_comb begin
    issue_context = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      // The local count never exceeds 131, so its bit 8 is not held
      slot_count[slot] = {count_context[slot][10:8], 1'b0, count_context[slot][7:0]};
      if (s4_hot[slot]) begin
        slot_context[slot] = s4_next_coefficient ? s4_context : slot_count[slot];
      end else begin
        slot_context[slot] = next_coefficient[slot] ? coefficient_context[slot] : slot_count[slot];
      end
      issue_context = issue_context | (issue_grant[slot] ? slot_context[slot] : 12'd0);
    end
  end

  ctd_sram_256x128 u_context_map (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (issue_valid | table_write),
    .we        (table_write),
    .addr      (table_write ? table_address : issue_context[11:4]),
    .wdata     (table_data),
    .rdata     (map_word)
  );

  always_ff @(posedge clk) begin
    s1_byte <= issue_context[3:0];
  end

  // ============================================================
  // Cycle 1: cluster select
  // ============================================================
  logic [7:0]   s2_remaining;
  logic [7:0]   s2_position;
  logic [16:0]  s2_descriptor;

  assign s1_cluster = map_word[8 * s1_byte +: 6];

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_remaining  <= remaining[0];
      s2_position   <= position[0];
      s2_descriptor <= block_descriptor[0];
      for (int slot = 1; slot < GROUPS; slot++) begin
        if (s1_slot == 3'(slot)) begin
          s2_remaining  <= remaining[slot];
          s2_position   <= position[slot];
          s2_descriptor <= block_descriptor[slot];
        end
      end
    end
  end

  // ============================================================
  // Cycle 2: next-context candidates
  // ============================================================
  // A coefficient token has two successors (zero or not). A count token
  // with extra bits has one for each renormalization outcome and each
  // extra-bit count from 4 to 7, and larger counts are errors.
  logic [1:0]   s2_size_log;
  logic [7:0]   s2_next_position;
  logic [8:0]   s2_zero_local;
  logic [8:0]   s2_nonzero_local;
  logic [1:0][3:0][8:0]  s2_count_local;
  logic [1:0][3:0]       s2_count_large;

  assign s2_size_log      = size_log_of(s2_descriptor[11:10]);
  assign s2_next_position = s2_position + 8'd1;
  assign s2_zero_local    = coefficient_local(s2_remaining, s2_next_position, s2_size_log, 1'b0);
  assign s2_nonzero_local = coefficient_local(s2_remaining - 8'd1, s2_next_position, s2_size_log, 1'b1);

  for (genvar after = 0; after < 2; after++) begin : g_after
    for (genvar extra = 0; extra < 4; extra++) begin : g_extra
      logic [6:0]  field;
      logic [7:0]  nonzeros;

      assign field                        = s2_extra[7 * after +: 7] & 7'((8'd16 << extra) - 8'd1);
      assign nonzeros                     = (8'd16 << extra) | 8'(field);
      assign s2_count_local[after][extra] = first_local(nonzeros, s2_size_log);
      assign s2_count_large[after][extra] = count_too_large(nonzeros, s2_size_log);
    end
  end

  logic [7:0]   s3_remaining;
  logic [7:0]   s3_position;
  logic [16:0]  s3_descriptor;
  logic         s3_last_nonzero;
  logic         s3_last_position;
  logic [8:0]   s3_zero_local;
  logic [8:0]   s3_nonzero_local;
  logic [1:0][3:0][8:0]  s3_count_local;
  logic [1:0][3:0]       s3_count_large;

  always_ff @(posedge clk) begin
    s3_remaining     <= s2_remaining;
    s3_position      <= s2_position;
    s3_descriptor    <= s2_descriptor;
    s3_last_nonzero  <= s2_remaining == 8'd1;
    s3_last_position <= s2_position == 8'((9'd64 << s2_size_log) - 9'd1);
    s3_zero_local    <= s2_zero_local;
    s3_nonzero_local <= s2_nonzero_local;
    s3_count_local   <= s2_count_local;
    s3_count_large   <= s2_count_large;
  end

  // ============================================================
  // Cycle 3: zero test and successor select
  // ============================================================
  logic         s3_zero;
  logic         s3_close;
  logic [1:0]   s3_size_log;
  logic [8:0]   s3_local_after;
  logic [8:0]   s3_local_direct;
  logic         s3_large_after;
  logic         s3_large_direct;
  logic [1:0]   s3_extra;

  // A varblock also closes at its last scan position, with nonzeros still left
  assign s3_zero     = s3_symbol == 5'd0;
  assign s3_close    = (!s3_zero && s3_last_nonzero) || s3_last_position;
  assign s3_size_log = size_log_of(s3_descriptor[11:10]);
  assign s3_extra    = s3_symbol[1:0];

  always_comb begin
    s3_large_after  = 1'b0;
    s3_large_direct = 1'b0;
    if (!s3_count) begin
      s3_local_after  = s3_zero ? s3_zero_local : s3_nonzero_local;
      s3_local_direct = s3_local_after;
    end else if (s3_symbol < 5'd16) begin
      s3_local_after  = first_local(8'(s3_symbol), s3_size_log);
      s3_local_direct = s3_local_after;
    end else begin
      s3_local_after  = s3_count_local[1][s3_extra];
      s3_local_direct = s3_count_local[0][s3_extra];
      s3_large_after  = s3_count_large[1][s3_extra];
      s3_large_direct = s3_count_large[0][s3_extra];
    end
  end

  // Counts with 8 or more extra bits exceed 252 and are errors
  assign s3_block_done       = s3_count ? s3_zero : s3_close;
  assign s3_next_coefficient = !s3_block_done;
  assign s3_error            = (s3_symbol > 5'd27) | (s3_count & (s3_symbol > 5'd19));

  logic [11:0]  s4_context_after;
  logic [11:0]  s4_context_direct;
  logic [16:0]  s4_descriptor_q;

  always_ff @(posedge clk) begin
    s4_context_after    <= {s3_descriptor[16:14], s3_local_after};
    s4_context_direct   <= {s3_descriptor[16:14], s3_local_direct};
    s4_large_after      <= s3_large_after;
    s4_large_direct     <= s3_large_direct;
    s4_next_coefficient <= s3_next_coefficient;
    s4_close            <= s3_close;
    s4_remaining_next   <= s3_zero ? s3_remaining : s3_remaining - 8'd1;
    s4_position         <= s3_position;
    s4_size_log         <= s3_size_log;
    s4_descriptor_q     <= s3_descriptor;
  end

  // ============================================================
  // Cycle 4: renormalization select
  // ============================================================
  assign s4_context    = s4_renorm ? s4_context_after : s4_context_direct;
  assign s4_descriptor = s4_descriptor_q;

endmodule
