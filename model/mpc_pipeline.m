-- =============================================================================
-- mpc_pipeline.m: bank pipeline E1 to E4, cycle by cycle
-- =============================================================================

const
  WAYS:        1;
  PAGES:       2;
  ENGINES:     2;
  SLOTS:       2;
  WORDS:       2;
  SEGMENTS:    8;
  WINDOW:      1;
  LAG:         1;
  BANK_RANGE:  2;
  HALF:        4;

  -- rule switches, true is the design
  RULE_PARK_WHILE_STAGING: true;
  RULE_INSTALL_FORWARD:    true;
  RULE_CREDIT:             true;
  RULE_KEEP_INSERTION:     true;
  RULE_DIRTY_VICTIM:       true;
  RULE_DURABLE_REPLACE:    true;
  RULE_BANK_RANGE:         true;
  RULE_PIN_INVALID:        true;

type
  Way:          0..WAYS-1;
  WayOrNone:    0..WAYS;
  Page:         scalarset(PAGES);
  Engine:       0..ENGINES-1;
  EngineOrNone: 0..ENGINES;
  Slot:         0..SLOTS-1;
  SlotOrNone:   0..SLOTS;
  Count:        0..SLOTS;
  Segment:      0..SEGMENTS-1;
  Lead:         0..WINDOW;
  Behind:       0..LAG;
  Rrpv:         0..3;
  Word:         0..WORDS;
  Op:           enum { LOOKUP, UPDATE };
  Kind:         enum { EMPTY, REQUEST, INSTALL };
  Phase:        enum { IDLE, FILL_ADDRESS, FILL_READY, FILL_INSTALL, FILL_HOLD,
                       FLUSH_STAGE, FLUSH_SEND };

  -- one map entry; segment is ghost state, kept only while not durable
  Entry: record
    value:   boolean;
    segment: Segment;
    durable: boolean;
  end;

  TagWord: record
    page:    Page;
    newest:  Segment;
  end;

  -- one pipeline register
  Stage: record
    kind:     Kind;
    op:       Op;
    page:     Page;
    sequence: Segment;
    entry:    Entry;
    slot:     SlotOrNone;
    engine:   Engine;
    cause:    boolean;
    way:      Way;
    newest:   Segment;
    read:     array [Way] of TagWord;
  end;

  WayFlops: record
    valid:   boolean;
    dirty:   boolean;
    pin:     boolean;
    redirty: boolean;
    durable: boolean;
    rrpv:    Rrpv;
  end;

  SlotEntry: record
    used:     boolean;
    waiting:  boolean;
    age:      Slot;
    op:       Op;
    page:     Page;
    sequence: Segment;
    entry:    Entry;
    cause:    boolean;
  end;

  EngineState: record
    phase:   Phase;
    page:    Page;
    way:     Way;
    cause:   Op;
    count:   Word;
    copy:    Entry;
  end;

  TagWrite: record
    valid:   boolean;
    way:     Way;
    install: boolean;
    page:    Page;
    newest:  Segment;
  end;

-- Entry values are held relative to the newest value of their page, so an
-- update inverts every copy of its page and takes the value false.
var
  memory:    array [Page] of boolean;
  flops:     array [Way] of WayFlops;
  tags:      array [Way] of TagWord;
  data:      array [Way] of Entry;
  e1:        Stage;
  e2:        Stage;
  e3:        Stage;
  e4:        Stage;
  written:   TagWrite;
  slots:     array [Slot] of SlotEntry;
  engines:   array [Engine] of EngineState;

  -- segments are held relative to the bank watermark, which is always 0;
  -- notified is how far the back end has gone ahead of it
  notified:  Behind;

  -- a page served only to the request that caused its fill
  joined:    array [Way] of boolean;


-- =============================================================================
-- Segment arithmetic
-- =============================================================================

function not_durable(s: Segment): boolean;
begin
  if RULE_BANK_RANGE then
    return s >= 1 & s <= BANK_RANGE;
  end;
  return s >= 1 & s <= WINDOW;
end;

function serial_max(a: Segment; b: Segment): Segment;
var d: Segment;
begin
  d := (b + SEGMENTS - a) % SEGMENTS;
  if d >= 1 & d < HALF then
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

procedure settle(var entry: Entry; s: Segment);
begin
  if !isundefined(entry.durable) then
    if !entry.durable & entry.segment = s then
      entry.durable := true;
      undefine entry.segment;
    end;
  end;
end;

procedure rotate_stage(var stage: Stage);
begin
  if stage.kind = REQUEST then
    rotate(stage.sequence);
    rotate_entry(stage.entry);
    rotate(stage.newest);
  end;
  if stage.kind != EMPTY then
    for w: Way do
      rotate(stage.read[w].newest);
    end;
  end;
end;

procedure settle_stage(var stage: Stage; s: Segment);
begin
  if stage.kind = REQUEST then
    settle(stage.entry, s);
  end;
end;


-- =============================================================================
-- Set state
-- =============================================================================

function fill_matches(e: Engine; p: Page): boolean;
begin
  if engines[e].phase = IDLE then
    return false;
  end;
  if engines[e].page != p then
    return false;
  end;
  switch engines[e].phase
  case FILL_ADDRESS, FILL_READY, FILL_INSTALL:
    return true;
  case FLUSH_STAGE:
    return RULE_PARK_WHILE_STAGING;
  else
    return false;
  end;
end;

function blocked(p: Page): boolean;
begin
  return exists e: Engine do fill_matches(e, p) end;
end;

-- Slots of the same page that are older than this request.
function older_slot(p: Page; own: SlotOrNone): boolean;
begin
  return exists s: Slot do
    slots[s].used & slots[s].page = p &
    (own = SLOTS | (s != own & slots[s].age < slots[own].age))
  end;
end;

function free_slots(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if !slots[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function new_in_flight(): Count;
var n: Count;
begin
  n := 0;
  if e1.kind = REQUEST & e1.slot = SLOTS then n := n + 1; end;
  if e2.kind = REQUEST & e2.slot = SLOTS then n := n + 1; end;
  if e3.kind = REQUEST & e3.slot = SLOTS then n := n + 1; end;
  return n;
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

function flushing(w: Way): boolean;
begin
  return exists e: Engine do
    engines[e].phase = FLUSH_SEND & engines[e].way = w
  end;
end;

function staging(w: Way): boolean;
begin
  return exists e: Engine do
    engines[e].phase = FLUSH_STAGE & engines[e].way = w
  end;
end;


function eligible_now(w: Way): boolean;
begin
  if flops[w].pin & (flops[w].valid | RULE_PIN_INVALID) then
    return false;
  end;
  return !flops[w].valid | !flops[w].dirty | RULE_DIRTY_VICTIM;
end;

function victim_possible(): boolean;
begin
  return exists w: Way do eligible_now(w) end;
end;


-- =============================================================================
-- E3 view with forwarding
-- =============================================================================

-- The tag macros were read at E2 and miss the writes of the two operations
-- ahead, which are now at E4 and just past it.
function view_holds(w: Way; p: Page): boolean;
begin
  if RULE_INSTALL_FORWARD & e4.kind = INSTALL & e4.way = w then
    return e4.page = p;
  end;
  if !flops[w].valid then
    return false;
  end;
  if RULE_INSTALL_FORWARD & written.valid & written.install & written.way = w then
    return written.page = p;
  end;
  if isundefined(e3.read[w].page) then
    return false;
  end;
  return e3.read[w].page = p;
end;

function newest_known(w: Way): boolean;
begin
  if e4.kind = INSTALL & e4.way = w then
    return true;
  end;
  if e4.kind = REQUEST & e4.way = w & !isundefined(e4.newest) then
    return true;
  end;
  if written.valid & written.way = w & !isundefined(written.newest) then
    return true;
  end;
  return !isundefined(e3.read[w].newest);
end;

function view_newest(w: Way): Segment;
begin
  if e4.kind = INSTALL & e4.way = w then
    return 0;
  end;
  if e4.kind = REQUEST & e4.way = w & !isundefined(e4.newest) then
    return e4.newest;
  end;
  if written.valid & written.way = w & !isundefined(written.newest) then
    return written.newest;
  end;
  return e3.read[w].newest;
end;

function view_hit(p: Page): WayOrNone;
begin
  for w: Way do
    if view_holds(w, p) then
      return w;
    end;
  end;
  return WAYS;
end;

function view_durable(w: Way): boolean;
begin
  if flops[w].durable then
    return true;
  end;
  if !newest_known(w) then
    return false;
  end;
  return !not_durable(view_newest(w));
end;

function eligible(w: Way): boolean;
begin
  if flops[w].pin & (flops[w].valid | RULE_PIN_INVALID) then
    return false;
  end;
  if !flops[w].valid | !flops[w].dirty then
    return true;
  end;
  return RULE_DIRTY_VICTIM & view_durable(w);
end;

function victim(): WayOrNone;
var best: WayOrNone;
begin
  for w: Way do
    if !flops[w].valid & eligible(w) then
      return w;
    end;
  end;
  best := WAYS;
  for w: Way do
    if eligible(w) then
      if best = WAYS then
        best := w;
      elsif flops[w].rrpv > flops[best].rrpv then
        best := w;
      end;
    end;
  end;
  return best;
end;


-- =============================================================================
-- Miss queue
-- =============================================================================

procedure take_slot(var stage: Stage);
var n: Count; s: SlotOrNone;
begin
  n := SLOTS - free_slots();
  s := SLOTS;
  for t: Slot do
    if s = SLOTS & !slots[t].used then
      s := t;
    end;
  end;
  assert s < SLOTS "miss with no free slot";
  slots[s].used := true;
  slots[s].age := n;
  slots[s].op := stage.op;
  slots[s].page := stage.page;
  if !isundefined(stage.sequence) then
    slots[s].sequence := stage.sequence;
  end;
  slots[s].entry := stage.entry;
  slots[s].cause := false;
  stage.slot := s;
end;

procedure free_slot(s: Slot);
begin
  for t: Slot do
    if slots[t].used & slots[t].age > slots[s].age then
      slots[t].age := slots[t].age - 1;
    end;
  end;
  undefine slots[s];
  slots[s].used := false;
end;

procedure release_fills();
begin
  for e: Engine do
    if engines[e].phase = FILL_HOLD then
      if !RULE_INSTALL_FORWARD |
         !(exists s: Slot do slots[s].used & slots[s].page = engines[e].page end) then
        flops[engines[e].way].pin := false;
        undefine engines[e];
        engines[e].phase := IDLE;
      end;
    end;
  end;
end;

function can_replay(s: Slot): boolean;
var p: Page;
begin
  if !slots[s].used then
    return false;
  end;
  if !slots[s].waiting then
    return false;
  end;
  p := slots[s].page;
  if older_slot(p, s) | blocked(p) then
    return false;
  end;
  return (exists w: Way do flops[w].valid & tags[w].page = p end) |
         (free_engine() < ENGINES & victim_possible());
end;


-- =============================================================================
-- E3
-- =============================================================================

procedure refresh_flags();
begin
  for w: Way do
    if flops[w].valid & !flops[w].durable & view_durable(w) then
      flops[w].durable := true;
    end;
  end;
end;

procedure park(var stage: Stage);
begin
  if stage.slot = SLOTS then
    take_slot(stage);
  end;
  slots[stage.slot].waiting := true;
end;

procedure start_miss(var stage: Stage; e: Engine; w: Way);
var top: Rrpv;
begin
  top := flops[w].rrpv;
  if flops[w].valid then
    for v: Way do
      if flops[v].rrpv + 3 - top > 3 then
        flops[v].rrpv := 3;
      else
        flops[v].rrpv := flops[v].rrpv + 3 - top;
      end;
    end;
  end;

  park(stage);
  flops[w].pin := true;
  engines[e].way := w;
  if flops[w].valid & flops[w].dirty then
    engines[e].phase := FLUSH_STAGE;
    engines[e].page := tags[w].page;
    engines[e].count := 0;
    flops[w].redirty := false;
  else
    flops[w].valid := false;
    flops[w].dirty := false;
    flops[w].durable := false;
    flops[w].redirty := false;
    engines[e].phase := FILL_ADDRESS;
    engines[e].page := stage.page;
    engines[e].cause := stage.op;
    slots[stage.slot].cause := true;
  end;
end;

procedure hit(var stage: Stage; w: Way);
var s: Segment;
begin
  assert !older_slot(stage.page, stage.slot) "request served ahead of an older one to its page";

  stage.cause := false;
  if stage.slot < SLOTS then
    stage.cause := slots[stage.slot].cause;
  end;
  if !stage.cause then
    joined[w] := true;
  end;
  if !RULE_KEEP_INSERTION then
    stage.cause := false;
  end;

  if stage.op = LOOKUP then
    if !stage.cause then
      flops[w].rrpv := 1;
    end;
  else
    if !stage.cause then
      flops[w].rrpv := 0;
    end;
    flops[w].dirty := true;
    if flushing(w) | (!RULE_PARK_WHILE_STAGING & staging(w)) then
      flops[w].redirty := true;
    end;

    -- newest referenced segment
    s := stage.sequence;
    if not_durable(s) then
      if !newest_known(w) | (RULE_DURABLE_REPLACE & view_durable(w)) then
        stage.newest := s;
      else
        stage.newest := serial_max(view_newest(w), s);
      end;
      flops[w].durable := false;
    end;
  end;

  stage.way := w;
  if stage.slot < SLOTS then
    free_slot(stage.slot);
    stage.slot := SLOTS;
  end;
  release_fills();
end;

procedure decide(var stage: Stage);
var p: Page; w: WayOrNone; e: EngineOrNone; v: WayOrNone; needs: boolean;
begin
  refresh_flags();
  p := stage.page;
  w := view_hit(p);

  needs := (RULE_INSTALL_FORWARD & older_slot(p, stage.slot)) | blocked(p) | w = WAYS;
  -- Slots free only at E3, so a request held there with the queue full can
  -- never be passed by the replays it waits for.
  if needs & stage.slot = SLOTS & free_slots() = 0 then
    error "E3 held with the miss queue full";
  end;

  if RULE_INSTALL_FORWARD & older_slot(p, stage.slot) then
    park(stage);
  elsif blocked(p) then
    park(stage);
  elsif w < WAYS then
    hit(stage, w);
    return;
  else
    e := free_engine();
    v := victim();
    if e < ENGINES & v < WAYS then
      start_miss(stage, e, v);
    else
      park(stage);
    end;
  end;
  undefine stage;
  stage.kind := EMPTY;
end;


-- =============================================================================
-- E4
-- =============================================================================

procedure execute(var stage: Stage);
var w: Way; e: Engine;
begin
  undefine written;
  written.valid := false;
  if stage.kind = EMPTY then
    return;
  end;

  w := stage.way;
  written.valid := true;
  written.way := w;
  written.install := false;

  if stage.kind = INSTALL then
    e := stage.engine;
    tags[w].page := stage.page;
    tags[w].newest := 0;
    data[w] := engines[e].copy;
    flops[w].valid := true;
    flops[w].dirty := false;
    flops[w].durable := true;
    if engines[e].cause = LOOKUP then
      flops[w].rrpv := 3;
    else
      flops[w].rrpv := 2;
    end;
    joined[w] := false;
    engines[e].phase := FILL_HOLD;
    undefine engines[e].copy;
    undefine engines[e].cause;
    written.install := true;
    written.page := stage.page;
    written.newest := 0;
    release_fills();
  elsif stage.op = LOOKUP then
    assert data[w].value = stage.entry.value "lookup returned a stale entry";
  else
    data[w] := stage.entry;
    if !isundefined(stage.newest) then
      tags[w].newest := stage.newest;
      written.newest := stage.newest;
    end;
  end;
end;


-- =============================================================================
-- Clock
-- =============================================================================

procedure invert_stage(var stage: Stage; p: Page);
begin
  if stage.kind = REQUEST then
    if stage.page = p then
      stage.entry.value := !stage.entry.value;
    end;
  end;
end;

procedure invert(p: Page);
begin
  memory[p] := !memory[p];
  for w: Way do
    if flops[w].valid then
      if tags[w].page = p then
        data[w].value := !data[w].value;
      end;
    end;
  end;
  for s: Slot do
    if slots[s].used then
      if slots[s].page = p then
        slots[s].entry.value := !slots[s].entry.value;
      end;
    end;
  end;
  for e: Engine do
    if engines[e].phase != IDLE then
      if engines[e].page = p & !isundefined(engines[e].copy.value) then
        engines[e].copy.value := !engines[e].copy.value;
      end;
    end;
  end;
  invert_stage(e1, p);
  invert_stage(e2, p);
  invert_stage(e3, p);
  invert_stage(e4, p);
end;

function uses_macro(w: Way): boolean;
begin
  return e4.kind != EMPTY & e4.way = w;
end;

procedure stage_flush();
var w: Way;
begin
  for e: Engine do
    if engines[e].phase = FLUSH_STAGE then
      w := engines[e].way;
      if !uses_macro(w) then
        -- the entry sits in the last word staged
        if engines[e].count = WORDS - 1 then
          engines[e].copy := data[w];
        end;
        engines[e].count := engines[e].count + 1;
        if engines[e].count = WORDS then
          assert engines[e].copy.durable "flushed entry references a segment that is not durable";
          engines[e].phase := FLUSH_SEND;
          undefine engines[e].count;
        end;
      end;
    end;
  end;
end;

function replay_choice(): SlotOrNone;
var best: SlotOrNone;
begin
  best := SLOTS;
  for s: Slot do
    if can_replay(s) then
      if best = SLOTS then
        best := s;
      elsif slots[s].age < slots[best].age then
        best := s;
      end;
    end;
  end;
  return best;
end;

function install_choice(): EngineOrNone;
begin
  for e: Engine do
    if engines[e].phase = FILL_READY then
      return e;
    end;
  end;
  return ENGINES;
end;

function ready(): boolean;
begin
  if replay_choice() < SLOTS | install_choice() < ENGINES then
    return false;
  end;
  if RULE_CREDIT then
    return free_slots() > new_in_flight();
  end;
  return true;
end;

procedure clock(valid: boolean; op: Op; p: Page; k: Lead);
var next: Stage; s: SlotOrNone; e: EngineOrNone; taken: boolean;
    read: array [Way] of TagWord;
begin
  taken := valid & ready();
  s := replay_choice();
  e := install_choice();

  -- a flush chosen at E3 in this cycle stages from the next one
  stage_flush();

  -- E3, seeing E4 before it writes
  if e3.kind = REQUEST then
    decide(e3);
  elsif e3.kind = INSTALL then
    refresh_flags();
  end;

  -- E2 reads the tag macros before the E4 write lands
  undefine read;
  for w: Way do
    if !isundefined(tags[w].page) then
      read[w] := tags[w];
    end;
  end;

  execute(e4);
  undefine e4;
  e4.kind := EMPTY;

  -- a victim keeps its words until the install, then only the state is dropped
  for w: Way do
    if !flops[w].valid then
      undefine tags[w];
      undefine data[w];
    end;
  end;

  -- E3 to E4
  if e3.kind != EMPTY then
    e4 := e3;
    undefine e4.read;
  end;

  undefine e3;
  e3 := e2;
  if e3.kind != EMPTY then
    e3.read := read;
  end;
  e2 := e1;

  -- E1: replay, then install, then a new request
  undefine next;
  next.kind := EMPTY;
  if s < SLOTS then
    next.kind := REQUEST;
    next.op := slots[s].op;
    next.page := slots[s].page;
    if !isundefined(slots[s].sequence) then
      next.sequence := slots[s].sequence;
    end;
    next.entry := slots[s].entry;
    next.slot := s;
    slots[s].waiting := false;
  elsif e < ENGINES then
    next.kind := INSTALL;
    next.engine := e;
    next.page := engines[e].page;
    next.way := engines[e].way;
    engines[e].phase := FILL_INSTALL;
  elsif taken then
    next.kind := REQUEST;
    next.op := op;
    next.page := p;
    next.slot := SLOTS;
    if op = UPDATE then
      invert(p);
      next.sequence := (notified + k) % SEGMENTS;
      next.entry.durable := k = 0;
      if k > 0 then
        next.entry.segment := next.sequence;
      end;
    end;
    next.entry.value := false;
    if op = LOOKUP then
      next.entry.durable := true;
    end;
  end;
  e1 := next;
end;


-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  for p: Page do
    memory[p] := false;
  end;
  for w: Way do
    flops[w].valid := false;
    flops[w].dirty := false;
    flops[w].pin := false;
    flops[w].redirty := false;
    flops[w].durable := false;
    flops[w].rrpv := 3;
    undefine tags[w];
    undefine data[w];
    joined[w] := false;
  end;
  undefine e1; e1.kind := EMPTY;
  undefine e2; e2.kind := EMPTY;
  undefine e3; e3.kind := EMPTY;
  undefine e4; e4.kind := EMPTY;
  undefine written;
  written.valid := false;
  for s: Slot do
    undefine slots[s];
    slots[s].used := false;
  end;
  for e: Engine do
    undefine engines[e];
    engines[e].phase := IDLE;
  end;
  notified := 0;
end;


-- =============================================================================
-- Cycles
-- =============================================================================

ruleset p: Page do
  rule "cycle without request"
    true
  ==>
  begin
    clock(false, LOOKUP, p, 0);
  end;

  rule "cycle with lookup"
    ready()
  ==>
  begin
    clock(true, LOOKUP, p, 0);
  end;

  ruleset k: Lead do
    rule "cycle with update"
      ready()
    ==>
    begin
      clock(true, UPDATE, p, k);
    end;
  end;
end;


-- =============================================================================
-- Partners
-- =============================================================================

ruleset e: Engine do
  rule "fill beats complete"
    engines[e].phase = FILL_ADDRESS
  ==>
  begin
    engines[e].copy.value := memory[engines[e].page];
    engines[e].copy.durable := true;
    engines[e].phase := FILL_READY;
  end;

  rule "flush done"
    engines[e].phase = FLUSH_SEND
  ==>
  var w: Way;
  begin
    memory[engines[e].page] := engines[e].copy.value;
    w := engines[e].way;
    flops[w].pin := false;
    if !flops[w].redirty then
      flops[w].dirty := false;
    end;
    flops[w].redirty := false;
    undefine engines[e];
    engines[e].phase := IDLE;
  end;
end;

rule "notice accepted"
  notified < LAG
==>
begin
  notified := notified + 1;
  for w: Way do
    if flops[w].valid then
      settle(data[w], notified);
    end;
  end;
  for s: Slot do
    if slots[s].used then
      settle(slots[s].entry, notified);
    end;
  end;
  for e: Engine do
    if engines[e].phase = FLUSH_STAGE | engines[e].phase = FLUSH_SEND then
      settle(engines[e].copy, notified);
    end;
  end;
  settle_stage(e1, notified);
  settle_stage(e2, notified);
  settle_stage(e3, notified);
  settle_stage(e4, notified);
end;

rule "watermark reaches the bank"
  notified > 0
==>
begin
  notified := notified - 1;
  for w: Way do
    if flops[w].valid then
      rotate(tags[w].newest);
      rotate_entry(data[w]);
    end;
  end;
  for s: Slot do
    if slots[s].used then
      rotate(slots[s].sequence);
      rotate_entry(slots[s].entry);
    end;
  end;
  for e: Engine do
    if engines[e].phase = FLUSH_STAGE | engines[e].phase = FLUSH_SEND then
      rotate_entry(engines[e].copy);
    end;
  end;
  rotate_stage(e1);
  rotate_stage(e2);
  rotate_stage(e3);
  rotate_stage(e4);
  if written.valid then
    rotate(written.newest);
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

invariant "clean way matches the map copy"
  forall w: Way do
    !flops[w].valid | flops[w].dirty | data[w].value = memory[tags[w].page]
  end;

invariant "durable flag is true"
  forall w: Way do
    !flops[w].valid | !flops[w].dirty | !flops[w].durable | data[w].durable
  end;

invariant "causing request keeps the insertion value"
  forall w: Way do
    !flops[w].valid | joined[w] | flops[w].rrpv >= 2
  end;

liveness "every request is served"
  forall s: Slot do !slots[s].used end &
  e1.kind != REQUEST & e2.kind != REQUEST & e3.kind != REQUEST;
