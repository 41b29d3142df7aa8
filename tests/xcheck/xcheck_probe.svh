// ==============================================================
// xcheck_probe.svh  Reset hold samples and flop deposits
// ==============================================================

// Included in the probe module that run_xcheck.py writes for a netlist,
// after CLOCKS and before the tasks write_leaves and deposit.

  integer samples_file = 0;
  int     hold         = 0;
  int     sample_hold  = -1;
  int     deposit_hold  [$];
  int     deposit_flop  [$];
  logic   deposit_value [$];
  int     clock_rises   [CLOCKS];
  bit     clock_unknown [CLOCKS];
  logic   clock_last    [CLOCKS];

  // ============================================================
  // Run settings
  // ============================================================

  initial begin
    string  name;
    integer file;
    int     entry_hold;
    int     flop;
    int     level;
    if ($value$plusargs("sample_hold=%d", sample_hold)) begin
      if ($value$plusargs("samples=%s", name))
        samples_file = $fopen(name, "w");
      if (samples_file == 0) begin
        $display("xcheck probe: no samples file");
        $finish;
      end
    end
    if ($value$plusargs("deposits=%s", name)) begin
      file = $fopen(name, "r");
      if (file == 0) begin
        $display("xcheck probe: cannot read %s", name);
        $finish;
      end
      while ($fscanf(file, "%d %d %d", entry_hold, flop, level) == 3) begin
        deposit_hold.push_back(entry_hold);
        deposit_flop.push_back(flop);
        deposit_value.push_back(level[0]);
      end
      $fclose(file);
      $display("xcheck probe: %0d deposits read", deposit_flop.size());
    end
  end

  // ============================================================
  // Clock edges
  // ============================================================

  // Counted only in the run that samples, from the hold before on
  function automatic void clock_event(input int index, input logic level);
    if (hold != sample_hold)
      return;
    if (level === 1'b1 && clock_last[index] === 1'b0)
      clock_rises[index]++;
    if (level !== 1'b0 && level !== 1'b1)
      clock_unknown[index] = 1'b1;
    clock_last[index] = level;
  endfunction

  // ============================================================
  // Samples
  // ============================================================

  // One line a sample: hold, kind, time, the leaf values, then for each
  // flop clock its rising edges since the sample before, or x if it was
  // unknown at any time in between.
  task automatic sample(input int kind);
    $fwrite(samples_file, "%0d %0d %0t ", hold, kind, $realtime);
    write_leaves();
    $fwrite(samples_file, " ");
    for (int index = 0; index < CLOCKS; index++) begin
      $fwrite(samples_file, "%c", clock_unknown[index] ? 8'h78 : 8'h30 + (clock_rises[index] > 9 ? 9 : clock_rises[index]));
      clock_rises[index]   = 0;
      clock_unknown[index] = clock_last[index] !== 1'b0 && clock_last[index] !== 1'b1;
    end
    $fwrite(samples_file, "\n");
  endtask

  // Sampled 0.2 ns after each core falling edge, clear of every clock
  // edge of both clocks, while a reset is held
  always @(negedge xcheck_tb.clk) begin
    #0.2;
    if (hold == sample_hold && (xcheck_tb.rst_n !== 1'b1 || xcheck_tb.apb_presetn !== 1'b1))
      sample(0);
  end

  // A sampling run stops at the first unknown control output. The verdict
  // run repeats it up to there and fails in the same way.
  always @(xcheck_tb.core_unknowns or xcheck_tb.apb_unknowns)
    if (sample_hold >= 0 && (xcheck_tb.core_unknowns != 0 || xcheck_tb.apb_unknowns != 0)) begin
      $display("xcheck probe: unknown control output before hold %0d", hold);
      $finish;
    end

  // ============================================================
  // Hold end
  // ============================================================

  // Called by the bench just before it releases a reset
  task automatic hold_end();
    int count;
    count = 0;
    if (hold == sample_hold)
      sample(1);
    foreach (deposit_flop[index])
      if (deposit_hold[index] == hold) begin
        deposit(deposit_flop[index], deposit_value[index]);
        count++;
      end
    $display("xcheck probe: hold %0d ends at %0t, %0d flops set", hold, $realtime, count);
    if (hold == sample_hold) begin
      $fclose(samples_file);
      $display("xcheck probe: hold %0d sampled", hold);
      $finish;
    end
    hold++;
  endtask
