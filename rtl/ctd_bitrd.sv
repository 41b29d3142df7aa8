// ==============================================================
// ctd_bitrd.sv  Per-slot bit windows and refill
// ==============================================================

module ctd_bitrd #(
  parameter int GROUPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,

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
  output logic [30:0]        s2_peek,

  input  logic [2:0]         s3_slot,
  input  logic [4:0]         s3_symbol,
  output logic               s3_window_ok,

  input  logic               s4_valid,
  input  logic [2:0]         s4_slot,
  input  logic               s4_renorm,
  output logic [15:0]        s4_bits,
  output logic [15:0]        s4_value,
  output logic               s4_past_end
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

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      logic        arrive;
      logic        take_load;
      logic        take_token;
      logic [7:0]  consumed;

      arrive     = word_valid && word_slot == 3'(slot) && slot_live[slot];
      take_load  = load_valid && load_slot == 3'(slot);
      take_token = s4_valid && s4_slot == 3'(slot);
      consumed   = take_load ? 8'd32 : (take_token ? 8'(s4_consumed) : 8'd0);

      if (!rst_n) begin
        read_pointer[slot]   <= '0;
        write_word[slot]     <= 1'b0;
        fill[slot]           <= '0;
        bits_left[slot]      <= '0;
        bits_to_arrive[slot] <= '0;
      end else if (start_valid && start_slot == 3'(slot)) begin
        read_pointer[slot]   <= '0;
        write_word[slot]     <= 1'b0;
        fill[slot]           <= '0;
        bits_left[slot]      <= start_bits;
        bits_to_arrive[slot] <= start_bits;
      end else begin
        read_pointer[slot] <= read_pointer[slot] + 7'(consumed);
        bits_left[slot]    <= bits_left[slot] - 24'(consumed);
        fill[slot]         <= fill[slot] - consumed + (arrive ? REFILL_LEVEL : 8'd0);
        if (arrive) begin
          write_word[slot]     <= ~write_word[slot];
          bits_to_arrive[slot] <= (bits_to_arrive[slot] > 24'd64) ? bits_to_arrive[slot] - 24'd64 : 24'd0;
        end
      end

      if (arrive && !write_word[slot]) begin
        window_low[slot] <= word_data;
      end
      if (arrive && write_word[slot]) begin
        window_high[slot] <= word_data;
      end
    end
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

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_peek <= s1_aligned;
    end
  end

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

  always_comb begin
    s3_fill        = fill[0];
    s3_all_arrived = bits_to_arrive[0] == '0;
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s3_slot == 3'(slot)) begin
        s3_fill        = fill[slot];
        s3_all_arrived = bits_to_arrive[slot] == '0;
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
  end

  // ============================================================
  // Cycle 4: consumption
  // ============================================================
  logic [23:0]  s4_bits_left;

  always_comb begin
    s4_bits_left = bits_left[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s4_slot == 3'(slot)) begin
        s4_bits_left = bits_left[slot];
      end
    end
  end

  assign s4_consumed = {s4_renorm, s4_extra_count};
  assign s4_value    = s4_renorm ? s4_value_after : s4_value_direct;
  assign s4_past_end = s4_bits_left < 24'(s4_consumed);

endmodule
