-- Tile residency messages

const
  LANES: 2;
  SLOTS: 4;
  TILES: 4;
  MAX_HELD: 2;            -- requests can deadlock unless SLOTS > LANES * (MAX_HELD - 1)
  LANE_QUEUE: 3;          -- release of a finished box, then release and request of the next
  PIN_REQUESTED: true;    -- false puts back the fault where resident requested tiles are not pinned

type
  Lane: scalarset(LANES);
  Slot: scalarset(SLOTS);
  Tile: 0..TILES-1;
  Mask: 0..(1 << TILES) - 1;
  Count: 0..TILES;

  SlotState: enum { Free, Filling, Resident };
  Tag: record
    state: SlotState;
    tile: Tile;
    reserved: array[Lane] of boolean;
  end;

  MessageKind: enum { Release, Request };
  LaneMessage: record
    kind: MessageKind;
    tiles: Mask;
  end;
  LaneQueue: record
    count: 0..LANE_QUEUE;
    entries: array[0..LANE_QUEUE-1] of LaneMessage;
  end;

  Grant: record
    full: boolean;
    slot: array[Tile] of Slot;
  end;

  FillRequest: record
    slot: Slot;
    tile: Tile;
  end;
  FillQueue: record
    count: 0..SLOTS;
    entries: array[0..SLOTS-1] of FillRequest;
  end;

  Phase: enum { Idle, Waiting, Running };
  LaneState: record
    phase: Phase;
    held: Mask;
    slot: array[Tile] of Slot;
  end;

var
  tags: array[Slot] of Tag;
  lanes: array[Lane] of LaneState;
  to_sequencer: array[Lane] of LaneQueue;
  grants: array[Lane] of Grant;
  to_fill: FillQueue;
  accepted: array[Lane] of boolean;
  allocating: boolean;
  allocating_lane: Lane;

-- Masks
function has(mask: Mask; t: Tile): boolean;
begin
  return ((mask >> t) & 1) = 1;
end;

function without(a: Mask; b: Mask): Mask;
var m: Mask;
begin
  m := 0;
  for t: Tile do
    if has(a, t) & !has(b, t) then m := m + (1 << t); endif;
  endfor;
  return m;
end;

function size(mask: Mask): Count;
var n: Count;
begin
  n := 0;
  for t: Tile do
    if has(mask, t) then n := n + 1; endif;
  endfor;
  return n;
end;

-- Tags
function present(t: Tile): boolean;
begin
  return exists s: Slot do tags[s].state != Free & tags[s].tile = t endexists;
end;

function resident(t: Tile): boolean;
begin
  return exists s: Slot do tags[s].state = Resident & tags[s].tile = t endexists;
end;

function unreserved(s: Slot): boolean;
begin
  return forall l: Lane do !tags[s].reserved[l] endforall;
end;

-- A victim is free, or resident with no reservation; a filling slot never is
function victim(s: Slot): boolean;
begin
  return tags[s].state = Free | (tags[s].state = Resident & unreserved(s));
end;

procedure set_free(s: Slot);
begin
  tags[s].state := Free;
  undefine tags[s].tile;
  for l: Lane do tags[s].reserved[l] := false; endfor;
end;

-- Queues
procedure push_fill(var queue: FillQueue; s: Slot; t: Tile);
begin
  assert queue.count < SLOTS "fill queue overflow";
  queue.entries[queue.count].slot := s;
  queue.entries[queue.count].tile := t;
  queue.count := queue.count + 1;
end;

procedure pop_fill(var queue: FillQueue);
begin
  for i: 0..SLOTS-2 do
    queue.entries[i] := queue.entries[i + 1];
  endfor;
  undefine queue.entries[SLOTS - 1];
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

procedure push_lane(l: Lane; kind: MessageKind; tiles: Mask);
var i: 0..LANE_QUEUE-1;
begin
  assert to_sequencer[l].count < LANE_QUEUE "lane queue overflow";
  i := to_sequencer[l].count;
  to_sequencer[l].entries[i].kind := kind;
  to_sequencer[l].entries[i].tiles := tiles;
  to_sequencer[l].count := i + 1;
end;

procedure pop_lane(l: Lane);
begin
  for i: 0..LANE_QUEUE-2 do
    to_sequencer[l].entries[i] := to_sequencer[l].entries[i + 1];
  endfor;
  to_sequencer[l].count := to_sequencer[l].count - 1;
  undefine to_sequencer[l].entries[to_sequencer[l].count];
end;

procedure start_fill(s: Slot; t: Tile);
begin
  tags[s].state := Filling;
  tags[s].tile := t;
  for l: Lane do tags[s].reserved[l] := false; endfor;
  push_fill(to_fill, s, t);
end;

startstate
begin
  for s: Slot do
    set_free(s);
  endfor;
  for l: Lane do
    lanes[l].phase := Idle;
    lanes[l].held := 0;
    undefine lanes[l].slot;
    to_sequencer[l].count := 0;
    undefine to_sequencer[l].entries;
    grants[l].full := false;
    undefine grants[l].slot;
    accepted[l] := false;
  endfor;
  to_fill.count := 0;
  undefine to_fill.entries;
  allocating := false;
  undefine allocating_lane;
end;

-- Lane: release what it no longer needs, then request the new tiles together
ruleset l: Lane; next: Mask do
  rule "lane moves on"
    lanes[l].phase != Waiting
    & size(next) <= MAX_HELD
    & without(next, lanes[l].held) != 0
    & to_sequencer[l].count + 2 <= LANE_QUEUE
  ==>
  var release: Mask;
  begin
    release := without(lanes[l].held, next);
    if release != 0 then
      push_lane(l, Release, release);
    endif;
    push_lane(l, Request, without(next, lanes[l].held));
    lanes[l].held := next;
    lanes[l].phase := Waiting;
    undefine lanes[l].slot;
  end;
end;

-- Lane: end of box, release everything
ruleset l: Lane do
  rule "lane ends box"
    lanes[l].phase = Running
    & to_sequencer[l].count < LANE_QUEUE
  ==>
  begin
    push_lane(l, Release, lanes[l].held);
    lanes[l].held := 0;
    lanes[l].phase := Idle;
    undefine lanes[l].slot;
  end;
end;

-- Lane: grant arrives with the slot of every held tile
ruleset l: Lane do
  rule "lane takes grant"
    grants[l].full
  ==>
  begin
    if lanes[l].phase != Waiting then
      error "grant to a lane that is not waiting";
    endif;
    for t: Tile do
      if has(lanes[l].held, t) & isundefined(grants[l].slot[t]) then
        error "grant without a held tile";
      endif;
    endfor;
    lanes[l].slot := grants[l].slot;
    for t: Tile do
      if !has(lanes[l].held, t) then undefine lanes[l].slot[t]; endif;
    endfor;
    lanes[l].phase := Running;
    grants[l].full := false;
    undefine grants[l].slot;
  end;
end;

-- Sequencer: release
ruleset l: Lane do
  rule "sequencer takes release"
    !allocating
    & to_sequencer[l].count > 0
    & to_sequencer[l].entries[0].kind = Release
  ==>
  var tiles: Mask;
  begin
    tiles := to_sequencer[l].entries[0].tiles;
    for t: Tile do
      if has(tiles, t) then
        if !exists s: Slot do tags[s].state != Free & tags[s].tile = t & tags[s].reserved[l] endexists then
          if PIN_REQUESTED then
            error "release of a tile the lane does not hold";
          endif;
        endif;
        for s: Slot do
          if tags[s].state != Free & tags[s].tile = t then
            tags[s].reserved[l] := false;
          endif;
        endfor;
      endif;
    endfor;
    pop_lane(l);
  end;
end;

-- Sequencer: start a request once enough victims exist, pinning its present tiles first
function startable(l: Lane): boolean;
var tiles: Mask; missing: Count; victims: 0..SLOTS;
begin
  tiles := to_sequencer[l].entries[0].tiles;
  missing := 0;
  for t: Tile do
    if has(tiles, t) & !present(t) then missing := missing + 1; endif;
  endfor;
  victims := 0;
  for s: Slot do
    if victim(s) & !(tags[s].state = Resident & has(tiles, tags[s].tile)) then
      victims := victims + 1;
    endif;
  endfor;
  return victims >= missing;
end;

ruleset l: Lane do
  rule "sequencer starts request"
    !allocating
    & to_sequencer[l].count > 0
    & to_sequencer[l].entries[0].kind = Request
    & startable(l)
  ==>
  var tiles: Mask;
  begin
    if accepted[l] then
      error "request while the last one is not granted";
    endif;
    tiles := to_sequencer[l].entries[0].tiles;
    for s: Slot do
      if tags[s].state != Free then
        if has(tiles, tags[s].tile) then
          if tags[s].reserved[l] then
            error "request of a tile the lane already holds";
          endif;
          if PIN_REQUESTED | tags[s].state = Filling then
            tags[s].reserved[l] := true;
          endif;
        endif;
      endif;
    endfor;
    allocating := true;
    allocating_lane := l;
  end;
end;

-- Sequencer: fill the lowest missing tile of the request into a victim slot
ruleset s: Slot do
  rule "sequencer allocates"
    allocating
    & victim(s)
    & exists t: Tile do has(to_sequencer[allocating_lane].entries[0].tiles, t) & !present(t) endexists
  ==>
  var t: Tile; found: boolean;
  begin
    found := false;
    for candidate: Tile do
      if !found & has(to_sequencer[allocating_lane].entries[0].tiles, candidate) & !present(candidate) then
        t := candidate;
        found := true;
      endif;
    endfor;
    start_fill(s, t);
    tags[s].reserved[allocating_lane] := true;
  end;
end;

rule "sequencer ends request"
  allocating
  & forall t: Tile do !has(to_sequencer[allocating_lane].entries[0].tiles, t) | present(t) endforall
==>
begin
  accepted[allocating_lane] := true;
  pop_lane(allocating_lane);
  allocating := false;
  undefine allocating_lane;
end;

-- Sequencer: grant once every held tile is resident
ruleset l: Lane do
  rule "sequencer grants"
    accepted[l]
    & !grants[l].full
    & forall t: Tile do !has(lanes[l].held, t) | resident(t) endforall
  ==>
  begin
    for s: Slot do
      if tags[s].state = Resident & has(lanes[l].held, tags[s].tile) then
        grants[l].slot[tags[s].tile] := s;
      endif;
    endfor;
    grants[l].full := true;
    accepted[l] := false;
  end;
end;

-- Sequencer: prefetch any absent tile into a victim slot
ruleset t: Tile; s: Slot do
  rule "sequencer prefetches"
    !allocating
    & !present(t)
    & victim(s)
  ==>
  begin
    start_fill(s, t);
  end;
end;

-- Fill: the oldest fill ends and its tile becomes resident
rule "fill completes"
  to_fill.count > 0
==>
var s: Slot;
begin
  s := to_fill.entries[0].slot;
  if tags[s].state != Filling | tags[s].tile != to_fill.entries[0].tile then
    error "fill done for a slot that is not filling that tile";
  endif;
  tags[s].state := Resident;
  pop_fill(to_fill);
end;

-- Properties
ruleset l: Lane; t: Tile do
  invariant "requested tile never evicted before use"
    (accepted[l] | grants[l].full | lanes[l].phase = Running) & has(lanes[l].held, t)
    -> present(t);
end;

ruleset l: Lane; t: Tile do
  invariant "lane reads only its resident tile"
    lanes[l].phase = Running & has(lanes[l].held, t)
    -> tags[lanes[l].slot[t]].state = Resident
       & tags[lanes[l].slot[t]].tile = t;
end;

ruleset a: Slot; b: Slot do
  invariant "one slot per tile"
    a != b & tags[a].state != Free & tags[b].state != Free -> tags[a].tile != tags[b].tile;
end;

ruleset l: Lane do
  liveness "lane request granted" lanes[l].phase != Waiting;
end;
