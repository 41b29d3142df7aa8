// ==============================================================
// ctd_bitrd.sv  Per-slot bit windows and refill
// ==============================================================

module ctd_bitrd #(
  parameter int GROUPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start_valid,
  input  logic [2:0]         start_slot,
  input  logic [23:0]        start_bits,
  input  logic [GROUPS-1:0]  slot_live,

  output logic [GROUPS-1:0]  word_req,
  input  logic [GROUPS-1:0]  word_grant,
  input  logic               word_valid,
  input  logic [2:0]         word_slot,
  input  logic [63:0]        word_data,
  output logic [GROUPS-1:0]  word_in_flight,

  output logic [GROUPS-1:0]  window_ok,
  output logic [GROUPS-1:0]  state_present,

  input  logic               load_valid,
  input  logic [2:0]         load_slot,
  output logic [31:0]        load_state,
  output logic               load_short,

  input  logic               s1_valid,
  input  logic [2:0]         s1_slot,
  output logic [13:0]        s2_extra,

  input  logic [2:0]         s3_slot,
  input  logic [4:0]         s3_symbol,
  output logic               s3_window_ok,

  input  logic               s4_valid,
  input  logic [2:0]         s4_slot,
  input  logic               s4_renorm,
  output logic [15:0]        s4_bits,
  output logic [15:0]        s4_value,
  output logic               s4_past_end_after,
  output logic               s4_past_end_direct
);

  // ============================================================
  // Per-slot windows
  // ============================================================
  // Each window is a ring of two 64-bit words. The read pointer walks
  // the ring and a refill always lands in the word after the valid bits.
  localparam logic [7:0] REFILL_LEVEL = 8'd64;
  localparam logic [7:0] ISSUE_BITS   = 8'd31;
  localparam logic [7:0] LOOP_BITS    = 8'd47;

  logic [63:0]  window_low     [GROUPS];
  logic [63:0]  window_high    [GROUPS];
  logic [6:0]   read_pointer   [GROUPS];
  logic         write_word     [GROUPS];
  logic [7:0]   fill           [GROUPS];
  logic [23:0]  bits_left      [GROUPS];
  logic [23:0]  bits_to_arrive [GROUPS];

  logic [4:0]   s4_consumed;
  logic [3:0]   s4_extra_count;
  logic [24:0]  s4_left_direct;
  logic [24:0]  s4_left_after;

  // Only the token in cycle 4 consumes bits and only one slot receives a
  // word per cycle, so one set of counter adders serves every slot.
  // The state load (32 bits, pointer at 0) may coincide with a token of
  // another slot and has its own path.
  logic [6:0]   consume_pointer;
  logic [7:0]   consume_fill;
  logic [6:0]   pointer_after;
  logic [7:0]   fill_after;
  logic [7:0]   load_fill;
  logic [23:0]  load_bits_left;
  logic [7:0]   load_fill_after;
  logic [23:0]  load_bits_left_after;
  logic [23:0]  arrive_remaining;
  logic [23:0]  remaining_after;

  always_comb begin
    consume_pointer  = read_pointer[0];
    consume_fill     = fill[0];
    load_fill        = fill[0];
    load_bits_left   = bits_left[0];
    arrive_remaining = bits_to_arrive[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s4_slot == 3'(slot)) begin
        consume_pointer = read_pointer[slot];
        consume_fill    = fill[slot];
      end
      if (load_slot == 3'(slot)) begin
        load_fill      = fill[slot];
        load_bits_left = bits_left[slot];
      end
      if (word_slot == 3'(slot)) begin
        arrive_remaining = bits_to_arrive[slot];
      end
    end
  end

  assign pointer_after        = consume_pointer + 7'(s4_consumed);
  assign fill_after           = consume_fill - 8'(s4_consumed);
  assign load_fill_after      = load_fill - 8'd32;
  assign load_bits_left_after = load_bits_left - 24'd32;
  assign remaining_after      = (arrive_remaining > 24'd64) ? arrive_remaining - 24'd64 : 24'd0;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      logic  arrive;
      logic  take_load;
      logic  take_token;
      arrive     = word_valid && word_slot == 3'(slot) && slot_live[slot];
      take_load  = load_valid && load_slot == 3'(slot);
      take_token = s4_valid && s4_slot == 3'(slot);

      if (!rst_n) begin
        read_pointer[slot] <= '0;
        fill[slot]         <= '0;
        bits_left[slot]    <= '0;
      end else if (start_valid && start_slot == 3'(slot)) begin
        read_pointer[slot] <= '0;
        fill[slot]         <= '0;
        bits_left[slot]    <= start_bits;
      end else begin
        if (take_load) begin
          read_pointer[slot] <= 7'd32;
          bits_left[slot]    <= load_bits_left_after;
        end else if (take_token) begin
          read_pointer[slot] <= pointer_after;
          bits_left[slot]    <= s4_renorm ? s4_left_after[23:0] : s4_left_direct[23:0];
        end
        if (take_load || take_token || arrive) begin
          fill[slot] <= (take_load ? load_fill_after : (take_token ? fill_after : fill[slot]))
                      + (arrive ? REFILL_LEVEL : 8'd0);
        end
      end
    end
  end

  // Arrival counts and window words, gated per slot
  logic [GROUPS-1:0]  arrive_clk;
  logic [GROUPS-1:0]  low_clk;
  logic [GROUPS-1:0]  high_clk;

  for (genvar slot = 0; slot < GROUPS; slot++) begin : g_slot
    logic         word_select;
    logic [23:0]  arrival_count;
    logic [63:0]  low_word;
    logic [63:0]  high_word;

    ctd_clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (!rst_n || (start_valid && start_slot == 3'(slot))
                    || (word_valid && word_slot == 3'(slot) && slot_live[slot])),
      .test_enable (scan_en),
      .gated_clk   (arrive_clk[slot])
    );

    ctd_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (word_valid && word_slot == 3'(slot) && slot_live[slot] && !write_word[slot]),
      .test_enable (scan_en),
      .gated_clk   (low_clk[slot])
    );

    ctd_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (word_valid && word_slot == 3'(slot) && slot_live[slot] && write_word[slot]),
      .test_enable (scan_en),
      .gated_clk   (high_clk[slot])
    );

    always_ff @(posedge arrive_clk[slot]) begin
      if (!rst_n) begin
        word_select   <= 1'b0;
        arrival_count <= '0;
      end else if (start_valid && start_slot == 3'(slot)) begin
        word_select   <= 1'b0;
        arrival_count <= start_bits;
      end else begin
        word_select   <= ~word_select;
        arrival_count <= remaining_after;
      end
    end

    always_ff @(posedge low_clk[slot]) begin
      low_word <= word_data;
    end

    always_ff @(posedge high_clk[slot]) begin
      high_word <= word_data;
    end

    assign write_word[slot]     = word_select;
    assign bits_to_arrive[slot] = arrival_count;
    assign window_low[slot]     = low_word;
    assign window_high[slot]    = high_word;
  end

  // ============================================================
  // Refill requests
  // ============================================================
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (!rst_n) begin
        word_in_flight[slot] <= 1'b0;
      end else if (word_grant[slot]) begin
        word_in_flight[slot] <= 1'b1;
      end else if (word_valid && word_slot == 3'(slot)) begin
        word_in_flight[slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      word_req[slot]      = slot_live[slot] & ~word_in_flight[slot]
                          & (fill[slot] <= REFILL_LEVEL) & (bits_to_arrive[slot] != '0);
      window_ok[slot]     = (fill[slot] >= ISSUE_BITS) | (bits_to_arrive[slot] == '0);
      state_present[slot] = fill[slot] >= 8'd32;
    end
  end

  // ============================================================
  // Initial state
  // ============================================================
  // The state load is the first read of a group, so the pointer is 0
  always_comb begin
    load_state = window_low[0][31:0];
    load_short = bits_left[0] < 24'd32;
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (load_slot == 3'(slot)) begin
        load_state = window_low[slot][31:0];
        load_short = bits_left[slot] < 24'd32;
      end
    end
  end

  // ============================================================
  // Cycle 1: window read at the pointer
  // ============================================================
  logic [127:0]  s1_ring;
  logic [6:0]    s1_pointer;
  logic [158:0]  s1_ring_wrapped;
  logic [62:0]   s1_span;
  logic [30:0]   s1_aligned;

  always_comb begin
    s1_ring    = {window_high[0], window_low[0]};
    s1_pointer = read_pointer[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s1_slot == 3'(slot)) begin
        s1_ring    = {window_high[slot], window_low[slot]};
        s1_pointer = read_pointer[slot];
      end
    end
  end

  // Coarse select by 32-bit quarter, then a 5-bit shift
  assign s1_ring_wrapped = {s1_ring[30:0], s1_ring};

  always_comb begin
    case (s1_pointer[6:5])
      2'd0:    s1_span = s1_ring_wrapped[62:0];
      2'd1:    s1_span = s1_ring_wrapped[94:32];
      2'd2:    s1_span = s1_ring_wrapped[126:64];
      default: s1_span = s1_ring_wrapped[158:96];
    endcase
  end

  assign s1_aligned = 31'(s1_span >> s1_pointer[4:0]);

  logic [30:0]  s2_peek;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_peek <= s1_aligned;
    end
  end

  // Leading bits of both possible extra-bit fields, for the count contexts
  assign s2_extra = {s2_peek[22:16], s2_peek[6:0]};

  // ============================================================
  // Cycle 3: extra-bit values for both renormalization outcomes
  // ============================================================
  logic [30:0]  s3_peek;
  logic [3:0]   s3_extra_count;
  logic [15:0]  s3_extra_mask;
  logic [15:0]  s3_extra_top;
  logic [15:0]  s3_value_after;
  logic [15:0]  s3_value_direct;
  logic [7:0]   s3_fill;
  logic         s3_all_arrived;
  logic [15:0]  s4_value_after;
  logic [15:0]  s4_value_direct;

  always_ff @(posedge clk) begin
    s3_peek <= s2_peek;
  end

  // Symbols above 27 end the group, so their count is clamped
  always_comb begin
    if (s3_symbol < 5'd16) begin
      s3_extra_count = 4'd0;
    end else if (s3_symbol > 5'd27) begin
      s3_extra_count = 4'd15;
    end else begin
      s3_extra_count = 4'(s3_symbol - 5'd12);
    end
  end

  assign s3_extra_top  = 16'd1 << s3_extra_count;
  assign s3_extra_mask = s3_extra_top - 16'd1;

  assign s3_value_after  = (s3_symbol < 5'd16) ? 16'(s3_symbol)
                                               : (s3_extra_top | ({1'b0, s3_peek[30:16]} & s3_extra_mask));
  assign s3_value_direct = (s3_symbol < 5'd16) ? 16'(s3_symbol)
                                               : (s3_extra_top | ({1'b0, s3_peek[14:0]} & s3_extra_mask));

  logic [23:0]  s3_bits_left;

  always_comb begin
    s3_fill        = fill[0];
    s3_all_arrived = bits_to_arrive[0] == '0;
    s3_bits_left   = bits_left[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s3_slot == 3'(slot)) begin
        s3_fill        = fill[slot];
        s3_all_arrived = bits_to_arrive[slot] == '0;
        s3_bits_left   = bits_left[slot];
      end
    end
  end

  // Assumes the renormalization read, so a slot can issue again in cycle 4
  assign s3_window_ok = (s3_fill >= LOOP_BITS + 8'(s3_extra_count)) | s3_all_arrived;

  always_ff @(posedge clk) begin
    s4_value_after  <= s3_value_after;
    s4_value_direct <= s3_value_direct;
    s4_extra_count  <= s3_extra_count;
    s4_bits         <= s3_peek[15:0];
    s4_left_direct  <= {1'b0, s3_bits_left} - 25'(s3_extra_count);
  end

  // ============================================================
  // Cycle 4: consumption
  // ============================================================
  // Bits left after the extra bits alone, and after the renormalization
  // read as well. A negative count is a read past the section end.
  assign s4_left_after      = s4_left_direct - 25'd16;
  assign s4_consumed        = {s4_renorm, s4_extra_count};
  assign s4_value           = s4_renorm ? s4_value_after : s4_value_direct;
  assign s4_past_end_after  = s4_left_after[24];
  assign s4_past_end_direct = s4_left_direct[24];

endmodule
