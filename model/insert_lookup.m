-- SIZES
const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  QUEUE_BEATS: 2;
  FETCH_COUNT: 2;
  SEQUENCE_COUNT: 4;      -- ghost numbering of queued elements, head is 0

-- RULE SWITCHES
-- Both are true in the design. Setting one to false gives a known
-- counterexample.
  PORT_RULE: true;            -- inserts only while the port register is empty
  FLOPS_WITH_READ_DATA: true; -- valid and pointer flops registered with the read data

type
  SetId: 0..SET_COUNT-1;
  WayId: 0..WAY_COUNT-1;
  FetchId: scalarset(FETCH_COUNT);
  Frame: enum {FRAME_A, FRAME_B, FRAME_C};  -- A in set 0, B and C share set 1
  Bounds: enum {LOW_HALF, WHOLE_PAGE};
  Half: 0..1;
  QueueIndex: 0..QUEUE_BEATS-1;
  QueueCount: 0..QUEUE_BEATS;
  Sequence: 0..SEQUENCE_COUNT-1;

  Element: record
    frame: Frame;
    bounds: Bounds;
    fetch: FetchId;                      -- stands for the command and offset
    sequence: Sequence;                  -- ghost
  end;

  Way: record
    frame: Frame;
    bounds: Bounds;
    fetch: FetchId;
  end;

  Result: record
    hit: boolean;
    fetch: FetchId;
  end;

  Lookup: record
    valid: boolean;
    frame: Frame;
    half: Half;
    expected: Result;                    -- ghost, taken at the sampling edge
  end;

  Stage2: record
    lookup: Lookup;
    data: array [WayId] of Way;
  end;

  Stage3: record
    lookup: Lookup;
    data: array [WayId] of Way;
    valid: array [WayId] of boolean;
    pointer: WayId;
  end;

  History: array [WayId] of Way;         -- ghost, newest first

var
  -- interval table
  way: array [SetId] of array [WayId] of Way;
  valid: array [SetId] of array [WayId] of boolean;
  pointer: array [SetId] of WayId;

  -- request pipeline
  port: Lookup;
  stage2: Stage2;
  stage3: Stage3;

  -- completion side
  queue: array [QueueIndex] of Element;
  queue_count: QueueCount;
  second_beat: array [FetchId] of boolean; -- a list fetch is two beats
  dropping: array [FetchId] of boolean;

  -- reference
  history: array [SetId] of History;
  history_count: array [SetId] of 0..WAY_COUNT;
  next_push: Sequence;

-- FUNCTIONS
function set_of(f: Frame): SetId;
begin
  if f = FRAME_A then return 0; else return 1; endif;
end;

function covers(b: Bounds; h: Half): boolean;
begin
  return b = WHOLE_PAGE | h = 0;
end;

function reference(f: Frame; h: Half): Result;
var r: Result;
var found: boolean;
begin
  found := false;
  r.hit := false;
  undefine r.fetch;
  for i: WayId do
    if !found & i < history_count[set_of(f)] then
      if history[set_of(f)][i].frame = f & covers(history[set_of(f)][i].bounds, h) then
        found := true;
        r.hit := true;
        r.fetch := history[set_of(f)][i].fetch;
      endif;
    endif;
  endfor;
  return r;
end;

procedure clear_lookup(var l: Lookup);
begin
  undefine l;
  l.valid := false;
end;

-- Newest hit first: rank k holds way (pointer - 1 - k + set) mod WAY_COUNT.
function select(s: Stage3): Result;
var r: Result;
var w: WayId;
var set: SetId;
begin
  r.hit := false;
  undefine r.fetch;
  set := set_of(s.lookup.frame);
  for k: WayId do
    w := (s.pointer + 2 * WAY_COUNT - 1 - k + set) % WAY_COUNT;
    if !r.hit & s.valid[w] then
      if isundefined(s.data[w].frame) then
        error "valid flop and read data taken at different edges";
      endif;
      if s.data[w].frame = s.lookup.frame & covers(s.data[w].bounds, s.lookup.half) then
        r.hit := true;
        r.fetch := s.data[w].fetch;
      endif;
    endif;
  endfor;
  return r;
end;

-- INSERT ENGINE
-- Writes up to WAY_COUNT inserts from the head, in queue order, stopping at
-- the first insert whose way is already taken in this cycle.
procedure insert_cycle();
var used: array [WayId] of boolean;
var stop: boolean;
var e: Element;
var s: SetId;
var w: WayId;
begin
  for i: WayId do used[i] := false; endfor;
  stop := false;
  while !stop & queue_count > 0 do
    e := queue[0];
    s := set_of(e.frame);
    w := (pointer[s] + s) % WAY_COUNT;
    if used[w] then
      stop := true;
    else
      used[w] := true;
      assert e.sequence = 0 "insert written out of queue order";

      way[s][w].frame := e.frame;
      way[s][w].bounds := e.bounds;
      way[s][w].fetch := e.fetch;
      valid[s][w] := true;
      pointer[s] := (pointer[s] + 1) % WAY_COUNT;

      for i: WayId do
        if i > 0 then
          history[s][WAY_COUNT - i] := history[s][WAY_COUNT - 1 - i];
        endif;
      endfor;
      history[s][0].frame := e.frame;
      history[s][0].bounds := e.bounds;
      history[s][0].fetch := e.fetch;
      if history_count[s] < WAY_COUNT then
        history_count[s] := history_count[s] + 1;
      endif;

      for i: QueueIndex do
        if i < QUEUE_BEATS - 1 then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[QUEUE_BEATS - 1];
      queue_count := queue_count - 1;
      for i: QueueIndex do
        if i < queue_count then
          queue[i].sequence := queue[i].sequence - 1;
        endif;
      endfor;
      next_push := next_push - 1;
    endif;
  endwhile;
end;

-- ONE CORE_CLK EDGE
-- The arguments are what the front end drives in the cycle before the edge.
procedure clock(request: boolean; frame: Frame; half: Half;
                completion: boolean; beat_frame: Frame; beat_bounds: Bounds;
                beat_fetch: FetchId);
var result: Result;
var insert_allowed: boolean;
var was_count: QueueCount;
begin
  -- stage 4: select and check
  if stage3.lookup.valid then
    result := select(stage3);
    assert result.hit = stage3.lookup.expected.hit "lookup hit differs from the inserts before its edge";
    if result.hit then
      assert result.fetch = stage3.lookup.expected.fetch "lookup took another insert than the newest";
    endif;
  endif;

  -- stage 3: read registers, valid and pointer flops
  if stage2.lookup.valid then
    stage3.lookup := stage2.lookup;
    stage3.data := stage2.data;
    if FLOPS_WITH_READ_DATA then
      stage3.valid := valid[set_of(stage2.lookup.frame)];
      stage3.pointer := pointer[set_of(stage2.lookup.frame)];
    endif;
  else
    undefine stage3;
    stage3.lookup.valid := false;
  endif;

  -- stage 2: SRAM read at this edge, ports granted to the lookup
  insert_allowed := !port.valid | !PORT_RULE;
  if port.valid then
    stage2.lookup := port;
    stage2.data := way[set_of(port.frame)];
  else
    undefine stage2;
    stage2.lookup.valid := false;
  endif;

  -- inserts written at this edge
  if insert_allowed then
    was_count := queue_count;
    insert_cycle();
    if port.valid & queue_count < was_count then
      error "way port taken by an insert and a lookup in one cycle";
    endif;
    assert was_count = 0 | queue_count < was_count "queue head waited in a free cycle";
  endif;

  -- walker push; the walker latency is left out
  if completion then
    if dropping[beat_fetch] then
      -- rest of a dropped fetch
    elsif queue_count = QUEUE_BEATS then
      dropping[beat_fetch] := true;             -- QUEUE_FULL
    else
      queue[queue_count].frame := beat_frame;
      queue[queue_count].bounds := beat_bounds;
      queue[queue_count].fetch := beat_fetch;
      queue[queue_count].sequence := next_push;
      next_push := next_push + 1;
      queue_count := queue_count + 1;
    endif;
    if second_beat[beat_fetch] then
      dropping[beat_fetch] := false;
    endif;
    second_beat[beat_fetch] := !second_beat[beat_fetch];
  endif;

  if request then
    port.valid := true;
    port.frame := frame;
    port.half := half;
    port.expected := reference(frame, half);
  else
    clear_lookup(port);
  endif;

  -- The broken variant reads the flops a cycle late, after this edge's inserts.
  if !FLOPS_WITH_READ_DATA & stage3.lookup.valid then
    stage3.valid := valid[set_of(stage3.lookup.frame)];
    stage3.pointer := pointer[set_of(stage3.lookup.frame)];
  endif;
end;

-- START AND CORE RESET
procedure reset();
begin
  for s: SetId do
    undefine way[s];
    for w: WayId do valid[s][w] := false; endfor;
    pointer[s] := 0;
    undefine history[s];
    history_count[s] := 0;
  endfor;
  clear_lookup(port);
  undefine stage2;
  stage2.lookup.valid := false;
  undefine stage3;
  stage3.lookup.valid := false;
  undefine queue;
  queue_count := 0;
  for f: FetchId do
    second_beat[f] := false;
    dropping[f] := false;
  endfor;
  next_push := 0;
end;

startstate
begin
  reset();
end;

-- EDGES
-- A request and a completion beat may come at every edge. Lookups go to set 1
-- and to the upper half, so a LOW_HALF entry never hits. Unused arguments are
-- pinned so that idle inputs make one rule each.
ruleset request: boolean; frame: Frame do
  ruleset completion: boolean; beat_frame: Frame; beat_bounds: Bounds; fetch: FetchId do
    rule "edge"
      (request -> frame != FRAME_A) & (!request -> frame = FRAME_B)
      & (completion -> (beat_frame != FRAME_A | beat_bounds = WHOLE_PAGE))
      & (!completion -> (beat_frame = FRAME_A & beat_bounds = WHOLE_PAGE))
    ==>
    begin
      clock(request, frame, 1, completion, beat_frame, beat_bounds, fetch);
    end;
  endruleset;
endruleset;

rule "core reset"
  true
==>
begin
  reset();
end;

-- PROPERTIES
invariant "queue within its beats"
  queue_count <= QUEUE_BEATS;
