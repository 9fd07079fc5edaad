package rwb_model;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam int REG_ID            = 0;
  localparam int REG_CONTROL       = 1;
  localparam int REG_OFFSET        = 2;
  localparam int REG_WIDTH         = 3;
  localparam int REG_ACCEPT        = 4;
  localparam int REG_PILEUP        = 5;
  localparam int REG_BCR_PRESET    = 6;
  localparam int REG_STATUS        = 7;
  localparam int REG_TRIGGERS      = 8;
  localparam int REG_TRIGGERS_LOST = 9;
  localparam int REG_EVENTS        = 10;
  localparam int REG_BCR_PULSES    = 11;
  localparam int REG_LINK_DROPPED  = 12;
  localparam int REG_CROSSING      = 13;
  localparam int REG_TILE_BASE     = 16;

  localparam bit [31:0] ID_VALUE = 32'h4C4E5257;

  // SIZES
  localparam int TILES       = 4;
  localparam int LANES       = 8;
  localparam int SLOTS       = 8;
  localparam int MAX_WIDTH   = 16;
  localparam int MARGIN      = 15;
  localparam int AHEAD       = 3;
  localparam int COUNTER_MAX = 65535;
  localparam int BUILD_MAX   = 8191;

  // TILE COUNTERS
  localparam int STAT_CHANNEL_LANE0 = 0;
  localparam int STAT_CHANNEL_LANE1 = 1;
  localparam int STAT_FIFO_DROP     = 2;
  localparam int STAT_LATE          = 3;
  localparam int STAT_OVERFLOW      = 4;
  localparam int STAT_LOST          = 5;
  localparam int STAT_STORED        = 6;
  localparam int STAT_BINS_READ     = 7;

  typedef enum int {
    HIT_NORMAL,
    HIT_LATE,
    HIT_CHANNEL
  } hit_kind_t;

  typedef enum int {
    ENTRY_EVENT,
    ENTRY_RESET     // core reset: event numbers start again at 0
  } entry_kind_t;

  typedef bit [63:0] word_queue_t[$];

  // FIELD HELPERS
  function automatic bit [31:0] lane_word(int channel, int crossing, int arrival, int tot);
    bit [31:0] word;
    word[31:24] = channel[7:0];
    word[23:16] = crossing[7:0];
    word[15:6]  = arrival[9:0];
    word[5:0]   = tot[5:0];
    return word;
  endfunction

  function automatic bit [31:0] output_hit(bit [31:0] lane, int offset, bit pileup);
    bit [31:0] word;
    word        = '0;
    word[31]    = 1'b1;
    word[30]    = pileup;
    word[27:24] = offset[3:0];
    word[23:16] = lane[31:24];
    word[15:0]  = lane[15:0];
    return word;
  endfunction

  function automatic int saturate(int value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  // RANDOM NUMBERS
  // The bench's generator, so that every simulator draws the same stimulus from one seed.
  class rwb_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // SETTINGS
  class rwb_settings;
    int offset;
    int width_m1;
    int accept;
    int pileup;
    int bcr_preset;

    function new();
      defaults();
    endfunction

    function void defaults();
      offset     = 64;
      width_m1   = 7;
      accept     = 4;
      pileup     = 2;
      bcr_preset = 0;
    endfunction

    function int width();
      return width_m1 + 1;
    endfunction

    // Largest OFFSET taken at this width: 255 - 6 W - MARGIN.
    static function int upper(int width_m1);
      return 255 - 6 * (width_m1 + 1) - MARGIN;
    endfunction

    static function bit legal(int offset, int width_m1, int accept);
      return (width_m1 + 1 + accept <= offset) && (offset <= upper(width_m1));
    endfunction

    function rwb_settings copy();
      rwb_settings other;
      other            = new();
      other.offset     = offset;
      other.width_m1   = width_m1;
      other.accept     = accept;
      other.pileup     = pileup;
      other.bcr_preset = bcr_preset;
      return other;
    endfunction
  endclass

  // ONE HIT AS DRIVEN
  class rwb_hit;
    bit [31:0] word;
    int        lane;
    int        crossing;   // count value of its bin's crossing
    int        abs;        // bench crossing number of the same crossing
    bit        uncertain;  // sent where its fate depends on timing
    hit_kind_t kind;
    int        epoch;      // ring restarts before it
    real       sent;       // ns

    function new(bit [31:0] word, int lane, int crossing, int abs, bit uncertain);
      this.word      = word;
      this.lane      = lane;
      this.crossing  = crossing & 16'hFFFF;
      this.abs       = abs;
      this.uncertain = uncertain;
      this.kind      = HIT_NORMAL;
      this.epoch     = 0;
      this.sent      = 0;
    endfunction

    function int tile();
      return lane / 2;
    endfunction

    function bit [23:0] payload();
      return {word[31:24], word[15:0]};
    endfunction
  endclass

  // Hits are made through this function, because a function call written straight into the arguments of
  // new() arrives as 0 in Verilator 5.046.
  function automatic rwb_hit make_hit(bit [31:0] word, int lane, int crossing, int abs);
    rwb_hit hit;
    hit = new(word, lane, crossing, abs, 0);
    return hit;
  endfunction

  // EXPECTED RANGE OF ONE COUNTER
  class rwb_range;
    int low;
    int high;

    function new(int low, int high);
      this.low  = saturate(low);
      this.high = saturate(high);
    endfunction

    function bit holds(int value);
      return value >= low && value <= high;
    endfunction

    function string show();
      if (low == high)
        return $sformatf("%0d", low);
      return $sformatf("%0d..%0d", low, high);
    endfunction
  endclass

  // ONE EXPECTED EVENT OR MARKER
  class rwb_expect;
    entry_kind_t kind;
    int          trigger;       // count value of the accept
    int          trigger_abs;
    real         trigger_time;  // ns, start of the accept's crossing
    int          first;         // count value of the first crossing
    int          first_abs;
    int          width;
    int          pileup;
    rwb_hit      hits[TILES*MAX_WIDTH][$];  // index tile*16 + offset, in send order
    bit          risk[MAX_WIDTH];           // bin may have lost hits or be stale
    bit          need_flag[MAX_WIDTH];      // and must then carry the lost or stale flag
    bit          lost_allowed[MAX_WIDTH];   // lost flag allowed with nothing missing
    bit          optional;                  // trigger may have been lost
    bit          untaken;                   // the accept itself may not have been taken
    bit          droppable;                 // event may be dropped or cut at the link
    bit          crowded;                   // trigger may have waited for a context
    bit          lost;                      // skipped as a lost trigger
    bit          seen;
    bit          cut;                       // seen, but the link stopped inside it
    real         header_time;  // ns
    int          data_words;                // from the header that was seen
    int          build_time;                // core cycles, from the same header
    bit          lost_flag;                 // lost-trigger flag of the header
    bit          measure;                   // isolated event of the workload
    int          recycled;                  // bins at or below this crossing were freed under a lower OFFSET
    int          delivered[TILES*MAX_WIDTH];  // hits received per bin
    bit          lost_required;             // a hit of the window was dropped in a restart

    function new(entry_kind_t kind);
      this.kind   = kind;
      optional    = 0;
      untaken     = 0;
      droppable   = 0;
      crowded     = 0;
      lost        = 0;
      seen        = 0;
      cut         = 0;
      header_time  = 0;
      trigger_time = 0;
      data_words   = 0;
      build_time   = 0;
      lost_flag    = 0;
      measure      = 0;
      recycled     = -1000000;
      lost_required = 0;
      foreach (delivered[index])
        delivered[index] = 0;
      foreach (risk[offset]) begin
        risk[offset]         = 0;
        need_flag[offset]    = 0;
        lost_allowed[offset] = 0;
      end
    endfunction

    function int expected_hits(int tile, int offset);
      return hits[tile*MAX_WIDTH + offset].size();
    endfunction

    function bit any_risk();
      for (int offset = 0; offset < width; offset++)
        if (risk[offset])
          return 1;
      return 0;
    endfunction

    // Exact words when no bin is at risk and no bin overflows, used by the self-check.
    function word_queue_t exact_words();
      word_queue_t words;
      bit [31:0]   pending;
      bit          holding;
      int          last_seen[int];
      for (int tile = 0; tile < TILES; tile++) begin
        holding = 0;
        last_seen.delete();
        for (int offset = 0; offset < width; offset++) begin
          for (int index = 0; index < hits[tile*MAX_WIDTH + offset].size(); index++) begin
            rwb_hit    hit;
            bit        pileup_flag;
            bit [31:0] word;
            int        channel;
            hit         = hits[tile*MAX_WIDTH + offset][index];
            channel     = hit.word[31:24];
            pileup_flag = last_seen.exists(channel) && (offset - last_seen[channel] <= pileup);
            last_seen[channel] = offset;
            word        = output_hit(hit.word, offset, pileup_flag);
            if (holding) begin
              words.push_back({word, pending});
              holding = 0;
            end
            else begin
              pending = word;
              holding = 1;
            end
          end
        end
        if (holding)
          words.push_back({32'h0, pending});
      end
      return words;
    endfunction
  endclass

  // HIT STORE AND COUNTERS
  class rwb_model;
    rwb_settings settings;
    rwb_hit      store[int][$];   // key tile*65536 + crossing, hits in send order
    rwb_hit      history[$];      // every hit since the last core reset
    int          epoch;

    int triggers;
    int triggers_uncertain;
    int bcr_pulses;
    int bcr_uncertain;

    function new();
      settings = new();
      epoch    = 0;
      core_reset();
    endfunction

    // Core reset: counters, settings and bins are all cleared.
    function void core_reset();
      store.delete();
      history.delete();
      epoch++;
      settings.defaults();
      triggers           = 0;
      triggers_uncertain = 0;
      bcr_pulses         = 0;
      bcr_uncertain      = 0;
    endfunction

    // Ring restart: every bin is freed, so no stored hit survives.
    function void restart();
      store.delete();
      epoch++;
    endfunction

    function void add_hit(rwb_hit hit, hit_kind_t kind, real now);
      hit.kind  = kind;
      hit.epoch = epoch;
      hit.sent  = now;
      history.push_back(hit);
      if (kind == HIT_NORMAL)
        store[hit.tile()*65536 + hit.crossing].push_back(hit);
    endfunction

    // Hits sent since a time may still have been in flight when a reset hit them.
    function void mark_uncertain(real since);
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].sent < since)
          break;
        history[index].uncertain = 1;
      end
    endfunction

    function rwb_expect expect_event(int trigger, int trigger_abs);
      rwb_expect event_expect;
      event_expect             = new(ENTRY_EVENT);
      event_expect.trigger     = trigger & 16'hFFFF;
      event_expect.trigger_abs = trigger_abs;
      event_expect.first       = (trigger - settings.offset) & 16'hFFFF;
      event_expect.first_abs   = trigger_abs - settings.offset;
      event_expect.width       = settings.width();
      event_expect.pileup      = settings.pileup;
      for (int tile = 0; tile < TILES; tile++)
        for (int offset = 0; offset < event_expect.width; offset++) begin
          int key;
          key = tile*65536 + ((event_expect.first + offset) & 16'hFFFF);
          if (store.exists(key))
            for (int index = 0; index < store[key].size(); index++)
              event_expect.hits[tile*MAX_WIDTH + offset].push_back(store[key][index]);
        end
      return event_expect;
    endfunction
  endclass

  // A TRIGGER LOSS AND WHEN IT CAN HAVE HAPPENED
  class rwb_loss;
    real low;    // ns
    real high;
    bit  certain;

    function new(real low, real high, bit certain);
      this.low     = low;
      this.high    = high;
      this.certain = certain;
    endfunction
  endclass

  // EVENT CHECKS AND EVENT ORDER
  class rwb_scoreboard;
    rwb_expect entries[$];      // in trigger order, not yet matched
    rwb_expect history[$];      // every event entry since the last core reset, matched or not
    rwb_loss   losses[$];       // since the last core reset
    string     errors[$];
    int        error_count;
    int        events_seen;
    int        last_number;     // -1 after a core reset
    real       last_trigger;    // trigger time of the last event seen, or the core reset
    int        skipped_lost;    // entries skipped as lost triggers
    int        skipped_either;  // entries skipped that may be lost or dropped
    int        skipped_dropped; // entries skipped that could only be dropped
    int        words_cut;       // words of seen events that never arrived
    int        risk_events;     // events checked with some bin at risk
    int        flagged[4];      // events with overflow, lost trigger, bin lost and stale set
    bit        quiet;

    function new();
      error_count  = 0;
      events_seen  = 0;
      risk_events  = 0;
      foreach (flagged[index])
        flagged[index] = 0;
      quiet        = 0;
      reset_counts(0);
    endfunction

    function void reset_counts(real now);
      last_number     = -1;
      last_trigger    = now;
      skipped_lost    = 0;
      skipped_either  = 0;
      skipped_dropped = 0;
      words_cut       = 0;
      history.delete();
      losses.delete();
    endfunction

    function void add_loss(real low, real high, bit certain);
      rwb_loss loss;
      loss = new(low, high, certain);
      losses.push_back(loss);
    endfunction

    function void fail(string message);
      error_count++;
      if (errors.size() < 40)
        errors.push_back(message);
      if (!quiet && error_count <= 40)
        $display("BENCH ERROR %0.1f ns %s", $realtime, message);
    endfunction

    function void push(rwb_expect entry);
      entries.push_back(entry);
      if (entry.kind == ENTRY_EVENT)
        history.push_back(entry);
    endfunction

    // Every event not yet on the link may now be cut or dropped there.
    function void make_droppable();
      foreach (entries[index])
        if (entries[index].kind == ENTRY_EVENT)
          entries[index].droppable = 1;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (entries[index])
        if (entries[index].kind == ENTRY_EVENT)
          count++;
      return count;
    endfunction

    function int mandatory_left();
      int count;
      count = 0;
      foreach (entries[index])
        if (entries[index].kind == ENTRY_EVENT && !entries[index].optional && !entries[index].droppable)
          count++;
      return count;
    endfunction

    // Core reset: what is queued may be cut or dropped, and numbering starts again.
    function void core_reset(real now);
      rwb_expect marker;
      make_droppable();
      marker              = new(ENTRY_RESET);
      marker.trigger_time = now;
      entries.push_back(marker);
    endfunction

    // Once no word from before a core reset can still arrive, forget what was queued before it.
    function void flush_to_reset();
      bit marked;
      marked = 0;
      foreach (entries[index])
        if (entries[index].kind == ENTRY_RESET)
          marked = 1;
      while (marked && entries.size() > 0) begin
        rwb_expect entry;
        entry = entries.pop_front();
        if (entry.kind == ENTRY_RESET) begin
          reset_counts(entry.trigger_time);
          break;
        end
      end
    endfunction

    // Find the entry of a header. Entries before it must be optional or droppable.
    function rwb_expect match(bit [63:0] header, real now);
      int        field;
      int        found;
      int        skip_dropped;
      bit        explained;
      rwb_expect entry;
      field = header[47:36];
      found = -1;
      foreach (entries[index]) begin
        if (entries[index].kind == ENTRY_EVENT && (entries[index].trigger & 12'hFFF) == field) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected event %0d with trigger crossing %0d%s", header[63:48], field,
                       entries.size() > 0 ? $sformatf(" (next expected %0d)", entries[0].trigger & 12'hFFF) : ""));
        return null;
      end

      skip_dropped = 0;
      for (int index = 0; index < found; index++) begin
        rwb_expect skipped;
        skipped = entries[0];
        void'(entries.pop_front());
        if (skipped.kind == ENTRY_RESET) begin
          reset_counts(skipped.trigger_time);
          skip_dropped = 0;
          continue;
        end
        if (!skipped.optional && !skipped.droppable)
          fail($sformatf("event of trigger %0d (crossing %0d) missing", skipped.trigger, skipped.trigger_abs));
        else if (skipped.optional && skipped.droppable) begin
          skipped_either++;
          skip_dropped++;
          add_loss(skipped.trigger_time, now, 0);
        end
        else if (skipped.optional) begin
          skipped_lost++;
          skipped.lost = 1;
          add_loss(skipped.trigger_time, now, 0);
        end
        else begin
          skipped_dropped++;
          skip_dropped++;
        end
      end
      entry = entries[0];
      void'(entries.pop_front());

      // number
      if (last_number >= 0) begin
        int step;
        step = (header[63:48] - last_number - 1) & 16'hFFFF;
        if (step > skip_dropped)
          fail($sformatf("event number %0d after %0d with %0d events droppable", header[63:48], last_number, skip_dropped));
      end
      else if (header[63:48] > skip_dropped)
        fail($sformatf("first event after a core reset has number %0d", header[63:48]));
      last_number = header[63:48];

      // The flag goes to the first window claimed after a loss, so a loss must lie after the claim of the
      // event before, which is no earlier than that event's trigger.
      if (header[15]) begin
        explained = 0;
        foreach (losses[index])
          if (losses[index].high >= last_trigger && losses[index].low <= now)
            explained = 1;
        if (!explained)
          fail($sformatf("event %0d has the lost-trigger flag with no loss since the event before", header[63:48]));
      end

      entry.seen         = 1;
      entry.header_time  = now;
      entry.data_words   = header[35:27];
      entry.build_time   = header[12:0];
      entry.lost_flag    = header[15];
      last_trigger       = entry.trigger_time;
      events_seen++;
      return entry;
    endfunction

    // Each certain loss must be reported by one of the events that can be the first claimed after it.
    function void check_losses();
      foreach (losses[index]) begin
        bit  reported;
        bit  open_case;
        bit  closed;
        real at;
        if (!losses[index].certain)
          continue;
        at        = losses[index].low;
        reported  = 0;
        open_case = 0;
        closed    = 0;
        foreach (history[event_index]) begin
          rwb_expect candidate;
          candidate = history[event_index];
          if (!candidate.seen) begin
            if (candidate.droppable)
              open_case = 1;
            continue;
          end
          if (candidate.header_time <= at) begin
            open_case = 0;
            continue;
          end
          if (candidate.lost_flag)
            reported = 1;
          if (candidate.trigger_time > at) begin
            closed = 1;
            break;
          end
        end
        if (!reported && !open_case)
          fail($sformatf("trigger lost at %0.1f ns reported by no event%s", at, closed ? "" : " (no event after it)"));
      end
    endfunction

    // Bin at risk when an older window may have kept its previous turn until after its first hits could arrive.
    // The header on the link comes after the release, so its time bounds the release from above. A window that
    // may have waited for a context also held back every later bin, and the frees then lag by up to a whole ring.
    function bit free_late(int bin_abs, real arrival, real crossing_ns);
      for (int index = history.size() - 1; index >= 0; index--) begin
        rwb_expect older;
        real       limit;
        older = history[index];
        if (older.trigger_abs < bin_abs - 2048)
          break;
        if (older.first_abs > bin_abs - 256 || older.lost)
          continue;
        if (!older.seen)
          return 1;
        limit = older.header_time + (older.crowded ? 90.0 : 40.0) * crossing_ns;
        if (limit > arrival)
          return 1;
      end
      return 0;
    endfunction

    // Split received words into hits and compare with the expectation.
    function void check_event(rwb_expect entry, bit [63:0] header, word_queue_t words, bit complete, bit counted = 1);
      bit [31:0] received[TILES*MAX_WIDTH][$];
      int        tile_hits[TILES];
      int        current_tile;
      bit        part_closed;
      int        last_offset;
      int        total_hits;
      int        data_words;
      string     name;
      name = $sformatf("event %0d (trigger %0d)", header[63:48], entry.trigger);

      if (!complete) begin
        if (counted)
          words_cut += int'(header[35:27]) - words.size();
        return;
      end

      // words into hits
      for (int tile = 0; tile < TILES; tile++)
        tile_hits[tile] = 0;
      current_tile = -1;
      part_closed  = 0;
      last_offset  = 0;
      total_hits   = 0;
      foreach (words[index]) begin
        for (int half = 0; half < 2; half++) begin
          bit [31:0] hit;
          int        tile;
          int        offset;
          hit = (half == 0) ? words[index][31:0] : words[index][63:32];
          if (!hit[31]) begin
            if (half == 0)
              fail($sformatf("%s word %0d has no valid first hit: %h", name, index, words[index]));
            else if (hit != 0)
              fail($sformatf("%s word %0d half-empty but upper half %h", name, index, hit));
            else
              part_closed = 1;
            continue;
          end
          if (hit[29:28] != 0)
            fail($sformatf("%s word %0d hit %h has bits 29:28 set", name, index, hit));
          tile   = hit[23:22];
          offset = hit[27:24];
          if (tile < current_tile || (tile == current_tile && part_closed))
            fail($sformatf("%s hit %h of tile %0d out of tile order", name, hit, tile));
          if (tile != current_tile) begin
            if (current_tile >= 0 && tile_hits[current_tile] % 2 == 1 && !part_closed)
              fail($sformatf("%s tile %0d part of odd length not closed by a half-empty word", name, current_tile));
            if (half == 1)
              fail($sformatf("%s tile %0d part starts in an upper half", name, tile));
            current_tile = tile;
            part_closed  = 0;
            last_offset  = 0;
          end
          if (offset < last_offset)
            fail($sformatf("%s tile %0d offset %0d after %0d", name, tile, offset, last_offset));
          if (offset >= entry.width)
            fail($sformatf("%s hit %h offset %0d outside width %0d", name, hit, offset, entry.width));
          else
            received[tile*MAX_WIDTH + offset].push_back(hit);
          last_offset = offset;
          tile_hits[tile]++;
          total_hits++;
        end
      end

      // header fields
      data_words = 0;
      for (int tile = 0; tile < TILES; tile++)
        data_words += (tile_hits[tile] + 1) / 2;
      if (header[35:27] != words.size())
        fail($sformatf("%s header gives %0d data words, %0d followed", name, header[35:27], words.size()));
      if (data_words != words.size())
        fail($sformatf("%s %0d hits need %0d words, %0d sent", name, total_hits, data_words, words.size()));
      if (header[26:17] != total_hits)
        fail($sformatf("%s header gives %0d hits, %0d received", name, header[26:17], total_hits));
      if (header[47:36] != (entry.trigger & 12'hFFF))
        fail($sformatf("%s trigger crossing %0d", name, header[47:36]));
      if (words.size() == 0 && header[12:0] != 1)
        fail($sformatf("%s without data words has build time %0d", name, header[12:0]));
      if (header[12:0] < words.size() + 1 && header[12:0] != BUILD_MAX)
        fail($sformatf("%s build time %0d below %0d words plus header", name, header[12:0], words.size()));

      check_bins(entry, header, received, name);
      check_pileup(entry, received, name);
    endfunction

    // A received bin must equal the sent hits, in order per lane.
    function void check_bins(rwb_expect entry, bit [63:0] header, ref bit [31:0] received[TILES*MAX_WIDTH][$], input string name);
      bit model_overflow;
      bit short_bin;
      bit lost_allowed;
      bit risk_any;
      model_overflow = 0;
      short_bin      = 0;
      lost_allowed   = 0;
      risk_any       = entry.any_risk();
      for (int tile = 0; tile < TILES; tile++)
        for (int offset = 0; offset < entry.width; offset++) begin
          int        index;
          int        expected_count;
          int        received_count;
          bit [23:0] expected_lane[2][$];
          bit [23:0] certain_lane[2][$];
          bit [23:0] received_lane[2][$];
          bit        risk;
          index          = tile*MAX_WIDTH + offset;
          expected_count = entry.hits[index].size();
          received_count = received[index].size();
          entry.delivered[index] = received_count;
          risk           = entry.risk[offset];
          for (int slot = 0; slot < entry.hits[index].size(); slot++) begin
            expected_lane[entry.hits[index][slot].lane % 2].push_back(entry.hits[index][slot].payload());
            if (!entry.hits[index][slot].uncertain)
              certain_lane[entry.hits[index][slot].lane % 2].push_back(entry.hits[index][slot].payload());
          end
          for (int slot = 0; slot < received[index].size(); slot++) begin
            bit [31:0] hit;
            hit = received[index][slot];
            received_lane[hit[21]].push_back({hit[23:16], hit[15:0]});
          end
          if (expected_count > SLOTS)
            model_overflow = 1;

          // A hit sent near a reset may have been flushed from its lane or judged late, neither of which sets a
          // flag, so only a missing hit that was certain to reach its bin needs the lost or stale flag.
          if (received_count < SLOTS && entry.need_flag[offset])
            for (int lane = 0; lane < 2; lane++)
              if (!subsequence(certain_lane[lane], received_lane[lane]))
                short_bin = 1;
          if (entry.lost_allowed[offset])
            lost_allowed = 1;
          if (received_count > SLOTS)
            fail($sformatf("%s tile %0d offset %0d has %0d hits", name, tile, offset, received_count));

          for (int lane = 0; lane < 2; lane++) begin
            if (risk) begin
              if (!subsequence(received_lane[lane], expected_lane[lane]))
                fail($sformatf("%s tile %0d offset %0d lane %0d: hits not among those sent", name, tile, offset, 2*tile + lane));
            end
            else if (expected_count > SLOTS) begin
              if (!prefix(received_lane[lane], expected_lane[lane]))
                fail($sformatf("%s tile %0d offset %0d lane %0d: kept hits are not the first sent", name, tile, offset, 2*tile + lane));
            end
            else if (!same(received_lane[lane], expected_lane[lane]))
              fail($sformatf("%s tile %0d offset %0d lane %0d: %0d hits, %0d sent", name, tile, offset, 2*tile + lane,
                             received_lane[lane].size(), expected_lane[lane].size()));
          end
          if (!risk && expected_count > SLOTS && received_count != SLOTS)
            fail($sformatf("%s tile %0d offset %0d overflowed with %0d hits kept", name, tile, offset, received_count));
        end

      // flags
      for (int index = 0; index < 4; index++)
        if (header[16 - index])
          flagged[index]++;
      if (risk_any)
        risk_events++;
      if (!risk_any) begin
        if (header[16] != model_overflow)
          fail($sformatf("%s overflow flag %0b, expected %0b", name, header[16], model_overflow));
        if (header[14] && !lost_allowed)
          fail($sformatf("%s bin lost flag set", name));
        if (header[13])
          fail($sformatf("%s stale flag set", name));
      end
      else begin
        if (header[16] && !model_overflow && !uncertain_overflow(entry))
          fail($sformatf("%s overflow flag set with no full bin", name));
        if (short_bin && !header[14] && !header[13])
          fail($sformatf("%s lost hits with neither lost nor stale flag", name));
      end

      // REQUIRED LOST FLAG
      // A hit dropped during a restart sets lost and lost_next, so its bin is flagged through the next free.
      if (entry.lost_required && !header[14])
        fail($sformatf("%s bin lost flag clear after a hit dropped in the restart", name));
    endfunction

    function bit uncertain_overflow(rwb_expect entry);
      for (int index = 0; index < TILES*MAX_WIDTH; index++)
        if (entry.hits[index].size() > SLOTS)
          return 1;
      return 0;
    endfunction

    // Pileup over the hits as delivered, per tile and channel.
    function void check_pileup(rwb_expect entry, ref bit [31:0] received[TILES*MAX_WIDTH][$], input string name);
      for (int tile = 0; tile < TILES; tile++) begin
        int last_seen[int];
        for (int offset = 0; offset < entry.width; offset++)
          for (int slot = 0; slot < received[tile*MAX_WIDTH + offset].size(); slot++) begin
            bit [31:0] hit;
            int        channel;
            bit        expected;
            hit      = received[tile*MAX_WIDTH + offset][slot];
            channel  = hit[23:16];
            expected = last_seen.exists(channel) && (offset - last_seen[channel] <= entry.pileup);
            if (hit[30] != expected)
              fail($sformatf("%s hit %h pileup %0b, expected %0b", name, hit, hit[30], expected));
            last_seen[channel] = offset;
          end
      end
    endfunction

    static function bit same(bit [23:0] left[$], bit [23:0] right[$]);
      if (left.size() != right.size())
        return 0;
      foreach (left[index])
        if (left[index] != right[index])
          return 0;
      return 1;
    endfunction

    static function bit prefix(bit [23:0] part[$], bit [23:0] whole[$]);
      if (part.size() > whole.size())
        return 0;
      foreach (part[index])
        if (part[index] != whole[index])
          return 0;
      return 1;
    endfunction

    static function bit subsequence(bit [23:0] part[$], bit [23:0] whole[$]);
      int position;
      position = 0;
      foreach (part[index]) begin
        while (position < whole.size() && whole[position] != part[index])
          position++;
        if (position >= whole.size())
          return 0;
        position++;
      end
      return 1;
    endfunction
  endclass

endpackage
