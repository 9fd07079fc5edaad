module rwb_port_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  WINDOWS     = rwb_pkg::WINDOWS;
  localparam int  LANE_COUNT  = 8;
  localparam int  TILE_COUNT  = 4;
  localparam int  SLOT_COUNT  = 8;
  localparam int  MAX_WIDTH   = 16;
  localparam int  RING_WORDS  = 512;
  localparam int  CROSSINGS   = 1 << 16;     // bench crossings kept, far more than any case runs
  localparam real NEVER       = 1.0e30;

  localparam real CORE_PERIOD = 7.8125;
  localparam real HIT_PERIOD  = 12.5;
  localparam real LINK_PERIOD = 12.5;
  localparam real BX_PERIOD   = 25.0;
  localparam real CFG_PERIOD  = 100.0;

  localparam int REG_ID            = 0;
  localparam int REG_CONTROL       = 1;
  localparam int REG_OFFSET        = 2;
  localparam int REG_WIDTH         = 3;
  localparam int REG_ACCEPT        = 4;
  localparam int REG_STATUS        = 7;
  localparam int REG_TRIGGERS      = 8;
  localparam int REG_TRIGGERS_LOST = 9;
  localparam int REG_EVENTS        = 10;
  localparam int REG_LINK_DROPPED  = 12;
  localparam int REG_TILE_BASE     = 16;

  // PORTS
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (23'h0),
    .scan_out   (scan_out)
  );

  // One window per trigger sent while triggers were enabled, in trigger order.
  class window_record;
    int        trigger_abs;              // bench crossing of the accept
    int        trigger_count;            // bx_count of the accept
    int        first_abs;
    int        width;
    int        epoch;                    // core resets before the trigger
    bit        seen;                     // its header reached the link
    bit        whole;
    bit        all_hits;                 // every hit sent to its bins arrived
    bit [63:0] header;
    int        stream_index;             // link words before its header since the last core reset
    real       header_time;
  endclass

  // SETTINGS AND STATE
  string         case_name;
  int            seed;
  int unsigned   random_state;
  int            errors;
  string         first_error;
  int            notes_flagged_full;     // events with every hit and bin-lost whose bins may have been held

  int            offset;
  int            width_m1;
  int            lead_low;               // lowest lead of a hit, crossing minus bench count
  int            reg_offset;             // register values as written
  int            reg_width;
  int            reg_accept;

  int            bench_abs;              // clk_bx cycles since time 0
  int            bench_count;            // copy of bx_count
  bit [2:0]      bx_running;
  real           crossing_time [CROSSINGS];

  bit            hits_on;
  bit            lanes_full;
  int            lane_plan [LANE_COUNT][$];
  int            lane_serial [LANE_COUNT];
  int            hits_unsent;
  int            sent_hits [int];        // crossing * 4 + tile
  bit            sent_words [longint];   // crossing << 32 | lane word

  bit            triggers_on;
  int            trigger_plan [$];
  window_record  windows [$];
  int            round;
  int            epoch;

  bit            monitor_on;
  bit            in_event;
  bit            cut_allowed;
  bit [63:0]     link_header;
  logic [63:0]   link_words [$];
  window_record  link_window;
  int            link_quiet;             // clk_link edges since rst_link_n was last seen low
  int            stream_words;           // link words since the last core reset
  int            words_total;
  real           link_time [$];          // time of each link word since the last core reset
  int            last_event_number;
  real           core_fall;
  real           last_word_time;

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // CHECKS
  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $error("%0.1f ns %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin : clocks
    real phase [4];
    clk_core = 0;
    clk_hit  = 0;
    clk_link = 0;
    clk_bx   = 0;
    clk_cfg  = 0;
    seed     = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    phase[0] = random_below(1000) * HIT_PERIOD / 1000.0;
    phase[1] = random_below(1000) * LINK_PERIOD / 1000.0;
    phase[2] = random_below(1000) * BX_PERIOD / 1000.0;
    phase[3] = random_below(1000) * CFG_PERIOD / 1000.0;
    fork
      forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      begin
        #(phase[0]);
        forever #(HIT_PERIOD / 2.0) clk_hit = ~clk_hit;
      end
      begin
        #(phase[1]);
        forever #(LINK_PERIOD / 2.0) clk_link = ~clk_link;
      end
      begin
        #(phase[2]);
        forever #(BX_PERIOD / 2.0) clk_bx = ~clk_bx;
      end
      begin
        #(phase[3]);
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
    join
  end

  // CROSSING COPY
  // bx_count is 0 in the cycle that ends with the trigger receiver's release and in the one after it, which is
  // two edges of the pin synchronizer and one of the receiver's registered reset after the pin rises.
  always @(negedge rst_bx_n) begin
    bx_running  = 3'b000;
    bench_count = 0;
  end

  always @(posedge clk_bx) begin
    bit running;
    running     = bx_running[2];
    bx_running  = {bx_running[1:0], rst_bx_n === 1'b1};
    bench_count = running ? (bench_count + 1) & 16'hFFFF : 0;
    bench_abs++;
    crossing_time[bench_abs] = $realtime;
  end

  function automatic int count_of(int abs);
    return (bench_count + abs - bench_abs) & 16'hFFFF;
  endfunction

  function automatic real time_of(int abs);
    if (abs < 0)
      return 0.0;
    if (abs > bench_abs)
      return NEVER;
    return crossing_time[abs];
  endfunction

  // HIT DRIVER
  // The lane word carries the crossing field again in the low arrival-time bits and a lane serial in the rest, so
  // that every output hit can be traced to the hit sent.
  function automatic logic [31:0] lane_word(int lane, int target);
    logic [7:0] serial;
    logic [7:0] crossing;
    serial   = lane_serial[lane][7:0];
    crossing = count_of(target) & 8'hFF;
    lane_serial[lane]++;
    return {8'(32 * lane + serial[4:0]), crossing, serial[1:0], crossing, serial[7:2]};
  endfunction

  function automatic void record_hit(int lane, int target, logic [31:0] word);
    int key;
    key = target * 4 + lane / 2;
    if (sent_hits.exists(key))
      sent_hits[key]++;
    else
      sent_hits[key] = 1;
    sent_words[(longint'(target) << 32) | longint'(word)] = 1;
  endfunction

  function automatic bit tile_full(int target, int tile);
    int key;
    key = target * 4 + tile;
    return sent_hits.exists(key) && sent_hits[key] >= SLOT_COUNT;
  endfunction

  always @(negedge clk_hit) begin
    logic [7:0]   valid;
    logic [255:0] data;
    valid = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int target;
      bit send;
      send = 0;
      target = 0;
      data[32*lane +: 32] = random_next();
      // A full lane takes a random lead, moved to the oldest bin with room when the tile has sent 8 hits to that
      // bin, so that no bin overflows and every event can hold every hit sent to it.
      if (hits_on && lanes_full) begin
        target = bench_abs + random_range(lead_low, 0);
        for (int lead = lead_low; lead <= 0 && tile_full(target, lane / 2); lead++)
          target = bench_abs + lead;
        send = !tile_full(target, lane / 2);
      end
      else if (hits_on) begin
        while (lane_plan[lane].size() > 0 && lane_plan[lane][0] - bench_abs < lead_low) begin
          void'(lane_plan[lane].pop_front());
          hits_unsent++;
        end
        if (lane_plan[lane].size() > 0 && lane_plan[lane][0] <= bench_abs) begin
          target = lane_plan[lane].pop_front();
          send   = 1;
        end
      end
      if (send) begin
        logic [31:0] word;
        word = lane_word(lane, target);
        record_hit(lane, target, word);
        valid[lane]         = 1'b1;
        data[32*lane +: 32] = word;
      end
    end
    hit_valid = valid;
    hit_data  = data;
  end

  // Split each tile's hits of each bin of a coming window over its two lanes.
  function automatic void plan_window(int trigger_abs, int low, int high);
    int first;
    first = trigger_abs - offset;
    for (int bin = 0; bin <= width_m1; bin++)
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        int hits;
        int even;
        hits = random_range(low, high);
        even = hits / 2 + ((hits % 2 == 1 && random_below(2) == 1) ? 1 : 0);
        repeat (even)
          lane_plan[2*tile].push_back(first + bin);
        repeat (hits - even)
          lane_plan[2*tile + 1].push_back(first + bin);
      end
  endfunction

  // TRIGGER DRIVER
  always @(negedge clk_bx) begin
    bit accept;
    accept = 0;
    while (trigger_plan.size() > 0 && trigger_plan[0] < bench_abs)
      void'(trigger_plan.pop_front());
    if (trigger_plan.size() > 0 && trigger_plan[0] == bench_abs) begin
      void'(trigger_plan.pop_front());
      accept = 1;
      if (triggers_on) begin
        window_record window;
        window               = new();
        window.trigger_abs   = bench_abs;
        window.trigger_count = bench_count;
        window.first_abs     = bench_abs - offset;
        window.width         = width_m1 + 1;
        window.epoch         = epoch;
        windows.push_back(window);
      end
    end
    trg_accept = accept;
    trg_bcr    = 1'b0;
  end

  // LINK MONITOR
  // The link is sampled at the edge that ends each word's cycle, which is where the block counts a word as sent.
  always @(posedge clk_link) begin
    if (rst_link_n !== 1'b1)
      link_quiet = 0;
    else if (link_quiet < 3)
      link_quiet++;
    if (monitor_on)
      link_sample();
  end

  always @(negedge rst_link_n) begin
    if (in_event) begin
      cut_allowed = 1;
      close_event(0);
    end
  end

  always @(negedge rst_core_n) begin
    core_fall = $realtime;
    if (in_event)
      cut_allowed = 1;
  end

  function automatic void link_sample();
    if (link_valid !== 1'b1 && link_valid !== 1'b0) begin
      fail("link_valid unknown");
      return;
    end
    if (link_valid !== 1'b1)
      return;
    if (link_quiet <= 2)
      fail("link word while rst_link_n is asserted or within two cycles of its release");
    if (rst_core_n !== 1'b1 && $realtime - core_fall > 8.0 * LINK_PERIOD)
      fail("link word more than 8 clk_link cycles into a core reset");
    link_time.push_back($realtime);
    stream_words++;
    words_total++;
    last_word_time = $realtime;
    if (link_first === 1'b1) begin
      if (in_event)
        close_event(0);
      open_event(link_data);
    end
    else if (link_first !== 1'b0)
      fail("link_first unknown with link_valid");
    else if (!in_event)
      fail($sformatf("data word %h outside an event", link_data));
    else begin
      link_words.push_back(link_data);
      if (link_words.size() == int'(link_header[35:27]))
        close_event(1);
    end
  endfunction

  function automatic void open_event(logic [63:0] header);
    int number;
    link_header = header;
    link_words.delete();
    in_event    = 1;
    cut_allowed = 0;
    link_window = null;
    number      = header[63:48];
    if (number <= last_event_number)
      fail($sformatf("event number %0d after %0d", number, last_event_number));
    last_event_number = number;
    // The trigger crossing has 12 bits, so only triggers of the last 2,048 crossings can match.
    foreach (windows[index])
      if (windows[index].epoch == epoch && !windows[index].seen && bench_abs - windows[index].trigger_abs < 2048
          && windows[index].trigger_count[11:0] == header[47:36]) begin
        link_window = windows[index];
        break;
      end
    if (link_window == null)
      fail($sformatf("event %0d for trigger crossing %0d, which no trigger sent", number, header[47:36]));
    else begin
      link_window.seen         = 1;
      link_window.header       = header;
      link_window.header_time  = $realtime;
      link_window.stream_index = stream_words - 1;
    end
    if (header[35:27] == 0)
      close_event(1);
  endfunction

  function automatic void close_event(bit whole);
    in_event = 0;
    if (link_window != null) begin
      link_window.whole = whole;
    end
    if (!whole && !cut_allowed)
      fail($sformatf("event %0d ends after %0d of %0d data words with no reset", link_header[63:48],
                     link_words.size(), link_header[35:27]));
    if (whole)
      check_event();
  endfunction

  // EVENT CHECKS
  // The layout is judged from the formats alone, and each hit is traced to the hits sent to its bin.
  function automatic void check_event();
    int         number;
    int         hits;
    int         tile_hits [TILE_COUNT];
    int         arrived [TILE_COUNT * MAX_WIDTH];
    int         tile_now;
    int         bin_now;
    bit         part_closed;
    int         words_needed;
    bit         short;
    int         sent_total;
    int         width;
    bit         seen_word [longint];
    number = link_header[63:48];
    hits   = 0;
    width  = (link_window != null) ? link_window.width : MAX_WIDTH;
    foreach (tile_hits[tile])
      tile_hits[tile] = 0;
    foreach (arrived[index])
      arrived[index] = 0;
    tile_now    = -1;
    bin_now     = 0;
    part_closed = 0;

    foreach (link_words[index]) begin
      logic [31:0] half [2];
      half[0] = link_words[index][31:0];
      half[1] = link_words[index][63:32];
      if (half[0][31] !== 1'b1)
        fail($sformatf("event %0d data word %0d has no first hit: %h", number, index, link_words[index]));
      if (half[1][31] !== 1'b1 && half[1] !== 32'h0)
        fail($sformatf("event %0d data word %0d has a second half %h without its valid bit", number, index, half[1]));
      for (int slot = 0; slot < 2; slot++) begin
        logic [31:0] hit;
        int          tile;
        int          bin;
        hit = half[slot];
        if (hit[31] !== 1'b1)
          continue;
        hits++;
        tile = hit[23:22];
        bin  = hit[27:24];
        if (hit[29:28] != 2'b00)
          fail($sformatf("event %0d hit %h has bits 29:28 set", number, hit));
        if (tile < tile_now)
          fail($sformatf("event %0d has words of tile %0d after tile %0d", number, tile, tile_now));
        else if (tile > tile_now) begin
          if (slot == 1)
            fail($sformatf("event %0d data word %0d holds hits of tiles %0d and %0d", number, index, tile_now, tile));
          tile_now    = tile;
          bin_now     = 0;
          part_closed = 0;
        end
        else if (part_closed)
          fail($sformatf("event %0d tile %0d part goes on after a half-empty word", number, tile));
        if (bin < bin_now)
          fail($sformatf("event %0d tile %0d bin %0d after bin %0d", number, tile, bin, bin_now));
        bin_now = bin;
        tile_hits[tile]++;
        if (bin >= width) begin
          fail($sformatf("event %0d hit %h lies outside its %0d-bin window", number, hit, width));
          continue;
        end
        if (link_window != null) begin
          int          target;
          logic [31:0] word;
          longint      key;
          target = link_window.first_abs + bin;
          word   = {hit[23:16], hit[13:6], hit[15:6], hit[5:0]};
          key    = (longint'(target) << 32) | longint'(word);
          if (hit[13:6] != 8'(count_of(target)))
            fail($sformatf("event %0d hit %h carries crossing %0d, not its bin's %0d", number, hit, hit[13:6],
                           count_of(target) & 8'hFF));
          else if (!sent_words.exists(key))
            fail($sformatf("event %0d hit %h was never sent to bin %0d of its window", number, hit, bin));
          else if (seen_word.exists(key))
            fail($sformatf("event %0d holds hit %h twice", number, hit));
          seen_word[key] = 1;
          arrived[tile * MAX_WIDTH + bin]++;
        end
      end
      if (half[1][31] !== 1'b1)
        part_closed = 1;
    end

    if (hits != int'(link_header[26:17]))
      fail($sformatf("event %0d header counts %0d hits, its data words hold %0d", number, link_header[26:17], hits));
    words_needed = 0;
    foreach (tile_hits[tile])
      words_needed += (tile_hits[tile] + 1) / 2;
    if (words_needed != link_words.size())
      fail($sformatf("event %0d has %0d data words for tile parts of %0d, %0d, %0d and %0d hits", number,
                     link_words.size(), tile_hits[0], tile_hits[1], tile_hits[2], tile_hits[3]));
    if (link_window == null)
      return;

    // Every hit sent to a bin was in its accept range, so one that is missing needs a flag.
    short      = 0;
    sent_total = 0;
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int bin = 0; bin < width; bin++) begin
        int key;
        int sent;
        key  = (link_window.first_abs + bin) * 4 + tile;
        sent = sent_hits.exists(key) ? sent_hits[key] : 0;
        sent_total += sent;
        if (arrived[tile * MAX_WIDTH + bin] < sent)
          short = 1;
      end
    link_window.all_hits = !short;
    if (short && link_header[16] == 0 && link_header[14] == 0 && link_header[13] == 0)
      fail($sformatf("event %0d holds %0d of the %0d hits sent to its bins with overflow, bin-lost and stale clear",
                     number, hits, sent_total));
  endfunction

  // REGISTER PORT
  task automatic register_access(input bit write, input int index, input logic [31:0] data,
                                 output logic [31:0] value);
    int cycles;
    value = 0;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr  = index[7:0];
    cfg_wdata = data;
    cfg_req   = 1;
    cycles    = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 200);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for register %0d", index));
      cfg_req = 0;
      return;
    end
    value   = cfg_rdata;
    cfg_req = 0;
    cycles  = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < 200);
    if (cfg_ack !== 1'b0)
      fail($sformatf("acknowledge of register %0d never fell", index));
    cfg_write = random_next();
    cfg_addr  = random_next();
    cfg_wdata = random_next();
  endtask

  task automatic read_register(input int index, output logic [31:0] value);
    register_access(0, index, 32'h0, value);
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    logic [31:0] value;
    register_access(1, index, data, value);
  endtask

  // The core must take exactly the access that the host drove, so each setting is read back.
  task automatic write_checked(input int index, input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] value;
    write_register(index, data);
    read_register(index, value);
    if ((value & mask) !== (data & mask))
      fail($sformatf("register %0d reads %h after a write of %h", index, value, data));
  endtask

  function automatic bit legal(int new_offset, int new_width_m1, int new_accept);
    return new_width_m1 + 1 + new_accept <= new_offset && new_offset <= 255 - 6 * (new_width_m1 + 1) - rwb_pkg::MARGIN;
  endfunction

  // Write OFFSET, WIDTH and ACCEPT in an order in which every step obeys the refusal rule.
  task automatic configure(int new_offset, int new_width_m1, int new_accept);
    int          order [6][3];
    int          chosen;
    logic [31:0] status;
    order  = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    chosen = -1;
    for (int option = 0; option < 6 && chosen < 0; option++) begin
      int values [3];
      bit steps_legal;
      values      = '{reg_offset, reg_width, reg_accept};
      steps_legal = 1;
      for (int step = 0; step < 3; step++) begin
        values[order[option][step]] = (order[option][step] == 0) ? new_offset :
                                      (order[option][step] == 1) ? new_width_m1 : new_accept;
        steps_legal &= legal(values[0], values[1], values[2]);
      end
      if (steps_legal)
        chosen = option;
    end
    if (chosen < 0) begin
      fail($sformatf("no legal order of writes for OFFSET %0d, WIDTH %0d, ACCEPT %0d", new_offset, new_width_m1,
                     new_accept));
      return;
    end
    for (int step = 0; step < 3; step++)
      case (order[chosen][step])
        0:       write_checked(REG_OFFSET, new_offset, 32'hFF);
        1:       write_checked(REG_WIDTH, new_width_m1, 32'hF);
        default: write_checked(REG_ACCEPT, new_accept, 32'hF);
      endcase
    read_register(REG_STATUS, status);
    if (status[1])
      fail("STATUS[1] shows a refused write after the window settings");
    reg_offset = new_offset;
    reg_width  = new_width_m1;
    reg_accept = new_accept;
    offset     = new_offset;
    width_m1   = new_width_m1;
  endtask

  task automatic set_triggers(bit on);
    if (!on)
      triggers_on = 0;
    write_checked(REG_CONTROL, {31'h0, on}, 32'h1);
    repeat (12)
      @(posedge clk_bx);
    triggers_on = on;
  endtask

  // Wait for the ring restart that follows a core reset to end.
  task automatic wait_restart();
    logic [31:0] status;
    int          polls;
    repeat (12)
      @(posedge clk_bx);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 40);
    if (status[2])
      fail("the ring restart did not end");
  endtask

  // Wait until no trigger or window is in flight and the link has sent every committed word.
  task automatic drain(real limit_us);
    logic [31:0] status;
    real         start;
    start = $realtime;
    do begin
      read_register(REG_STATUS, status);
    end while (status[0] && $realtime - start < limit_us * 1000.0);
    if (status[0])
      fail($sformatf("STATUS[0] still busy %0.1f us into the drain", limit_us));
    do
      @(posedge clk_link);
    while ($realtime - last_word_time < 300.0 * LINK_PERIOD && $realtime - start < limit_us * 1000.0);
    if (in_event)
      close_event(0);
  endtask

  // Wait until the event of window INDEX is on the link with WORDS of its data words sent.
  task automatic wait_on_link(int index, int words, int limit);
    int cycles;
    cycles = 0;
    while (!(windows.size() > index && windows[index].seen && in_event && link_window == windows[index]
             && link_words.size() >= words) && cycles < limit) begin
      @(posedge clk_link);
      cycles++;
      if (windows.size() > index && windows[index].seen && link_window != windows[index])
        break;
    end
    if (!(windows.size() > index && windows[index].seen && link_window == windows[index] && in_event))
      fail($sformatf("round %0d: the chosen event was not on the link when its reset was due", round));
  endtask

  task automatic wait_triggers_sent();
    while (trigger_plan.size() > 0)
      @(posedge clk_bx);
  endtask

  // RESETS
  // A release lands a quarter cycle after an edge of its own clock, so the cycle count after it is exact.
  task automatic pulse_link_reset(real length);
    rst_link_n = 0;
    #(length);
    @(posedge clk_link);
    #(LINK_PERIOD / 4.0);
    rst_link_n = 1;
  endtask

  task automatic pulse_core_reset(real length);
    rst_core_n = 0;
    #(length);
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1;
  endtask

  // After a core reset the event numbers, the link stream and the registers start again.
  function automatic void core_cleared();
    epoch++;
    last_event_number = -1;
    stream_words      = 0;
    link_time.delete();
    trigger_plan.delete();
    triggers_on = 0;
    reg_offset  = 64;
    reg_width   = 7;
    reg_accept  = 4;
  endfunction

  task automatic power_up();
    rst_core_n = 0;
    rst_hit_n  = 0;
    rst_link_n = 0;
    rst_bx_n   = 0;
    rst_cfg_n  = 0;
    #1000;
    monitor_on = 1;
    @(posedge clk_cfg);
    #(CFG_PERIOD / 4.0);
    rst_cfg_n = 1;
    @(posedge clk_bx);
    #(BX_PERIOD / 4.0);
    rst_bx_n = 1;
    @(posedge clk_link);
    #(LINK_PERIOD / 4.0);
    rst_link_n = 1;
    @(posedge clk_hit);
    #(HIT_PERIOD / 4.0);
    rst_hit_n = 1;
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1;
    core_cleared();
    wait_restart();
  endtask

  // COUNTERS
  typedef struct {
    int dropped;
    int events;
    int lost;
    int triggers;
    int words;
    int first_window;
  } marks_t;

  task automatic take_marks(output marks_t marks);
    logic [31:0] value;
    read_register(REG_LINK_DROPPED, value);
    marks.dropped = value;
    read_register(REG_EVENTS, value);
    marks.events = value;
    read_register(REG_TRIGGERS_LOST, value);
    marks.lost = value;
    read_register(REG_TRIGGERS, value);
    marks.triggers     = value;
    marks.words        = words_total;
    marks.first_window = windows.size();
  endtask

  // Words of an event built from every hit sent to its bins, or -1 when a bin got more than it can keep.
  function automatic int planned_size(window_record window);
    int words;
    words = 1;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      int hits;
      hits = 0;
      for (int bin = 0; bin < window.width; bin++) begin
        int key;
        key = (window.first_abs + bin) * 4 + tile;
        if (sent_hits.exists(key)) begin
          if (sent_hits[key] > SLOT_COUNT)
            return -1;
          hits += sent_hits[key];
        end
      end
      words += (hits + 1) / 2;
    end
    return words;
  endfunction

  // LINK_DROPPED must grow by the words committed less the words the link sent. A committed event that never
  // arrived adds the size its hits give, which is known only while no trigger of the round was lost.
  task automatic check_dropped(marks_t opening, string what);
    marks_t closing;
    int     seen_words;
    int     missing_words;
    int     missing;
    int     seen;
    bit     known;
    int     expected;
    take_marks(closing);
    seen_words    = 0;
    missing_words = 0;
    missing       = 0;
    seen          = 0;
    known         = closing.lost == opening.lost;
    for (int index = opening.first_window; index < closing.first_window; index++) begin
      window_record window;
      window = windows[index];
      if (window.seen) begin
        seen++;
        seen_words += 1 + window.header[35:27];
        if (window.whole && !window.all_hits)
          known = 0;
      end
      else begin
        int size;
        size = planned_size(window);
        missing++;
        if (size < 0)
          known = 0;
        else
          missing_words += size;
      end
    end
    if (closing.events - opening.events != seen + missing - (closing.lost - opening.lost))
      fail($sformatf("%s: EVENTS grew by %0d for %0d events seen, %0d missing and %0d triggers lost", what,
                     closing.events - opening.events, seen, missing, closing.lost - opening.lost));
    if (closing.triggers - opening.triggers != closing.first_window - opening.first_window)
      fail($sformatf("%s: TRIGGERS grew by %0d for %0d triggers sent", what, closing.triggers - opening.triggers,
                     closing.first_window - opening.first_window));
    if (known) begin
      expected = seen_words + missing_words - (closing.words - opening.words);
      $display("%s: %0d words committed, %0d arrived, LINK_DROPPED grew by %0d", what, seen_words + missing_words,
               closing.words - opening.words, closing.dropped - opening.dropped);
      if (closing.dropped - opening.dropped != expected)
        fail($sformatf("%s: LINK_DROPPED grew by %0d, but %0d words were committed and %0d arrived", what,
                       closing.dropped - opening.dropped, seen_words + missing_words, closing.words - opening.words));
    end
    else begin
      expected = seen_words - (closing.words - opening.words);
      $display("%s: committed words not known (%0d triggers lost), LINK_DROPPED grew by %0d, at least %0d", what,
               closing.lost - opening.lost, closing.dropped - opening.dropped, expected);
      if (closing.dropped - opening.dropped < expected)
        fail($sformatf("%s: LINK_DROPPED grew by %0d, fewer than the %0d announced words that did not arrive", what,
                       closing.dropped - opening.dropped, expected));
    end
  endtask

  // Late, channel-error and lane FIFO counts must stay 0, since the loss checks take every hit sent as accepted.
  task automatic check_tiles();
    logic [31:0] value;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      for (int counter = 0; counter < 4; counter++) begin
        read_register(REG_TILE_BASE + 8 * tile + counter, value);
        if (value != 0)
          fail($sformatf("tile %0d counter %0d reads %0d", tile, counter, value));
      end
    end
  endtask

  // BIN HOLD BOUNDS
  // A bin-lost flag on an event that holds every hit sent to its bins is legal only when one of its bins was freed
  // into the event's turn so late that hits of that turn could already reach it. The bounds below give the latest
  // time at which each step of a window can have happened, from the pins and the stage counts of the specification,
  // and from them the latest free of each bin. They hold only without link or core resets in the case.
  function automatic void judge_bin_lost();
    real          cycle;
    window_record taken [$];
    real          claim [$];
    real          done [$];
    real          previous_alloc;
    real          previous_start;
    real          latest [WINDOWS];      // latest releases so far, latest first
    real          pass [int];
    int           first_bin;
    int           last_bin;
    int           next;
    real          blocker;
    cycle = CORE_PERIOD;
    foreach (windows[index])
      if (windows[index].seen && windows[index].epoch == epoch)
        taken.push_back(windows[index]);

    previous_alloc = 0.0;
    previous_start = 0.0;
    foreach (latest[index])
      latest[index] = 0.0;
    foreach (taken[k]) begin
      real accepted;
      real claimed;
      real room;
      real allocated;
      real horizon;
      real started;
      real written;
      real released;
      int  needed;
      int  build;

      // A context is free once fewer than WINDOWS older windows are unreleased.
      accepted = time_of(taken[k].trigger_abs + 1) + 8 * cycle;
      claimed  = accepted;
      if (k > 0 && claim[k - 1] + 2 * cycle > claimed)
        claimed = claim[k - 1] + 2 * cycle;
      if (latest[WINDOWS - 1] + 6 * cycle > claimed)
        claimed = latest[WINDOWS - 1] + 6 * cycle;
      claimed += 4 * cycle;
      if (taken[k].header_time < claimed)
        claimed = taken[k].header_time;

      // Allocation waits for the link to have sent all but 512 words before the region's end.
      needed = taken[k].stream_index + 1 + int'(taken[k].header[35:27]) - RING_WORDS;
      room   = (needed <= 0) ? 0.0 : ((needed - 1 < link_time.size()) ? link_time[needed - 1] + 10 * cycle : NEVER);
      allocated = claimed + 18 * cycle;
      if (room > allocated)
        allocated = room;
      if (previous_alloc + 2 * cycle > allocated)
        allocated = previous_alloc + 2 * cycle;
      allocated += 3 * cycle;
      horizon = time_of(taken[k].first_abs + taken[k].width - 1 + offset + 4) + 4 * cycle;
      started = (allocated > horizon) ? allocated : horizon;
      if (previous_start + 2 * cycle > started)
        started = previous_start + 2 * cycle;
      started += 3 * cycle;

      // The merge writes older windows first, so the first write waits at most for their releases.
      written = started + 32 * cycle;
      if (latest[0] + 2 * cycle > written)
        written = latest[0] + 2 * cycle;
      build    = taken[k].header[12:0];
      released = written + (build + 2) * cycle;
      if (taken[k].header_time < released)
        released = taken[k].header_time;
      claim.push_back(claimed);
      done.push_back(released);
      previous_alloc = allocated;
      previous_start = started;
      for (int place = 0; place < WINDOWS; place++)
        if (released > latest[place]) begin
          for (int lower = WINDOWS - 1; lower > place; lower--)
            latest[lower] = latest[lower - 1];
          latest[place] = released;
          break;
        end
    end
    if (taken.size() == 0)
      return;

    // The pass reaches crossing Y once Y + OFFSET < t and every trigger at or below Y + OFFSET has been claimed,
    // and it gets the free port at least every other cycle.
    first_bin = taken[0].first_abs - 300;
    last_bin  = taken[taken.size() - 1].first_abs + MAX_WIDTH;
    next      = 0;
    blocker   = 0.0;
    for (int crossing = first_bin; crossing <= last_bin; crossing++) begin
      real passed;
      while (next < taken.size() && taken[next].trigger_abs <= crossing + offset) begin
        if (claim[next] > blocker)
          blocker = claim[next];
        next++;
      end
      passed = time_of(crossing + offset + 6) + 4 * cycle;
      if (pass.exists(crossing - 1) && pass[crossing - 1] + 2 * cycle > passed)
        passed = pass[crossing - 1] + 2 * cycle;
      if (blocker + 3 * cycle > passed)
        passed = blocker + 3 * cycle;
      pass[crossing] = passed;
    end

    foreach (taken[k]) begin
      bit decided;
      if (!taken[k].whole || !taken[k].all_hits || !taken[k].header[14])
        continue;
      decided = 1;
      for (int bin = 0; bin < taken[k].width && decided; bin++) begin
        int  target;
        real freed;
        target = taken[k].first_abs + bin;
        freed  = pass.exists(target - 256) ? pass[target - 256] : time_of(target - 256 + offset + 6) + 4 * cycle;
        for (int other = 0; other < k; other++) begin
          int distance;
          distance = target - taken[other].first_abs;
          if (distance >= 256 && distance % 256 < taken[other].width && done[other] + 110 * cycle > freed)
            freed = done[other] + 110 * cycle;
        end
        if (freed + 16 * cycle >= time_of(target - 2))
          decided = 0;
      end
      if (decided)
        fail($sformatf("event %0d holds all %0d hits sent to its bins and carries bin-lost, %s",
                       taken[k].header[63:48], taken[k].header[26:17],
                       "although every bin was freed into its turn before its hits could arrive"));
      else
        notes_flagged_full++;
    end
  endfunction

  // Outside the two long cases each round keeps its windows within one turn of the ring and drains before the
  // next, so no bin is held past its next turn and an event with every hit must carry bin-lost clear.
  function automatic void judge_bin_lost_rounds();
    foreach (windows[index])
      if (windows[index].seen && windows[index].whole && windows[index].all_hits && windows[index].header[14])
        fail($sformatf("event %0d holds all %0d hits sent to its bins and carries bin-lost",
                       windows[index].header[63:48], windows[index].header[26:17]));
  endfunction

  // CASE double_link_reset
  // Ten 16-bin windows of 5 to 8 hits a bin in each tile fill the event buffer, and two link resets meet while
  // windows wait for room. The second comes 1 to 12 clk_link cycles after the first is released.
  // Two lanes carry at most 4 hits a crossing for a tile, fewer than the 6.5 a crossing planned here, so hits go
  // out down to the lowest lead that ACCEPT 15 still takes at a lag of one crossing, and those that fall behind
  // it are left out. Each event is judged by the hits actually sent.
  task automatic case_double_link_reset();
    marks_t marks;
    configure(random_range(31, 70), 15, 15);
    lead_low = -16;
    hits_on  = 1;
    for (int delay = 1; delay <= 12; delay++) begin
      int base;
      int victim;
      int cut_after;
      round++;
      take_marks(marks);
      set_triggers(1);
      base = bench_abs + offset + 20;
      for (int index = 0; index < 10; index++) begin
        trigger_plan.push_back(base + 24 * index);
        plan_window(base + 24 * index, 5, 8);
      end

      // first reset while a later event of the round is on the link
      victim    = marks.first_window + random_range(2, 4);
      cut_after = random_range(10, 150);
      wait_on_link(victim, cut_after, 40000);
      #(LINK_PERIOD / 4.0);
      pulse_link_reset(100.0);
      repeat (delay)
        @(posedge clk_link);
      #(LINK_PERIOD / 4.0);
      pulse_link_reset(100.0);

      wait_triggers_sent();
      set_triggers(0);
      drain(300.0);
      check_dropped(marks, $sformatf("double_link_reset round %0d, second reset %0d clk_link cycles after the first",
                                     round, delay));
    end
    hits_on = 0;
    judge_bin_lost_rounds();
  endtask

  // CASE double_link_drop
  // Five 8-bin windows of 16 hits a bin, 65 words each, commit back to back. The link is reset with about 59 words
  // of the first event unsent, and again 4 to 9 clk_link cycles after that release.
  task automatic case_double_link_drop();
    marks_t marks;
    configure(30, 7, 8);
    lead_low = -6;
    hits_on  = 1;
    for (int delay = 4; delay <= 9; delay++) begin
      int base;
      int first;
      int cut_after;
      round++;
      take_marks(marks);
      set_triggers(1);
      base = bench_abs + offset + 20;
      for (int index = 0; index < 5; index++) begin
        trigger_plan.push_back(base + 8 * index);
        plan_window(base + 8 * index, 4, 4);
      end
      first     = marks.first_window;
      cut_after = random_range(4, 7);
      wait_on_link(first, cut_after, 20000);
      #(LINK_PERIOD / 4.0);
      pulse_link_reset(100.0);
      repeat (delay)
        @(posedge clk_link);
      #(LINK_PERIOD / 4.0);
      pulse_link_reset(100.0);

      wait_triggers_sent();
      set_triggers(0);
      drain(100.0);
      check_dropped(marks, $sformatf("double_link_drop round %0d, second reset %0d clk_link cycles after the first",
                                     round, delay));
    end
    hits_on = 0;
    judge_bin_lost_rounds();
  endtask

  // CASE core_then_link_reset
  // Committed events wait for the link when rst_core_n is pulsed for its minimum, and rst_link_n follows 1 to 6
  // clk_link cycles after rst_core_n rises. Nothing commits after the core reset, so LINK_DROPPED must read 0.
  task automatic case_core_then_link_reset();
    logic [31:0] value;
    for (int delay = 1; delay <= 6; delay++) begin
      int base;
      int first;
      round++;
      configure(30, 7, 8);
      lead_low = -6;
      hits_on  = 1;
      set_triggers(1);
      base  = bench_abs + offset + 20;
      first = windows.size();
      for (int index = 0; index < 5; index++) begin
        trigger_plan.push_back(base + 8 * index);
        plan_window(base + 8 * index, 4, 4);
      end
      wait_on_link(first + 1, random_range(2, 40), 20000);
      wait_triggers_sent();
      hits_on = 0;

      #(CORE_PERIOD / 4.0);
      pulse_core_reset(62.5);
      core_cleared();
      repeat (delay)
        @(posedge clk_link);
      #(LINK_PERIOD / 4.0);
      pulse_link_reset(100.0);

      wait_restart();
      repeat (400)
        @(posedge clk_link);
      if (in_event)
        close_event(0);
      read_register(REG_LINK_DROPPED, value);
      $display("core_then_link_reset round %0d, rst_link_n %0d clk_link cycles after rst_core_n: LINK_DROPPED %0d",
               round, delay, value);
      if (value != 0)
        fail($sformatf("core_then_link_reset round %0d: LINK_DROPPED reads %0d with nothing committed since %s",
                       round, value, "the core reset"));
      read_register(REG_EVENTS, value);
      if (value != 0)
        fail($sformatf("core_then_link_reset round %0d: EVENTS reads %0d after the core reset", round, value));
    end
    judge_bin_lost_rounds();
  endtask

  // Counters after a case without resets: nothing dropped, every commit seen, every trigger taken or lost.
  task automatic check_totals();
    logic [31:0] dropped;
    logic [31:0] events;
    logic [31:0] lost;
    logic [31:0] triggers;
    int          seen;
    seen = 0;
    foreach (windows[index])
      if (windows[index].seen)
        seen++;
    read_register(REG_LINK_DROPPED, dropped);
    read_register(REG_EVENTS, events);
    read_register(REG_TRIGGERS_LOST, lost);
    read_register(REG_TRIGGERS, triggers);
    $display("%0d triggers sent, TRIGGERS %0d, EVENTS %0d, TRIGGERS_LOST %0d, LINK_DROPPED %0d, %0d events seen",
             windows.size(), triggers, events, lost, dropped, seen);
    if (dropped != 0)
      fail($sformatf("LINK_DROPPED reads %0d without a link reset", dropped));
    if (events != seen)
      fail($sformatf("EVENTS reads %0d, %0d events reached the link", events, seen));
    if (triggers != windows.size() || triggers != events + lost)
      fail($sformatf("TRIGGERS %0d for %0d sent, EVENTS %0d, TRIGGERS_LOST %0d", triggers, windows.size(), events,
                     lost));
  endtask

  // CASE lag_two_turns
  // At OFFSET 192 the event data outrun the link, so windows wait for room, triggers wait for contexts and the
  // pass of the bins falls more than a turn behind. Every bin of every window is sent 7 or 8 hits in each tile.
  task automatic case_lag_two_turns();
    int base;
    configure(192, 7, 15);
    lead_low = -12;
    hits_on  = 1;
    round++;
    set_triggers(1);
    base = bench_abs + offset + 10;
    for (int trigger = base; trigger < base + 1500; trigger += 24) begin
      trigger_plan.push_back(trigger);
      plan_window(trigger, 7, 8);
    end
    wait_triggers_sent();
    set_triggers(0);
    drain(400.0);
    hits_on = 0;
    check_totals();
    judge_bin_lost();
  endtask

  // CASE deferred_past_turn
  // Every lane sends a hit in every clk_hit cycle and triggers come at random, about 0.03 a crossing, so that
  // windows hold their bins behind a full event buffer past the next pass of those bins. A judged event needs such
  // a bin and a later window on it two turns on, with every hit and with bounds tight enough to decide, and that
  // comes only a few times in 16,000 crossings.
  task automatic case_deferred_past_turn();
    int base;
    configure(22, 12, 8);
    lead_low   = -4;
    round++;
    set_triggers(1);
    hits_on    = 1;
    lanes_full = 1;
    base = bench_abs + 10;
    for (int trigger = base; trigger < base + 16000; trigger++)
      if (random_below(1000) < 30)
        trigger_plan.push_back(trigger);
    wait_triggers_sent();
    repeat (8)
      @(posedge clk_bx);
    lanes_full = 0;
    hits_on    = 0;
    set_triggers(0);
    drain(400.0);
    check_totals();
    judge_bin_lost();
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %0.1f us", limit_us));
    $display("FAIL case %s: %s", case_name, first_error);
    $display("BENCH FAIL");
    $finish;
  end

  // CASE PROCESSES
  // Each case runs in a process of its own, which keeps the simulator's build of each process small.
  bit case_go;
  bit case_done;

  initial begin
    wait (case_go);
    if (case_name == "double_link_reset") begin
      case_double_link_reset();
      case_done = 1;
    end
  end

  initial begin
    wait (case_go);
    if (case_name == "double_link_drop") begin
      case_double_link_drop();
      case_done = 1;
    end
  end

  initial begin
    wait (case_go);
    if (case_name == "core_then_link_reset") begin
      case_core_then_link_reset();
      case_done = 1;
    end
  end

  initial begin
    wait (case_go);
    if (case_name == "lag_two_turns") begin
      case_lag_two_turns();
      case_done = 1;
    end
  end

  initial begin
    wait (case_go);
    if (case_name == "deferred_past_turn") begin
      case_deferred_past_turn();
      case_done = 1;
    end
  end

  // MAIN
  initial begin : main
    int seen;
    int flagged [4];
    int smallest;
    int largest;
    hit_valid         = '0;
    hit_data          = '0;
    trg_accept        = 0;
    trg_bcr           = 0;
    cfg_req           = 0;
    cfg_write         = 0;
    cfg_addr          = 0;
    cfg_wdata         = 0;
    errors            = 0;
    first_error       = "";
    notes_flagged_full = 0;
    bench_abs         = 0;
    bench_count       = 0;
    bx_running        = 0;
    hits_on           = 0;
    lanes_full        = 0;
    hits_unsent       = 0;
    triggers_on       = 0;
    round             = 0;
    epoch             = 0;
    monitor_on        = 0;
    in_event          = 0;
    cut_allowed       = 0;
    link_quiet        = 0;
    stream_words      = 0;
    words_total       = 0;
    last_event_number = -1;
    core_fall         = 0.0;
    last_word_time    = 0.0;
    offset            = 64;
    width_m1          = 7;
    lead_low          = -2;
    case_go           = 0;
    case_done         = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_serial[lane] = lane * 37;
    case_name = "";
    void'($value$plusargs("case=%s", case_name));

    // Assertions in the design wait until every domain has seen its reset.
    $assertoff(0, dut);
    #0.5;
    fork
      begin
        #(5.0 * CFG_PERIOD);
        $asserton(0, dut);
      end
    join_none
    power_up();

    if (case_name != "double_link_reset" && case_name != "double_link_drop" && case_name != "core_then_link_reset"
        && case_name != "lag_two_turns" && case_name != "deferred_past_turn")
      fail({"unknown case '", case_name, "'"});
    else begin
      case_go = 1;
      wait (case_done);
      check_tiles();
    end

    seen     = 0;
    smallest = 0;
    largest  = 0;
    foreach (flagged[index])
      flagged[index] = 0;
    foreach (windows[index])
      if (windows[index].seen) begin
        int words;
        words = 1 + windows[index].header[35:27];
        if (seen == 0 || words < smallest)
          smallest = words;
        if (words > largest)
          largest = words;
        seen++;
        flagged[0] += windows[index].header[16];
        flagged[1] += windows[index].header[15];
        flagged[2] += windows[index].header[14];
        flagged[3] += windows[index].header[13];
      end
    $display("%0d triggers, %0d events seen of %0d to %0d words", windows.size(), seen, smallest, largest);
    $display("flags overflow %0d, lost trigger %0d, bin lost %0d, stale %0d", flagged[0], flagged[1], flagged[2],
             flagged[3]);
    if (notes_flagged_full > 0)
      $display("note: %0d events hold every hit with bin-lost set, but a bin of each may have been held into %s",
               notes_flagged_full, "their turn");
    if (hits_unsent > 0)
      $display("note: %0d planned hits found no lane cycle in time and were not sent", hits_unsent);
    $display("%0.1f us simulated, %0d link words", $realtime / 1000.0, words_total);
    if (errors == 0) begin
      $display("PASS case %s", case_name);
      $display("BENCH PASS");
    end
    else begin
      $display("FAIL case %s: %s (%0d failed checks)", case_name, first_error, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
