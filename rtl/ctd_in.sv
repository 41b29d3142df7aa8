// ==============================================================
// ctd_in.sv  input unit: record parser, buffer and slot dispatch
// ==============================================================
module ctd_in #(
  parameter int GROUPS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic                    sec_valid,
  output logic                    sec_ready,
  input  logic [127:0]            sec_data,
  output logic                    sec_req_valid,
  input  logic                    sec_req_ready,
  output logic [3:0]              sec_req_slot,
  output logic                    sec_req_desc,
  output logic [1:0]              start_valid,
  output logic [1:0][2:0]         start_slot,
  output logic [1:0][23:0]        start_bits,
  output logic [1:0][11:0]        start_blocks,
  output logic [1:0][15:0]        start_group,
  output logic [1:0]              desc_valid,
  output logic [1:0][2:0]         desc_slot,
  output logic [127:0]            desc_data,
  input  logic [1:0][GROUPS-1:0]  desc_taken,
  input  logic [1:0][GROUPS-1:0]  word_req,
  output logic [1:0][GROUPS-1:0]  word_grant,
  output logic [1:0]              word_valid,
  output logic [2:0]              word_slot,
  output logic [63:0]             word_data,
  input  logic [1:0][GROUPS-1:0]  group_end,
  input  logic [1:0]              lane_idle,
  output logic                    tab_valid_lane0,
  output logic                    tab_valid_lane1,
  output logic [1:0]              tab_mem,
  output logic [10:0]             tab_addr,
  output logic [127:0]            tab_data,
  output logic                    abort,
  output logic [7:0]              pass_id,
  output logic                    tables_ready,
  output logic                    in_idle,
  output logic                    ev_header_error,
  output logic                    ev_group_refused,
  output logic                    ev_orphan
);

  localparam int SLOTS    = 2 * GROUPS;
  localparam int REQUESTS = 2 * SLOTS;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_DISCARD,
    PARSE_HOLD,
    PARSE_TABLE,
    PARSE_DATA,
    PARSE_DESC
  } parse_state_t;

  // Slot i is lane i / GROUPS, slot i % GROUPS. Its code {lane, slot}
  // is the header slot field and the upper buffer address, so the
  // buffer holds two fixed chunk spaces per slot.
  function automatic logic [3:0] slot_code(input int index);
    slot_code = {1'(index / GROUPS), 3'(index % GROUPS)};
  endfunction

  // ============================================================
  // Lane inputs
  // ============================================================
  logic [SLOTS-1:0]  word_req_q;
  logic [SLOTS-1:0]  group_end_q;
  logic [SLOTS-1:0]  desc_taken_q;
  logic [1:0]        lane_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_req_q   <= '0;
      group_end_q  <= '0;
      desc_taken_q <= '0;
      lane_idle_q  <= '0;
    end else begin
      word_req_q   <= word_req;
      group_end_q  <= group_end;
      desc_taken_q <= desc_taken;
      lane_idle_q  <= lane_idle;
    end
  end

  // ============================================================
  // Section port
  // ============================================================
  parse_state_t   state_q;
  logic           sec_ready_q;
  logic           awake_q;
  logic [127:0]   beat_q;
  logic           beat_new_q;
  logic           beat_late_q;
  logic           header_new_q;
  logic           hold_kind_q;
  logic [7:1]     header_flags_q;
  logic           header_expected;
  logic           hold_kind;
  logic           payload_state;
  logic           release_now;
  logic           sec_ready_next;
  logic           header_next;
  logic           discard_next;
  logic           port_hold;
  logic           hold_ready;

  assign header_expected = (state_q == PARSE_HEADER) | (state_q == PARSE_DISCARD);
  assign payload_state   = (state_q == PARSE_TABLE) | (state_q == PARSE_DATA) | (state_q == PARSE_DESC);

  // Pass and table headers stop the stream until the lanes are idle
  always_comb begin
    hold_kind = 1'b0;
    if (state_q == PARSE_HEADER) begin
      hold_kind = (beat_q[111:108] != 4'd0) & (beat_q[111:108] <= 4'd4);
    end else if (state_q == PARSE_DISCARD) begin
      hold_kind = beat_q[111:108] == 4'd1;
    end
  end

  // Ready is high at most every other cycle, since every beat takes
  // two cycles of the buffer write port or the table write path. Before
  // a header it waits for the beat to be presented, so that a pass or
  // table header stays at the port until the lanes are idle.
  assign sec_ready_next = awake_q & ~sec_ready_q
                        & ~(beat_new_q & header_expected & hold_kind)
                        & ~(header_new_q & hold_kind_q)
                        & ((state_q != PARSE_HOLD) | release_now)
                        & (~header_next | (sec_valid & (~port_hold | hold_ready)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_q      <= 1'b0;
      sec_ready_q  <= 1'b0;
      beat_new_q   <= 1'b0;
      beat_late_q  <= 1'b0;
      header_new_q <= 1'b0;
      hold_kind_q  <= 1'b0;
    end else begin
      awake_q      <= 1'b1;
      sec_ready_q  <= sec_ready_next;
      beat_new_q   <= sec_valid & sec_ready_q;
      beat_late_q  <= beat_new_q & payload_state;
      header_new_q <= beat_new_q & header_expected;
      hold_kind_q  <= beat_new_q & header_expected & hold_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (sec_ready_q) begin
      beat_q <= sec_data;
    end
  end

  // A copy of a beat that stays presented, so that the full header
  // check of a held header runs from a register and not from the pins.
  // The copy loads in every cycle without a transfer, whether or not a
  // beat is presented, so that no port drives the clock gate's enable.
  logic           peek_valid_q;
  logic [127:0]   peek_q;
  logic           peek_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid_q <= 1'b0;
    end else begin
      peek_valid_q <= sec_valid & ~sec_ready_q;
    end
  end

  ctd_clock_gate u_peek_gate (
    .clk         (clk),
    .enable      (~sec_ready_q),
    .test_enable (scan_en),
    .gated_clk   (peek_clk)
  );

  always_ff @(posedge peek_clk) begin
    peek_q <= sec_data;
  end

  // The synchronized reset asserts between clock edges. It also gates
  // the port strobes directly, to hold them low from that moment.
  assign sec_ready = sec_ready_q & rst_n;

  // ============================================================
  // Header check
  // ============================================================
  // Flag k is set when the beat is a valid header of kind k
  function automatic logic [7:1] header_flags(input logic [127:0] beat);
    logic [3:0]   kind;
    logic [11:0]  length;
    logic         lanes_ok;
    logic         slot_ok;
    logic         zero_95_56;
    logic         zero_95_18;
    logic         zero_15_8;
    logic [12:0]  dist_end;
    logic [12:0]  map_end;
    logic [12:0]  order_end;
    logic [7:1]   flags;

    kind       = beat[111:108];
    length     = beat[107:96];
    lanes_ok   = beat[17:16] != 2'b00;
    slot_ok    = 32'(beat[2:0]) < GROUPS;
    zero_95_56 = beat[95:56] == '0;
    zero_95_18 = zero_95_56 & (beat[55:18] == '0);
    zero_15_8  = beat[15:8] == '0;

    // Last table word plus one, in pairs where a beat carries two words
    dist_end  = 13'(beat[10:1]) + 13'(length);
    map_end   = 13'(beat[7:0]) + 13'(length);
    order_end = 13'(beat[7:1]) + 13'(length);

    flags    = '0;
    flags[1] = (length == 12'd0) & zero_95_18 & (beat[17:16] == '0);
    flags[2] = (length != 12'd0) & (dist_end <= 13'd1024) & zero_95_18
             & (beat[15:11] == '0) & ~beat[0] & lanes_ok;
    flags[3] = (length != 12'd0) & (map_end <= 13'd256) & zero_95_18 & zero_15_8 & lanes_ok;
    flags[4] = (length != 12'd0) & (order_end <= 13'd128) & zero_95_18 & zero_15_8
             & ~beat[0] & lanes_ok;
    flags[5] = (length == 12'd0) & zero_95_56 & slot_ok & (beat[27:9] != '0)
             & (beat[39:28] != '0) & (beat[39:28] <= 12'd3072);
    flags[6] = (length == 12'd2) & zero_95_18 & (beat[17:4] == '0) & slot_ok;
    flags[7] = (length == 12'd1) & zero_95_18 & (beat[17:4] == '0) & slot_ok;
    for (int k = 1; k <= 7; k++) begin
      flags[k] = flags[k] & (beat[127:112] == 16'hC7D5) & (kind == 4'(k));
    end
    return flags;
  endfunction

  logic [1:0]  head_lanes;
  logic [7:1]  head_flags;
  logic [7:1]  peek_flags;
  logic        port_marked;
  logic [3:0]  port_kind;

  assign head_lanes = beat_q[17:16];
  assign head_flags = header_flags(beat_q);
  assign peek_flags = header_flags(peek_q);

  // Marker and kind of the presented beat, the only header fields
  // decoded straight from the pins
  assign port_marked = sec_valid & (sec_data[127:112] == 16'hC7D5);
  assign port_kind   = sec_data[111:108];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_flags_q <= '0;
    end else if (beat_new_q && header_expected) begin
      header_flags_q <= head_flags;
    end
  end

  // ============================================================
  // Slot lookups for the header and the open record
  // ============================================================
  logic [SLOTS-1:0]  head_select;
  logic [SLOTS-1:0]  record_select;
  logic [3:0]        record_code_q;

  logic [SLOTS-1:0]  slot_next_valid;
  logic [SLOTS-1:0]  slot_current;
  logic [SLOTS-1:0]  slot_ended;
  logic [SLOTS-1:0]  slot_chunk_expected;
  logic [SLOTS-1:0]  slot_desc_expected;
  logic [SLOTS-1:0]  slot_fill_entry;

  logic              head_next_valid;
  logic              head_ended;
  logic              head_chunk_expected;
  logic              head_desc_expected;
  logic              head_fill_entry;

  for (genvar i = 0; i < SLOTS; i++) begin : g_select
    assign head_select[i]   = beat_q[3:0] == slot_code(i);
    assign record_select[i] = record_code_q == slot_code(i);
  end

  assign head_next_valid     = |(slot_next_valid & head_select);
  assign head_ended          = |(slot_ended & head_select);
  assign head_chunk_expected = |(slot_chunk_expected & head_select);
  assign head_desc_expected  = |(slot_desc_expected & head_select);
  assign head_fill_entry     = |(slot_fill_entry & head_select);

  // ============================================================
  // Record sequencer
  // ============================================================
  logic [10:0]  beats_left_q;
  logic         record_keep_q;
  logic         record_answer_q;
  logic         record_entry_q;
  logic         record_beat_q;
  logic         table_pair_q;
  logic [1:0]   table_lanes_q;
  logic [1:0]   table_mem_q;
  logic [10:0]  table_address_q;

  logic         header_now;
  logic         abort_now;
  logic         abort_done_q;
  logic         pipes_empty;
  logic         record_end_now;
  logic         tables_complete;
  logic         start_accept_now;

  assign header_now       = header_new_q & (state_q == PARSE_HEADER);
  assign abort_now        = (state_q == PARSE_DISCARD) & peek_valid_q & peek_flags[1]
                          & ~abort_done_q & pipes_empty;
  assign record_end_now   = beat_late_q & (beats_left_q == '0);
  assign start_accept_now = header_now & header_flags_q[5] & tables_complete & ~head_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= PARSE_HEADER;
      beats_left_q    <= '0;
      record_code_q   <= '0;
      record_keep_q   <= 1'b0;
      record_answer_q <= 1'b0;
      record_entry_q  <= 1'b0;
      record_beat_q   <= 1'b0;
      table_pair_q    <= 1'b0;
      table_lanes_q   <= '0;
      table_mem_q     <= '0;
      table_address_q <= '0;
    end else begin
      unique case (state_q)
        PARSE_HEADER: begin
          if (header_new_q) begin
            if (header_flags_q[4:1] != '0) begin
              state_q <= PARSE_HOLD;
            end else if (header_flags_q[6]) begin
              state_q         <= PARSE_DATA;
              beats_left_q    <= 11'd2;
              record_code_q   <= beat_q[3:0];
              record_keep_q   <= head_chunk_expected & ~head_ended;
              record_answer_q <= head_chunk_expected;
              record_entry_q  <= head_fill_entry;
              record_beat_q   <= 1'b0;
            end else if (header_flags_q[7]) begin
              state_q         <= PARSE_DESC;
              beats_left_q    <= 11'd1;
              record_code_q   <= beat_q[3:0];
              record_keep_q   <= head_desc_expected & ~head_ended;
              record_answer_q <= head_desc_expected;
            end else if (!header_flags_q[5]) begin
              state_q <= PARSE_DISCARD;
            end
          end
        end

        PARSE_DISCARD: begin
          if (header_new_q && header_flags_q[1]) begin
            state_q <= PARSE_HOLD;
          end
        end

        PARSE_HOLD: begin
          if (release_now) begin
            if (header_flags_q[1]) begin
              state_q <= PARSE_HEADER;
            end else begin
              state_q         <= PARSE_TABLE;
              beats_left_q    <= beat_q[106:96];
              table_lanes_q   <= head_lanes;
              table_pair_q    <= ~header_flags_q[3];
              table_mem_q     <= {header_flags_q[4], header_flags_q[3]};
              table_address_q <= header_flags_q[2] ? beat_q[10:0] : {3'b000, beat_q[7:0]};
            end
          end
        end

        default: begin
          if (beat_new_q) begin
            beats_left_q <= beats_left_q - 11'd1;
          end
          if (beat_late_q && state_q == PARSE_DATA) begin
            record_beat_q <= ~record_beat_q;
          end
          if ((beat_new_q || (beat_late_q && table_pair_q)) && state_q == PARSE_TABLE) begin
            table_address_q <= table_address_q + 11'd1;
          end
          if (record_end_now) begin
            state_q <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // ============================================================
  // Pass and tables
  // ============================================================
  logic        pass_seen_q;
  logic [7:0]  pass_id_q;
  logic [7:0]  tables_expected_q;
  logic [7:0]  tables_loaded_q;
  logic        tables_ready_q;

  assign tables_complete = pass_seen_q & (tables_loaded_q >= tables_expected_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_seen_q       <= 1'b0;
      pass_id_q         <= '0;
      tables_expected_q <= '0;
      tables_loaded_q   <= '0;
      tables_ready_q    <= 1'b0;
    end else begin
      if (abort_now) begin
        pass_seen_q <= 1'b0;
      end else if (release_now && header_flags_q[1]) begin
        pass_seen_q       <= 1'b1;
        pass_id_q         <= beat_q[7:0];
        tables_expected_q <= beat_q[15:8];
        tables_loaded_q   <= '0;
      end else if (record_end_now && state_q == PARSE_TABLE && tables_loaded_q != 8'hFF) begin
        tables_loaded_q <= tables_loaded_q + 8'd1;
      end
      tables_ready_q <= tables_complete;
    end
  end

  assign pass_id      = pass_id_q;
  assign tables_ready = tables_ready_q;

  // ============================================================
  // Table writes and descriptor beats
  // ============================================================
  // One data register serves both, since the parser handles a single
  // record at a time.
  logic          table_write_first;
  logic          table_write_second;
  logic          desc_pass_now;
  logic [1:0]    tab_valid_q;
  logic [1:0]    tab_mem_q;
  logic [10:0]   tab_addr_q;
  logic [127:0]  lane_data_q;
  logic [1:0]    desc_valid_q;
  logic [2:0]    desc_slot_q;

  assign table_write_first  = beat_new_q & (state_q == PARSE_TABLE);
  assign table_write_second = beat_late_q & (state_q == PARSE_TABLE) & table_pair_q;
  assign desc_pass_now      = beat_new_q & (state_q == PARSE_DESC) & record_keep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_valid_q  <= '0;
      desc_valid_q <= '0;
      desc_slot_q  <= '0;
      tab_mem_q    <= '0;
      tab_addr_q   <= '0;
    end else begin
      tab_valid_q     <= (table_write_first | table_write_second) ? table_lanes_q : 2'b00;
      desc_valid_q[0] <= desc_pass_now & ~record_code_q[3];
      desc_valid_q[1] <= desc_pass_now & record_code_q[3];
      if (desc_pass_now) begin
        desc_slot_q <= record_code_q[2:0];
      end
      if (table_write_first || table_write_second) begin
        tab_mem_q  <= table_mem_q;
        tab_addr_q <= table_address_q;
      end
    end
  end

  logic  lane_data_clk;

  ctd_clock_gate u_lane_data_gate (
    .clk         (clk),
    .enable      (table_write_first | table_write_second | desc_pass_now),
    .test_enable (scan_en),
    .gated_clk   (lane_data_clk)
  );

  always_ff @(posedge lane_data_clk) begin
    if (table_write_first) begin
      lane_data_q <= (table_mem_q == 2'd1) ? beat_q : {64'd0, beat_q[63:0]};
    end else if (table_write_second) begin
      lane_data_q <= {64'd0, beat_q[127:64]};
    end else begin
      lane_data_q <= beat_q;
    end
  end

  assign tab_valid_lane0 = tab_valid_q[0];
  assign tab_valid_lane1 = tab_valid_q[1];
  assign tab_mem         = tab_mem_q;
  assign tab_addr        = tab_addr_q;
  assign tab_data        = lane_data_q;
  assign desc_valid      = desc_valid_q;
  assign desc_slot[0]    = desc_slot_q;
  assign desc_slot[1]    = desc_slot_q;
  assign desc_data       = lane_data_q;

  // ============================================================
  // Input buffer
  // ============================================================
  logic          buffer_write;
  logic [6:0]    buffer_write_address;
  logic [63:0]   buffer_write_data;
  logic          read_valid_q;
  logic [6:0]    read_address_q;
  logic [63:0]   buffer_read_data;

  assign buffer_write         = (beat_new_q | beat_late_q) & (state_q == PARSE_DATA) & record_keep_q;
  assign buffer_write_address = {record_code_q, record_entry_q, record_beat_q, beat_late_q};
  assign buffer_write_data    = beat_late_q ? beat_q[127:64] : beat_q[63:0];

  ctd_sram_128x64_2p u_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (read_valid_q),
    .raddr     (read_address_q),
    .rdata     (buffer_read_data),
    .wen       (buffer_write),
    .waddr     (buffer_write_address),
    .wdata     (buffer_write_data),
    .wmask     ({64{1'b1}})
  );

  // ============================================================
  // Slots
  // ============================================================
  logic [SLOTS-1:0]        slot_promote;
  logic [SLOTS-1:0]        slot_chunk_wanted;
  logic [SLOTS-1:0]        slot_desc_wanted;
  logic [SLOTS-1:0]        slot_chunk_granted;
  logic [SLOTS-1:0]        slot_desc_granted;
  logic [SLOTS-1:0][1:0]   slot_chunk_recent;
  logic [SLOTS-1:0][1:0]   slot_desc_recent;
  logic [SLOTS-1:0]        slot_word_ready;
  logic [SLOTS-1:0]        slot_read_entry;
  logic [SLOTS-1:0][1:0]   slot_read_word;
  logic [SLOTS-1:0]        slot_word_granted;
  logic [SLOTS-1:0]        slot_word_sent;
  logic [SLOTS-1:0][23:0]  slot_next_bits;
  logic [SLOTS-1:0][11:0]  slot_next_blocks;
  logic [SLOTS-1:0][15:0]  slot_next_group;
  logic                    record_done;

  assign record_done = record_end_now & record_answer_q;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    ctd_in_slot u_slot (
      .clk            (clk),
      .scan_en        (scan_en),
      .rst_n          (rst_n),
      .abort          (abort_now),
      .start_load     (start_accept_now & head_select[i]),
      .start_bits     (beat_q[27:4]),
      .start_blocks   (beat_q[39:28]),
      .start_group    (beat_q[55:40]),
      .promote        (slot_promote[i]),
      .next_valid     (slot_next_valid[i]),
      .next_bits      (slot_next_bits[i]),
      .next_blocks    (slot_next_blocks[i]),
      .next_group     (slot_next_group[i]),
      .current        (slot_current[i]),
      .ended          (slot_ended[i]),
      .group_end      (group_end_q[i]),
      .desc_taken     (desc_taken_q[i]),
      .chunk_wanted   (slot_chunk_wanted[i]),
      .desc_wanted    (slot_desc_wanted[i]),
      .chunk_granted  (slot_chunk_granted[i]),
      .desc_granted   (slot_desc_granted[i]),
      .chunk_recent   (slot_chunk_recent[i]),
      .desc_recent    (slot_desc_recent[i]),
      .chunk_expected (slot_chunk_expected[i]),
      .desc_expected  (slot_desc_expected[i]),
      .fill_entry     (slot_fill_entry[i]),
      .chunk_done     (record_done & (state_q == PARSE_DATA) & record_select[i]),
      .desc_done      (record_done & (state_q == PARSE_DESC) & record_select[i]),
      .word_written   (buffer_write & record_select[i]),
      .word_ready     (slot_word_ready[i]),
      .read_entry     (slot_read_entry[i]),
      .read_word      (slot_read_word[i]),
      .word_granted   (slot_word_granted[i]),
      .word_sent      (slot_word_sent[i])
    );
  end

  // ============================================================
  // Group starts
  // ============================================================
  logic [1:0]         start_valid_q;
  logic [1:0][2:0]    start_slot_q;
  logic [1:0][23:0]   start_bits_q;
  logic [1:0][11:0]   start_blocks_q;
  logic [1:0][15:0]   start_group_q;
  logic [1:0]         start_any;
  logic [1:0][2:0]    start_pick_slot;
  logic [1:0][23:0]   start_pick_bits;
  logic [1:0][11:0]   start_pick_blocks;
  logic [1:0][15:0]   start_pick_group;

  // Lowest free slot with a waiting group, one per lane and cycle
  for (genvar lane = 0; lane < 2; lane++) begin : g_start
    logic [GROUPS-1:0]  candidate;
    logic [GROUPS-1:0]  pick;

    for (genvar slot = 0; slot < GROUPS; slot++) begin : g_candidate
      assign candidate[slot] = slot_next_valid[lane * GROUPS + slot]
                             & ~slot_current[lane * GROUPS + slot]
                             & (state_q != PARSE_DISCARD);
    end

    assign pick           = candidate & (~candidate + GROUPS'(1));
    assign start_any[lane] = candidate != '0;
    assign slot_promote[lane * GROUPS +: GROUPS] = pick;

    always_comb begin
      start_pick_slot[lane]   = '0;
      start_pick_bits[lane]   = '0;
      start_pick_blocks[lane] = '0;
      start_pick_group[lane]  = '0;
      for (int slot = 0; slot < GROUPS; slot++) begin
        if (pick[slot]) begin
          start_pick_slot[lane]   = 3'(slot);
          start_pick_bits[lane]   = slot_next_bits[lane * GROUPS + slot];
          start_pick_blocks[lane] = slot_next_blocks[lane * GROUPS + slot];
          start_pick_group[lane]  = slot_next_group[lane * GROUPS + slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q <= '0;
    end else begin
      start_valid_q <= start_any;
    end
  end

  logic  start_clk;

  ctd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_any != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (start_any[lane]) begin
        start_slot_q[lane]   <= start_pick_slot[lane];
        start_bits_q[lane]   <= start_pick_bits[lane];
        start_blocks_q[lane] <= start_pick_blocks[lane];
        start_group_q[lane]  <= start_pick_group[lane];
      end
    end
  end

  assign start_valid  = start_valid_q;
  assign start_slot   = start_slot_q;
  assign start_bits   = start_bits_q;
  assign start_blocks = start_blocks_q;
  assign start_group  = start_group_q;

  // ============================================================
  // Chunk and descriptor requests
  // ============================================================
  logic [REQUESTS-1:0]  wanted_q;
  logic [REQUESTS-1:0]  request_open;
  logic [REQUESTS-1:0]  request_grant;
  logic                 request_allowed;
  logic                 sec_req_valid_q;
  logic [3:0]           sec_req_slot_q;
  logic                 sec_req_desc_q;
  logic                 abort_q;
  logic [3:0]           request_code;
  logic                 request_desc;

  // Requester 2i asks for a chunk of slot i, 2i + 1 for a descriptor
  // beat. The wanted flags are registered, which is safe because a
  // grant never follows a grant in the next cycle (the port register
  // is still full) and every other change only widens eligibility.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wanted_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        wanted_q[2 * i]     <= slot_chunk_wanted[i];
        wanted_q[2 * i + 1] <= slot_desc_wanted[i];
      end
    end
  end

  assign request_allowed = ~sec_req_valid_q & ~abort_q & (state_q != PARSE_DISCARD);
  assign request_open    = request_allowed ? wanted_q : '0;

  ctd_in_arbiter #(
    .WIDTH (REQUESTS)
  ) u_request_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_open),
    .grant   (request_grant)
  );

  always_comb begin
    request_code = '0;
    request_desc = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_chunk_granted[i] = request_grant[2 * i];
      slot_desc_granted[i]  = request_grant[2 * i + 1];
      if (request_grant[2 * i] || request_grant[2 * i + 1]) begin
        request_code = slot_code(i);
      end
      request_desc = request_desc | request_grant[2 * i + 1];
    end
  end

  // An abort withdraws a request that the producer has not yet taken
  always_ff @(posedge clk) begin
    if (!rst_n || abort_now) begin
      sec_req_valid_q <= 1'b0;
      sec_req_slot_q  <= '0;
      sec_req_desc_q  <= 1'b0;
    end else if (sec_req_valid_q) begin
      if (sec_req_ready) begin
        sec_req_valid_q <= 1'b0;
      end
    end else if (request_grant != '0) begin
      sec_req_valid_q <= 1'b1;
      sec_req_slot_q  <= request_code;
      sec_req_desc_q  <= request_desc;
    end
  end

  assign sec_req_valid = sec_req_valid_q & rst_n;
  assign sec_req_slot  = sec_req_slot_q;
  assign sec_req_desc  = sec_req_desc_q;

  // Requests not yet answerable by a header in its second cycle: the
  // one presented and those transferred at the header's own edge or
  // the next. A record is an answer only to a request accepted before
  // its header crossed the port.
  logic        taken_q;
  logic        taken_late_q;
  logic [4:0]  taken_code_q;
  logic [4:0]  taken_code_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q      <= 1'b0;
      taken_late_q <= 1'b0;
    end else begin
      taken_q      <= sec_req_valid_q & sec_req_ready;
      taken_late_q <= taken_q;
    end
    taken_code_q      <= {sec_req_desc_q, sec_req_slot_q};
    taken_code_late_q <= taken_code_q;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_recent
    logic  chunk_presented;
    logic  chunk_accepted;
    logic  chunk_accepted_late;
    logic  desc_presented;
    logic  desc_accepted;
    logic  desc_accepted_late;

    assign chunk_presented     = sec_req_valid_q & ({sec_req_desc_q, sec_req_slot_q} == {1'b0, slot_code(i)});
    assign chunk_accepted      = taken_q & (taken_code_q == {1'b0, slot_code(i)});
    assign chunk_accepted_late = taken_late_q & (taken_code_late_q == {1'b0, slot_code(i)});
    assign desc_presented      = sec_req_valid_q & ({sec_req_desc_q, sec_req_slot_q} == {1'b1, slot_code(i)});
    assign desc_accepted       = taken_q & (taken_code_q == {1'b1, slot_code(i)});
    assign desc_accepted_late  = taken_late_q & (taken_code_late_q == {1'b1, slot_code(i)});

    assign slot_chunk_recent[i] = 2'(chunk_presented) + 2'(chunk_accepted) + 2'(chunk_accepted_late);
    assign slot_desc_recent[i]  = 2'(desc_presented) + 2'(desc_accepted) + 2'(desc_accepted_late);
  end

  // ============================================================
  // Buffer reads and word delivery
  // ============================================================
  logic [SLOTS-1:0]  read_open;
  logic [SLOTS-1:0]  read_grant;
  logic [SLOTS-1:0]  word_grant_q;
  logic [3:0]        read_code;
  logic [6:0]        read_address;
  logic [3:0]        read_code_q;
  logic              fetch_valid_q;
  logic [3:0]        fetch_code_q;
  logic [1:0]        word_valid_q;
  logic [2:0]        word_slot_q;
  logic [63:0]       word_data_q;

  assign read_open = (state_q != PARSE_DISCARD) ? (word_req_q & slot_word_ready) : '0;

  ctd_in_arbiter #(
    .WIDTH (SLOTS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_open),
    .grant   (read_grant)
  );

  always_comb begin
    read_code    = '0;
    read_address = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (read_grant[i]) begin
        read_code    = slot_code(i);
        read_address = {slot_code(i), slot_read_entry[i], slot_read_word[i]};
      end
    end
  end

  assign slot_word_granted = read_grant;

  for (genvar i = 0; i < SLOTS; i++) begin : g_sent
    assign slot_word_sent[i] = fetch_valid_q & (fetch_code_q == slot_code(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_grant_q   <= '0;
      read_valid_q   <= 1'b0;
      read_address_q <= '0;
      read_code_q    <= '0;
      fetch_valid_q  <= 1'b0;
      fetch_code_q   <= '0;
      word_valid_q   <= '0;
      word_slot_q    <= '0;
    end else begin
      word_grant_q  <= read_grant;
      read_valid_q  <= read_grant != '0;
      fetch_valid_q <= read_valid_q;
      fetch_code_q  <= read_code_q;
      if (read_grant != '0) begin
        read_address_q <= read_address;
        read_code_q    <= read_code;
      end
      word_valid_q[0] <= fetch_valid_q & ~fetch_code_q[3];
      word_valid_q[1] <= fetch_valid_q & fetch_code_q[3];
      if (fetch_valid_q) begin
        word_slot_q <= fetch_code_q[2:0];
      end
    end
  end

  logic  word_data_clk;

  ctd_clock_gate u_word_data_gate (
    .clk         (clk),
    .enable      (fetch_valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_data_clk)
  );

  always_ff @(posedge word_data_clk) begin
    word_data_q <= buffer_read_data;
  end

  assign word_grant = word_grant_q;
  assign word_valid = word_valid_q;
  assign word_slot  = word_slot_q;
  assign word_data  = word_data_q;

  // ============================================================
  // Idle, release and events
  // ============================================================
  logic        unit_quiet;
  logic        quiet_now;
  logic        parser_idle;
  logic [1:0]  settle_q;
  logic        in_idle_q;
  logic        ev_header_error_q;
  logic        ev_group_refused_q;
  logic        ev_orphan_q;

  // In discard a presented pass header aborts every slot once the words,
  // descriptor beats and group starts already sent have reached the
  // lanes, so that both sides agree on what is in flight.
  assign pipes_empty = ~read_valid_q & ~fetch_valid_q & (word_valid_q == '0)
                     & (desc_valid_q == '0) & (start_valid_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_done_q <= 1'b0;
    end else begin
      abort_done_q <= (state_q == PARSE_DISCARD) & (abort_done_q | abort_now);
    end
  end

  assign unit_quiet = ((slot_current | slot_next_valid) == '0)
                    & ~sec_req_valid_q & ~read_valid_q & ~fetch_valid_q
                    & (word_valid_q == '0) & (start_valid_q == '0)
                    & (desc_valid_q == '0) & (tab_valid_q == '0) & ~abort_q;
  assign quiet_now   = unit_quiet & (lane_idle_q == 2'b11);
  assign parser_idle = header_expected & ~beat_new_q & ~header_new_q & ~beat_late_q;

  // A held record is applied after four quiet cycles in a row, which
  // covers the lanes' registered idle after an abort or a late start.
  assign release_now = (state_q == PARSE_HOLD) & quiet_now & (settle_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q           <= '0;
      in_idle_q          <= 1'b0;
      abort_q            <= 1'b0;
      ev_header_error_q  <= 1'b0;
      ev_group_refused_q <= 1'b0;
      ev_orphan_q        <= 1'b0;
    end else begin
      if (!quiet_now) begin
        settle_q <= '0;
      end else if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      in_idle_q          <= unit_quiet & parser_idle;
      abort_q            <= abort_now;
      ev_header_error_q  <= header_now & (header_flags_q == '0);
      ev_group_refused_q <= header_now & header_flags_q[5] & (~tables_complete | head_next_valid);
      ev_orphan_q        <= header_now & ((header_flags_q[6] & ~head_chunk_expected)
                                        | (header_flags_q[7] & ~head_desc_expected));
    end
  end

  assign abort            = abort_q;
  assign in_idle          = in_idle_q;
  assign ev_header_error  = ev_header_error_q;
  assign ev_group_refused = ev_group_refused_q;
  assign ev_orphan        = ev_orphan_q;

  // ============================================================
  // Next beat
  // ============================================================
  logic [7:1]  taken_flags;
  logic        taken_header;

  assign taken_flags  = beat_new_q ? head_flags : header_flags_q;
  assign taken_header = (beat_new_q | header_new_q) & header_expected;

  // Whether the next beat to cross the port is a header, and whether
  // it is read in discard, where only a pass header is held
  always_comb begin
    header_next  = 1'b0;
    discard_next = 1'b0;
    if (taken_header) begin
      header_next  = (state_q == PARSE_DISCARD)
                   | (taken_flags[4:2] == '0) & ~taken_flags[6] & ~taken_flags[7];
      discard_next = (state_q == PARSE_DISCARD) | (taken_flags == '0);
    end else if (beat_new_q) begin
      header_next = beats_left_q == 11'd1;
    end else begin
      unique case (state_q)
        PARSE_HEADER:  header_next = 1'b1;
        PARSE_DISCARD: begin
          header_next  = 1'b1;
          discard_next = 1'b1;
        end
        PARSE_HOLD:    header_next = header_flags_q[1];
        default:       header_next = beat_late_q & (beats_left_q == '0);
      endcase
    end
  end

  // A beat with the marker and a pass or table kind is held for its
  // first cycle at the port, and then by its full check from the copy.
  // A held header crosses once the unit and both lanes have been quiet
  // for four cycles, and in discard once its abort has been made.
  always_comb begin
    if (discard_next) begin
      port_hold = port_marked & (port_kind == 4'd1) & (~peek_valid_q | peek_flags[1]);
    end else begin
      port_hold = port_marked & (port_kind != 4'd0) & (port_kind <= 4'd4)
                & (~peek_valid_q | (peek_flags[4:1] != '0));
    end
  end

  assign hold_ready = parser_idle & quiet_now & (settle_q == 2'd3)
                    & (~discard_next | abort_done_q);

  // ============================================================
  // Assertions
  // ============================================================
  assert property (@(posedge clk) disable iff (!rst_n) !(sec_ready_q && sec_ready_next));
  assert property (@(posedge clk) disable iff (!rst_n) (read_grant & (read_grant - SLOTS'(1))) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (request_grant & (request_grant - REQUESTS'(1))) == '0);

endmodule
