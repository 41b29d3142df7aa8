// ==============================================================
// nosean_ctd_tb.sv  Nosean-CTD top-level self-checking testbench
// ==============================================================

`timescale 1ns/1ps

module nosean_ctd_tb;

  // ============================================================
  // Constants
  // ============================================================

  localparam int CONTROL_LINES = 8192;
  localparam int DATA_LINES    = 32768;
  localparam int DESC_LINES    = 8192;
  localparam int EXPECT_LINES  = 65536;
  localparam int INDEX_LINES   = 103;
  localparam int STREAMS       = 16;

  localparam logic [15:0] MARKER    = 16'hC7D5;
  localparam logic [3:0]  KIND_PASS  = 4'd1;
  localparam logic [3:0]  KIND_DIST  = 4'd2;
  localparam logic [3:0]  KIND_ORDER = 4'd4;
  localparam logic [3:0]  KIND_START = 4'd5;
  localparam logic [3:0]  KIND_DATA  = 4'd6;
  localparam logic [3:0]  KIND_DESC  = 4'd7;

  localparam logic [3:0] LINE_END     = 4'd0;
  localparam logic [3:0] LINE_BEAT    = 4'd1;
  localparam logic [3:0] LINE_BARRIER = 4'd3;
  localparam logic [3:0] LINE_ABANDON = 4'd6;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_EVENTS  = 12'h00C;
  localparam logic [11:0] ADDR_TOKENS0 = 12'h010;
  localparam logic [11:0] ADDR_TOKENS1 = 12'h014;
  localparam logic [11:0] ADDR_BLOCKS  = 12'h018;
  localparam logic [11:0] ADDR_CONFIG  = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h4E43_5401;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0024;

  localparam logic [31:0] EVENT_HEADER_ERROR = 32'h0000_0001;
  localparam logic [31:0] EVENT_GROUP_ERROR0 = 32'h0000_0002;
  localparam logic [31:0] EVENT_GROUP_ERROR1 = 32'h0000_0004;
  localparam logic [31:0] EVENT_REFUSED      = 32'h0000_0008;
  localparam logic [31:0] EVENT_ORPHAN       = 32'h0000_0010;
  localparam logic [31:0] EVENT_CORE_RESET   = 32'h0000_0020;
  localparam logic [31:0] EVENT_ERRORS       = 32'h0000_001F;

  // Bench timing, in core cycles unless named otherwise
  localparam int INITIAL_RESET_CYCLES = 640;
  localparam int MID_RESET_CYCLES     = 640;
  localparam int APB_RESET_CYCLES     = 6;
  localparam int ANSWER_LATENCY       = 1;
  localparam int STARVE_CYCLES        = 400;
  localparam int STARVE_NOTICE_CYCLES = 100;
  localparam int ORDER_STALL_CYCLES   = 2000;
  localparam int STALL_EVERY_BEATS    = 64;
  localparam int STALL_CYCLES_LANE0   = 500;
  localparam int STALL_CYCLES_LANE1   = 700;
  localparam int HALT_SETTLE_CYCLES   = 800;
  localparam int PROGRESS_LIMIT       = 20000;
  localparam int CYCLE_LIMIT          = 240000;
  localparam int WINDOW_MIN_CYCLES    = 16000;
  localparam int APB_WAIT_LIMIT       = 64;
  localparam int APB_POLL_LIMIT       = 1000;
  localparam int TOKENS_PER_KCYCLE    = 1900;

  // EVENTS clears, in APB cycles
  localparam int CLEAR_TRIALS         = 8;
  localparam int CLEAR_SPACING        = 40;
  localparam int CLEAR_APPLY_CYCLES   = 8;
  localparam int SNAPSHOT_WAIT        = 40;

  // Test mode with scan_en low, in test_clk cycles
  localparam real TEST_CLOCK_NS       = 2.5;
  localparam int  TEST_MODE_CYCLES    = 64;

  // Shift windows in test_clk edges with scan_en high, bursts spaced in core cycles
  localparam int  SETTLE_EDGES        = 4;
  localparam int  SHIFT_EDGES         = 64;
  localparam int  SHIFT_BURSTS        = 16;
  localparam int  BURST_SPACING       = 600;

  // Aborts, orphan records and status reads around resets
  localparam int          ABORT_TRIALS        = 4;
  localparam int          ABORT_FIRST_CHUNK   = 4;
  localparam int          ABORT_CHUNK_STEP    = 6;
  localparam logic [7:0]  ABORT_PASS_ID       = 8'hD1;
  localparam logic [11:0] ORDER_BEATS         = 12'd128;
  localparam int          ABORT_LIMIT         = 2000;
  localparam int          ORPHAN_HOLD_CYCLES  = 4;
  localparam int          APB_PULSE_CYCLES    = 3;
  localparam int          CORE_PULSE_CYCLES   = 64;
  localparam real         RESET_LEAD_NS       = 1.0;
  localparam real         APB_HALF_NS         = 5.0;

  // Status copies loaded every third APB edge, found from back-to-back reads
  localparam int          SNAPSHOT_APB_CYCLES = 3;
  localparam int          SNAPSHOT_READS      = 7;
  localparam int          SNAPSHOT_ATTEMPTS   = 16;

  // All output ports together, scan_out included
  localparam int  OUTPUT_BITS         = 247;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PROGRAM,
    SOURCE_ANSWER,
    SOURCE_INJECT,
    SOURCE_SCRIPT
  } source_t;

  // ============================================================
  // Failure reporting
  // ============================================================

  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $fatal(1, "BENCH FAIL %s", reason);
    end
  endfunction

  // ============================================================
  // Clocks
  // ============================================================

  real  period_ns      = 1.25;
  logic clk            = 1'b0;
  logic apb_pclk       = 1'b0;
  bit   clocks_stopped = 1'b0;

  // A stopped clock finishes its high phase and then stays low
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      fail("period_ns must be positive");
    forever begin
      #(period_ns / 2.0);
      if (clk || !clocks_stopped)
        clk = ~clk;
    end
  end

  // APB starts off the core grid so that the two domains never share an edge
  initial begin
    #0.3;
    forever begin
      #5.0;
      if (apb_pclk || !clocks_stopped)
        apb_pclk = ~apb_pclk;
    end
  end

  // ============================================================
  // Design under test
  // ============================================================

  logic         rst_n         = 1'b0;
  logic         sec_valid     = 1'b0;
  wire          sec_ready;
  logic [127:0] sec_data      = '0;
  wire          sec_req_valid;
  logic         sec_req_ready = 1'b0;
  wire  [3:0]   sec_req_slot;
  wire          sec_req_desc;
  wire          coef0_valid;
  logic         coef0_ready   = 1'b0;
  wire          coef0_hdr;
  wire          coef0_last;
  wire  [63:0]  coef0_data;
  wire          coef1_valid;
  logic         coef1_ready   = 1'b0;
  wire          coef1_hdr;
  wire          coef1_last;
  wire  [63:0]  coef1_data;
  logic         apb_presetn   = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_clk      = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [71:0]  scan_in       = '0;
  wire  [71:0]  scan_out;

  nosean_ctd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sec_valid     (sec_valid),
    .sec_ready     (sec_ready),
    .sec_data      (sec_data),
    .sec_req_valid (sec_req_valid),
    .sec_req_ready (sec_req_ready),
    .sec_req_slot  (sec_req_slot),
    .sec_req_desc  (sec_req_desc),
    .coef0_valid   (coef0_valid),
    .coef0_ready   (coef0_ready),
    .coef0_hdr     (coef0_hdr),
    .coef0_last    (coef0_last),
    .coef0_data    (coef0_data),
    .coef1_valid   (coef1_valid),
    .coef1_ready   (coef1_ready),
    .coef1_hdr     (coef1_hdr),
    .coef1_last    (coef1_last),
    .coef1_data    (coef1_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ============================================================
  // Run options
  // ============================================================

  // Each run's block sets these before the core leaves reset
  string test_name         = "";
  string case_name         = "";
  bit    full_rate         = 1'b0;
  bit    long_stalls       = 1'b0;
  bit    starve_one_slot   = 1'b0;
  bit    stall_on_new_pass = 1'b0;
  bit    reset_in_table    = 1'b0;
  bit    refused_group     = 1'b0;
  bit    halt_from_reset   = 1'b0;
  bit    errors_expected   = 1'b0;
  bit    measure_window    = 1'b0;
  bit    idle_checks       = 1'b0;
  bit    shift_checks      = 1'b0;
  bit    hold_checks       = 1'b0;
  bit    request_checks    = 1'b0;
  bit    slow_drain        = 1'b0;

  // ============================================================
  // Case files
  // ============================================================

  logic [131:0] control_mem [CONTROL_LINES];
  logic [127:0] data_mem    [DATA_LINES];
  logic [127:0] desc_mem    [DESC_LINES];
  logic [67:0]  expect_mem  [EXPECT_LINES];
  logic [31:0]  index_mem   [INDEX_LINES];

  int          data_first   [STREAMS];
  int          data_count   [STREAMS];
  int          desc_first   [STREAMS];
  int          desc_count   [STREAMS];
  int          expect_first [STREAMS];
  int          expect_count [STREAMS];
  int          control_count   = 0;
  int          slots_used      = 0;
  logic [31:0] lane_tokens [2];
  logic [31:0] skip_pass       = '1;
  int          window_first    = 0;
  int          window_last     = 0;
  bit          cut_lane [2];

  // Data lines of a case file, after its title line
  function automatic int count_lines(input string path, input int limit);
    int    fd;
    int    lines;
    string text;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 0;
    end
    text = "";
    void'($fgets(text, fd));
    if (text.len() < 34 || text.substr(0, 33) != "// generated by tests/gen_cases.py") begin
      fail($sformatf("case file %s lacks the generator's title line", path));
    end
    lines = 0;
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    end
    $fclose(fd);
    if (lines > limit)
      fail($sformatf("case file %s has %0d lines, more than %0d", path, lines, limit));
    return lines;
  endfunction

  function automatic void check_range(input string what, input int stream, input int first,
                                      input int count, input int lines);
    if (first < 0 || count < 0 || first + count > lines)
      fail($sformatf("case %s: slot stream %0d %s lines %0d+%0d lie outside the file (%0d lines)",
                     case_name, stream, what, first, count, lines));
  endfunction

  task automatic load_case();
    string       folder;
    int          control_lines;
    int          data_lines;
    int          desc_lines;
    int          expect_lines;
    int          index_lines;
    logic [67:0] beat;

    folder        = {"tests/cases/", case_name, "/"};
    control_lines = count_lines({folder, "control.hex"}, CONTROL_LINES);
    data_lines    = count_lines({folder, "data.hex"},    DATA_LINES);
    desc_lines    = count_lines({folder, "desc.hex"},    DESC_LINES);
    expect_lines  = count_lines({folder, "expect.hex"},  EXPECT_LINES);
    index_lines   = count_lines({folder, "index.hex"},   INDEX_LINES);
    if (index_lines != INDEX_LINES)
      fail($sformatf("case %s: index.hex has %0d lines, not %0d", case_name, index_lines, INDEX_LINES));

    $readmemh({folder, "control.hex"}, control_mem);
    if (data_lines > 0)
      $readmemh({folder, "data.hex"}, data_mem);
    if (desc_lines > 0)
      $readmemh({folder, "desc.hex"}, desc_mem);
    if (expect_lines > 0)
      $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "index.hex"}, index_mem);

    for (int i = 0; i < STREAMS; i++) begin
      data_first[i]   = int'(index_mem[6 * i]);
      data_count[i]   = int'(index_mem[6 * i + 1]);
      desc_first[i]   = int'(index_mem[6 * i + 2]);
      desc_count[i]   = int'(index_mem[6 * i + 3]);
      expect_first[i] = int'(index_mem[6 * i + 4]);
      expect_count[i] = int'(index_mem[6 * i + 5]);
      check_range("data",   i, data_first[i],   data_count[i],   data_lines);
      check_range("desc",   i, desc_first[i],   desc_count[i],   desc_lines);
      check_range("expect", i, expect_first[i], expect_count[i], expect_lines);
      if (data_count[i] % 2 != 0)
        fail($sformatf("case %s: slot stream %0d has an odd data line count", case_name, i));
    end

    lane_tokens[0] = index_mem[96];
    lane_tokens[1] = index_mem[97];
    control_count  = int'(index_mem[98]);
    slots_used     = int'(index_mem[99]);
    skip_pass      = index_mem[100];
    window_first   = int'(index_mem[101]);
    window_last    = int'(index_mem[102]);

    if (control_count < 1 || control_count > control_lines)
      fail($sformatf("case %s: index gives %0d control lines, the file has %0d",
                     case_name, control_count, control_lines));
    if (slots_used > 8)
      fail($sformatf("case %s: index gives %0d slots", case_name, slots_used));
    if (measure_window && !(window_first < window_last && window_last < control_count))
      fail($sformatf("case %s: measured window %0d to %0d is not inside the program",
                     case_name, window_first, window_last));

    // Lanes whose expected blocks include a varblock cut by a group error
    cut_lane[0] = 1'b0;
    cut_lane[1] = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      for (int j = expect_first[i]; j < expect_first[i] + expect_count[i]; j++) begin
        beat = expect_mem[j];
        if (beat[65] && beat[29])
          cut_lane[i / 8] = 1'b1;
      end
    end
  endtask

  // ============================================================
  // Core-domain state
  // ============================================================

  int unsigned cycle           = 0;
  int unsigned last_activity   = 0;
  int          core_reset_left = INITIAL_RESET_CYCLES;
  int          reset_age       = 0;
  int          release_age     = 0;
  bit          core_checked    = 1'b0;
  bit          mid_reset_done  = 1'b0;

  // Control program
  int          program_line     = 0;
  bit          program_done     = 1'b0;
  bit          in_abandon       = 1'b0;
  bit          abandon_drop     = 1'b0;
  bit          abandon_waiting  = 1'b0;
  int          abandon_credits  = 0;
  int          requests_dropped = 0;
  bit          window_start_hit = 1'b0;
  bit          window_end_hit   = 1'b0;

  // Record on the section stream
  source_t      record_source   = SOURCE_NONE;
  int           record_first    = 0;
  int           record_length   = 0;
  int           record_beat     = 0;
  logic [127:0] record_header   = '0;
  int           answer_stream   = 0;
  bit           answer_desc     = 1'b0;
  int           answer_line     = 0;
  bit           prefer_program  = 1'b1;
  bit           sec_fire        = 1'b0;
  bit           sec_ready_prev  = 1'b0;
  bit           inject_pending  = 1'b0;
  logic [127:0] inject_beat     = '0;
  int           inject_length   = 1;
  int           pass_headers    = 0;
  logic [7:0]   last_pass_id    = '0;
  bit           pass_seen       = 1'b0;
  int           reset_beat      = -1;
  int           chunks_answered = 0;

  // Token counts read between an abort and the next pass's first group start
  bit           abandon_seen    = 1'b0;
  bit           start_waiting   = 1'b0;
  bit           abort_read      = 1'b0;
  logic [31:0]  abort_tokens [2];

  // Records that a run sequence queues ahead of the program and the answers
  logic [127:0] script_beats    [$];
  int           script_lengths  [$];
  bit           producer_held   = 1'b0;

  // Headers seen at the port, for the ordering monitors
  bit           group_started   [int];
  bit           pass_open       = 1'b0;
  int           passes_taken    = 0;
  logic [7:0]   taken_pass_id   = '0;
  bit           hold_seen       = 1'b0;

  // Request gate, which holds one kind of request at the port
  bit           gate_hold       = 1'b0;
  bit           gate_desc       = 1'b0;
  bit           gate_on_payload = 1'b0;
  bit           gate_force      = 1'b0;

  // Slot streams and outstanding requests (kind 1 for descriptors)
  int          chunk_pointer   [STREAMS];
  int          desc_pointer    [STREAMS];
  int          pending_count   [STREAMS][2];
  int          pending_head    [STREAMS][2];
  int unsigned pending_cycle   [STREAMS][2][4];
  bit          request_waiting = 1'b0;
  logic [4:0]  request_held    = '0;

  // Coefficient checkers, per lane
  int          expect_pointer [STREAMS];
  bit          in_block       [2];
  bit          skipping       [2];
  int          block_stream   [2];
  int          beats_taken    [2];
  int          stall_left     [2];
  bit          coef_waiting   [2];
  logic [65:0] coef_held      [2];
  int unsigned blocks_since_reset = 0;
  int unsigned blocks_skipped     = 0;
  int unsigned order_stall_until  = 0;
  int          starved_stream [2];
  int          other_progress [2];

  // Outputs must be low once a core reset has acted
  function automatic bit held_in_reset();
    return !rst_n && reset_age > 2;
  endfunction

  // ============================================================
  // Producer
  // ============================================================

  function automatic bit is_pass_header(input logic [127:0] beat);
    return beat[127:112] == MARKER && beat[111:108] == KIND_PASS && beat[107:96] == 12'd0 &&
           beat[95:16] == '0;
  endfunction

  function automatic logic [127:0] answer_header(input int stream, input bit desc);
    logic [127:0] header;
    header          = '0;
    header[127:112] = MARKER;
    header[111:108] = desc ? KIND_DESC : KIND_DATA;
    header[107:96]  = desc ? 12'd1 : 12'd2;
    header[3:0]     = 4'(stream);
    return header;
  endfunction

  function automatic bit is_held_kind(input logic [127:0] beat);
    return beat[127:112] == MARKER && beat[111:108] >= KIND_PASS && beat[111:108] <= KIND_ORDER;
  endfunction

  // A block of a started group that has yet to leave its coefficient port
  function automatic string pending_block_text();
    logic [67:0] line;
    int          lane;
    for (int i = 0; i < STREAMS; i++) begin
      if (expect_pointer[i] >= expect_first[i] + expect_count[i])
        continue;
      lane = i / 8;
      if (in_block[lane] && block_stream[lane] == i)
        return $sformatf("lane %0d slot %0d is draining a block", lane, i % 8);
      line = expect_mem[expect_pointer[i]];
      if (line[65] && group_started.exists(int'(line[47:32])))
        return $sformatf("lane %0d slot %0d has blocks of group 0x%04h still to drain",
                         lane, i % 8, line[47:32]);
    end
    return "";
  endfunction

  function automatic void header_taken(input logic [127:0] header);
    string pending;
    string record;

    if (hold_checks && is_held_kind(header)) begin
      pending = pending_block_text();
      record  = header[111:108] == KIND_PASS ? $sformatf("pass record 0x%02h", header[7:0]) :
                                               $sformatf("table record of kind %0d", header[111:108]);
      if (pending != "")
        fail($sformatf("%s header taken at cycle %0d while %s. A pass or table record must wait at the port with sec_ready low until both lanes are idle.",
                       record, cycle, pending));
    end

    if (is_pass_header(header)) begin
      pass_open     = 1'b1;
      taken_pass_id = header[7:0];
      passes_taken++;
    end
    if (header[127:112] == MARKER && header[111:108] == KIND_START) begin
      pass_open = 1'b0;
      group_started[int'(header[55:40])] = 1'b1;
    end
  endfunction

  function automatic void queue_record(input logic [127:0] header, input int payload,
                                       input bit random_payload);
    script_beats.push_back(header);
    for (int i = 0; i < payload; i++)
      script_beats.push_back(random_payload ? {$urandom, $urandom, $urandom, $urandom} : 128'd0);
    script_lengths.push_back(payload + 1);
  endfunction

  function automatic bit script_busy();
    return script_lengths.size() != 0 || record_source == SOURCE_SCRIPT;
  endfunction

  function automatic void clear_requests();
    for (int i = 0; i < STREAMS; i++) begin
      for (int k = 0; k < 2; k++) begin
        pending_count[i][k] = 0;
        pending_head[i][k]  = 0;
      end
    end
  endfunction

  function automatic void producer_clear();
    program_line    = 0;
    program_done    = 1'b0;
    in_abandon      = 1'b0;
    abandon_drop    = 1'b0;
    abandon_waiting = 1'b0;
    abandon_credits = 0;
    record_source   = SOURCE_NONE;
    record_beat     = 0;
    prefer_program  = 1'b1;
    sec_fire        = 1'b0;
    sec_valid       = 1'b0;
    request_waiting = 1'b0;
    pass_headers    = 0;
    pass_seen       = 1'b0;
    reset_beat      = -1;
    abandon_seen    = 1'b0;
    start_waiting   = 1'b0;
    abort_read      = 1'b0;
    abort_tokens[0] = '0;
    abort_tokens[1] = '0;
    pass_open       = 1'b0;
    group_started.delete();
    for (int i = 0; i < STREAMS; i++) begin
      chunk_pointer[i] = 0;
      desc_pointer[i]  = 0;
    end
    clear_requests();
  endfunction

  // Barrier, abandon and end lines, up to the next record
  function automatic bit scan_program();
    logic [131:0] line;
    int           stream;

    while (!program_done) begin
      if (program_line >= control_count) begin
        program_done = 1'b1;
        break;
      end
      if (measure_window && !window_start_hit && program_line >= window_first) begin
        window_start_hit = 1'b1;
      end
      if (measure_window && !window_end_hit && program_line >= window_last) begin
        window_end_hit = 1'b1;
      end
      line   = control_mem[program_line];
      stream = int'(line[3:0]);
      if (line[131:128] != LINE_ABANDON)
        in_abandon = 1'b0;
      case (line[131:128])
        LINE_BEAT: begin
          // The first group start after an abort waits until the counters are read
          start_waiting = abandon_seen && !abort_read && line[127:112] == MARKER &&
                          line[111:108] == KIND_START;
          return !start_waiting;
        end
        LINE_BARRIER: begin
          if (chunk_pointer[stream] < int'(line[31:16]) || desc_pointer[stream] < int'(line[47:32]))
            return 1'b0;
          program_line++;
        end
        LINE_ABANDON: begin
          if (!in_abandon) begin
            if (abandon_credits == 0) begin
              abandon_waiting = 1'b1;
              return 1'b0;
            end
            abandon_credits--;
            abandon_waiting = 1'b0;
            in_abandon      = 1'b1;
            abandon_drop    = 1'b1;
            abandon_seen    = 1'b1;
            clear_requests();
          end
          chunk_pointer[stream] = int'(line[31:16]);
          desc_pointer[stream]  = int'(line[47:32]);
          program_line++;
        end
        LINE_END: begin
          program_done = 1'b1;
        end
        default: begin
          fail($sformatf("control line %0d has unknown type %0d", program_line, line[131:128]));
          return 1'b0;
        end
      endcase
    end
    return 1'b0;
  endfunction

  // Oldest outstanding request whose answer may go now
  task automatic pick_answer(output bit found, output int stream, output bit desc);
    int unsigned best_cycle;
    int unsigned accepted;
    int unsigned latency;

    found      = 1'b0;
    best_cycle = '1;
    stream     = 0;
    desc       = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (pending_count[i][k] != 0) begin
          accepted = pending_cycle[i][k][pending_head[i][k]];
          latency  = (starve_one_slot && (i == starved_stream[0] || i == starved_stream[1])) ?
                     STARVE_CYCLES : ANSWER_LATENCY;
          if (cycle >= accepted + latency && (!found || accepted < best_cycle)) begin
            found      = 1'b1;
            best_cycle = accepted;
            stream     = i;
            desc       = k[0];
          end
        end
      end
    end
  endtask

  function automatic void start_program_record();
    logic [131:0] line;
    int           payload;

    line          = control_mem[program_line];
    payload       = int'(line[107:96]);
    record_source = SOURCE_PROGRAM;
    record_first  = program_line;
    record_header = line[127:0];
    record_beat   = 0;
    record_length = 1;
    while (record_length <= payload && program_line + record_length < control_count &&
           control_mem[program_line + record_length][131:128] == LINE_BEAT)
      record_length++;
    program_line += record_length;

    // Core reset in the middle of the first distribution payload
    if (reset_in_table && !mid_reset_done && reset_beat < 0 &&
        line[127:112] == MARKER && line[111:108] == KIND_DIST)
      reset_beat = record_length > 2 ? (record_length - 1) / 2 : 0;

    // Deep coefficient back-pressure while a later pass waits for idle
    if (is_pass_header(record_header)) begin
      pass_headers++;
      if (stall_on_new_pass && pass_headers >= 2)
        order_stall_until = cycle + ORDER_STALL_CYCLES;
    end
  endfunction

  function automatic void start_answer_record(input int stream, input bit desc);
    pending_head[stream][desc]  = (pending_head[stream][desc] + 1) % 4;
    pending_count[stream][desc] = pending_count[stream][desc] - 1;
    answer_stream = stream;
    answer_desc   = desc;
    record_source = SOURCE_ANSWER;
    record_header = answer_header(stream, desc);
    record_beat   = 0;
    if (desc) begin
      if (desc_pointer[stream] >= desc_count[stream])
        fail($sformatf("slot stream %0d requested descriptor beat %0d of %0d",
                       stream, desc_pointer[stream], desc_count[stream]));
      answer_line   = desc_first[stream] + desc_pointer[stream];
      record_length = 2;
      desc_pointer[stream]++;
    end else begin
      if (2 * chunk_pointer[stream] >= data_count[stream])
        fail($sformatf("slot stream %0d requested chunk %0d of %0d",
                       stream, chunk_pointer[stream], data_count[stream] / 2));
      answer_line   = data_first[stream] + 2 * chunk_pointer[stream];
      record_length = 3;
      chunk_pointer[stream]++;
      chunks_answered++;
    end
  endfunction

  function automatic logic [127:0] record_data();
    if (record_beat == 0)
      return record_header;
    case (record_source)
      SOURCE_PROGRAM: return control_mem[record_first + record_beat][127:0];
      SOURCE_ANSWER:  return answer_desc ? desc_mem[answer_line] : data_mem[answer_line + record_beat - 1];
      SOURCE_SCRIPT:  return script_beats[0];
      default:        return '0;
    endcase
  endfunction

  function automatic void beat_accepted();
    if (record_source == SOURCE_SCRIPT)
      void'(script_beats.pop_front());
    if (record_source == SOURCE_PROGRAM && record_beat == 0 && is_pass_header(record_header)) begin
      abandon_drop = 1'b0;
      last_pass_id = record_header[7:0];
      pass_seen    = 1'b1;
    end
    if (record_source == SOURCE_PROGRAM && reset_beat == record_beat) begin
      mid_reset_done  = 1'b1;
      core_reset_left = MID_RESET_CYCLES;
    end
    record_beat++;
    if (record_beat == record_length) begin
      record_source = SOURCE_NONE;
      reset_beat  = -1;
    end
  endfunction

  task automatic producer_step();
    int found_stream;
    bit found_desc;
    bit program_ready;
    bit answer_ready;

    if (sec_fire) begin
      sec_valid     = 1'b0;
      last_activity = cycle;
      if (record_beat == 0)
        header_taken(record_header);
      beat_accepted();
    end

    if (!sec_valid && rst_n && core_reset_left == 0) begin
      if (record_source == SOURCE_NONE && script_lengths.size() != 0) begin
        record_source = SOURCE_SCRIPT;
        record_length = script_lengths.pop_front();
        record_header = script_beats[0];
        record_beat   = 0;
      end
      if (record_source == SOURCE_NONE && !producer_held) begin
        program_ready = scan_program();
        pick_answer(answer_ready, found_stream, found_desc);
        if (inject_pending) begin
          inject_pending = 1'b0;
          record_source  = SOURCE_INJECT;
          record_header  = inject_beat;
          record_beat    = 0;
          record_length  = inject_length;
        end else if (program_ready && (prefer_program || !answer_ready)) begin
          start_program_record();
          prefer_program = 1'b0;
        end else if (answer_ready) begin
          start_answer_record(found_stream, found_desc);
          prefer_program = 1'b1;
        end
      end
      if (record_source != SOURCE_NONE) begin
        sec_valid = 1'b1;
        sec_data  = record_data();
      end else if (!full_rate) begin
        sec_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    sec_fire = sec_valid && sec_ready === 1'b1;

    // The held record must meet blocks still to drain, or the hold check proves nothing
    if (hold_checks && sec_valid && record_beat == 0 && is_held_kind(record_header) &&
        pending_block_text() != "")
      hold_seen = 1'b1;
  endtask

  // ============================================================
  // Chunk and descriptor requests
  // ============================================================

  function automatic void request_step();
    int   stream;
    bit   kind;
    int   in_flight;
    logic ready;

    // Requests taken between the abandon lines and the next pass record belong to the
    // abandoned pass. They are taken at once and dropped, so none waits across the abort.
    ready = full_rate || abandon_drop || ($urandom % 4 != 0);

    // Held request taken in the cycle after an injected record's header
    if (gate_on_payload && record_source == SOURCE_SCRIPT && record_beat > 0) begin
      gate_on_payload = 1'b0;
      gate_hold       = 1'b0;
      gate_force      = 1'b1;
    end
    if (gate_force)
      ready = 1'b1;
    else if (gate_hold && sec_req_valid === 1'b1 && sec_req_desc === gate_desc)
      ready = 1'b0;

    if ($isunknown(sec_req_valid)) begin
      if (core_checked)
        fail("sec_req_valid is unknown");
    end else if (sec_req_valid) begin
      if ($isunknown({sec_req_slot, sec_req_desc}))
        fail("sec_req_slot or sec_req_desc is unknown during a request");
      if (request_waiting && rst_n && {sec_req_desc, sec_req_slot} != request_held)
        fail("a waiting request changed its slot or kind");
      if (held_in_reset())
        fail("sec_req_valid high during core reset");
    end else if (request_waiting && rst_n) begin
      fail("a waiting request was withdrawn");
    end

    request_waiting = sec_req_valid === 1'b1 && !ready && rst_n;
    request_held    = {sec_req_desc, sec_req_slot};

    if (sec_req_valid === 1'b1 && ready && rst_n) begin
      if (request_checks && (pass_open || (sec_fire && record_beat == 0 &&
                                           is_pass_header(record_header))))
        fail($sformatf("%s request for slot %0h taken at cycle %0d after a pass record header and before any group start of its pass. The pass record must wait at the port until both lanes are idle, so no request can follow it.",
                       request_kind(sec_req_desc), sec_req_slot, cycle));
      last_activity = cycle;
      stream        = int'(sec_req_slot);
      kind          = sec_req_desc;
      if (abandon_drop) begin
        requests_dropped++;
      end else begin
        in_flight = (record_source == SOURCE_ANSWER && answer_stream == stream &&
                     answer_desc == kind) ? 1 : 0;
        if (pending_count[stream][kind] + in_flight >= 2)
          fail($sformatf("slot stream %0d has a third %s request outstanding",
                         stream, kind ? "descriptor" : "chunk"));
        pending_cycle[stream][kind][(pending_head[stream][kind] + pending_count[stream][kind]) % 4] = cycle;
        pending_count[stream][kind]++;
      end
    end

    sec_req_ready = ready;
  endfunction

  // ============================================================
  // Coefficient checkers
  // ============================================================

  function automatic void checker_clear();
    for (int i = 0; i < STREAMS; i++)
      expect_pointer[i] = expect_first[i];
    for (int lane = 0; lane < 2; lane++) begin
      in_block[lane]     = 1'b0;
      skipping[lane]     = 1'b0;
      coef_waiting[lane] = 1'b0;
    end
    blocks_since_reset = 0;
    blocks_skipped     = 0;
  endfunction

  function automatic bit coef_ready_pattern(input int lane);
    if (full_rate)
      return 1'b1;
    if (cycle < order_stall_until)
      return 1'b0;
    if (slow_drain && lane == 1)
      return cycle % 8 == 0;
    if (stall_left[lane] > 0) begin
      stall_left[lane]--;
      return 1'b0;
    end
    return $urandom % 8 != 0;
  endfunction

  // The starved slot has an answer held back for a while
  function automatic bit starved_waiting(input int lane);
    int stream;
    stream = starved_stream[lane];
    for (int k = 0; k < 2; k++)
      if (pending_count[stream][k] != 0 &&
          cycle > pending_cycle[stream][k][pending_head[stream][k]] + STARVE_NOTICE_CYCLES)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string beat_text(input logic [65:0] beat);
    return $sformatf("hdr %b last %b data %016h", beat[65], beat[64], beat[63:0]);
  endfunction

  function automatic void take_beat(input int lane, input logic [65:0] beat);
    int          stream;
    int          slot;
    int          expected_line;
    logic [67:0] expected;

    last_activity = cycle;
    beats_taken[lane]++;
    if (long_stalls && beats_taken[lane] % STALL_EVERY_BEATS == 0)
      stall_left[lane] = lane == 0 ? STALL_CYCLES_LANE0 : STALL_CYCLES_LANE1;

    if (!in_block[lane]) begin
      if (!beat[65]) begin
        fail($sformatf("lane %0d: data beat outside a block (%s)", lane, beat_text(beat)));
        return;
      end
      blocks_since_reset++;
      slot   = int'(beat[28:26]);
      stream = lane * 8 + slot;
      in_block[lane]     = 1'b1;
      block_stream[lane] = stream;
      skipping[lane]     = skip_pass != '1 && beat[55:48] == skip_pass[7:0];
      if (skipping[lane])
        blocks_skipped++;
      if (starve_one_slot && stream != starved_stream[lane] && starved_waiting(lane))
        other_progress[lane]++;
    end else if (beat[65] && !skipping[lane]) begin
      fail($sformatf("lane %0d slot %0d: header beat inside a block (%s)",
                     lane, block_stream[lane] % 8, beat_text(beat)));
      return;
    end

    stream = block_stream[lane];
    if (!skipping[lane]) begin
      if (expect_count[stream] == 0) begin
        fail($sformatf("lane %0d: block from slot %0d, which has no expected blocks (%s)",
                       lane, stream % 8, beat_text(beat)));
        return;
      end
      if (expect_pointer[stream] >= expect_first[stream] + expect_count[stream]) begin
        fail($sformatf("lane %0d slot %0d: beat after the last expected beat (%s)",
                       lane, stream % 8, beat_text(beat)));
        return;
      end
      expected_line = expect_pointer[stream];
      expected      = expect_mem[expected_line];
      if (beat !== expected[65:0]) begin
        fail($sformatf("lane %0d slot %0d beat %0d: got %s, expected %s",
                       lane, stream % 8, expected_line - expect_first[stream],
                       beat_text(beat), beat_text(expected[65:0])));
        return;
      end
      expect_pointer[stream]++;
    end

    if (beat[64])
      in_block[lane] = 1'b0;
  endfunction

  function automatic void checker_step(input int lane);
    logic        valid;
    logic [65:0] beat;
    bit          ready;

    valid = lane == 0 ? coef0_valid : coef1_valid;
    beat  = lane == 0 ? {coef0_hdr, coef0_last, coef0_data} : {coef1_hdr, coef1_last, coef1_data};
    ready = coef_ready_pattern(lane);

    if ($isunknown(valid)) begin
      if (core_checked)
        fail($sformatf("coef%0d_valid is unknown", lane));
    end else if (valid) begin
      if ($isunknown(beat[65:64]))
        fail($sformatf("coef%0d_hdr or coef%0d_last is unknown during a beat", lane, lane));
      if (coef_waiting[lane] && rst_n && beat !== coef_held[lane])
        fail($sformatf("lane %0d: a waiting beat changed (%s)", lane, beat_text(beat)));
      if (held_in_reset())
        fail($sformatf("coef%0d_valid high during core reset", lane));
    end else if (coef_waiting[lane] && rst_n) begin
      fail($sformatf("lane %0d: a waiting beat was withdrawn", lane));
    end

    coef_waiting[lane] = valid === 1'b1 && !ready && rst_n;
    coef_held[lane]    = beat;
    if (valid === 1'b1 && ready && rst_n)
      take_beat(lane, beat);

    if (lane == 0)
      coef0_ready = ready;
    else
      coef1_ready = ready;
  endfunction

  // ============================================================
  // Core-domain engine
  // ============================================================

  // Every core input changes on the falling edge, and every output is read there.
  // A transfer decided at one falling edge takes place at the next rising edge.
  always @(negedge clk) begin
    cycle++;

    if (core_reset_left > 0) begin
      if (rst_n)
        reset_age = 0;
      rst_n = 1'b0;
      core_reset_left--;
      reset_age++;
      producer_clear();
      checker_clear();
      if (reset_age > 2) begin
        core_checked = 1'b1;
        if (sec_ready !== 1'b0)
          fail("sec_ready is not low during core reset");
      end
    end else begin
      if (!rst_n)
        release_age = 0;
      rst_n = 1'b1;
      release_age++;
      if (release_age <= 2 && sec_ready !== 1'b0)
        fail($sformatf("sec_ready high in cycle %0d after the core reset ends", release_age));
      if ($isunknown(sec_ready))
        fail("sec_ready is unknown");
      if (sec_ready && sec_ready_prev)
        fail("sec_ready high in two consecutive cycles");
    end
    sec_ready_prev = sec_ready === 1'b1 && rst_n;

    producer_step();
    request_step();
    checker_step(0);
    checker_step(1);

    if (cycle - last_activity > PROGRESS_LIMIT && !run_complete())
      fail($sformatf("no transfer for %0d core cycles: %s", PROGRESS_LIMIT, progress_text()));
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog at %0d core cycles: %s", CYCLE_LIMIT, progress_text()));
  end

  function automatic bit run_complete();
    if (!program_done || record_source != SOURCE_NONE || in_block[0] || in_block[1] ||
        core_reset_left != 0)
      return 1'b0;
    for (int i = 0; i < STREAMS; i++)
      if (expect_pointer[i] != expect_first[i] + expect_count[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string progress_text();
    string text;
    text = $sformatf("control line %0d of %0d%s", program_line, control_count,
                     program_done ? " (done)" : "");
    for (int i = 0; i < STREAMS; i++) begin
      if (expect_count[i] != 0 || data_count[i] != 0)
        text = {text, $sformatf(", stream %0d beats %0d/%0d chunks %0d/%0d desc %0d/%0d",
                                i, expect_pointer[i] - expect_first[i], expect_count[i],
                                chunk_pointer[i], data_count[i] / 2, desc_pointer[i], desc_count[i])};
    end
    return text;
  endfunction

  // ============================================================
  // APB master
  // ============================================================

  bit apb_checked = 1'b0;
  int apb_age     = 0;

  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_age++;
      if (apb_age > 2)
        apb_checked = 1'b1;
      if (apb_age > 2 && apb_pready !== 1'b0)
        fail("apb_pready is not low during APB reset");
    end else begin
      apb_age = 0;
    end
    if (apb_checked && $isunknown({apb_pready, apb_pslverr}))
      fail("apb_pready or apb_pslverr is unknown");
  end

  // Starts at once when called on a falling edge with start_now set
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit start_now, input bit after_reset,
                              output logic [31:0] rdata, output logic error);
    int wait_cycles;

    if (!start_now)
      @(negedge apb_pclk);
    if (after_reset && apb_pready !== 1'b0)
      fail("apb_pready high in the cycle the APB reset ends");
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : $urandom;

    @(negedge apb_pclk);
    if (after_reset && apb_pready !== 1'b0)
      fail("apb_pready high in the first cycle after the APB reset ends");
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is unknown during an access to 0x%03h", address));
      wait_cycles++;
      if (wait_cycles > APB_WAIT_LIMIT)
        fail($sformatf("APB access to 0x%03h not completed in %0d cycles", address, APB_WAIT_LIMIT));
      @(negedge apb_pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error))
      fail($sformatf("apb_pslverr is unknown at the end of an access to 0x%03h", address));
    if (!write && $isunknown(rdata))
      fail($sformatf("apb_prdata is unknown reading 0x%03h", address));

    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, address, '0, 1'b0, 1'b0, rdata, error);
    if (error)
      fail($sformatf("apb_pslverr reading 0x%03h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b1, address, wdata, 1'b0, 1'b0, rdata, error);
    if (error)
      fail($sformatf("apb_pslverr writing 0x%03h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== value)
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h",
                     what, rdata, address, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(write, address, 32'hFFFF_FFFF, 1'b0, 1'b0, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("%s at 0x%03h completed without apb_pslverr", what, address));
    if (!write && rdata !== '0)
      fail($sformatf("%s at 0x%03h read 0x%08h, not zero", what, address, rdata));
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) @(negedge apb_pclk);
  endtask

  // ============================================================
  // Resets
  // ============================================================

  // APB reset alone, then an ID read that starts in the cycle the reset ends
  task automatic apb_reset_pulse();
    logic [31:0] rdata;
    logic        error;

    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_wait(APB_RESET_CYCLES);
    apb_presetn = 1'b1;
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1, 1'b1, rdata, error);
    if (error || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the APB reset gave 0x%08h, error %b",
                     rdata, error));
  endtask

  // Counters and STATUS while the core is held in reset
  task automatic check_core_in_reset();
    apb_expect(ADDR_STATUS,  32'h0000_0004, 32'h0000_0004, "STATUS.core_in_reset during core reset");
    apb_expect(ADDR_TOKENS0, 32'hFFFF_FFFF, 32'h0,         "TOKENS0 during core reset");
    apb_expect(ADDR_TOKENS1, 32'hFFFF_FFFF, 32'h0,         "TOKENS1 during core reset");
    apb_expect(ADDR_BLOCKS,  32'hFFFF_FFFF, 32'h0,         "BLOCKS during core reset");
    if (rst_n)
      fail("the core reset ended before its STATUS checks finished");
  endtask

  // EVENTS read that starts in the first APB cycle after the core reset ends
  task automatic check_after_core_reset();
    logic [31:0] rdata;
    logic        error;

    wait (rst_n === 1'b1);
    apb_transfer(1'b0, ADDR_EVENTS, '0, 1'b0, 1'b0, rdata, error);
    if (error || (rdata & EVENT_CORE_RESET) == 0)
      fail($sformatf("EVENTS read just after the core reset gave 0x%08h, error %b", rdata, error));
  endtask

  task automatic clear_core_reset_event();
    apb_wait(40);
    apb_write(ADDR_EVENTS, EVENT_CORE_RESET);
    apb_wait(8);
    apb_expect(ADDR_EVENTS, EVENT_CORE_RESET, 32'h0, "EVENTS.core_reset after its clear");
  endtask

  // ============================================================
  // Run sequences
  // ============================================================

  logic [31:0] window_tokens [2][2];
  int unsigned window_cycle  [2];
  realtime     window_time   [2];
  bit          window_read   [2];

  task automatic read_window_edge(input int edge_number);
    logic [31:0] tokens0;
    logic [31:0] tokens1;
    apb_read(ADDR_TOKENS0, tokens0);
    window_cycle[edge_number] = cycle;
    window_time[edge_number]  = $realtime;
    apb_read(ADDR_TOKENS1, tokens1);
    window_tokens[edge_number][0] = tokens0;
    window_tokens[edge_number][1] = tokens1;
    window_read[edge_number]      = 1'b1;
  endtask

  // Counter differences are taken modulo 2^32 before they are widened
  task automatic report_window();
    logic [31:0]     delta0;
    logic [31:0]     delta1;
    longint unsigned tokens;
    longint unsigned cycles;
    delta0 = window_tokens[1][0] - window_tokens[0][0];
    delta1 = window_tokens[1][1] - window_tokens[0][1];
    tokens = longint'(delta0) + longint'(delta1);
    cycles = longint'(window_cycle[1]) - longint'(window_cycle[0]);
    if (cycles < longint'(WINDOW_MIN_CYCLES))
      fail($sformatf("measured window is %0d core cycles, under %0d", cycles, WINDOW_MIN_CYCLES));
    $display("window %0d tokens in %0d core cycles", tokens, cycles);
    $display("FIGURE tokens_per_kcycle %0d", tokens * 1000 / cycles);
    if (tokens * 1000 < longint'(TOKENS_PER_KCYCLE) * cycles)
      fail($sformatf("sustained rate of %0d tokens per 1,000 core cycles, under %0d",
                     tokens * 1000 / cycles, TOKENS_PER_KCYCLE));

    // Window edges for the power activity of this run
    $display("FIGURE window_start_ns %0d", longint'(window_time[0]));
    $display("FIGURE window_end_ns %0d", longint'(window_time[1]));
  endtask

  // The abort has taken effect once the new pass's tables are loaded, and
  // no group of that pass has started while its first group start is held.
  task automatic read_abort_tokens();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > APB_POLL_LIMIT)
        fail("the pass after the abort never reached tables_ready");
    end while (status[1] !== 1'b1 || status[15:8] !== last_pass_id);
    apb_wait(SNAPSHOT_WAIT);
    apb_read(ADDR_TOKENS0, abort_tokens[0]);
    apb_read(ADDR_TOKENS1, abort_tokens[1]);
    $display("tokens issued before the abort: lane 0 %0d, lane 1 %0d",
             abort_tokens[0], abort_tokens[1]);
    abort_read = 1'b1;
  endtask

  // Answers abandon lines and measures the workload window while traffic runs
  task automatic service_until_complete();
    logic [31:0] events;
    int          polls;

    polls = 0;
    while (!run_complete() || (window_end_hit && !window_read[1])) begin
      @(negedge apb_pclk);
      if (start_waiting && !abort_read)
        read_abort_tokens();
      if (abandon_waiting) begin
        apb_read(ADDR_EVENTS, events);
        polls++;
        if (polls > APB_POLL_LIMIT)
          fail("header_error never raised before the abandon lines");
        if ((events & EVENT_HEADER_ERROR) != 0) begin
          apb_write(ADDR_EVENTS, EVENT_HEADER_ERROR);
          abandon_credits++;
          polls = 0;
          wait (!abandon_waiting);
        end
      end
      if (window_start_hit && !window_read[0])
        read_window_edge(0);
      if (window_end_hit && window_read[0] && !window_read[1]) begin
        read_window_edge(1);
        report_window();
      end
    end
  endtask

  task automatic core_reset_sequence();
    wait (mid_reset_done && !rst_n);
    wait (reset_age >= 200);
    check_core_in_reset();
    check_after_core_reset();
    clear_core_reset_event();
  endtask

  task automatic expect_tokens(input logic [31:0] tokens0, input logic [31:0] tokens1, input string when);
    logic [31:0] again0;
    logic [31:0] again1;
    apb_read(ADDR_TOKENS0, again0);
    apb_read(ADDR_TOKENS1, again1);
    if (again0 !== tokens0 || again1 !== tokens1)
      fail($sformatf("tokens issued %s: lane 0 %0d to %0d, lane 1 %0d to %0d",
                     when, tokens0, again0, tokens1, again1));
  endtask

  task automatic apb_sequence();
    logic [31:0] tokens0;
    logic [31:0] tokens1;
    logic [31:0] again0;
    logic [31:0] again1;
    int          polls;

    // Register map
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1,        "CONTROL read-back");
    apb_expect(ADDR_ID,      32'hFFFF_FFFF, ID_VALUE,     "ID");
    apb_expect_error(1'b0, 12'h020, "read of an unmapped address");
    apb_expect_error(1'b0, 12'h006, "read of an unaligned address");
    apb_expect_error(1'b0, 12'hFFC, "read of an unmapped address");
    apb_expect_error(1'b1, ADDR_ID,      "write to ID");
    apb_expect_error(1'b1, ADDR_STATUS,  "write to STATUS");
    apb_expect_error(1'b1, ADDR_TOKENS0, "write to TOKENS0");
    apb_expect_error(1'b1, ADDR_TOKENS1, "write to TOKENS1");
    apb_expect_error(1'b1, ADDR_BLOCKS,  "write to BLOCKS");
    apb_expect_error(1'b1, ADDR_CONFIG,  "write to CONFIG");
    apb_expect_error(1'b1, 12'h024,      "write to an unmapped address");
    apb_expect_error(1'b1, 12'h804,      "write to an unmapped address");
    apb_expect(ADDR_ID,      32'hFFFF_FFFF, ID_VALUE,     "ID after a write to it");
    apb_expect(ADDR_CONFIG,  32'hFFFF_FFFF, CONFIG_VALUE, "CONFIG after a write to it");
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h1,        "CONTROL after writes elsewhere");

    // Group start refused before any pass, then both events cleared
    apb_wait(40);
    apb_expect(ADDR_EVENTS, 32'hFFFF_FFFF, EVENT_CORE_RESET | EVENT_REFUSED, "EVENTS after the refused group");
    apb_write(ADDR_EVENTS, EVENT_CORE_RESET | EVENT_REFUSED);
    apb_wait(32);
    apb_expect(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after their clear");

    // Halted since the core reset, so chunks arrive but no token is decoded
    polls = 0;
    while (chunks_answered < 2) begin
      apb_wait(1);
      polls++;
      if (polls > APB_POLL_LIMIT)
        fail("fewer than two chunks requested while halted");
    end
    repeat (HALT_SETTLE_CYCLES) @(negedge clk);
    apb_expect(ADDR_TOKENS0, 32'hFFFF_FFFF, 32'h0, "TOKENS0 while halted");
    apb_expect(ADDR_TOKENS1, 32'hFFFF_FFFF, 32'h0, "TOKENS1 while halted");
    if (blocks_since_reset != 0)
      fail("a block drained while halted");

    apb_write(ADDR_CONTROL, 32'h0);
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL read-back");
    polls = 0;
    while (blocks_since_reset == 0) begin
      apb_wait(1);
      polls++;
      if (polls > APB_POLL_LIMIT)
        fail("no block drained after halt was cleared");
    end

    // Halt in mid-traffic freezes both token counters
    apb_write(ADDR_CONTROL, 32'h1);
    apb_wait(40);
    apb_read(ADDR_TOKENS0, tokens0);
    apb_read(ADDR_TOKENS1, tokens1);
    apb_wait(64);
    expect_tokens(tokens0, tokens1, "while halted");
    $display("halted in mid-traffic after %0d of %0d tokens", tokens0 + tokens1,
             lane_tokens[0] + lane_tokens[1]);

    // APB reset alone while halted, which clears CONTROL but leaves the core halted
    apb_reset_pulse();
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after the APB reset");
    apb_wait(64);
    expect_tokens(tokens0, tokens1, "after an APB reset while halted");

    // Tokens resume only after the next write
    apb_write(ADDR_CONTROL, 32'h0);
    if (tokens0 + tokens1 != lane_tokens[0] + lane_tokens[1]) begin
      polls = 0;
      do begin
        apb_wait(8);
        apb_read(ADDR_TOKENS0, again0);
        apb_read(ADDR_TOKENS1, again1);
        polls++;
        if (polls > APB_POLL_LIMIT)
          fail("no token issued after halt was cleared");
      end while (again0 == tokens0 && again1 == tokens1);
    end

    // APB reset alone while blocks drain
    apb_reset_pulse();
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after the APB reset");
    apb_wait(40);
    apb_expect(ADDR_EVENTS,  32'hFFFF_FFFF, 32'h0, "EVENTS after the APB reset");
  endtask

  // ============================================================
  // Test mode and scan shift
  // ============================================================

  bit traffic_done = 1'b0;

  // Both functional clocks stop low, so the clock multiplexers switch without an edge
  task automatic enter_test_mode();
    @(negedge apb_pclk);
    clocks_stopped = 1'b1;
    wait (clk === 1'b0 && apb_pclk === 1'b0);
    #(TEST_CLOCK_NS);
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    #(TEST_CLOCK_NS);
    test_mode = 1'b0;
    #(TEST_CLOCK_NS);
    clocks_stopped = 1'b0;
  endtask

  function automatic logic [OUTPUT_BITS-1:0] port_outputs();
    return {sec_ready, sec_req_valid, sec_req_slot, sec_req_desc,
            coef0_valid, coef0_hdr, coef0_last, coef0_data,
            coef1_valid, coef1_hdr, coef1_last, coef1_data,
            apb_prdata, apb_pready, apb_pslverr, scan_out};
  endfunction

  function automatic string output_name(input int index);
    if (index < 72)   return $sformatf("scan_out[%0d]", index);
    if (index == 72)  return "apb_pslverr";
    if (index == 73)  return "apb_pready";
    if (index < 106)  return $sformatf("apb_prdata[%0d]", index - 74);
    if (index < 170)  return $sformatf("coef1_data[%0d]", index - 106);
    if (index == 170) return "coef1_last";
    if (index == 171) return "coef1_hdr";
    if (index == 172) return "coef1_valid";
    if (index < 237)  return $sformatf("coef0_data[%0d]", index - 173);
    if (index == 237) return "coef0_last";
    if (index == 238) return "coef0_hdr";
    if (index == 239) return "coef0_valid";
    if (index == 240) return "sec_req_desc";
    if (index < 245)  return $sformatf("sec_req_slot[%0d]", index - 241);
    if (index == 245) return "sec_req_valid";
    return "sec_ready";
  endfunction

  function automatic int lowest_changed(input logic [OUTPUT_BITS-1:0] changed);
    for (int i = 0; i < OUTPUT_BITS; i++)
      if (changed[i] !== 1'b0)
        return i;
    return 0;
  endfunction

  // Every output comes from a register, so in shift it can change only at a
  // rising test_clk edge that clocks its own group. Counted from the rise of
  // scan_en, group g takes edge 5 + g and every fourth edge after it.
  task automatic shift_window(input int edges, input string when);
    logic [OUTPUT_BITS-1:0] low_value;
    logic [OUTPUT_BITS-1:0] high_value;
    logic [OUTPUT_BITS-1:0] changed;
    int                     output_group [OUTPUT_BITS];
    int                     group;

    for (int i = 0; i < OUTPUT_BITS; i++)
      output_group[i] = -1;

    scan_en = 1'b1;
    #(TEST_CLOCK_NS / 2.0);
    low_value = port_outputs();

    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      test_clk = 1'b1;
      #(TEST_CLOCK_NS / 2.0);
      high_value = port_outputs();
      changed    = high_value ^ low_value;
      group      = (edge_number + 3) % 4;
      for (int i = 0; i < OUTPUT_BITS; i++) begin
        if (changed[i] !== 1'b0) begin
          if (edge_number <= SETTLE_EDGES)
            fail($sformatf("%s changed at shift edge %0d %s, before any group is clocked",
                           output_name(i), edge_number, when));
          else if (output_group[i] < 0)
            output_group[i] = group;
          else if (output_group[i] != group)
            fail($sformatf("%s changed at shift edges of groups %0d and %0d %s",
                           output_name(i), output_group[i], group, when));
        end
      end

      test_clk = 1'b0;
      #(TEST_CLOCK_NS / 2.0);
      low_value = port_outputs();
      if (low_value !== high_value)
        fail($sformatf("%s changed at the falling test_clk edge after shift edge %0d %s",
                       output_name(lowest_changed(low_value ^ high_value)), edge_number, when));
    end

    scan_en = 1'b0;
    #(TEST_CLOCK_NS / 2.0);
  endtask

  // Test mode holds both synchronized resets off, so the flops shift. A beat
  // that is not a header is offered throughout, which keeps sec_ready toggling
  // wherever the input unit's flops take functional data.
  task automatic reset_shift_sequence();
    enter_test_mode();
    sec_valid = 1'b1;
    sec_data  = '0;
    shift_window(SHIFT_EDGES, "with both resets asserted");
    sec_valid = 1'b0;
    leave_test_mode();
  endtask

  // Nothing is clocked in these windows, so decoding goes on afterwards as
  // if the clocks had only paused.
  task automatic burst_sequence();
    for (int burst = 0; burst < SHIFT_BURSTS; burst++) begin
      repeat (BURST_SPACING) @(negedge clk);
      if (traffic_done)
        break;
      enter_test_mode();
      shift_window(SETTLE_EDGES, $sformatf("in mid-traffic window %0d", burst));
      leave_test_mode();
    end
  endtask

  // ============================================================
  // Checks on an idle block
  // ============================================================

  // Descriptor record for a slot that never has a group in the case
  task automatic inject_orphan(input int stream);
    inject_beat          = '0;
    inject_beat[127:112] = MARKER;
    inject_beat[111:108] = KIND_DESC;
    inject_beat[107:96]  = 12'd1;
    inject_beat[3:0]     = 4'(stream);
    inject_length        = 2;
    inject_pending       = 1'b1;
  endtask

  function automatic int unused_stream();
    for (int i = 0; i < STREAMS; i++)
      if (i % 8 < int'(CONFIG_VALUE[3:0]) && data_count[i] == 0 && desc_count[i] == 0 &&
          expect_count[i] == 0)
        return i;
    fail($sformatf("case %s leaves no slot free for an orphan record", case_name));
    return 0;
  endfunction

  // Only CONTROL writes have a stated bound, so a clear is held to the same
  // 8 APB cycles once the clear before it has completed. An orphan record sent
  // after that must set the bit again. Each trial moves the write by two APB
  // cycles against the status copies.
  task automatic events_sequence();
    int          stream;
    logic [31:0] events;

    stream = unused_stream();
    inject_orphan(stream);
    apb_wait(SNAPSHOT_WAIT);
    apb_expect(ADDR_EVENTS, 32'hFFFF_FFFF, EVENT_ORPHAN, "EVENTS after an orphan record");

    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      apb_wait(CLEAR_SPACING + 2 * trial);
      apb_write(ADDR_EVENTS, EVENT_ORPHAN);
      fork
        apb_expect(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS read at once after its clear");
        apb_wait(CLEAR_APPLY_CYCLES);
      join
      inject_orphan(stream);
      apb_wait(SNAPSHOT_WAIT);
      apb_read(ADDR_EVENTS, events);
      if (events !== EVENT_ORPHAN)
        fail($sformatf("EVENTS 0x%08h after an orphan record sent %0d APB cycles after the clear",
                       events, CLEAR_APPLY_CYCLES));
    end

    apb_wait(CLEAR_SPACING);
    apb_write(ADDR_EVENTS, EVENT_ORPHAN);
    apb_wait(SNAPSHOT_WAIT);
    apb_expect(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the last clear");
  endtask

  // In test mode with scan_en low no shift group is clocked, so an APB write
  // presented while test_clk runs must leave every register as it was.
  task automatic test_mode_sequence();
    logic [31:0] control_before;
    logic [31:0] tokens0;
    logic [31:0] tokens1;
    logic [31:0] blocks;
    logic [34:0] held_outputs;

    apb_read(ADDR_CONTROL, control_before);
    apb_read(ADDR_TOKENS0,  tokens0);
    apb_read(ADDR_TOKENS1,  tokens1);
    apb_read(ADDR_BLOCKS,   blocks);

    enter_test_mode();
    held_outputs = {apb_pready, apb_pslverr, apb_prdata, sec_ready};

    // CONTROL write while test_clk runs
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = ADDR_CONTROL;
    apb_pwdata  = ~control_before;
    for (int i = 0; i < TEST_MODE_CYCLES; i++) begin
      #(TEST_CLOCK_NS / 2.0) test_clk = 1'b1;
      #(TEST_CLOCK_NS / 2.0) test_clk = 1'b0;
      if (i == 2)
        apb_penable = 1'b1;
      if ({apb_pready, apb_pslverr, apb_prdata, sec_ready} !== held_outputs)
        fail("an output changed in test mode with scan_en low");
      if (coef0_valid !== 1'b0 || coef1_valid !== 1'b0 || sec_req_valid !== 1'b0)
        fail("a valid output rose in test mode with scan_en low");
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;

    leave_test_mode();

    apb_wait(SNAPSHOT_WAIT);
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, control_before, "CONTROL after a write in test mode");
    apb_expect(ADDR_TOKENS0, 32'hFFFF_FFFF, tokens0, "TOKENS0 after test mode");
    apb_expect(ADDR_TOKENS1, 32'hFFFF_FFFF, tokens1, "TOKENS1 after test mode");
    apb_expect(ADDR_BLOCKS,  32'hFFFF_FFFF, blocks,  "BLOCKS after test mode");
  endtask

  // ============================================================
  // Held records, aborts and orphan records
  // ============================================================

  int unsigned abort_cycle = 0;

  function automatic logic [127:0] make_header(input logic [3:0] kind, input logic [11:0] payload,
                                               input logic [95:0] fields);
    return {MARKER, kind, payload, fields};
  endfunction

  // The second pass is applied when its header is taken, which STATUS shows
  // within one status copy.
  task automatic pass_hold_sequence();
    logic [31:0] status;

    wait (passes_taken >= 2);
    if (!hold_seen)
      fail("no pass or table header met blocks still to drain, so the hold was not tested");
    apb_wait(SNAPSHOT_WAIT);
    apb_read(ADDR_STATUS, status);
    if (status[15:8] !== taken_pass_id)
      fail($sformatf("STATUS 0x%08h %0d APB cycles after pass record 0x%02h was taken. A pass record is applied when it is taken.",
                     status, SNAPSHOT_WAIT, taken_pass_id));
  endtask

  // Invalid header in mid-decode, then at once a pass record and an order
  // record. No request is answered after the invalid header.
  task automatic abort_sequence(input int chunks);
    wait (chunks_answered >= chunks);
    @(negedge clk);
    producer_held = 1'b1;
    abandon_drop  = 1'b1;
    queue_record(make_header(4'd0, 12'd0, 96'd0), 0, 1'b0);
    queue_record(make_header(KIND_PASS, 12'd0, {80'd0, 8'd1, ABORT_PASS_ID}), 0, 1'b0);
    queue_record(make_header(KIND_ORDER, ORDER_BEATS, {78'd0, 2'b11, 16'd0}), int'(ORDER_BEATS), 1'b0);
    abort_cycle = cycle;
  endtask

  task automatic wait_script(input int unsigned deadline);
    while (script_busy() && cycle < deadline)
      @(negedge clk);
  endtask

  // Each trial aborts the case at a later chunk, after a core reset that
  // restarts it from its pass record
  task automatic abort_trials(input bit wait_idle);
    int first_chunk;

    for (int trial = 0; trial < ABORT_TRIALS; trial++) begin
      if (trial > 0) begin
        @(negedge clk);
        core_reset_left = CORE_PULSE_CYCLES;
        wait (rst_n === 1'b0);
        script_beats.delete();
        script_lengths.delete();
        producer_held = 1'b0;
        wait (rst_n === 1'b1);
      end
      first_chunk = chunks_answered;
      abort_sequence(first_chunk + ABORT_FIRST_CHUNK + trial * ABORT_CHUNK_STEP);
      if (wait_idle)
        abort_pass_checks();
      else
        wait_script(abort_cycle + ABORT_LIMIT);
    end
  endtask

  task automatic abort_pass_checks();
    logic [31:0] status;
    logic [31:0] events;
    int unsigned deadline;
    int          beats;

    deadline = abort_cycle + ABORT_LIMIT;
    beats    = 2 + int'(ORDER_BEATS) + 1;
    wait_script(deadline);
    if (script_busy())
      fail($sformatf("%0d of the %0d beats of the pass and order records sent after an invalid header were taken in %0d core cycles. That pass record must abort every slot, wait for idle and be applied, and the order record must follow.",
                     beats - script_beats.size(), beats, ABORT_LIMIT));

    do begin
      apb_read(ADDR_STATUS, status);
      if (cycle > deadline)
        fail($sformatf("STATUS 0x%08h %0d core cycles after the invalid header, expected idle, tables_ready and pass id 0x%02h",
                       status, ABORT_LIMIT, ABORT_PASS_ID));
    end while ((status & 32'h0000_FF07) !== {16'h0, ABORT_PASS_ID, 8'h03});

    apb_read(ADDR_EVENTS, events);
    if ((events & EVENT_HEADER_ERROR) == 0)
      fail($sformatf("EVENTS 0x%08h after an invalid header lacks header_error", events));
    $display("pass 0x%02h applied and idle %0d core cycles after the invalid header, %0d requests dropped",
             ABORT_PASS_ID, cycle - abort_cycle, requests_dropped);
  endtask

  function automatic string request_kind(input bit desc);
    return desc ? "descriptor" : "group data";
  endfunction

  // Requests of the kind given are held at the port, and a record of that
  // kind is sent for the requesting slot, whole before the request is taken
  // or with the request taken between its header and its payload. No answer
  // goes until EVENTS has been read, so the event comes from the orphan.
  task automatic orphan_trial(input bit desc, input bit between);
    int          stream;
    logic [31:0] events;
    string       situation;

    situation = between ? "taken only after the record's header" : "presented but not yet taken";
    gate_desc = desc;
    gate_hold = 1'b1;
    wait (request_waiting && request_held[4] == desc);
    stream = int'(request_held[3:0]);

    producer_held     = 1'b1;
    order_stall_until = '1;
    queue_record(make_header(desc ? KIND_DESC : KIND_DATA, desc ? 12'd1 : 12'd2, 96'(stream)),
                 desc ? 1 : 2, 1'b1);
    gate_on_payload = between;
    while (script_busy())
      @(negedge clk);
    repeat (ORPHAN_HOLD_CYCLES) @(negedge clk);
    if (between && (!gate_force || request_waiting))
      fail($sformatf("the %s request for slot %0h was not taken between the orphan's header and its payload",
                     request_kind(desc), stream));

    apb_wait(SNAPSHOT_WAIT);
    apb_read(ADDR_EVENTS, events);
    if ((events & EVENT_ORPHAN) == 0)
      fail($sformatf("EVENTS 0x%08h after a %s record for slot %0h sent while its request was %s. A record with no accepted request outstanding is an orphan.",
                     events, request_kind(desc), stream, situation));
    $display("orphan %s record for slot %0h at cycle %0d, EVENTS 0x%08h",
             request_kind(desc), stream, cycle, events);

    // Request taken, then answered as usual
    gate_hold  = 1'b0;
    gate_force = 1'b1;
    wait (!request_waiting);
    @(negedge clk);
    gate_force        = 1'b0;
    producer_held     = 1'b0;
    order_stall_until = 0;

    apb_write(ADDR_EVENTS, EVENT_ORPHAN);
    apb_wait(SNAPSHOT_WAIT);
    apb_expect(ADDR_EVENTS, EVENT_ORPHAN, 32'h0, "EVENTS.orphan_record after its clear");
  endtask

  // ============================================================
  // Status reads around resets
  // ============================================================

  logic [11:0] apb_reset_reads  [5] = '{ADDR_TOKENS0, ADDR_TOKENS1, ADDR_BLOCKS, ADDR_STATUS, ADDR_EVENTS};
  logic [11:0] core_reset_reads [4] = '{ADDR_STATUS, ADDR_TOKENS0, ADDR_BLOCKS, ADDR_EVENTS};

  // Decoding has started and an orphan event is held
  task automatic status_ready();
    logic [31:0] value;
    int          polls;

    inject_orphan(unused_stream());
    polls = 0;
    do begin
      apb_wait(4);
      apb_read(ADDR_BLOCKS, value);
      polls++;
      if (polls > APB_POLL_LIMIT)
        fail("no block drained before the status reads");
    end while (value == 0);
    apb_expect(ADDR_EVENTS, EVENT_ORPHAN, EVENT_ORPHAN, "EVENTS.orphan_record before the status reads");
    apb_expect(ADDR_STATUS, 32'h0000_0006, 32'h0000_0002, "STATUS before the status reads");
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_STATUS:  return "STATUS";
      ADDR_EVENTS:  return "EVENTS";
      ADDR_TOKENS0: return "TOKENS0";
      ADDR_TOKENS1: return "TOKENS1";
      ADDR_BLOCKS:  return "BLOCKS";
      default:      return $sformatf("register 0x%03h", address);
    endcase
  endfunction

  // A read of a core copy holds one of the values that the core sent
  task automatic check_copy(input logic [11:0] address, input logic [31:0] prior,
                            input logic [31:0] value, input logic [31:0] later, input string when);
    string problem;

    problem = "";
    case (address)
      ADDR_STATUS:
        if ((value & 32'h0000_FF06) !== (prior & 32'h0000_FF06))
          problem = $sformatf("0x%08h, where the core held 0x%08h", value, prior);
      ADDR_EVENTS:
        if ((value & EVENT_ERRORS) !== (prior & EVENT_ERRORS))
          problem = $sformatf("0x%08h, where the core held 0x%08h in bits 4:0", value, prior);
      default:
        if (value == 0 || value < prior || value > later)
          problem = later == '1 ? $sformatf("%0d, where the core had counted %0d", value, prior) :
                                  $sformatf("%0d, where the core counted from %0d to %0d", value, prior, later);
    endcase
    if (problem != "")
      fail($sformatf("%s read %s returned %s. A register read returns a value that the core held.",
                     register_name(address), when, problem));
  endtask

  // Each read starts in the APB reset's last cycle and waits for apb_pready
  task automatic apb_reset_read_sequence();
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] later;
    logic        error;
    logic [11:0] address;

    status_ready();
    for (int i = 0; i < 5; i++) begin
      address = apb_reset_reads[i];
      apb_read(address, prior);
      @(negedge apb_pclk);
      apb_presetn = 1'b0;
      apb_wait(APB_PULSE_CYCLES - 1);
      fork
        apb_transfer(1'b0, address, '0, 1'b1, 1'b0, value, error);
        begin
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      if (error)
        fail($sformatf("apb_pslverr reading 0x%03h after the APB reset", address));
      apb_read(address, later);
      check_copy(address, prior, value, later, "at once after an APB reset");
    end

    apb_write(ADDR_EVENTS, EVENT_ORPHAN);
    apb_wait(SNAPSHOT_WAIT);
  endtask

  // rst_n falls shortly before the edge that ends a read's setup phase. That
  // read returns the values from before the reset, since core_in_reset passes
  // two APB flops first, and a STATUS read two cycles later shows it.
  task automatic core_reset_read_sequence();
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] status;
    logic        error;
    logic [11:0] address;

    for (int i = 0; i < 4; i++) begin
      address = core_reset_reads[i];
      status_ready();
      apb_read(address, prior);
      @(negedge apb_pclk);
      fork
        apb_transfer(1'b0, address, '0, 1'b1, 1'b0, value, error);
        begin
          #(APB_HALF_NS - RESET_LEAD_NS);
          rst_n           = 1'b0;
          reset_age       = 0;
          core_reset_left = CORE_PULSE_CYCLES;
        end
      join
      apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, 1'b0, status, error);
      if (address == ADDR_STATUS && value[2] !== 1'b0)
        fail($sformatf("STATUS 0x%08h in a read whose setup phase ends 1 ns after rst_n fell, where the core held 0x%08h. core_in_reset reaches the read data through two apb_pclk flops.",
                       value, prior));
      check_copy(address, prior, value, '1, "with its setup phase ending 1 ns after rst_n fell");
      if (status[2] !== 1'b1)
        fail($sformatf("STATUS 0x%08h in a read whose setup phase ends %0.0f ns after rst_n fell, expected core_in_reset",
                       status, 4.0 * APB_HALF_NS + RESET_LEAD_NS));
      wait (rst_n === 1'b1);
    end

    apb_write(ADDR_EVENTS, EVENT_ORPHAN | EVENT_CORE_RESET);
    apb_wait(SNAPSHOT_WAIT);
  endtask

  // rst_n falls 2 to 9 ns ahead of an APB edge at which the status copies
  // load, and each read's setup phase starts at that edge
  real         capture_leads [8] = '{2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0};
  logic [11:0] capture_reads [8] = '{ADDR_STATUS, ADDR_TOKENS0, ADDR_TOKENS1, ADDR_BLOCKS,
                                     ADDR_EVENTS, ADDR_STATUS, ADDR_TOKENS0, ADDR_TOKENS1};

  // Reads of TOKENS0 every second APB edge see a change in two windows of
  // three. The window that shows none ends at an edge where the copies load.
  task automatic find_capture_edge(output realtime capture_edge);
    logic [31:0] tokens      [SNAPSHOT_READS];
    realtime     setup_edge  [SNAPSHOT_READS];
    logic        error;
    bit          found;
    bit          fits;
    int          attempts;

    found    = 1'b0;
    attempts = 0;
    while (!found) begin
      attempts++;
      if (attempts > SNAPSHOT_ATTEMPTS)
        fail($sformatf("no APB edge found at which the status copies load. In %0d runs of back-to-back TOKENS0 reads the value never changed in exactly two windows of three.",
                       SNAPSHOT_ATTEMPTS));
      @(negedge apb_pclk);
      for (int k = 0; k < SNAPSHOT_READS; k++) begin
        setup_edge[k] = $realtime + APB_HALF_NS;
        apb_transfer(1'b0, ADDR_TOKENS0, '0, 1'b1, 1'b0, tokens[k], error);
        if (error)
          fail("apb_pslverr reading TOKENS0");
      end

      for (int quiet = 0; quiet < SNAPSHOT_APB_CYCLES && !found; quiet++) begin
        fits = 1'b1;
        for (int w = 0; w < SNAPSHOT_READS - 1; w++)
          if ((tokens[w + 1] != tokens[w]) != (w % SNAPSHOT_APB_CYCLES != quiet))
            fits = 1'b0;
        if (fits) begin
          found        = 1'b1;
          capture_edge = setup_edge[quiet + 1];
        end
      end
    end
  endtask

  // The copies still load at the capture edge, and must take the words held
  // before the fall, since the core registers reset under them.
  task automatic capture_reset_trial(input real lead_ns, input logic [11:0] address);
    realtime     capture_edge;
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] status;
    logic        error;
    string       when;

    status_ready();
    find_capture_edge(capture_edge);
    apb_transfer(1'b0, address, '0, 1'b1, 1'b0, prior, error);
    if (error)
      fail($sformatf("apb_pslverr reading 0x%03h", address));

    // Next load far enough ahead for the lead
    while (capture_edge - lead_ns <= $realtime)
      capture_edge += SNAPSHOT_APB_CYCLES * 2.0 * APB_HALF_NS;
    #(capture_edge - lead_ns - $realtime);
    rst_n           = 1'b0;
    reset_age       = 0;
    core_reset_left = CORE_PULSE_CYCLES;

    while ($realtime < capture_edge)
      @(negedge apb_pclk);
    apb_transfer(1'b0, address, '0, 1'b1, 1'b0, value, error);
    if (error)
      fail($sformatf("apb_pslverr reading 0x%03h as the core reset began", address));
    apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, 1'b0, status, error);
    if (error)
      fail("apb_pslverr reading STATUS as the core reset began");

    when = $sformatf("with its setup phase starting at the status capture %0.0f ns after rst_n fell", lead_ns);
    if (address == ADDR_STATUS && value[2] !== 1'b0)
      fail($sformatf("STATUS 0x%08h in a read %s, where the core held 0x%08h. The read starts before the second apb_pclk edge after the fall.",
                     value, when, prior));
    check_copy(address, prior, value, '1, when);
    if (status[2] !== 1'b1)
      fail($sformatf("STATUS 0x%08h in a read whose setup phase starts %0.0f ns after rst_n fell, expected core_in_reset",
                     status, 4.0 * APB_HALF_NS + lead_ns));

    check_after_core_reset();
  endtask

  task automatic capture_reset_sequence();
    for (int i = 0; i < $size(capture_leads); i++)
      capture_reset_trial(capture_leads[i], capture_reads[i]);

    apb_write(ADDR_EVENTS, EVENT_ORPHAN | EVENT_CORE_RESET);
    apb_wait(SNAPSHOT_WAIT);
  endtask

  task automatic end_run();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ============================================================
  // End of run
  // ============================================================

  task automatic final_checks();
    logic [31:0] events;
    logic [31:0] errors;

    repeat (256) @(negedge clk);

    for (int i = 0; i < STREAMS; i++) begin
      if (2 * chunk_pointer[i] != data_count[i] || desc_pointer[i] != desc_count[i])
        fail($sformatf("slot stream %0d: %0d of %0d chunks and %0d of %0d descriptor beats sent",
                       i, chunk_pointer[i], data_count[i] / 2, desc_pointer[i], desc_count[i]));
      if (pending_count[i][0] != 0 || pending_count[i][1] != 0)
        fail($sformatf("slot stream %0d: requests still unanswered at the end", i));
    end
    if (reset_in_table && !mid_reset_done)
      fail("the case has no distribution record to interrupt with a core reset");
    if (measure_window && !window_read[1])
      fail("the measured window was never completed");
    if (!pass_seen)
      fail("no pass record was sent");

    apb_wait(40);
    apb_expect(ADDR_STATUS, 32'h0000_FF07, {16'h0, last_pass_id, 8'h03}, "STATUS at the end");
    apb_expect(ADDR_BLOCKS, 32'hFFFF_FFFF, blocks_since_reset, "BLOCKS at the end");

    // Every token counts, errors included. The case gives the tokens of the
    // passes that it checks, and an aborted pass adds what it issued.
    if (skip_pass != '1 && !abort_read)
      fail("the tokens issued before the abort were never read");
    apb_expect(ADDR_TOKENS0, 32'hFFFF_FFFF, lane_tokens[0] + abort_tokens[0], "TOKENS0 at the end");
    apb_expect(ADDR_TOKENS1, 32'hFFFF_FFFF, lane_tokens[1] + abort_tokens[1], "TOKENS1 at the end");

    apb_read(ADDR_EVENTS, events);
    errors = events & EVENT_ERRORS;
    if (errors_expected) begin
      if ((errors & (EVENT_HEADER_ERROR | EVENT_REFUSED | EVENT_ORPHAN)) != 0)
        fail($sformatf("EVENTS 0x%08h holds an error other than group_error", events));
      if ((errors & (EVENT_GROUP_ERROR0 | EVENT_GROUP_ERROR1)) == 0)
        fail("no group_error was raised");
      if (cut_lane[0] && (errors & EVENT_GROUP_ERROR0) == 0)
        fail("lane 0 cut a varblock without group_error");
      if (cut_lane[1] && (errors & EVENT_GROUP_ERROR1) == 0)
        fail("lane 1 cut a varblock without group_error");
    end else if (errors != 0) begin
      fail($sformatf("EVENTS 0x%08h holds an error bit", events));
    end

    if (starve_one_slot) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (other_progress[lane] == 0 && other_blocks(lane))
          fail($sformatf("lane %0d: no other slot drained a block while slot %0d was starved",
                         lane, starved_stream[lane] % 8));
      end
    end
  endtask

  function automatic bit other_blocks(input int lane);
    for (int i = lane * 8; i < lane * 8 + 8; i++)
      if (i != starved_stream[lane] && expect_count[i] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // ============================================================
  // Run start
  // ============================================================

  task automatic start_run(input string name);
    logic [31:0] rdata;
    logic        error;
    logic [31:0] config_value;

    case_name = name;
    load_case();
    checker_clear();
    producer_clear();

    // Lowest slot with data in each lane is starved
    for (int lane = 0; lane < 2; lane++) begin
      starved_stream[lane] = lane * 8;
      for (int i = lane * 8 + 7; i >= lane * 8; i--)
        if (data_count[i] != 0)
          starved_stream[lane] = i;
    end

    // Group start for slot 0 ahead of any pass, refused with an event
    if (refused_group) begin
      inject_beat          = '0;
      inject_beat[127:112] = MARKER;
      inject_beat[111:108] = 4'd5;
      inject_beat[27:4]    = 24'd32;
      inject_beat[39:28]   = 12'd1;
      inject_beat[55:40]   = 16'hBEEF;
      inject_pending       = 1'b1;
    end

    // APB leaves reset first, with an ID read in the cycle it ends
    apb_wait(4);
    if (shift_checks) begin
      reset_shift_sequence();
      apb_wait(4);
    end
    apb_presetn = 1'b1;
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1, 1'b1, rdata, error);
    if (error || rdata !== ID_VALUE)
      fail($sformatf("ID read 0x%08h, error %b", rdata, error));
    apb_wait(22);
    check_core_in_reset();

    // Core leaves reset with an APB access in its first cycle
    wait (rst_n === 1'b1);
    if (halt_from_reset) begin
      apb_transfer(1'b1, ADDR_CONTROL, 32'h1, 1'b0, 1'b0, rdata, error);
      if (error)
        fail("CONTROL write just after the core reset completed with apb_pslverr");
    end else begin
      apb_transfer(1'b0, ADDR_EVENTS, '0, 1'b0, 1'b0, rdata, error);
      if (error || (rdata & EVENT_CORE_RESET) == 0)
        fail($sformatf("EVENTS read just after the core reset gave 0x%08h, error %b", rdata, error));
    end

    apb_read(ADDR_CONFIG, config_value);
    if (config_value !== CONFIG_VALUE)
      fail($sformatf("CONFIG read 0x%08h, expected 0x%08h", config_value, CONFIG_VALUE));
    if (slots_used > int'(config_value[3:0]))
      fail($sformatf("case %s uses %0d slots, the design has %0d", case_name, slots_used, config_value[3:0]));

    if (shift_checks)
      fork
        burst_sequence();
      join_none
  endtask

  task automatic complete_phase();
    service_until_complete();
    traffic_done = 1'b1;
    if (idle_checks) begin
      repeat (256) @(negedge clk);
      events_sequence();
      test_mode_sequence();
    end
    final_checks();
    $display("blocks drained %0d, skipped %0d, requests dropped after abandon %0d",
             blocks_since_reset, blocks_skipped, requests_dropped);
  endtask

  task automatic finish_run();
    complete_phase();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // A run's second phase checks its first, then starts both domains from
  // reset as at the start of the bench, with every run option cleared
  task automatic next_phase();
    complete_phase();
    $display("first phase passed at cycle %0d", cycle);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    @(negedge clk);
    core_reset_left = INITIAL_RESET_CYCLES;
    wait (rst_n === 1'b0);

    full_rate         = 1'b0;
    long_stalls       = 1'b0;
    starve_one_slot   = 1'b0;
    stall_on_new_pass = 1'b0;
    reset_in_table    = 1'b0;
    refused_group     = 1'b0;
    halt_from_reset   = 1'b0;
    errors_expected   = 1'b0;
    measure_window    = 1'b0;
    idle_checks       = 1'b0;
    shift_checks      = 1'b0;
    hold_checks       = 1'b0;
    request_checks    = 1'b0;
    slow_drain        = 1'b0;
    mid_reset_done    = 1'b0;
    traffic_done      = 1'b0;
    window_start_hit  = 1'b0;
    window_end_hit    = 1'b0;
    window_read[0]    = 1'b0;
    window_read[1]    = 1'b0;
    passes_taken      = 0;
    hold_seen         = 1'b0;
    pass_open         = 1'b0;
  endtask

  // ============================================================
  // Runs
  // ============================================================

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      beats_taken[lane]    = 0;
      stall_left[lane]     = 0;
      other_progress[lane] = 0;
      window_read[lane]    = 1'b0;
    end
    for (int i = 0; i < STREAMS; i++) begin
      expect_first[i] = 0;
      expect_count[i] = 0;
      data_count[i]   = 0;
      desc_count[i]   = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");

    case (test_name)
      "smoke": begin
        start_run("smoke");
        clear_core_reset_event();
      end

      "workload": begin
        full_rate      = 1'b1;
        measure_window = 1'b1;
        start_run("workload");
        clear_core_reset_event();
      end

      "bitrates": begin
        start_run("bitrates");
        clear_core_reset_event();
      end

      // Then the count contexts, with a cluster for each pair of them
      "sparse": begin
        start_run("sparse");
        clear_core_reset_event();
        next_phase();
        start_run("counts");
        clear_core_reset_event();
      end

      "endings": begin
        errors_expected = 1'b1;
        start_run("endings");
        clear_core_reset_event();
      end

      // Then reads that meet the fall of rst_n, and core resets that meet a
      // load of the status copies
      "core_reset": begin
        reset_in_table = 1'b1;
        start_run("smoke");
        core_reset_sequence();
        next_phase();
        start_run("smoke");
        core_reset_read_sequence();
        next_phase();
        start_run("smoke");
        capture_reset_sequence();
      end

      // Abandon lines wait for header_error, which the service loop reads and clears
      "bad_header": begin
        start_run("bad_header");
        clear_core_reset_event();
      end

      "group_error": begin
        errors_expected = 1'b1;
        start_run("group_error");
        clear_core_reset_event();
      end

      // Then invalid headers in mid-decode, each followed at once by a pass
      // record and an order record
      "starved": begin
        starve_one_slot = 1'b1;
        start_run("starved");
        clear_core_reset_event();
        next_phase();
        full_rate      = 1'b1;
        request_checks = 1'b1;
        start_run("starved");
        abort_trials(1'b1);
        end_run();
      end

      // Then lane 1 drains one beat in eight, so the second pass meets blocks
      // still to drain
      "order_change": begin
        stall_on_new_pass = 1'b1;
        start_run("order_change");
        clear_core_reset_event();
        next_phase();
        hold_checks = 1'b1;
        slow_drain  = 1'b1;
        start_run("order_change");
        clear_core_reset_event();
        pass_hold_sequence();
      end

      "apb": begin
        refused_group   = 1'b1;
        halt_from_reset = 1'b1;
        idle_checks     = 1'b1;
        shift_checks    = 1'b1;
        start_run("smoke");
        apb_sequence();
        next_phase();
        start_run("smoke");
        apb_reset_read_sequence();
      end

      // Then orphan records that meet a request presented but not accepted
      "backpressure": begin
        long_stalls = 1'b1;
        start_run("smoke");
        clear_core_reset_event();
        next_phase();
        start_run("smoke");
        orphan_trial(1'b0, 1'b0);
        orphan_trial(1'b1, 1'b0);
        orphan_trial(1'b0, 1'b1);
        clear_core_reset_event();
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  // Time limit in case a clock stops
  initial begin
    #(400us);
    fail("time limit of 400 us reached");
  end

endmodule
