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

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PROGRAM,
    SOURCE_ANSWER,
    SOURCE_INJECT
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
      default:        return '0;
    endcase
  endfunction

  function automatic void beat_accepted();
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
      beat_accepted();
    end

    if (!sec_valid && rst_n && core_reset_left == 0) begin
      if (record_source == SOURCE_NONE) begin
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

    // Both functional clocks stop low, so the clock multiplexers switch without an edge
    @(negedge apb_pclk);
    clocks_stopped = 1'b1;
    wait (clk === 1'b0 && apb_pclk === 1'b0);
    #(TEST_CLOCK_NS);
    test_mode    = 1'b1;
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

    // Back to func
    #(TEST_CLOCK_NS);
    test_mode = 1'b0;
    #(TEST_CLOCK_NS);
    clocks_stopped = 1'b0;

    apb_wait(SNAPSHOT_WAIT);
    apb_expect(ADDR_CONTROL, 32'hFFFF_FFFF, control_before, "CONTROL after a write in test mode");
    apb_expect(ADDR_TOKENS0, 32'hFFFF_FFFF, tokens0, "TOKENS0 after test mode");
    apb_expect(ADDR_TOKENS1, 32'hFFFF_FFFF, tokens1, "TOKENS1 after test mode");
    apb_expect(ADDR_BLOCKS,  32'hFFFF_FFFF, blocks,  "BLOCKS after test mode");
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
  endtask

  task automatic finish_run();
    service_until_complete();
    if (idle_checks) begin
      repeat (256) @(negedge clk);
      events_sequence();
      test_mode_sequence();
    end
    final_checks();
    $display("blocks drained %0d, skipped %0d, requests dropped after abandon %0d",
             blocks_since_reset, blocks_skipped, requests_dropped);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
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

      "sparse": begin
        start_run("sparse");
        clear_core_reset_event();
      end

      "endings": begin
        errors_expected = 1'b1;
        start_run("endings");
        clear_core_reset_event();
      end

      "core_reset": begin
        reset_in_table = 1'b1;
        start_run("smoke");
        core_reset_sequence();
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

      "starved": begin
        starve_one_slot = 1'b1;
        start_run("starved");
        clear_core_reset_event();
      end

      "order_change": begin
        stall_on_new_pass = 1'b1;
        start_run("order_change");
        clear_core_reset_event();
      end

      "apb": begin
        refused_group   = 1'b1;
        halt_from_reset = 1'b1;
        idle_checks     = 1'b1;
        start_run("smoke");
        apb_sequence();
      end

      "backpressure": begin
        long_stalls = 1'b1;
        start_run("smoke");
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
