-- =============================================================================
-- pipeline.m: lock slot, chain and free list pipeline by cycle
-- =============================================================================

-- Six tracker IDs are the fewest at which a wake read meets the held LNK
-- write. The free cache holds two IDs instead of 16 so that refill and spill
-- traffic reaches LNK.
const
  LINE_COUNT    : 2;
  SLOT_COUNT    : 2;
  TRACKER_COUNT : 6;
  CACHE_SIZE    : 2;
  VALUE_COUNT   : 4;
  ADDEND        : 1;

type
  Line        : 0 .. LINE_COUNT - 1;
  LineChoice  : 0 .. LINE_COUNT;
  Slot        : 0 .. SLOT_COUNT - 1;
  SlotChoice  : 0 .. SLOT_COUNT;
  Tracker     : scalarset(TRACKER_COUNT);
  Count       : 0 .. TRACKER_COUNT;
  CacheCount  : 0 .. CACHE_SIZE;
  Value       : 0 .. VALUE_COUNT - 1;

  Phase       : enum { Sweep, Running };
  Step        : enum { ReadWait, ReadOut, WriteOut };

  -- lock slot table and issue state of the owner
  SlotEntry : record
    valid   : boolean;
    line    : Line;
    waiters : boolean;
    head    : Tracker;
    tail    : Tracker;
    pending : boolean;
    fromWrite : boolean;
    owner   : Tracker;
    step    : Step;
    data    : Value;
  end;

  LinkWrite : record
    valid   : boolean;
    address : Tracker;
    pointer : Tracker;
  end;

  Incoming : record
    valid : boolean;
    line  : Line;
  end;

  TrackerQueue : record
    count : Count;
    entry : array [0 .. TRACKER_COUNT - 1] of Tracker;
  end;

  FreeCache : record
    count : CacheCount;
    entry : array [0 .. CACHE_SIZE - 1] of Tracker;
  end;

  Block : record
    phase      : Phase;
    incoming   : Incoming;
    slot       : array [Slot] of SlotEntry;
    link       : array [Tracker] of Tracker;
    held       : LinkWrite;
    cache      : FreeCache;
    freeHead   : Tracker;
    freeCount  : Count;
    completion : TrackerQueue;
  end;

  -- host port controller
  HostRead : record
    valid : boolean;
    line  : Line;
  end;

  Host : record
    locked  : array [Line] of boolean;
    reading : array [Slot] of HostRead;
    memory  : array [Line] of Value;
  end;

var
  block      : Block;
  host       : Host;
  arrival    : array [Line] of TrackerQueue;
  reference  : array [Line] of Value;
  resetsLeft : 0 .. 1;

-- =============================================================================
-- Queues and lists
-- =============================================================================

procedure Push(var queue : TrackerQueue; t : Tracker);
begin
  assert queue.count < TRACKER_COUNT "queue overflow";
  queue.entry[queue.count] := t;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue : TrackerQueue);
begin
  for i := 1 to TRACKER_COUNT - 1 do
    if i < queue.count then
      queue.entry[i - 1] := queue.entry[i];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure CachePush(var cache : FreeCache; t : Tracker);
begin
  assert cache.count < CACHE_SIZE "free cache overflow";
  cache.entry[cache.count] := t;
  cache.count := cache.count + 1;
end;

-- A read that meets the held write to its own address takes the held pointer,
-- because the memory still holds the old word.
function LinkOf(b : Block; address : Tracker) : Tracker;
begin
  if b.held.valid & b.held.address = address then
    return b.held.pointer;
  end;
  if isundefined(b.link[address]) then
    error "LNK read of an entry that holds no pointer";
  end;
  return b.link[address];
end;

procedure ClearSlot(var entry : SlotEntry);
begin
  undefine entry;
  entry.valid := false;
  entry.waiters := false;
  entry.pending := false;
end;

-- =============================================================================
-- Slot selection
-- =============================================================================

function HitSlot(line : Line) : SlotChoice;
begin
  for s : Slot do
    if block.slot[s].valid & block.slot[s].line = line then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function FreeSlot() : SlotChoice;
begin
  for s : Slot do
    if !block.slot[s].valid then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function Active(s : Slot) : boolean;
begin
  return block.slot[s].valid & !block.slot[s].pending;
end;

function ReadSlot() : SlotChoice;
begin
  for s : Slot do
    if Active(s) & block.slot[s].step = ReadWait then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function WriteSlot() : SlotChoice;
begin
  for s : Slot do
    if Active(s) & block.slot[s].step = WriteOut then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function ReleaseSlot() : SlotChoice;
begin
  for s : Slot do
    if block.slot[s].valid & block.slot[s].pending & block.slot[s].fromWrite then
      return s;
    end;
  end;
  for s : Slot do
    if block.slot[s].valid & block.slot[s].pending then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

-- =============================================================================
-- Sequential reference
-- =============================================================================

function HasTurn(line : Line; t : Tracker) : boolean;
begin
  return arrival[line].count > 0 & arrival[line].entry[0] = t;
end;

procedure Execute(line : Line; t : Tracker);
begin
  if !HasTurn(line, t) then
    error "atomic executed out of arrival order";
  end;
  Pop(arrival[line]);
end;

-- =============================================================================
-- Idle LNK words
-- =============================================================================

-- Words that no chain or free list uses, and words that the held write will
-- overwrite, are undefined after every cycle. A read of a stale word is then
-- an error, and stale values add no states.
procedure TidyLinks(var b : Block);
var
  live  : array [Tracker] of boolean;
  entry : Tracker;
begin
  for t : Tracker do
    live[t] := false;
  end;

  for s : Slot do
    if b.slot[s].valid & b.slot[s].waiters then
      entry := b.slot[s].head;
      for i := 1 to TRACKER_COUNT do
        if entry != b.slot[s].tail & !live[entry] then
          live[entry] := true;
          entry := LinkOf(b, entry);
        end;
      end;
    end;
  end;

  if b.freeCount > 0 then
    entry := b.freeHead;
    for i := 1 to TRACKER_COUNT - 1 do
      if i < b.freeCount then
        live[entry] := true;
        entry := LinkOf(b, entry);
      end;
    end;
  end;

  for t : Tracker do
    if !live[t] | (b.held.valid & b.held.address = t) then
      undefine b.link[t];
    end;
  end;
end;

-- =============================================================================
-- Reset and sweep
-- =============================================================================

-- The edge port reset takes the host port controller with it, which drops
-- its locks and pending responses. Memory and the reference keep their values.
procedure ResetPort();
begin
  undefine block;
  block.phase := Sweep;
  block.incoming.valid := false;
  for s : Slot do
    ClearSlot(block.slot[s]);
  end;
  block.held.valid := false;
  block.cache.count := 0;
  block.freeCount := 0;
  block.completion.count := 0;

  for l : Line do
    host.locked[l] := false;
    undefine arrival[l];
    arrival[l].count := 0;
  end;
  for s : Slot do
    undefine host.reading[s];
    host.reading[s].valid := false;
  end;
end;

-- Every pair of memory values is a start state, so the state after a reset is
-- a start state with the reset used up.
ruleset first : Value; second : Value do
  startstate "power up"
    host.memory[0] := first;
    host.memory[1] := second;
    reference[0] := first;
    reference[1] := second;
    resetsLeft := 1;
    ResetPort();
  end;
end;

-- The sweep fills the free cache and links the rest of the tracker into the
-- free list in LNK.
rule "sweep ends"
  block.phase = Sweep
==>
var
  previous : Tracker;
begin
  block.phase := Running;
  for t : Tracker do
    if block.cache.count < CACHE_SIZE then
      CachePush(block.cache, t);
    elsif block.freeCount = 0 then
      block.freeHead := t;
      block.freeCount := 1;
      previous := t;
    else
      block.link[previous] := t;
      block.freeCount := block.freeCount + 1;
      previous := t;
    end;
  end;
end;

rule "edge port reset"
  resetsLeft > 0
==>
begin
  cover "reset with a release pending" exists s : Slot do block.slot[s].pending end;
  cover "reset with the held write valid" block.held.valid;
  resetsLeft := 0;
  ResetPort();
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Inputs of the cycle: a request at the allocation stage, a read response, the
-- write handshake and room in the completion FIFO.
ruleset request : LineChoice; responseSlot : SlotChoice; responseFails : boolean;
        accept : boolean; room : boolean do
rule "cycle"
  block.phase = Running &
  (request = LINE_COUNT | !block.incoming.valid) &
  (responseSlot = SLOT_COUNT & !responseFails |
   responseSlot != SLOT_COUNT & host.reading[responseSlot].valid) &
  (!accept | WriteSlot() != SLOT_COUNT) &
  (!room | block.completion.count > 0)
==>
var
  next       : Block;
  writer     : SlotChoice;
  reader     : SlotChoice;
  releasing  : SlotChoice;
  hit        : SlotChoice;
  free       : SlotChoice;
  line       : Line;
  owner      : Tracker;
  newEntry   : Tracker;
  retiring   : Tracker;
  woken      : Tracker;
  requesting : boolean;
  allocate   : boolean;
  wakeRead   : boolean;
  appendLink : boolean;
  portBusy   : boolean;
  heldFree   : boolean;
  retired    : boolean;
begin
  next := block;

  -- write acceptance
  writer := WriteSlot();
  if accept then
    line := block.slot[writer].line;
    owner := block.slot[writer].owner;
    if !host.locked[line] then
      error "unlocking write to a line that is not locked";
    end;
    Execute(line, owner);
    if block.slot[writer].data != (reference[line] + ADDEND) % VALUE_COUNT then
      error "written value differs from sequential execution";
    end;
    reference[line] := block.slot[writer].data;
    host.memory[line] := block.slot[writer].data;
    host.locked[line] := false;

    next.slot[writer].pending := true;
    next.slot[writer].fromWrite := true;
    undefine next.slot[writer].owner;
    undefine next.slot[writer].step;
    undefine next.slot[writer].data;
    Push(next.completion, owner);
  end;

  cover "write acceptance and error response in one cycle"
    accept & responseSlot != SLOT_COUNT & responseFails;

  -- read response
  if responseSlot != SLOT_COUNT then
    line := host.reading[responseSlot].line;
    if !(Active(responseSlot) & block.slot[responseSlot].step = ReadOut) then
      error "read response that no read expects";
    end;
    assert block.slot[responseSlot].line = line "read response for another line";
    owner := block.slot[responseSlot].owner;
    undefine host.reading[responseSlot];
    host.reading[responseSlot].valid := false;

    if responseFails then
      host.locked[line] := false;
      Execute(line, owner);
      next.slot[responseSlot].pending := true;
      next.slot[responseSlot].fromWrite := false;
      undefine next.slot[responseSlot].owner;
      undefine next.slot[responseSlot].step;
      undefine next.slot[responseSlot].data;
      Push(next.completion, owner);
    else
      next.slot[responseSlot].step := WriteOut;
      next.slot[responseSlot].data := (host.memory[line] + ADDEND) % VALUE_COUNT;
    end;
  end;

  -- locked read request
  reader := ReadSlot();
  if reader != SLOT_COUNT then
    line := block.slot[reader].line;
    if host.locked[line] then
      error "locked read of a line that is already locked";
    end;
    if !HasTurn(line, block.slot[reader].owner) then
      error "locked read out of arrival order";
    end;
    host.locked[line] := true;
    host.reading[reader].valid := true;
    host.reading[reader].line := line;
    next.slot[reader].step := ReadOut;
  end;

  -- conflict check inputs
  releasing := ReleaseSlot();
  requesting := block.incoming.valid | request != LINE_COUNT;
  if block.incoming.valid then
    line := block.incoming.line;
  elsif request != LINE_COUNT then
    line := request;
  end;
  if requesting then
    hit := HitSlot(line);
    free := FreeSlot();
  end;

  -- LNK port: wake read, held write, append write, refill or spill
  -- The held write goes right after the wake read and ahead of every newer
  -- write, so writes to one word stay in order and only the wake read can
  -- pass it.
  portBusy := false;
  heldFree := !block.held.valid;

  wakeRead := releasing != SLOT_COUNT & block.slot[releasing].waiters &
              block.slot[releasing].head != block.slot[releasing].tail;
  if wakeRead then
    cover "wake read" true;
    cover "wake read forwarded from the held write"
      block.held.valid & block.held.address = block.slot[releasing].head;
    portBusy := true;
    woken := LinkOf(block, block.slot[releasing].head);
  end;

  if block.held.valid & !portBusy then
    next.link[block.held.address] := block.held.pointer;
    undefine next.held;
    next.held.valid := false;
    portBusy := true;
    heldFree := true;
  end;

  -- allocation
  -- An append that finds the port taken and the held register full has
  -- nowhere to wait, so the allocation stalls for the cycle.
  allocate := false;
  appendLink := false;
  if requesting & block.cache.count > 0 then
    newEntry := block.cache.entry[block.cache.count - 1];
    if hit != SLOT_COUNT then
      appendLink := block.slot[hit].waiters &
                    !(hit = releasing & block.slot[hit].head = block.slot[hit].tail);
      if !appendLink then
        allocate := true;
      elsif !portBusy then
        allocate := true;
        portBusy := true;
        next.link[block.slot[hit].tail] := newEntry;
      elsif heldFree then
        cover "append write held" true;
        allocate := true;
        heldFree := false;
        next.held.valid := true;
        next.held.address := block.slot[hit].tail;
        next.held.pointer := newEntry;
      end;
    elsif free != SLOT_COUNT then
      allocate := true;
    end;
    cover "allocation stalled by the LNK port" hit != SLOT_COUNT & !allocate;
  end;

  -- release: wake the head waiter or free the slot
  if releasing != SLOT_COUNT then
    next.slot[releasing].pending := false;
    undefine next.slot[releasing].fromWrite;
    if block.slot[releasing].waiters then
      next.slot[releasing].owner := block.slot[releasing].head;
      next.slot[releasing].step := ReadWait;
      if block.slot[releasing].head = block.slot[releasing].tail then
        next.slot[releasing].waiters := false;
        undefine next.slot[releasing].head;
        undefine next.slot[releasing].tail;
      else
        next.slot[releasing].head := woken;
      end;
    elsif !(allocate & hit = releasing) then
      ClearSlot(next.slot[releasing]);
    end;
  end;

  if allocate then
    next.cache.count := block.cache.count - 1;
    undefine next.cache.entry[block.cache.count - 1];
    Push(arrival[line], newEntry);
    undefine next.incoming;
    next.incoming.valid := false;

    if hit = SLOT_COUNT then
      next.slot[free].valid := true;
      next.slot[free].line := line;
      next.slot[free].waiters := false;
      next.slot[free].pending := false;
      next.slot[free].owner := newEntry;
      next.slot[free].step := ReadWait;
    elsif hit = releasing & !block.slot[hit].waiters then
      cover "release passes the slot to a new request" true;
      -- A release and a same-line allocation in one cycle pass the slot to
      -- the new request. Freeing it would strand the request.
      next.slot[hit].owner := newEntry;
      next.slot[hit].step := ReadWait;
    elsif hit = releasing & block.slot[hit].head = block.slot[hit].tail then
      cover "append while the only waiter wakes" true;
      -- The only waiter woke in this cycle, so the new request is the whole
      -- chain and LNK is not written.
      next.slot[hit].waiters := true;
      next.slot[hit].head := newEntry;
      next.slot[hit].tail := newEntry;
    elsif block.slot[hit].waiters then
      next.slot[hit].tail := newEntry;
    else
      next.slot[hit].waiters := true;
      next.slot[hit].head := newEntry;
      next.slot[hit].tail := newEntry;
    end;
  elsif requesting then
    next.incoming.valid := true;
    next.incoming.line := line;
  end;

  -- tracker return: into the free cache, or spill to the LNK free list
  -- A spill that finds the port and the held register busy keeps its ID in
  -- the completion stage for another cycle.
  if room then
    retiring := block.completion.entry[0];
    retired := false;
    if next.cache.count < CACHE_SIZE then
      CachePush(next.cache, retiring);
      retired := true;
    elsif block.freeCount = 0 then
      next.freeHead := retiring;
      next.freeCount := 1;
      retired := true;
    elsif !portBusy then
      next.link[retiring] := block.freeHead;
      portBusy := true;
      next.freeHead := retiring;
      next.freeCount := block.freeCount + 1;
      retired := true;
    elsif heldFree then
      cover "spill write held" true;
      heldFree := false;
      next.held.valid := true;
      next.held.address := retiring;
      next.held.pointer := block.freeHead;
      next.freeHead := retiring;
      next.freeCount := block.freeCount + 1;
      retired := true;
    end;
    if retired then
      Pop(next.completion);
    end;
  end;

  -- free cache refill from LNK
  if next.cache.count < CACHE_SIZE & block.freeCount > 0 & !portBusy then
    cover "refill read" true;
    portBusy := true;
    CachePush(next.cache, block.freeHead);
    if block.freeCount > 1 then
      next.freeHead := LinkOf(block, block.freeHead);
    else
      undefine next.freeHead;
    end;
    next.freeCount := block.freeCount - 1;
  end;

  TidyLinks(next);
  block := next;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- where each tracker ID is held: free cache, free list, owner, chain or
-- completion
function Holders(t : Tracker) : 0 .. 4 * TRACKER_COUNT;
var
  count : 0 .. 4 * TRACKER_COUNT;
  entry : Tracker;
  done  : boolean;
begin
  count := 0;
  for i := 0 to CACHE_SIZE - 1 do
    if i < block.cache.count & block.cache.entry[i] = t then
      count := count + 1;
    end;
  end;

  if block.freeCount > 0 then
    entry := block.freeHead;
    for i := 1 to TRACKER_COUNT do
      if i <= block.freeCount then
        if entry = t then
          count := count + 1;
        end;
        if i < block.freeCount then
          entry := LinkOf(block, entry);
        end;
      end;
    end;
  end;

  for s : Slot do
    if Active(s) & block.slot[s].owner = t then
      count := count + 1;
    end;
    if block.slot[s].valid & block.slot[s].waiters then
      entry := block.slot[s].head;
      done := false;
      for i := 1 to TRACKER_COUNT do
        if !done then
          if entry = t then
            count := count + 1;
          end;
          if entry = block.slot[s].tail then
            done := true;
          else
            entry := LinkOf(block, entry);
          end;
        end;
      end;
      if !done then
        return 4 * TRACKER_COUNT;
      end;
    end;
  end;

  for i := 0 to TRACKER_COUNT - 1 do
    if i < block.completion.count & block.completion.entry[i] = t then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The owner and the chain of a line's slot, in order, must be the atomics of
-- that line that have not yet executed, in arrival order.
function ChainInArrivalOrder(l : Line) : boolean;
var
  s     : SlotChoice;
  index : Count;
  entry : Tracker;
  done  : boolean;
begin
  s := HitSlot(l);
  if s = SLOT_COUNT then
    return arrival[l].count = 0;
  end;
  index := 0;
  if Active(s) then
    if arrival[l].count = 0 | arrival[l].entry[0] != block.slot[s].owner then
      return false;
    end;
    index := 1;
  end;
  if block.slot[s].waiters then
    entry := block.slot[s].head;
    done := false;
    for i := 1 to TRACKER_COUNT do
      if !done then
        if index >= arrival[l].count then
          return false;
        end;
        if arrival[l].entry[index] != entry then
          return false;
        end;
        index := index + 1;
        if entry = block.slot[s].tail then
          done := true;
        else
          entry := LinkOf(block, entry);
        end;
      end;
    end;
  end;
  return index = arrival[l].count;
end;

invariant "one owner per line"
  forall a : Slot do
    forall b : Slot do
      a != b & block.slot[a].valid & block.slot[b].valid -> block.slot[a].line != block.slot[b].line
    end
  end;

invariant "host locks exactly the lines with a read or write out"
  forall l : Line do
    host.locked[l] =
      exists s : Slot do
        Active(s) & block.slot[s].line = l & block.slot[s].step != ReadWait
      end
  end;

invariant "waiters only on a held slot"
  forall s : Slot do
    block.slot[s].waiters -> block.slot[s].valid
  end;

invariant "every tracker ID held exactly once"
  block.phase = Running ->
    forall t : Tracker do
      Holders(t) = 1
    end;

invariant "chains in arrival order"
  block.phase = Running ->
    forall l : Line do
      ChainInArrivalOrder(l)
    end;

invariant "memory equals sequential execution"
  forall l : Line do
    host.memory[l] = reference[l]
  end;

cover "every tracker ID in use"
  block.phase = Running & block.cache.count = 0 & block.freeCount = 0;

cover "both slots with two waiters"
  forall s : Slot do
    block.slot[s].waiters & block.slot[s].head != block.slot[s].tail
  end;

liveness "every request can complete"
  !block.incoming.valid & block.completion.count = 0 &
  forall s : Slot do
    !block.slot[s].valid
  end;
