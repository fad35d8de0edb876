-- ===========================================================================
-- flow_pipeline.m : flow state engine pipeline, cycle by cycle
-- ===========================================================================

-- ===========================================================================
-- Configuration
-- ===========================================================================
-- Each rule firing is one core clock cycle. An operation enters the pipeline
-- (issue, age 0) by reading the rate table, reads the record table FRONT
-- cycles later, computes three cycles after that read and writes four cycles
-- after it. The shadow copy applies every operation whole at issue, in issue
-- order, and every computed operand and result is compared with it.

-- The record has a policer part (level, timed) and a queue part (k, head,
-- cached). A refill writes only the policer part, so the queue part is
-- bypassed only from the operations two and four cycles older, the policer
-- part from all four.

const
  FLOWS     : 2;
  FRONT     : 4;
  COMPUTE   : FRONT + 3;
  WRITE     : FRONT + 4;
  OLDEST    : FRONT + 7;
  BURST     : 1;
  SEQ_DEPTH : 3;

type
  Flow      : 0..FLOWS-1;
  Age       : 1..OLDEST;
  Rate      : 0..1;
  Level     : 0..BURST;
  Phase     : 0..2*FLOWS-1;
  HeadState : enum { NoHead, Waiting, Scheduled };
  Kind      : enum { Refill, Admission, Commit, Grant, RateWrite,
                     HeadUpdate, Retime };

  PolicerPart : record
    level  : Level;
    timed  : Rate;         -- rate of the head's E and D, defined when Scheduled
  end;

  QueuePart : record
    k      : Rate;
    head   : HeadState;
    cached : boolean;      -- one descriptor behind the head
  end;

  FlowRecord : record
    p : PolicerPart;
    q : QueuePart;
  end;

  Slot : record
    valid   : boolean;
    queue   : boolean;     -- writes the queue part, every kind but refill
    kind    : Kind;
    flow    : Flow;
    rate    : Rate;        -- rate table read at issue, or the new rate
    data    : FlowRecord;  -- record read, ages FRONT+1 to COMPUTE
    result  : FlowRecord;  -- computed record, ages WRITE to OLDEST
    before  : FlowRecord;  -- shadow at issue
    after   : FlowRecord;
  end;

  -- A head update can take its slot three cycles after its trigger is
  -- computed, the time the engine needs to choose it.
  Trigger : record
    flow   : Flow;
    retime : boolean;
    wait   : 0..3;
  end;

var
  records    : array [Flow] of FlowRecord;
  rate_table : array [Flow] of Rate;
  pipe       : array [Age] of Slot;
  sequencer  : array [0..SEQ_DEPTH-1] of Trigger;
  seq_count  : 0..SEQ_DEPTH;
  phase      : Phase;
  shadow     : array [Flow] of FlowRecord;

-- ===========================================================================
-- Operations
-- ===========================================================================

-- Effect of one operation on a record, with the rate the pipeline uses.
function apply(kind : Kind; r : FlowRecord; rate : Rate) : FlowRecord;
var n : FlowRecord;
begin
  n := r;
  switch kind
  case Refill:
    if rate > 0 & n.p.level < BURST then
      n.p.level := n.p.level + 1;
    end;
  case Admission:
    if n.p.level > 0 then
      n.p.level := n.p.level - 1;
    end;
  case Commit:
    if n.q.head = NoHead then
      n.q.head := Waiting;
    else
      n.q.cached := true;
    end;
  case Grant:
    undefine n.p.timed;
    if n.q.cached then
      n.q.head := Waiting;
      n.q.cached := false;
    else
      n.q.head := NoHead;
    end;
  case RateWrite:
    n.q.k := rate;
  case HeadUpdate:
    if n.q.head = Waiting then
      n.q.head := Scheduled;
      n.p.timed := rate;
    end;
  case Retime:
    if n.q.head = Scheduled then
      n.p.timed := rate;
    end;
  end;
  return n;
end;

-- Rate that an operation applied whole at issue would use
function atomic_rate(kind : Kind; r : FlowRecord; rate : Rate) : Rate;
begin
  return (kind = RateWrite ? rate : r.q.k);
end;

-- The engine holds one trigger, and a second one may only arrive in the
-- cycle in which the first is chosen.
procedure push_trigger(f : Flow; retime : boolean);
begin
  assert seq_count = 0 | (seq_count = 1 & sequencer[0].wait <= 1)
    "head update sequencer holds two triggers";
  sequencer[seq_count].flow := f;
  sequencer[seq_count].retime := retime;
  sequencer[seq_count].wait := 3;
  seq_count := seq_count + 1;
end;

-- Head updates that the computed record asks for
procedure triggers(kind : Kind; old : FlowRecord; new : FlowRecord; f : Flow);
begin
  if new.q.head = Waiting & old.q.head != Waiting then
    push_trigger(f, false);
  end;
  if kind = RateWrite & new.q.head = Scheduled then
    push_trigger(f, true);
  end;
end;

-- Flow 0 takes every operation. Flow 1 competes for the bypass and the
-- sequencer with admissions and commits, which keeps the run short.
function legal(kind : Kind; f : Flow; r : FlowRecord) : boolean;
begin
  if (kind = RateWrite | kind = Grant) & f != 0 then
    return false;
  end;
  switch kind
  case Commit:
    return !r.q.cached;
  case Grant:
    return r.q.head = Scheduled;
  case Admission, RateWrite:
    return true;
  else
    return false;
  end;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure clock(issue : Slot);
var x : Slot;
    operand : FlowRecord;
begin
  -- record read, old data when written in the same cycle
  if pipe[FRONT].valid then
    pipe[FRONT].data := records[pipe[FRONT].flow];
  end;

  -- compute, the policer part with bypass from the four older operations
  -- and the queue part from those two and four cycles older
  if pipe[COMPUTE].valid then
    alias c : pipe[COMPUTE] do
      operand := c.data;
      if pipe[OLDEST].valid & pipe[OLDEST].flow = c.flow then
        operand.p := pipe[OLDEST].result.p;
        if pipe[OLDEST].queue then
          operand.q := pipe[OLDEST].result.q;
        end;
      end;
      if pipe[WRITE+2].valid & pipe[WRITE+2].flow = c.flow then
        operand.p := pipe[WRITE+2].result.p;
      end;
      if pipe[WRITE+1].valid & pipe[WRITE+1].flow = c.flow then
        operand.p := pipe[WRITE+1].result.p;
        if pipe[WRITE+1].queue then
          operand.q := pipe[WRITE+1].result.q;
        end;
      end;
      if pipe[WRITE].valid & pipe[WRITE].flow = c.flow then
        operand.p := pipe[WRITE].result.p;
      end;
      if c.queue then
        assert operand = c.before "operation read a stale record";
        c.result := apply(c.kind, operand, c.rate);
        assert c.result = c.after "operation wrote a result that differs from issue order";
        triggers(c.kind, operand, c.result, c.flow);
      else
        assert operand.p = c.before.p "refill read a stale policer part";
        c.result := apply(c.kind, operand, c.rate);
        assert c.result.p = c.after.p "refill wrote a result that differs from issue order";
        undefine c.result.q;
      end;
      undefine c.data;
      undefine c.before;
      undefine c.after;
      undefine c.rate;
      undefine c.kind;
    end;
  end;

  -- record write, a refill writes the policer part alone
  if pipe[WRITE].valid then
    if pipe[WRITE].queue then
      records[pipe[WRITE].flow] := pipe[WRITE].result;
    else
      records[pipe[WRITE].flow].p := pipe[WRITE].result.p;
    end;
  end;

  -- advance
  for a : Age do
    if OLDEST + 1 - a > 1 then
      pipe[OLDEST + 1 - a] := pipe[OLDEST - a];
    end;
  end;
  pipe[1] := issue;
  phase := (phase + 1) % (2 * FLOWS);
  for i : 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if sequencer[i].wait > 0 then
        sequencer[i].wait := sequencer[i].wait - 1;
      end;
    end;
  end;
end;

-- Issue reads the rate table. A rate write updates the rate table at issue,
-- so every later operation of the flow sees the new rate in its front stages.
procedure issue_operation(kind : Kind; f : Flow);
var s : Slot;
begin
  s.valid := true;
  s.queue := kind != Refill;
  s.kind := kind;
  s.flow := f;
  if kind = RateWrite then
    s.rate := 1 - shadow[f].q.k;
    rate_table[f] := s.rate;
  elsif kind = Refill | kind = HeadUpdate | kind = Retime then
    s.rate := rate_table[f];
  end;
  s.before := shadow[f];
  s.after := apply(kind, shadow[f], atomic_rate(kind, shadow[f], s.rate));
  shadow[f] := s.after;
  clock(s);
end;

procedure issue_bubble();
var s : Slot;
begin
  undefine s;
  s.valid := false;
  clock(s);
end;

-- ===========================================================================
-- Issue slots
-- ===========================================================================

rule "refill slot"
  phase % 2 = 0
==>
begin
  issue_operation(Refill, phase / 2);
end;

function head_ready() : boolean;
begin
  return seq_count > 0 & sequencer[0].wait = 0;
end;

rule "head update slot"
  phase % 2 = 1 & head_ready()
==>
var t : Trigger;
begin
  t := sequencer[0];
  for i : 0..SEQ_DEPTH-1 do
    if i < SEQ_DEPTH-1 then
      sequencer[i] := sequencer[i+1];
    end;
  end;
  undefine sequencer[SEQ_DEPTH-1];
  seq_count := seq_count - 1;
  issue_operation(t.retime ? Retime : HeadUpdate, t.flow);
end;

ruleset kind : Kind; f : Flow do
  rule "operation slot"
    phase % 2 = 1 & !head_ready() & legal(kind, f, shadow[f])
  ==>
  begin
    issue_operation(kind, f);
  end;
end;

rule "idle slot"
  phase % 2 = 1 & !head_ready()
==>
begin
  issue_bubble();
end;

-- ===========================================================================
-- Start state and properties
-- ===========================================================================

startstate
begin
  for f : Flow do
    records[f].p.level := BURST;
    records[f].q.k := 1;
    records[f].q.head := NoHead;
    undefine records[f].p.timed;
    records[f].q.cached := false;
    rate_table[f] := 1;
  end;
  shadow := records;
  for a : Age do
    undefine pipe[a];
    pipe[a].valid := false;
  end;
  undefine sequencer;
  seq_count := 0;
  phase := 0;
end;

function in_flight(f : Flow) : boolean;
begin
  for a : Age do
    if a <= WRITE then
      if pipe[a].valid & pipe[a].flow = f then
        return true;
      end;
    end;
  end;
  return false;
end;

invariant "written record equals the issue-order record"
  forall f : Flow do
    in_flight(f) | records[f] = shadow[f]
  end;

invariant "rate table equals the issue-order rate"
  forall f : Flow do
    rate_table[f] = shadow[f].q.k
  end;
