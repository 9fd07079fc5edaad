-- SIZES
const
  BINS       : 4;
  TURNS      : 8;
  CROSSINGS  : 32;   -- BINS * TURNS, the count wraps like crossing[11:0]
  SLOTS      : 1;    -- a second hit overflows
  TILES      : 1;
  WINDOWS    : 2;
  PENDING    : 1;
  READ_AHEAD : 1;
  EVENT_ROOM : 5;
  MAX_WIDTH  : 2;
  MAX_HITS   : 2;    -- MAX_WIDTH * SLOTS

-- SETTINGS
  OFFSET     : 2;
  ACCEPT     : 0;
  AHEAD      : 1;

-- The source may not run more than HOLD crossings ahead of the first crossing
-- of a window in flight, nor half the count range ahead of the crossing that a
-- deferred bin still holds. This stands for the link draining the event buffer
-- in bounded time, and keeps crossing differences inside the signed range.
  HOLD       : 6;
  TRIGGERS   : 2;    -- accepts in one run, at any spacing

-- The reclaimer passes or frees one bin per core cycle, far faster than
-- crossings come, so it is given priority over every other rule.
  EAGER      : 1;

-- 0 is the design. 1 delivers to a window whose read-ahead has no room,
-- 2 frees a held bin at its pass instead of deferring it, 3 delivers to every
-- window that covers the bin (the rule before R7), 4 makes the pass wait at a
-- held bin instead of deferring it.
  BUG        : 0;

type
  Crossing  : 0..CROSSINGS-1;
  Distance  : -16..15;
  Bin       : 0..BINS-1;
  Turn      : 0..TURNS-1;
  Count     : 0..SLOTS;
  Tile      : 0..TILES-1;
  Context   : 0..WINDOWS-1;
  Width     : 1..MAX_WIDTH;
  Index     : 0..MAX_WIDTH;
  Hits      : 0..MAX_HITS;

  BinState : record
    count     : Count;
    overflow  : boolean;
    lost      : boolean;
    lost_next : boolean;
    turn      : Turn;
  end;

  Kind : enum { TICK, CLAIM, START, FREE };

  Message : record
    kind    : Kind;
    context : Context;
    first   : Crossing;
    bin     : Bin;
    turn    : Turn;
  end;


  TileWindowState : enum { T_IDLE, T_CLAIMED, T_STARTED };

  TileWindow : record
    state    : TileWindowState;
    first    : Crossing;
    next     : Index;
    ahead    : 0..READ_AHEAD;
    sized    : Hits;
    sent     : Hits;     -- hits put into the read-ahead
  end;

  WindowState : enum { W_IDLE, W_CLAIMED, W_ALLOCATED, W_STARTED, W_WRITTEN };

  Window : record
    state    : WindowState;
    trigger  : Crossing;
    first    : Crossing;
    reported : array [Tile] of boolean;
    hits     : array [Tile] of Hits;
    written  : array [Tile] of Hits;
    stale    : boolean;
    lost     : boolean;
    overflow : boolean;
  end;

var
  -- WINDOW CONTROL
  t            : Crossing;
  triggers     : 0..TRIGGERS;   -- accepts still to come
  width        : Width;
  pending_len  : 0..PENDING;
  pending      : array [0..PENDING-1] of Crossing;
  windows      : array [Context] of Window;
  order_len    : 0..WINDOWS;
  order        : array [0..WINDOWS-1] of Context;

  -- OVERLAP TRACKER AND RECLAIMER
  references   : array [Bin] of 0..WINDOWS;
  reclaim      : Crossing;      -- pass pointer

  -- EVENT BUFFER
  -- The link drains an event as soon as it commits, so room is short only
  -- while windows are in flight.
  room_used    : 0..EVENT_ROOM;

  -- TILES
  tile_t       : array [Tile] of Crossing;
  hits_due     : array [Tile] of boolean;
  bins         : array [Tile] of array [Bin] of BinState;
  readers      : array [Tile] of array [Context] of TileWindow;

  deferred     : array [Bin] of boolean;

  -- OBSERVERS
  freed_turn   : array [Bin] of Turn;
  dropped_lost : array [Tile] of array [Crossing] of boolean;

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
  return d >= 0 & d < width;
end;

function window_bin(first : Crossing; i : Index) : Bin;
begin
  return bin_of(plus(first, i));
end;

-- WINDOW HELPERS
function live(c : Context) : boolean;
begin
  return windows[c].state != W_IDLE & windows[c].state != W_WRITTEN;
end;

function needs(c : Context; x : Crossing) : boolean;
begin
  return live(c) & covers(windows[c].first, x);
end;

function holds(c : Context; b : Bin) : boolean;
begin
  return live(c)
         & exists i : 0..MAX_WIDTH-1 do
             i < width & window_bin(windows[c].first, i) = b
           endexists;
end;

function holders(b : Bin) : 0..WINDOWS;
var n : 0..WINDOWS;
begin
  n := 0;
  for c : Context do
    if holds(c, b) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function oldest_claimed() : 0..WINDOWS;
begin
  for i := 0 to WINDOWS - 1 do
    if i < order_len & windows[order[i]].state = W_CLAIMED then
      return i;
    endif;
  endfor;
  return WINDOWS;
end;

function total_hits(c : Context) : 0..MAX_HITS * TILES;
var n : 0..MAX_HITS * TILES;
begin
  n := 0;
  for k : Tile do
    n := n + windows[c].hits[k];
  endfor;
  return n;
end;

function reclaimable(x : Crossing) : boolean;
var limit : Crossing;
begin
  limit := plus(x, OFFSET);
  return distance(t, limit) > 0
         & forall i : 0..PENDING-1 do
             i >= pending_len | distance(pending[i], limit) > 0
           endforall;
end;

procedure clear_tile_window(k : Tile; c : Context);
begin
  undefine readers[k][c];
  readers[k][c].state := T_IDLE;
end;

procedure clear_window(c : Context);
begin
  undefine windows[c];
  windows[c].state := W_IDLE;
end;

-- The model is unchanged by moving every crossing back one turn. Doing so
-- whenever t enters the second turn keeps t within the first turn.
function back(x : Crossing) : Crossing;
begin
  return plus(x, -BINS);
end;

function earlier(n : Turn) : Turn;
begin
  return (n + TURNS - 1) % TURNS;
end;

procedure rotate();
var lost_copy : array [Crossing] of boolean;
begin
  t := back(t);
  reclaim := back(reclaim);
  for i := 0 to PENDING - 1 do
    if i < pending_len then
      pending[i] := back(pending[i]);
    endif;
  endfor;
  for c : Context do
    if windows[c].state != W_IDLE then
      windows[c].trigger := back(windows[c].trigger);
      windows[c].first := back(windows[c].first);
    endif;
  endfor;
  for b : Bin do
    freed_turn[b] := earlier(freed_turn[b]);
  endfor;
  for k : Tile do
    tile_t[k] := back(tile_t[k]);
    for b : Bin do
      bins[k][b].turn := earlier(bins[k][b].turn);
    endfor;
    for c : Context do
      if readers[k][c].state != T_IDLE then
        readers[k][c].first := back(readers[k][c].first);
      endif;
    endfor;
    for x : Crossing do
      lost_copy[x] := dropped_lost[k][plus(x, BINS)];
    endfor;
    dropped_lost[k] := lost_copy;
  endfor;
end;

-- The count, flags and observers of a crossing that no trigger can still
-- claim are never read again, so they are undefined to keep the state count
-- down.
function wanted(x : Crossing) : boolean;
begin
  return distance(x, plus(t, 1 - OFFSET)) >= 0
         | exists i : 0..PENDING-1 do
             i < pending_len & covers(plus(pending[i], -OFFSET), x)
           endexists
         | exists c : Context do live(c) & covers(windows[c].first, x) endexists
         | exists k : Tile do
             exists c : Context do
               readers[k][c].state != T_IDLE & covers(readers[k][c].first, x)
             endexists
           endexists;
end;

procedure scrub();
var x : Crossing;
begin
  for k : Tile do
    for b : Bin do
      x := bins[k][b].turn * BINS + b;
      if !wanted(x) then
        undefine bins[k][b].count;
        undefine bins[k][b].overflow;
        undefine bins[k][b].lost;
      endif;
    endfor;
    for y : Crossing do
      if !wanted(y) then
        dropped_lost[k][y] := false;
      endif;
    endfor;
  endfor;
end;

-- TILE TAKES A MESSAGE
procedure deliver(k : Tile; m : Message);
var x : Crossing;
    b : Bin;
    c : Context;
begin
  switch m.kind

  case TICK:
    assert !hits_due[k] "crossing ended before its hits";
    tile_t[k] := plus(tile_t[k], 1);
    hits_due[k] := true;

  case CLAIM:
    c := m.context;
    assert readers[k][c].state = T_IDLE "claim of a busy tile window";
    assert windows[c].state = W_CLAIMED & !windows[c].reported[k] "claim the top does not expect";
    readers[k][c].state := T_CLAIMED;
    readers[k][c].first := m.first;
    readers[k][c].next := 0;
    readers[k][c].ahead := 0;
    readers[k][c].sized := 0;
    readers[k][c].sent := 0;
    for i := 0 to MAX_WIDTH - 1 do
      if i < width then
        x := plus(m.first, i);
        b := bin_of(x);
        if bins[k][b].turn = turn_of(x) then
          readers[k][c].sized := readers[k][c].sized + bins[k][b].count;
          windows[c].lost := windows[c].lost | bins[k][b].lost;
          windows[c].overflow := windows[c].overflow | bins[k][b].overflow;
        else
          windows[c].stale := true;
        endif;
      endif;
    endfor;
    windows[c].hits[k] := readers[k][c].sized;
    windows[c].reported[k] := true;

  case START:
    c := m.context;
    assert readers[k][c].state = T_CLAIMED "start of a window the tile has not claimed";
    if readers[k][c].sized = 0 then
      clear_tile_window(k, c);
      scrub();
    else
      readers[k][c].state := T_STARTED;
    endif;

  case FREE:
    b := m.bin;
    assert !exists c : Context do
             readers[k][c].state != T_IDLE
             & readers[k][c].sent < readers[k][c].sized
             & exists i : 0..MAX_WIDTH-1 do
                 i < width & i >= readers[k][c].next
                 & plus(readers[k][c].first, i) % BINS = b
                 & turn_of(plus(readers[k][c].first, i)) = bins[k][b].turn
               endexists
           endexists "bin freed before a window read it";
    bins[k][b].count := 0;
    bins[k][b].overflow := false;
    bins[k][b].lost := bins[k][b].lost_next;
    bins[k][b].lost_next := false;
    bins[k][b].turn := m.turn;
  endswitch;
end;

-- Every signal from the top to a tile passes the same number of registers,
-- so a tile sees the messages in the order they were sent and they can be
-- applied at once.
procedure broadcast(kind : Kind; context : Context; first : Crossing;
                    bin : Bin; turn : Turn);
var m : Message;
begin
  undefine m;
  m.kind := kind;
  switch kind
  case CLAIM:
    m.context := context;
    m.first := first;
  case START:
    m.context := context;
  case FREE:
    m.bin := bin;
    m.turn := turn;
  endswitch;
  for k : Tile do
    deliver(k, m);
  endfor;
end;

-- START
ruleset w : MAX_WIDTH..MAX_WIDTH do
  startstate "restart done"
    width := w;
    triggers := TRIGGERS;
    t := 0;
    pending_len := 0;
    undefine pending;
    order_len := 0;
    undefine order;
    for c : Context do
      clear_window(c);
    endfor;
    for b : Bin do
      references[b] := 0;
      deferred[b] := false;
    endfor;
    room_used := 0;

    -- Bins hold crossings t + AHEAD - BINS + 1 .. t + AHEAD, as after a restart.
    reclaim := plus(t, AHEAD - BINS + 1);
    for i := 0 to BINS - 1 do
      freed_turn[bin_of(plus(reclaim, i))] := turn_of(plus(reclaim, i));
    endfor;
    for k : Tile do
      tile_t[k] := t;
      hits_due[k] := true;
      for b : Bin do
        bins[k][b].count := 0;
        bins[k][b].overflow := false;
        bins[k][b].lost := false;
        bins[k][b].lost_next := false;
        bins[k][b].turn := freed_turn[b];
      endfor;
      for c : Context do
        clear_tile_window(k, c);
      endfor;
    endfor;
    for k : Tile do
      for x : Crossing do
        dropped_lost[k][x] := false;
      endfor;
    endfor;
  endstartstate;
endruleset;

function deferred_ready(b : Bin) : boolean;
begin
  return deferred[b] & references[b] = 0;
end;

function pass_ready() : boolean;
begin
  return reclaimable(reclaim) & (BUG != 4 | references[bin_of(reclaim)] = 0);
end;

function free_ready() : boolean;
begin
  return pass_ready() | exists b : Bin do deferred_ready(b) endexists;
end;

function others() : boolean;
begin
  return EAGER = 0 | !free_ready();
end;

-- TRIGGER SOURCE AND FIFO
-- The fifo carries the count with the accept, so an entry read by the core is
-- a crossing and its trigger at once. Entries still in the fifo are newer than
-- t and cover no bin the reclaimer may free.
ruleset accept : boolean do
  rule "crossing read by core"
    distance(plus(t, 1), reclaim) >= 0
    & distance(plus(t, 1), reclaim) <= HOLD
    & forall k : Tile do !hits_due[k] endforall
    & forall b : Bin do
        !deferred[b]
        | distance(plus(t, 1), freed_turn[b] * BINS + b) >= 0
      endforall
    & forall c : Context do
        windows[c].state = W_IDLE
        | (distance(plus(t, 1), windows[c].first) >= 0
           & distance(plus(t, 1), windows[c].first) <= HOLD)
      endforall
    & others()
  ==>
  begin
    t := plus(t, 1);
    broadcast(TICK, 0, 0, 0, 0);
    if t = BINS then
      rotate();
    endif;

    -- A trigger that finds the queue full is lost.
    if accept & triggers > 0 then
      triggers := triggers - 1;
      if pending_len < PENDING then
        pending[pending_len] := t;
        pending_len := pending_len + 1;
      endif;
    endif;
    scrub();
  endrule;
endruleset;

-- CLAIM
rule "claim"
  pending_len > 0 & order_len < WINDOWS
  & others()
==>
var c : Context;
    first : Crossing;
    i : 0..PENDING;
begin
  c := 0;
  while windows[c].state != W_IDLE do
    c := c + 1;
  endwhile;
  first := plus(pending[0], -OFFSET);

  windows[c].state := W_CLAIMED;
  windows[c].trigger := pending[0];
  windows[c].first := first;
  for k : Tile do
    windows[c].reported[k] := false;
    windows[c].hits[k] := 0;
    windows[c].written[k] := 0;
  endfor;
  windows[c].stale := false;
  windows[c].lost := false;
  windows[c].overflow := false;
  for i := 0 to MAX_WIDTH - 1 do
    if i < width then
      references[window_bin(first, i)] := references[window_bin(first, i)] + 1;
    endif;
  endfor;
  order[order_len] := c;
  order_len := order_len + 1;

  i := 0;
  while i + 1 < pending_len do
    pending[i] := pending[i + 1];
    i := i + 1;
  endwhile;
  undefine pending[pending_len - 1];
  pending_len := pending_len - 1;

  broadcast(CLAIM, c, first, 0, 0);
endrule;

-- ALLOCATION IN CLAIM ORDER
rule "allocate"
  oldest_claimed() < WINDOWS
  & forall k : Tile do windows[order[oldest_claimed()]].reported[k] endforall
  & room_used + 1 + total_hits(order[oldest_claimed()]) <= EVENT_ROOM
  & others()
==>
var c : Context;
begin
  c := order[oldest_claimed()];
  windows[c].state := W_ALLOCATED;
  room_used := room_used + 1 + total_hits(c);
endrule;

-- START CONDITION
ruleset c : Context do
  rule "start"
    windows[c].state = W_ALLOCATED
    & distance(t, plus(windows[c].first, width - 1 + OFFSET)) >= 0
   
    & others()
  ==>
  begin
    windows[c].state := W_STARTED;
    broadcast(START, c, 0, 0, 0);
  endrule;
endruleset;

-- MERGE
ruleset k : Tile; c : Context do
  rule "merge word"
    readers[k][c].state = T_STARTED & readers[k][c].ahead > 0
    & others()
  ==>
  begin
    assert windows[c].state = W_STARTED "word for a window that is not reading";
    assert windows[c].written[k] < windows[c].hits[k] "word outside its region";
    windows[c].written[k] := windows[c].written[k] + 1;
    readers[k][c].ahead := readers[k][c].ahead - 1;
    if readers[k][c].ahead = 0 & readers[k][c].sent = readers[k][c].sized then
      clear_tile_window(k, c);
      scrub();
    endif;
  endrule;
endruleset;

-- HEADER AND RELEASE
ruleset c : Context do
  rule "header and release"
    windows[c].state = W_STARTED
    & forall k : Tile do windows[c].written[k] = windows[c].hits[k] endforall
    & others()
  ==>
  var x : Crossing;
  begin
    for i := 0 to MAX_WIDTH - 1 do
      if i < width then
        x := plus(windows[c].first, i);
        assert forall k : Tile do
                 !dropped_lost[k][x] | windows[c].lost | windows[c].stale
               endforall "hit dropped for its turn without a flag";
        assert references[bin_of(x)] > 0 "release of a bin with no reference";
        references[bin_of(x)] := references[bin_of(x)] - 1;
      endif;
    endfor;
    windows[c].state := W_WRITTEN;
    scrub();
  endrule;
endruleset;

-- COMMIT IN CLAIM ORDER
rule "commit"
  order_len > 0 & windows[order[0]].state = W_WRITTEN
  & others()
==>
var c : Context;
begin
  c := order[0];
  assert forall w : Context do
           w = c | windows[w].state = W_IDLE
           | distance(windows[w].trigger, windows[c].trigger) > 0
         endforall "event committed out of trigger order";
  room_used := room_used - 1 - total_hits(c);
  for i := 0 to WINDOWS - 2 do
    if i + 1 < order_len then
      order[i] := order[i + 1];
    endif;
  endfor;
  undefine order[order_len - 1];
  order_len := order_len - 1;
  clear_window(c);
endrule;

-- RECLAIMER
procedure free(b : Bin; n : Turn);
var x : Crossing;
begin
  x := freed_turn[b] * BINS + b;
  assert !exists c : Context do needs(c, x) endexists "bin freed while a window holds it";
  assert n != freed_turn[b] & distance(reclaim, x) >= 0 "bin freed twice in a turn";
  assert forall i : 0..PENDING-1 do
           i >= pending_len | !covers(plus(pending[i], -OFFSET), x)
         endforall "bin of a pending trigger freed";
  freed_turn[b] := n;
  broadcast(FREE, 0, 0, b, n);
end;

rule "pass"
  pass_ready()
==>
var b : Bin;
begin
  b := bin_of(reclaim);
  if references[b] = 0 & !deferred[b] | BUG = 2 | BUG = 4 then
    free(b, turn_of(plus(reclaim, BINS)));
  else
    deferred[b] := true;
  endif;
  reclaim := plus(reclaim, 1);
endrule;

-- A deferred bin takes the turn after the last pass over it, which skips a
-- turn when it was held through more than one.
ruleset b : Bin do
  rule "free deferred bin"
    deferred_ready(b)
  ==>
  var x : Crossing;
  begin
    x := plus(reclaim, -1 - (reclaim - 1 - b + CROSSINGS) % BINS);
    free(b, turn_of(plus(x, BINS)));
    deferred[b] := false;
  endrule;
endruleset;

-- HITS
-- Every hit of a crossing comes as early as it may (AHEAD), in one batch
-- after the frees of that period. Claims and reads of a crossing come after
-- its accept window has closed, so none falls between two of its hits.
procedure hit(k : Tile; x : Crossing);
var b : Bin;
begin
  b := bin_of(x);
  if bins[k][b].turn != turn_of(x) then
    bins[k][b].lost_next := true;
    dropped_lost[k][x] := true;
  elsif isundefined(bins[k][b].count) then
    -- crossing that no trigger can claim, not tracked
  elsif bins[k][b].count = SLOTS then
    bins[k][b].overflow := true;
  else
    bins[k][b].count := bins[k][b].count + 1;
  endif;
end;

ruleset k : Tile; n : 0..SLOTS+1 do
  rule "hits of the crossing"
    hits_due[k]
    & others()
  ==>
  begin
    for i := 1 to SLOTS + 1 do
      if i <= n then
        hit(k, plus(tile_t[k], AHEAD));
      endif;
    endfor;
    hits_due[k] := false;
  endrule;
endruleset;

-- BIN READ AND DELIVERY
function bin_hits(k : Tile; x : Crossing) : Count;
begin
  if bins[k][bin_of(x)].turn = turn_of(x) then
    return bins[k][bin_of(x)].count;
  end;
  return 0;
end;

function reading(k : Tile; w : Context) : boolean;
begin
  return readers[k][w].state = T_STARTED & readers[k][w].sent < readers[k][w].sized;
end;

function next_crossing(k : Tile; w : Context) : Crossing;
begin
  return plus(readers[k][w].first, readers[k][w].next);
end;

-- Before R7 a read went to every window that covers the bin.
function covers_later(k : Tile; w : Context; b : Bin) : boolean;
begin
  return exists i : 0..MAX_WIDTH-1 do
           i < width & window_bin(readers[k][w].first, i) = b
         endexists;
end;

ruleset k : Tile; c : Context do
  rule "bin read"
    reading(k, c)
    & readers[k][c].ahead + bin_hits(k, next_crossing(k, c)) <= READ_AHEAD
    & others()
  ==>
  var b : Bin;
      y : Crossing;
      n : Count;
  begin
    b := bin_of(next_crossing(k, c));
    for w : Context do
      if reading(k, w)
         & (bin_of(next_crossing(k, w)) = b
            | (BUG = 3 & covers_later(k, w, b))) then
        y := next_crossing(k, w);
        if bin_of(y) != b then
          y := next_crossing(k, c);
        endif;
        n := bin_hits(k, y);
        if readers[k][w].ahead + n <= READ_AHEAD | BUG = 1 then
          assert readers[k][w].ahead + n <= READ_AHEAD "read-ahead overrun";
          assert readers[k][w].sent + n <= readers[k][w].sized "more hits delivered than counted";
          assert n = 0 | covers(readers[k][w].first, y) "hit outside the window or of another turn";
          assert n = 0 | distance(y, readers[k][w].first) = readers[k][w].next
                 "bin delivered twice or out of order";
          readers[k][w].ahead := readers[k][w].ahead + n;
          readers[k][w].sent := readers[k][w].sent + n;
          if bin_of(next_crossing(k, w)) = b then
            readers[k][w].next := readers[k][w].next + 1;
          endif;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- PROPERTIES
invariant "claim order queue holds the busy windows"
  forall c : Context do
    (windows[c].state = W_IDLE)
    = !(exists i : 0..WINDOWS-1 do i < order_len & order[i] = c endexists)
  endforall;

-- COVERAGE
cover "window counts a stale bin"
  exists c : Context do live(c) & windows[c].stale endexists;

cover "window reports a lost bin"
  exists c : Context do live(c) & windows[c].lost endexists;

cover "window reports an overflow"
  exists c : Context do live(c) & windows[c].overflow endexists;

cover "two windows reading one bin"
  exists k : Tile do
    reading(k, 0) & reading(k, 1)
    & bin_of(next_crossing(k, 0)) = bin_of(next_crossing(k, 1))
  endexists;

cover "window waits for event buffer room"
  exists c : Context do
    windows[c].state = W_CLAIMED
    & room_used + 1 + total_hits(c) > EVENT_ROOM
  endexists;

cover "deferred bin"
  exists b : Bin do deferred[b] & references[b] > 0 endexists;

