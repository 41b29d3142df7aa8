// ==============================================================
// ctd_coef.sv  coefficient placement, block assembly and drain
// ==============================================================
module ctd_coef #(
  parameter int GROUPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   pass_id,
  // verilator lint_off SYMRSVDWORD
  input  logic         abort,
  // verilator lint_on SYMRSVDWORD
  input  logic         open_valid,
  input  logic [2:0]   open_slot,
  // Descriptor bits 31:17 are reserved zero and are not kept
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  open_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]   open_nz,
  input  logic [15:0]  open_group,
  input  logic         coef_in_valid,
  input  logic [2:0]   coef_in_slot,
  input  logic [7:0]   coef_in_k,
  input  logic [15:0]  coef_in_value,
  input  logic         coef_in_close,
  input  logic         cut_valid,
  input  logic [2:0]   cut_slot,
  output logic         release_valid,
  output logic [2:0]   release_bands,
  output logic         stall,
  output logic         busy,
  output logic         block_drained,
  input  logic         order_we,
  input  logic [7:0]   order_addr,
  input  logic [63:0]  order_wdata,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic         coef_hdr,
  output logic         coef_last,
  output logic [63:0]  coef_data
);

  localparam int HANDLES     = 32;
  localparam int BANDS       = 16;
  localparam int EVENT_BITS  = 35;
  localparam int STALL_LEVEL = 9;
  localparam int BEAT_DEPTH  = 4;

  // One queued event: a coefficient to write, or a marker that
  // completes its varblock (close, cut or zero count)
  typedef struct packed {
    logic        write;
    logic        mark;
    logic        done;
    logic        cut;
    logic [4:0]  handle;
    logic [1:0]  size;
    logic [1:0]  band_slot;
    logic [3:0]  word;
    logic [1:0]  lane;
    logic [15:0] value;
  } event_t;

  function automatic logic [4:0] lowest_handle(input logic [HANDLES-1:0] bits);
    lowest_handle = '0;
    for (int i = HANDLES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_handle = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] lowest_band(input logic [BANDS-1:0] bits);
    lowest_band = '0;
    for (int i = BANDS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_band = 4'(i);
      end
    end
  endfunction

  function automatic logic [2:0] band_need(input logic [1:0] size);
    case (size)
      2'd0:    band_need = 3'd1;
      2'd3:    band_need = 3'd4;
      default: band_need = 3'd2;
    endcase
  endfunction

  // ============================================================
  // Input registers
  // ============================================================
  logic        in_open_valid;
  logic [2:0]  in_open_slot;
  logic [16:0] in_open_desc;
  logic [8:0]  in_open_nz;
  logic [15:0] in_open_group;
  logic        in_coef_valid;
  logic [2:0]  in_coef_slot;
  logic [7:0]  in_coef_k;
  logic [15:0] in_coef_value;
  logic        in_coef_close;
  logic        in_cut_valid;
  logic [2:0]  in_cut_slot;
  logic        order_write;
  logic [7:0]  order_write_addr;
  logic [63:0] order_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_open_valid <= 1'b0;
      in_coef_valid <= 1'b0;
      in_cut_valid  <= 1'b0;
      order_write   <= 1'b0;
    end else begin
      in_open_valid <= open_valid && !abort;
      in_coef_valid <= coef_in_valid && !abort;
      in_cut_valid  <= cut_valid && !abort;
      order_write   <= order_we;
    end
  end

  always_ff @(posedge clk) begin
    in_open_slot     <= open_slot;
    in_open_desc     <= open_desc[16:0];
    in_open_nz       <= open_nz;
    in_open_group    <= open_group;
    in_coef_slot     <= coef_in_slot;
    in_coef_k        <= coef_in_k;
    in_coef_value    <= coef_in_value;
    in_coef_close    <= coef_in_close;
    in_cut_slot      <= cut_slot;
    order_write_addr <= order_addr;
    order_write_data <= order_wdata;
  end

  // ============================================================
  // Slot tracking
  // ============================================================
  // Each slot remembers the handle of its latest varblock while that
  // varblock still takes tokens. Coefficients and cuts of one cycle
  // see the state before an open of the same cycle.
  logic [GROUPS-1:0] latest_valid;
  logic [4:0]        latest_handle [GROUPS];
  logic [1:0]        latest_size   [GROUPS];
  logic              open_fire;
  logic              open_zero;
  logic              coef_fire;
  logic              cut_fire;
  logic              coef_live;
  logic [4:0]        coef_handle;
  logic [1:0]        coef_size;
  logic              cut_live;
  logic [4:0]        cut_handle;
  logic [1:0]        cut_size;
  logic [4:0]        alloc_handle;

  assign open_fire = in_open_valid && !abort;
  assign open_zero = in_open_nz == 9'd0;
  assign coef_fire = in_coef_valid && !abort;
  assign cut_fire  = in_cut_valid && !abort;

  always_comb begin
    coef_live   = 1'b0;
    coef_handle = '0;
    coef_size   = '0;
    cut_live    = 1'b0;
    cut_handle  = '0;
    cut_size    = '0;
    for (int s = 0; s < GROUPS; s++) begin
      if (in_coef_slot == 3'(s)) begin
        coef_live   = latest_valid[s];
        coef_handle = latest_handle[s];
        coef_size   = latest_size[s];
      end
      if (in_cut_slot == 3'(s)) begin
        cut_live   = latest_valid[s];
        cut_handle = latest_handle[s];
        cut_size   = latest_size[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < GROUPS; s++) begin
      if (!rst_n || abort) begin
        latest_valid[s] <= 1'b0;
      end else if (open_fire && in_open_slot == 3'(s)) begin
        latest_valid[s] <= !open_zero;
      end else if (coef_fire && in_coef_close && in_coef_slot == 3'(s)) begin
        latest_valid[s] <= 1'b0;
      end else if (cut_fire && in_cut_slot == 3'(s)) begin
        latest_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < GROUPS; s++) begin
      if (open_fire && in_open_slot == 3'(s)) begin
        latest_handle[s] <= alloc_handle;
        latest_size[s]   <= in_open_desc[11:10];
      end
    end
  end

  // ============================================================
  // Varblock table
  // ============================================================
  // A handle is taken at the open and given back when the drain has
  // copied the varblock's header and band map.
  logic [HANDLES-1:0] handle_free;
  logic [HANDLES-1:0] handle_free_next;
  logic [HANDLES-1:0] handle_complete;
  logic [16:0]        table_desc  [HANDLES];
  logic [8:0]         table_nz    [HANDLES];
  logic [15:0]        table_group [HANDLES];
  logic [2:0]         table_slot  [HANDLES];
  logic [3:0]         map_valid   [HANDLES];
  logic [3:0]         map_band    [HANDLES][4];

  logic               claim_fire;
  logic [3:0]         claim_band;
  logic               complete_fire;
  logic               fetch_valid;
  logic [4:0]         fetch_handle;
  event_t             r1_event;
  logic               w_done;
  logic [4:0]         w_handle;

  always_comb begin
    handle_free_next = handle_free;
    if (open_fire) begin
      handle_free_next[alloc_handle] = 1'b0;
    end
    if (fetch_valid) begin
      handle_free_next[fetch_handle] = 1'b1;
    end
    if (abort) begin
      handle_free_next = handle_free_next | ~handle_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_free  <= '1;
      alloc_handle <= '0;
    end else begin
      handle_free  <= handle_free_next;
      alloc_handle <= lowest_handle(handle_free_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_complete <= '0;
    end else begin
      if (open_fire) begin
        handle_complete[alloc_handle] <= 1'b0;
      end
      if (complete_fire) begin
        handle_complete[w_handle] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_fire) begin
      table_desc[alloc_handle]  <= in_open_desc;
      table_nz[alloc_handle]    <= in_open_nz;
      table_group[alloc_handle] <= in_open_group;
      table_slot[alloc_handle]  <= in_open_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HANDLES; h++) begin
      if (!rst_n) begin
        map_valid[h] <= '0;
      end else if (open_fire && alloc_handle == 5'(h)) begin
        map_valid[h] <= '0;
      end else if (claim_fire && r1_event.handle == 5'(h)) begin
        map_valid[h][r1_event.band_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_fire) begin
      map_band[r1_event.handle][r1_event.band_slot] <= claim_band;
    end
  end

  // ============================================================
  // Order lookup
  // ============================================================
  // Order tables start at words 0, 8, 24 and 40 for the four sizes
  logic [7:0]  order_read_addr;
  logic [63:0] order_rdata;
  logic        coef_k_inside;

  always_comb begin
    case (coef_size)
      2'd0:    order_read_addr = {3'd0, in_coef_k[7:3]};
      2'd1:    order_read_addr = 8'd8 + {3'd0, in_coef_k[7:3]};
      2'd2:    order_read_addr = 8'd24 + {3'd0, in_coef_k[7:3]};
      default: order_read_addr = 8'd40 + {3'd0, in_coef_k[7:3]};
    endcase
    case (coef_size)
      2'd0:    coef_k_inside = in_coef_k[7:6] == 2'd0;
      2'd3:    coef_k_inside = 1'b1;
      default: coef_k_inside = !in_coef_k[7];
    endcase
  end

  ctd_sram_256x64 u_order (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (order_write || in_coef_valid),
    .we        (order_write),
    .addr      (order_write ? order_write_addr : order_read_addr),
    .wdata     (order_write_data),
    .rdata     (order_rdata)
  );

  // ============================================================
  // Event stage
  // ============================================================
  logic        b_coef_valid;
  logic        b_coef_write;
  logic        b_coef_done;
  logic        b_coef_mark;
  logic [4:0]  b_coef_handle;
  logic [1:0]  b_coef_size;
  logic [2:0]  b_coef_byte;
  logic [15:0] b_coef_value;
  logic        b_cut_valid;
  logic        b_cut_done;
  logic [4:0]  b_cut_handle;
  logic [1:0]  b_cut_size;
  logic        b_zero_valid;
  logic [4:0]  b_zero_handle;
  logic [1:0]  b_zero_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_coef_valid <= 1'b0;
      b_cut_valid  <= 1'b0;
      b_zero_valid <= 1'b0;
    end else begin
      b_coef_valid <= coef_fire;
      b_cut_valid  <= cut_fire;
      b_zero_valid <= open_fire && open_zero;
    end
  end

  always_ff @(posedge clk) begin
    b_coef_write  <= coef_live && coef_k_inside;
    b_coef_done   <= coef_live && in_coef_close;
    b_coef_mark   <= in_coef_close;
    b_coef_handle <= coef_handle;
    b_coef_size   <= coef_size;
    b_coef_byte   <= in_coef_k[2:0];
    b_coef_value  <= in_coef_value;
    b_cut_done    <= cut_live;
    b_cut_handle  <= cut_handle;
    b_cut_size    <= cut_size;
    b_zero_handle <= alloc_handle;
    b_zero_size   <= in_open_desc[11:10];
  end

  // ============================================================
  // Natural position and queue push
  // ============================================================
  // An order entry past the varblock keeps only its low bits. The
  // write then stays inside the varblock's own band need.
  logic [7:0]             position;
  event_t                 coef_event;
  event_t                 cut_event;
  event_t                 zero_event;
  logic [2:0]             push_valid;
  logic [2:0][EVENT_BITS-1:0] push_data;

  always_comb begin
    position = 8'(order_rdata >> {b_coef_byte, 3'd0});
    case (b_coef_size)
      2'd0:    position[7:6] = 2'd0;
      2'd3:    position[7:6] = position[7:6];
      default: position[7]   = 1'b0;
    endcase
  end

  always_comb begin
    coef_event           = '0;
    coef_event.write     = b_coef_write;
    coef_event.mark      = b_coef_mark;
    coef_event.done      = b_coef_done;
    coef_event.handle    = b_coef_handle;
    coef_event.size      = b_coef_size;
    coef_event.band_slot = position[7:6];
    coef_event.word      = position[5:2];
    coef_event.lane      = position[1:0];
    coef_event.value     = b_coef_value;

    cut_event            = '0;
    cut_event.mark       = 1'b1;
    cut_event.done       = b_cut_done;
    cut_event.cut        = 1'b1;
    cut_event.handle     = b_cut_handle;
    cut_event.size       = b_cut_size;

    zero_event           = '0;
    zero_event.mark      = 1'b1;
    zero_event.done      = 1'b1;
    zero_event.handle    = b_zero_handle;
    zero_event.size      = b_zero_size;
  end

  assign push_valid   = {b_zero_valid, b_cut_valid, b_coef_valid} & {3{!abort}};
  assign push_data[0] = coef_event;
  assign push_data[1] = cut_event;
  assign push_data[2] = zero_event;

  // ============================================================
  // Write queue
  // ============================================================
  logic       head_valid;
  logic [EVENT_BITS-1:0] head_bits;
  logic       queue_pop;

  ctd_coef_queue #(
    .WIDTH (EVENT_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (abort),
    .push_valid (push_valid),
    .push_data  (push_data),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head_bits)
  );

  // ============================================================
  // Band resolve
  // ============================================================
  // R0 looks up the event's band in the varblock's band map, R1
  // claims the lowest free band when there is none. R1 holds the
  // queue while a write finds no band and no free band.
  logic [BANDS-1:0]  band_free;
  logic [BANDS-1:0]  band_open;
  logic [4:0]        band_owner [BANDS];
  logic              band_any_free;
  logic              r0_valid;
  event_t            r0_event;
  logic              r0_map_valid;
  logic [3:0]        r0_map_band;
  logic              r0_move;
  logic              r1_valid;
  logic              r1_map_valid;
  logic [3:0]        r1_map_band;
  logic              r1_hold;
  logic              drain_band_release;
  logic [3:0]        drain_band;

  assign band_any_free = band_free != '0;
  assign claim_band    = lowest_band(band_free);
  assign r1_hold       = r1_valid && r1_event.write && !r1_map_valid && !band_any_free;
  assign claim_fire    = r1_valid && r1_event.write && !r1_map_valid && band_any_free && !abort;
  assign r0_move       = r0_valid && !r1_hold;
  assign queue_pop     = head_valid && (!r0_valid || r0_move) && !abort;

  always_comb begin
    r0_map_valid = map_valid[r0_event.handle][r0_event.band_slot];
    r0_map_band  = map_band[r0_event.handle][r0_event.band_slot];
    if (claim_fire && r1_event.handle == r0_event.handle && r1_event.band_slot == r0_event.band_slot) begin
      r0_map_valid = 1'b1;
      r0_map_band  = claim_band;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      r0_valid <= 1'b0;
    end else if (queue_pop) begin
      r0_valid <= 1'b1;
    end else if (r0_move) begin
      r0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      r0_event <= event_t'(head_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      r1_valid <= 1'b0;
    end else if (!r1_hold) begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!r1_hold) begin
      r1_event     <= r0_event;
      r1_map_valid <= r0_map_valid;
      r1_map_band  <= r0_map_band;
    end
  end

  // Band pool state. A band claimed by a varblock that is not yet
  // complete is open, and an abort returns every open band.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_n) begin
        band_free[b] <= 1'b1;
        band_open[b] <= 1'b0;
      end else if (abort) begin
        band_free[b] <= band_free[b] || band_open[b] || (drain_band_release && drain_band == 4'(b));
        band_open[b] <= 1'b0;
      end else if (claim_fire && claim_band == 4'(b)) begin
        band_free[b] <= 1'b0;
        band_open[b] <= 1'b1;
      end else begin
        if (drain_band_release && drain_band == 4'(b)) begin
          band_free[b] <= 1'b1;
        end
        if (complete_fire && band_owner[b] == w_handle) begin
          band_open[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_fire) begin
      band_owner[claim_band] <= r1_event.handle;
    end
  end

  // ============================================================
  // Written flags
  // ============================================================
  logic              f_valid;
  // The band slot is resolved to a band by R1 and is not used here
  // verilator lint_off UNUSEDSIGNAL
  event_t            f_event;
  // verilator lint_on UNUSEDSIGNAL
  logic              f_claim;
  logic [3:0]        f_band;
  logic              f_written;
  logic [15:0]       written [BANDS];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= r1_valid && !r1_hold;
    end
  end

  always_ff @(posedge clk) begin
    f_event <= r1_event;
    f_claim <= claim_fire;
    f_band  <= r1_map_valid ? r1_map_band : claim_band;
  end

  assign f_written = !f_claim && written[f_band][f_event.word];

  // A claim clears the band's flags in the same write that sets the
  // flag of its first word.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_n) begin
        written[b] <= '0;
      end else if (f_valid && f_event.write && f_band == 4'(b)) begin
        if (f_claim) begin
          written[b] <= 16'(1) << f_event.word;
        end else begin
          written[b][f_event.word] <= 1'b1;
        end
      end
    end
  end

  // ============================================================
  // Pool write and completion
  // ============================================================
  logic        w_valid;
  logic        w_write;
  logic        w_mark;
  logic        w_cut;
  logic [1:0]  w_size;
  logic [3:0]  w_word;
  logic [1:0]  w_lane;
  logic [15:0] w_value;
  logic [3:0]  w_band;
  logic        w_first;
  logic [63:0] pool_wdata;
  logic [63:0] pool_wmask;
  logic [63:0] pool_rdata [2];
  logic        pool_ren   [2];
  logic [6:0]  pool_raddr;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_write  <= f_event.write;
    w_mark   <= f_event.mark;
    w_done   <= f_event.done;
    w_cut    <= f_event.cut;
    w_handle <= f_event.handle;
    w_size   <= f_event.size;
    w_word   <= f_event.word;
    w_lane   <= f_event.lane;
    w_value  <= f_event.value;
    w_band   <= f_band;
    w_first  <= !f_written;
  end

  // The first write of a word fills all four lanes, so lanes never
  // coded read as zero without a clearing pass.
  always_comb begin
    pool_wdata = 64'(w_value) << {w_lane, 4'd0};
    if (w_first) begin
      pool_wmask = '1;
    end else begin
      pool_wmask = 64'(16'hFFFF) << {w_lane, 4'd0};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_pool
    ctd_sram_128x64_2p u_pool (
      .clk       (clk),
      .test_mode (test_mode),
      .ren       (pool_ren[m]),
      .raddr     (pool_raddr),
      .rdata     (pool_rdata[m]),
      .wen       (w_valid && w_write && w_band[3] == 1'(m)),
      .waddr     ({w_band[2:0], w_word}),
      .wdata     (pool_wdata),
      .wmask     (pool_wmask)
    );
  end

  // The completion is dropped in an abort cycle, so a varblock that
  // completes there is dropped like every other open one.
  assign complete_fire = w_valid && w_done && !abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_bands <= '0;
    end else begin
      release_valid <= complete_fire;
      release_bands <= complete_fire ? band_need(w_size) : 3'd0;
    end
  end

  // ============================================================
  // Drain queue
  // ============================================================
  logic [5:0] drain_entry [16];
  logic [3:0] drain_write_pointer;
  logic [3:0] drain_read_pointer;
  logic [4:0] drain_count;
  logic [4:0] drain_count_next;
  logic       drain_pop;

  always_ff @(posedge clk) begin
    if (complete_fire) begin
      drain_entry[drain_write_pointer] <= {w_cut, w_handle};
    end
  end

  assign drain_count_next = drain_count + 5'(complete_fire) - 5'(drain_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_write_pointer <= '0;
      drain_read_pointer  <= '0;
      drain_count         <= '0;
    end else begin
      drain_write_pointer <= drain_write_pointer + 4'(complete_fire);
      drain_read_pointer  <= drain_read_pointer + 4'(drain_pop);
      drain_count         <= drain_count_next;
    end
  end

  // ============================================================
  // Drain sequencer
  // ============================================================
  logic        fetch_cut;
  logic        drain_active;
  logic        drain_header_pending;
  logic [5:0]  drain_beat;
  logic [5:0]  drain_last_beat;
  logic [63:0] drain_header;
  logic [3:0]  drain_map_valid;
  logic [3:0]  drain_map_band [4];
  logic        drain_slot_valid;
  logic [3:0]  drain_slot_band;
  logic [2:0]  beat_level;
  logic        x_valid;
  logic        issue;
  logic        issue_data;
  logic        issue_last;

  assign drain_slot_valid = drain_map_valid[drain_beat[5:4]];
  assign drain_slot_band  = drain_map_band[drain_beat[5:4]];

  // Each issued beat has a buffer entry waiting for it, because the
  // pool read data must be taken in the cycle after the read.
  assign issue      = drain_active && (beat_level + 3'(x_valid)) < 3'(BEAT_DEPTH);
  assign issue_data = issue && !drain_header_pending;
  assign issue_last = issue_data && drain_beat == drain_last_beat;
  assign drain_pop  = drain_count != 5'd0 && !fetch_valid && (!drain_active || issue_last);

  assign drain_band_release = issue_data && drain_slot_valid && drain_beat[3:0] == 4'd15;
  assign drain_band         = drain_slot_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= drain_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pop) begin
      {fetch_cut, fetch_handle} <= drain_entry[drain_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active         <= 1'b0;
      drain_header_pending <= 1'b0;
      drain_beat           <= '0;
    end else if (fetch_valid) begin
      drain_active         <= 1'b1;
      drain_header_pending <= 1'b1;
      drain_beat           <= '0;
    end else if (issue) begin
      drain_header_pending <= 1'b0;
      if (issue_last) begin
        drain_active <= 1'b0;
      end
      if (issue_data) begin
        drain_beat <= drain_beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      drain_header <= {8'd0,
                       pass_id,
                       table_group[fetch_handle],
                       2'd0,
                       fetch_cut,
                       table_slot[fetch_handle],
                       table_nz[fetch_handle],
                       table_desc[fetch_handle]};
      case (table_desc[fetch_handle][11:10])
        2'd0:    drain_last_beat <= 6'd15;
        2'd3:    drain_last_beat <= 6'd63;
        default: drain_last_beat <= 6'd31;
      endcase
      drain_map_valid <= map_valid[fetch_handle];
      for (int i = 0; i < 4; i++) begin
        drain_map_band[i] <= map_band[fetch_handle][i];
      end
    end
  end

  // ============================================================
  // Pool read
  // ============================================================
  logic        x_header;
  logic        x_last;
  logic        x_use;
  logic        x_memory;
  logic [63:0] x_data;

  assign pool_raddr  = {drain_slot_band[2:0], drain_beat[3:0]};
  assign pool_ren[0] = issue_data && drain_slot_valid && !drain_slot_band[3];
  assign pool_ren[1] = issue_data && drain_slot_valid && drain_slot_band[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    x_header <= drain_header_pending;
    x_last   <= issue_last;
    x_use    <= drain_slot_valid && written[drain_slot_band][drain_beat[3:0]];
    x_memory <= drain_slot_band[3];
  end

  always_comb begin
    if (x_header) begin
      x_data = drain_header;
    end else if (!x_use) begin
      x_data = '0;
    end else if (x_memory) begin
      x_data = pool_rdata[1];
    end else begin
      x_data = pool_rdata[0];
    end
  end

  // ============================================================
  // Coefficient port
  // ============================================================
  logic out_holding;

  ctd_coef_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (x_valid),
    .push_header   (x_header),
    .push_last     (x_last),
    .push_data     (x_data),
    .level         (beat_level),
    .holding       (out_holding),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_hdr      (coef_hdr),
    .coef_last     (coef_last),
    .coef_data     (coef_data),
    .block_drained (block_drained)
  );

  // ============================================================
  // Stall and busy
  // ============================================================
  // Queue entries are counted from the input port, so the stall
  // covers every event already past the lane's issue point. Markers
  // are counted against the drain queue for the same reason.
  logic [1:0] port_events;
  logic [1:0] port_marks;
  logic [4:0] queue_used;
  logic [4:0] queue_used_next;
  logic [4:0] marks_pending;
  logic [4:0] marks_pending_next;
  logic [5:0] drain_used_next;

  always_comb begin
    port_events        = 2'(coef_in_valid) + 2'(cut_valid) + 2'(open_valid && open_nz == 9'd0);
    port_marks         = 2'(coef_in_valid && coef_in_close) + 2'(cut_valid) + 2'(open_valid && open_nz == 9'd0);
    queue_used_next    = abort ? 5'd0 : queue_used + 5'(port_events) - 5'(queue_pop);
    marks_pending_next = abort ? 5'd0 : marks_pending + 5'(port_marks) - 5'(w_valid && w_mark);
    drain_used_next    = 6'(marks_pending_next) + 6'(drain_count_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used    <= '0;
      marks_pending <= '0;
      stall         <= 1'b0;
    end else begin
      queue_used    <= queue_used_next;
      marks_pending <= marks_pending_next;
      stall         <= queue_used_next >= 5'(STALL_LEVEL) || drain_used_next >= 6'(STALL_LEVEL);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= open_valid || coef_in_valid || cut_valid
           || in_open_valid || in_coef_valid || in_cut_valid
           || b_coef_valid || b_cut_valid || b_zero_valid
           || head_valid || r0_valid || r1_valid || f_valid || w_valid
           || handle_free != '1 || drain_count != 5'd0
           || fetch_valid || drain_active || x_valid || out_holding;
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  handle_available : assert property (@(posedge clk) disable iff (!rst_n)
    !open_fire || handle_free[alloc_handle]);

  queue_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    queue_used <= 5'd16);

  drain_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !complete_fire || drain_count < 5'd16 || drain_pop);

  order_write_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(order_write && in_coef_valid));

endmodule
