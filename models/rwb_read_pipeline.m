-- SIZES
const
  BINS       : 4;
  TURNS      : 8;
  CROSSINGS  : 32;   -- BINS * TURNS
  SLOTS      : 1;
  WINDOWS    : 2;
  READ_AHEAD : 1;    -- words per window, reserved at the request
  EVENT_ROOM : 5;
  WIDTH      : 2;
  MAX_HITS   : 2;    -- WIDTH * SLOTS
  TRIGGERS   : 3;    -- accepts in one run
  HOLD       : 6;    -- crossings a window may stay in flight

-- SETTINGS
  OFFSET     : 2;
  AHEAD      : 1;

-- Turn check at edge 3 of the read, delivery into the read-ahead at edge 4.
  READ_STAGES : 4;

-- 0 is the design. 1 lets the reclaimer miss the claim of the cycle before,
-- which the tracker has not yet counted, 2 checks read-ahead room against the
-- words that have arrived instead of the words requested.
  BUG        : 0;

type
  Crossing : 0..CROSSINGS-1;
  Distance : -16..15;
  Bin      : 0..BINS-1;
  Turn     : 0..TURNS-1;
  Context  : 0..WINDOWS-1;
  Index    : 0..WIDTH;
  Hits     : 0..MAX_HITS;
  Stage    : 1..READ_STAGES;

  WindowState : enum { W_IDLE, W_CLAIMED, W_ALLOCATED, W_STARTED, W_WRITTEN };

  Window : record
    state    : WindowState;
    first    : Crossing;
    reported : boolean;
    hits     : Hits;
    written  : Hits;
    stale    : boolean;
  end;

  TileWindow : record
    claimed  : boolean;
    started  : boolean;
    first    : Crossing;
    next     : Index;
    sized    : Hits;
    sent     : Hits;         -- words delivered or in flight
    reserved : 0..READ_AHEAD; -- read-ahead words taken, in flight included
    arrived  : 0..READ_AHEAD; -- words in the read-ahead
  end;

  Read : record
    valid   : boolean;
    bin     : Bin;
    data    : Crossing;      -- crossing of the hit in the slot, as read
    filled  : boolean;       -- the slot held a hit when read
    deliver : array [Context] of boolean;
    words   : array [Context] of 0..SLOTS;
    expect  : array [Context] of Crossing;   -- the window's bin at the request
  end;

var
  -- TRIGGER FIFO, PENDING QUEUE AND CALCULATOR
  t          : Crossing;
  phase      : 0..3;          -- core cycles since the last entry
  triggers   : 0..TRIGGERS;
  pending    : boolean;
  pending_at : Crossing;
  calc       : boolean;
  calc_at    : Crossing;

  -- WINDOW CONTROL AND MERGE
  windows    : array [Context] of Window;
  order_len  : 0..WINDOWS;
  order      : array [0..WINDOWS-1] of Context;
  room_used  : 0..EVENT_ROOM;

  -- OVERLAP TRACKER AND RECLAIMER
  references : array [Bin] of 0..WINDOWS;
  release    : boolean;       -- applied one cycle after the header
  release_of : Crossing;
  claimed_now : array [Bin] of boolean;
  reclaim    : Crossing;
  deferred   : array [Bin] of boolean;

  -- REGISTERS BETWEEN TOP AND TILE
  tile_t     : Crossing;
  claim_reg  : boolean;
  claim_ctx  : Context;
  claim_first : Crossing;
  start_reg  : boolean;
  start_ctx  : Context;
  free_reg   : boolean;
  free_bin   : Bin;
  free_turn  : Turn;
  size_reg   : boolean;
  size_ctx   : Context;
  size_hits  : Hits;
  size_stale : boolean;

  -- TILE
  count      : array [Bin] of 0..SLOTS;
  turn       : array [Bin] of Turn;
  lost_next  : array [Bin] of boolean;
  slot       : array [Bin] of Crossing;    -- SRAM, the crossing of the hit written
  queued     : boolean;                    -- bank write queue, one entry
  queued_bin : Bin;
  queued_hit : Crossing;
  readers    : array [Context] of TileWindow;
  reads      : array [Stage] of Read;

  -- OBSERVERS
  freed_turn : array [Bin] of Turn;

-- CROSSING ARITHMETIC
function plus(x : Crossing; d : -CROSSINGS..CROSSINGS) : Crossing;
begin
  return (x + d + 2 * CROSSINGS) % CROSSINGS;
end;

function distance(a : Crossing; b : Crossing) : Distance;
var d : 0..CROSSINGS-1;
begin
  d := (a - b + CROSSINGS) % CROSSINGS;
  if d >= CROSSINGS / 2 then
    return d - CROSSINGS;
  end;
  return d;
end;

function bin_of(x : Crossing) : Bin;
begin
  return x % BINS;
end;

function turn_of(x : Crossing) : Turn;
begin
  return x / BINS;
end;

function covers(first : Crossing; x : Crossing) : boolean;
var d : Distance;
begin
  d := distance(x, first);
  return d >= 0 & d < WIDTH;
end;

-- HELPERS
function live(c : Context) : boolean;
begin
  return windows[c].state = W_CLAIMED | windows[c].state = W_ALLOCATED
         | windows[c].state = W_STARTED;
end;

function bin_words(x : Crossing) : 0..SLOTS;
begin
  if turn[bin_of(x)] = turn_of(x) then
    return count[bin_of(x)];
  end;
  return 0;
end;

function next_crossing(c : Context) : Crossing;
begin
  return plus(readers[c].first, readers[c].next);
end;

function wants_read(c : Context) : boolean;
begin
  return readers[c].started & readers[c].sent < readers[c].sized;
end;

function room(c : Context; n : 0..SLOTS) : boolean;
begin
  if BUG = 2 then
    return readers[c].arrived + n <= READ_AHEAD;
  end;
  return readers[c].reserved + n <= READ_AHEAD;
end;

function read_in_flight(b : Bin) : boolean;
begin
  return exists s : Stage do reads[s].valid & reads[s].bin = b endexists;
end;

procedure clear_reader(c : Context);
begin
  undefine readers[c];
  readers[c].claimed := false;
  readers[c].started := false;
end;

-- The model is unchanged by moving every crossing back one turn.
function back(x : Crossing) : Crossing;
begin
  return plus(x, -BINS);
end;

function earlier(n : Turn) : Turn;
begin
  return (n + TURNS - 1) % TURNS;
end;

procedure rotate();
begin
  t := back(t);
  tile_t := back(tile_t);
  reclaim := back(reclaim);
  if pending then pending_at := back(pending_at); endif;
  if calc then calc_at := back(calc_at); endif;
  if release then release_of := back(release_of); endif;
  if claim_reg then claim_first := back(claim_first); endif;
  if free_reg then free_turn := earlier(free_turn); endif;
  if queued then queued_hit := back(queued_hit); endif;
  for c : Context do
    if windows[c].state != W_IDLE then
      windows[c].first := back(windows[c].first);
    endif;
    if readers[c].claimed | readers[c].started then
      readers[c].first := back(readers[c].first);
    endif;
  endfor;
  for b : Bin do
    turn[b] := earlier(turn[b]);
    freed_turn[b] := earlier(freed_turn[b]);
    if !isundefined(slot[b]) then
      slot[b] := back(slot[b]);
    endif;
  endfor;
  for s : Stage do
    if reads[s].valid & reads[s].filled then
      reads[s].data := back(reads[s].data);
    endif;
    if reads[s].valid then
      for c : Context do
        if reads[s].deliver[c] then
          reads[s].expect[c] := back(reads[s].expect[c]);
        endif;
      endfor;
    endif;
  endfor;
end;

-- The event buffer drains in time, which bounds how long a window waits.
-- The bound stands in for that and keeps crossing differences in range.
function hold_ok() : boolean;
begin
  return (forall c : Context do
            !live(c) | distance(plus(t, 1), windows[c].first) <= HOLD
          endforall)
         & (forall b : Bin do
              !deferred[b] | distance(plus(t, 1), freed_turn[b] * BINS + b) >= 0
            endforall);
end;

-- START
startstate "restart done"
  t := 0;
  tile_t := 0;
  phase := 0;
  triggers := TRIGGERS;
  pending := false;
  undefine pending_at;
  calc := false;
  undefine calc_at;
  for c : Context do
    undefine windows[c];
    windows[c].state := W_IDLE;
    clear_reader(c);
  endfor;
  order_len := 0;
  undefine order;
  room_used := 0;
  release := false;
  undefine release_of;
  reclaim := plus(t, AHEAD - BINS + 1);
  for b : Bin do
    references[b] := 0;
    claimed_now[b] := false;
    deferred[b] := false;
    count[b] := 0;
    lost_next[b] := false;
    undefine slot[b];
  endfor;
  for i := 0 to BINS - 1 do
    turn[bin_of(plus(reclaim, i))] := turn_of(plus(reclaim, i));
    freed_turn[bin_of(plus(reclaim, i))] := turn_of(plus(reclaim, i));
  endfor;
  claim_reg := false;
  undefine claim_ctx;
  undefine claim_first;
  start_reg := false;
  undefine start_ctx;
  free_reg := false;
  undefine free_bin;
  undefine free_turn;
  size_reg := false;
  undefine size_ctx;
  undefine size_hits;
  undefine size_stale;
  queued := false;
  undefine queued_bin;
  undefine queued_hit;
  for s : Stage do
    undefine reads[s];
    reads[s].valid := false;
  endfor;
endstartstate;

-- ONE CORE CYCLE
-- Each block reads the registers of the cycle before it is updated, so the
-- blocks run from the end of each pipeline back to its start.
ruleset entry : 0..2; hit : 0..2; drain : boolean do
  rule "core cycle"
    -- An entry comes every third or fourth cycle: 1 without accept, 2 with.
    (entry = 0 & (phase < 3 | !hold_ok()) | entry != 0 & phase >= 2 & hold_ok())
    & (entry != 2 | triggers > 0)
    -- A hit comes only where the lane could hand it over (1 on time, 2 early).
    & (hit = 0 | !queued)
  ==>
  var b : Bin;
      x : Crossing;
      n : 0..SLOTS;
      c : Context;
      granted : boolean;
      pass_done : boolean;
      oldest : 0..WINDOWS;
  begin
    -- READ-AHEAD TO MERGE
    -- One word per cycle, the oldest window first.
    if drain then
      oldest := WINDOWS;
      for i := 0 to WINDOWS - 1 do
        if oldest = WINDOWS & i < order_len then
          if readers[order[i]].started & readers[order[i]].arrived > 0 then
            oldest := i;
          endif;
        endif;
      endfor;
      if oldest < WINDOWS then
        c := order[oldest];
        assert windows[c].state = W_STARTED "word for a window that is not reading";
        assert windows[c].written < windows[c].hits "word outside its region";
        windows[c].written := windows[c].written + 1;
        readers[c].arrived := readers[c].arrived - 1;
        readers[c].reserved := readers[c].reserved - 1;
        if readers[c].sent = readers[c].sized & readers[c].reserved = 0 then
          clear_reader(c);
        endif;
      endif;
    endif;

    -- HEADER, RELEASE AND COMMIT
    -- The tracker applies a release one cycle after the header.
    if release then
      for i := 0 to WIDTH - 1 do
        b := bin_of(plus(release_of, i));
        assert references[b] > 0 "release of a bin with no reference";
        references[b] := references[b] - 1;
      endfor;
      release := false;
      undefine release_of;
    endif;
    for w : Context do
      if !release & windows[w].state = W_STARTED & windows[w].written = windows[w].hits
         & !readers[w].started & !readers[w].claimed then
        windows[w].state := W_WRITTEN;
        release := true;
        release_of := windows[w].first;
      endif;
    endfor;
    if order_len > 0 then
      if windows[order[0]].state = W_WRITTEN then
        c := order[0];
        room_used := room_used - 1 - windows[c].hits;
        for i := 0 to WINDOWS - 2 do
          if i + 1 < order_len then
            order[i] := order[i + 1];
          endif;
        endfor;
        undefine order[order_len - 1];
        order_len := order_len - 1;
        undefine windows[c];
        windows[c].state := W_IDLE;
      endif;
    endif;

    -- TURN CHECK AND DELIVERY
    if reads[READ_STAGES].valid then
      for w : Context do
        if reads[READ_STAGES].deliver[w] then
          n := reads[READ_STAGES].words[w];
          assert readers[w].started "delivery to a window that is not reading";
          if n > 0 then
            assert reads[READ_STAGES].filled "slot read before its write";
            assert reads[READ_STAGES].data = reads[READ_STAGES].expect[w]
                   "hit of another bin or turn delivered";
          endif;
          assert readers[w].arrived + n <= READ_AHEAD "read-ahead overrun";
          readers[w].arrived := readers[w].arrived + n;
        endif;
      endfor;
    endif;
    for s := READ_STAGES to 2 by -1 do
      reads[s] := reads[s - 1];
    endfor;
    undefine reads[1];
    reads[1].valid := false;

    -- BANK WRITE OR READ
    -- With a queue of one entry the queue is always at its threshold when it
    -- holds a write, so the write goes first.
    granted := false;
    c := 0;
    for w : Context do
      if !granted & wants_read(w) & room(w, bin_words(next_crossing(w))) then
        b := bin_of(next_crossing(w));
        if !queued then
          granted := true;
          c := w;
        endif;
      endif;
    endfor;
    if queued & !(granted & BUG = 1) then
      slot[queued_bin] := queued_hit;
      queued := false;
      undefine queued_bin;
      undefine queued_hit;
    endif;
    if granted then
      b := bin_of(next_crossing(c));
      reads[1].valid := true;
      reads[1].bin := b;
      reads[1].filled := !isundefined(slot[b]);
      if reads[1].filled then
        reads[1].data := slot[b];
      endif;
      for w : Context do
        reads[1].deliver[w] := false;
        reads[1].words[w] := 0;
        if wants_read(w) & bin_of(next_crossing(w)) = b then
          n := bin_words(next_crossing(w));
          if room(w, n) then
            assert readers[w].reserved + n <= READ_AHEAD "read-ahead overcommitted";
            reads[1].deliver[w] := true;
            reads[1].expect[w] := next_crossing(w);
            reads[1].words[w] := n;
            readers[w].reserved := readers[w].reserved + n;
            readers[w].sent := readers[w].sent + n;
            readers[w].next := readers[w].next + 1;
          endif;
        endif;
      endfor;
    endif;

    -- A window with nothing left to read and nothing in flight retires.
    for w : Context do
      if readers[w].started & readers[w].sent = readers[w].sized & readers[w].reserved = 0 then
        clear_reader(w);
      endif;
    endfor;

    -- FREE, THEN HIT
    if free_reg then
      count[free_bin] := 0;
      lost_next[free_bin] := false;
      turn[free_bin] := free_turn;
      undefine slot[free_bin];
      free_reg := false;
      undefine free_bin;
      undefine free_turn;
    endif;
    if hit != 0 then
      x := plus(tile_t, hit - 1);
      b := bin_of(x);
      if turn[b] != turn_of(x) then
        lost_next[b] := true;
      elsif count[b] < SLOTS then
        count[b] := count[b] + 1;
        queued := true;
        queued_bin := b;
        queued_hit := x;
      endif;
    endif;

    -- CLAIM AND START AT THE TILE
    size_reg := false;
    undefine size_ctx;
    undefine size_hits;
    undefine size_stale;
    if claim_reg then
      c := claim_ctx;
      assert !readers[c].claimed & !readers[c].started "claim of a busy tile window";
      readers[c].claimed := true;
      readers[c].first := claim_first;
      readers[c].next := 0;
      readers[c].sized := 0;
      readers[c].sent := 0;
      readers[c].reserved := 0;
      readers[c].arrived := 0;
      size_reg := true;
      size_ctx := c;
      size_stale := false;
      for i := 0 to WIDTH - 1 do
        x := plus(claim_first, i);
        if turn[bin_of(x)] = turn_of(x) then
          readers[c].sized := readers[c].sized + count[bin_of(x)];
        else
          size_stale := true;
        endif;
      endfor;
      size_hits := readers[c].sized;
      claim_reg := false;
      undefine claim_ctx;
      undefine claim_first;
    endif;
    if start_reg then
      c := start_ctx;
      assert readers[c].claimed & !readers[c].started "start of a window the tile has not claimed";
      readers[c].started := true;
      readers[c].claimed := false;
      if readers[c].sized = 0 then
        clear_reader(c);
      endif;
      start_reg := false;
      undefine start_ctx;
    endif;
    tile_t := t;

    -- SIZE REPORT, ALLOCATION AND START AT THE TOP
    if size_reg then
      assert windows[size_ctx].state = W_CLAIMED & !windows[size_ctx].reported "size report the top does not expect";
      windows[size_ctx].reported := true;
      windows[size_ctx].hits := size_hits;
      windows[size_ctx].stale := size_stale;
    endif;
    for i := 0 to WINDOWS - 1 do
      if i < order_len then
        c := order[i];
        if windows[c].state = W_CLAIMED & windows[c].reported
           & room_used + 1 + windows[c].hits <= EVENT_ROOM
           & forall j : 0..WINDOWS-1 do
               j >= i | windows[order[j]].state != W_CLAIMED
             endforall then
          windows[c].state := W_ALLOCATED;
          room_used := room_used + 1 + windows[c].hits;
        endif;
      endif;
    endfor;
    for w : Context do
      if !start_reg & windows[w].state = W_ALLOCATED
         & distance(t, plus(windows[w].first, WIDTH - 1 + OFFSET)) >= 0 then
        windows[w].state := W_STARTED;
        start_reg := true;
        start_ctx := w;
      endif;
    endfor;

    -- RECLAIMER
    -- It reads the reference counts, the claim of this cycle, the calculator
    -- and the queue as registered.
    pass_done := false;
    x := reclaim;
    if distance(t, plus(x, OFFSET)) > 0
       & (!pending | distance(pending_at, plus(x, OFFSET)) > 0)
       & (!calc | distance(calc_at, plus(x, OFFSET)) > 0) then
      b := bin_of(x);
      if references[b] = 0 & (!claimed_now[b] | BUG = 1) & !deferred[b] then
        assert !exists w : Context do live(w) & covers(windows[w].first, x) endexists
               "bin freed while a window holds it";
        assert freed_turn[b] = turn_of(x) "bin freed twice in a turn";
        assert !(pending & covers(plus(pending_at, -OFFSET), x))
               & !(calc & covers(plus(calc_at, -OFFSET), x))
               "bin of a waiting trigger freed";
        free_reg := true;
        free_bin := b;
        free_turn := turn_of(plus(x, BINS));
        freed_turn[b] := free_turn;
      else
        deferred[b] := true;
      endif;
      reclaim := plus(reclaim, 1);
      pass_done := true;
    endif;
    if !free_reg then
      for d : Bin do
        if !free_reg & deferred[d] & references[d] = 0 & (!claimed_now[d] | BUG = 1) then
          x := freed_turn[d] * BINS + d;
          assert !exists w : Context do live(w) & covers(windows[w].first, x) endexists
                 "bin freed while a window holds it";
          free_reg := true;
          free_bin := d;
          free_turn := turn_of(plus(plus(reclaim, -1 - (reclaim - 1 - d + CROSSINGS) % BINS), BINS));
          assert free_turn != freed_turn[d] "bin freed twice in a turn";
          freed_turn[d] := free_turn;
          deferred[d] := false;
        endif;
      endfor;
    endif;

    -- CLAIM
    for d : Bin do
      if claimed_now[d] then
        references[d] := references[d] + 1;
        claimed_now[d] := false;
      endif;
    endfor;
    if calc & order_len < WINDOWS then
      c := 0;
      while windows[c].state != W_IDLE do
        c := c + 1;
      endwhile;
      windows[c].state := W_CLAIMED;
      windows[c].first := plus(calc_at, -OFFSET);
      windows[c].reported := false;
      windows[c].hits := 0;
      windows[c].written := 0;
      windows[c].stale := false;
      for i := 0 to WIDTH - 1 do
        claimed_now[bin_of(plus(windows[c].first, i))] := true;
      endfor;
      order[order_len] := c;
      order_len := order_len + 1;
      claim_reg := true;
      claim_ctx := c;
      claim_first := windows[c].first;
      calc := false;
      undefine calc_at;
    endif;

    -- PENDING QUEUE TO CALCULATOR
    if pending & !calc then
      calc := true;
      calc_at := pending_at;
      pending := false;
      undefine pending_at;
    endif;

    -- FIFO ENTRY
    if entry != 0 then
      t := plus(t, 1);
      phase := 0;
      if entry = 2 then
        triggers := triggers - 1;
        if !pending then
          pending := true;
          pending_at := t;
        endif;
      endif;
    elsif phase < 3 then
      phase := phase + 1;
    endif;
    if t = BINS & tile_t = BINS then
      rotate();
    endif;
  endrule;
endruleset;

-- PROPERTIES
invariant "claim order queue holds the busy windows"
  forall c : Context do
    (windows[c].state = W_IDLE)
    = !(exists i : 0..WINDOWS-1 do i < order_len & order[i] = c endexists)
  endforall;

invariant "reservation covers the read-ahead"
  forall c : Context do
    !readers[c].started | readers[c].arrived <= readers[c].reserved
  endforall;

-- COVERAGE
cover "one read delivered to two windows"
  exists s : Stage do reads[s].valid & reads[s].deliver[0] & reads[s].deliver[1] endexists;

cover "window counts a stale bin"
  exists c : Context do live(c) & windows[c].stale endexists;

cover "deferred bin"
  exists b : Bin do deferred[b] endexists;
