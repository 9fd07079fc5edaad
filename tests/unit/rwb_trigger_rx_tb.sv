// Trigger receiver against the stimulus: counts, accepts, pulses, the preset load, the enable and both resets.
module rwb_trigger_rx_tb;

  localparam realtime BX_HALF   = 12.5ns;
  localparam realtime CORE_HALF = 3.906ns;

  logic        clk_bx;
  logic        clk_core;
  logic        rst_bx_n;
  logic        rst_core_n;
  logic        trg_accept;
  logic        trg_bcr;
  logic        trigger_enable;
  logic        arm_set;
  logic [15:0] bcr_preset;
  logic        armed;
  logic        trigger_busy;
  logic        entry_valid;
  logic [15:0] entry_count;
  logic        entry_accept;
  logic        entry_bcr;
  logic        entry_load;
  logic        entry_enabled;
  logic        entry_dropped;

  rwb_trigger_rx dut (
    .clk_bx         (clk_bx),
    .rst_bx_n       (rst_bx_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .trg_accept     (trg_accept),
    .trg_bcr        (trg_bcr),
    .trigger_enable (trigger_enable),
    .arm_set        (arm_set),
    .bcr_preset     (bcr_preset),
    .armed          (armed),
    .trigger_busy   (trigger_busy),
    .entry_valid    (entry_valid),
    .entry_count    (entry_count),
    .entry_accept   (entry_accept),
    .entry_bcr      (entry_bcr),
    .entry_load     (entry_load),
    .entry_enabled  (entry_enabled),
    .entry_dropped  (entry_dropped)
  );

  initial begin
    clk_bx = 1'b0;
    #3.3ns;
    forever #BX_HALF clk_bx = ~clk_bx;
  end

  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // STIMULUS RECORD
  // The pins as sampled at a clk_bx edge are filed under the count that the receiver holds after that edge, which
  // is the count of their crossing. The new values are driven only after the record.
  // Entries still in flight across a clk_bx reset carry higher counts than the new ones, so no record is cleared.
  logic        accept_at [65536];
  logic        bcr_at    [65536];
  logic        recorded  [65536];
  logic        traffic;
  int          accept_percent;
  int          bcr_period;
  int          bx_cycle;

  always @(posedge clk_bx) begin
    bx_cycle++;
    #1ns;
    if (!dut.bx_reset) begin
      accept_at[dut.crossing] = trg_accept;
      bcr_at[dut.crossing]    = trg_bcr;
      recorded[dut.crossing]  = 1'b1;
    end
    trg_accept <= traffic && ($urandom_range(99) < accept_percent);
    trg_bcr    <= traffic && bcr_period != 0 && (bx_cycle % bcr_period == 0);
  end

  // ENTRY CHECKS
  logic [15:0] last_count;
  logic        have_last;
  logic        expect_preset;
  logic [15:0] expected_preset;
  int          loads_allowed;
  int          entries;
  int          accepts;
  int          loads;
  int          preset_loads;
  int          enabled_after_busy;

  always @(posedge clk_core) begin
    if (rst_core_n && entry_valid) begin
      entries++;
      if ($isunknown({entry_count, entry_accept, entry_bcr, entry_load, entry_enabled, entry_dropped})) begin
        fail("entry holds an unknown bit");
      end
      if (entry_load) begin
        loads++;
        if (expect_preset) begin
          if (!armed) begin
            fail("arm cleared before the core read the loaded count");
          end
          if (entry_count != expected_preset) begin
            fail($sformatf("load gave count %0d, expected the preset %0d", entry_count, expected_preset));
          end
          expect_preset = 1'b0;
          preset_loads++;
        end else if (loads_allowed == 0) begin
          fail($sformatf("unexpected load mark at count %0d", entry_count));
        end else begin
          loads_allowed--;
        end
      end else if (have_last && entry_count != last_count + 16'd1) begin
        fail($sformatf("count %0d follows %0d without a load mark", entry_count, last_count));
      end
      if (recorded[entry_count]) begin
        if (entry_accept != (accept_at[entry_count] && entry_enabled)) begin
          fail($sformatf("accept %0b at count %0d, driven %0b with enabled %0b", entry_accept, entry_count,
                         accept_at[entry_count], entry_enabled));
        end
        if (entry_bcr != bcr_at[entry_count]) begin
          fail($sformatf("bcr %0b at count %0d, driven %0b", entry_bcr, entry_count, bcr_at[entry_count]));
        end
      end else if (entry_accept) begin
        fail($sformatf("accept at count %0d that was never driven", entry_count));
      end
      if (entry_accept) begin
        accepts++;
      end
      if (!trigger_enable && !trigger_busy && entry_enabled) begin
        enabled_after_busy++;
      end
      last_count = entry_count;
      have_last  = 1'b1;
    end
  end

  // CORE DRIVER
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.5ns;
  endtask

  task automatic bx_cycles(input int count);
    repeat (count) @(posedge clk_bx);
    #0.5ns;
  endtask

  task automatic wait_entries(input int count);
    int target;
    target = entries + count;
    while (entries < target) begin
      core_cycles(1);
    end
  endtask

  task automatic set_enable(input logic value);
    trigger_enable = value;
    core_cycles(1);
  endtask

  // The pin is forced between the record and the next edge, so the record of that edge sees it.
  task automatic pulse_bcr();
    @(posedge clk_bx);
    #2ns;
    force trg_bcr = 1'b1;
    @(posedge clk_bx);
    #2ns;
    release trg_bcr;
  endtask

  task automatic arm(input logic [15:0] preset);
    bcr_preset = preset;
    arm_set    = 1'b1;
    core_cycles(1);
    arm_set    = 1'b0;
    bcr_preset = ~preset;
  endtask

  // Resets are applied away from the clock edges; the sync of each side starts the flush.
  task automatic reset_bx(input int length);
    rst_bx_n      = 1'b0;
    have_last     = 1'b0;
    loads_allowed++;
    bx_cycles(length);
    rst_bx_n = 1'b1;
  endtask

  task automatic reset_core(input int length);
    rst_core_n    = 1'b0;
    have_last     = 1'b0;
    loads_allowed++;
    core_cycles(length);
    rst_core_n = 1'b1;
  endtask

  // No entry may be missing in steady traffic, so the count of entries tracks clk_bx cycles.
  task automatic check_rate(input int cycles);
    int entries_then;
    entries_then = entries;
    bx_cycles(cycles);
    if (entries - entries_then < cycles - 1 || entries - entries_then > cycles + 1) begin
      fail($sformatf("%0d entries in %0d clk_bx cycles", entries - entries_then, cycles));
    end
  endtask

  initial begin
    errors          = 0;
    entries         = 0;
    accepts         = 0;
    loads           = 0;
    bx_cycle        = 0;
    last_count      = '0;
    traffic         = 1'b0;
    accept_percent  = 30;
    bcr_period      = 0;
    trg_accept      = 1'b0;
    trg_bcr         = 1'b0;
    trigger_enable  = 1'b0;
    arm_set         = 1'b0;
    bcr_preset      = '0;
    have_last       = 1'b0;
    expect_preset   = 1'b0;
    loads_allowed   = 1;
    preset_loads    = 0;
    rst_bx_n        = 1'b0;
    rst_core_n      = 1'b0;
    for (int index = 0; index < 65536; index++) begin
      recorded[index] = 1'b0;
    end

    // RANDOM START
    // Run with +verilator+rand+reset+2 and a seed, so that every flop starts random. Both resets are held as the
    // top's bench holds them, and the entries after the release must then follow without a gap or a stray load.
    if ($test$plusargs("random_start")) begin
      fork
        begin
          #20us;
          $fatal(1, "FAIL rwb_trigger_rx_tb random start: %0d entries by 20 us, the flush did not end", entries);
        end
      join_none

      // The first edges act on random state before the resets reach the flops, so the receiver's assertions are
      // held off until both resets have been applied for a few cycles of each clock.
      $assertoff(0, dut);
      #100ns;
      $asserton(0, dut);
      #400ns;
      rst_core_n = 1'b1;
      rst_bx_n   = 1'b1;
      wait_entries(4);
      if (armed || trigger_busy) begin
        fail("armed or busy after reset from a random start");
      end
      traffic = 1'b1;
      check_rate(100);
      set_enable(1'b1);
      check_rate(200);
      if (accepts < 20) begin
        fail($sformatf("only %0d accepts after a random start", accepts));
      end
      traffic = 1'b0;
      $display("entries %0d, accepts %0d, loads %0d", entries, accepts, loads);
      if (errors == 0) begin
        $display("PASS rwb_trigger_rx_tb random start");
      end else begin
        $fatal(1, "FAIL rwb_trigger_rx_tb random start: %0d errors", errors);
      end
      $finish;
    end

    // POWER-UP
    #200ns;
    rst_core_n = 1'b1;
    #37ns;
    rst_bx_n = 1'b1;
    wait_entries(4);
    if (armed || trigger_busy) begin
      fail("armed or busy after reset");
    end

    // COUNTS AND ACCEPTS
    traffic = 1'b1;
    check_rate(200);
    if (accepts != 0) begin
      fail("accepts taken while triggers are disabled");
    end
    set_enable(1'b1);
    bx_cycles(6);
    if (!trigger_busy) begin
      fail("busy low with triggers enabled");
    end
    check_rate(400);
    if (accepts < 60) begin
      fail($sformatf("only %0d accepts", accepts));
    end

    // PULSES WHILE ENABLED ARE IGNORED
    bcr_period = 37;
    arm(16'h1234);
    check_rate(300);
    if (preset_loads != 0 || loads != 1) begin
      fail("trg_bcr loaded the count with triggers enabled");
    end
    if (!armed) begin
      fail("arm lost while triggers are enabled");
    end

    // ENABLE OFF, THEN THE LOAD
    bcr_period = 0;
    set_enable(1'b0);
    begin : busy_wait
      int cycles;
      cycles = 0;
      while (trigger_busy && cycles < 200) begin
        core_cycles(1);
        cycles++;
      end
      if (trigger_busy) begin
        fail("busy stays high after the enable was cleared");
      end
    end
    enabled_after_busy = 0;
    bx_cycles(20);
    if (enabled_after_busy != 0) begin
      fail("entry with enabled set after busy fell");
    end
    expected_preset = 16'h1234;
    expect_preset   = 1'b1;
    pulse_bcr();
    bx_cycles(10);
    if (expect_preset) begin
      fail("armed trg_bcr did not load the preset");
    end
    core_cycles(20);
    if (armed) begin
      fail("arm still set after the load");
    end
    bcr_period = 53;
    check_rate(300);
    if (loads != 2 || preset_loads != 1) begin
      fail($sformatf("%0d loads with the arm cleared", loads));
    end

    // RESETS ALONE, IN TRAFFIC
    bcr_period = 0;
    set_enable(1'b1);
    bx_cycles(50);
    for (int round = 0; round < 40; round++) begin
      bx_cycles($urandom_range(40, 5));
      #($urandom_range(24000, 100) * 1ps);
      if (round % 2 == 0) begin
        reset_bx($urandom_range(12, 8));
      end else begin
        reset_core($urandom_range(20, 8));
      end
      bx_cycles(40);
      if (have_last == 1'b0) begin
        fail($sformatf("no entries after reset round %0d", round));
      end
      check_rate(20);
    end

    // RESETS TOGETHER AND OVERLAPPING
    for (int round = 0; round < 40; round++) begin
      bx_cycles($urandom_range(30, 3));
      #($urandom_range(24000, 100) * 1ps);
      fork
        reset_bx($urandom_range(12, 8));
        begin
          #($urandom_range(300000, 0) * 1ps);
          reset_core($urandom_range(30, 8));
        end
      join
      bx_cycles(50);
      check_rate(20);
    end

    // ARM SURVIVES A CLK_BX RESET
    set_enable(1'b0);
    bx_cycles(30);
    arm(16'h00F0);
    reset_bx(10);
    bx_cycles(40);
    if (!armed) begin
      fail("clk_bx reset cleared the arm");
    end
    expected_preset = 16'h00F0;
    expect_preset   = 1'b1;
    pulse_bcr();
    bx_cycles(10);
    if (expect_preset) begin
      fail("arm after a clk_bx reset did not load");
    end

    traffic = 1'b0;
    bx_cycles(20);
    if (preset_loads != 2) begin
      fail($sformatf("%0d preset loads, expected 2", preset_loads));
    end
    $display("entries %0d, accepts %0d, loads %0d", entries, accepts, loads);
    if (errors == 0) begin
      $display("PASS rwb_trigger_rx_tb");
    end else begin
      $fatal(1, "FAIL rwb_trigger_rx_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
