-- =============================================================================
-- mpc_messages.m: bank messages for fills, flushes and notices
-- =============================================================================

const
  WAYS:          1;
  PAGES:         2;
  ENGINES:       2;
  SLOTS:         2;
  BEATS:         2;
  WORDS:         2;
  SEGMENTS:      8;
  WINDOW:        1;
  NOTICE_DEPTH:  2;
  BANK_RANGE:    3;
  HALF:          4;

  -- rule switches, true is the design
  RULE_BANK_RANGE:      true;
  RULE_NOTICE_ORDER:    true;
  RULE_DURABLE_REPLACE: true;

type
  Way:      0..WAYS-1;
  Page:     scalarset(PAGES);
  Engine:   0..ENGINES-1;
  Slot:     0..SLOTS-1;
  Occupancy: 0..SLOTS;
  WayOrNone:    0..WAYS;
  EngineOrNone: 0..ENGINES;
  Segment:  0..SEGMENTS-1;
  Offset:   1..WINDOW;
  Lead:     0..WINDOW;
  Rrpv:     0..3;
  Beat:     0..BEATS;
  Queue:    0..NOTICE_DEPTH;
  Op:       enum { LOOKUP, UPDATE };
  Phase:    enum { IDLE, FILL_ADDRESS, FILL_DATA, FILL_HOLD,
                   FLUSH_STAGE, FLUSH_SEND, FLUSH_WAIT };

  -- one map entry; segment is ghost state, kept only while not durable
  Entry: record
    value:   boolean;
    segment: Segment;
    durable: boolean;
  end;

  Request: record
    op:       Op;
    page:     Page;
    sequence: Segment;
    entry:    Entry;
    parked:  boolean;
    cause:   boolean;
  end;

  WayState: record
    valid:   boolean;
    dirty:   boolean;
    pin:     boolean;
    redirty: boolean;
    durable: boolean;
    rrpv:    Rrpv;
    page:    Page;
    newest:  Segment;
    data:    Entry;
  end;

  EngineState: record
    phase:   Phase;
    page:    Page;
    way:     Way;
    cause:   Op;
    count:   Beat;
    copy:    Entry;
  end;

  ReadPort: record
    beats:   Beat;
    data:    Entry;
  end;

  WritePort: record
    busy:    boolean;
    page:    Page;
    data:    Entry;
  end;

var
  expected:   array [Page] of boolean;
  memory:     array [Page] of Entry;
  ways:       array [Way] of WayState;
  engines:    array [Engine] of EngineState;
  requests:   array [Slot] of Request;
  occupied:   Occupancy;

  read_port:  array [Engine] of ReadPort;
  write_port: array [Engine] of WritePort;

  notices:    array [0..NOTICE_DEPTH-1] of Segment;
  queued:     Queue;
  bitmap:     array [Offset] of boolean;

  -- back end: all segments up to notified are durable
  notified:   Segment;
  ahead:      array [Offset] of boolean;


-- =============================================================================
-- Segment arithmetic
-- =============================================================================

-- Every segment number is held relative to the watermark, which is therefore
-- always 0. An advance subtracts one from each stored segment. This folds the
-- eight rotations of the segment space into one state.
const
  watermark: 0;

function distance(s: Segment; base: Segment): Segment;
begin
  return (s + SEGMENTS - base) % SEGMENTS;
end;

function not_durable(s: Segment): boolean;
var range: Segment;
begin
  if RULE_BANK_RANGE then
    range := BANK_RANGE;
  else
    range := WINDOW;
  end;
  return distance(s, watermark) >= 1 & distance(s, watermark) <= range;
end;

function serial_max(a: Segment; b: Segment): Segment;
begin
  if distance(b, a) >= 1 & distance(b, a) < HALF then
    return b;
  end;
  return a;
end;

procedure rotate(var s: Segment);
begin
  if !isundefined(s) then
    s := (s + SEGMENTS - 1) % SEGMENTS;
  end;
end;

procedure rotate_entry(var entry: Entry);
begin
  if !isundefined(entry.durable) then
    if !entry.durable then
      rotate(entry.segment);
    end;
  end;
end;

procedure advance();
begin
  for w: Way do
    if ways[w].valid then
      rotate(ways[w].newest);
      rotate_entry(ways[w].data);
    end;
  end;
  for e: Engine do
    rotate_entry(engines[e].copy);
    rotate_entry(read_port[e].data);
    rotate_entry(write_port[e].data);
  end;
  for i: Slot do
    if i < occupied then
      rotate(requests[i].sequence);
      rotate_entry(requests[i].entry);
    end;
  end;
  for j: 0..NOTICE_DEPTH-1 do
    if j < queued then
      rotate(notices[j]);
    end;
  end;
  rotate(notified);
end;

procedure settle(var entry: Entry; s: Segment);
begin
  if isundefined(entry.durable) then
    return;
  end;
  if !entry.durable & entry.segment = s then
    entry.durable := true;
    undefine entry.segment;
  end;
end;

-- Every copy of an entry that references s becomes durable with its notice.
procedure mark_durable(s: Segment);
begin
  for p: Page do
    settle(memory[p], s);
  end;
  for w: Way do
    if ways[w].valid then
      settle(ways[w].data, s);
    end;
  end;
  for e: Engine do
    if engines[e].phase = FILL_DATA | engines[e].phase = FLUSH_SEND then
      settle(engines[e].copy, s);
    end;
    if read_port[e].beats > 0 then
      settle(read_port[e].data, s);
    end;
    if write_port[e].busy then
      settle(write_port[e].data, s);
    end;
  end;
  for i: Slot do
    if i < occupied & requests[i].op = UPDATE then
      settle(requests[i].entry, s);
    end;
  end;
end;


-- =============================================================================
-- Bank lookups
-- =============================================================================

function hit_way(p: Page): WayOrNone;
begin
  for w: Way do
    if ways[w].valid & ways[w].page = p then
      return w;
    end;
  end;
  return WAYS;
end;

function blocked(p: Page): boolean;
begin
  return exists e: Engine do
    (engines[e].phase = FILL_ADDRESS | engines[e].phase = FILL_DATA |
     engines[e].phase = FLUSH_STAGE) &
    engines[e].page = p
  end;
end;

function free_engine(): EngineOrNone;
begin
  for e: Engine do
    if engines[e].phase = IDLE then
      return e;
    end;
  end;
  return ENGINES;
end;

function eligible(w: Way): boolean;
begin
  return !ways[w].pin &
         (!ways[w].valid | !ways[w].dirty | ways[w].durable |
          !not_durable(ways[w].newest));
end;

function victim(): WayOrNone;
var best: WayOrNone;
begin
  for w: Way do
    if !ways[w].valid & eligible(w) then
      return w;
    end;
  end;
  best := WAYS;
  for w: Way do
    if eligible(w) then
      if best = WAYS then
        best := w;
      elsif ways[w].rrpv > ways[best].rrpv then
        best := w;
      end;
    end;
  end;
  return best;
end;

function older_same_page(i: Slot): boolean;
begin
  return exists j: Slot do j < i & requests[j].page = requests[i].page end;
end;

function parked_on(p: Page): boolean;
begin
  return exists i: Slot do
    i < occupied & requests[i].parked & requests[i].page = p
  end;
end;

function can_replay(i: Slot): boolean;
var p: Page;
begin
  p := requests[i].page;
  if !requests[i].parked | older_same_page(i) | blocked(p) then
    return false;
  end;
  return hit_way(p) < WAYS | (free_engine() < ENGINES & victim() < WAYS);
end;

function any_replay(): boolean;
begin
  return exists i: Slot do i < occupied & can_replay(i) end;
end;


-- =============================================================================
-- Bank state updates
-- =============================================================================

-- The durable test of E3 and the idle walk set the flag for every way.
-- Once the flag is set the stored segment is never read again, so it is
-- dropped from the state.
procedure set_flag(w: Way);
begin
  ways[w].durable := true;
  if RULE_DURABLE_REPLACE then
    undefine ways[w].newest;
  end;
end;

procedure refresh_flags();
begin
  for w: Way do
    if ways[w].valid & !ways[w].durable & !not_durable(ways[w].newest) then
      set_flag(w);
    end;
  end;
end;

procedure retire(i: Slot);
begin
  for j: Slot do
    if j >= i & j + 1 < occupied then
      requests[j] := requests[j + 1];
    end;
  end;
  occupied := occupied - 1;
  undefine requests[occupied];
end;

procedure release_fills();
begin
  for e: Engine do
    if engines[e].phase = FILL_HOLD & !parked_on(engines[e].page) then
      ways[engines[e].way].pin := false;
      undefine engines[e];
      engines[e].phase := IDLE;
    end;
  end;
end;

procedure write_entry(w: Way; r: Request);
var s: Segment;
begin
  s := r.sequence;
  ways[w].data := r.entry;

  -- newest referenced segment
  if not_durable(s) then
    if RULE_DURABLE_REPLACE & (ways[w].durable | !not_durable(ways[w].newest)) then
      ways[w].newest := s;
    else
      ways[w].newest := serial_max(ways[w].newest, s);
    end;
    ways[w].durable := false;
  end;

  ways[w].dirty := true;
  if ways[w].pin &
     exists e: Engine do
       (engines[e].phase = FLUSH_SEND | engines[e].phase = FLUSH_WAIT) &
       engines[e].way = w
     end then
    ways[w].redirty := true;
  end;
end;

procedure serve(i: Slot; w: Way);
var r: Request;
begin
  r := requests[i];
  assert !older_same_page(i) "request served ahead of an older one to its page";
  if r.op = LOOKUP then
    assert ways[w].data.value = r.entry.value "lookup returned a stale entry";
    if !r.cause then
      ways[w].rrpv := 1;
    end;
  else
    write_entry(w, r);
    if !r.cause then
      ways[w].rrpv := 0;
    end;
  end;
  retire(i);
  release_fills();
end;

procedure start_miss(i: Slot; e: Engine; w: Way);
var top: Rrpv;
begin
  top := ways[w].rrpv;
  if ways[w].valid then
    for v: Way do
      if ways[v].rrpv + 3 - top > 3 then
        ways[v].rrpv := 3;
      else
        ways[v].rrpv := ways[v].rrpv + 3 - top;
      end;
    end;
  end;

  ways[w].pin := true;
  engines[e].way := w;
  if ways[w].valid & ways[w].dirty then
    assert ways[w].durable | !not_durable(ways[w].newest) "dirty victim not durable";
    engines[e].phase := FLUSH_STAGE;
    engines[e].page := ways[w].page;
    engines[e].count := 0;
    ways[w].redirty := false;
  else
    ways[w].valid := false;
    undefine ways[w].data;
    undefine ways[w].page;
    undefine ways[w].newest;
    ways[w].dirty := false;
    ways[w].durable := false;
    ways[w].redirty := false;
    engines[e].phase := FILL_ADDRESS;
    engines[e].page := requests[i].page;
    engines[e].cause := requests[i].op;
    engines[e].count := 0;
    requests[i].cause := true;
  end;
  requests[i].parked := true;
end;

-- One request passes E3: park, hit or miss.
procedure decide(i: Slot);
var p: Page; w: WayOrNone; e: EngineOrNone; v: WayOrNone;
begin
  refresh_flags();
  p := requests[i].page;
  w := hit_way(p);
  if older_same_page(i) | blocked(p) then
    requests[i].parked := true;
  elsif w < WAYS then
    serve(i, w);
  else
    e := free_engine();
    v := victim();
    if e < ENGINES & v < WAYS then
      start_miss(i, e, v);
    else
      requests[i].parked := true;
    end;
  end;
end;


-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  for p: Page do
    expected[p] := false;
    memory[p].value := false;
    memory[p].durable := true;
    undefine memory[p].segment;
  end;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].pin := false;
    ways[w].redirty := false;
    ways[w].durable := false;
    ways[w].rrpv := 3;
  end;
  for e: Engine do
    undefine engines[e];
    engines[e].phase := IDLE;
    undefine read_port[e];
    read_port[e].beats := 0;
    undefine write_port[e];
    write_port[e].busy := false;
  end;
  undefine requests;
  occupied := 0;
  undefine notices;
  queued := 0;
  notified := 0;
  for k: Offset do
    bitmap[k] := false;
    ahead[k] := false;
  end;
end;


-- =============================================================================
-- Requests
-- =============================================================================

ruleset p: Page do
  rule "accept lookup"
    occupied < SLOTS
  ==>
  begin
    requests[occupied].op := LOOKUP;
    requests[occupied].page := p;
    requests[occupied].entry.value := expected[p];
    requests[occupied].entry.durable := true;
    undefine requests[occupied].sequence;
    requests[occupied].parked := false;
    requests[occupied].cause := false;
    occupied := occupied + 1;
  end;

  ruleset k: Lead do
    rule "accept update"
      occupied < SLOTS
    ==>
    var s: Segment;
    begin
      s := (notified + k) % SEGMENTS;
      expected[p] := !expected[p];
      requests[occupied].op := UPDATE;
      requests[occupied].page := p;
      requests[occupied].sequence := s;
      requests[occupied].entry.value := expected[p];
      requests[occupied].entry.durable := k = 0;
      if k > 0 then
        requests[occupied].entry.durable := ahead[k];
      end;
      if !requests[occupied].entry.durable then
        requests[occupied].entry.segment := s;
      end;
      requests[occupied].parked := false;
      requests[occupied].cause := false;
      occupied := occupied + 1;
    end;
  end;
end;

-- New requests pass E3 in accept order, after every replay that can go.
ruleset i: Slot do
  rule "new request at E3"
    i < occupied & !requests[i].parked &
    !(exists j: Slot do j < i & !requests[j].parked end) &
    !any_replay()
  ==>
  begin
    decide(i);
  end;

  rule "replay at E3"
    i < occupied & can_replay(i)
  ==>
  begin
    requests[i].parked := false;
    decide(i);
  end;
end;

rule "idle walk"
  exists w: Way do
    ways[w].valid & !ways[w].durable & !not_durable(ways[w].newest)
  end
==>
begin
  refresh_flags();
end;


-- =============================================================================
-- Fill read port
-- =============================================================================

ruleset e: Engine do
  rule "AR accepted"
    engines[e].phase = FILL_ADDRESS
  ==>
  begin
    assert read_port[e].beats = 0 "AR while the ID has a read outstanding";
    read_port[e].beats := BEATS;
    read_port[e].data := memory[engines[e].page];
    engines[e].phase := FILL_DATA;
  end;

  rule "R beat"
    read_port[e].beats > 0
  ==>
  begin
    if engines[e].phase != FILL_DATA | engines[e].count >= BEATS then
      error "R beat for an engine that expects none";
    end;
    engines[e].count := engines[e].count + 1;
    if engines[e].count = BEATS then
      engines[e].copy := read_port[e].data;
    end;
    read_port[e].beats := read_port[e].beats - 1;
    if read_port[e].beats = 0 then
      undefine read_port[e].data;
    end;
  end;

  rule "install"
    engines[e].phase = FILL_DATA & engines[e].count = BEATS
  ==>
  var w: Way;
  begin
    w := engines[e].way;
    assert !ways[w].valid "install over a valid way";
    assert hit_way(engines[e].page) = WAYS "second copy of a page";
    ways[w].valid := true;
    ways[w].page := engines[e].page;
    ways[w].data := engines[e].copy;
    ways[w].newest := watermark;
    set_flag(w);
    ways[w].dirty := false;
    if engines[e].cause = LOOKUP then
      ways[w].rrpv := 3;
    else
      ways[w].rrpv := 2;
    end;
    engines[e].phase := FILL_HOLD;
    undefine engines[e].copy;
    undefine engines[e].count;
    undefine engines[e].cause;
    release_fills();
  end;


-- =============================================================================
-- Flush stream and completion
-- =============================================================================

  rule "stage word"
    engines[e].phase = FLUSH_STAGE
  ==>
  var w: Way;
  begin
    w := engines[e].way;
    if engines[e].count = 0 then
      engines[e].copy := ways[w].data;
    end;
    engines[e].count := engines[e].count + 1;
    if engines[e].count = WORDS then
      engines[e].phase := FLUSH_SEND;
      undefine engines[e].count;
    end;
  end;

  rule "flush packet accepted"
    engines[e].phase = FLUSH_SEND & !write_port[e].busy
  ==>
  begin
    assert engines[e].copy.durable "flushed entry references a segment that is not durable";
    write_port[e].busy := true;
    write_port[e].page := engines[e].page;
    write_port[e].data := engines[e].copy;
    engines[e].phase := FLUSH_WAIT;
    undefine engines[e].copy;
  end;

  rule "flush done"
    write_port[e].busy
  ==>
  var w: Way;
  begin
    memory[write_port[e].page] := write_port[e].data;
    undefine write_port[e];
    write_port[e].busy := false;

    if engines[e].phase != FLUSH_WAIT then
      error "completion for an engine with no flush outstanding";
    end;
    w := engines[e].way;
    ways[w].pin := false;
    if !ways[w].redirty then
      ways[w].dirty := false;
    end;
    ways[w].redirty := false;
    undefine engines[e];
    engines[e].phase := IDLE;
  end;
end;


-- =============================================================================
-- Durable notices and watermark
-- =============================================================================

ruleset k: Offset do
  rule "notice accepted"
    !ahead[k] & queued < NOTICE_DEPTH
  ==>
  var s: Segment;
  begin
    s := (notified + k) % SEGMENTS;
    if !RULE_NOTICE_ORDER then
      if distance(s, watermark) < 1 | distance(s, watermark) > WINDOW then
        error "notice rejected although the user kept the window";
      end;
    end;
    notices[queued] := s;
    queued := queued + 1;
    ahead[k] := true;
    mark_durable(s);

    while ahead[1] do
      for j: Offset do
        if j < WINDOW then
          ahead[j] := ahead[j + 1];
        else
          ahead[j] := false;
        end;
      end;
      notified := (notified + 1) % SEGMENTS;
    end;
  end;
end;

-- The banks take the new watermark in the same step.
rule "notice into table"
  queued > 0
==>
var n: Segment; d: Segment;
begin
  n := notices[0];
  for j: 0..NOTICE_DEPTH-1 do
    if j + 1 < queued then
      notices[j] := notices[j + 1];
    end;
  end;
  queued := queued - 1;
  undefine notices[queued];

  d := distance(n, watermark);
  if d < 1 | d > WINDOW then
    error "notice outside the window";
  end;
  bitmap[d] := true;

  while bitmap[1] do
    for j: Offset do
      if j < WINDOW then
        bitmap[j] := bitmap[j + 1];
      else
        bitmap[j] := false;
      end;
    end;
    advance();
  end;
end;


-- =============================================================================
-- Properties
-- =============================================================================

invariant "one fill per page"
  forall e: Engine do forall f: Engine do
    e = f | engines[e].phase = IDLE | engines[f].phase = IDLE |
    engines[e].page != engines[f].page
  end end;

invariant "a way owned by one engine"
  forall e: Engine do forall f: Engine do
    e = f | engines[e].phase = IDLE | engines[f].phase = IDLE |
    engines[e].way != engines[f].way
  end end;

invariant "one copy of a page"
  forall v: Way do forall w: Way do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].page != ways[w].page
  end end;

invariant "clean way matches the map copy"
  forall w: Way do
    !ways[w].valid | ways[w].dirty | ways[w].data.value = memory[ways[w].page].value
  end;

invariant "a pinned way has its engine"
  forall w: Way do
    !ways[w].pin | exists e: Engine do
      engines[e].phase != IDLE & engines[e].way = w
    end
  end;

invariant "durable flag is true"
  forall w: Way do
    !ways[w].valid | !ways[w].dirty | !ways[w].durable | ways[w].data.durable
  end;

liveness "every request is served"
  occupied = 0;
