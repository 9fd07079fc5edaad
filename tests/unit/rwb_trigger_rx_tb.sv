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

  // Resets are applied away from the clock edges, and the synchronizer of each side starts the flush.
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

  // ---------------------------------------------------------------------------------------------------------------
  // HANDSHAKE SWEEP
  // ---------------------------------------------------------------------------------------------------------------

  localparam realtime CORE_PERIOD  = 2 * CORE_HALF;
  localparam realtime CORE_MINIMUM = 8 * CORE_PERIOD;
  localparam realtime BX_MINIMUM   = 16 * BX_HALF;

  // WRITE TAGS
  // Every FIFO write is numbered, and the bench follows the number to the entry that returns it. A number that a
  // read skips must be flagged by entry_dropped on that entry, unless it was written before the core first left
  // its flush after a core reset that came since the previous read, since a core reset drops entries without a
  // count.
  logic        sweep_on;
  logic        tags_on;                   // from the first entry after power-up
  int          write_tag;
  int          slot_tag [8];
  logic [15:0] tag_count [int];
  logic        tag_in_reset [int];        // written while rst_core_n was low
  int          reset_writes;
  int          reset_writes_read;
  logic        write_seen;
  logic [2:0]  write_slot;
  logic [15:0] write_crossing;

  always @(negedge clk_bx) begin
    write_seen     = dut.write_enable === 1'b1;
    write_slot     = dut.write_binary[2:0];
    write_crossing = dut.crossing;
  end

  // PORT REOPENING
  // Every clk_bx edge after open_deadline must write an entry until the next reset. A write stores the pins of the
  // edge before it. After rst_bx_n the pins of the 8th clk_bx edge after this unit's release are always written,
  // so every edge from the 9th on writes. The pin's synchronizer releases this unit at the second clk_bx edge
  // after the pin, which makes 10 edges from the pin.
  // The sweep's core resets are 8 core cycles at this unit, shorter than any core reset reaches it in the top, so
  // they get only a loose deadline from the release. The bound after rst_core_n is checked from the pin in the core
  // reset reopening cases below.
  localparam int BX_REOPEN = 8;           // clk_bx edges from this unit's release of rst_bx_n
  int          tighten;                   // clk_bx cycles taken off both reopening bounds, to see the checks fail
  realtime     open_deadline;
  realtime     open_until;
  realtime     release_time;
  logic        release_known;
  realtime     first_write_delay;
  int          closed_late;

  // The first write after a release of rst_bx_n whose bound is the last deadline
  logic        bx_watch;
  int          bx_edge;
  int          reopen_cases [16];
  int          latest_reopen;

  always @(posedge clk_bx) begin
    if (bx_watch) begin
      bx_edge++;
    end
    if (write_seen) begin
      write_tag++;
      slot_tag[write_slot] = write_tag;
      tag_count[write_tag] = write_crossing;
      tag_in_reset[write_tag] = !rst_core_n;
      if (sweep_on && !rst_core_n) begin
        reset_writes++;
      end
      if (release_known) begin
        first_write_delay = $realtime - release_time;
        release_known     = 1'b0;
      end
      if (bx_watch) begin
        bx_watch = 1'b0;
        if (sweep_on) begin
          reopen_cases[bx_edge < 15 ? bx_edge - 1 : 15]++;
          if (bx_edge - 1 > latest_reopen) begin
            latest_reopen = bx_edge - 1;
          end
        end
      end
    end else if (sweep_on && $realtime > open_deadline && $realtime < open_until) begin
      closed_late++;
    end
  end

  logic        read_seen;
  logic [2:0]  read_slot;
  logic        read_pending;
  int          read_tag;
  int          last_tag;
  int          cover_tag;
  logic        cover_open;
  int          master_last;
  int          duplicated;
  int          lost_unflagged;
  int          skipped_flagged;
  int          skipped_core;

  logic        reset_since_read;

  always @(negedge rst_core_n) begin
    cover_open       = 1'b1;
    reset_since_read = 1'b1;
  end

  always @(negedge clk_core) begin
    read_seen = dut.read === 1'b1;
    read_slot = dut.read_binary[2:0];
    if (cover_open && rst_core_n && master_last == 1 && dut.master_state == 2) begin
      cover_tag  = write_tag + 1;
      cover_open = 1'b0;
    end
    master_last = dut.master_state;
  end

  // REQUEST ARRIVAL
  // Core edges are counted from the release of rst_core_n. arrival_edge is the edge that first samples
  // request_core high after the reset asserted, 0 when that was during the reset. A flush whose request arrives at
  // FLAG_EDGE or later counts as one outside a core reset, so in the directed cases below its drops must be flagged
  // on the first entry after it.
  localparam int FLAG_EDGE = 4;
  logic        edge_on;
  logic        arrival_watch;
  logic        request_level;
  int          core_edge;
  int          arrival_edge;
  logic        edge_pending;              // first entry after the release not yet checked
  logic        edge_dropped;
  int          edge_skipped;

  always @(negedge clk_core) begin
    request_level = dut.request_core === 1'b1;
  end

  always @(posedge clk_core) begin
    if (arrival_watch) begin
      if (rst_core_n) begin
        core_edge++;
      end
      if (request_level && arrival_edge < 0) begin
        arrival_edge = rst_core_n ? core_edge : 0;
      end
    end
  end

  task automatic check_tag(input int tag);
    if (edge_pending) begin
      edge_pending = 1'b0;
      edge_dropped = entry_dropped;
      edge_skipped = tag - last_tag - 1;
    end
    if (last_tag >= 0 && tag <= last_tag) begin
      duplicated++;
      fail($sformatf("entry of write %0d (count %0d) read again after write %0d", tag, entry_count, last_tag));
    end else if (last_tag >= 0) begin
      for (int skipped = last_tag + 1; skipped < tag; skipped++) begin
        if (entry_dropped) begin
          skipped_flagged++;
        end else if (skipped < cover_tag && reset_since_read && !(edge_on && arrival_edge >= FLAG_EDGE)) begin
          skipped_core++;
        end else begin
          lost_unflagged++;
          fail($sformatf("write %0d (count %0d) never read and entry_dropped low", skipped, tag_count[skipped]));
        end
      end
    end
    if (tag_in_reset[tag]) begin
      reset_writes_read++;
      fail($sformatf("write %0d (count %0d, accept %0b, enabled %0b) made during a core reset was read after it",
                     tag, entry_count, entry_accept, entry_enabled));
    end
    if (entry_count !== tag_count[tag]) begin
      fail($sformatf("entry count %0d, write %0d held count %0d", entry_count, tag, tag_count[tag]));
    end
    if (tag > last_tag) begin
      last_tag = tag;
    end
    reset_since_read = 1'b0;
  endtask

  // The entry at the outputs is checked against the write that the previous edge read.
  always @(posedge clk_core) begin
    if (tags_on && read_pending && entry_valid && rst_core_n) begin
      check_tag(read_tag);
    end
    read_pending = read_seen && dut.core_live === 1'b1;
    read_tag     = slot_tag[read_slot];
  end

  // LOW TIME
  int          low_cycles;
  int          shortest_low;
  int          cut_lows;

  always @(posedge clk_core) begin
    if (dut.flush_m === 1'b0) begin
      low_cycles++;
    end else begin
      if (sweep_on && low_cycles > 0 && low_cycles < 12) begin
        cut_lows++;
        if (low_cycles < shortest_low) begin
          shortest_low = low_cycles;
        end
      end
      low_cycles = 0;
    end
  end

  // RESET DRIVERS
  // Overlapping holds of one reset merge into one longer reset.
  int          core_holds;
  int          bx_holds;
  int          slave_requests;

  always @(posedge dut.request_s) begin
    slave_requests++;
  end

  task automatic hold_core_reset(input realtime length);
    realtime bound;
    core_holds++;
    rst_core_n = 1'b0;
    have_last  = 1'b0;
    loads_allowed++;
    #length;
    core_holds--;
    if (core_holds == 0) begin
      rst_core_n    = 1'b1;
      release_time  = $realtime;
      release_known = 1'b1;
      bound         = 12 * 2 * BX_HALF - 3 * CORE_PERIOD;
      if (open_deadline < $realtime + bound) begin
        open_deadline = $realtime + bound;
        bx_watch      = 1'b0;
      end
    end
  endtask

  task automatic hold_bx_reset(input realtime length);
    bx_holds++;
    rst_bx_n  = 1'b0;
    have_last = 1'b0;
    loads_allowed++;
    #length;
    bx_holds--;
    if (bx_holds == 0) begin
      rst_bx_n      = 1'b1;
      release_time  = $realtime;
      release_known = 1'b1;
      if (open_deadline < $realtime + (BX_REOPEN - tighten) * 2 * BX_HALF) begin
        open_deadline = $realtime + (BX_REOPEN - tighten) * 2 * BX_HALF;
        bx_edge       = 0;
        bx_watch      = 1'b1;
      end
    end
  endtask

  // ONE CASE
  // initiator: 0 rst_core_n, 1 rst_bx_n. reference: 0 the last hold cycle before flush_m falls, 1 request_s rises,
  // 2 request_s falls. The core reset asserts offset core cycles and phase after the reference.
  int          sweep_cases;
  int          merged_cases;
  int          second_requests;
  int          slow_cases;
  realtime     slowest_write;

  task automatic sweep_case(input int initiator, input int reference, input int offset, input realtime phase,
                            input logic together);
    int      errors_then;
    int      requests_then;
    int      closed_then;
    int      guard;
    logic    found;
    errors_then   = errors;
    requests_then = slave_requests;
    open_deadline = 0;
    open_until    = 0;
    bx_cycles($urandom_range(30, 10));
    #($urandom_range(20000, 0) * 1ps);

    fork
      if (initiator == 0) begin
        hold_core_reset(CORE_MINIMUM);
      end else begin
        hold_bx_reset(BX_MINIMUM);
      end
    join_none

    found = 1'b0;
    guard = 0;
    while (!found && guard < 1000) begin
      @(posedge clk_core);
      #0.1ns;
      guard++;
      unique case (reference)
        0: found = dut.master_state == 2 && dut.phase_count >= dut.HOLD_LAST && rst_core_n;
        1: found = dut.request_s === 1'b1;
        default: found = dut.request_s === 1'b0 && dut.slave_state == 2 && rst_bx_n;
      endcase
    end
    if (!found) begin
      fail("sweep reference never reached");
    end

    // The request reference is found at the first core edge after it changed.
    if (reference == 0) begin
      #((offset + 1) * CORE_PERIOD + phase - 0.1ns);
    end else begin
      #(offset * CORE_PERIOD + phase - 0.1ns);
    end
    if (!rst_core_n) begin
      merged_cases++;
    end
    fork
      hold_core_reset(CORE_MINIMUM);
      if (together) begin
        hold_bx_reset(BX_MINIMUM);
      end
    join_none
    #1ns;
    while (core_holds != 0 || bx_holds != 0) begin
      core_cycles(1);
    end
    open_until  = open_deadline + 40 * 2 * BX_HALF;
    closed_then = closed_late;

    guard = 0;
    while (!(dut.master_state == 0 && dut.slave_state == 0) && guard < 4000) begin
      core_cycles(1);
      guard++;
    end
    if (guard >= 4000) begin
      fail($sformatf("handshake not complete 31 us after the resets (master %0d, slave %0d)", dut.master_state,
                     dut.slave_state));
    end
    bx_cycles(4);
    check_rate(30);
    while ($realtime < open_until) begin
      bx_cycles(1);
    end
    if (closed_late != closed_then) begin
      fail($sformatf("%0d clk_bx cycles without an entry after the reopening bound", closed_late - closed_then));
    end
    if (first_write_delay > slowest_write) begin
      slowest_write = first_write_delay;
    end
    sweep_cases++;
    if (slave_requests - requests_then > 1) begin
      second_requests++;
    end
    if (errors != errors_then) begin
      $display("  in case initiator %0d, reference %0d, offset %0d, phase %0.1f ns, together %0b, %0d requests",
               initiator, reference, offset, phase, together, slave_requests - requests_then);
    end
  endtask

  task automatic handshake_sweep();
    realtime phases [2] = '{1.0ns, 4.9ns};
    sweep_cases    = 0;
    merged_cases   = 0;
    second_requests = 0;
    reset_writes   = 0;
    reset_writes_read = 0;
    duplicated     = 0;
    lost_unflagged = 0;
    skipped_flagged = 0;
    skipped_core   = 0;
    shortest_low   = 1000;
    cut_lows       = 0;
    closed_late    = 0;
    slowest_write  = 0;
    latest_reopen  = 0;
    reopen_cases   = '{default: 0};
    traffic        = 1'b1;
    set_enable(1'b1);
    bx_cycles(20);
    sweep_on = 1'b1;
    for (int together = 0; together < 2; together++) begin
      for (int initiator = 0; initiator < 2; initiator++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int offset = -1; offset <= 12; offset++) begin
            sweep_case(initiator, 0, offset, phases[phase], together[0]);
          end
          for (int reference = 1; reference < 3; reference++) begin
            for (int offset = 0; offset <= 5; offset++) begin
              sweep_case(initiator, reference, offset, phases[phase], together[0]);
            end
          end
        end
      end
    end
    sweep_on = 1'b0;
    $display("handshake sweep: %0d cases (%0d with the core still in reset), %0d cut low times, shortest %0d cycles",
             sweep_cases, merged_cases, cut_lows, shortest_low);
    $display("handshake sweep: %0d duplicated, %0d lost unflagged, %0d skipped and flagged, %0d dropped by a core reset",
             duplicated, lost_unflagged, skipped_flagged, skipped_core);
    $display("handshake sweep: %0d cases with a second request, %0d writes in a core reset, %0d of them read",
             second_requests, reset_writes, reset_writes_read);
    $display("handshake sweep: %0d cycles closed after the bound, first write at most %0.1f ns after a release",
             closed_late, slowest_write);
    $display("handshake sweep: after rst_bx_n the first pins written are those of clk_bx edge 6 in %0d cases, 7 in %0d,",
             reopen_cases[6], reopen_cases[7]);
    $display("handshake sweep: 8 in %0d, latest %0d (bound %0d)", reopen_cases[8], latest_reopen, BX_REOPEN - tighten);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // LOST-TRIGGER EDGE
  // ---------------------------------------------------------------------------------------------------------------

  // A core reset alone, from a running handshake, is released in each core cycle around the arrival of the request
  // that its flush raises. Every clk_bx cycle writes an entry and the core reads none in reset, so each flush drops
  // entries, and the first entry after the reset must carry entry_dropped exactly when the request arrived at
  // FLAG_EDGE or later.
  int          edge_cases [10];
  int          edge_flags [10];

  task automatic edge_case(input int length, input realtime phase);
    int guard;
    int arrival;
    logic expected;
    bx_cycles($urandom_range(30, 10));
    #($urandom_range(24000, 0) * 1ps);
    core_edge     = 0;
    arrival_edge  = -1;
    arrival_watch = 1'b1;
    rst_core_n    = 1'b0;
    have_last     = 1'b0;
    loads_allowed++;
    #(CORE_MINIMUM + length * CORE_PERIOD + phase);
    rst_core_n   = 1'b1;
    edge_pending = 1'b1;

    guard = 0;
    while (edge_pending && guard < 2000) begin
      core_cycles(1);
      guard++;
    end
    arrival_watch = 1'b0;
    if (edge_pending || arrival_edge < 0) begin
      fail($sformatf("no request (edge %0d) or no entry after a core reset of %0d + 8 cycles", arrival_edge, length));
      edge_pending = 1'b0;
      return;
    end

    arrival  = arrival_edge < 9 ? arrival_edge : 9;
    expected = arrival_edge >= FLAG_EDGE && edge_skipped > 0;
    edge_cases[arrival]++;
    if (edge_dropped) begin
      edge_flags[arrival]++;
    end
    if (edge_skipped == 0) begin
      fail($sformatf("core reset of %0d + 8 cycles dropped no entry", length));
    end
    if (edge_dropped !== expected) begin
      fail($sformatf("request at core edge %0d after the release, %0d entries dropped, entry_dropped %0b", arrival_edge,
                     edge_skipped, edge_dropped));
    end
    bx_cycles(40);
    check_rate(20);
  endtask

  task automatic lost_trigger_edge();
    realtime phases [3] = '{0.4ns, 3.0ns, 5.6ns};
    edge_cases = '{default: 0};
    edge_flags = '{default: 0};
    traffic    = 1'b1;
    set_enable(1'b1);
    bx_cycles(20);
    edge_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int length = 0; length < 8; length++) begin
        for (int phase = 0; phase < 3; phase++) begin
          edge_case(length, phases[phase]);
        end
      end
    end
    edge_on = 1'b0;
    for (int arrival = 0; arrival < 8; arrival++) begin
      if (arrival == 0) begin
        $display("lost-trigger edge: request during the reset, %0d cases, %0d flagged", edge_cases[0], edge_flags[0]);
      end else begin
        $display("lost-trigger edge: request at core edge %0d after the release, %0d cases, %0d flagged", arrival,
                 edge_cases[arrival], edge_flags[arrival]);
      end
      if (edge_cases[arrival] == 0 && arrival < FLAG_EDGE + 3) begin
        fail($sformatf("no case with the request at core edge %0d after the release", arrival));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // CORE RESET REOPENING
  // ---------------------------------------------------------------------------------------------------------------

  // Each case drives rst_core_n as the top does for a pin held low for the minimum length. It falls with the pin
  // and rises just after the fourth core edge that follows the pin rising, which is where the synchronizer and the
  // two release stages let this unit go. The clk_bx edges are counted from the pin rising, and the pins of every
  // edge from CORE_REOPEN on must be written.
  localparam int CORE_REOPEN = 11;        // clk_bx edges from the pin rising
  localparam int PIN_WINDOW  = 30;        // clk_bx edges watched after the pin rises
  logic        pin_watch;
  int          pin_edge;
  int          pin_closed;                // last edge whose pins were not written
  int          core_reopen_cases [PIN_WINDOW + 2];

  // A write stores the pins of the edge before it.
  always @(posedge clk_bx) begin
    if (pin_watch) begin
      if (!write_seen && pin_edge > 0) begin
        pin_closed = pin_edge;
      end
      pin_edge++;
    end
  end

  task automatic core_pin_case(input realtime offset);
    int reopen;
    @(posedge clk_bx);
    #offset;
    rst_core_n = 1'b0;
    have_last  = 1'b0;
    loads_allowed++;
    #CORE_MINIMUM;
    pin_edge   = 0;
    pin_closed = 0;
    pin_watch  = 1'b1;
    repeat (4) @(posedge clk_core);
    #0.1ns;
    rst_core_n = 1'b1;

    while (pin_edge <= PIN_WINDOW) begin
      bx_cycles(1);
    end
    pin_watch = 1'b0;
    reopen    = pin_closed + 1;
    core_reopen_cases[reopen]++;
    if (reopen > CORE_REOPEN - tighten) begin
      fail($sformatf("pins of clk_bx edge %0d after the core reset pin rose were not written (bound %0d)",
                     pin_closed, CORE_REOPEN - tighten));
    end
  endtask

  task automatic core_reopening();
    int latest;
    core_reopen_cases = '{default: 0};
    traffic = 1'b1;
    set_enable(1'b1);
    bx_cycles(20);
    for (int step = 0; step < 2000; step++) begin
      core_pin_case((step % 200) * 0.125ns);
    end
    latest = 0;
    for (int reopen = 0; reopen <= PIN_WINDOW + 1; reopen++) begin
      if (core_reopen_cases[reopen] != 0) begin
        latest = reopen;
        $display("core reset reopening: pins always written from clk_bx edge %0d after the pin in %0d cases", reopen,
                 core_reopen_cases[reopen]);
      end
    end
    $display("core reset reopening: latest edge %0d (bound %0d)", latest, CORE_REOPEN - tighten);
    bx_cycles(10);
    check_rate(20);
  endtask

  initial begin
    errors          = 0;
    sweep_on        = 1'b0;
    edge_on         = 1'b0;
    arrival_watch   = 1'b0;
    edge_pending    = 1'b0;
    tags_on         = 1'b0;
    duplicated      = 0;
    lost_unflagged  = 0;
    skipped_flagged = 0;
    skipped_core    = 0;
    closed_late     = 0;
    tighten         = 0;
    pin_watch       = 1'b0;
    bx_watch        = 1'b0;
    bx_edge         = 0;
    write_tag       = 0;
    read_pending    = 1'b0;
    last_tag        = -1;
    cover_tag       = 0;
    cover_open      = 1'b0;
    reset_since_read = 1'b0;
    master_last     = 0;
    low_cycles      = 0;
    core_holds      = 0;
    bx_holds        = 0;
    slave_requests  = 0;
    release_known   = 1'b0;
    open_deadline   = 0;
    open_until      = 0;
    first_write_delay = 0;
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
    void'($value$plusargs("tighten=%d", tighten));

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
    tags_on = 1'b1;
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

    // HANDSHAKE SWEEP
    handshake_sweep();

    // LOST-TRIGGER EDGE
    lost_trigger_edge();

    // CORE RESET REOPENING
    core_reopening();
    traffic = 1'b0;
    $display("entries %0d, accepts %0d, loads %0d", entries, accepts, loads);
    if (errors == 0) begin
      $display("PASS rwb_trigger_rx_tb");
    end else begin
      $fatal(1, "FAIL rwb_trigger_rx_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
