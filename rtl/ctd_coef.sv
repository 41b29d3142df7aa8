// ==============================================================
// ctd_coef.sv  coefficient placement, block assembly and drain
// ==============================================================
module ctd_coef #(
  parameter int GROUPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   pass_id,
  // verilator lint_off SYMRSVDWORD
  input  logic         abort,
  // verilator lint_on SYMRSVDWORD
  input  logic         open_valid,
  input  logic [2:0]   open_slot,
  // Descriptor bits 31:17 are reserved zero and are not kept.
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

  // ============================================================
  // Sizes and types
  // ============================================================
  // Queues of 16 stall at 9 entries used, because seven more events
  // can still arrive, six from the lane's pipeline and one at the
  // port. The varblock table keeps the same margin.
  localparam int HANDLES     = 16;
  localparam int HANDLE_BITS = 4;
  localparam int BANDS       = 16;
  localparam int EVENT_BITS  = 30 + HANDLE_BITS;
  localparam int STALL_LEVEL = 9;
  localparam int STALL_TABLE = HANDLES - 7;
  localparam int BEAT_DEPTH  = 3;

  typedef logic [HANDLE_BITS-1:0] handle_t;
  typedef logic [HANDLE_BITS:0]   table_count_t;

  // Event control part, all that a marker carries
  typedef struct packed {
    logic       write;
    logic       mark;
    logic       done;
    logic       cut;
    handle_t    handle;
    logic [1:0] size;
  } control_t;

  // Queued event
  typedef struct packed {
    control_t    control;
    logic [1:0]  band_slot;
    logic [3:0]  word;
    logic [1:0]  lane;
    logic [15:0] value;
  } event_t;

  // Lowest set bit, as a tree of halves
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    lowest_set[3] = bits[7:0] == 8'd0;
    half          = lowest_set[3] ? bits[15:8] : bits[7:0];
    lowest_set[2] = half[3:0] == 4'd0;
    quarter       = lowest_set[2] ? half[7:4] : half[3:0];
    lowest_set[1] = quarter[1:0] == 2'd0;
    pair          = lowest_set[1] ? quarter[3:2] : quarter[1:0];
    lowest_set[0] = pair == 2'b10;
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
  // Latest open varblock per slot
  logic [GROUPS-1:0] latest_valid;
  handle_t           latest_handle [GROUPS];
  logic [1:0]        latest_size   [GROUPS];
  logic              open_fire;
  logic              open_zero;
  logic              coef_fire;
  logic              cut_fire;
  logic              coef_live;
  handle_t           coef_handle;
  logic [1:0]        coef_size;
  logic              cut_live;
  handle_t           cut_handle;
  logic [1:0]        cut_size;
  handle_t           alloc_handle;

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

  // Open clock, for the slot and handle tables
  logic open_clk;

  ctd_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_fire),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    for (int s = 0; s < GROUPS; s++) begin
      if (in_open_slot == 3'(s)) begin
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
  logic [HANDLES-1:0] handle_pick_from;
  logic [HANDLES-1:0] handle_complete;
  logic [16:0]        table_desc  [HANDLES];
  logic [8:0]         table_nz    [HANDLES];
  logic [15:0]        table_group [HANDLES];
  logic [2:0]         table_slot  [HANDLES];
  logic [3:0]         map_valid   [HANDLES];
  logic [3:0]         map_band    [HANDLES][4];

  logic       claim_fire;
  logic [3:0] claim_band;
  logic       complete_fire;
  logic       fetch_valid;
  handle_t    fetch_handle;
  event_t     resolve_event;
  logic       commit_done;
  handle_t    commit_handle;

  // The next pick leaves out the handle offered this cycle and the
  // handles that an abort returns, to keep abort off the pick path.
  // The table stall keeps at least one other handle free.
  always_comb begin
    handle_pick_from = handle_free;
    if (in_open_valid) begin
      handle_pick_from[alloc_handle] = 1'b0;
    end
    if (fetch_valid) begin
      handle_pick_from[fetch_handle] = 1'b1;
    end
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
      alloc_handle <= lowest_set(handle_pick_from);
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
        handle_complete[commit_handle] <= 1'b1;
      end
    end
  end

  // Header fields
  always_ff @(posedge open_clk) begin
    table_desc[alloc_handle]  <= in_open_desc;
    table_nz[alloc_handle]    <= in_open_nz;
    table_group[alloc_handle] <= in_open_group;
    table_slot[alloc_handle]  <= in_open_slot;
  end

  // Band map
  logic map_valid_clk;
  logic claim_clk;

  ctd_clock_gate u_map_valid_gate (
    .clk         (clk),
    .enable      (!rst_n || open_fire || claim_fire),
    .test_enable (scan_en),
    .gated_clk   (map_valid_clk)
  );

  ctd_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (claim_fire),
    .test_enable (scan_en),
    .gated_clk   (claim_clk)
  );

  always_ff @(posedge map_valid_clk) begin
    for (int h = 0; h < HANDLES; h++) begin
      if (!rst_n) begin
        map_valid[h] <= '0;
      end else if (open_fire && alloc_handle == handle_t'(h)) begin
        map_valid[h] <= '0;
      end else if (claim_fire && resolve_event.control.handle == handle_t'(h)) begin
        map_valid[h][resolve_event.band_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge claim_clk) begin
    map_band[resolve_event.control.handle][resolve_event.band_slot] <= claim_band;
  end

  // ============================================================
  // Order lookup
  // ============================================================
  // Size tables at words 0, 8, 24 and 40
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
  logic        event_coef_valid;
  logic        event_coef_write;
  logic        event_coef_done;
  logic        event_coef_mark;
  handle_t     event_coef_handle;
  logic [1:0]  event_coef_size;
  logic [2:0]  event_coef_byte;
  logic [15:0] event_coef_value;
  logic        event_cut_valid;
  logic        event_cut_done;
  handle_t     event_cut_handle;
  logic [1:0]  event_cut_size;
  logic        event_zero_valid;
  handle_t     event_zero_handle;
  logic [1:0]  event_zero_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_coef_valid <= 1'b0;
      event_cut_valid  <= 1'b0;
      event_zero_valid <= 1'b0;
    end else begin
      event_coef_valid <= coef_fire;
      event_cut_valid  <= cut_fire;
      event_zero_valid <= open_fire && open_zero;
    end
  end

  always_ff @(posedge clk) begin
    event_coef_write  <= coef_live && coef_k_inside;
    event_coef_done   <= coef_live && in_coef_close;
    event_coef_mark   <= in_coef_close;
    event_coef_handle <= coef_handle;
    event_coef_size   <= coef_size;
    event_coef_byte   <= in_coef_k[2:0];
    event_coef_value  <= in_coef_value;
    event_cut_done    <= cut_live;
    event_cut_handle  <= cut_handle;
    event_cut_size    <= cut_size;
    event_zero_handle <= alloc_handle;
    event_zero_size   <= in_open_desc[11:10];
  end

  // ============================================================
  // Natural position and queue push
  // ============================================================
  // An order entry past the varblock keeps only its low bits. The
  // write then stays inside the varblock's own band need.
  logic [7:0] order_entry;
  logic [7:0] position;
  event_t     coef_event;
  control_t   cut_event;
  control_t   zero_event;
  event_t     push_event;
  logic       push;

  always_comb begin
    order_entry = 8'(order_rdata >> {event_coef_byte, 3'd0});
    case (event_coef_size)
      2'd0:    position = {2'd0, order_entry[5:0]};
      2'd3:    position = order_entry;
      default: position = {1'b0, order_entry[6:0]};
    endcase
  end

  always_comb begin
    coef_event                = '0;
    coef_event.control.write  = event_coef_write;
    coef_event.control.mark   = event_coef_mark;
    coef_event.control.done   = event_coef_done;
    coef_event.control.handle = event_coef_handle;
    coef_event.control.size   = event_coef_size;
    coef_event.band_slot      = position[7:6];
    coef_event.word           = position[5:2];
    coef_event.lane           = position[1:0];
    coef_event.value          = event_coef_value;

    cut_event        = '0;
    cut_event.mark   = 1'b1;
    cut_event.done   = event_cut_done;
    cut_event.cut    = 1'b1;
    cut_event.handle = event_cut_handle;
    cut_event.size   = event_cut_size;

    zero_event        = '0;
    zero_event.mark   = 1'b1;
    zero_event.done   = 1'b1;
    zero_event.handle = event_zero_handle;
    zero_event.size   = event_zero_size;

    // Markers carry no data
    push_event = coef_event;
    if (event_cut_valid) begin
      push_event.control = cut_event;
    end else if (event_zero_valid) begin
      push_event.control = zero_event;
    end
  end

  // An abort flushes the queue pointers, so the push needs no gating
  assign push = event_coef_valid || event_cut_valid || event_zero_valid;

  // ============================================================
  // Write queue
  // ============================================================
  logic                  head_valid;
  logic [EVENT_BITS-1:0] head_bits;
  logic                  queue_pop;

  ctd_coef_queue #(
    .WIDTH (EVENT_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (abort),
    .push       (push),
    .push_data  (push_event),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head_bits)
  );

  // ============================================================
  // Band resolve
  // ============================================================
  // The resolve stage claims the lowest free band for a write whose
  // band slot has none, and holds the queue while no band is free.
  logic [BANDS-1:0] band_free;
  logic [BANDS-1:0] band_open;
  handle_t          band_owner [BANDS];
  logic             band_any_free;
  logic             lookup_valid;
  event_t           lookup_event;
  logic             lookup_map_valid;
  logic [3:0]       lookup_map_band;
  logic             lookup_move;
  logic             resolve_valid;
  logic             resolve_map_valid;
  logic [3:0]       resolve_map_band;
  logic             resolve_hold;
  logic             resolve_unmapped;
  logic             lookup_same_slot;
  logic             drain_band_release;
  logic [3:0]       drain_band;

  assign resolve_unmapped = resolve_valid && resolve_event.control.write && !resolve_map_valid;
  assign resolve_hold     = resolve_unmapped && !band_any_free;
  assign claim_fire       = resolve_unmapped && band_any_free && !abort;
  assign lookup_move      = lookup_valid && !resolve_hold;
  assign queue_pop        = head_valid && (!lookup_valid || lookup_move) && !abort;
  assign lookup_same_slot = resolve_event.control.handle == lookup_event.control.handle
                         && resolve_event.band_slot == lookup_event.band_slot;

  // Claim forwarded to the event behind
  always_comb begin
    lookup_map_valid = map_valid[lookup_event.control.handle][lookup_event.band_slot];
    lookup_map_band  = map_band[lookup_event.control.handle][lookup_event.band_slot];
    if (claim_fire && lookup_same_slot) begin
      lookup_map_valid = 1'b1;
      lookup_map_band  = claim_band;
    end
  end

  // Lookup and resolve registers
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      lookup_valid <= 1'b0;
    end else if (queue_pop) begin
      lookup_valid <= 1'b1;
    end else if (lookup_move) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup_event <= event_t'(head_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      resolve_valid <= 1'b0;
    end else if (!resolve_hold) begin
      resolve_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!resolve_hold) begin
      resolve_event     <= lookup_event;
      resolve_map_valid <= lookup_map_valid;
      resolve_map_band  <= lookup_map_band;
    end
  end

  // Band pool state. A band claimed by a varblock that is not yet
  // complete is open, and an abort returns every open band. The band
  // that the next claim takes is picked a cycle ahead from the next
  // free mask, so a claim starts from registers.
  logic [BANDS-1:0] band_free_next;
  logic [BANDS-1:0] band_open_next;
  logic [BANDS-1:0] band_drained;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      band_drained[b]   = drain_band_release && drain_band == 4'(b);
      band_free_next[b] = band_free[b];
      band_open_next[b] = band_open[b];
      if (abort) begin
        band_free_next[b] = band_free[b] || band_open[b] || band_drained[b];
        band_open_next[b] = 1'b0;
      end else if (claim_fire && claim_band == 4'(b)) begin
        band_free_next[b] = 1'b0;
        band_open_next[b] = 1'b1;
      end else begin
        if (band_drained[b]) begin
          band_free_next[b] = 1'b1;
        end
        if (complete_fire && band_owner[b] == commit_handle) begin
          band_open_next[b] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_free     <= '1;
      band_open     <= '0;
      band_any_free <= 1'b1;
      claim_band    <= '0;
    end else begin
      band_free     <= band_free_next;
      band_open     <= band_open_next;
      band_any_free <= band_free_next != '0;
      claim_band    <= lowest_set(band_free_next);
    end
  end

  // Band owner
  always_ff @(posedge claim_clk) begin
    band_owner[claim_band] <= resolve_event.control.handle;
  end

  // ============================================================
  // Written flags
  // ============================================================
  logic        flag_valid;
  logic        flag_claim;
  logic [3:0]  flag_band;
  logic        flag_written;
  logic [15:0] written [BANDS];

  // The band slot is resolved to a band by now and is not used here
  // verilator lint_off UNUSEDSIGNAL
  event_t      flag_event;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= resolve_valid && !resolve_hold;
    end
  end

  always_ff @(posedge clk) begin
    flag_event <= resolve_event;
    flag_claim <= claim_fire;
    flag_band  <= resolve_map_valid ? resolve_map_band : claim_band;
  end

  assign flag_written = !flag_claim && written[flag_band][flag_event.word];

  // A claim clears the band's flags in the same write that sets the
  // flag of its first word.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      if (!rst_n) begin
        written[b] <= '0;
      end else if (flag_valid && flag_event.control.write && flag_band == 4'(b)) begin
        if (flag_claim) begin
          written[b] <= 16'(1) << flag_event.word;
        end else begin
          written[b][flag_event.word] <= 1'b1;
        end
      end
    end
  end

  // ============================================================
  // Pool write and completion
  // ============================================================
  logic        commit_valid;
  logic        commit_write;
  logic        commit_mark;
  logic        commit_cut;
  logic [1:0]  commit_size;
  logic [3:0]  commit_word;
  logic [1:0]  commit_lane;
  logic [15:0] commit_value;
  logic [3:0]  commit_band;
  logic        commit_first;
  logic [63:0] pool_wdata;
  logic [63:0] pool_wmask;
  logic [63:0] pool_rdata [2];
  logic        pool_ren   [2];
  logic [6:0]  pool_raddr;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_write  <= flag_event.control.write;
    commit_mark   <= flag_event.control.mark;
    commit_done   <= flag_event.control.done;
    commit_cut    <= flag_event.control.cut;
    commit_handle <= flag_event.control.handle;
    commit_size   <= flag_event.control.size;
    commit_word   <= flag_event.word;
    commit_lane   <= flag_event.lane;
    commit_value  <= flag_event.value;
    commit_band   <= flag_band;
    commit_first  <= !flag_written;
  end

  // The first write of a word fills all four lanes, so lanes never
  // coded read as zero without a clearing pass.
  always_comb begin
    pool_wdata = 64'(commit_value) << {commit_lane, 4'd0};
    if (commit_first) begin
      pool_wmask = '1;
    end else begin
      pool_wmask = 64'(16'hFFFF) << {commit_lane, 4'd0};
    end
  end

  // Pool memories, bands 0 to 7 and 8 to 15
  for (genvar m = 0; m < 2; m++) begin : g_pool
    ctd_sram_128x64_2p u_pool (
      .clk       (clk),
      .test_mode (test_mode),
      .ren       (pool_ren[m]),
      .raddr     (pool_raddr),
      .rdata     (pool_rdata[m]),
      .wen       (commit_valid && commit_write && commit_band[3] == 1'(m)),
      .waddr     ({commit_band[2:0], commit_word}),
      .wdata     (pool_wdata),
      .wmask     (pool_wmask)
    );
  end

  // The completion is dropped in an abort cycle, so a varblock that
  // completes there is dropped like every other open one.
  assign complete_fire = commit_valid && commit_done && !abort;

  // Band release to the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_bands <= '0;
    end else begin
      release_valid <= complete_fire;
      release_bands <= complete_fire ? band_need(commit_size) : 3'd0;
    end
  end

  // ============================================================
  // Drain queue
  // ============================================================
  logic [HANDLE_BITS:0] drain_entry [16];
  logic [3:0]           drain_write_pointer;
  logic [3:0]           drain_read_pointer;
  logic [4:0]           drain_count;
  logic [4:0]           drain_count_next;
  logic                 drain_pop;

  logic drain_entry_clk;

  ctd_clock_gate u_drain_entry_gate (
    .clk         (clk),
    .enable      (complete_fire),
    .test_enable (scan_en),
    .gated_clk   (drain_entry_clk)
  );

  always_ff @(posedge drain_entry_clk) begin
    drain_entry[drain_write_pointer] <= {commit_cut, commit_handle};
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
  logic [1:0]  drain_last_band;
  logic [63:0] drain_header;
  logic [3:0]  drain_map_valid;
  logic [3:0]  drain_map_band [4];
  logic        drain_slot_valid;
  logic [3:0]  drain_slot_band;
  logic [1:0]  beats_held;
  logic        read_valid;
  logic        issue;
  logic        issue_data;
  logic        issue_last;

  assign drain_slot_valid = drain_map_valid[drain_beat[5:4]];
  assign drain_slot_band  = drain_map_band[drain_beat[5:4]];

  // Each issued beat has a place waiting in the port register or its
  // store, because the pool read data must be taken in the cycle after
  // the read. Beats are held from their issue until the port takes them.
  assign issue      = drain_active && beats_held < 2'(BEAT_DEPTH);
  assign issue_data = issue && !drain_header_pending;
  assign issue_last = issue_data && drain_beat == {drain_last_band, 4'd15};
  assign drain_pop  = drain_count != 5'd0 && !fetch_valid && (!drain_active || issue_last);

  assign drain_band_release = issue_data && drain_slot_valid && drain_beat[3:0] == 4'd15;
  assign drain_band         = drain_slot_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      beats_held  <= '0;
    end else begin
      fetch_valid <= drain_pop;
      beats_held  <= beats_held + 2'(issue) - 2'(coef_valid && coef_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pop) begin
      {fetch_cut, fetch_handle} <= drain_entry[drain_read_pointer];
    end
  end

  // Beat sequence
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

  // Header and band map copy
  logic fetch_clk;

  ctd_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    drain_header <= {8'd0,
                     pass_id,
                     table_group[fetch_handle],
                     2'd0,
                     fetch_cut,
                     table_slot[fetch_handle],
                     table_nz[fetch_handle],
                     table_desc[fetch_handle]};
    // A varblock's last beat ends a band, so only that band is held
    case (table_desc[fetch_handle][11:10])
      2'd0:    drain_last_band <= 2'd0;
      2'd3:    drain_last_band <= 2'd3;
      default: drain_last_band <= 2'd1;
    endcase
    drain_map_valid <= map_valid[fetch_handle];
    for (int i = 0; i < 4; i++) begin
      drain_map_band[i] <= map_band[fetch_handle][i];
    end
  end

  // ============================================================
  // Pool read
  // ============================================================
  logic        read_header;
  logic        read_last;
  logic        read_use;
  logic        read_memory;
  logic [63:0] read_data;

  assign pool_raddr  = {drain_slot_band[2:0], drain_beat[3:0]};
  assign pool_ren[0] = issue_data && drain_slot_valid && !drain_slot_band[3];
  assign pool_ren[1] = issue_data && drain_slot_valid && drain_slot_band[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_header <= drain_header_pending;
    read_last   <= issue_last;
    read_use    <= drain_slot_valid && written[drain_slot_band][drain_beat[3:0]];
    read_memory <= drain_slot_band[3];
  end

  // Beat data select
  always_comb begin
    if (read_header) begin
      read_data = drain_header;
    end else if (!read_use) begin
      read_data = '0;
    end else if (read_memory) begin
      read_data = pool_rdata[1];
    end else begin
      read_data = pool_rdata[0];
    end
  end

  // ============================================================
  // Coefficient port
  // ============================================================
  logic out_holding;

  ctd_coef_out u_out (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .push_valid    (read_valid),
    .push_header   (read_header),
    .push_last     (read_last),
    .push_data     (read_data),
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
  // Entries are counted from the input port, so that the stall covers
  // every event already past the lane's issue point. Markers count
  // against the drain queue and opens against the table. After an
  // abort the table holds only the complete varblocks, which are that
  // cycle's drain queue entries. The stall leaves out this cycle's
  // drain pop and fetch to keep them off its path, which can only
  // hold it one cycle longer.
  logic         port_zero;
  logic         port_event;
  logic         port_mark;
  logic [4:0]   queue_used;
  logic [4:0]   queue_used_next;
  logic [4:0]   marks_pending;
  logic [4:0]   marks_pending_next;
  logic [5:0]   drain_stall_count;
  table_count_t table_used;
  table_count_t table_used_next;
  table_count_t table_stall_count;

  always_comb begin
    port_zero          = open_valid && open_nz == 9'd0;
    port_event         = coef_in_valid || cut_valid || port_zero;
    port_mark          = (coef_in_valid && coef_in_close) || cut_valid || port_zero;
    queue_used_next    = queue_used + 5'(port_event) - 5'(queue_pop);
    marks_pending_next = marks_pending + 5'(port_mark) - 5'(commit_valid && commit_mark);
    table_used_next    = table_used + table_count_t'(open_valid) - table_count_t'(fetch_valid);
    table_stall_count  = table_used + table_count_t'(open_valid);
    if (abort) begin
      queue_used_next    = '0;
      marks_pending_next = '0;
      table_used_next    = table_count_t'(drain_count);
      table_stall_count  = table_count_t'(drain_count);
    end
    drain_stall_count = 6'(marks_pending_next) + 6'(drain_count) + 6'(complete_fire);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_used    <= '0;
      marks_pending <= '0;
      table_used    <= '0;
      stall         <= 1'b0;
    end else begin
      queue_used    <= queue_used_next;
      marks_pending <= marks_pending_next;
      table_used    <= table_used_next;
      stall         <= queue_used_next >= 5'(STALL_LEVEL)
                    || drain_stall_count >= 6'(STALL_LEVEL)
                    || table_stall_count >= table_count_t'(STALL_TABLE);
    end
  end

  // Busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= open_valid || coef_in_valid || cut_valid
           || in_open_valid || in_coef_valid || in_cut_valid
           || event_coef_valid || event_cut_valid || event_zero_valid
           || head_valid || lookup_valid || resolve_valid || flag_valid || commit_valid
           || handle_free != '1 || drain_count != 5'd0
           || fetch_valid || drain_active || read_valid || out_holding;
    end
  end

  // ============================================================
  // Assertions
  // ============================================================
  one_event_per_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    !(open_valid && coef_in_valid) && !(open_valid && cut_valid) && !(coef_in_valid && cut_valid));

  handle_available : assert property (@(posedge clk) disable iff (!rst_n)
    !open_fire || handle_free[alloc_handle]);

  queue_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    queue_used <= 5'd16);

  table_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    table_used <= table_count_t'(HANDLES));

  drain_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !complete_fire || drain_count < 5'd16 || drain_pop);

  order_write_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(order_write && in_coef_valid));

endmodule
