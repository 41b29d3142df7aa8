// ==============================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ==============================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ============================================================
  // Settings
  // ============================================================

  localparam int  CHAINS         = 72;
  localparam int  GROUPS         = 4;
  localparam int  MAX_LENGTH     = 4095;
  localparam int  MAX_EDGES      = 8 * MAX_LENGTH + 64;
  localparam real TEST_PERIOD_NS = 2.5;

  // scan_en rises after this many test_clk cycles, and the first group
  // pulse is due at edge SETTLE_EDGES + 1 (interface specification, Section 7).
  localparam int IDLE_CYCLES  = 8;
  localparam int SETTLE_EDGES = 4;
  localparam int QUIET_CYCLES = 8;

  // ============================================================
  // Chain description
  // ============================================================

  // One word per chain: bit 15 inversion, bits 13:12 group, bits 11:0 length
  logic [15:0] chain_word [CHAINS];
  int          chain_group  [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_invert [CHAINS];
  int          group_size   [GROUPS];
  int          max_length;
  int          shifts;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "chains.hex";
    for (int chain = 0; chain < CHAINS; chain++)
      chain_word[chain] = 16'hxxxx;
    $readmemh(chain_file, chain_word);
    max_length = 0;
    for (int group = 0; group < GROUPS; group++)
      group_size[group] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((^chain_word[chain]) === 1'bx) begin
        $display("SCAN SHIFT FAIL: %s has no entry for chain %0d", chain_file, chain);
        $finish(1);
      end
      chain_invert[chain] = chain_word[chain][15];
      chain_group[chain]  = int'(chain_word[chain][13:12]);
      chain_length[chain] = int'(chain_word[chain][11:0]);
      group_size[chain_group[chain]] += chain_length[chain];
      if (chain_length[chain] > max_length)
        max_length = chain_length[chain];
    end
    shifts = 2 * max_length + 4;
  end

  // ============================================================
  // Design under test
  // ============================================================

  logic         test_clk    = 1'b0;
  logic         test_mode   = 1'b1;
  logic         scan_en     = 1'b0;
  logic [71:0]  scan_in     = '0;
  wire  [71:0]  scan_out;

  wire          sec_ready;
  wire          sec_req_valid;
  wire  [3:0]   sec_req_slot;
  wire          sec_req_desc;
  wire          coef0_valid;
  wire          coef0_hdr;
  wire          coef0_last;
  wire  [63:0]  coef0_data;
  wire          coef1_valid;
  wire          coef1_hdr;
  wire          coef1_last;
  wire  [63:0]  coef1_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Functional clocks are stopped in shift, and the resets are released
  nosean_ctd dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .sec_valid     (1'b0),
    .sec_ready     (sec_ready),
    .sec_data      (128'd0),
    .sec_req_valid (sec_req_valid),
    .sec_req_ready (1'b0),
    .sec_req_slot  (sec_req_slot),
    .sec_req_desc  (sec_req_desc),
    .coef0_valid   (coef0_valid),
    .coef0_ready   (1'b0),
    .coef0_hdr     (coef0_hdr),
    .coef0_last    (coef0_last),
    .coef0_data    (coef0_data),
    .coef1_valid   (coef1_valid),
    .coef1_ready   (1'b0),
    .coef1_hdr     (coef1_hdr),
    .coef1_last    (coef1_last),
    .coef1_data    (coef1_data),
    .apb_pclk      (1'b0),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;

  // ============================================================
  // Clock monitor
  // ============================================================

  // Edges are numbered from the first rising test_clk edge after scan_en
  // rises, by time, so that no delta-cycle order between this bench and
  // the gated clocks matters.
  realtime enable_time    = -1.0;
  int      edge_pulses    [MAX_EDGES];
  int      group_counted  [GROUPS];
  int      other_counted  [GROUPS];
  int      clock_errors   = 0;
  int      idle_pulses    = 0;
  bit      enabled        = 1'b0;

  function automatic int edge_now();
    return int'(($realtime - enable_time - TEST_PERIOD_NS / 2.0) / TEST_PERIOD_NS) + 1;
  endfunction

  function automatic void clock_error(input string reason);
    clock_errors++;
    if (clock_errors <= 10)
      $display("clock: %s at %0t", reason, $realtime);
  endfunction

  // Called by every flop on a group clock at each rising clock edge,
  // with the edges of its own first and previous pulses (-1 for none).
  // Kind 0 is a scan flop, kind 1 a reset synchronizer flop.
  task flop_clocked(input int kind, input int edge_index, input int first_edge, input int last_edge);
    if (!enabled) begin
      idle_pulses++;
      if (idle_pulses <= 10)
        $display("clock: a flop is clocked while scan_en is 0 at %0t", $realtime);
      return;
    end
    if (edge_index < 1 || edge_index >= MAX_EDGES) begin
      clock_error($sformatf("edge %0d out of range", edge_index));
      return;
    end
    edge_pulses[edge_index]++;
    if (first_edge < 0) begin
      if (edge_index <= SETTLE_EDGES || edge_index > SETTLE_EDGES + GROUPS)
        clock_error($sformatf("a flop pulses first at edge %0d", edge_index));
      else if (kind == 0)
        group_counted[edge_index - SETTLE_EDGES - 1]++;
      else
        other_counted[edge_index - SETTLE_EDGES - 1]++;
    end else if (edge_index - last_edge != GROUPS) begin
      clock_error($sformatf("a flop pulses at edges %0d and %0d", last_edge, edge_index));
    end
  endtask

  // ============================================================
  // Patterns
  // ============================================================

  // Each chain gets its own pseudo-random stream, with the bit that
  // enters at shift n kept for the comparison at shift n + length.
  bit          pattern    [CHAINS][2 * MAX_LENGTH + 8];
  logic [31:0] lfsr       [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns   [CHAINS];
  int          compared   [CHAINS];

  function automatic bit next_bit(input int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    lfsr[chain] = state;
    return state[0];
  endfunction

  // Group g's pulse n falls on edge SETTLE_EDGES + 1 + g + GROUPS n
  function automatic int pulse_of(input int edge_index, input int group);
    int offset;
    offset = edge_index - SETTLE_EDGES - 1 - group;
    if (offset < 0 || offset % GROUPS != 0)
      return -1;
    return offset / GROUPS;
  endfunction

  task automatic compare(input int chain, input int pulse);
    logic observed;
    bit   expected;
    observed = scan_out[chain];
    if (pulse < chain_length[chain])
      return;
    expected = pattern[chain][pulse - chain_length[chain]] ^ chain_invert[chain];
    compared[chain]++;
    if ((^observed) === 1'bx) begin
      unknowns[chain]++;
      if (unknowns[chain] == 1)
        $display("chain %0d: scan_out is %b before shift %0d", chain, observed, pulse);
    end else if (observed !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] == 1)
        $display("chain %0d: scan_out is %b before shift %0d, expected %b", chain, observed, pulse, expected);
    end
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  int  falling_edge;
  int  pulse;
  int  failures;
  int  total_flops;
  int  phase;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101 + 32'd1);
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      compared[chain]   = 0;
    end
    for (int index = 0; index < MAX_EDGES; index++)
      edge_pulses[index] = 0;
    for (int group = 0; group < GROUPS; group++) begin
      group_counted[group] = 0;
      other_counted[group] = 0;
    end

    // Test mode from the first instant, scan_en low, state unknown
    repeat (IDLE_CYCLES) @(negedge test_clk);

    // scan_en rises between edges, with each chain's first bit in place
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][0] = next_bit(chain);
      scan_in[chain]    = pattern[chain][0];
    end
    scan_en     = 1'b1;
    enabled     = 1'b1;
    enable_time = $realtime;

    // At each falling edge, sample the chains of the group that pulses
    // next, and present the next bit to the group that has just pulsed.
    for (falling_edge = 1; falling_edge <= SETTLE_EDGES + GROUPS * shifts; falling_edge++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pulse = pulse_of(falling_edge + 1, chain_group[chain]);
        if (pulse >= 0 && pulse < shifts)
          compare(chain, pulse);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pulse = pulse_of(falling_edge, chain_group[chain]);
        if (pulse >= 0 && pulse + 1 < shifts) begin
          pattern[chain][pulse + 1] = next_bit(chain);
          scan_in[chain]            = pattern[chain][pulse + 1];
        end
      end
    end

    // scan_en falls between edges, after which nothing may pulse
    scan_en = 1'b0;
    enabled = 1'b0;
    repeat (QUIET_CYCLES) @(negedge test_clk);

    // --------------------------------------------------------
    // Verdict
    // --------------------------------------------------------

    failures    = clock_errors + idle_pulses;
    total_flops = 0;
    for (int group = 0; group < GROUPS; group++) begin
      total_flops += group_size[group];
      if (group_counted[group] != group_size[group]) begin
        $display("group %0d: %0d scan flops pulse on its phase, the chains hold %0d",
                 group, group_counted[group], group_size[group]);
        failures++;
      end
    end
    for (int index = 1; index <= SETTLE_EDGES; index++) begin
      if (edge_pulses[index] != 0) begin
        $display("edge %0d: %0d flops pulse during the settle cycles", index, edge_pulses[index]);
        failures++;
      end
    end
    // Every edge clocks exactly the flops of one group
    for (int index = SETTLE_EDGES + 1; index <= SETTLE_EDGES + GROUPS * shifts; index++) begin
      phase = (index - SETTLE_EDGES - 1) % GROUPS;
      if (edge_pulses[index] != group_counted[phase] + other_counted[phase]) begin
        $display("edge %0d: %0d flops pulse, group %0d holds %0d", index, edge_pulses[index],
                 phase, group_counted[phase] + other_counted[phase]);
        failures++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] < chain_length[chain]) begin
        $display("chain %0d: group %0d, length %0d, inversion %0d, %0d compared, %0d wrong, %0d unknown",
                 chain, chain_group[chain], chain_length[chain], chain_invert[chain],
                 compared[chain], mismatches[chain], unknowns[chain]);
        failures++;
      end
    end

    $display("scan flops by group %0d %0d %0d %0d, other flops on group clocks %0d %0d %0d %0d",
             group_counted[0], group_counted[1], group_counted[2], group_counted[3],
             other_counted[0], other_counted[1], other_counted[2], other_counted[3]);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shifts per group",
               CHAINS, total_flops, shifts);
      $finish(0);
    end
    $display("SCAN SHIFT FAIL: %0d faults, %0d clock errors, %0d pulses with scan_en low",
             failures, clock_errors, idle_pulses);
    $finish(1);
  end

endmodule
