-- =============================================================================
-- messages.m: lock protocol between fabric, block and host
-- =============================================================================

const
  LINE_COUNT         : 2;
  REQUEST_COUNT      : 3;
  SLOT_COUNT         : 2;
  REQUEST_CREDITS    : 2;
  COMPLETION_CREDITS : 2;
  VALUE_COUNT        : 4;
  ADDEND             : 1;

type
  Line         : 0 .. LINE_COUNT - 1;
  Slot         : 0 .. SLOT_COUNT - 1;
  SlotChoice   : 0 .. SLOT_COUNT;
  Request      : scalarset(REQUEST_COUNT);
  Value        : 0 .. VALUE_COUNT - 1;
  WaiterCount  : 0 .. REQUEST_COUNT - 1;
  RequestCount : 0 .. REQUEST_COUNT;
  FifoCount    : 0 .. REQUEST_CREDITS;
  ChannelCount : 0 .. SLOT_COUNT;
  CreditCount  : 0 .. COMPLETION_CREDITS;

  Status       : enum { Successful, CompleterAbort };
  Phase        : enum { Sweep, Running };
  TrackerState : enum { Free, Queued, Waiting, Reading, Writing, Completing };

  -- fabric link end
  Fabric : record
    sent    : array [Request] of boolean;
    credits : FifoCount;
    granted : CreditCount;
  end;

  -- block
  TrackerEntry : record
    state    : TrackerState;
    line     : Line;
    status   : Status;
    original : Value;
  end;

  SlotEntry : record
    valid   : boolean;
    line    : Line;
    owner   : Request;
    waiters : WaiterCount;
    chain   : array [0 .. REQUEST_COUNT - 2] of Request;
  end;

  Block : record
    phase             : Phase;
    fifo              : array [0 .. REQUEST_CREDITS - 1] of Request;
    fifoCount         : FifoCount;
    creditsToReturn   : FifoCount;
    completionCredits : CreditCount;
    tracker           : array [Request] of TrackerEntry;
    slot              : array [Slot] of SlotEntry;
  end;

  -- host port controller
  HostRead : record
    valid   : boolean;
    line    : Line;
    request : Request;
  end;

  Host : record
    locked   : array [Line] of boolean;
    lockSlot : array [Line] of Slot;
    reading  : array [Slot] of HostRead;
    memory   : array [Line] of Value;
  end;

  -- messages in flight
  ReadMessage : record
    line    : Line;
    slot    : Slot;
    request : Request;
  end;

  ResponseMessage : record
    present : boolean;
    failed  : boolean;
    data    : Value;
  end;

  WriteMessage : record
    line    : Line;
    slot    : Slot;
    data    : Value;
    request : Request;
  end;

  CompletionMessage : record
    present : boolean;
    status  : Status;
    data    : Value;
  end;

  Channels : record
    read       : array [0 .. SLOT_COUNT - 1] of ReadMessage;
    readCount  : ChannelCount;
    response   : array [Slot] of ResponseMessage;
    write      : array [0 .. SLOT_COUNT - 1] of WriteMessage;
    writeCount : ChannelCount;
    accepted   : array [Slot] of boolean;
    completion : array [Request] of CompletionMessage;
  end;

  -- sequential reference
  Arrivals : record
    count : RequestCount;
    queue : array [0 .. REQUEST_COUNT - 1] of Request;
  end;

  Outcome : record
    status : Status;
    data   : Value;
  end;

var
  fabric     : Fabric;
  block      : Block;
  host       : Host;
  channel    : Channels;
  arrival    : array [Line] of Arrivals;
  reference  : array [Line] of Value;
  expected   : array [Request] of Outcome;
  resetsLeft : 0 .. 1;

-- =============================================================================
-- Helpers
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

function CompletionsInFlight() : RequestCount;
var
  count : RequestCount;
begin
  count := 0;
  for r : Request do
    if channel.completion[r].present then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearSlot(s : Slot);
begin
  undefine block.slot[s];
  block.slot[s].valid := false;
  block.slot[s].waiters := 0;
end;

procedure SendRead(line : Line; s : Slot; r : Request);
begin
  assert channel.readCount < SLOT_COUNT "read channel overflow";
  channel.read[channel.readCount].line := line;
  channel.read[channel.readCount].slot := s;
  channel.read[channel.readCount].request := r;
  channel.readCount := channel.readCount + 1;
end;

procedure SendWrite(line : Line; s : Slot; data : Value; r : Request);
begin
  assert channel.writeCount < SLOT_COUNT "write channel overflow";
  channel.write[channel.writeCount].line := line;
  channel.write[channel.writeCount].slot := s;
  channel.write[channel.writeCount].data := data;
  channel.write[channel.writeCount].request := r;
  channel.writeCount := channel.writeCount + 1;
end;

-- The head waiter takes the lock with its own locked read and no second
-- conflict check.
procedure Release(s : Slot);
var
  r : Request;
begin
  if block.slot[s].waiters > 0 then
    r := block.slot[s].chain[0];
    for i := 1 to REQUEST_COUNT - 2 do
      if i < block.slot[s].waiters then
        block.slot[s].chain[i - 1] := block.slot[s].chain[i];
      end;
    end;
    block.slot[s].waiters := block.slot[s].waiters - 1;
    undefine block.slot[s].chain[block.slot[s].waiters];
    block.slot[s].owner := r;
    block.tracker[r].state := Reading;
    SendRead(block.slot[s].line, s, r);
  else
    ClearSlot(s);
  end;
end;

function HasTurn(line : Line; r : Request) : boolean;
begin
  return arrival[line].count > 0 & arrival[line].queue[0] = r;
end;

procedure Execute(line : Line; r : Request);
begin
  if !HasTurn(line, r) then
    error "atomic executed out of arrival order";
  end;
  for i := 1 to REQUEST_COUNT - 1 do
    if i < arrival[line].count then
      arrival[line].queue[i - 1] := arrival[line].queue[i];
    end;
  end;
  arrival[line].count := arrival[line].count - 1;
  undefine arrival[line].queue[arrival[line].count];
end;

-- The edge port reset takes the fabric link end and the host port controller
-- with it. Memory and the reference keep their values.
procedure ResetPort();
begin
  undefine fabric;
  for r : Request do
    fabric.sent[r] := false;
  end;
  fabric.credits := 0;
  fabric.granted := 0;

  undefine block;
  block.phase := Sweep;
  block.fifoCount := 0;
  block.creditsToReturn := 0;
  block.completionCredits := 0;
  for r : Request do
    block.tracker[r].state := Free;
  end;
  for s : Slot do
    ClearSlot(s);
  end;

  for l : Line do
    host.locked[l] := false;
    undefine host.lockSlot[l];
    undefine arrival[l];
    arrival[l].count := 0;
  end;
  for s : Slot do
    undefine host.reading[s];
    host.reading[s].valid := false;
  end;

  undefine channel;
  channel.readCount := 0;
  channel.writeCount := 0;
  for s : Slot do
    channel.response[s].present := false;
    channel.accepted[s] := false;
  end;
  for r : Request do
    channel.completion[r].present := false;
  end;
  undefine expected;
end;

-- =============================================================================
-- Start and reset
-- =============================================================================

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

rule "edge port reset"
  resetsLeft > 0
==>
begin
  cover "reset with a line locked" exists l : Line do host.locked[l] end;
  cover "reset with a response in flight" exists s : Slot do channel.response[s].present end;
  resetsLeft := 0;
  ResetPort();
end;

-- =============================================================================
-- Fabric
-- =============================================================================

ruleset r : Request; line : Line do
  rule "fabric sends atomic"
    !fabric.sent[r] & fabric.credits > 0
  ==>
  begin
    if block.phase != Running then
      error "request during the sweep";
    end;
    assert block.fifoCount < REQUEST_CREDITS "request FIFO overflow";
    fabric.credits := fabric.credits - 1;
    fabric.sent[r] := true;

    block.fifo[block.fifoCount] := r;
    block.fifoCount := block.fifoCount + 1;
    block.tracker[r].state := Queued;
    block.tracker[r].line := line;

    arrival[line].queue[arrival[line].count] := r;
    arrival[line].count := arrival[line].count + 1;
  end;
end;

rule "fabric grants completion credit"
  fabric.granted < COMPLETION_CREDITS
==>
begin
  cover "completion credit during the sweep" block.phase = Sweep;
  fabric.granted := fabric.granted + 1;
  block.completionCredits := block.completionCredits + 1;
end;

ruleset r : Request do
  rule "fabric takes completion"
    channel.completion[r].present
  ==>
  begin
    if !fabric.sent[r] then
      error "completion for a request that is not outstanding";
    end;
    if channel.completion[r].status != expected[r].status |
       channel.completion[r].data != expected[r].data then
      error "completion differs from sequential execution";
    end;
    undefine channel.completion[r];
    channel.completion[r].present := false;
    undefine expected[r];
    fabric.sent[r] := false;
    fabric.granted := fabric.granted - 1;
  end;
end;

-- =============================================================================
-- Block
-- =============================================================================

rule "sweep ends"
  block.phase = Sweep
==>
begin
  block.phase := Running;
  block.creditsToReturn := REQUEST_CREDITS;
end;

rule "block returns request credit"
  block.phase = Running & block.creditsToReturn > 0
==>
begin
  block.creditsToReturn := block.creditsToReturn - 1;
  fabric.credits := fabric.credits + 1;
end;

-- A request for a held line joins the slot's chain. Allocation stalls while
-- the request misses and every slot is taken.
rule "block allocates"
  block.fifoCount > 0 &
  (HitSlot(block.tracker[block.fifo[0]].line) != SLOT_COUNT | FreeSlot() != SLOT_COUNT)
==>
var
  r    : Request;
  line : Line;
  s    : Slot;
begin
  r := block.fifo[0];
  line := block.tracker[r].line;
  assert block.tracker[r].state = Queued "allocation of a request that is not queued";

  for i := 1 to REQUEST_CREDITS - 1 do
    if i < block.fifoCount then
      block.fifo[i - 1] := block.fifo[i];
    end;
  end;
  block.fifoCount := block.fifoCount - 1;
  undefine block.fifo[block.fifoCount];
  block.creditsToReturn := block.creditsToReturn + 1;

  if HitSlot(line) != SLOT_COUNT then
    s := HitSlot(line);
    cover "second waiter on one chain" block.slot[s].waiters = 1;
    block.slot[s].chain[block.slot[s].waiters] := r;
    block.slot[s].waiters := block.slot[s].waiters + 1;
    block.tracker[r].state := Waiting;
  else
    s := FreeSlot();
    block.slot[s].valid := true;
    block.slot[s].line := line;
    block.slot[s].owner := r;
    block.slot[s].waiters := 0;
    block.tracker[r].state := Reading;
    SendRead(line, s, r);
  end;
end;

ruleset s : Slot do
  rule "block takes read response"
    channel.response[s].present
  ==>
  var
    r : Request;
  begin
    if !block.slot[s].valid then
      error "read response for a free slot";
    end;
    r := block.slot[s].owner;
    if block.tracker[r].state != Reading then
      error "read response that no read expects";
    end;

    if channel.response[s].failed then
      cover "error response wakes a waiter" block.slot[s].waiters > 0;
      block.tracker[r].state := Completing;
      block.tracker[r].status := CompleterAbort;
      block.tracker[r].original := 0;
      Release(s);
    else
      block.tracker[r].state := Writing;
      block.tracker[r].original := channel.response[s].data;
      SendWrite(block.slot[s].line, s, (channel.response[s].data + ADDEND) % VALUE_COUNT, r);
    end;

    undefine channel.response[s];
    channel.response[s].present := false;
  end;

  rule "block takes write acceptance"
    channel.accepted[s]
  ==>
  var
    r : Request;
  begin
    if !block.slot[s].valid then
      error "write acceptance for a free slot";
    end;
    r := block.slot[s].owner;
    if block.tracker[r].state != Writing then
      error "write acceptance that no write expects";
    end;
    channel.accepted[s] := false;
    block.tracker[r].state := Completing;
    block.tracker[r].status := Successful;
    Release(s);
  end;
end;

ruleset r : Request do
  rule "block sends completion"
    block.tracker[r].state = Completing & block.completionCredits > 0
  ==>
  begin
    assert !channel.completion[r].present "second completion for one request";
    channel.completion[r].present := true;
    channel.completion[r].status := block.tracker[r].status;
    channel.completion[r].data := block.tracker[r].original;
    block.completionCredits := block.completionCredits - 1;
    undefine block.tracker[r];
    block.tracker[r].state := Free;
  end;
end;

-- =============================================================================
-- Host port controller
-- =============================================================================

rule "host takes locked read"
  channel.readCount > 0
==>
var
  message : ReadMessage;
begin
  message := channel.read[0];
  for i := 1 to SLOT_COUNT - 1 do
    channel.read[i - 1] := channel.read[i];
  end;
  undefine channel.read[SLOT_COUNT - 1];
  channel.readCount := channel.readCount - 1;

  if host.locked[message.line] then
    error "locked read of a line that is already locked";
  end;
  if host.reading[message.slot].valid then
    error "second read outstanding on one slot";
  end;
  if !HasTurn(message.line, message.request) then
    error "locked read out of arrival order";
  end;

  host.locked[message.line] := true;
  host.lockSlot[message.line] := message.slot;
  host.reading[message.slot].valid := true;
  host.reading[message.slot].line := message.line;
  host.reading[message.slot].request := message.request;
end;

-- An error response leaves the line unlocked and memory unchanged.
ruleset s : Slot; failed : boolean do
  rule "host sends read response"
    host.reading[s].valid
  ==>
  var
    line : Line;
    r    : Request;
  begin
    line := host.reading[s].line;
    r := host.reading[s].request;
    assert !channel.response[s].present "second response on one slot";
    channel.response[s].present := true;
    channel.response[s].failed := failed;
    if failed then
      channel.response[s].data := 0;
      host.locked[line] := false;
      undefine host.lockSlot[line];
      Execute(line, r);
      expected[r].status := CompleterAbort;
      expected[r].data := 0;
    else
      channel.response[s].data := host.memory[line];
    end;
    undefine host.reading[s];
    host.reading[s].valid := false;
  end;
end;

rule "host accepts unlocking write"
  channel.writeCount > 0
==>
var
  message : WriteMessage;
begin
  message := channel.write[0];
  for i := 1 to SLOT_COUNT - 1 do
    channel.write[i - 1] := channel.write[i];
  end;
  undefine channel.write[SLOT_COUNT - 1];
  channel.writeCount := channel.writeCount - 1;

  if !host.locked[message.line] then
    error "write to a line that is not locked";
  end;
  if host.lockSlot[message.line] != message.slot then
    error "write from a slot that does not hold the lock";
  end;

  Execute(message.line, message.request);
  if message.data != (reference[message.line] + ADDEND) % VALUE_COUNT then
    error "written value differs from sequential execution";
  end;
  expected[message.request].status := Successful;
  expected[message.request].data := reference[message.line];
  reference[message.line] := message.data;

  host.memory[message.line] := message.data;
  host.locked[message.line] := false;
  undefine host.lockSlot[message.line];
  channel.accepted[message.slot] := true;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one owner per line"
  forall a : Slot do
    forall b : Slot do
      a != b & block.slot[a].valid & block.slot[b].valid -> block.slot[a].line != block.slot[b].line
    end
  end;

invariant "every held slot has an owner in flight"
  forall s : Slot do
    block.slot[s].valid ->
      block.tracker[block.slot[s].owner].state = Reading |
      block.tracker[block.slot[s].owner].state = Writing
  end;

invariant "host locks only lines that the block holds"
  forall l : Line do
    host.locked[l] -> HitSlot(l) != SLOT_COUNT
  end;

invariant "memory equals sequential execution"
  forall l : Line do
    host.memory[l] = reference[l]
  end;

invariant "request credits in step"
  block.phase = Running ->
    fabric.credits + block.creditsToReturn + block.fifoCount = REQUEST_CREDITS;

invariant "completion credits in step"
  block.completionCredits + CompletionsInFlight() = fabric.granted;

liveness "every request can complete"
  forall r : Request do
    !fabric.sent[r]
  end;
