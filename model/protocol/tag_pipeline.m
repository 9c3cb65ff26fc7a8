-- Sequencer tag pipeline

const
  LANES: 2;
  SLOTS: 3;
  TILES: 3;
  MAX_HELD: 2;
  FORWARD: true;          -- false: the lookup sees the tag array only, not the write in flight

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

  Action: enum { Reserve, Allocate, Prefetch, Unreserve, Complete };
  Write: record
    valid: boolean;
    action: Action;
    lane: Lane;
    tile: Tile;
    slot: Slot;
  end;

  FillRequest: record
    slot: Slot;
    tile: Tile;
  end;
  FillQueue: record
    count: 0..SLOTS;
    entries: array[0..SLOTS-1] of FillRequest;
  end;

  Phase: enum { Idle, Requesting, Running, Releasing };
  LaneState: record
    phase: Phase;
    want: Mask;
    held: Mask;
    in_flight: boolean;
  end;

var
  tags: array[Slot] of Tag;
  write: Write;               -- second stage: the tag write of the operation looked up last cycle
  lanes: array[Lane] of LaneState;
  fills: FillQueue;

-- Masks
function has(mask: Mask; t: Tile): boolean;
begin
  return ((mask >> t) & 1) = 1;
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

function lowest(mask: Mask): Tile;
var found: boolean; result: Tile;
begin
  found := false;
  for t: Tile do
    if !found & has(mask, t) then result := t; found := true; endif;
  endfor;
  return result;
end;

function add(mask: Mask; t: Tile): Mask;
begin
  if has(mask, t) then return mask; endif;
  return mask + (1 << t);
end;

function remove(mask: Mask; t: Tile): Mask;
begin
  if has(mask, t) then return mask - (1 << t); endif;
  return mask;
end;

-- Tag write of one operation
procedure apply(var tag: Tag; w: Write);
begin
  switch w.action
  case Reserve:
    tag.reserved[w.lane] := true;
  case Allocate, Prefetch:
    tag.state := Filling;
    tag.tile := w.tile;
    for l: Lane do tag.reserved[l] := false; endfor;
    if w.action = Allocate then tag.reserved[w.lane] := true; endif;
  case Unreserve:
    tag.reserved[w.lane] := false;
  case Complete:
    tag.state := Resident;
  endswitch;
end;

-- Lookup view: the tag array, with the write in flight when forwarded
function seen(s: Slot): Tag;
var tag: Tag;
begin
  tag := tags[s];
  if FORWARD & write.valid & write.slot = s then
    apply(tag, write);
  endif;
  return tag;
end;

function holds(tag: Tag; t: Tile): boolean;
begin
  return tag.state != Free & tag.tile = t;
end;

function seen_hit(t: Tile): boolean;
begin
  return exists s: Slot do holds(seen(s), t) endexists;
end;

function seen_victim(s: Slot): boolean;
var tag: Tag;
begin
  tag := seen(s);
  return tag.state = Free | (tag.state = Resident & forall l: Lane do !tag.reserved[l] endforall);
end;

-- Second stage: check the write against the array as it is now, then apply it
procedure retire();
var s: Slot;
begin
  if write.valid then
    s := write.slot;
    switch write.action
    case Reserve:
      if tags[s].state = Free | tags[s].tile != write.tile then
        error "reservation of a slot that no longer holds the tile";
      endif;
      lanes[write.lane].held := add(lanes[write.lane].held, write.tile);
      lanes[write.lane].in_flight := false;
    case Allocate, Prefetch:
      if tags[s].state = Filling | exists l: Lane do tags[s].reserved[l] endexists then
        error "eviction of a reserved or filling tile";
      endif;
      if exists o: Slot do o != s & tags[o].state != Free & tags[o].tile = write.tile endexists then
        error "one tile in two slots";
      endif;
      assert fills.count < SLOTS "fill queue overflow";
      fills.entries[fills.count].slot := s;
      fills.entries[fills.count].tile := write.tile;
      fills.count := fills.count + 1;
      if write.action = Allocate then
        lanes[write.lane].held := add(lanes[write.lane].held, write.tile);
        lanes[write.lane].in_flight := false;
      endif;
    case Unreserve:
      if tags[s].state = Free | tags[s].tile != write.tile | !tags[s].reserved[write.lane] then
        error "release of a slot that the lane does not hold";
      endif;
      lanes[write.lane].held := remove(lanes[write.lane].held, write.tile);
      lanes[write.lane].in_flight := false;
    case Complete:
      if tags[s].state != Filling | tags[s].tile != write.tile then
        error "fill done for a slot that is not filling that tile";
      endif;
    endswitch;
    apply(tags[s], write);
  endif;
end;

procedure issue(action: Action; t: Tile; s: Slot);
begin
  write.valid := true;
  write.action := action;
  write.tile := t;
  write.slot := s;
  undefine write.lane;
end;

procedure idle_stage();
begin
  write.valid := false;
  undefine write.action;
  undefine write.lane;
  undefine write.tile;
  undefine write.slot;
end;

startstate
begin
  for s: Slot do
    tags[s].state := Free;
    undefine tags[s].tile;
    for l: Lane do tags[s].reserved[l] := false; endfor;
  endfor;
  idle_stage();
  for l: Lane do
    lanes[l].phase := Idle;
    lanes[l].want := 0;
    lanes[l].held := 0;
    lanes[l].in_flight := false;
  endfor;
  fills.count := 0;
  undefine fills.entries;
end;

-- Clock: a lane looks up its next tile, reserving it or allocating victim v
ruleset l: Lane; v: Slot do
  rule "cycle with lane lookup"
    !lanes[l].in_flight
    & ((lanes[l].phase = Requesting & lanes[l].want != lanes[l].held) | (lanes[l].phase = Releasing & lanes[l].held != 0))
  ==>
  var t: Tile; hit: boolean; s: Slot; next: Write;
  begin
    next := write;
    if lanes[l].phase = Requesting then
      for candidate: Tile do
        if has(lanes[l].want, candidate) & !has(lanes[l].held, candidate) then t := candidate; endif;
      endfor;
    else
      t := lowest(lanes[l].held);
    endif;
    hit := false;
    for o: Slot do
      if holds(seen(o), t) then s := o; hit := true; endif;
    endfor;

    if lanes[l].phase = Requesting & hit then
      next.valid := true; next.action := Reserve; next.tile := t; next.slot := s; next.lane := l;
    elsif lanes[l].phase = Requesting & seen_victim(v) then
      next.valid := true; next.action := Allocate; next.tile := t; next.slot := v; next.lane := l;
    elsif lanes[l].phase = Releasing then
      if !hit then error "release of a tile that no slot holds"; endif;
      next.valid := true; next.action := Unreserve; next.tile := t; next.slot := s; next.lane := l;
    else
      next.valid := false;
    endif;

    retire();
    if next.valid then
      write := next;
      lanes[l].in_flight := true;
    else
      idle_stage();
    endif;
  end;
end;

-- Clock: prefetch tile t into victim v
ruleset t: Tile; v: Slot do
  rule "cycle with prefetch"
    !seen_hit(t) & seen_victim(v)
  ==>
  begin
    retire();
    issue(Prefetch, t, v);
  end;
end;

-- Clock: the oldest fill ends
rule "cycle with fill done"
  fills.count > 0
==>
var s: Slot; t: Tile;
begin
  s := fills.entries[0].slot;
  t := fills.entries[0].tile;
  for i: 0..SLOTS-2 do
    fills.entries[i] := fills.entries[i + 1];
  endfor;
  fills.count := fills.count - 1;
  undefine fills.entries[fills.count];
  retire();
  issue(Complete, t, s);
end;

-- Clock: nothing issues
rule "cycle without lookup"
  write.valid
==>
begin
  retire();
  idle_stage();
end;

-- Lane steps between cycles
ruleset l: Lane; want: Mask do
  rule "lane starts box"
    lanes[l].phase = Idle & want != 0 & size(want) <= MAX_HELD
  ==>
  begin
    lanes[l].phase := Requesting;
    lanes[l].want := want;
  end;
end;

ruleset l: Lane do
  rule "lane runs"
    lanes[l].phase = Requesting
    & !lanes[l].in_flight
    & lanes[l].held = lanes[l].want
    & forall t: Tile do !has(lanes[l].held, t)
        | exists s: Slot do tags[s].state = Resident & tags[s].tile = t endexists endforall
  ==>
  begin
    lanes[l].phase := Running;
  end;

  rule "lane ends box"
    lanes[l].phase = Running
  ==>
  begin
    lanes[l].phase := Releasing;
  end;

  rule "lane idles"
    lanes[l].phase = Releasing & lanes[l].held = 0 & !lanes[l].in_flight
  ==>
  begin
    lanes[l].phase := Idle;
    lanes[l].want := 0;
  end;
end;

-- Properties
ruleset l: Lane; t: Tile do
  invariant "running lane reads only resident tiles it holds"
    lanes[l].phase = Running & has(lanes[l].held, t)
    -> exists s: Slot do tags[s].state = Resident & tags[s].tile = t & tags[s].reserved[l] endexists;
end;

ruleset l: Lane do
  liveness "lane gets its tiles" lanes[l].phase != Requesting;
end;
