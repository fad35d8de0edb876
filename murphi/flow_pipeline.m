-- ===========================================================================
-- flow_pipeline.m : flow state engine pipeline, cycle by cycle
-- ===========================================================================

-- ===========================================================================
-- Configuration
-- ===========================================================================
-- Each rule firing is one core clock cycle, counted at age 0 of the
-- operation issued in it, when it reads the rate table. The record table is
-- read in age FRONT, the operand is merged in age MERGE and completed and
-- computed in age COMPUTE, and the result is written in age WRITE. The
-- computed record is ready at the end of age COMPUTE+1, too late for the
-- operation one cycle younger, so the issue rule keeps two operations on
-- one flow out of adjacent cycles. The shadow copy applies every operation
-- whole at issue, in issue order, and every operand and result is compared
-- with it.

-- Refills take the even cycles and sweep SWEEP flow numbers, of which only
-- the first FLOWS are modelled, so that flows 0 and 1 have odd cycles two,
-- four and six apart that are not next to their refills. A head update
-- issues ten cycles after its trigger, which is not a whole sweep, so some
-- land next to the refill of their flow. A refill of a flow that is not
-- modelled is an idle cycle here.

-- The record has a policer part (level, timed, restart) and a queue part
-- (k, head, cached). A refill writes only the policer part. Time is not
-- modelled, so F is reduced to restart, which a rate write sets (F is its
-- issue cycle) and the next head update or re-time clears (F is the new D).
-- In age MERGE the operand takes the policer part of the operations five,
-- four and three cycles older, the queue part of the one four cycles older,
-- and the queue part of the one two cycles older as it leaves its compute.
-- In age COMPUTE it takes the policer part of the one two cycles older.

const
  FLOWS     : 2;
  SWEEP     : 6;
  FRONT     : 3;
  MERGE     : 5;
  COMPUTE   : 6;
  WRITE     : 8;
  SEEN      : 9;
  OLDEST    : 10;
  BURST     : 1;
  CREDITS   : 4;

type
  Flow      : 0..FLOWS-1;
  Age       : 1..OLDEST;
  Rate      : 0..1;
  Level     : 0..BURST;
  Phase     : 0..2*SWEEP-1;
  HeadState : enum { NoHead, Waiting, Scheduled };
  Kind      : enum { Refill, Admission, Commit, Grant, RateWrite,
                     HeadUpdate, Retime };
  TriggerKind : enum { NoTrigger, NewHead, Retrigger };

  PolicerPart : record
    level   : Level;
    timed   : Rate;        -- rate of the head's E and D, defined when Scheduled
    restart : boolean;     -- F set by a rate write, no head timed from it yet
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
    credit  : boolean;     -- holds a sequencer credit until its trigger
    kind    : Kind;
    flow    : Flow;
    rate    : Rate;        -- rate table read at issue, or the new rate
    data    : FlowRecord;  -- record read, ages FRONT+1 to COMPUTE
    result  : FlowRecord;  -- computed record, ages COMPUTE+1 to OLDEST
    trigger : TriggerKind; -- head update asked for, ages COMPUTE+1 to SEEN
    before  : FlowRecord;  -- shadow at issue
    after   : FlowRecord;
  end;

  -- A trigger computed in age COMPUTE+1 reaches the choice of the next
  -- operation one cycle later, which chooses two cycles ahead of age 0,
  -- so it is entered here when its operation is in age SEEN.
  Trigger : record
    flow   : Flow;
    retime : boolean;
  end;

var
  records    : array [Flow] of FlowRecord;
  rate_table : array [Flow] of Rate;
  pipe       : array [Age] of Slot;
  sequencer  : array [0..CREDITS-1] of Trigger;
  seq_count  : 0..CREDITS;
  credits    : 0..CREDITS;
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
    n.p.restart := true;
  case HeadUpdate:
    if n.q.head = Waiting then
      n.q.head := Scheduled;
      n.p.timed := rate;
      n.p.restart := false;
    end;
  case Retime:
    if n.q.head = Scheduled then
      n.p.timed := rate;
      n.p.restart := false;
    end;
  end;
  return n;
end;

-- Rate that an operation applied whole at issue would use
function atomic_rate(kind : Kind; r : FlowRecord; rate : Rate) : Rate;
begin
  return (kind = RateWrite ? rate : r.q.k);
end;

-- Operations that can trigger a head update
function takes_credit(kind : Kind) : boolean;
begin
  return kind = Commit | kind = Grant | kind = RateWrite;
end;

-- Head update that the computed record asks for
function trigger_of(kind : Kind; old : FlowRecord; new : FlowRecord) : TriggerKind;
begin
  if new.q.head = Waiting & old.q.head != Waiting then
    return NewHead;
  elsif kind = RateWrite & new.q.head = Scheduled then
    return Retrigger;
  else
    return NoTrigger;
  end;
end;

procedure push_trigger(f : Flow; retime : boolean);
begin
  assert seq_count < CREDITS "head update sequencer overflow";
  sequencer[seq_count].flow := f;
  sequencer[seq_count].retime := retime;
  seq_count := seq_count + 1;
end;

-- Flow 0 takes every operation. Flow 1 competes for the bypass and the
-- sequencer with admissions and commits, which keeps the run short.
function legal(kind : Kind; f : Flow; r : FlowRecord) : boolean;
begin
  if (kind = RateWrite | kind = Grant) & f != 0 then
    return false;
  end;
  if takes_credit(kind) & credits = CREDITS then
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

-- Flow refilled in the even cycle at phase p, SWEEP when it is not modelled
function refilled(p : Phase) : 0..SWEEP;
begin
  return (p / 2 < FLOWS ? p / 2 : SWEEP);
end;

-- An odd cycle takes no operation on the flow refilled next to it.
function near(f : Flow) : boolean;
begin
  return refilled((phase + 2*SWEEP - 1) % (2*SWEEP)) = f
       | refilled((phase + 1) % (2*SWEEP)) = f;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure clock(issue : Slot);
var operand : FlowRecord;
begin
  -- record read, old data when written in the same cycle
  if pipe[FRONT].valid then
    pipe[FRONT].data := records[pipe[FRONT].flow];
  end;

  -- operand, the operations five to three cycles older, and the queue
  -- part of the one two cycles older
  if pipe[MERGE].valid then
    alias m : pipe[MERGE] do
      if pipe[OLDEST].valid & pipe[OLDEST].flow = m.flow then
        m.data.p := pipe[OLDEST].result.p;
      end;
      if pipe[SEEN].valid & pipe[SEEN].flow = m.flow then
        m.data.p := pipe[SEEN].result.p;
        if pipe[SEEN].queue then
          m.data.q := pipe[SEEN].result.q;
        end;
      end;
      if pipe[WRITE].valid & pipe[WRITE].flow = m.flow then
        m.data.p := pipe[WRITE].result.p;
      end;
      if pipe[COMPUTE+1].valid & pipe[COMPUTE+1].flow = m.flow then
        if pipe[COMPUTE+1].queue then
          m.data.q := pipe[COMPUTE+1].result.q;
        end;
      end;
    end;
  end;

  -- operand, the policer part of the operation two cycles older, and
  -- compute
  if pipe[COMPUTE].valid then
    alias c : pipe[COMPUTE] do
      operand := c.data;
      if pipe[WRITE].valid & pipe[WRITE].flow = c.flow then
        operand.p := pipe[WRITE].result.p;
      end;
      if c.queue then
        assert operand = c.before "operation read a stale record";
        c.result := apply(c.kind, operand, c.rate);
        assert c.result = c.after "operation wrote a result that differs from issue order";
        c.trigger := trigger_of(c.kind, operand, c.result);
      else
        assert operand.p = c.before.p "refill read a stale policer part";
        c.result := apply(c.kind, operand, c.rate);
        assert c.result.p = c.after.p "refill wrote a result that differs from issue order";
        undefine c.result.q;
        c.trigger := NoTrigger;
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

  -- trigger or credit, as the choice two cycles ahead sees it
  if pipe[SEEN].valid then
    if pipe[SEEN].trigger != NoTrigger then
      push_trigger(pipe[SEEN].flow, pipe[SEEN].trigger = Retrigger);
    elsif pipe[SEEN].credit then
      credits := credits - 1;
    end;
    undefine pipe[SEEN].trigger;
    undefine pipe[SEEN].credit;
    undefine pipe[SEEN].queue;
    undefine pipe[SEEN].result.q;
  end;

  -- advance
  for a : Age do
    if OLDEST + 1 - a > 1 then
      pipe[OLDEST + 1 - a] := pipe[OLDEST - a];
    end;
  end;
  pipe[1] := issue;
  phase := (phase + 1) % (2 * SWEEP);
end;

-- Issue reads the rate table. A rate write updates the rate table at issue,
-- so every later operation of the flow sees the new rate in its front stages.
procedure issue_operation(kind : Kind; f : Flow);
var s : Slot;
begin
  undefine s;
  s.valid := true;
  s.queue := kind != Refill;
  s.credit := takes_credit(kind);
  s.kind := kind;
  s.flow := f;
  if kind = RateWrite then
    s.rate := 1 - shadow[f].q.k;
    rate_table[f] := s.rate;
  elsif kind = Refill | kind = HeadUpdate | kind = Retime then
    s.rate := rate_table[f];
  end;
  if s.credit then
    credits := credits + 1;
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
  if refilled(phase) < FLOWS then
    issue_operation(Refill, refilled(phase));
  else
    issue_bubble();
  end;
end;

-- The oldest trigger goes first unless its flow is refilled next to the
-- slot, and then the slot may take another operation.
function head_ready() : boolean;
begin
  return seq_count > 0 & !near(sequencer[0].flow);
end;

rule "head update slot"
  phase % 2 = 1 & head_ready()
==>
var t : Trigger;
begin
  t := sequencer[0];
  for i : 0..CREDITS-1 do
    if i < CREDITS-1 then
      sequencer[i] := sequencer[i+1];
    end;
  end;
  undefine sequencer[CREDITS-1];
  seq_count := seq_count - 1;
  credits := credits - 1;
  issue_operation(t.retime ? Retime : HeadUpdate, t.flow);
end;

ruleset kind : Kind; f : Flow do
  rule "operation slot"
    phase % 2 = 1 & !head_ready() & !near(f) & legal(kind, f, shadow[f])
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
    records[f].p.restart := false;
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
  credits := 0;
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

invariant "credits cover the sequencer"
  seq_count <= credits;
