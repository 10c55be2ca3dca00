-- ===========================================================================
-- deskew_pipe.m  Deskew pointer load and lane-order read pipeline
-- ===========================================================================

-- Sizes scaled from 4 lanes, 64 entries, markers every 4 blocks, 16 numbers
-- and a four-entry output FIFO.
const
  LANES    : 2;
  DEPTH    : 8;
  POINTERS : 16;
  INTERVAL : 2;
  NUMBERS  : 8;
  BLOCKS   : 16;
  SKEW     : 3;
  TRIM     : 4;
  OUTPUT   : 2;
  GAP      : 3;

type
  lane_t    : 0..LANES-1;
  pointer_t : 0..POINTERS-1;
  number_t  : 0..NUMBERS-1;
  block_t   : 0..BLOCKS-1;
  slot_t    : 0..DEPTH-1;
  link_t    : enum { SLEEP, ALIGN, ALIGNED };

  marker_t : record
    valid  : boolean;
    ptr    : pointer_t;
    number : number_t;
  end;

  lane_state_t : record
    next_block : block_t;
    wait       : 0..GAP-1;
    wptr       : pointer_t;
    rsync1     : pointer_t;
    rsync2     : pointer_t;
    marker     : marker_t;
    toggle     : boolean;
    memory     : array [slot_t] of block_t;
  end;

  core_state_t : record
    state     : link_t;
    raddr     : array [lane_t] of pointer_t;
    rcross    : array [lane_t] of pointer_t;
    wsync1    : array [lane_t] of pointer_t;
    wsync2    : array [lane_t] of pointer_t;
    tsync1    : array [lane_t] of boolean;
    tsync2    : array [lane_t] of boolean;
    tref      : array [lane_t] of boolean;
    copy      : array [lane_t] of marker_t;
    snapshot  : array [lane_t] of marker_t;
    next_lane : lane_t;
    read_valid: boolean;
    read_block: block_t;
    fifo      : array [0..OUTPUT-1] of block_t;
    count     : 0..OUTPUT;
    out_lane  : lane_t;
    out_block : block_t;
  end;

var
  lane : array [lane_t] of lane_state_t;
  core : core_state_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function level(i : lane_t) : pointer_t;
begin
  return (core.wsync2[i] + POINTERS - core.raddr[i]) % POINTERS;
end;

function distance(a : pointer_t; b : pointer_t) : pointer_t;
begin
  return (a + POINTERS - b) % POINTERS;
end;

function write(mask : 0..(1 << LANES) - 1; i : lane_t) : boolean;
begin
  return ((mask >> i) & 1) = 1;
end;

procedure clear_marker(var m : marker_t);
begin
  m.valid := false;
  undefine m.ptr;
  undefine m.number;
end;

procedure deliver(block : block_t);
begin
  assert block = core.out_block "block lost, duplicated or out of order";
  if core.out_lane = LANES - 1 then
    core.out_lane := 0;
    core.out_block := (core.out_block + 1) % BLOCKS;
  else
    core.out_lane := core.out_lane + 1;
  end;
end;

-- The marker records, their toggles, the core copies and the snapshot are
-- read only in ALIGN, and SLEEP ends in a flush that clears them, so they are
-- held undefined in ALIGNED and SLEEP.
procedure drop_idle();
begin
  if core.state != ALIGN then
    for i : lane_t do
      clear_marker(lane[i].marker);
      undefine lane[i].toggle;
      undefine core.tsync1[i];
      undefine core.tsync2[i];
      undefine core.tref[i];
      clear_marker(core.copy[i]);
      clear_marker(core.snapshot[i]);
    end;
  end;
end;

-- The lanes have just left flush and locked, lane 1 on a later block.
procedure restart(start : 0..SKEW);
begin
  for i : lane_t do
    if i = 0 then
      lane[i].next_block := 0;
    else
      lane[i].next_block := start;
    end;
    lane[i].wait := 0;
    lane[i].wptr := 0;
    lane[i].rsync1 := 0;
    lane[i].rsync2 := 0;
    clear_marker(lane[i].marker);
    lane[i].toggle := false;
    undefine lane[i].memory;

    core.raddr[i] := 0;
    core.rcross[i] := 0;
    core.wsync1[i] := 0;
    core.wsync2[i] := 0;
    core.tsync1[i] := false;
    core.tsync2[i] := false;
    core.tref[i] := false;
    clear_marker(core.copy[i]);
    clear_marker(core.snapshot[i]);
  end;
  core.state := ALIGN;
  core.next_lane := 0;
  core.read_valid := false;
  undefine core.read_block;
  undefine core.fifo;
  core.count := 0;
  core.out_lane := 0;
  undefine core.out_block;
end;

-- ===========================================================================
-- One core cycle
-- ===========================================================================

-- Bit i of writes: lane i writes a block at its clock edge in this cycle.
-- A lane that sees its FIFO full holds its block, because overflow and the
-- realignment after it are left to the message model.
-- Bit i of misses: the write pointer synchronizer misses that edge.
-- asleep: sb_wake falls in ALIGN, and a lane outside the model holds the
-- request low in SLEEP by keeping its acknowledgment high.
ruleset writes : 0..(1 << LANES) - 1;
        misses : 0..(1 << LANES) - 1;
        ready  : boolean;
        asleep : boolean do
rule "core cycle"
  (ready | core.state = ALIGNED)
  & (!asleep | core.state = ALIGN)
  & forall i : lane_t do
    (!write(writes, i) | (lane[i].wait = 0
                  & distance(lane[i].wptr, lane[i].rsync1) != DEPTH
                  & forall j : lane_t do
                      distance(lane[i].next_block, lane[j].next_block) <= SKEW
                      | distance(lane[i].next_block, lane[j].next_block) >= BLOCKS / 2
                    end))
    & (write(writes, i) | !write(misses, i))
  end
==>
var
  old_wptr : array [lane_t] of pointer_t;
  old_raddr: array [lane_t] of pointer_t;
  load     : boolean;
  trim     : array [lane_t] of boolean;
  passed   : array [lane_t] of boolean;
  held     : boolean;
  n        : lane_t;
  common   : number_t;
  ahead    : number_t;
  best     : number_t;
begin

  -- Lane clock edges
  for i : lane_t do
    old_wptr[i] := lane[i].wptr;
    if lane[i].wait > 0 then
      lane[i].wait := lane[i].wait - 1;
    end;
    lane[i].rsync2 := lane[i].rsync1;
    lane[i].rsync1 := core.rcross[i];

    if write(writes, i) then
      assert distance(lane[i].wptr, core.raddr[i]) != DEPTH
        "write over a block not yet read";
      lane[i].memory[lane[i].wptr % DEPTH] := lane[i].next_block;
      if lane[i].next_block % INTERVAL = 0 & core.state = ALIGN then
        lane[i].marker.valid := true;
        lane[i].marker.ptr := lane[i].wptr;
        lane[i].marker.number := (lane[i].next_block / INTERVAL) % NUMBERS;
        lane[i].toggle := !lane[i].toggle;
      end;
      lane[i].wptr := (lane[i].wptr + 1) % POINTERS;
      lane[i].next_block := (lane[i].next_block + 1) % BLOCKS;
      lane[i].wait := GAP - 1;
    end;
  end;

  -- Output FIFO and pass-through, from the read issued last cycle
  if core.count > 0 & ready then
    deliver(core.fifo[0]);
    for k : 0..OUTPUT-2 do
      if k + 1 < core.count then
        core.fifo[k] := core.fifo[k+1];
      else
        undefine core.fifo[k];
      end;
    end;
    undefine core.fifo[OUTPUT-1];
    core.count := core.count - 1;
    if core.read_valid then
      core.fifo[core.count] := core.read_block;
      core.count := core.count + 1;
    end;
  elsif core.read_valid then
    if core.count = 0 & ready then
      deliver(core.read_block);
    else
      assert core.count < OUTPUT "output FIFO overrun";
      core.fifo[core.count] := core.read_block;
      core.count := core.count + 1;
    end;
  end;
  core.read_valid := false;
  undefine core.read_block;

  -- Read issue against credits, registered state only
  for i : lane_t do
    old_raddr[i] := core.raddr[i];
  end;
  if core.state = ALIGNED then
    n := core.next_lane;
    if level(n) >= 1 & level(n) <= DEPTH & core.count < OUTPUT then
      assert !isundefined(lane[n].memory[core.raddr[n] % DEPTH])
        "read of an entry that holds no block";
      core.read_block := lane[n].memory[core.raddr[n] % DEPTH];
      core.read_valid := true;
      core.raddr[n] := (core.raddr[n] + 1) % POINTERS;
      if n = LANES - 1 then
        core.next_lane := 0;
      else
        core.next_lane := n + 1;
      end;
    end;
  end;

  -- Trimming before alignment, except in the load cycle. A trim that passes
  -- the entry of a lane's marker copy drops the copy, and the snapshot of
  -- the same cycle already takes it as invalid.
  load := core.state = ALIGN & core.snapshot[0].valid;
  for i : lane_t do
    trim[i] := core.state != ALIGNED & !load
               & level(i) > TRIM & level(i) <= DEPTH;
    passed[i] := trim[i] & core.copy[i].valid
                 & core.copy[i].ptr = core.raddr[i];
  end;

  -- Pointer load from last cycle's snapshot, one cycle
  if load then
    common := core.snapshot[0].number;
    best := 0;
    for i : lane_t do
      ahead := (core.snapshot[i].number + NUMBERS - core.snapshot[0].number) % NUMBERS;
      assert ahead < NUMBERS / 2 | ahead >= NUMBERS - NUMBERS / 2
        "marker numbers outside the window";
      if ahead < NUMBERS / 2 & ahead > best then
        best := ahead;
        common := core.snapshot[i].number;
      end;
    end;
    for i : lane_t do
      core.raddr[i] := (core.snapshot[i].ptr
        + INTERVAL * ((common + NUMBERS - core.snapshot[i].number) % NUMBERS))
        % POINTERS;
    end;
    core.next_lane := 0;
    core.out_lane := 0;
    core.out_block := (common * INTERVAL) % BLOCKS;
  else
    for i : lane_t do
      if trim[i] then
        undefine lane[i].memory[core.raddr[i] % DEPTH];
        core.raddr[i] := (core.raddr[i] + 1) % POINTERS;
      end;
    end;
  end;

  -- Snapshot, marker toggles and core copies
  if core.state = ALIGN then
    held := true;
    for i : lane_t do
      if !core.copy[i].valid | passed[i] then
        held := false;
      end;
    end;
    for i : lane_t do
      if held then
        core.snapshot[i] := core.copy[i];
      else
        clear_marker(core.snapshot[i]);
      end;
      if core.tsync2[i] != core.tref[i] then
        core.tref[i] := core.tsync2[i];
        core.copy[i] := lane[i].marker;
      elsif passed[i] then
        clear_marker(core.copy[i]);
      end;
      core.tsync2[i] := core.tsync1[i];
      core.tsync1[i] := lane[i].toggle;
    end;
  end;

  -- Link state
  if asleep then
    core.state := SLEEP;
  elsif load then
    core.state := ALIGNED;
  end;
  drop_idle();

  -- Crossing pointers
  for i : lane_t do
    core.wsync2[i] := core.wsync1[i];
    if write(misses, i) then
      core.wsync1[i] := old_wptr[i];
    else
      core.wsync1[i] := lane[i].wptr;
    end;
    if core.rcross[i] != old_raddr[i] then
      core.rcross[i] := (core.rcross[i] + 1) % POINTERS;
    end;
  end;
end;
endruleset;

-- A stopped lane outside the model lowers its acknowledgment, the request
-- rises and the flush returns the pipeline to its start.
ruleset start : 0..SKEW do
rule "flush from SLEEP"
  core.state = SLEEP
==>
begin
  restart(start);
end;
endruleset;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

ruleset start : 0..SKEW do
startstate "lanes locked after a flush"
begin
  restart(start);
end;
endruleset;

invariant "no lane finds its FIFO full before alignment"
  core.state = ALIGNED
  | forall i : lane_t do distance(lane[i].wptr, lane[i].rsync1) != DEPTH end;

invariant "lane never sees the FIFO emptier than it is"
  forall i : lane_t do
    distance(lane[i].wptr, lane[i].rsync2) >= distance(lane[i].wptr, core.raddr[i])
    | distance(core.raddr[i], lane[i].wptr) <= SKEW + INTERVAL
  end;

invariant "crossing read pointer lags by at most the load step"
  forall i : lane_t do
    distance(core.raddr[i], core.rcross[i]) <= DEPTH + SKEW + INTERVAL
  end;

liveness "link aligns"
  core.state = ALIGNED;
