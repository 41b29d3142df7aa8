// ==============================================================
// xcheck_tb.sv  Four-state check of the control outputs after reset
// ==============================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ============================================================
  // Settings
  // ============================================================

  localparam int CONTROL_LINES = 8192;
  localparam int DATA_LINES    = 32768;
  localparam int DESC_LINES    = 8192;
  localparam int INDEX_LINES   = 103;
  localparam int STREAMS       = 16;

  localparam logic [15:0] MARKER    = 16'hC7D5;
  localparam logic [3:0]  KIND_DATA = 4'd6;
  localparam logic [3:0]  KIND_DESC = 4'd7;

  localparam logic [3:0] LINE_END     = 4'd0;
  localparam logic [3:0] LINE_BEAT    = 4'd1;
  localparam logic [3:0] LINE_BARRIER = 4'd3;

  // A reset has acted once it has been asserted for this many cycles of
  // its own clock. From then on no control output may be unknown.
  localparam int ACT_CYCLES = 4;

  localparam int FIRST_RESET_CYCLES = 32;
  localparam int MID_RESET_CYCLES   = 24;
  localparam int APB_RESET_CYCLES   = 4;
  localparam int CORE_RESET_BEATS   = 200;
  localparam int APB_RESET_AT       = 400;
  localparam int CYCLE_LIMIT        = 40000;
  localparam int DRAIN_CYCLES       = 2000;
  localparam int REPORT_LIMIT       = 10;

  // ============================================================
  // Clocks
  // ============================================================

  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;

  int   cycles   = 0;

  always #0.625 clk = ~clk;

  always @(posedge clk)
    cycles++;

  initial begin
    #0.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ============================================================
  // Design under test
  // ============================================================

  logic         rst_n         = 1'b0;
  logic         apb_presetn   = 1'b0;
  logic         sec_valid     = 1'b0;
  logic [127:0] sec_data      = '0;
  logic         sec_req_ready = 1'b0;
  logic         coef0_ready   = 1'b0;
  logic         coef1_ready   = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;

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
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (72'd0),
    .scan_out      (scan_out)
  );

  // Icarus's $isunknown misreads some concatenations, so the reduction
  // XOR is used instead.
  function automatic bit unknown(input logic [131:0] value);
    return (^value) === 1'bx;
  endfunction

  // ============================================================
  // Test case
  // ============================================================

  logic [131:0] control_mem [CONTROL_LINES];
  logic [127:0] data_mem    [DATA_LINES];
  logic [127:0] desc_mem    [DESC_LINES];
  logic [31:0]  index_mem   [INDEX_LINES];
  int           data_first  [STREAMS];
  int           desc_first  [STREAMS];
  int           control_count;
  string        case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/smoke";
    for (int line = 0; line < INDEX_LINES; line++)
      index_mem[line] = 'x;
    $readmemh({case_dir, "/control.hex"}, control_mem);
    $readmemh({case_dir, "/data.hex"},    data_mem);
    $readmemh({case_dir, "/desc.hex"},    desc_mem);
    $readmemh({case_dir, "/index.hex"},   index_mem);
    if (unknown(index_mem[INDEX_LINES - 1]) || unknown(control_mem[0])) begin
      $display("XCHECK FAIL: case %s could not be read", case_dir);
      $finish;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      data_first[stream] = int'(index_mem[6 * stream]);
      desc_first[stream] = int'(index_mem[6 * stream + 2]);
    end
    control_count = int'(index_mem[98]);
  end

  // ============================================================
  // Unknown control outputs
  // ============================================================

  int  core_age      = 0;
  int  apb_age       = 0;
  bit  core_acted    = 1'b0;
  bit  apb_acted     = 1'b0;
  int  core_unknowns = 0;
  int  apb_unknowns  = 0;
  int  core_checked  = 0;
  int  apb_checked   = 0;
  bit  skip_core_reset;

  initial skip_core_reset = $test$plusargs("skip_core_reset");

  // Without a core reset (the negative check) the checks start when the
  // reset would have acted.
  always @(posedge clk) begin
    core_age   = rst_n ? 0 : core_age + 1;
    core_acted = core_acted || core_age >= ACT_CYCLES || (skip_core_reset && cycles >= ACT_CYCLES);
    if (core_acted) begin
      core_checked++;
      if (unknown({sec_ready, sec_req_valid, sec_req_slot, sec_req_desc,
                   coef0_valid, coef0_hdr, coef0_last, coef1_valid, coef1_hdr, coef1_last})) begin
        core_unknowns++;
        if (core_unknowns <= REPORT_LIMIT)
          $display("%0t: unknown core output: sec_ready %b sec_req_valid %b sec_req_slot %b sec_req_desc %b coef0 valid %b hdr %b last %b coef1 valid %b hdr %b last %b",
                   $realtime, sec_ready, sec_req_valid, sec_req_slot, sec_req_desc,
                   coef0_valid, coef0_hdr, coef0_last, coef1_valid, coef1_hdr, coef1_last);
      end
    end
  end

  always @(posedge apb_pclk) begin
    apb_age   = apb_presetn ? 0 : apb_age + 1;
    apb_acted = apb_acted || apb_age >= ACT_CYCLES;
    if (apb_acted) begin
      apb_checked++;
      if (unknown({apb_pready, apb_pslverr})) begin
        apb_unknowns++;
        if (apb_unknowns <= REPORT_LIMIT)
          $display("%0t: unknown APB output: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // ============================================================
  // Producer
  // ============================================================

  // Plays the case's control program in order, keeping its barriers, and
  // answers each accepted request with one record from its slot stream.
  int           program_line  = 0;
  bit           program_done  = 1'b0;
  logic [127:0] record [3];
  int           record_length = 0;
  int           record_beat   = 0;
  bit           from_program  = 1'b0;
  int           chunk_pointer [STREAMS];
  int           desc_pointer  [STREAMS];
  int           queue_stream  [$];
  bit           queue_desc    [$];
  int           program_first = 0;
  int           beats_sent    = 0;
  int           requests      = 0;

  function automatic void producer_clear();
    program_line  = 0;
    program_done  = 1'b0;
    record_length = 0;
    record_beat   = 0;
    queue_stream.delete();
    queue_desc.delete();
    for (int stream = 0; stream < STREAMS; stream++) begin
      chunk_pointer[stream] = 0;
      desc_pointer[stream]  = 0;
    end
  endfunction

  initial producer_clear();

  // Steps over barriers that are met, and tells whether a record is next
  function automatic bit program_ready();
    logic [131:0] line;
    int           stream;
    while (!program_done) begin
      if (program_line >= control_count) begin
        program_done = 1'b1;
        return 1'b0;
      end
      line   = control_mem[program_line];
      stream = int'(line[3:0]);
      case (line[131:128])
        LINE_BEAT:    return 1'b1;
        LINE_BARRIER: begin
          if (chunk_pointer[stream] < int'(line[31:16]) || desc_pointer[stream] < int'(line[47:32]))
            return 1'b0;
          program_line++;
        end
        default: begin
          program_done = 1'b1;
          return 1'b0;
        end
      endcase
    end
    return 1'b0;
  endfunction

  function automatic void start_program_record();
    int payload;
    payload       = int'(control_mem[program_line][107:96]);
    record_length = 0;
    program_first = program_line;
    while (record_length <= payload && program_line < control_count &&
           control_mem[program_line][131:128] == LINE_BEAT) begin
      program_line++;
      record_length++;
    end
    from_program = 1'b1;
    record_beat  = 0;
  endfunction

  function automatic void start_answer();
    int stream;
    bit desc;
    stream = queue_stream.pop_front();
    desc   = queue_desc.pop_front();
    record[0]          = '0;
    record[0][127:112] = MARKER;
    record[0][111:108] = desc ? KIND_DESC : KIND_DATA;
    record[0][107:96]  = desc ? 12'd1 : 12'd2;
    record[0][3:0]     = 4'(stream);
    if (desc) begin
      record[1]     = desc_mem[desc_first[stream] + desc_pointer[stream]];
      record_length = 2;
      desc_pointer[stream]++;
    end else begin
      record[1]     = data_mem[data_first[stream] + 2 * chunk_pointer[stream]];
      record[2]     = data_mem[data_first[stream] + 2 * chunk_pointer[stream] + 1];
      record_length = 3;
      chunk_pointer[stream]++;
    end
    from_program = 1'b0;
    record_beat  = 0;
  endfunction

  function automatic logic [127:0] record_data();
    if (from_program)
      return control_mem[program_first + record_beat][127:0];
    return record[record_beat];
  endfunction

  bit prefer_program = 1'b1;
  bit ready_program;

  always @(posedge clk) begin
    if (!rst_n) begin
      sec_valid     <= 1'b0;
      sec_req_ready <= 1'b0;
      coef0_ready   <= 1'b0;
      coef1_ready   <= 1'b0;
    end else begin
      // Requests, one at a time
      if (sec_req_valid === 1'b1 && sec_req_ready) begin
        queue_stream.push_back(int'(sec_req_slot));
        queue_desc.push_back(sec_req_desc);
        requests++;
      end
      sec_req_ready <= 1'b1;
      coef0_ready   <= ($urandom % 4) != 0;
      coef1_ready   <= ($urandom % 4) != 0;

      // Section beats
      if (sec_valid && sec_ready === 1'b1) begin
        beats_sent++;
        record_beat++;
        if (record_beat == record_length)
          record_length = 0;
      end
      if (record_length == 0) begin
        ready_program = program_ready();
        if (ready_program && (prefer_program || queue_stream.size() == 0)) begin
          start_program_record();
          prefer_program = 1'b0;
        end else if (queue_stream.size() != 0) begin
          start_answer();
          prefer_program = 1'b1;
        end
      end
      if (record_length != 0) begin
        sec_valid <= 1'b1;
        sec_data  <= record_data();
      end else begin
        sec_valid <= 1'b0;
      end
    end
  end

  // ============================================================
  // Coefficient beats
  // ============================================================

  int coef_beats = 0;

  always @(posedge clk) begin
    if (coef0_valid === 1'b1 && coef0_ready)
      coef_beats++;
    if (coef1_valid === 1'b1 && coef1_ready)
      coef_beats++;
  end

  // ============================================================
  // APB master
  // ============================================================

  logic [31:0] read_data;
  int          apb_accesses = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= value;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1 && apb_presetn);
    read_data   = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
  endtask

  initial begin
    repeat (FIRST_RESET_CYCLES) @(posedge apb_pclk);
    forever begin
      apb_access(1'b0, 12'h000, 32'd0);
      apb_access(1'b0, 12'h008, 32'd0);
      apb_access(1'b1, 12'h004, 32'd0);
      apb_access(1'b0, 12'h00C, 32'd0);
      apb_access(1'b1, 12'h00C, 32'h0000_003F);
      apb_access(1'b0, 12'h010, 32'd0);
      apb_access(1'b0, 12'h020, 32'd0);
    end
  end

  // ============================================================
  // Reset hold ends
  // ============================================================

  // The netlist check's probe samples the three reset holds and sets
  // flops at their ends. Without the probe this does nothing.
  task automatic hold_end();
`ifdef XCHECK_PROBE
    xcheck_probe.hold_end();
`endif
  endtask

  // ============================================================
  // Resets and run
  // ============================================================

  int idle        = 0;
  int reset_line  = 0;
  int reset_beats = 0;

  initial begin
    // Both resets from the first instant, in an all-unknown design
    if (skip_core_reset)
      rst_n = 1'b1;
    repeat (FIRST_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    hold_end();
    apb_presetn = 1'b1;
    @(negedge clk);
    if (!skip_core_reset)
      rst_n = 1'b1;

    // APB reset alone, in traffic
    repeat (APB_RESET_AT) @(posedge clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
    hold_end();
    apb_presetn = 1'b1;

    // Core reset alone, in mid-drain, after which the producer restarts
    while (coef_beats < CORE_RESET_BEATS && cycles < CYCLE_LIMIT)
      @(posedge clk);
    @(negedge clk);
    if (!skip_core_reset)
      rst_n = 1'b0;
    reset_line  = program_line;
    reset_beats = coef_beats;
    repeat (MID_RESET_CYCLES) @(negedge clk);
    producer_clear();
    hold_end();
    if (!skip_core_reset)
      rst_n = 1'b1;

    // Run the program to its end and let the lanes drain
    while (cycles < CYCLE_LIMIT && !(program_done && record_length == 0 && queue_stream.size() == 0 && idle > DRAIN_CYCLES)) begin
      @(posedge clk);
      idle = (coef0_valid === 1'b1 || coef1_valid === 1'b1 || sec_req_valid === 1'b1) ? 0 : idle + 1;
    end

    $display("core cycles %0d checked %0d, APB cycles checked %0d, beats %0d, requests %0d, coefficient beats %0d, APB accesses %0d",
             cycles, core_checked, apb_checked, beats_sent, requests, coef_beats, apb_accesses);
    $display("core reset at program line %0d of %0d, after %0d coefficient beats", reset_line, control_count, reset_beats);
    if (core_unknowns != 0 || apb_unknowns != 0 || !core_acted || !apb_acted)
      $display("XCHECK FAIL: %0d core cycles and %0d APB cycles with an unknown control output",
               core_unknowns, apb_unknowns);
    else if (coef_beats == 0 || !program_done)
      $display("XCHECK FAIL: the traffic did not run to its end (%0d coefficient beats)", coef_beats);
    else if (reset_beats == 0 || reset_line >= control_count)
      $display("XCHECK FAIL: the core reset missed the traffic (program line %0d, %0d beats)", reset_line, reset_beats);
    else
      $display("XCHECK PASS: %0d core and %0d APB cycles without an unknown control output, %0d coefficient beats",
               core_checked, apb_checked, coef_beats);
    $finish;
  end

endmodule
