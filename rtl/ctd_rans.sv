// ==============================================================
// ctd_rans.sv  rANS symbol select and state update
// ==============================================================

module ctd_rans #(
  parameter int GROUPS = 4
) (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         table_write,
  input  logic [10:0]  table_address,
  input  logic [38:0]  table_data,

  input  logic         load_valid,
  input  logic [2:0]   load_slot,
  input  logic [31:0]  load_state,

  input  logic         s1_valid,
  input  logic [2:0]   s1_slot,
  input  logic [5:0]   s1_cluster,

  output logic [4:0]   s3_symbol,

  input  logic         s4_valid,
  input  logic [2:0]   s4_slot,
  input  logic [15:0]  s4_bits,
  output logic         s4_renorm,
  output logic         s4_final_ok
);

  // ============================================================
  // Per-slot states
  // ============================================================
  localparam logic [31:0] FINAL_STATE = 32'h0013_0000;

  logic [31:0]  state [GROUPS];
  logic [31:0]  s4_state;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (load_valid && load_slot == 3'(slot)) begin
        state[slot] <= load_state;
      end else if (s4_valid && s4_slot == 3'(slot)) begin
        state[slot] <= s4_state;
      end
    end
  end

  // ============================================================
  // Cycle 1: distribution address
  // ============================================================
  logic [31:0]  s1_state;
  logic [10:0]  distribution_address;
  // Bits 38:36 of a distribution word are zero and not read
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0]  distribution_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]  s2_state;

  always_comb begin
    s1_state = state[0];
    for (int slot = 1; slot < GROUPS; slot++) begin
      if (s1_slot == 3'(slot)) begin
        s1_state = state[slot];
      end
    end
  end

  // Table writes only come while the lane is idle, so the select is static
  assign distribution_address = table_write ? table_address : {s1_cluster, s1_state[8:4]};

  ctd_sram_2048x39 u_distribution (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (s1_valid | table_write),
    .we        (table_write),
    .addr      (distribution_address),
    .wdata     (table_data),
    .rdata     (distribution_word)
  );

  always_ff @(posedge clk) begin
    s2_state <= s1_state;
  end

  // ============================================================
  // Cycle 2: symbol select
  // ============================================================
  logic [3:0]   cutoff;
  logic [4:0]   right_symbol;
  logic [8:0]   right_offset;
  logic [8:0]   left_frequency;
  logic [8:0]   right_frequency;
  logic [3:0]   position;
  logic         take_left;
  logic [9:0]   right_position;
  logic [9:0]   left_frequency_full;
  logic [9:0]   right_frequency_full;
  logic [9:0]   s3_frequency;
  logic [9:0]   s3_offset;
  logic [22:0]  s3_state_high;

  assign cutoff          = distribution_word[3:0];
  assign right_symbol    = distribution_word[8:4];
  assign right_offset    = distribution_word[17:9];
  assign left_frequency  = distribution_word[26:18];
  assign right_frequency = distribution_word[35:27];
  assign position        = s2_state[3:0];

  // The right part starts at the cutoff, so its offset reaches 526 with a bad table
  assign take_left      = position < cutoff;
  assign right_position = 10'(right_offset) + 10'(position) - 10'(cutoff);

  // A stored frequency of 0 stands for 512
  assign left_frequency_full  = {left_frequency == 9'd0, left_frequency};
  assign right_frequency_full = {right_frequency == 9'd0, right_frequency};

  always_ff @(posedge clk) begin
    s3_symbol     <= take_left ? s2_state[8:4] : right_symbol;
    s3_frequency  <= take_left ? left_frequency_full : right_frequency_full;
    s3_offset     <= take_left ? 10'(position) : right_position;
    s3_state_high <= s2_state[31:9];
  end

  // ============================================================
  // Cycle 3: state multiply-add
  // ============================================================
  logic [31:0]  s4_product;

  always_ff @(posedge clk) begin
    s4_product <= 32'(s3_frequency * s3_state_high) + 32'(s3_offset);
  end

  // ============================================================
  // Cycle 4: renormalization and final-state check
  // ============================================================
  assign s4_renorm   = s4_product[31:16] == 16'd0;
  assign s4_state    = s4_renorm ? {s4_product[15:0], s4_bits} : s4_product;
  assign s4_final_ok = s4_renorm ? ({s4_product[15:0], s4_bits} == FINAL_STATE)
                                 : (s4_product == FINAL_STATE);

endmodule
