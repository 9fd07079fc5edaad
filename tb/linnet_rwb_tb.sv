module linnet_rwb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rwb_model::*;

  // The number of windows in flight is a build parameter of the block, taken from its package.
  localparam int WINDOWS = rwb_pkg::WINDOWS;
  localparam int REFUSAL_ROUNDS = 8;          // bank_refusal: busy windows, two for each place of a bank's write queue

  typedef enum int {
    ENABLE_OFF,
    ENABLE_ON,
    ENABLE_CHANGING
  } enable_t;

  // CLOCKS AND PORTS
  real core_period;
  real hit_period;
  real link_period;
  real bx_period;
  real cfg_period;

  logic         clk_core;
  logic         clk_hit;
  logic         clk_link;
  logic         clk_bx;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_hit_n;
  logic         rst_link_n;
  logic         rst_bx_n;
  logic         rst_cfg_n;
  logic [7:0]   hit_valid;
  logic [255:0] hit_data;
  logic         link_valid;
  logic         link_first;
  logic [63:0]  link_data;
  logic         trg_accept;
  logic         trg_bcr;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [22:0]  scan_in;
  logic [22:0]  scan_out;

  linnet_rwb dut (
    .clk_core   (clk_core),
    .clk_hit    (clk_hit),
    .clk_link   (clk_link),
    .clk_bx     (clk_bx),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_hit_n  (rst_hit_n),
    .rst_link_n (rst_link_n),
    .rst_bx_n   (rst_bx_n),
    .rst_cfg_n  (rst_cfg_n),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .link_valid (link_valid),
    .link_first (link_first),
    .link_data  (link_data),
    .trg_accept (trg_accept),
    .trg_bcr    (trg_bcr),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  rwb_model      model  = new();
  rwb_scoreboard board  = new();
  rwb_random     random = new(1);
  string         test_name;
  int            seed;
  int            bench_errors;
  bit            monitor_on;       // outputs are judged once the first reset has acted
  real           watchdog_us;

  // crossing copy
  int            bench_abs;        // crossings since the start, never reset
  int            bench_count;      // copy of bx_count in the current clk_bx cycle
  bit [2:0]      bx_release;       // copy of the clk_bx reset synchronizer and its register
  bit            bx_armed;         // arm and preset seen in clk_bx
  int            bx_preset;
  enable_t       enable_state;
  int            count_at[int];
  real           crossing_time[int];

  // hit traffic
  int            rate[LANES];      // hits per 100 crossings
  int            channel_span;     // channels used per lane
  int            error_rate;       // channel errors per 1000 crossings and lane
  int            late_rate;        // late or early hits per 1000 crossings and lane
  bit            traffic_on;
  bit            hits_blocked;
  bit            hits_uncertain;
  bit            lanes_full;       // every lane sends in every cycle
  int            planned[int];     // abs*8 + lane: exact hit count of a crossing
  rwb_hit        normal_plan[LANES][$];
  rwb_hit        special_plan[LANES][$];
  hit_kind_t     special_kind[LANES][$];
  int            forced_hits[LANES];
  int            forced_dropped[LANES]; // hits the lane must not take
  int            hits_skipped;
  bit            uncertain_crossings[int];

  // triggers
  int            trigger_plan[$];
  int            bcr_plan[$];
  bit            lost_plan[int];
  bit            optional_plan[int];
  bit            measure_plan[int];
  bit            triggers_uncertain;
  bit            triggers_closed;
  int            triggers_reopening; // trigger port openings still within their bound
  bit            restart_open;     // a ring restart may still run
  int            restart_triggers; // triggers taken since the restart began
  bit            content_uncertain;
  bit            queue_risk;       // bins may lose hits to a full write queue, with their lost flag
  bit            link_zone;        // events may commit while the link is in reset
  int            auto_spacing;     // crossings between background triggers
  int            recycled_below;   // crossings freed for their next turn before OFFSET was raised
  int            lost_certain;

  // link monitor
  bit            link_in_event;
  bit [63:0]     link_header;
  word_queue_t   link_words;
  rwb_expect     link_entry;
  bit            link_cut_allowed;
  bit            link_core_cut;    // the event in progress was cut by a core reset, which counts nothing
  int            link_low_cycles;
  int            link_after_release;
  real           core_reset_fall;
  real           last_header;      // time of the last complete event
  int            build_sum;
  int            build_count;
  int            build_by_width[int];
  int            count_by_width[int];

  // register port monitor
  bit            cfg_ack_seen;     // values at the previous clk_cfg edge
  bit            cfg_req_seen;
  bit [31:0]     cfg_rdata_seen;
  real           cfg_reset_rise;
  real           cfg_ack_rise;

  // CLOCK GENERATION
  initial begin : clocks
    real phase_hit;
    real phase_link;
    real phase_bx;
    real phase_cfg;
    rwb_random phases;
    core_period = 7.8125;
    hit_period  = 12.5;
    link_period = 12.5;
    bx_period   = 25.0;
    cfg_period  = 100.0;
    seed        = 1;
    test_name   = "basic";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "phase")
      bx_period = 25.00625;

    // Register accesses take about nine clk_cfg cycles, so runs that only need the port for set-up and counters
    // use a 25 ns clk_cfg to stay within the time of the whole bench. The port and reset runs keep 100 ns.
    if (test_name != "registers" && test_name != "reset_alone" && test_name != "reset_sweep" && test_name != "workload" &&
        test_name != "reset_core_register")
      cfg_period = 25.0;
    phases     = new(seed * 7 + 3);
    phase_hit  = phases.below(1000) * hit_period / 1000.0;
    phase_link = phases.below(1000) * link_period / 1000.0;
    phase_bx   = phases.below(1000) * bx_period / 1000.0;
    phase_cfg  = phases.below(1000) * cfg_period / 1000.0;
    clk_core   = 0;
    clk_hit    = 0;
    clk_link   = 0;
    clk_bx     = 0;
    clk_cfg    = 0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(phase_hit);
        forever #(hit_period / 2.0) clk_hit = ~clk_hit;
      end
      begin
        #(phase_link);
        forever #(link_period / 2.0) clk_link = ~clk_link;
      end
      begin
        #(phase_bx);
        forever #(bx_period / 2.0) clk_bx = ~clk_bx;
      end
      begin
        #(phase_cfg);
        forever #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
      end
    join
  end

  // ASSERTIONS BEFORE RESET
  // Every reset is low from time 0, but the first edges of each clock still act on the random power-up state, so
  // the design's assertions are held off until four cycles of the slowest clock (clk_cfg) have passed in reset.
  initial begin : assertion_control
    $assertoff(0, dut);
    #1;
    #(4.0 * cfg_period);
    $asserton(0, dut);
  end

  // WATCHDOG
  initial begin
    watchdog_us = 900.0;
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    $display("BENCH FAIL watchdog at %0.1f us in test %s", $realtime / 1000.0, test_name);
    $finish;
  end

  // CROSSING COPY
  // The copy follows the trigger receiver as documented. The clk_bx logic leaves reset one cycle after the
  // two-stage synchronizer, bx_count is 0 until then and runs on from the next edge, and it takes the preset
  // in the cycle after an armed pulse.
  always @(negedge rst_bx_n) begin
    bx_release  = 3'b000;
    bench_count = 0;
  end

  always @(posedge clk_bx) begin
    bit running;
    running = bx_release[2];
    if (test_mode === 1'b1)
      bx_release = {3{rst_bx_n === 1'b1}};
    else
      bx_release = {bx_release[1:0], rst_bx_n === 1'b1};
    if (!running)
      bench_count = 0;
    else if (trg_bcr === 1'b1 && bx_armed && enable_state == ENABLE_OFF) begin
      bench_count = bx_preset;
      bx_armed    = 0;
      count_loaded();
    end
    else
      bench_count = (bench_count + 1) & 16'hFFFF;
    bench_abs++;
    count_at[bench_abs]      = bench_count;
    crossing_time[bench_abs] = $realtime;
    plan_crossing();
  end

  // A load restarts the ring, so hits from a few crossings before it until the restart ends are uncertain.
  function automatic void count_loaded();
    model.restart();
    begin_restart();
    model.mark_uncertain($realtime - 4.0 * bx_period);
    hits_uncertain    = 1;
    content_uncertain = 1;
  endfunction

  function automatic int count_of(int abs);
    int delta;
    delta = abs - bench_abs;
    return (bench_count + delta) & 16'hFFFF;
  endfunction

  // HIT PLANNING
  function automatic bit [31:0] random_payload(int lane, int crossing_count);
    int channel;
    channel = 32 * lane + random.below(channel_span);
    return lane_word(channel, crossing_count, random.below(1024), random.below(64));
  endfunction

  function automatic void plan_crossing();
    int target;
    target = bench_abs + 1;
    if (auto_spacing > 0 && bench_abs % auto_spacing == 0 && enable_state == ENABLE_ON)
      if (trigger_plan.size() == 0 || trigger_plan[trigger_plan.size() - 1] < target)
        trigger_plan.push_back(target);
    for (int lane = 0; lane < LANES; lane++) begin
      int count;
      int key;
      key   = target * 8 + lane;
      count = 0;
      if (planned.exists(key)) begin
        count = planned[key];
        planned.delete(key);
      end
      else if (traffic_on && !hits_blocked) begin
        count = rate[lane] / 100;
        if (random.below(100) < rate[lane] % 100)
          count++;
      end
      for (int index = 0; index < count; index++) begin
        rwb_hit hit;
        hit = make_hit(random_payload(lane, 0), lane, 0, target);
        normal_plan[lane].push_back(hit);
      end
      if (traffic_on && !hits_blocked) begin
        if (random.below(1000) < error_rate)
          add_special(lane, HIT_CHANNEL);
        if (random.below(1000) < late_rate)
          add_special(lane, HIT_LATE);
        if (random.below(1000) < late_rate)
          add_special(lane, HIT_NORMAL);
      end
    end
  endfunction

  function automatic void add_special(int lane, hit_kind_t kind);
    rwb_hit hit;
    hit = new(32'h0, lane, 0, 0, 0);
    special_plan[lane].push_back(hit);
    special_kind[lane].push_back(kind);
  endfunction

  // LANE DRIVERS
  // A normal hit for crossing X is sent while the bench count B gives -(ACCEPT + 2) <= X - B <= 0. When the tile
  // judges the hit, its count trails B by one to three crossings, as the clock phases fall, so d = X - B + 1 to
  // X - B + 3. The count that the writer compares was taken from the clk_bx edge 47 to 70 ns before the hit was
  // sent: the count path takes 96.9 to 112.5 ns from that edge to the writer (measured in simulation) and the
  // hit path 42.2 to 50.0 ns from the send to its judging edge (the specification's hit path table), and that
  // span holds one to three clk_bx edges. Each hold of the lane makes the hit path one core cycle longer.
  // A hit at X - B = -(ACCEPT + 2) is therefore judged at d = -ACCEPT or d = -(ACCEPT + 1), and its fate is left
  // open: it counts as uncertain, as a hit near a reset does. Hits at -(ACCEPT + 1) to 0 are accepted, and the edge
  // hits sent on purpose go at -(ACCEPT + 1), where a lag of one gives d = -ACCEPT. Late hits go at
  // X - B = -(ACCEPT + 4) and early ones at X - B = 3, both outside the range at every lag from one to three.
  function automatic int lead_low();
    return -(model.settings.accept + 2);
  endfunction

  function automatic bit at_low_edge(rwb_hit hit, hit_kind_t kind);
    return kind == HIT_NORMAL && hit.abs - bench_abs <= lead_low();
  endfunction

  always @(negedge clk_hit) begin
    bit [7:0]   valid;
    bit [255:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      rwb_hit    hit;
      hit_kind_t kind;
      bit        send;
      send = 0;
      data[32*lane +: 32] = random.next();
      if (forced_dropped[lane] > 0) begin
        valid[lane] = 1;
        data[32*lane +: 32] = random_payload(lane, count_of(bench_abs));
        forced_dropped[lane]--;
        continue;
      end
      if (forced_hits[lane] > 0) begin
        hit  = make_hit(random_payload(lane, count_of(bench_abs)), lane, count_of(bench_abs), bench_abs);
        kind = HIT_NORMAL;
        send = 1;
        forced_hits[lane]--;
      end
      else if (special_plan[lane].size() > 0 && !hits_blocked) begin
        int crossing_abs;
        int channel;
        hit  = special_plan[lane].pop_front();
        kind = special_kind[lane].pop_front();
        crossing_abs = bench_abs;
        if (kind == HIT_NORMAL)
          crossing_abs = bench_abs + lead_low() + 1;
        if (kind == HIT_LATE)
          crossing_abs = random.chance(50) ? bench_abs - (model.settings.accept + 4) : bench_abs + 3;
        channel = 32 * lane + random.below(32);
        if (kind == HIT_CHANNEL)
          channel = 32 * ((lane + 1 + random.below(7)) % 8) + random.below(32);
        hit.abs      = crossing_abs;
        hit.crossing = count_of(crossing_abs);
        hit.word     = lane_word(channel, hit.crossing, random.below(1024), random.below(64));
        send = 1;
      end
      else begin
        while (normal_plan[lane].size() > 0 && normal_plan[lane][0].abs - bench_abs < lead_low()) begin
          void'(normal_plan[lane].pop_front());
          hits_skipped++;
        end
        if (normal_plan[lane].size() > 0 && normal_plan[lane][0].abs - bench_abs <= 0 && !hits_blocked) begin
          hit  = normal_plan[lane].pop_front();
          kind = HIT_NORMAL;
          hit.crossing  = count_of(hit.abs);
          hit.word[23:16] = hit.crossing[7:0];
          send = 1;
        end
        else if (lanes_full && !hits_blocked) begin
          hit  = make_hit(random_payload(lane, count_of(bench_abs)), lane, count_of(bench_abs), bench_abs);
          kind = HIT_NORMAL;
          send = 1;
        end
      end
      valid[lane] = send;
      if (send) begin
        hit.uncertain = hits_uncertain || at_low_edge(hit, kind);
        if (hits_uncertain)
          uncertain_crossings[hit.abs] = 1;
        data[32*lane +: 32] = hit.word;
        model.add_hit(hit, kind, $realtime);
      end
    end
    hit_valid = valid;
    hit_data  = data;
  end

  // TRIGGER DRIVER
  always @(negedge clk_bx) begin
    bit accept;
    bit pulse;
    accept = 0;
    pulse  = 0;
    while (trigger_plan.size() > 0 && trigger_plan[0] < bench_abs)
      void'(trigger_plan.pop_front());
    if (trigger_plan.size() > 0 && trigger_plan[0] == bench_abs) begin
      void'(trigger_plan.pop_front());
      accept = 1;
      take_trigger(bench_abs);
    end
    while (bcr_plan.size() > 0 && bcr_plan[0] < bench_abs)
      void'(bcr_plan.pop_front());
    if (bcr_plan.size() > 0 && bcr_plan[0] == bench_abs) begin
      void'(bcr_plan.pop_front());
      pulse = 1;
      if (triggers_closed || triggers_uncertain)
        model.bcr_uncertain++;
      else
        model.bcr_pulses++;
    end
    trg_accept = accept;
    trg_bcr    = pulse;
  end

  // A restart decides no claim, so the pending queue and the calculator hold the first WINDOWS + 3 triggers that
  // arrive during it and each later one is lost while it runs. The bench sees the end only through STATUS[2], so
  // every trigger after those is taken as one that may be lost.
  function automatic void take_trigger(int abs);
    rwb_expect entry;
    bit        uncertain;
    bit        crowded_out;
    if (enable_state == ENABLE_OFF || triggers_closed)
      return;
    uncertain   = enable_state == ENABLE_CHANGING || triggers_uncertain;
    crowded_out = 0;
    if (restart_open) begin
      restart_triggers++;
      crowded_out = restart_triggers > WINDOWS + 3;
      if (crowded_out)
        board.add_loss(crossing_time[abs], $realtime + 10.0 * bx_period, 0);
    end
    if (uncertain)
      model.triggers_uncertain++;
    else
      model.triggers++;
    if (lost_plan.exists(abs)) begin
      lost_certain++;
      board.add_loss(crossing_time[abs], crossing_time[abs], 1);
      return;
    end
    entry              = model.expect_event(bench_count, abs);
    entry.trigger_time = crossing_time[abs];
    entry.optional     = uncertain || crowded_out || optional_plan.exists(abs);
    entry.untaken      = uncertain;
    entry.droppable    = link_zone;
    entry.crowded      = board.outstanding() >= WINDOWS;
    entry.measure      = measure_plan.exists(abs);
    entry.recycled     = recycled_below;
    if (content_uncertain)
      foreach (entry.risk[offset])
        entry.risk[offset] = 1;
    if (queue_risk)
      foreach (entry.risk[offset]) begin
        entry.risk[offset]      = 1;
        entry.need_flag[offset] = 1;
      end
    board.push(entry);
  endfunction

  function automatic void plan_trigger(int abs);
    if (trigger_plan.size() > 0 && trigger_plan[trigger_plan.size() - 1] >= abs)
      bench_fail($sformatf("trigger at crossing %0d planned out of order", abs));
    else
      trigger_plan.push_back(abs);
  endfunction

  // LINK MONITOR
  // Outputs are sampled at the edge that ends their cycle, as a receiver does. A word cut by an asynchronous
  // reset within its cycle is then not seen, which is how the link counts it.
  always @(posedge clk_link) begin
    if (rst_link_n !== 1'b1)
      link_after_release = 0;
    else if (link_after_release < 100)
      link_after_release++;
    if (monitor_on)
      link_check();
  end

  always @(negedge rst_link_n) begin
    link_cut_allowed = 1;
    if (link_in_event)
      close_event(0);
  end

  // Words already in the link pipeline still go out after rst_core_n asserts, so the event is not closed here.
  always @(negedge rst_core_n) begin
    core_reset_fall  = $realtime;
    link_cut_allowed = 1;
  end

  function automatic void link_check();
    if (link_valid !== 1'b1 && link_valid !== 1'b0) begin
      bench_fail("link_valid unknown");
      return;
    end
    if (link_valid === 1'b1 && link_after_release <= 2)
      bench_fail("link word while rst_link_n is asserted or within two cycles of its release");
    if (link_valid === 1'b1 && rst_core_n !== 1'b1 && $realtime - core_reset_fall > 7.0 * link_period)
      bench_fail("link word while clk_core is in reset");
    if (link_valid !== 1'b1)
      return;
    if (link_first === 1'b1) begin
      if (link_in_event)
        close_event(0);
      link_header   = link_data;
      link_in_event = 1;
      link_words.delete();
      link_entry       = board.match(link_header, $realtime);
      link_cut_allowed = rst_core_n !== 1'b1 || $realtime - core_reset_fall < 8.0 * link_period;
      link_core_cut    = 0;
      if (link_header[35:27] == 0)
        close_event(1);
    end
    else if (link_first !== 1'b0)
      bench_fail("link_first unknown with link_valid");
    else if (!link_in_event)
      bench_fail($sformatf("data word %h outside an event", link_data));
    else begin
      link_words.push_back(link_data);
      if (link_words.size() == link_header[35:27])
        close_event(1);
    end
  endfunction

  function automatic void close_event(bit complete);
    int error_mark;
    link_in_event = 0;
    if (!complete && !link_cut_allowed)
      bench_fail($sformatf("event %0d cut after %0d words with no reset", link_header[63:48], link_words.size()));
    if (link_entry == null)
      return;
    if (!complete && !link_entry.droppable)
      bench_fail($sformatf("event %0d cut although no reset could drop it", link_header[63:48]));
    settle_risk(link_entry);
    link_entry.cut = !complete;
    error_mark = board.error_count;
    board.check_event(link_entry, link_header, link_words, complete, !link_core_cut);
    // With one data word the header follows in the next cycle, unless another window's header competes.
    if (complete && link_words.size() == 1 && link_header[12:0] != 2 && $realtime - last_header > 500.0 &&
        (board.entries.size() == 0 || board.entries[0].trigger_time > link_entry.trigger_time + 500.0))
      bench_fail($sformatf("event %0d of one data word has build time %0d", link_header[63:48], link_header[12:0]));
    if (complete)
      last_header = $realtime;
    if (complete && link_entry.measure && board.error_count == error_mark && link_header[26:17] == 50) begin
      build_sum   += link_header[12:0];
      build_count += 1;
      build_by_width[link_entry.width] += link_header[12:0];
      count_by_width[link_entry.width] += 1;
    end
    link_entry = null;
  endfunction

  // A bin is at risk when a hit of it was uncertain, or when its previous turn may have been freed late. Only
  // the second kind must flag what it lost, since a restart clears stored hits without a flag. A bin whose
  // previous turn dropped hits may carry the lost flag with nothing missing, because the drop set lost_next.
  function automatic void settle_risk(rwb_expect entry);
    for (int offset = 0; offset < entry.width; offset++) begin
      int  bin_abs;
      real arrival;
      bin_abs = entry.first_abs + offset;
      arrival = crossing_time.exists(bin_abs - 3) ? crossing_time[bin_abs - 3] : 0.0;
      if (board.free_late(bin_abs, arrival, bx_period) || bin_abs <= entry.recycled) begin
        entry.risk[offset]      = 1;
        entry.need_flag[offset] = 1;
      end
      for (int tile = 0; tile < TILES; tile++)
        for (int slot = 0; slot < entry.hits[tile*MAX_WIDTH + offset].size(); slot++)
          if (entry.hits[tile*MAX_WIDTH + offset][slot].uncertain)
            entry.risk[offset] = 1;
      if (uncertain_crossings.exists(bin_abs - 256))
        entry.lost_allowed[offset] = 1;
    end
  endfunction

  // REGISTER PORT MONITOR
  bit cfg_access_write;

  always @(posedge clk_cfg) begin
    if (monitor_on && rst_cfg_n === 1'b1) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        bench_fail("cfg_ack unknown");
      else begin
        if (cfg_ack && !cfg_ack_seen && !cfg_req_seen)
          bench_fail("cfg_ack rose without a request");
        if (!cfg_ack && cfg_ack_seen && cfg_req_seen)
          bench_fail("cfg_ack fell while the request was held");
        if (cfg_ack && cfg_ack_seen && !cfg_access_write && cfg_rdata !== cfg_rdata_seen)
          bench_fail("cfg_rdata changed while cfg_ack was high");
        if (cfg_ack && !cfg_ack_seen && rst_core_n !== 1'b1 && $realtime - core_reset_fall > 4.0 * cfg_period)
          bench_fail("access completed while clk_core was in reset");
      end
    end
    else if (monitor_on && cfg_ack === 1'b1)
      bench_fail("cfg_ack high while rst_cfg_n is asserted");
    cfg_ack_seen   = cfg_ack === 1'b1;
    cfg_rdata_seen = cfg_rdata;
    cfg_req_seen   = cfg_req === 1'b1;
  end

  always @(posedge cfg_ack)
    cfg_ack_rise = $realtime;

  // REGISTER READ DATA RULE
  // cfg_rdata may change only at the clk_cfg edge at which cfg_ack rises, and otherwise holds the data of the
  // last access. The rule is a function, so that it is seen to reject bad samples before the run starts.
  bit        rdata_cut;                    // rst_cfg_n asserted since the last clk_cfg edge
  bit        rdata_ack_before;
  bit [31:0] rdata_before;

  function automatic bit rdata_rule_holds(bit ack_before, bit ack_now, logic [31:0] data_before, logic [31:0] data_now);
    return data_now === data_before || (ack_now && !ack_before);
  endfunction

  initial begin : rdata_rule_check
    rdata_cut        = 1;
    rdata_ack_before = 0;
    rdata_before     = 0;
    #0.6;
    if (!rdata_rule_holds(0, 1, 32'h0, 32'h5) || !rdata_rule_holds(1, 1, 32'h5, 32'h5))
      bench_fail("read data rule rejects a good sample");
    if (rdata_rule_holds(0, 0, 32'h5, 32'h7))
      bench_fail("read data rule accepts a change while cfg_ack is low");
    if (rdata_rule_holds(1, 1, 32'h5, 32'h7))
      bench_fail("read data rule accepts a change while cfg_ack is high");
    if (rdata_rule_holds(1, 0, 32'h5, 32'h7))
      bench_fail("read data rule accepts a change as cfg_ack falls");
  end

  always @(negedge rst_cfg_n)
    rdata_cut = 1;

  always @(posedge clk_cfg) begin
    if (monitor_on && rst_cfg_n === 1'b1 && !rdata_cut
        && !rdata_rule_holds(rdata_ack_before, cfg_ack === 1'b1, rdata_before, cfg_rdata))
      bench_fail($sformatf("cfg_rdata changed from %h to %h with cfg_ack %0b before and %0b now", rdata_before,
                           cfg_rdata, rdata_ack_before, cfg_ack));
    rdata_cut        = 0;
    rdata_ack_before = cfg_ack === 1'b1;
    rdata_before     = cfg_rdata;
  end

  // REGISTER PORT DRIVER
  task automatic cfg_access(input bit write, input int index, input bit [31:0] data, output bit [31:0] value,
                            output bit done, input bit at_once = 0);
    int cycles;
    done  = 0;
    value = 0;
    if (!at_once)
      @(negedge clk_cfg);
    cfg_access_write = write;
    cfg_write = write;
    cfg_addr  = index[7:0];
    cfg_wdata = data;
    cfg_req   = 1;
    cycles    = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 400 && rst_cfg_n === 1'b1);
    if (cfg_ack !== 1'b1) begin
      if (rst_cfg_n === 1'b1)
        bench_fail($sformatf("no acknowledge for register %0d", index));
      cfg_req = 0;
      return;
    end
    value   = cfg_rdata;
    cfg_req = 0;
    cycles  = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < 400);
    if (cfg_ack !== 1'b0)
      bench_fail($sformatf("acknowledge of register %0d never fell", index));
    cfg_write = random.next();
    cfg_addr  = random.next();
    cfg_wdata = random.next();
    done = 1;
  endtask

  task automatic cfg_read(input int index, output bit [31:0] value);
    bit done;
    cfg_access(0, index, 32'h0, value, done);
  endtask

  task automatic cfg_write_reg(input int index, input bit [31:0] data);
    bit [31:0] value;
    bit        done;
    cfg_access(1, index, data, value, done);
  endtask

  task automatic expect_reg(input int index, input bit [31:0] expected, input string what);
    bit [31:0] value;
    cfg_read(index, value);
    if (value !== expected)
      bench_fail($sformatf("register %0d (%s) reads %h, expected %h", index, what, value, expected));
  endtask

  // HELPERS
  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR %0.1f ns %s", $realtime, message);
  endfunction

  task automatic wait_crossings(int count);
    repeat (count)
      @(posedge clk_bx);
  endtask

  task automatic wait_core(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  function automatic real minimum_reset(int domain);
    real own;
    case (domain)
      0:       own = core_period;
      1:       own = hit_period;
      2:       own = link_period;
      3:       own = bx_period;
      default: own = cfg_period;
    endcase
    return 8.0 * ((own > core_period) ? own : core_period);
  endfunction

  // Enable or disable triggers and wait until clk_bx has seen the change.
  task automatic set_enable(bit on, bit arm);
    enable_state = ENABLE_CHANGING;
    cfg_write_reg(REG_CONTROL, {30'h0, arm, on});
    wait_crossings(10);
    enable_state = on ? ENABLE_ON : ENABLE_OFF;
    if (arm) begin
      bx_armed  = 1;
      bx_preset = model.settings.bcr_preset;
    end
  endtask

  // Write the window registers (triggers off, idle) in an order that keeps every step legal, and check them.
  task automatic set_window(int offset, int width_m1, int accept, int pileup);
    bit hits_before;
    int old_offset;
    int order[6][3];
    int chosen;
    hits_before  = hits_blocked;
    hits_blocked = 1;
    old_offset   = model.settings.offset;
    wait_crossings(4);
    order  = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    chosen = 0;
    for (int option = 5; option >= 0; option--) begin
      int  values[3];
      bit  legal;
      values = '{model.settings.offset, model.settings.width_m1, model.settings.accept};
      legal  = 1;
      for (int step = 0; step < 3; step++) begin
        case (order[option][step])
          0:       values[0] = offset;
          1:       values[1] = width_m1;
          default: values[2] = accept;
        endcase
        legal &= rwb_settings::legal(values[0], values[1], values[2]);
      end
      if (legal)
        chosen = option;
    end
    for (int step = 0; step < 3; step++)
      case (order[chosen][step])
        0:       cfg_write_reg(REG_OFFSET, offset);
        1:       cfg_write_reg(REG_WIDTH, width_m1);
        default: cfg_write_reg(REG_ACCEPT, accept);
      endcase
    cfg_write_reg(REG_PILEUP, pileup);

    // Raising OFFSET cannot bring back the bins that the lower one had already freed for their next turn, so
    // windows over those crossings find them stale.
    if (offset > old_offset)
      recycled_below = bench_abs - old_offset;
    model.settings.offset   = offset;
    model.settings.width_m1 = width_m1;
    model.settings.accept   = accept;
    model.settings.pileup   = pileup;
    expect_reg(REG_OFFSET, offset, "OFFSET");
    expect_reg(REG_WIDTH, width_m1, "WIDTH");
    expect_reg(REG_ACCEPT, accept, "ACCEPT");
    expect_reg(REG_PILEUP, pileup, "PILEUP");
    expect_reg(REG_STATUS, 0, "STATUS after window writes");
    wait_crossings(4);
    hits_blocked = hits_before;
  endtask

  // Wait for the ring restart to be seen and to end.
  task automatic wait_restart();
    bit [31:0] status;
    bit        seen;
    int        polls;
    seen  = 0;
    polls = 0;
    do begin
      cfg_read(REG_STATUS, status);
      if (status[2])
        seen = 1;
      polls++;
    end while (status[2] && polls < 100);
    if (!seen)
      bench_fail("STATUS[2] never showed the restart");
    if (status[2])
      bench_fail("restart did not end");
    else
      restart_open = 0;
    wait_crossings(2);
    hits_uncertain    = 0;
    content_uncertain = 0;
  endtask

  // Wait until every mandatory event has arrived and the block is idle.
  task automatic drain(real limit_us);
    real       start;
    bit [31:0] status;
    start = $realtime;
    while (board.mandatory_left() > 0 && $realtime - start < limit_us * 1000.0)
      wait_crossings(8);
    if (board.mandatory_left() > 0)
      bench_fail($sformatf("%0d events still missing after %0.1f us", board.mandatory_left(), limit_us));
    do begin
      cfg_read(REG_STATUS, status);
    end while (status[0] && $realtime - start < limit_us * 1000.0);
    if (status[0])
      bench_fail("STATUS[0] still busy after the drain");
    repeat (200)
      @(posedge clk_link);
    while (link_in_event && $realtime - start < limit_us * 1000.0)
      @(posedge clk_link);
  endtask

  function automatic void stop_traffic();
    traffic_on = 0;
    lanes_full = 0;
  endfunction

  function automatic void set_rates(int low, int high);
    for (int lane = 0; lane < LANES; lane++)
      rate[lane] = random.range(low, high);
  endfunction

  // COUNTER CHECKS
  task automatic check_range(int index, rwb_range expected, string what);
    bit [31:0] value;
    cfg_read(index, value);
    if (!expected.holds(value))
      bench_fail($sformatf("register %0d (%s) reads %0d, expected %s", index, what, value, expected.show()));
  endtask

  function automatic int event_words(rwb_expect entry, bit high);
    int words;
    words = 1;
    for (int tile = 0; tile < TILES; tile++) begin
      int hits;
      hits = 0;
      for (int offset = 0; offset < entry.width; offset++) begin
        int count;
        count = entry.hits[tile*MAX_WIDTH + offset].size();
        if (count > SLOTS)
          count = SLOTS;
        if (high || !entry.risk[offset])
          hits += count;
      end
      words += (hits + 1) / 2;
    end
    return words;
  endfunction

  // Every counter is compared once traffic has stopped. Where a reset or a late free left the fate of a hit
  // or trigger open, the counter must lie between the counts with and without it.
  task automatic check_counters();
    int        events_low;
    int        events_high;
    int        lost_low;
    int        lost_high;
    int        dropped_low;
    int        dropped_high;
    int        read_low[TILES];
    int        read_high[TILES];
    bit        read_seen[int];
    bit [31:0] triggers;
    bit [31:0] events;
    bit [31:0] lost;
    bit [31:0] crossing;
    int        count_start;
    rwb_range  expected;

    // events and triggers
    board.check_losses();
    events_low   = 0;
    events_high  = 0;
    lost_low     = lost_certain;
    lost_high    = lost_certain;
    dropped_low  = board.words_cut;
    dropped_high = board.words_cut;
    for (int tile = 0; tile < TILES; tile++) begin
      read_low[tile]  = 0;
      read_high[tile] = 0;
    end
    foreach (board.history[index]) begin
      rwb_expect entry;
      entry = board.history[index];
      if (entry.seen && entry.cut) begin
        events_low++;
        events_high++;
        for (int tile = 0; tile < TILES; tile++)
          for (int offset = 0; offset < entry.width; offset++)
            if (entry.hits[tile*MAX_WIDTH + offset].size() > 0)
              read_high[tile]++;
        continue;
      end
      if (entry.seen) begin
        events_low++;
        events_high++;
        for (int tile = 0; tile < TILES; tile++)
          for (int offset = 0; offset < entry.width; offset++)
            if (entry.delivered[tile*MAX_WIDTH + offset] > 0) begin
              int key;
              key = (entry.first_abs + offset + 1000000) * 4 + tile;
              read_high[tile]++;
              if (!read_seen.exists(key))
                read_low[tile]++;
              read_seen[key] = 1;
            end
        continue;
      end
      settle_risk(entry);
      if (entry.optional && !entry.droppable && !entry.untaken)
        lost_low++;
      if (entry.optional)
        lost_high++;
      if (entry.droppable && !entry.optional) begin
        events_low++;
        dropped_low += event_words(entry, 0);
      end
      if (entry.droppable) begin
        events_high++;
        dropped_high += event_words(entry, 1);
        for (int tile = 0; tile < TILES; tile++)
          for (int offset = 0; offset < entry.width; offset++)
            if (entry.hits[tile*MAX_WIDTH + offset].size() > 0)
              read_high[tile]++;
      end
    end

    expected = new(model.triggers, model.triggers + model.triggers_uncertain);
    check_range(REG_TRIGGERS, expected, "TRIGGERS");
    expected = new(lost_low, lost_high);
    check_range(REG_TRIGGERS_LOST, expected, "TRIGGERS_LOST");
    expected = new(events_low, events_high);
    check_range(REG_EVENTS, expected, "EVENTS");
    expected = new(model.bcr_pulses, model.bcr_pulses + model.bcr_uncertain);
    check_range(REG_BCR_PULSES, expected, "BCR_PULSES");
    expected = new(dropped_low, dropped_high);
    check_range(REG_LINK_DROPPED, expected, "LINK_DROPPED");
    cfg_read(REG_TRIGGERS, triggers);
    cfg_read(REG_EVENTS, events);
    cfg_read(REG_TRIGGERS_LOST, lost);
    if (triggers != events + lost)
      bench_fail($sformatf("TRIGGERS %0d is not EVENTS %0d plus TRIGGERS_LOST %0d", triggers, events, lost));

    // crossing count
    count_start = bench_count;
    cfg_read(REG_CROSSING, crossing);
    if (((crossing - count_start + 4) & 16'hFFFF) > ((bench_count - count_start + 4) & 16'hFFFF))
      bench_fail($sformatf("CROSSING reads %0d while the bench count went from %0d to %0d", crossing, count_start, bench_count));

    // tile counters
    for (int tile = 0; tile < TILES; tile++)
      check_tile(tile, read_low[tile], read_high[tile]);
  endtask

  task automatic check_tile(int tile, int read_low, int read_high);
    int        channel_low[2];
    int        channel_high[2];
    int        late_low;
    int        late_high;
    int        certain;
    int        uncertain;
    int        stored_low;
    int        stored_high;
    int        overflow_low;
    int        overflow_high;
    int        loss_high;
    int        bins_certain[string];
    int        bins_all[string];
    bit        bins_risky[string];
    bit [31:0] counter[8];
    int        sum;
    rwb_range  expected;
    string     name;

    for (int lane = 0; lane < 2; lane++) begin
      channel_low[lane]  = 0;
      channel_high[lane] = 0;
    end
    late_low      = 0;
    late_high     = 0;
    certain       = 0;
    uncertain     = 0;
    foreach (model.history[index]) begin
      rwb_hit hit;
      string  key;
      hit = model.history[index];
      if (hit.tile() != tile)
        continue;
      case (hit.kind)
        HIT_CHANNEL: begin
          channel_high[hit.lane % 2]++;
          if (!hit.uncertain)
            channel_low[hit.lane % 2]++;
        end
        HIT_LATE: begin
          late_high++;
          if (!hit.uncertain)
            late_low++;
        end
        default: ;
      endcase
      if (hit.kind == HIT_NORMAL && hit.uncertain)
        late_high++;
      case (hit.kind)
        HIT_CHANNEL, HIT_LATE: ;
        default: begin
          key = $sformatf("%0d/%0d", hit.epoch, hit.abs);
          if (!bins_all.exists(key)) begin
            bins_all[key]     = 0;
            bins_certain[key] = 0;
            bins_risky[key]   = board.free_late(hit.abs, crossing_time.exists(hit.abs - 3) ? crossing_time[hit.abs - 3] : 0.0,
                                                bx_period);
          end
          bins_all[key]++;
          if (hit.uncertain) begin
            uncertain++;
            bins_risky[key] = 1;
          end
          else begin
            certain++;
            bins_certain[key]++;
          end
        end
      endcase
    end

    stored_low    = 0;
    stored_high   = 0;
    overflow_low  = 0;
    overflow_high = 0;
    loss_high     = 0;
    foreach (bins_all[key]) begin
      if (bins_risky[key]) begin
        stored_high   += (bins_all[key] > SLOTS) ? SLOTS : bins_all[key];
        overflow_high += (bins_all[key] > SLOTS) ? bins_all[key] - SLOTS : 0;
        loss_high     += bins_all[key];
      end
      else begin
        stored_low    += (bins_certain[key] > SLOTS) ? SLOTS : bins_certain[key];
        overflow_low  += (bins_certain[key] > SLOTS) ? bins_certain[key] - SLOTS : 0;
      end
    end

    for (int index = 0; index < 8; index++)
      cfg_read(REG_TILE_BASE + 8*tile + index, counter[index]);
    name = $sformatf("tile %0d", tile);
    expected = new(channel_low[0], channel_high[0]);
    check_value(counter[STAT_CHANNEL_LANE0], expected, {name, " channel errors lane 0"});
    expected = new(channel_low[1], channel_high[1]);
    check_value(counter[STAT_CHANNEL_LANE1], expected, {name, " channel errors lane 1"});
    expected = new(0, loss_high);
    check_value(counter[STAT_FIFO_DROP], expected, {name, " lane FIFO drops"});
    expected = new(late_low, late_high);
    check_value(counter[STAT_LATE], expected, {name, " late hits"});
    expected = new(overflow_low, overflow_low + overflow_high);
    check_value(counter[STAT_OVERFLOW], expected, {name, " bin overflow drops"});
    expected = new(0, loss_high);
    check_value(counter[STAT_LOST], expected, {name, " lost drops"});
    expected = new(stored_low, stored_low + stored_high);
    check_value(counter[STAT_STORED], expected, {name, " hits stored"});
    expected = new(read_low, read_high);
    check_value(counter[STAT_BINS_READ], expected, {name, " bins read"});
    sum = counter[STAT_FIFO_DROP] + counter[STAT_OVERFLOW] + counter[STAT_LOST] + counter[STAT_STORED];
    if (certain + uncertain < COUNTER_MAX && (sum < certain || sum > certain + uncertain))
      bench_fail($sformatf("%s: %0d hits judged, %0d..%0d sent", name, sum, certain, certain + uncertain));
  endtask

  function automatic void check_value(bit [31:0] value, rwb_range expected, string what);
    if (!expected.holds(value))
      bench_fail($sformatf("%s is %0d, expected %s", what, value, expected.show()));
  endfunction

  // RESETS
  // Domains are numbered core, hit, link, bx, cfg. Each assert updates what the bench expects, and each
  // release is placed a quarter cycle after an edge of its own clock, so that the first cycle after it is known.
  task automatic assert_domain(int domain);
    case (domain)
      0: begin
        if (link_entry != null)
          link_entry.droppable = 1;
        model.core_reset();
        board.core_reset($realtime);
        lost_certain       = 0;
        enable_state       = ENABLE_OFF;
        bx_armed           = 0;
        triggers_closed    = 1;
        hits_uncertain     = 1;
        content_uncertain  = 1;
        begin_restart();
        rst_core_n         = 0;
      end
      1: begin
        model.mark_uncertain($realtime - 16.0 * hit_period);
        hits_uncertain = 1;
        rst_hit_n      = 0;
      end
      2: begin
        if (link_entry != null)
          link_entry.droppable = 1;
        board.make_droppable();
        link_zone  = 1;
        rst_link_n = 0;
      end
      3: begin
        foreach (board.entries[index])
          if (board.entries[index].kind == ENTRY_EVENT) begin
            board.entries[index].optional = 1;
            board.entries[index].crowded  = 1;
          end
        board.add_loss($realtime - 10.0 * bx_period, $realtime + 20000.0, 0);
        model.restart();
        model.mark_uncertain($realtime - 16.0 * hit_period);
        triggers_closed   = 1;
        hits_uncertain    = 1;
        content_uncertain = 1;
        begin_restart();
        rst_bx_n          = 0;
      end
      default: begin
        rst_cfg_n = 0;
      end
    endcase
  endtask

  task automatic release_domain(int domain);
    case (domain)
      0: begin
        @(posedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1;
      end
      1: begin
        @(posedge clk_hit);
        #(hit_period / 4.0);
        rst_hit_n = 1;
      end
      2: begin
        @(posedge clk_link);
        #(link_period / 4.0);
        rst_link_n = 1;
      end
      3: begin
        @(posedge clk_bx);
        #(bx_period / 4.0);
        rst_bx_n = 1;
        triggers_reopening++;
        fork
          reopen_triggers();
        join_none
      end
      default: begin
        @(posedge clk_cfg);
        #(cfg_period / 4.0);
        rst_cfg_n = 1;
      end
    endcase
  endtask

  function automatic void begin_restart();
    restart_open     = 1;
    restart_triggers = 0;
  endfunction

  // The trigger port reopens from its pin's rise, whatever other reset is still to be released. A trigger in the
  // first cycle is never taken and those of the next 12 may be. The port stays closed while the core is in reset.
  task automatic reopen_triggers();
    @(posedge clk_bx);
    if (rst_core_n === 1'b1)
      triggers_closed = 0;
    triggers_uncertain = 1;
    wait_crossings(12);
    triggers_reopening--;
    if (triggers_reopening == 0)
      triggers_uncertain = 0;
  endtask

  // After the pins rise the ports reopen within their bounds, and then the ring restarts.
  task automatic recover(bit [4:0] mask);
    if (mask[0]) begin
      triggers_reopening++;
      reopen_triggers();
    end
    else if (mask[3])
      wait (triggers_reopening == 0);
    if (mask[1])
      repeat (12)
        @(posedge clk_hit);
    if (mask[2])
      repeat (30)
        @(posedge clk_link);
    if (mask[0]) begin
      if (link_in_event) begin
        link_core_cut = 1;
        close_event(0);
      end
      board.flush_to_reset();
    end
    if (mask[0] || mask[3])
      wait_restart();
    else
      hits_uncertain = 0;
    if (mask[2] || mask[0])
      link_zone = 0;
  endtask

  task automatic reset_all(real length);
    for (int domain = 0; domain < 5; domain++)
      assert_domain(domain);
    #(length);
    for (int domain = 0; domain < 5; domain++)
      release_domain(domain);
  endtask

  // Program the window registers again after a core reset and start triggers.
  task automatic restore(int offset, int width_m1, int accept, int pileup, bit enable);
    set_window(offset, width_m1, accept, pileup);
    if (enable)
      set_enable(1, 0);
  endtask

  // POWER-UP
  task automatic power_up();
    #200;
    monitor_on = 1;
    #(minimum_reset(4) + 100.0);
    model.core_reset();
    board.core_reset($realtime);
    for (int domain = 4; domain >= 0; domain--)
      release_domain(domain);
    hits_uncertain = 1;
    wait_crossings(10);
    board.flush_to_reset();
    expect_reg(REG_ID, ID_VALUE, "ID");
    wait_restart();
  endtask

  // STIMULUS HELPERS
  function automatic void set_traffic(int low, int high, int span, int errors, int lates);
    set_rates(low, high);
    channel_span = span;
    error_rate   = errors;
    late_rate    = lates;
    traffic_on   = 1;
  endfunction

  // Exact hit counts for every bin and lane of a coming window.
  function automatic void plan_window(int trigger_abs, int total, int cap);
    int first;
    int width;
    first = trigger_abs - model.settings.offset;
    width = model.settings.width();
    if (total > width * LANES * cap)
      total = width * LANES * cap;
    for (int offset = 0; offset < width; offset++)
      for (int lane = 0; lane < LANES; lane++)
        planned[(first + offset) * 8 + lane] = 0;
    for (int index = 0; index < total; index++) begin
      int key;
      do
        key = (first + random.below(width)) * 8 + random.below(LANES);
      while (planned[key] >= cap);
      planned[key]++;
    end
  endfunction

  function automatic void insert_trigger(int abs);
    int position;
    position = 0;
    while (position < trigger_plan.size() && trigger_plan[position] < abs)
      position++;
    if (position < trigger_plan.size() && trigger_plan[position] == abs)
      return;
    trigger_plan.insert(position, abs);
  endfunction

  task automatic wait_triggers_sent();
    while (trigger_plan.size() > 0)
      wait_crossings(4);
  endtask

  // Present a hit on every lane in the first clk_hit cycle from now, without the model: it must be dropped.
  task automatic hit_first_cycle();
    if (clk_hit === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++)
        forced_dropped[lane] = 1;
    end
    else begin
      hit_valid = 8'hFF;
      for (int lane = 0; lane < LANES; lane++)
        hit_data[32*lane +: 32] = random_payload(lane, count_of(bench_abs));
    end
  endtask

  // Present a trigger in the first clk_bx cycle from now: it must not be taken.
  task automatic trigger_first_cycle();
    if (clk_bx === 1'b1)
      insert_trigger(bench_abs);
    else
      trg_accept = 1;
  endtask

  // ORDINARY TRAFFIC
  task automatic test_basic();
    for (int phase = 0; phase < 2; phase++) begin
      int offset;
      int width_m1;
      int accept;
      int pileup;
      int trigger;
      if (seed == 1 && phase == 0) begin
        offset   = 64;
        width_m1 = 7;
        accept   = 4;
        pileup   = 2;
      end
      else begin
        width_m1 = random.below(16);
        accept   = random.range(2, 8);
        pileup   = random.below(16);
        offset   = random.range(width_m1 + 1 + accept, (rwb_settings::upper(width_m1) < 150) ? rwb_settings::upper(width_m1) : 150);
      end
      set_traffic(20, 160, random.range(4, 32), 8, 8);
      set_window(offset, width_m1, accept, pileup);
      wait_crossings(20);
      set_enable(1, 0);
      trigger = bench_abs + 8;
      for (int index = 0; index < 40; index++) begin
        if (random.chance(15))
          trigger += random.range(1, width_m1 + 1);
        else
          trigger += random.range(width_m1 + 3, 3 * width_m1 + 40);
        plan_trigger(trigger);
      end
      wait_triggers_sent();
      wait_crossings(20);
      set_enable(0, 0);
      drain(100.0);
    end
    stop_traffic();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    real start;
    start = $realtime;
    set_traffic(60, 100, 32, 0, 0);
    for (int phase = 0; phase < 2; phase++) begin
      int width_m1;
      int spacing;
      int trigger;
      width_m1 = (phase == 0) ? 7 : 15;
      spacing  = (phase == 0) ? 44 : 56;
      set_window(64, width_m1, 4, 2);
      set_enable(1, 0);
      trigger = bench_abs + 80;
      for (int index = 0; index < 20; index++) begin
        trigger += spacing;
        plan_window(trigger, 50, 2);
        measure_plan[trigger] = 1;
        plan_trigger(trigger);
      end
      wait_triggers_sent();
      wait_crossings(40);
      set_enable(0, 0);
      drain(50.0);
    end
    stop_traffic();
    foreach (count_by_width[width])
      $display("window_cycles at width %0d: %0.2f over %0d events", width,
               real'(build_by_width[width]) / count_by_width[width], count_by_width[width]);
    if (build_count < 36)
      bench_fail($sformatf("only %0d isolated 50-hit events measured", build_count));
    if (build_count > 0)
      $display("FIGURE window_cycles %0.2f", real'(build_sum) / build_count);
    $display("FIGURE cycles %0d", int'(($realtime - start) / core_period));
  endtask

  // OVERLAPPING WINDOWS
  task automatic test_overlap();
    int trigger;

    // WINDOWS + 1 to WINDOWS + 3 windows of 16 bins, so that the last ones wait for a context. A burst of about
    // 60-word events takes some 25 crossings a window to merge and drain, so the bursts are spaced by that much
    // to keep the triggers within the pending queue.
    set_traffic(60, 120, 8, 4, 4);
    set_window(64, 15, 4, 3);
    set_enable(1, 0);
    trigger = bench_abs + 40;
    for (int burst = 0; burst < 3; burst++) begin
      int step;
      step = burst + 1;
      for (int index = 0; index < WINDOWS + 1 + burst; index++)
        plan_trigger(trigger + index * step);
      trigger += 40 + 25 * (WINDOWS + 3);
    end
    wait_triggers_sent();
    wait_crossings(30);
    set_enable(0, 0);
    drain(100.0);

    // single-bin windows committed back to back, 2 * WINDOWS on consecutive crossings, which the contexts, the
    // calculator and the pending queue hold with three to spare
    set_window(20, 0, 4, 0);
    set_enable(1, 0);
    trigger = bench_abs + 30;
    for (int burst = 0; burst < 4; burst++) begin
      for (int index = 0; index < 2 * WINDOWS; index++)
        plan_trigger(trigger + index);
      trigger += 40 + random.below(7);
    end
    wait_triggers_sent();
    wait_crossings(30);
    set_enable(0, 0);
    drain(100.0);

    // hits of tile 0 only, at most two a bin so that all land in bank 0, with late windows reading again
    stop_traffic();
    for (int lane = 0; lane < LANES; lane++)
      rate[lane] = (lane < 2) ? 100 : 0;
    channel_span = 32;
    error_rate   = 0;
    late_rate    = 0;
    traffic_on   = 1;
    set_window(64, 15, 4, 2);
    set_enable(1, 0);
    trigger = bench_abs + 40;
    for (int burst = 0; burst < 3; burst++) begin
      for (int index = 0; index < WINDOWS + 3; index++)
        plan_trigger(trigger + 2 * index);
      trigger += 90;
    end
    wait_triggers_sent();
    wait_crossings(30);
    set_enable(0, 0);
    drain(100.0);
    stop_traffic();
    reuse_oldest_context();
    claim_meets_release(175);
  endtask

  // LIMITS
  task automatic test_limits();
    int trigger;

    // channel errors and late hits
    set_traffic(40, 80, 32, 100, 100);
    set_enable(1, 0);
    trigger = bench_abs + 20;
    for (int index = 0; index < 25; index++) begin
      trigger += random.range(12, 30);
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);

    // bin overflow: 10, 9 and 8 hits of one tile in one bin
    set_traffic(20, 40, 32, 0, 0);
    set_enable(1, 0);
    trigger = bench_abs + 80;
    for (int index = 0; index < 12; index++) begin
      int first;
      trigger += 40;
      first = trigger - 64;
      plan_window(trigger, 20, 1);
      for (int crossing = first - 3; crossing <= first + 10; crossing++)
        for (int lane = 0; lane < LANES; lane++)
          if (crossing < first || crossing > first + 7)
            planned[crossing * 8 + lane] = 0;
      // 8 to 10 hits of one tile in one bin, split so that either lane can bring the hit that overflows, or
      // 9 hits on one lane alone
      for (int tile = 0; tile < TILES; tile++) begin
        int crossing;
        int lane_zero;
        int total;
        crossing  = first + random.below(8);
        total     = random.range(8, 10);
        lane_zero = random.range(total - 6, 6);
        if (random.chance(20)) begin
          total     = 9;
          lane_zero = random.chance(50) ? 9 : 0;
        end
        for (int neighbour = crossing - 3; neighbour <= crossing + 3; neighbour++) begin
          planned[neighbour * 8 + 2 * tile]     = 0;
          planned[neighbour * 8 + 2 * tile + 1] = 0;
        end
        planned[crossing * 8 + 2 * tile]     = lane_zero;
        planned[crossing * 8 + 2 * tile + 1] = total - lane_zero;
      end
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);

    // every lane busy in every cycle
    stop_traffic();
    lanes_full = 1;
    set_enable(1, 0);
    trigger = bench_abs + 70;
    for (int index = 0; index < 8; index++) begin
      trigger += 40;
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    lanes_full = 0;
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);

    // pending queue full: WINDOWS contexts, the calculator and WINDOWS + 2 queued triggers take the first
    // 2 * WINDOWS + 3, and the next comes before the first window can start
    set_traffic(20, 50, 32, 0, 0);
    set_window(64, 15, 4, 2);
    set_enable(1, 0);
    trigger = bench_abs + 30;
    for (int index = 0; index < 17; index++) begin
      if (index == 2 * WINDOWS + 3)
        lost_plan[trigger + index] = 1;
      if (index > 2 * WINDOWS + 3)
        optional_plan[trigger + index] = 1;
      plan_trigger(trigger + index);
    end
    plan_trigger(trigger + 200);
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(100.0);

    // offset at both bounds, and other accept ranges
    set_window(12, 7, 4, 2);
    set_enable(1, 0);
    trigger = bench_abs + 20;
    for (int index = 0; index < 12; index++) begin
      trigger += random.range(10, 30);
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
    set_window(rwb_settings::upper(7), 7, 4, 2);
    set_enable(1, 0);
    trigger = bench_abs + 20;
    for (int index = 0; index < 8; index++) begin
      trigger += random.range(30, 60);
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
    set_traffic(30, 60, 32, 20, 60);
    set_window(40, 3, 2, 1);
    set_enable(1, 0);
    trigger = bench_abs + 20;
    for (int index = 0; index < 10; index++) begin
      trigger += random.range(10, 30);
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
    set_window(40, 5, 10, 6);
    set_enable(1, 0);
    trigger = bench_abs + 20;
    for (int index = 0; index < 10; index++) begin
      trigger += random.range(10, 30);
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
    stop_traffic();
  endtask

  // RING WRAP WITH WINDOWS HELD
  // Full lanes make every event 129 words, so the event buffer fills and the later windows hold their bins
  // for hundreds of crossings. The trigger 260 crossings after the last of the burst covers bins that one of
  // them still holds in the previous turn. No window finishes within the burst, so the burst stays one below
  // what the contexts, the calculator and the pending queue hold together.
  task automatic test_ring();
    int        trigger;
    int        burst;
    int        last;
    bit [31:0] status;
    set_window(144, 15, 4, 2);
    lanes_full   = 1;
    channel_span = 32;
    wait_crossings(20);
    set_enable(1, 0);
    burst   = (2 * WINDOWS + 2 < 10) ? 2 * WINDOWS + 2 : 10;
    trigger = bench_abs + 200;
    for (int index = 0; index < burst; index++)
      plan_trigger(trigger + 3 * index);
    last = trigger + 3 * (burst - 1);
    plan_trigger(last + 260);
    plan_trigger(last + 263);
    plan_trigger(last + 266);
    wait_triggers_sent();
    wait_crossings(4);
    set_enable(0, 0);

    // writes refused while windows are in flight
    cfg_read(REG_STATUS, status);
    if (!status[0])
      bench_fail("STATUS[0] not busy while windows are held");
    cfg_write_reg(REG_OFFSET, 100);
    expect_reg(REG_OFFSET, 144, "OFFSET after a refused write");
    cfg_read(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      bench_fail($sformatf("STATUS reads %h after a write refused while busy", status));
    cfg_write_reg(REG_STATUS, 32'h0000_0001);
    cfg_read(REG_STATUS, status);
    if (!status[1])
      bench_fail("STATUS[1] cleared by writing 1 to bit 0");
    cfg_write_reg(REG_STATUS, 32'h0000_0002);
    cfg_read(REG_STATUS, status);
    if (status[1])
      bench_fail("STATUS[1] not cleared by writing 1 to it");

    wait_crossings(300);
    lanes_full = 0;
    drain(200.0);
  endtask

  // REGISTER PORT
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] first;
    int        unlisted[6];

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 0, "CONTROL");
    expect_reg(REG_OFFSET, 64, "OFFSET");
    expect_reg(REG_WIDTH, 7, "WIDTH");
    expect_reg(REG_ACCEPT, 4, "ACCEPT");
    expect_reg(REG_PILEUP, 2, "PILEUP");
    expect_reg(REG_BCR_PRESET, 0, "BCR_PRESET");
    expect_reg(REG_STATUS, 0, "STATUS");
    for (int index = REG_TRIGGERS; index <= REG_LINK_DROPPED; index++)
      expect_reg(index, 0, "counter");
    unlisted = '{14, 15, 48, 63, 128, 255};
    foreach (unlisted[index])
      expect_reg(unlisted[index], 0, "unlisted index");

    // writes that change nothing
    cfg_write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    foreach (unlisted[index]) begin
      cfg_write_reg(unlisted[index], 32'hFFFF_FFFF);
      expect_reg(unlisted[index], 0, "unlisted index after a write");
    end
    cfg_write_reg(REG_TRIGGERS, 32'h5);
    cfg_write_reg(REG_CROSSING, 32'h5);
    expect_reg(REG_TRIGGERS, 0, "TRIGGERS after a write");
    expect_reg(REG_STATUS, 0, "STATUS after writes to read-only registers");

    // unused bits
    cfg_write_reg(REG_OFFSET, 32'hFFFF_FF50);
    expect_reg(REG_OFFSET, 32'h50, "OFFSET");
    cfg_write_reg(REG_WIDTH, 32'hFFFF_FFF3);
    expect_reg(REG_WIDTH, 32'h3, "WIDTH");
    cfg_write_reg(REG_ACCEPT, 32'hFFFF_FFF6);
    expect_reg(REG_ACCEPT, 32'h6, "ACCEPT");
    cfg_write_reg(REG_PILEUP, 32'hFFFF_FFFF);
    expect_reg(REG_PILEUP, 32'hF, "PILEUP");
    cfg_write_reg(REG_BCR_PRESET, 32'hFFFF_1234);
    expect_reg(REG_BCR_PRESET, 32'h1234, "BCR_PRESET");
    cfg_write_reg(REG_CONTROL, 32'hFFFF_FFFC);
    expect_reg(REG_CONTROL, 0, "CONTROL");
    expect_reg(REG_STATUS, 0, "STATUS after legal writes");

    // offset bounds at width 4 and accept 6: 10 to 216
    cfg_write_reg(REG_OFFSET, 9);
    expect_reg(REG_OFFSET, 32'h50, "OFFSET after a write below the bound");
    expect_reg(REG_STATUS, 2, "STATUS after a refused write");
    cfg_write_reg(REG_STATUS, 0);
    expect_reg(REG_STATUS, 2, "STATUS after writing 0");
    cfg_write_reg(REG_STATUS, 2);
    expect_reg(REG_STATUS, 0, "STATUS after clearing");
    cfg_write_reg(REG_OFFSET, 10);
    expect_reg(REG_OFFSET, 10, "OFFSET at its lower bound");
    cfg_write_reg(REG_ACCEPT, 7);
    expect_reg(REG_ACCEPT, 6, "ACCEPT that breaks the lower bound");
    expect_reg(REG_STATUS, 2, "STATUS after a refused ACCEPT");
    cfg_write_reg(REG_STATUS, 2);
    cfg_write_reg(REG_OFFSET, 216);
    expect_reg(REG_OFFSET, 216, "OFFSET at its upper bound");
    cfg_write_reg(REG_OFFSET, 217);
    expect_reg(REG_OFFSET, 216, "OFFSET above the upper bound");
    cfg_write_reg(REG_OFFSET, 255);
    expect_reg(REG_OFFSET, 216, "OFFSET 255");
    cfg_write_reg(REG_WIDTH, 15);
    expect_reg(REG_WIDTH, 3, "WIDTH that breaks the upper bound");
    expect_reg(REG_STATUS, 2, "STATUS after refused writes");
    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 0, "STATUS after clearing");
    cfg_write_reg(REG_ACCEPT, 15);
    expect_reg(REG_ACCEPT, 15, "ACCEPT 15");

    // refused while triggers are enabled, even when legal
    model.settings.offset   = 216;
    model.settings.width_m1 = 3;
    model.settings.accept   = 15;
    model.settings.pileup   = 15;
    set_window(20, 7, 4, 2);
    set_enable(1, 0);
    cfg_write_reg(REG_OFFSET, 100);
    expect_reg(REG_OFFSET, 20, "OFFSET written with triggers enabled");
    cfg_read(REG_STATUS, value);
    if (value[1] != 1'b1)
      bench_fail("write with triggers enabled not flagged");
    expect_reg(REG_CONTROL, 1, "CONTROL with triggers enabled");
    set_enable(0, 0);
    cfg_write_reg(REG_STATUS, 2);
    expect_reg(REG_STATUS, 0, "STATUS after disable and clear");
    set_window(64, 7, 4, 2);

    // triggers while disabled are not taken
    set_traffic(40, 80, 32, 0, 0);
    for (int index = 0; index < 5; index++)
      plan_trigger(bench_abs + 20 + 10 * index);
    wait_triggers_sent();
    wait_crossings(100);
    expect_reg(REG_TRIGGERS, 0, "TRIGGERS after triggers while disabled");

    // arm, load with the preset and restart
    model.settings.bcr_preset = 16'h1234;
    set_enable(0, 1);
    expect_reg(REG_CONTROL, 2, "CONTROL while armed");
    bcr_plan.push_back(bench_abs + 5);
    wait_crossings(8);
    wait_restart();
    expect_reg(REG_CONTROL, 0, "CONTROL after the load");

    // crossing count moves with the bench copy
    cfg_read(REG_CROSSING, first);
    wait_crossings(100);
    cfg_read(REG_CROSSING, value);
    if (((value - first) & 16'hFFFF) < 95 || ((value - first) & 16'hFFFF) > 140)
      bench_fail($sformatf("CROSSING moved from %0d to %0d over about 100 crossings", first, value));

    // a few events, then the counters
    set_enable(1, 0);
    for (int index = 0; index < 6; index++)
      plan_trigger(bench_abs + 30 + 25 * index);
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
    stop_traffic();
    cfg_reset_bypass();
  endtask

  // CONFIGURATION RESET IN TEST MODE
  // A read of ID is held at the release of rst_cfg_n, first with the port reset through its synchronizer and then
  // in test_mode, where it follows the pin. The second acknowledge must come exactly two clk_cfg cycles sooner.
  task automatic cfg_reset_bypass();
    int wait_cycles[2];
    for (int mode = 0; mode < 2; mode++) begin
      @(posedge clk_cfg);
      test_mode = mode;
      assert_domain(4);
      cfg_access_write = 0;
      cfg_write        = 0;
      cfg_addr         = REG_ID;
      cfg_req          = 1;
      #(minimum_reset(4));
      release_domain(4);

      wait_cycles[mode] = 0;
      while (cfg_ack !== 1'b1 && wait_cycles[mode] < 40) begin
        @(posedge clk_cfg);
        wait_cycles[mode]++;
      end
      #1;
      if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE)
        bench_fail($sformatf("read held through rst_cfg_n with test_mode %0d: cfg_ack %b, cfg_rdata %h", mode, cfg_ack,
                             cfg_rdata));

      @(negedge clk_cfg);
      cfg_req = 0;
      while (cfg_ack === 1'b1)
        @(negedge clk_cfg);
      test_mode = 0;
    end
    if (wait_cycles[1] != wait_cycles[0] - 2)
      bench_fail($sformatf("acknowledge %0d clk_cfg cycles after rst_cfg_n in test_mode and %0d without", wait_cycles[1],
                           wait_cycles[0]));
  endtask

  // BUNCH COUNTER RESET
  task automatic test_bcr();
    int pulse;
    int preset;
    preset = random.range(1000, 60000);
    cfg_write_reg(REG_BCR_PRESET, preset);
    model.settings.bcr_preset = preset;
    set_window(30, 3, 4, 2);
    set_enable(0, 1);
    pulse = bench_abs + 5;
    bcr_plan.push_back(pulse);
    wait_crossings(8);
    wait_restart();
    expect_reg(REG_CONTROL, 0, "CONTROL after the load");

    // pulses every 3,564 crossings with triggers just after each one
    set_traffic(20, 40, 32, 0, 0);
    set_enable(1, 1);
    expect_reg(REG_CONTROL, 3, "CONTROL armed with triggers enabled");
    pulse = bench_abs + 40;
    bcr_plan.push_back(pulse);
    plan_trigger(pulse);
    plan_trigger(pulse + 1);
    plan_trigger(pulse + 3);
    plan_trigger(pulse + 12);
    for (int index = 1; index < 8; index++)
      plan_trigger(pulse + 12 + index * 400 + random.below(100));
    pulse += 3564;
    bcr_plan.push_back(pulse);
    plan_trigger(pulse);
    plan_trigger(pulse + 2);
    plan_trigger(pulse + 7);
    wait_triggers_sent();
    wait_crossings(20);
    expect_reg(REG_CONTROL, 3, "CONTROL after pulses with triggers enabled");

    // disabled again: the next pulse loads
    set_enable(0, 0);
    drain(50.0);
    expect_reg(REG_CONTROL, 2, "CONTROL with the arm kept");
    bcr_plan.push_back(bench_abs + 10);
    wait_crossings(14);
    wait_restart();
    expect_reg(REG_CONTROL, 0, "CONTROL after the second load");
    set_enable(1, 0);
    for (int index = 0; index < 6; index++)
      plan_trigger(bench_abs + 40 + 30 * index);
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
    stop_traffic();
  endtask

  // TRIGGER PHASE SWEEP
  // clk_bx runs 0.025% slow, so triggers 40 crossings apart step by 0.25 ns against clk_core. Every second
  // event holds one or two hits on one lane, one data word.
  task automatic test_phase();
    int trigger;
    stop_traffic();
    set_window(20, 3, 4, 0);
    set_enable(1, 0);
    trigger = bench_abs + 40;
    for (int index = 0; index < 34; index++) begin
      int first;
      trigger += 40;
      first = trigger - 20;
      for (int lane = 0; lane < LANES; lane++)
        planned[first * 8 + lane] = (index % 2 == 0) ? random.below(3) : 0;
      if (index % 2 == 1)
        planned[first * 8 + random.below(LANES)] = random.range(1, 2);
      plan_trigger(trigger);
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(50.0);
  endtask

  // EACH RESET ALONE
  task automatic test_reset_alone();
    bit [31:0] value;
    bit        done;
    int        waited;
    set_traffic(40, 80, 16, 5, 5);
    set_enable(1, 0);
    auto_spacing = 23;
    wait_crossings(150);

    // rst_cfg_n with a read in flight, then an access in the first cycle after it
    fork
      cfg_read(REG_ID, value);
    join_none
    repeat (2)
      @(posedge clk_cfg);
    assert_domain(4);
    #(minimum_reset(4));
    release_domain(4);
    cfg_access(0, REG_OFFSET, 0, value, done, 1);
    if (!done || value != 64)
      bench_fail($sformatf("first access after rst_cfg_n: done %0b, OFFSET %0d", done, value));
    wait_crossings(60);

    // rst_hit_n, with hits in the first cycle after it that must be dropped
    @(negedge clk_hit);
    hits_blocked = 1;
    assert_domain(1);
    #(minimum_reset(1));
    release_domain(1);
    hit_first_cycle();
    repeat (10)
      @(posedge clk_hit);
    hits_uncertain = 0;
    hits_blocked   = 0;
    wait_crossings(60);

    // rst_link_n in mid-event
    // The pin falls a third of a cycle after a clk_link edge, so the word on the pins is cut within its cycle. A fall
    // at the edge itself would leave the order of the pin, the link flops and the monitor in that time step to decide
    // whether the word ending there was sent.
    waited = 0;
    do begin
      @(posedge clk_link);
      waited++;
    end while (!(link_in_event && link_words.size() >= 2) && waited < 4000);
    #(link_period / 3.0);
    assert_domain(2);
    #(minimum_reset(2));
    release_domain(2);
    recover(5'b00100);
    wait_crossings(60);

    // rst_bx_n, with a trigger in the first cycle after it that must not be taken
    @(negedge clk_bx);
    assert_domain(3);
    #(minimum_reset(3));
    release_domain(3);
    trigger_first_cycle();
    recover(5'b01000);
    wait_crossings(80);

    // rst_core_n, with a hit, a trigger and a register write in the first cycle after it
    @(negedge clk_core);
    assert_domain(0);
    #(minimum_reset(0));
    release_domain(0);
    fork
      hit_first_cycle();
      trigger_first_cycle();
    join
    cfg_access(1, REG_BCR_PRESET, 32'h0000_5A5A, value, done, 1);
    if (!done)
      bench_fail("first access after rst_core_n did not complete");
    recover(5'b00001);
    expect_reg(REG_BCR_PRESET, 32'h5A5A, "BCR_PRESET written in the first cycle after rst_core_n");
    model.settings.bcr_preset = 32'h5A5A;
    restore(64, 7, 4, 2, 1);
    wait_crossings(150);

    auto_spacing = 0;
    set_enable(0, 0);
    drain(100.0);
    stop_traffic();
    restart_drop_flag();
  endtask

  // RESETS ACROSS TRANSFERS
  task automatic test_reset_sweep();
    bit [31:0] value;
    bit [31:0] before_stored[2];
    bit [31:0] before_dropped[2];
    bit [31:0] after_stored[2];
    bit [31:0] after_dropped[2];
    bit        done;
    int        waited;

    // rst_hit_n one core cycle later each time after a hit on lanes 0 and 7
    stop_traffic();
    for (int step = 0; step < 10; step++) begin
      for (int index = 0; index < 2; index++) begin
        cfg_read(REG_TILE_BASE + 24*index + STAT_STORED, before_stored[index]);
        cfg_read(REG_TILE_BASE + 24*index + STAT_FIFO_DROP, before_dropped[index]);
      end
      @(posedge clk_hit);
      #(hit_period / 4.0);
      forced_hits[0] = 1;
      forced_hits[7] = 1;
      @(negedge clk_hit);
      #(step * core_period + 0.5);
      model.mark_uncertain($realtime - 4.0 * hit_period);
      rst_hit_n = 0;
      #(minimum_reset(1));
      release_domain(1);
      repeat (12)
        @(posedge clk_hit);
      for (int index = 0; index < 2; index++) begin
        int delta;
        cfg_read(REG_TILE_BASE + 24*index + STAT_STORED, after_stored[index]);
        cfg_read(REG_TILE_BASE + 24*index + STAT_FIFO_DROP, after_dropped[index]);
        delta = (after_stored[index] - before_stored[index]) + (after_dropped[index] - before_dropped[index]);
        if (delta > 1 || (step >= 8 && after_stored[index] - before_stored[index] != 1))
          bench_fail($sformatf("hit before rst_hit_n by %0d core cycles: stored +%0d, dropped +%0d", step,
                               after_stored[index] - before_stored[index], after_dropped[index] - before_dropped[index]));
      end
    end
    hits_uncertain = 0;

    // rst_core_n at each half cycle of a register read
    set_window(100, 7, 4, 2);
    for (int step = 0; step < 7; step++) begin
      fork
        begin
          cfg_access(0, REG_OFFSET, 0, value, done);
          if (!done || (value != 100 && value != 64))
            bench_fail($sformatf("read around rst_core_n at step %0d: done %0b, OFFSET %0d", step, done, value));
        end
        begin
          @(negedge clk_cfg);
          #(step * cfg_period * 0.5 + 1.0);
          assert_domain(0);
          #(minimum_reset(0));
          release_domain(0);
        end
      join
      recover(5'b00001);
      cfg_write_reg(REG_OFFSET, 100);
      model.settings.offset = 100;
    end

    // rst_core_n at each half cycle of a register write
    for (int step = 0; step < 7; step++) begin
      fork
        begin
          cfg_access(1, REG_BCR_PRESET, step + 1, value, done);
          if (!done)
            bench_fail($sformatf("write around rst_core_n at step %0d did not complete", step));
        end
        begin
          @(negedge clk_cfg);
          #(step * cfg_period * 0.5 + 1.0);
          assert_domain(0);
          #(minimum_reset(0));
          release_domain(0);
        end
      join
      recover(5'b00001);
      cfg_read(REG_BCR_PRESET, value);
      if (value != 0 && value != step + 1)
        bench_fail($sformatf("BCR_PRESET %0d after a write around rst_core_n at step %0d", value, step));
    end

    // rst_cfg_n at each cycle of a write, which the host gives up
    for (int step = 0; step < 7; step++) begin
      cfg_write_reg(REG_BCR_PRESET, 500 + step);
      fork
        cfg_access(1, REG_BCR_PRESET, 100 + step, value, done);
        begin
          @(negedge clk_cfg);
          repeat (step)
            @(posedge clk_cfg);
          #(cfg_period / 8.0);
          assert_domain(4);
          #(minimum_reset(4));
          release_domain(4);
        end
      join
      cfg_access(0, REG_BCR_PRESET, 0, value, done, 1);
      if (!done || (value != 100 + step && value != 500 + step))
        bench_fail($sformatf("BCR_PRESET %0d after a write cut by rst_cfg_n at step %0d", value, step));
    end

    // rst_bx_n from the trigger's own crossing until its window is claimed and waits to start, five core cycles
    // apart, so that the restart meets the trigger in the FIFO, in the queue and in flight
    set_traffic(30, 60, 32, 0, 0);
    set_window(64, 3, 4, 2);
    set_enable(1, 0);
    for (int step = 0; step < 8; step++) begin
      int trigger;
      trigger = bench_abs + 30;
      plan_trigger(trigger);
      while (bench_abs < trigger)
        @(posedge clk_bx);
      #(step * 5.0 * core_period + 0.5);
      assert_domain(3);
      #(minimum_reset(3));
      release_domain(3);
      recover(5'b01000);
      wait_crossings(20);
    end

    // rst_link_n at each word of an event
    set_enable(0, 0);
    drain(50.0);
    set_window(64, 15, 4, 2);
    set_traffic(80, 120, 32, 0, 0);
    set_enable(1, 0);
    for (int step = 0; step < 6; step++) begin
      plan_trigger(bench_abs + 20);
      waited = 0;
      while (!(link_in_event && link_words.size() >= 3 * step) && waited < 4000) begin
        @(posedge clk_link);
        waited++;
      end
      #(link_period / 3.0);
      assert_domain(2);
      #(minimum_reset(2));
      release_domain(2);
      recover(5'b00100);
      wait_crossings(20);
    end
    set_enable(0, 0);
    drain(100.0);
    stop_traffic();
  endtask

  // RESETS TOGETHER
  task automatic test_reset_together();
    set_traffic(40, 100, 16, 5, 5);
    set_enable(1, 0);
    auto_spacing = 19;
    wait_crossings(100 + random.below(100));

    for (int round = 0; round < 6; round++) begin
      bit [4:0] mask;
      int       order[5];
      real      longest;
      mask = (round == 0) ? 5'b11111 : random.range(1, 31);
      if ($countones(mask) < 2)
        mask |= 5'b00001 << random.below(5);
      order = '{0, 1, 2, 3, 4};
      for (int index = 4; index > 0; index--) begin
        int other;
        int swap;
        other        = random.below(index + 1);
        swap         = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      if (round == 2)
        test_mode = 1;

      // assert in a random order
      longest = 0.0;
      for (int index = 0; index < 5; index++)
        if (mask[order[index]]) begin
          #(random.below(60));
          assert_domain(order[index]);
          if (minimum_reset(order[index]) > longest)
            longest = minimum_reset(order[index]);
        end
      #(longest);

      // release in another order
      for (int index = 4; index >= 0; index--)
        if (mask[order[index]]) begin
          #(random.below(60));
          release_domain(order[index]);
        end
      if (round == 2) begin
        wait_crossings(20);
        test_mode = 0;
      end
      recover(mask);
      if (mask[0])
        restore(64, 7, 4, 2, 1);
      wait_crossings(100 + random.below(150));
    end

    auto_spacing = 0;
    set_enable(0, 0);
    drain(100.0);
    stop_traffic();
  endtask

  // CONTEXT REUSE AND RESTART DROPS
  // WINDOWS + 1 overlapping windows two crossings apart, with hits only in the two bins that the newest window
  // with a context holds alone. The empty older windows end first, the last trigger takes the oldest context
  // again while the newest is still delivering, and no claim follows, so the reader's order of its windows must
  // hold across a reused context for the run to drain.
  task automatic reuse_oldest_context();
    int trigger;
    int owned;
    stop_traffic();
    channel_span = 32;
    set_window(64, 15, 4, 3);
    set_enable(1, 0);
    trigger = bench_abs + 100;
    owned   = trigger + 2 * (WINDOWS - 1) - 64 + 14;
    for (int abs = trigger - 64; abs <= trigger + 2 * WINDOWS - 64 + 15; abs++)
      for (int lane = 0; lane < LANES; lane++)
        planned[abs * 8 + lane] = (abs == owned || abs == owned + 1) ? 4 : 0;
    for (int index = 0; index <= WINDOWS; index++)
      plan_trigger(trigger + 2 * index);
    wait_triggers_sent();
    wait_crossings(30);
    set_enable(0, 0);
    drain(100.0);
  endtask

  // CLAIM AND RELEASE OF ONE BIN IN ONE CYCLE
  // A window with words in its first bin alone, an empty window four crossings later, WINDOWS - 2 empty windows
  // on the next crossings, and one more that waits for a context. The empty window is due as it starts, which
  // falls in the cycle of the first window's last word or the next, so the two release in consecutive cycles.
  // The waiting window is claimed two cycles after the first release, in the cycle in which the tracker applies
  // the second, on every bin that it shares with the empty window, bin 9 of which is the given one. Two words
  // place the start one cycle late and three on time, so one of the two bursts meets whatever the clock phases.
  // A ring restart then waits until every bin is idle, which a count left wrong by the coincidence prevents.
  task automatic claim_meets_release(int bin);
    int trigger;
    int empty[2];
    stop_traffic();
    channel_span = 32;
    set_window(64, 15, 4, 3);
    set_enable(1, 0);
    empty[0]  = bench_abs + 80;
    empty[0] += (bin + 64 - 9 - count_of(empty[0])) & 255;
    empty[1]  = empty[0] + 40;
    for (int burst = 0; burst < 2; burst++) begin
      trigger = empty[burst] - 4;
      for (int abs = trigger - 64; abs <= empty[burst] + WINDOWS - 64 + 15; abs++)
        for (int lane = 0; lane < LANES; lane++)
          planned[abs * 8 + lane] = (abs == trigger - 64 && lane == 0) ? 4 + 2 * burst : 0;
      plan_trigger(trigger);
      for (int index = 0; index < WINDOWS; index++)
        plan_trigger(empty[burst] + index);
    end
    wait_triggers_sent();
    wait_crossings(30);
    set_enable(0, 0);
    drain(100.0);

    @(negedge clk_bx);
    assert_domain(3);
    #(minimum_reset(3));
    release_domain(3);
    recover(5'b01000);
  endtask

  // A clk_bx reset restarts the ring from count 0. A hit on lane 0 of every tile for crossing 64 arrives while
  // the restart runs, after its first free of bin 64 and before its last, and is dropped with lost and lost_next
  // set. The last free copies lost_next into lost, so the window that follows must carry the bin-lost flag.
  task automatic restart_drop_flag();
    int trigger;
    stop_traffic();
    auto_spacing = 0;
    set_window(64, 7, 4, 2);
    set_enable(1, 0);
    wait_crossings(20);
    @(negedge clk_bx);
    assert_domain(3);
    #(minimum_reset(3));
    release_domain(3);
    fork
      recover(5'b01000);
      begin
        do begin
          @(posedge clk_bx);
          #1;
        end while (!(bx_release[2] && bench_count == 64));
        for (int lane = 0; lane < LANES; lane += 2)
          forced_hits[lane] = 1;
        trigger = bench_abs + 126 - bench_count;
        plan_trigger(trigger);
        while (bench_abs <= trigger)
          @(posedge clk_bx);
        foreach (board.entries[index])
          if (board.entries[index].kind == ENTRY_EVENT && board.entries[index].trigger_abs == trigger)
            board.entries[index].lost_required = 1;
      end
    join
    wait_crossings(40);
    set_enable(0, 0);
    drain(100.0);
  endtask

  // DIRECTED CASES
  task automatic read_tile_counters(input int tile, output bit [31:0] counter[8]);
    for (int index = 0; index < 8; index++)
      cfg_read(REG_TILE_BASE + 8*tile + index, counter[index]);
  endtask

  function automatic int delivered_hits(rwb_expect entry);
    int total;
    total = 0;
    foreach (entry.delivered[index])
      total += entry.delivered[index];
    return total;
  endfunction

  function automatic int expected_total(rwb_expect entry);
    int total;
    total = 0;
    for (int index = 0; index < TILES*MAX_WIDTH; index++)
      total += entry.hits[index].size();
    return total;
  endfunction

  // Bank starvation. Both lanes of tile 0 carry one hit per crossing and the other tiles are quiet, so every bin
  // holds two hits, both in bank 0. Twelve accepts on consecutive crossings leave the later windows waiting for
  // a context and then reading 16 bins of bank 0 again while new hits need the same bank. A hit may be dropped
  // for a full write queue only if it is counted as lost and its event carries the bin-lost flag.
  task automatic test_bank_starvation();
    int        trigger;
    int        history_start;
    int        entry_start;
    int        sent;
    int        stored;
    int        lost;
    int        missing_total;
    int        missing[int];
    int        events;
    int        kept;
    bit [31:0] start_counts[8];
    bit [31:0] end_counts[8];

    stop_traffic();
    set_window(64, 15, 4, 2);
    for (int lane = 0; lane < LANES; lane++)
      rate[lane] = (lane < 2) ? 100 : 0;
    channel_span = 32;
    error_rate   = 0;
    late_rate    = 0;
    read_tile_counters(0, start_counts);
    history_start  = model.history.size();
    entry_start    = board.history.size();
    hits_uncertain = 1;
    queue_risk     = 1;
    traffic_on     = 1;
    set_enable(1, 0);

    // the contexts, the calculator and the pending queue hold 2 * WINDOWS + 3, and no window can end within
    // the twelve crossings, so any accept beyond that is lost
    trigger = bench_abs + 90;
    kept    = 0;
    for (int index = 0; index < 12; index++) begin
      if (index >= 2 * WINDOWS + 3)
        lost_plan[trigger + index] = 1;
      else
        kept++;
      plan_trigger(trigger + index);
    end

    // later windows over the crossings whose hits arrive while the burst reads, so that a hit dropped there
    // shows on the link too. They follow once the burst has left the pending queue.
    for (int index = 0; index < 9; index++) begin
      plan_trigger(trigger + 72 + 16 * index);
      kept++;
    end
    wait_triggers_sent();
    wait_crossings(20);
    stop_traffic();
    wait_crossings(20);
    set_enable(0, 0);
    drain(100.0);
    hits_uncertain = 0;
    queue_risk     = 0;
    read_tile_counters(0, end_counts);

    // every hit of tile 0 is stored or counted lost
    sent = 0;
    for (int index = history_start; index < model.history.size(); index++)
      if (model.history[index].tile() == 0)
        sent++;
    stored = end_counts[STAT_STORED] - start_counts[STAT_STORED];
    lost   = end_counts[STAT_LOST] - start_counts[STAT_LOST];
    if (stored + lost != sent)
      bench_fail($sformatf("bank_starvation: tile 0 stored %0d and lost %0d of %0d hits sent", stored, lost, sent));
    for (int index = STAT_FIFO_DROP; index <= STAT_OVERFLOW; index++)
      if (end_counts[index] != start_counts[index])
        bench_fail($sformatf("bank_starvation: tile 0 counter %0d moved from %0d to %0d", index, start_counts[index], end_counts[index]));

    // a bin gives the same hits to every window, and what it lacks was counted
    missing_total = 0;
    events        = 0;
    for (int index = entry_start; index < board.history.size(); index++) begin
      rwb_expect entry;
      entry = board.history[index];
      if (!entry.seen || entry.cut)
        continue;
      events++;
      for (int offset = 0; offset < entry.width; offset++) begin
        int bin_abs;
        int lack;
        bin_abs = entry.first_abs + offset;
        lack    = entry.expected_hits(0, offset) - entry.delivered[offset];
        if (!missing.exists(bin_abs)) begin
          missing[bin_abs] = lack;
          missing_total   += lack;
        end
        else if (missing[bin_abs] != lack)
          bench_fail($sformatf("bank_starvation: bin of crossing %0d lacks %0d hits in one window and %0d in another",
                               bin_abs, missing[bin_abs], lack));
      end
    end
    if (events != kept)
      bench_fail($sformatf("bank_starvation: %0d events of %0d accepts kept", events, kept));
    if (missing_total > lost)
      bench_fail($sformatf("bank_starvation: %0d hits missing from read bins, %0d counted lost", missing_total, lost));
    $display("bank_starvation: %0d events, tile 0 sent %0d hits, stored %0d, lost %0d, %0d missing from read bins, %0d bin reads",
             events, sent, stored, lost, missing_total, end_counts[STAT_BINS_READ] - start_counts[STAT_BINS_READ]);
  endtask

  // Bank overtake. A read of a bin must wait while a write of that bin is still queued in its bank. Three windows
  // of 16 bins in tile 0 at OFFSET W + ACCEPT: the first two hold one hit in each bin and read 32 bins back to
  // back, and the last bin of the third holds five hits, the fifth of them (slot 4, bank 2) sent near the accept
  // edge while those reads run, so that it stays queued behind them. A count load just after the third trigger
  // starts that window as soon as it is allocated, and its only bin is requested while the write still waits.
  task automatic test_bank_overtake();
    int        accept;
    int        offset;
    int        third;
    int        first;
    int        second;
    int        last_bin;
    int        sent;
    int        entry_start;
    int        skipped_before;
    int        events;
    bit        write_done;
    bit [31:0] start_counts[8];
    bit [31:0] end_counts[8];

    accept = 15;
    offset = MAX_WIDTH + accept;
    stop_traffic();
    set_window(offset, MAX_WIDTH - 1, accept, 2);
    cfg_write_reg(REG_BCR_PRESET, 0);
    model.settings.bcr_preset = 0;
    set_enable(1, 1);
    read_tile_counters(0, start_counts);
    entry_start    = board.history.size();
    skipped_before = hits_skipped;

    // windows and hits
    third    = bench_abs + 100;
    first    = third - 19;
    second   = third - 16;
    last_bin = third - offset + MAX_WIDTH - 1;
    sent     = 0;
    for (int crossing = first - offset; crossing < second - offset + MAX_WIDTH; crossing++) begin
      planned[crossing * 8] = 1;
      sent++;
    end
    planned[last_bin * 8]     = 2;
    planned[last_bin * 8 + 1] = 2;
    sent += 5;
    plan_trigger(first);
    plan_trigger(second);
    plan_trigger(third);

    // The disable reaches clk_bx seven crossings after its write starts in every seed we traced, so the third
    // trigger, four crossings after the start, is still taken, and the pulse, nine crossings after the start,
    // finds triggers disabled and loads the count.
    write_done = 0;
    fork
      begin
        while (bench_abs < third - 1)
          @(posedge clk_bx);
        // queued by hand, so that it leaves at X - B = -ACCEPT, one crossing inside the edge
        normal_plan[0].push_back(make_hit(random_payload(0, 0), 0, 0, last_bin));
      end
      begin
        while (bench_abs < third - 4)
          @(posedge clk_bx);
        cfg_write_reg(REG_CONTROL, 0);
        write_done = 1;
      end
      begin
        while (bench_abs < third + 1)
          @(posedge clk_bx);
        enable_state = ENABLE_CHANGING;
        while (bench_abs < third + 4)
          @(posedge clk_bx);
        enable_state = ENABLE_OFF;
        bcr_plan.push_back(third + 5);
      end
    join
    wait (write_done);
    wait_crossings(4);
    wait_restart();
    drain(100.0);
    read_tile_counters(0, end_counts);

    // three events whole, the last bin with all five hits
    events = 0;
    for (int index = entry_start; index < board.history.size(); index++) begin
      rwb_expect entry;
      entry = board.history[index];
      if (!entry.seen || entry.cut)
        continue;
      events++;
      if (entry.trigger_abs == third
          && (entry.expected_hits(0, MAX_WIDTH - 1) != 5 || entry.delivered[MAX_WIDTH - 1] != 5))
        bench_fail($sformatf("bank_overtake: last bin holds %0d hits and %0d were delivered, 5 sent",
                             entry.expected_hits(0, MAX_WIDTH - 1), entry.delivered[MAX_WIDTH - 1]));
    end
    if (events != 3)
      bench_fail($sformatf("bank_overtake: %0d events of 3", events));
    if (hits_skipped != skipped_before)
      bench_fail($sformatf("bank_overtake: %0d planned hits not sent", hits_skipped - skipped_before));

    // every hit stored, none dropped
    if (end_counts[STAT_STORED] - start_counts[STAT_STORED] != sent)
      bench_fail($sformatf("bank_overtake: tile 0 stored %0d hits of %0d", end_counts[STAT_STORED] - start_counts[STAT_STORED],
                           sent));
    for (int index = STAT_FIFO_DROP; index <= STAT_LOST; index++)
      if (end_counts[index] != start_counts[index])
        bench_fail($sformatf("bank_overtake: tile 0 counter %0d moved from %0d to %0d", index, start_counts[index],
                             end_counts[index]));
    $display("bank_overtake: %0d events, tile 0 stored %0d of %0d hits, %0d bin reads", events,
             end_counts[STAT_STORED] - start_counts[STAT_STORED], sent,
             end_counts[STAT_BINS_READ] - start_counts[STAT_BINS_READ]);
  endtask

  // Bank refusal. A bank must grant a read while its queue holds only writes of other bins below the threshold.
  // A wrong refusal only delays the read, so no stale hit can show it, but the build time in the header can. Two
  // windows of 16 bins in tile 0 hold the same counts of one or two hits per bin, so the reader requests a bin in
  // every cycle and the reads, not the merge, set the pace. While the second window reads, lane 1 gives bank 1
  // one write every three crossings (slots 2 and 3 of bins outside both windows) and bank 0 as many, which keeps
  // both queues below the threshold. Both headers must then carry the build time that the counts give.
  task automatic test_bank_refusal();
    int        accept;
    int        offset;
    int        quiet;
    int        busy[REFUSAL_ROUNDS];
    int        counts[MAX_WIDTH];
    int        sent;
    int        window_hits;
    int        expected;
    int        traffic_bins;
    int        entry_start;
    int        skipped_before;
    int        events;
    int        slower;
    bit        missing;
    real       first_refusable;
    real       last_refusable;
    rwb_hit    bank_one[REFUSAL_ROUNDS][$];
    rwb_expect quiet_entry;
    rwb_expect busy_entry[REFUSAL_ROUNDS];
    bit [31:0] start_counts[8];
    bit [31:0] end_counts[8];

    accept = 15;
    offset = 40;
    stop_traffic();
    set_window(offset, MAX_WIDTH - 1, accept, 2);
    set_enable(1, 0);
    read_tile_counters(0, start_counts);
    entry_start    = board.history.size();
    skipped_before = hits_skipped;

    // windows and hits
    quiet = bench_abs + 80;
    for (int round = 0; round < REFUSAL_ROUNDS; round++)
      busy[round] = quiet + 100 * (round + 1);
    window_hits = 0;
    for (int bin = 0; bin < MAX_WIDTH; bin++) begin
      counts[bin] = 1 + random.below(2);
      window_hits += counts[bin];
      planned[(quiet - offset + bin) * 8] = counts[bin];
      for (int round = 0; round < REFUSAL_ROUNDS; round++)
        planned[(busy[round] - offset + bin) * 8] = counts[bin];
    end
    sent = (REFUSAL_ROUNDS + 1) * window_hits;
    plan_trigger(quiet);
    for (int round = 0; round < REFUSAL_ROUNDS; round++)
      plan_trigger(busy[round]);

    // Bank 1's write queue is a ring of four places, and the traffic of a round writes bank 1 twelve times. A bin
    // of three hits ahead of each round after the first adds one write, so the write that meets the reads moves
    // to the next place each round and every place's address compare is met twice.
    for (int round = 1; round < REFUSAL_ROUNDS; round++) begin
      planned[(busy[round] - 55) * 8 + 1] = 3;
      sent += 3;
    end

    // Bin m of the traffic takes its slots 0 and 1 (bank 0) in the second crossing of periods 2m and 2m + 1 and
    // its slots 2 and 3 (bank 1) in the first crossing of periods 2m + 2 and 2m + 3, each period three crossings.
    traffic_bins = 6;
    for (int round = 0; round < REFUSAL_ROUNDS; round++) begin
      int traffic_start;
      traffic_start = busy[round] + 4;
      for (int step = 0; step < 3 * (2 * traffic_bins + 2); step++) begin
        int period;
        int bin;
        period = step / 3;
        bin    = -1;
        if (step % 3 == 1 && period < 2 * traffic_bins)
          bin = period / 2;
        if (step % 3 == 0 && period >= 2)
          bin = (period - 2) / 2;
        while (bench_abs < traffic_start + step)
          @(posedge clk_bx);
        if (bin >= 0) begin
          rwb_hit hit;
          hit = make_hit(random_payload(1, 0), 1, 0, traffic_start + 6 * bin + 1);
          normal_plan[1].push_back(hit);
          if (step % 3 == 0)
            bank_one[round].push_back(hit);
          sent++;
        end
      end
    end
    wait_triggers_sent();
    wait_crossings(20);
    set_enable(0, 0);
    drain(100.0);
    read_tile_counters(0, end_counts);

    // every event whole
    events      = 0;
    quiet_entry = null;
    for (int round = 0; round < REFUSAL_ROUNDS; round++)
      busy_entry[round] = null;
    for (int index = entry_start; index < board.history.size(); index++) begin
      rwb_expect entry;
      entry = board.history[index];
      if (!entry.seen || entry.cut)
        continue;
      events++;
      if (entry.trigger_abs == quiet)
        quiet_entry = entry;
      for (int round = 0; round < REFUSAL_ROUNDS; round++)
        if (entry.trigger_abs == busy[round])
          busy_entry[round] = entry;
    end
    missing = quiet_entry == null;
    for (int round = 0; round < REFUSAL_ROUNDS; round++)
      missing |= busy_entry[round] == null;
    if (events != REFUSAL_ROUNDS + 1 || missing) begin
      bench_fail($sformatf("bank_refusal: %0d events of %0d", events, REFUSAL_ROUNDS + 1));
      return;
    end
    if (hits_skipped != skipped_before)
      bench_fail($sformatf("bank_refusal: %0d planned hits not sent", hits_skipped - skipped_before));

    // One bin is read per cycle, and its hits reach the merge a fixed number of cycles later, so a word is
    // written in the cycle after the bin that completes it and the header one cycle after the last word. The
    // first word comes from bin 0 if it holds two hits, and an odd last hit after a full last pair waits a cycle.
    expected = 16 + (counts[0] == 2) + (window_hits % 2 == 1 && counts[MAX_WIDTH - 1] == 2);
    if (quiet_entry.build_time != expected)
      bench_fail($sformatf("bank_refusal: build time %0d without bank 1 writing, %0d expected", quiet_entry.build_time,
                           expected));

    slower = 0;
    for (int round = 0; round < REFUSAL_ROUNDS; round++) begin
      // bank 1 wrote from before the busy window could start until its header reached the link
      first_refusable = bank_one[round][0].sent;
      last_refusable  = bank_one[round][bank_one[round].size() - 1].sent;
      if (first_refusable + 67.2 > crossing_time[busy[round] + MAX_WIDTH - 1] ||
          last_refusable < busy_entry[round].header_time)
        bench_fail($sformatf("bank_refusal: round %0d, bank 1 writes sent from %0.1f to %0.1f ns, busy window from %0.1f to %0.1f ns",
                             round, first_refusable, last_refusable, crossing_time[busy[round] + MAX_WIDTH - 1],
                             busy_entry[round].header_time));

      // bank 1's writes of other bins refuse no read
      if (busy_entry[round].build_time != quiet_entry.build_time) begin
        bench_fail($sformatf("bank_refusal: round %0d, build time %0d with bank 1 writing, %0d without", round,
                             busy_entry[round].build_time, quiet_entry.build_time));
        slower++;
      end
    end

    // every hit stored, none dropped
    if (end_counts[STAT_STORED] - start_counts[STAT_STORED] != sent)
      bench_fail($sformatf("bank_refusal: tile 0 stored %0d hits of %0d", end_counts[STAT_STORED] - start_counts[STAT_STORED],
                           sent));
    for (int index = STAT_FIFO_DROP; index <= STAT_LOST; index++)
      if (end_counts[index] != start_counts[index])
        bench_fail($sformatf("bank_refusal: tile 0 counter %0d moved from %0d to %0d", index, start_counts[index],
                             end_counts[index]));
    $display("bank_refusal: build time %0d without bank 1 writing, %0d expected, %0d of %0d rounds with bank 1 writing slower, tile 0 stored %0d of %0d hits, %0d bin reads",
             quiet_entry.build_time, expected, slower, REFUSAL_ROUNDS, end_counts[STAT_STORED] - start_counts[STAT_STORED], sent,
             end_counts[STAT_BINS_READ] - start_counts[STAT_BINS_READ]);
  endtask

  // Pending triggers beyond the oldest WINDOWS may sit in the queue that a restart drops.
  function automatic void restart_ahead();
    int kept;
    kept = 0;
    foreach (board.entries[index])
      if (board.entries[index].kind == ENTRY_EVENT) begin
        board.entries[index].optional = kept >= WINDOWS;
        board.entries[index].crowded  = 1;
        kept++;
      end
    board.add_loss($realtime - 10.0 * bx_period, $realtime + 20000.0, 0);
  endfunction

  // Crossing count jumps. The count runs up to 0x05F0 (turn 5, with bins ahead already in turn 6) with hits
  // and windows in flight, and then loads 0, first by an armed trg_bcr with triggers disabled and then by
  // rst_bx_n alone. The windows in flight must end, and windows over every bin after the jump must hold the
  // hits sent for them.
  task automatic test_count_jump();
    set_window(64, 15, 4, 2);
    for (int round = 0; round < 2; round++) begin
      int burst_start;
      int after_start;
      int first;
      int nonempty;
      int expected_nonempty;
      int in_flight;
      int burst_seen;
      string name;
      name = (round == 0) ? "count_jump load" : "count_jump rst_bx_n";
      set_traffic(60, 100, 32, 0, 0);
      set_enable(1, 0);
      auto_spacing = 37;
      while (bench_count < 16'h0590)
        wait_crossings(1);
      auto_spacing = 0;
      wait_crossings(10);

      // windows in flight at the jump
      burst_start = bench_abs + 6;
      for (int index = 0; index < 2 * WINDOWS + 2; index++)
        plan_trigger(burst_start + 2 * index);
      wait_triggers_sent();
      if (round == 0) begin
        cfg_write_reg(REG_BCR_PRESET, 0);
        model.settings.bcr_preset = 0;
        set_enable(0, 1);
      end
      if (bench_count >= 16'h05EF)
        bench_fail($sformatf("%s: count already at %0h before the jump", name, bench_count));
      while (bench_count < 16'h05EF)
        @(posedge clk_bx);
      in_flight = board.outstanding();
      if (round == 0) begin
        restart_ahead();
        bcr_plan.push_back(bench_abs + 1);
        wait_crossings(4);
        wait_restart();
      end
      else begin
        @(posedge clk_bx);
        @(negedge clk_bx);
        assert_domain(3);
        restart_ahead();
        #(minimum_reset(3));
        release_domain(3);
        recover(5'b01000);
      end

      // contiguous windows over a whole ring after the restart, at a rate the link can drain
      after_start = board.history.size();
      burst_seen  = 0;
      foreach (board.history[index])
        if (board.history[index].trigger_abs >= burst_start && board.history[index].seen)
          burst_seen++;
      set_rates(20, 40);
      set_enable(1, 0);
      first = bench_abs + 64 + 30;
      for (int index = 0; index < 34; index++)
        plan_trigger(first + 16 * index);
      wait_triggers_sent();
      wait_crossings(20);
      set_enable(0, 0);
      drain(100.0);
      nonempty          = 0;
      expected_nonempty = 0;
      for (int index = after_start; index < board.history.size(); index++) begin
        rwb_expect entry;
        entry = board.history[index];
        if (expected_total(entry) > 0)
          expected_nonempty++;
        if (entry.seen && !entry.cut && delivered_hits(entry) > 0)
          nonempty++;
      end
      if (expected_nonempty < 30 || nonempty < expected_nonempty)
        bench_fail($sformatf("%s: %0d events after the jump hold hits, %0d should", name, nonempty, expected_nonempty));
      $display("%s: %0d of %0d burst windows in flight at the jump, %0d delivered before its restart ended, %0d events after it hold hits",
               name, in_flight, 2 * WINDOWS + 2, burst_seen, nonempty);
    end
    stop_traffic();
  endtask

  // rst_hit_n alone while every lane FIFO is empty with its pointers mid-range. Each lane has sent a count of
  // hits that is no multiple of 16 both since power-up and since its last reset, and no hit may be stored twice.
  // The reset comes eight clk_hit cycles after the last hit, when every entry has reached the core (three core
  // cycles), and ACCEPT is 15, so that an entry read a second time after the flush would still be accepted.
  task automatic test_hit_reset_mid_fifo();
    bit [31:0] start_counts[TILES];
    bit [31:0] end_counts[TILES];
    int        expected[TILES];
    int        since_start[LANES];
    int        since_reset[LANES];

    stop_traffic();
    set_window(64, 15, 15, 2);
    set_enable(1, 0);
    foreach (since_start[lane]) begin
      since_start[lane] = 0;
      since_reset[lane] = 0;
    end
    for (int round = 0; round < 6; round++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        cfg_read(REG_TILE_BASE + 8*tile + STAT_STORED, start_counts[tile]);
        expected[tile] = 0;
      end
      plan_trigger(bench_abs + 64);
      @(negedge clk_hit);
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = 1 + (3 * round + 5 * lane) % 15;
        while ((since_start[lane] + count) % 16 == 0 || (since_reset[lane] + count) % 16 == 0)
          count++;
        forced_hits[lane]  = count;
        since_start[lane] += count;
        since_reset[lane]  = 0;
        expected[lane / 2] += count;
      end
      do
        @(posedge clk_hit);
      while (forced_hits.sum() != 0);
      repeat (8)
        @(posedge clk_hit);

      @(negedge clk_hit);
      assert_domain(1);
      #(minimum_reset(1));
      release_domain(1);
      repeat (12)
        @(posedge clk_hit);
      hits_uncertain = 0;

      // hits after the reset, in another window
      plan_trigger(bench_abs + 64);
      @(negedge clk_hit);
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = 2 + (round + lane) % 5;
        forced_hits[lane]  = count;
        since_start[lane] += count;
        since_reset[lane]  = count;
        expected[lane / 2] += count;
      end
      repeat (40)
        @(posedge clk_hit);
      wait_crossings(4);
      for (int tile = 0; tile < TILES; tile++) begin
        cfg_read(REG_TILE_BASE + 8*tile + STAT_STORED, end_counts[tile]);
        if (end_counts[tile] - start_counts[tile] != expected[tile])
          bench_fail($sformatf("hit_reset_mid_fifo round %0d: tile %0d stored %0d hits of %0d sent around rst_hit_n",
                               round, tile, end_counts[tile] - start_counts[tile], expected[tile]));
      end
      wait_crossings(70);
    end

    // every reset together, then ordinary traffic
    set_traffic(30, 60, 32, 0, 0);
    auto_spacing = 23;
    wait_crossings(100);
    for (int domain = 0; domain < 5; domain++)
      assert_domain(domain);
    #(minimum_reset(4));
    for (int domain = 4; domain >= 0; domain--)
      release_domain(domain);
    recover(5'b11111);
    restore(64, 7, 4, 2, 1);
    wait_crossings(200);
    auto_spacing = 0;
    set_enable(0, 0);
    drain(100.0);
    stop_traffic();
  endtask

  // rst_link_n alone while an event goes out and the next is half written, with the committed pointer moved on
  // to another place in the buffer each round. The link must resume at a header of a new event, and the
  // half-written event arrives whole or is dropped and counted in LINK_DROPPED.
  task automatic test_reset_link_mid_event();
    int delivered;
    set_window(64, 15, 4, 2);
    set_traffic(80, 120, 32, 0, 0);
    set_enable(1, 0);
    delivered = 0;
    for (int round = 0; round < 10; round++) begin
      int        first;
      int        waited;
      rwb_expect second;
      repeat (1 + random.below(3)) begin
        plan_trigger(bench_abs + 30);
        wait_triggers_sent();
        wait_crossings(random.range(30, 50));
      end
      first = bench_abs + 30;
      plan_trigger(first);
      plan_trigger(first + 2);
      waited = 0;
      while (!(link_in_event && link_entry != null && link_entry.trigger_abs == first) && waited < 8000) begin
        @(posedge clk_link);
        waited++;
      end
      if (waited >= 8000)
        bench_fail($sformatf("reset_link_mid_event round %0d: the first event never reached the link", round));
      second = null;
      foreach (board.entries[index])
        if (board.entries[index].kind == ENTRY_EVENT && board.entries[index].trigger_abs == first + 2)
          second = board.entries[index];
      #(round * 6 * core_period + 1.0);
      assert_domain(2);
      #(minimum_reset(2));
      release_domain(2);
      recover(5'b00100);
      wait_crossings(60);
      if (second != null && second.seen && !second.cut)
        delivered++;
    end
    set_enable(0, 0);
    drain(100.0);
    stop_traffic();
    $display("reset_link_mid_event: the second event arrived whole in %0d of 10 rounds", delivered);
  endtask

  // rst_core_n at 4 ns steps across a read of a tile counter, from before the request reaches clk_core until
  // after its acknowledge. The read must return the count or the cleared 0, and the acknowledge must rise
  // within six clk_cfg cycles of the pin's release when the access waited.
  task automatic test_reset_core_register();
    int release_cycles[2];
    stop_traffic();
    for (int step = 0; step < 30; step++) begin
      int        tile;
      int        index;
      bit [31:0] known;
      bit [31:0] value;
      bit        done;
      real       release_time;
      tile  = step % TILES;
      index = REG_TILE_BASE + 8*tile + STAT_STORED;
      @(negedge clk_hit);
      forced_hits[2*tile]     = 3;
      forced_hits[2*tile + 1] = 2;
      repeat (20)
        @(posedge clk_hit);
      cfg_read(index, known);
      if (known == 0)
        bench_fail($sformatf("reset_core_register step %0d: tile %0d stored nothing", step, tile));
      release_time = 0.0;
      fork
        cfg_access(0, index, 0, value, done);
        begin
          @(negedge clk_cfg);
          #(230.0 + 4.0 * step);
          assert_domain(0);
          #(minimum_reset(0));
          release_domain(0);
          release_time = $realtime;
        end
      join
      if (!done)
        bench_fail($sformatf("reset_core_register step %0d: read of tile %0d did not complete", step, tile));
      else if (value != known && value != 0)
        bench_fail($sformatf("reset_core_register step %0d: tile %0d read %0d, expected %0d or 0", step, tile, value, known));
      else if (cfg_ack_rise > release_time && cfg_ack_rise - release_time > 6.0 * cfg_period)
        bench_fail($sformatf("reset_core_register step %0d: acknowledge %0.1f ns after the release", step,
                             cfg_ack_rise - release_time));
      recover(5'b00001);
    end

    // rst_cfg_n with a read waiting at its release, once through the synchronizer and once in test_mode, where
    // the synchronized reset follows its pin, so the acknowledge comes exactly two clk_cfg cycles sooner
    for (int mode = 0; mode < 2; mode++) begin
      @(posedge clk_cfg);
      test_mode = mode;
      assert_domain(4);
      cfg_access_write = 0;
      cfg_write        = 0;
      cfg_addr         = REG_ID;
      cfg_req          = 1;
      #(minimum_reset(4));
      release_domain(4);
      release_cycles[mode] = 0;
      while (cfg_ack !== 1'b1 && release_cycles[mode] < 40) begin
        @(posedge clk_cfg);
        release_cycles[mode]++;
      end
      #1;
      if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE)
        bench_fail($sformatf("reset_core_register: read waiting at the release of rst_cfg_n in mode %0d: ack %b, ID %h",
                             mode, cfg_ack, cfg_rdata));
      @(negedge clk_cfg);
      cfg_req = 0;
      while (cfg_ack === 1'b1)
        @(negedge clk_cfg);
      test_mode = 0;
    end
    if (release_cycles[1] != release_cycles[0] - 2)
      bench_fail($sformatf("reset_core_register: acknowledge %0d clk_cfg cycles after rst_cfg_n in test_mode, %0d without",
                           release_cycles[1], release_cycles[0]));
    $display("reset_core_register: acknowledge %0d clk_cfg cycles after rst_cfg_n, %0d in test_mode",
             release_cycles[0], release_cycles[1]);
  endtask

  // OFFSET AT ITS UPPER BOUND
  // Isolated windows of 1, 2, 3, 8 and 16 bins at the largest OFFSET that the register block takes, with every
  // bin of the window and of the same bins one turn later full (8 hits a tile). ACCEPT is 15 so that two lanes
  // can fill 16 bins. +accept sets another value, and then windows wider than ACCEPT + 1 get 4 hits a tile in
  // each bin. The next turn's first hits go out as early as the bench sends any hit, so a first bin that its
  // window still held would lose them. Every hit must be stored and delivered and no flag set, although the
  // bench's at-risk rule marks the second window's bins.
  bit offset_start;
  bit offset_done;

  initial begin : offset_case
    offset_start = 0;
    offset_done  = 0;
    wait (offset_start);
    test_offset_bound();
    offset_done = 1;
  end

  task automatic test_offset_bound();
    int widths[5];
    int accept;
    widths = '{1, 2, 3, 8, 16};
    accept = 15;
    void'($value$plusargs("accept=%d", accept));
    stop_traffic();
    foreach (widths[index]) begin
      int        width;
      int        offset;
      int        first;
      int        trigger;
      int        entry_start;
      int        flags_before[4];
      int        skipped_before;
      int        events;
      int        delivered;
      int        expected;
      bit [31:0] value;
      int        counts_before[TILES*8];
      int        lane_hits;

      // A lane sends two hits a crossing, so it fills 4 slots in every bin up to width ACCEPT + 1 with no hit in
      // the last crossing of the send range. A hit sent there behind the partner lane's can be judged late.
      width     = widths[index];
      offset    = rwb_settings::upper(width - 1);
      lane_hits = (width <= accept + 1) ? SLOTS / 2 : 2;
      set_window(offset, width - 1, accept, 2);
      if (rwb_settings::legal(offset + 1, width - 1, accept))
        bench_fail($sformatf("offset_bound: OFFSET %0d is not the upper bound at width %0d", offset, width));
      cfg_write_reg(REG_OFFSET, offset + 1);
      expect_reg(REG_OFFSET, offset, "OFFSET one above the upper bound");
      cfg_write_reg(REG_STATUS, 32'h0000_0002);
      for (int counter = 0; counter < TILES*8; counter++) begin
        cfg_read(REG_TILE_BASE + counter, value);
        counts_before[counter] = value;
      end
      entry_start    = board.history.size();
      flags_before   = board.flagged;
      skipped_before = hits_skipped;
      set_enable(1, 0);

      first   = bench_abs + 40;
      trigger = first + offset;
      for (int turn = 0; turn < 2; turn++)
        for (int bin = 0; bin < width; bin++)
          for (int lane = 0; lane < LANES; lane++)
            planned[(first + 256 * turn + bin) * 8 + lane] = lane_hits;
      plan_trigger(trigger);
      plan_trigger(trigger + 256);
      wait_triggers_sent();
      wait_crossings(20);
      set_enable(0, 0);
      drain(100.0);

      // both events whole
      events    = 0;
      delivered = 0;
      expected  = 0;
      for (int entry_index = entry_start; entry_index < board.history.size(); entry_index++) begin
        rwb_expect entry;
        entry = board.history[entry_index];
        if (!entry.seen || entry.cut) begin
          bench_fail($sformatf("offset_bound: width %0d, event of trigger %0d not received whole", width, entry.trigger_abs));
          continue;
        end
        events++;
        for (int tile = 0; tile < TILES; tile++)
          for (int bin = 0; bin < width; bin++) begin
            expected  += entry.expected_hits(tile, bin);
            delivered += entry.delivered[tile*MAX_WIDTH + bin];
            if (entry.expected_hits(tile, bin) != 2 * lane_hits || entry.delivered[tile*MAX_WIDTH + bin] != 2 * lane_hits)
              bench_fail($sformatf("offset_bound: width %0d, trigger %0d, tile %0d, bin %0d: %0d hits sent, %0d delivered",
                                   width, entry.trigger_abs, tile, bin, entry.expected_hits(tile, bin),
                                   entry.delivered[tile*MAX_WIDTH + bin]));
          end
      end
      if (events != 2)
        bench_fail($sformatf("offset_bound: width %0d, %0d events of 2", width, events));
      for (int flag = 0; flag < 4; flag++)
        if (board.flagged[flag] != flags_before[flag])
          bench_fail($sformatf("offset_bound: width %0d, header flag %0d set in %0d events", width, 16 - flag,
                               board.flagged[flag] - flags_before[flag]));
      if (hits_skipped != skipped_before)
        bench_fail($sformatf("offset_bound: width %0d, %0d planned hits not sent", width, hits_skipped - skipped_before));

      // nothing late, lost or dropped, and every hit stored
      for (int tile = 0; tile < TILES; tile++)
        for (int counter = 0; counter < 8; counter++) begin
          int moved;
          cfg_read(REG_TILE_BASE + 8*tile + counter, value);
          moved = value - counts_before[8*tile + counter];
          if (counter == STAT_STORED && moved != 4 * width * lane_hits)
            bench_fail($sformatf("offset_bound: width %0d, tile %0d stored %0d hits of %0d", width, tile, moved, 4 * width * lane_hits));
          if (counter >= STAT_FIFO_DROP && counter <= STAT_LOST && moved != 0)
            bench_fail($sformatf("offset_bound: width %0d, tile %0d counter %0d moved by %0d", width, tile, counter, moved));
        end
      $display("offset_bound: width %0d at OFFSET %0d and ACCEPT %0d, %0d events, %0d of %0d hits delivered", width, offset,
               accept, events, delivered, expected);
    end
  endtask

  // REVIEW CASES
  // The clk_link phase sweep and the core reset in a half-written window run in a process of their own, for the
  // same reason as the directed cases below.
  bit review_start;
  bit review_done;

  initial begin : review_cases
    review_start = 0;
    review_done  = 0;
    wait (review_start);
    case (test_name)
      "link_phase": test_link_phase();
      default:      test_reset_core_mid_window();
    endcase
    review_done = 1;
  end

  // Phase of clk_link against clk_core, taken from the first clk_core edge modulo the nominal clk_link period.
  // The edge pattern of the two clocks repeats every 62.5 ns, five clk_link periods.
  function automatic real link_phase_now(real nominal);
    real since;
    since = $realtime - core_period / 2.0;
    return since - nominal * $floor(since / nominal);
  endfunction

  // CLK_LINK PHASE SWEEP
  // Twenty bursts of 2 x WINDOWS single-bin windows on consecutive crossings, so that their events commit back to
  // back while the link follows the committed pointer. Between bursts one clk_link cycle is stretched by a
  // twentieth of the period, so the bursts step the link's phase against clk_core over one whole period.
  task automatic test_link_phase();
    int  steps;
    real nominal;
    real step_ns;
    real phase_start;
    real phase_before;
    int  entry_start;
    int  risk_before;
    int  skipped_before;
    int  events;
    int  words;

    steps   = 20;
    nominal = link_period;
    step_ns = nominal / steps;
    // A burst queues up to six crossings of hits in a lane, so ACCEPT 8 keeps every hit off the accept edge,
    // where its fate would be left open and the event not compared exactly.
    stop_traffic();
    set_window(20, 0, 8, 0);
    set_enable(1, 0);
    entry_start    = board.history.size();
    risk_before    = board.risk_events;
    skipped_before = hits_skipped;
    phase_start    = 0.0;
    phase_before   = 0.0;
    for (int step = 0; step < steps; step++) begin
      int  trigger;
      int  waited;
      real phase;
      real error;

      @(posedge clk_link);
      phase = link_phase_now(nominal);
      if (step == 0)
        phase_start = phase;
      else begin
        error = phase - phase_before - step_ns;
        error = error - nominal * $floor(error / nominal + 0.5);
        if (error > 0.001 || error < -0.001)
          bench_fail($sformatf("link_phase step %0d: clk_link phase %0.3f ns after %0.3f ns", step, phase, phase_before));
      end
      phase_before = phase;

      // one burst, 0 to 4 hits on each lane in the bin of every window
      trigger = bench_abs + 30;
      for (int index = 0; index < 2 * WINDOWS; index++) begin
        for (int lane = 0; lane < LANES; lane++)
          planned[(trigger + index - 20) * 8 + lane] = random.below(5);
        plan_trigger(trigger + index);
      end
      wait_triggers_sent();
      waited = 0;
      while (board.mandatory_left() > 0 && waited < 100) begin
        wait_crossings(2);
        waited++;
      end
      if (board.mandatory_left() > 0)
        bench_fail($sformatf("link_phase step %0d: %0d events missing", step, board.mandatory_left()));
      while (link_in_event)
        @(posedge clk_link);
      wait_crossings(4);

      // Each half cycle takes its delay at the edge that starts it, so the period is changed between edges.
      @(posedge clk_link);
      #(nominal / 4.0);
      link_period = nominal + 2.0 * step_ns;
      @(negedge clk_link);
      #(nominal / 4.0);
      link_period = nominal;
    end
    set_enable(0, 0);
    drain(50.0);

    // every event whole and compared exactly
    events = 0;
    words  = 0;
    for (int index = entry_start; index < board.history.size(); index++) begin
      rwb_expect entry;
      entry = board.history[index];
      if (!entry.seen || entry.cut) begin
        bench_fail($sformatf("link_phase: event of trigger %0d not received whole", entry.trigger_abs));
        continue;
      end
      events++;
      words += entry.data_words + 1;
    end
    if (events != steps * 2 * WINDOWS)
      bench_fail($sformatf("link_phase: %0d events of %0d", events, steps * 2 * WINDOWS));
    if (board.risk_events != risk_before)
      bench_fail($sformatf("link_phase: %0d events had bins at risk", board.risk_events - risk_before));
    if (hits_skipped != skipped_before)
      bench_fail($sformatf("link_phase: %0d planned hits not sent", hits_skipped - skipped_before));
    $display("link_phase: %0d phase steps of %0.3f ns from %0.3f ns, %0d events and %0d words checked", steps, step_ns,
             phase_start, events, words);
  endtask

  // CORE RESET IN A HALF-WRITTEN WINDOW
  // A window of 16 full bins has 256 data words, which the merge writes one a core cycle. Each round first sends
  // such a window without a reset, which dates the merge's writes from the trigger, and then an identical window
  // with rst_core_n at its minimum length at one of seven points from an eighth to seven eighths of its writes.
  // The second header is never written, so no word of that event may reach the link. After the restart every
  // counter reads 0 and every register its reset value, and the next round's event is number 0.
  localparam int  RESET_POINTS   = 7;
  localparam real HEADER_TO_PINS = 100.0;   // ns: commit, one step of the committed pointer, synchronizer, read

  function automatic int plan_full_window(int offset);
    int first;
    first = bench_abs + 40;
    for (int bin = 0; bin < MAX_WIDTH; bin++)
      for (int lane = 0; lane < LANES; lane++)
        planned[(first + bin) * 8 + lane] = SLOTS / 2;
    plan_trigger(first + offset);
    return first + offset;
  endfunction

  task automatic taken_entry(input int trigger, output rwb_expect entry);
    while (bench_abs <= trigger)
      @(posedge clk_bx);
    entry = null;
    foreach (board.entries[index])
      if (board.entries[index].kind == ENTRY_EVENT && board.entries[index].trigger_abs == trigger)
        entry = board.entries[index];
    if (entry == null)
      bench_fail($sformatf("reset_core_mid_window: trigger %0d was not taken", trigger));
  endtask

  task automatic check_core_cleared(int round);
    bit [31:0] value;
    string     name;
    name = $sformatf("after rst_core_n in round %0d", round);
    expect_reg(REG_CONTROL, 0, {"CONTROL ", name});
    expect_reg(REG_OFFSET, 64, {"OFFSET ", name});
    expect_reg(REG_WIDTH, 7, {"WIDTH ", name});
    expect_reg(REG_ACCEPT, 4, {"ACCEPT ", name});
    expect_reg(REG_PILEUP, 2, {"PILEUP ", name});
    expect_reg(REG_BCR_PRESET, 0, {"BCR_PRESET ", name});
    expect_reg(REG_STATUS, 0, {"STATUS ", name});
    for (int index = REG_TRIGGERS; index <= REG_LINK_DROPPED; index++)
      expect_reg(index, 0, {"top counter ", name});
    for (int counter = 0; counter < TILES*8; counter++) begin
      cfg_read(REG_TILE_BASE + counter, value);
      if (value != 0)
        bench_fail($sformatf("reset_core_mid_window: tile %0d counter %0d reads %0d %s", counter / 8, counter % 8,
                             value, name));
    end
  endtask

  task automatic test_reset_core_mid_window();
    int  offset;
    int  flagged;
    int  points[RESET_POINTS];
    real header_after;

    offset       = 64;
    flagged      = 0;
    header_after = 0.0;
    stop_traffic();
    for (int round = 0; round <= RESET_POINTS; round++) begin
      rwb_expect whole;
      rwb_expect cut;
      int        trigger;
      int        events_before;
      int        waited;
      real       to_header;
      real       first_write;
      real       reset_time;
      real       reset_fall;

      // the window without a reset, the first event after the previous round's reset
      restore(offset, 15, 15, 2, 1);
      trigger = plan_full_window(offset);
      taken_entry(trigger, whole);
      waited = 0;
      while (whole != null && !whole.seen && waited < 400) begin
        wait_crossings(2);
        waited++;
      end
      while (link_in_event)
        @(posedge clk_link);
      if (whole == null || !whole.seen || whole.cut || whole.data_words != 16 * TILES * SLOTS / 2) begin
        bench_fail($sformatf("reset_core_mid_window round %0d: the window without a reset did not arrive whole", round));
        break;
      end
      if (round > 0 && whole.lost_flag)
        flagged++;
      if (round == RESET_POINTS)
        break;
      to_header = whole.header_time - crossing_time[trigger];
      if (round == 0)
        header_after = to_header;

      // the same window, cut by rst_core_n within its writes
      trigger = plan_full_window(offset);
      taken_entry(trigger, cut);
      first_write = crossing_time[trigger] + to_header - HEADER_TO_PINS - whole.data_words * core_period;
      points[round] = (round + 1) * whole.data_words / (RESET_POINTS + 1);
      reset_time    = first_write + points[round] * core_period;
      if (reset_time < $realtime + core_period)
        bench_fail($sformatf("reset_core_mid_window round %0d: the writes began before the reset could be placed", round));
      else
        #(reset_time - $realtime);
      events_before = board.events_seen;
      reset_fall    = $realtime;
      assert_domain(0);
      #(minimum_reset(0));
      release_domain(0);
      recover(5'b00001);

      // A flush of the trigger FIFO whose request reaches the core after the reset may set the lost-trigger
      // flag of the next event, which the pins cannot tell apart, so a loss is allowed there.
      board.add_loss(reset_fall, $realtime, 0);
      if (cut != null && cut.seen)
        bench_fail($sformatf("reset_core_mid_window round %0d: the event cut in its writes reached the link", round));
      if (board.events_seen != events_before)
        bench_fail($sformatf("reset_core_mid_window round %0d: %0d events on the link across the reset", round,
                             board.events_seen - events_before));
      check_core_cleared(round);
    end
    set_enable(0, 0);
    drain(50.0);
    $display("reset_core_mid_window: header on the link %0.1f ns after the trigger, rst_core_n at words %0d, %0d, %0d, %0d, %0d, %0d and %0d of 256, lost-trigger flag after %0d of %0d",
             header_after, points[0], points[1], points[2], points[3], points[4], points[5], points[6], flagged,
             RESET_POINTS);
  endtask

  // MODEL SELF-CHECK
  // One event built by hand from the formats, then the same event spoiled in six ways, each of which the
  // checks must reject.
  function automatic rwb_expect known_event(rwb_model probe);
    rwb_hit hit;
    probe.settings.offset   = 10;
    probe.settings.width_m1 = 3;
    probe.settings.pileup   = 1;
    hit = make_hit(lane_word(3, 100, 'h155, 'h2A), 0, 100, 100);
    probe.add_hit(hit, HIT_NORMAL, 0.0);
    hit = make_hit(lane_word(3, 100, 'h0F0, 'h01), 0, 100, 100);
    probe.add_hit(hit, HIT_NORMAL, 0.0);
    hit = make_hit(lane_word(33, 101, 'h3FF, 'h3F), 1, 101, 101);
    probe.add_hit(hit, HIT_NORMAL, 0.0);
    hit = make_hit(lane_word(160, 103, 'h001, 'h00), 5, 103, 103);
    probe.add_hit(hit, HIT_NORMAL, 0.0);
    hit = make_hit(lane_word(161, 99, 'h002, 'h02), 5, 99, 99);
    probe.add_hit(hit, HIT_NORMAL, 0.0);
    return probe.expect_event(110, 110);
  endfunction

  function automatic int judge(bit [63:0] header, word_queue_t words, bit quiet = 1, int risk_offset = -1,
                               bit risk_uncertain = 0);
    rwb_model      probe;
    rwb_scoreboard judged;
    rwb_expect     entry;
    probe         = new();
    judged        = new();
    judged.quiet  = quiet;
    entry         = known_event(probe);
    if (risk_offset >= 0) begin
      entry.risk[risk_offset]      = 1;
      entry.need_flag[risk_offset] = 1;
      for (int tile = 0; tile < TILES; tile++)
        foreach (entry.hits[tile*MAX_WIDTH + risk_offset][slot])
          entry.hits[tile*MAX_WIDTH + risk_offset][slot].uncertain = risk_uncertain;
    end
    judged.push(entry);
    entry = judged.match(header, 0.0);
    if (entry != null)
      judged.check_event(entry, header, words, 1);
    return judged.error_count;
  endfunction

  function automatic void self_check();
    rwb_model    probe;
    word_queue_t good;
    word_queue_t made;
    word_queue_t bad;
    bit [63:0]   header;
    probe  = new();
    good   = '{64'hC003_3C01_8003_556A, 64'h0000_0000_8121_FFFF, 64'h0000_0000_83A0_0040};
    made   = known_event(probe).exact_words();
    header = {16'd0, 12'd110, 9'd3, 10'd4, 4'b0000, 13'd5};
    if (made != good) begin
      bench_fail("model builds the known event wrongly");
      foreach (made[index])
        $display("  word %0d %h", index, made[index]);
    end
    if (judge(header, good, 0) != 0)
      bench_fail("checks reject the known event");
    bad = good;
    bad[0][62] = 1'b0;
    if (judge(header, bad) == 0)
      bench_fail("checks accept a missing pileup flag");
    bad = good;
    bad[0] = {good[0][31:0], good[0][63:32]};
    if (judge(header, bad) == 0)
      bench_fail("checks accept hits of one lane out of order");
    if (judge({header[63:27], 10'd5, header[16:0]}, good) == 0)
      bench_fail("checks accept a wrong hit count");
    bad = '{good[0], {good[2][31:0], good[1][31:0]}};
    if (judge({header[63:36], 9'd2, header[26:0]}, bad) == 0)
      bench_fail("checks accept a tile part without its half-empty word");
    bad = good;
    bad[2][27:24] = 4'd2;
    if (judge(header, bad) == 0)
      bench_fail("checks accept a wrong crossing offset");
    bad = good;
    bad[2][63:32] = output_hit(lane_word(161, 99, 'h002, 'h02), 3, 0);
    if (judge({header[63:27], 10'd5, header[16:0]}, bad) == 0)
      bench_fail("checks accept a hit from outside the window");

    // tile 2's hit missing from a bin whose previous turn may have been freed late
    bad = '{good[0], good[1]};
    header[35:17] = {9'd2, 10'd3};
    if (judge(header, bad, 1, 3, 0) == 0)
      bench_fail("checks accept a certain hit missing without the bin-lost flag");
    if (judge(header, bad, 1, 3, 1) != 0)
      bench_fail("checks reject an uncertain hit missing without the bin-lost flag");
    header[14] = 1'b1;
    if (judge(header, bad, 1, 3, 0) != 0)
      bench_fail("checks reject a certain hit missing with the bin-lost flag");
    if (bench_errors == 0)
      $display("model self-check passed");
  endfunction

  // DIRECTED CASE PROCESS
  // The directed cases run in a separate process, because the simulator builds each process as one function
  // with every task inlined, and one function for all tests compiles very slowly.
  bit case_start;
  bit case_done;

  initial begin : directed
    case_start = 0;
    case_done  = 0;
    wait (case_start);
    case (test_name)
      "bank_starvation":      test_bank_starvation();
      "bank_overtake":        test_bank_overtake();
      "bank_refusal":         test_bank_refusal();
      "count_jump":           test_count_jump();
      "hit_reset_mid_fifo":   test_hit_reset_mid_fifo();
      "reset_link_mid_event": test_reset_link_mid_event();
      default:                test_reset_core_register();
    endcase
    case_done = 1;
  end

  // MAIN
  initial begin : main
    rst_core_n         = 0;
    rst_hit_n          = 0;
    rst_link_n         = 0;
    rst_bx_n           = 0;
    rst_cfg_n          = 0;
    hit_valid          = 0;
    hit_data           = 0;
    trg_accept         = 0;
    trg_bcr            = 0;
    cfg_req            = 0;
    cfg_write          = 0;
    cfg_addr           = 0;
    cfg_wdata          = 0;
    scan_en            = 0;
    test_mode          = 0;
    scan_in            = 0;
    bench_errors       = 0;
    monitor_on         = 0;
    bench_abs          = 0;
    bench_count        = 0;
    bx_release         = 0;
    bx_armed           = 0;
    bx_preset          = 0;
    enable_state       = ENABLE_OFF;
    traffic_on         = 0;
    hits_blocked       = 0;
    hits_uncertain     = 0;
    lanes_full         = 0;
    channel_span       = 32;
    error_rate         = 0;
    late_rate          = 0;
    hits_skipped       = 0;
    triggers_uncertain = 0;
    triggers_closed    = 0;
    triggers_reopening = 0;
    restart_open       = 0;
    restart_triggers   = 0;
    content_uncertain  = 0;
    queue_risk         = 0;
    cfg_ack_rise       = 0.0;
    link_zone          = 0;
    auto_spacing       = 0;
    recycled_below     = -1000000;
    lost_certain       = 0;
    link_in_event      = 0;
    link_entry         = null;
    link_cut_allowed   = 0;
    link_core_cut      = 0;
    link_after_release = 0;
    core_reset_fall    = 0.0;
    last_header        = 0.0;
    build_sum          = 0;
    build_count        = 0;
    cfg_ack_seen       = 0;
    cfg_req_seen       = 0;
    cfg_rdata_seen     = 0;
    cfg_access_write   = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate[lane]           = 0;
      forced_hits[lane]    = 0;
      forced_dropped[lane] = 0;
    end
    #0.5;
    random = new(seed);
    self_check();
    power_up();

    case (test_name)
      "basic":          test_basic();
      "workload":       test_workload();
      "overlap":        test_overlap();
      "limits":         test_limits();
      "ring":           test_ring();
      "registers":      test_registers();
      "bcr":            test_bcr();
      "phase":          test_phase();
      "reset_alone":    test_reset_alone();
      "reset_sweep":    test_reset_sweep();
      "reset_together": test_reset_together();
      "bank_starvation", "bank_overtake", "bank_refusal", "count_jump", "hit_reset_mid_fifo", "reset_link_mid_event", "reset_core_register": begin
        case_start = 1;
        wait (case_done);
      end
      "offset_bound": begin
        offset_start = 1;
        wait (offset_done);
      end
      "link_phase", "reset_core_mid_window": begin
        review_start = 1;
        wait (review_done);
      end
      default:          bench_fail({"unknown test ", test_name});
    endcase

    check_counters();
    if (hits_skipped > 0)
      $display("note: %0d planned hits found no lane slot in time and were not sent", hits_skipped);
    $display("%0d events checked, %0d with bins at risk, flags overflow %0d, lost trigger %0d, bin lost %0d, stale %0d",
             board.events_seen, board.risk_events, board.flagged[0], board.flagged[1], board.flagged[2], board.flagged[3]);
    $display("%0.1f us simulated", $realtime / 1000.0);
    if (bench_errors == 0 && board.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d bench errors, %0d event errors", bench_errors, board.error_count);
    $finish;
  end

endmodule
