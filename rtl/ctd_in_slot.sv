// ==============================================================
// ctd_in_slot.sv  input unit bookkeeping for one group slot
// ==============================================================
module ctd_in_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off SYMRSVDWORD
  input  logic         abort,
  // verilator lint_on SYMRSVDWORD

  // Group starts
  input  logic         start_load,
  input  logic [23:0]  start_bits,
  input  logic [11:0]  start_blocks,
  input  logic [15:0]  start_group,
  input  logic         promote,
  output logic         next_valid,
  output logic [23:0]  next_bits,
  output logic [11:0]  next_blocks,
  output logic [15:0]  next_group,
  output logic         current,
  output logic         ended,

  // Lane events
  input  logic         group_end,
  input  logic         desc_taken,

  // Requests
  output logic         chunk_wanted,
  output logic         desc_wanted,
  input  logic         chunk_granted,
  input  logic         desc_granted,
  input  logic [1:0]   chunk_recent,
  input  logic [1:0]   desc_recent,

  // Answers
  output logic         chunk_expected,
  output logic         desc_expected,
  output logic         fill_entry,
  input  logic         chunk_done,
  input  logic         desc_done,
  input  logic         word_written,

  // Buffer reads
  output logic         word_ready,
  output logic         read_entry,
  output logic [1:0]   read_word,
  input  logic         word_granted,
  input  logic         word_sent
);

  // ============================================================
  // Counters
  // ============================================================
  logic [16:0]  chunks_left;
  logic [9:0]   descs_left;
  logic [1:0]   spaces;
  logic [1:0]   chunks_pending;
  logic [1:0]   descs_pending;
  logic [1:0]   credits;
  logic [3:0]   words;
  logic         in_flight;

  logic         end_now;
  logic         retire;
  logic         space_read;
  logic         word_counted;
  logic         credit_back;
  logic [1:0]   chunks_pending_next;
  logic [1:0]   descs_pending_next;
  logic [16:0]  chunks_total;
  logic [9:0]   descs_total;

  assign end_now             = group_end & current & ~ended;
  assign space_read          = word_granted & (read_word == 2'd3);
  assign word_counted        = word_written & ~ended;
  assign credit_back         = desc_taken & (credits != 2'd2);
  assign chunks_pending_next = chunks_pending + 2'(chunk_granted) - 2'(chunk_done);
  assign descs_pending_next  = descs_pending + 2'(desc_granted) - 2'(desc_done);

  assign chunks_total = {1'b0, next_bits[23:8]} + 17'(|next_bits[7:0]);
  assign descs_total  = next_blocks[11:2] + 10'(|next_blocks[1:0]);

  assign retire = current & ended & ~in_flight
                & (chunks_left == '0) & (chunks_pending == '0)
                & (descs_left == '0) & (descs_pending == '0);

  // ============================================================
  // Next group register
  // ============================================================
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      next_valid <= 1'b0;
    end else if (start_load) begin
      next_valid <= 1'b1;
    end else if (promote) begin
      next_valid <= 1'b0;
    end
  end

  logic  next_clk;

  ctd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_bits   <= start_bits;
    next_blocks <= start_blocks;
    next_group  <= start_group;
  end

  // ============================================================
  // Current group
  // ============================================================
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      current <= 1'b0;
      ended   <= 1'b0;
    end else if (promote) begin
      current <= 1'b1;
      ended   <= 1'b0;
    end else if (retire) begin
      current <= 1'b0;
      ended   <= 1'b0;
    end else if (end_now) begin
      ended   <= 1'b1;
    end
  end

  // ============================================================
  // Chunk requests and buffer spaces
  // ============================================================
  // After the group ends its spaces are released at once, and the
  // space count then follows the chunks still owed by the producer,
  // whose payload is dropped on arrival.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      chunks_left    <= '0;
      chunks_pending <= '0;
      spaces         <= '0;
      fill_entry     <= 1'b0;
    end else if (promote) begin
      chunks_left    <= chunks_total;
      chunks_pending <= '0;
      spaces         <= '0;
      fill_entry     <= 1'b0;
    end else begin
      chunks_left    <= chunks_left - 17'(chunk_granted);
      chunks_pending <= chunks_pending_next;
      if (end_now) begin
        spaces <= chunks_pending_next;
      end else if (ended) begin
        spaces <= spaces + 2'(chunk_granted) - 2'(chunk_done);
      end else begin
        spaces <= spaces + 2'(chunk_granted) - 2'(space_read);
      end
      if (chunk_done) begin
        fill_entry <= ~fill_entry;
      end
    end
  end

  // ============================================================
  // Descriptor requests and credits
  // ============================================================
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      descs_left    <= '0;
      descs_pending <= '0;
      credits       <= '0;
    end else if (promote) begin
      descs_left    <= descs_total;
      descs_pending <= '0;
      credits       <= 2'd2;
    end else begin
      descs_left    <= descs_left - 10'(desc_granted);
      descs_pending <= descs_pending_next;
      if (end_now) begin
        credits <= 2'd2 - descs_pending_next;
      end else if (ended) begin
        credits <= credits - 2'(desc_granted) + 2'(desc_done);
      end else begin
        credits <= credits - 2'(desc_granted) + 2'(credit_back);
      end
    end
  end

  // ============================================================
  // Buffered words and read pointer
  // ============================================================
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      words      <= '0;
      read_entry <= 1'b0;
      read_word  <= '0;
      in_flight  <= 1'b0;
    end else begin
      if (promote || end_now) begin
        words <= '0;
      end else begin
        words <= words + 4'(word_counted) - 4'(word_granted);
      end

      if (promote) begin
        read_entry <= 1'b0;
        read_word  <= '0;
      end else if (word_granted) begin
        read_word <= read_word + 2'd1;
        if (space_read) begin
          read_entry <= ~read_entry;
        end
      end

      if (word_granted) begin
        in_flight <= 1'b1;
      end else if (word_sent) begin
        in_flight <= 1'b0;
      end
    end
  end

  // ============================================================
  // Status
  // ============================================================
  assign chunk_wanted   = current & (chunks_left != '0) & (spaces != 2'd2);
  assign desc_wanted    = current & (descs_left != '0) & (credits != '0);
  // Pending counts from the grant, so requests not yet accepted
  // before the header are taken off
  assign chunk_expected = chunks_pending > chunk_recent;
  assign desc_expected  = descs_pending > desc_recent;
  assign word_ready     = current & ~ended & ~in_flight & (words != '0);

  // ============================================================
  // Assertions
  // ============================================================
  assert property (@(posedge clk) disable iff (!rst_n)
                   spaces <= 2'd2 && credits <= 2'd2 && chunks_pending <= spaces && words <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) !start_load || !next_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !promote || (next_valid && !current));

endmodule
