-- ===========================================================================
-- lane_link.m  Lane to deskew controller messages
-- ===========================================================================

-- Sizes scaled from 4 lanes, 64 entries, markers every 4 blocks, 16 numbers.
-- A marker in every block and one environment event a run keep the full
-- state space within five minutes.
const
  LANES    : 2;
  DEPTH    : 2;
  POINTERS : 4;
  INTERVAL : 1;
  NUMBERS  : 4;
  BLOCKS   : 4;
  SKEW     : 1;
  TRIM     : 1;
  QUEUE    : 2;
  FAULTS   : 1;

type
  lane_t    : 0..LANES-1;
  pointer_t : 0..POINTERS-1;
  number_t  : 0..NUMBERS-1;
  block_t   : 0..BLOCKS-1;
  link_t    : enum { SLEEP, SEARCH, ALIGN, ALIGNED };
  phase_t   : enum { REQUEST, RELEASE, DONE };
  message_t : enum { LOCK, LOSS, MARKER, WRITE, OVERFLOW,
                     ACK_HIGH, ACK_LOW, RESET_ON, RESET_OFF };

  marker_t : record
    valid  : boolean;
    ptr    : pointer_t;
    number : number_t;
  end;

  lane_state_t : record
    clock    : boolean;
    reset    : boolean;
    flush    : boolean;
    locked   : boolean;
    lag      : 0..SKEW+1;
    wptr     : pointer_t;
    marker   : marker_t;
    base     : block_t;
    queue    : array [0..QUEUE-1] of message_t;
    count    : 0..QUEUE;
    dirty    : boolean;
    owed     : boolean;
    hole     : boolean;
  end;

  core_state_t : record
    state     : link_t;
    phase     : phase_t;
    request   : boolean;
    reset     : boolean;
    again     : boolean;
    ack       : array [lane_t] of boolean;
    locked    : array [lane_t] of boolean;
    in_reset  : array [lane_t] of boolean;
    copy      : array [lane_t] of marker_t;
    raddr     : array [lane_t] of pointer_t;
    wsync     : array [lane_t] of pointer_t;
    next_lane : lane_t;
    expect    : block_t;
  end;

var
  lane  : array [lane_t] of lane_state_t;
  core  : core_state_t;
  awake : boolean;
  faults: 0..FAULTS;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function level(i : lane_t) : 0..POINTERS-1;
begin
  return (core.wsync[i] + POINTERS - core.raddr[i]) % POINTERS;
end;

function queued(i : lane_t; kind : message_t) : boolean;
begin
  for k : 0..QUEUE-1 do
    if k < lane[i].count & lane[i].queue[k] = kind then
      return true;
    end;
  end;
  return false;
end;

procedure clear_marker(var m : marker_t);
begin
  m.valid := false;
  undefine m.ptr;
  undefine m.number;
end;

-- Marker records and their core copies are used only between the read side
-- reset and the pointer load. Outside that window a flush clears them before
-- any use, so they are held undefined there.
function copies_live() : boolean;
begin
  return (core.state = SEARCH & core.phase != REQUEST & !core.again)
       | core.state = ALIGN;
end;

-- Block numbers matter from the read side reset until the link leaves
-- ALIGNED, and the hole flag only until the pointer load. The read order and
-- the expected block are set by the pointer load and read only in ALIGNED.
function blocks_live() : boolean;
begin
  return copies_live() | core.state = ALIGNED;
end;

procedure drop_idle();
begin
  for i : lane_t do
    if !copies_live() then
      clear_marker(core.copy[i]);
      clear_marker(lane[i].marker);
      lane[i].hole := false;
    end;
    if !blocks_live() then
      undefine lane[i].base;
    end;
  end;
  if core.state != ALIGNED then
    undefine core.next_lane;
    undefine core.expect;
  end;
end;

procedure send(i : lane_t; kind : message_t);
begin
  assert lane[i].count < QUEUE "lane message queue overrun";
  lane[i].queue[lane[i].count] := kind;
  lane[i].count := lane[i].count + 1;
end;

procedure pop(i : lane_t);
begin
  for k : 0..QUEUE-2 do
    if k + 1 < lane[i].count then
      lane[i].queue[k] := lane[i].queue[k+1];
    else
      undefine lane[i].queue[k];
    end;
  end;
  undefine lane[i].queue[QUEUE-1];
  lane[i].count := lane[i].count - 1;
end;

procedure clear_write_side(i : lane_t);
begin
  lane[i].locked := false;
  lane[i].wptr := 0;
  clear_marker(lane[i].marker);
  undefine lane[i].base;
  lane[i].dirty := false;
  lane[i].owed := core.raddr[i] != 0;
  lane[i].hole := false;
end;

procedure raise_request();
begin
  for i : lane_t do
    assert !core.ack[i] "request raised before every acknowledgment fell";
  end;
  core.request := true;
  core.phase := REQUEST;

  -- The synchronized write pointer is idle until the acknowledgment clears it
  for i : lane_t do
    undefine core.wsync[i];
  end;
end;

-- Loss of lock, overflow and lane reset all end in a new flush.
procedure realign();
begin
  switch core.state
  case SLEEP:
  case SEARCH:
    switch core.phase
    case REQUEST:
    case RELEASE:
      core.again := true;
    case DONE:
      raise_request();
    endswitch;
  case ALIGN, ALIGNED:
    core.state := SEARCH;
    raise_request();
  endswitch;
  drop_idle();
end;

-- ===========================================================================
-- Source and environment
-- ===========================================================================

-- Block numbers are kept relative to the next block that the source sends,
-- so every number steps back by one when the source sends. The source sends
-- only while every running lane is locked, and never stops for good, so a
-- wait for a marker always ends.
rule "source sends a block"
  exists i : lane_t do lane[i].locked end
  & forall i : lane_t do lane[i].locked | !lane[i].clock | lane[i].reset end
  & forall i : lane_t do !lane[i].clock | lane[i].lag <= SKEW end
==>
begin
  for i : lane_t do
    if lane[i].clock then
      lane[i].lag := lane[i].lag + 1;
    end;
    if !isundefined(lane[i].base) then
      lane[i].base := (lane[i].base + BLOCKS - 1) % BLOCKS;
    end;
    if lane[i].marker.valid then
      lane[i].marker.number := (lane[i].marker.number + NUMBERS - 1) % NUMBERS;
    end;
    if core.copy[i].valid then
      core.copy[i].number := (core.copy[i].number + NUMBERS - 1) % NUMBERS;
    end;
  end;
  if !isundefined(core.expect) then
    core.expect := (core.expect + BLOCKS - 1) % BLOCKS;
  end;
end;

rule "wake"
  !awake
==>
begin
  awake := true;
end;

rule "sleep"
  awake & faults < FAULTS
==>
begin
  faults := faults + 1;
  awake := false;
end;

rule "core reset"
  !core.reset & faults < FAULTS
==>
begin
  faults := faults + 1;
  core.reset := true;
  core.request := true;
end;

-- Synchronizers restart from the current levels, so nothing in flight is
-- counted as an event.
rule "core reset ends"
  core.reset
==>
begin
  core.reset := false;
  core.state := SLEEP;
  core.phase := REQUEST;
  core.again := false;
  for i : lane_t do
    core.ack[i] := lane[i].flush;
    core.locked[i] := lane[i].locked;
    core.in_reset[i] := lane[i].reset;
    clear_marker(core.copy[i]);
    core.raddr[i] := 0;
    lane[i].owed := false;
    if lane[i].flush then
      core.wsync[i] := lane[i].wptr;
    else
      undefine core.wsync[i];
    end;
    undefine lane[i].queue;
    lane[i].count := 0;
  end;
  drop_idle();
end;

ruleset i : lane_t do

  -- The lane clocks may stop in SLEEP, so a stop while sb_wake is low is not
  -- counted as the run's event.
  rule "lane clock stops"
    lane[i].clock & (faults < FAULTS | !awake)
  ==>
  begin
    if awake then
      faults := faults + 1;
    end;
    lane[i].clock := false;
    lane[i].lag := 0;
  end;

  -- The recovered clock comes back only after the PHY relocks, so the lane
  -- has missed blocks and is taken to lose its block lock.
  rule "lane clock starts"
    !lane[i].clock & lane[i].count < QUEUE
  ==>
  begin
    lane[i].clock := true;
    lane[i].lag := 0;
    if lane[i].locked then
      lane[i].locked := false;
      send(i, LOSS);
    end;
  end;

  -- A lane reset leaves the write pointer alone, because clearing it would
  -- reach the core as a jump of several Gray bits. Only a flush clears it.
  rule "lane reset"
    lane[i].clock & !lane[i].reset & faults < FAULTS & lane[i].count = 0
  ==>
  begin
    faults := faults + 1;
    if lane[i].locked then
      send(i, LOSS);
    end;
    if lane[i].flush then
      send(i, ACK_LOW);
    end;
    send(i, RESET_ON);
    lane[i].reset := true;
    lane[i].flush := false;
    lane[i].locked := false;
    clear_marker(lane[i].marker);
  end;

  -- The minimum reset length covers the core's view of the reset.
  rule "lane reset ends"
    lane[i].clock & lane[i].reset & lane[i].count < QUEUE
    & (core.in_reset[i] | core.reset)
  ==>
  begin
    lane[i].reset := false;
    send(i, RESET_OFF);
  end;

-- ===========================================================================
-- Lane side
-- ===========================================================================

  rule "lane enters flush"
    lane[i].clock & !lane[i].reset & core.request & !lane[i].flush
    & lane[i].count = 0
  ==>
  begin
    if lane[i].locked then
      send(i, LOSS);
    end;
    clear_write_side(i);
    lane[i].flush := true;
    send(i, ACK_HIGH);
  end;

  rule "lane leaves flush"
    lane[i].clock & !lane[i].reset & !core.request & lane[i].flush
    & lane[i].count < QUEUE
  ==>
  begin
    lane[i].flush := false;
    send(i, ACK_LOW);
  end;

  -- A lock takes at least LOCK_COUNT blocks, far longer than the request
  -- synchronizer, so a lane never locks against a raised request.
  rule "lane locks"
    lane[i].clock & !lane[i].reset & !lane[i].flush & !lane[i].locked
    & !core.request & lane[i].count < QUEUE
  ==>
  begin
    lane[i].locked := true;
    send(i, LOCK);
  end;

  rule "lane loses lock"
    lane[i].clock & !lane[i].reset & lane[i].locked & faults < FAULTS
    & lane[i].count < QUEUE
  ==>
  begin
    faults := faults + 1;
    lane[i].locked := false;
    send(i, LOSS);
  end;

  rule "lane receives a block"
    lane[i].clock & !lane[i].reset & lane[i].lag > 0 & lane[i].count < QUEUE
  ==>
  var
    block : block_t;
  begin
    block := (BLOCKS - lane[i].lag) % BLOCKS;
    lane[i].lag := lane[i].lag - 1;

    if lane[i].locked & !lane[i].flush then
      if (lane[i].wptr + POINTERS - core.raddr[i]) % POINTERS = DEPTH then
        if copies_live() then
          lane[i].hole := true;
        end;
        send(i, OVERFLOW);
      else
        assert !lane[i].owed "write before the read side was reset";
        if !blocks_live() then
          undefine lane[i].base;
        elsif isundefined(lane[i].base) then
          lane[i].base := (block + BLOCKS - lane[i].wptr) % BLOCKS;
        elsif (lane[i].base + lane[i].wptr) % BLOCKS != block & copies_live() then
          lane[i].hole := true;
        end;
        if block % INTERVAL = 0 & copies_live() then
          lane[i].marker.valid := true;
          lane[i].marker.ptr := lane[i].wptr;
          lane[i].marker.number := (block / INTERVAL) % NUMBERS;
        end;
        lane[i].wptr := (lane[i].wptr + 1) % POINTERS;
        lane[i].dirty := true;
        if block % INTERVAL = 0 then
          send(i, MARKER);
        else
          send(i, WRITE);
        end;
      end;
    end;
  end;

-- ===========================================================================
-- Core side
-- ===========================================================================

  rule "core takes a message"
    !core.reset & lane[i].count > 0
  ==>
  var
    head : message_t;
  begin
    head := lane[i].queue[0];
    pop(i);

    switch head
    case LOCK:
      assert !core.locked[i] & !core.ack[i] & !core.in_reset[i]
        "unexpected lock";
      core.locked[i] := true;

    case LOSS:
      assert core.locked[i] "unexpected loss of lock";
      core.locked[i] := false;
      realign();

    -- The record is copied when its toggle arrives, and the lane holds it
    -- for longer than the synchronizer takes.
    case MARKER:
      assert core.locked[i] & !core.ack[i] "unexpected marker";
      if copies_live() then
        assert lane[i].marker.valid "marker message without a record";
        core.copy[i] := lane[i].marker;
      end;
      if !isundefined(core.wsync[i]) then
        core.wsync[i] := (core.wsync[i] + 1) % POINTERS;
      end;

    case WRITE:
      assert core.locked[i] & !core.ack[i] "unexpected block write";
      if !isundefined(core.wsync[i]) then
        core.wsync[i] := (core.wsync[i] + 1) % POINTERS;
      end;

    case OVERFLOW:
      assert core.locked[i] & !core.ack[i] "unexpected overflow";
      realign();

    case ACK_HIGH:
      assert !core.ack[i] & !core.in_reset[i] "unexpected acknowledgment";
      core.ack[i] := true;
      core.wsync[i] := 0;

    case ACK_LOW:
      assert core.ack[i] "unexpected acknowledgment release";
      core.ack[i] := false;

      -- A request held back by this acknowledgment rises as it falls
      if !core.request & core.phase = REQUEST
         & forall j : lane_t do !core.ack[j] end then
        raise_request();
      end;

    case RESET_ON:
      assert !core.in_reset[i] "unexpected lane reset";
      core.in_reset[i] := true;
      clear_marker(core.copy[i]);
      realign();

    case RESET_OFF:
      assert core.in_reset[i] "unexpected end of lane reset";
      core.in_reset[i] := false;
    endswitch;
  end;

  -- Trimming runs whenever the request is low before ALIGNED, on every lane
  -- that the core does not take as in reset. A trim that passes the entry
  -- of the lane's marker copy drops the copy, because the block it points
  -- at is gone.
  rule "core trims a lane"
    !core.reset & !core.request & core.state != ALIGNED & !core.in_reset[i]
    & level(i) > TRIM & level(i) <= DEPTH
  ==>
  begin
    if core.copy[i].valid & core.copy[i].ptr = core.raddr[i] then
      clear_marker(core.copy[i]);
    end;
    core.raddr[i] := (core.raddr[i] + 1) % POINTERS;
  end;

endruleset;

-- A lane stopped with its acknowledgment high keeps the request low in SLEEP
-- until its clock starts again, and the other lanes are trimmed meanwhile.
rule "core sleeps"
  !core.reset & !awake & core.state != SLEEP
==>
begin
  core.state := SLEEP;
  core.phase := REQUEST;
  if !core.request & forall i : lane_t do !core.ack[i] end then
    raise_request();
  end;
  core.again := false;
  drop_idle();
end;

rule "core wakes"
  !core.reset & awake & core.state = SLEEP
==>
begin
  core.state := SEARCH;
end;

rule "core resets read side"
  !core.reset & core.request & core.state = SEARCH & core.phase = REQUEST
  & forall i : lane_t do core.ack[i] end
==>
begin
  for i : lane_t do
    assert lane[i].wptr = 0 & !lane[i].dirty
      "read side reset while a write pointer has moved";
    lane[i].owed := false;
    core.raddr[i] := 0;
    clear_marker(core.copy[i]);
  end;
  core.request := false;
  core.phase := RELEASE;
end;

rule "core ends flush"
  !core.reset & core.state = SEARCH & core.phase = RELEASE
  & forall i : lane_t do !core.ack[i] end
==>
begin
  core.phase := DONE;
end;

rule "core flushes again"
  !core.reset & core.state = SEARCH & core.phase = DONE & core.again
==>
begin
  core.again := false;
  raise_request();
  drop_idle();
end;

rule "core sees every lane locked"
  !core.reset & core.state = SEARCH & core.phase = DONE & !core.again
  & forall i : lane_t do core.locked[i] end
==>
begin
  core.state := ALIGN;
end;

rule "core aligns"
  !core.reset & core.state = ALIGN
  & forall i : lane_t do core.copy[i].valid end
==>
var
  common  : number_t;
  ahead   : number_t;
  outside : boolean;
begin
  common := core.copy[0].number;
  outside := false;
  for i : lane_t do
    ahead := (core.copy[i].number + NUMBERS - core.copy[0].number) % NUMBERS;
    if ahead > NUMBERS / 4 & ahead < NUMBERS - NUMBERS / 4 then
      outside := true;
    elsif ahead <= NUMBERS / 4 & ahead > (common + NUMBERS - core.copy[0].number) % NUMBERS then
      common := core.copy[i].number;
    end;
  end;

  -- Numbers further apart than the skew allows come from a stale record.
  if outside then
    realign();
  else
    for i : lane_t do
      assert !lane[i].hole | queued(i, OVERFLOW) | queued(i, LOSS)
        "alignment on a FIFO with a hole";
      core.raddr[i] := (core.copy[i].ptr
        + INTERVAL * ((common + NUMBERS - core.copy[i].number) % NUMBERS)) % POINTERS;
    end;
    core.expect := (common * INTERVAL) % BLOCKS;
    core.next_lane := 0;
    core.state := ALIGNED;
    drop_idle();
  end;
end;

rule "core reads a block"
  !core.reset & core.state = ALIGNED
  & level(core.next_lane) >= 1 & level(core.next_lane) <= DEPTH
==>
var
  n     : lane_t;
  block : block_t;
begin
  n := core.next_lane;
  assert !isundefined(lane[n].base) "read of an entry that holds no block";
  block := (lane[n].base + core.raddr[n]) % BLOCKS;
  assert block = core.expect "block lost, duplicated or out of order";
  core.raddr[n] := (core.raddr[n] + 1) % POINTERS;

  if n = LANES - 1 then
    core.next_lane := 0;
    core.expect := (core.expect + 1) % BLOCKS;
  else
    core.next_lane := n + 1;
  end;
end;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate "powered up asleep"
begin
  awake := false;
  faults := 0;

  core.state := SLEEP;
  core.phase := REQUEST;
  core.request := true;
  core.reset := false;
  core.again := false;
  for i : lane_t do
    core.ack[i] := false;
    core.locked[i] := false;
    core.in_reset[i] := false;
    clear_marker(core.copy[i]);
    core.raddr[i] := 0;
    undefine core.wsync[i];
  end;

  for i : lane_t do
    lane[i].clock := true;
    lane[i].reset := false;
    lane[i].flush := false;
    lane[i].lag := 0;
    clear_write_side(i);
    lane[i].owed := false;
    undefine lane[i].queue;
    lane[i].count := 0;
  end;

  undefine core.next_lane;
  undefine core.expect;
end;

invariant "read address within the written range"
  core.reset | core.state != ALIGNED
  | forall i : lane_t do
      level(i) <= DEPTH | level(i) >= POINTERS - SKEW - INTERVAL
    end;

-- Every path to ALIGNED passes a read side reset, which needs every
-- acknowledgment high, so this also shows that every flush request can be
-- answered. Rumur checks it as reachability from every state.
liveness "the link can always align"
  core.state = ALIGNED;
