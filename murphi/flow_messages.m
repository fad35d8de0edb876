-- ===========================================================================
-- flow_messages.m : flow state protocol message model
-- ===========================================================================

-- ===========================================================================
-- Configuration
-- ===========================================================================
-- Two flows towards one port. Flow 0 is offered FRAMES frames and takes the
-- host writes and the descriptor error, and flow 1 is offered OTHER frames
-- that compete for the shared FIFOs and grants. Frames are one or two data
-- words behind their descriptor word. A token is the cost of one data word,
-- and time is abstract, so the scheduler may grant a released head at any
-- moment. One descriptor is held behind the head instead of two, which keeps
-- the run under five minutes and exercises the same fetch rules.

const
  FLOWS       : 2;
  FRAMES      : 4;
  OTHER       : 1;
  CACHE       : 1;
  RING        : 6;
  BURST       : 2;
  RATE_MAX    : 1;
  PORT_MAX    : 2;
  HOST_OPS    : 2;
  QM_DEPTH    : 4;
  ACK_DEPTH   : 1;
  LINK_DEPTH  : 1;
  HD_DEPTH    : 3;
  SEQ_DEPTH   : 4;
  OUTSTANDING : 2;

type
  Flow      : 0..FLOWS-1;
  Seq       : 0..FRAMES-1;
  Count     : 0..FRAMES;
  Size      : 1..2;
  Addr      : 0..RING-1;
  Words     : 0..RING;
  Level     : 0..BURST;
  Rate      : 0..RATE_MAX;
  PortRate  : 0..FLOWS*RATE_MAX;
  HeadState : enum { NoHead, Waiting, Scheduled };
  Fate      : enum { Unborn, Admitted, Written, Acked, Lost, Committed, Granted,
                     Delivered, Discarded, Dropped };

  Desc : record
    size : Size;
    seq  : Seq;
  end;

  FlowRecord : record
    k           : Rate;
    level       : Level;
    stopped     : boolean;
    head        : HeadState;
    head_desc   : Desc;
    cache       : array [0..CACHE-1] of Desc;
    cache_count : 0..CACHE;
    frames      : Count;
    pending     : Count;
    used        : Words;
    write_ptr   : Addr;
    read_ptr    : Addr;
    fetch_ptr   : Addr;
    fetching    : boolean;
  end;

  CommandKind : enum { FrameWrite, FrameRead, FetchOnly };

  Command : record
    kind       : CommandKind;
    flow       : Flow;
    desc       : Desc;
    addr       : Addr;
    fetch      : boolean;
    fetch_addr : Addr;
  end;

  Message : record
    flow    : Flow;
    desc    : Desc;
    bad     : boolean;
    failure : boolean;     -- a fill that fails a frame whose write was lost
  end;

  HeadKind : enum { NewHead, Retime };

  HeadUpdate : record
    flow : Flow;
    kind : HeadKind;
  end;

  HeadMessage : record
    flow : Flow;
    kind : HeadKind;
    seq  : Seq;
    k    : Rate;
  end;

  Grant : record
    flow : Flow;
    seq  : Seq;
  end;

  Entry : record
    valid : boolean;
    seq   : Seq;
    k     : Rate;
  end;

var
  -- flow state engine
  fse          : array [Flow] of FlowRecord;
  port_rate    : PortRate;
  sequencer    : array [0..SEQ_DEPTH-1] of HeadUpdate;
  seq_count    : 0..SEQ_DEPTH;
  interrupt    : boolean;
  discarded    : array [Flow] of Count;

  -- queue manager and SRAM
  qm_queue     : array [0..QM_DEPTH-1] of Command;
  qm_count     : 0..QM_DEPTH;
  ack_queue    : array [0..ACK_DEPTH-1] of Message;
  ack_count    : 0..ACK_DEPTH;
  commits      : array [0..LINK_DEPTH-1] of Message;
  commit_count : 0..LINK_DEPTH;
  fills        : array [0..LINK_DEPTH-1] of Message;
  fill_count   : 0..LINK_DEPTH;

  -- scheduler
  heads        : array [0..HD_DEPTH-1] of HeadMessage;
  head_count   : 0..HD_DEPTH;
  grants       : array [0..LINK_DEPTH-1] of Grant;
  grant_count  : 0..LINK_DEPTH;
  entry        : array [Flow] of Entry;
  outstanding  : 0..OUTSTANDING;

  -- ingress, host and observers
  offered      : array [Flow] of Count;
  host_ops     : 0..HOST_OPS;
  fate         : array [Flow] of array [Seq] of Fate;
  location     : array [Flow] of array [Seq] of Addr;
  length       : array [Flow] of array [Seq] of Size;
  error_flow   : Flow;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function offer_limit(f : Flow) : Count;
begin
  return (f = 0 ? FRAMES : OTHER);
end;

function words(s : Size) : Words;
begin
  return 1 + s;
end;

function advance(a : Addr; n : Words) : Addr;
begin
  return (a + n) % RING;
end;

function on_chip(r : FlowRecord) : Count;
begin
  return (r.head = NoHead ? 0 : 1) + r.cache_count;
end;

function in_sram(r : FlowRecord) : Count;
begin
  return r.frames - on_chip(r) - (r.fetching ? 1 : 0);
end;

function room(r : FlowRecord) : boolean;
begin
  return on_chip(r) < 1 + CACHE;
end;

function settled(f : Flow; s : Seq) : boolean;
begin
  return fate[f][s] = Delivered | fate[f][s] = Discarded | fate[f][s] = Dropped;
end;

function live(f : Flow; s : Seq) : boolean;
begin
  return fate[f][s] = Admitted | fate[f][s] = Written | fate[f][s] = Acked
       | fate[f][s] = Lost | fate[f][s] = Committed | fate[f][s] = Granted;
end;

-- Live frame whose words cover address a, FRAMES when none
function covering(f : Flow; a : Addr) : Count;
begin
  for s : Seq do
    if live(f, s) then
      if (a + RING - location[f][s]) % RING < words(length[f][s]) then
        return s;
      end;
    end;
  end;
  return FRAMES;
end;

-- Oldest committed frame whose descriptor is not on chip, FRAMES when none
function oldest_off_chip(f : Flow) : Count;
var chip : boolean;
begin
  for s : Seq do
    if fate[f][s] = Committed then
      chip := fse[f].head != NoHead & fse[f].head_desc.seq = s;
      for i : 0..CACHE-1 do
        if i < fse[f].cache_count then
          chip := chip | fse[f].cache[i].seq = s;
        end;
      end;
      if !chip then
        return s;
      end;
    end;
  end;
  return FRAMES;
end;

function committed_frames(f : Flow) : Count;
var n : Count;
begin
  n := 0;
  for s : Seq do
    if fate[f][s] = Committed then n := n + 1; end;
  end;
  return n;
end;

-- Head update or re-time queued for the flow, or a head on its way
function retime_due(f : Flow) : boolean;
begin
  for i : 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if sequencer[i].flow = f then return true; end;
    end;
  end;
  for i : 0..HD_DEPTH-1 do
    if i < head_count then
      if heads[i].flow = f then return true; end;
    end;
  end;
  return false;
end;

-- ===========================================================================
-- Channels
-- ===========================================================================

procedure push_command(c : Command);
begin
  assert qm_count < QM_DEPTH "queue manager command FIFO overflow";
  qm_queue[qm_count] := c;
  qm_count := qm_count + 1;
end;

procedure pop_command();
begin
  for i : 0..QM_DEPTH-1 do
    if i < QM_DEPTH-1 then
      qm_queue[i] := qm_queue[i+1];
    end;
  end;
  undefine qm_queue[QM_DEPTH-1];
  qm_count := qm_count - 1;
end;

procedure push_fill(m : Message);
begin
  assert fill_count < LINK_DEPTH "descriptor fill FIFO overflow";
  fills[fill_count] := m;
  fill_count := fill_count + 1;
end;

procedure push_head_update(f : Flow; kind : HeadKind);
begin
  assert seq_count < SEQ_DEPTH "head update sequencer overflow";
  sequencer[seq_count].flow := f;
  sequencer[seq_count].kind := kind;
  seq_count := seq_count + 1;
end;

procedure push_head(f : Flow; kind : HeadKind; s : Seq; k : Rate);
begin
  assert head_count < HD_DEPTH "head FIFO overflow";
  heads[head_count].flow := f;
  heads[head_count].kind := kind;
  heads[head_count].seq := s;
  heads[head_count].k := k;
  head_count := head_count + 1;
end;

-- ===========================================================================
-- Flow state engine
-- ===========================================================================

-- Taking a grant voids the heads of its flow that are still on their way,
-- in the engine's output stages or the scheduler's input FIFO, because the
-- engine sent them before the grant.
procedure void_heads(f : Flow);
var n : 0..HD_DEPTH;
begin
  n := 0;
  for i : 0..HD_DEPTH-1 do
    if i < head_count then
      if heads[i].flow != f then
        heads[n] := heads[i];
        n := n + 1;
      end;
    end;
  end;
  for i : 0..HD_DEPTH-1 do
    if i >= n then
      undefine heads[i];
    end;
  end;
  head_count := n;
end;

procedure install(f : Flow; d : Desc);
begin
  assert oldest_off_chip(f) = d.seq "descriptor installed out of order";
  alias r : fse[f] do
    if r.head = NoHead then
      r.head := Waiting;
      r.head_desc := d;
      push_head_update(f, NewHead);
    else
      assert r.cache_count < CACHE "descriptor cache overflow";
      r.cache[r.cache_count] := d;
      r.cache_count := r.cache_count + 1;
    end;
  end;
end;

procedure fetch_next(f : Flow; with_read : boolean; var c : Command);
begin
  alias r : fse[f] do
    if !r.stopped & !r.fetching & in_sram(r) > 0 & room(r) then
      r.fetching := true;
      c.fetch := true;
      c.fetch_addr := r.fetch_ptr;
      if !with_read then
        c.kind := FetchOnly;
        c.flow := f;
        push_command(c);
      end;
    end;
  end;
end;

-- Committed frames are discarded except a head that the scheduler holds,
-- because a grant for it may already be on its way.
procedure stop(f : Flow);
var kept : Count;
    lost : Count;
begin
  alias r : fse[f] do
    kept := (r.head = Scheduled ? 1 : 0);
    lost := 0;
    for s : Seq do
      if fate[f][s] = Committed then
        if kept = 0 | r.head_desc.seq != s then
          fate[f][s] := Discarded;
          lost := lost + 1;
        end;
      end;
    end;
    assert lost = r.frames - kept "discard count differs from the queued frames";
    discarded[f] := discarded[f] + lost;
    r.frames := kept;
    r.cache_count := 0;
    undefine r.cache;
    if r.head = Waiting then
      r.head := NoHead;
      undefine r.head_desc;
    end;
    r.stopped := true;
    interrupt := true;
  end;
end;

-- Flow 1 starts with a full bucket and needs no refill.
rule "refill"
  fse[0].k > 0 & fse[0].level < BURST
==>
begin
  alias r : fse[0] do
    r.level := (r.level + r.k > BURST ? BURST : r.level + r.k);
  end;
end;

ruleset f : Flow; s : Size do
  rule "admission"
    offered[f] < offer_limit(f) & qm_count < QM_DEPTH
  ==>
  var n : Seq;
      c : Command;
  begin
    n := offered[f];
    offered[f] := offered[f] + 1;
    alias r : fse[f] do
      if r.stopped | r.k = 0 | r.level < s | r.used + words(s) > RING then
        fate[f][n] := Dropped;
      else
        r.level := r.level - s;
        r.used := r.used + words(s);
        r.pending := r.pending + 1;
        fate[f][n] := Admitted;
        location[f][n] := r.write_ptr;
        length[f][n] := s;
        c.kind := FrameWrite;
        c.flow := f;
        c.desc.size := s;
        c.desc.seq := n;
        c.addr := r.write_ptr;
        c.fetch := false;
        push_command(c);
        r.write_ptr := advance(r.write_ptr, words(s));
      end;
    end;
  end;
end;

rule "commit"
  commit_count > 0
==>
var f : Flow;
    d : Desc;
begin
  f := commits[0].flow;
  d := commits[0].desc;
  for i : 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH-1 then
      commits[i] := commits[i+1];
    end;
  end;
  undefine commits[LINK_DEPTH-1];
  commit_count := commit_count - 1;

  assert fate[f][d.seq] = Acked | fate[f][d.seq] = Lost "commit before the write acknowledge";
  alias r : fse[f] do
    assert r.pending > 0 "commit without a pending admission";
    r.pending := r.pending - 1;
    if r.stopped then
      fate[f][d.seq] := Discarded;
      discarded[f] := discarded[f] + 1;
    else
      assert fate[f][d.seq] != Lost "partly written frame committed";
      fate[f][d.seq] := Committed;
      if r.frames = on_chip(r) & room(r) then
        install(f, d);
        r.fetch_ptr := advance(r.fetch_ptr, words(d.size));
      end;
      r.frames := r.frames + 1;
    end;
  end;
end;

rule "grant"
  grant_count > 0 & qm_count < QM_DEPTH
==>
var f : Flow;
    g : Grant;
    c : Command;
begin
  g := grants[0];
  f := g.flow;
  for i : 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH-1 then
      grants[i] := grants[i+1];
    end;
  end;
  undefine grants[LINK_DEPTH-1];
  grant_count := grant_count - 1;

  alias r : fse[f] do
    assert r.head = Scheduled "grant for a flow without a scheduled head";
    assert r.head_desc.seq = g.seq "grant for a head that has already left";
    assert fate[f][g.seq] = Committed "grant of an uncommitted frame";
    fate[f][g.seq] := Granted;
    void_heads(f);
    c.kind := FrameRead;
    c.flow := f;
    c.desc := r.head_desc;
    c.addr := r.read_ptr;
    c.fetch := false;
    r.used := r.used - words(r.head_desc.size);
    r.read_ptr := advance(r.read_ptr, words(r.head_desc.size));
    r.frames := r.frames - 1;
    if r.cache_count > 0 then
      r.head := Waiting;
      r.head_desc := r.cache[0];
      for i : 0..CACHE-1 do
        if i < CACHE-1 then
          r.cache[i] := r.cache[i+1];
        end;
      end;
      undefine r.cache[CACHE-1];
      r.cache_count := r.cache_count - 1;
      push_head_update(f, NewHead);
    else
      r.head := NoHead;
      undefine r.head_desc;
    end;
    fetch_next(f, true, c);
    push_command(c);
  end;
end;

rule "descriptor fill"
  fill_count > 0 & qm_count < QM_DEPTH
  & (!fills[0].failure | commit_count < LINK_DEPTH)
==>
var f : Flow;
    m : Message;
    c : Command;
begin
  m := fills[0];
  f := m.flow;
  for i : 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH-1 then
      fills[i] := fills[i+1];
    end;
  end;
  undefine fills[LINK_DEPTH-1];
  fill_count := fill_count - 1;

  -- A bad fill stops the flow whether or not a fetch is outstanding, and
  -- it is taken as the answer to one that is.
  alias r : fse[f] do
    if m.bad then
      r.fetching := false;
      if !r.stopped then
        stop(f);
      end;
    elsif r.stopped then
      r.fetching := false;
    else
      assert r.fetching "descriptor fill without a fetch";
      r.fetching := false;
      r.fetch_ptr := advance(r.fetch_ptr, words(m.desc.size));
      install(f, m.desc);
      undefine c;
      fetch_next(f, false, c);
    end;
  end;

  -- the queue manager commits the failed frame once its fill is taken
  if m.failure then
    commits[commit_count].flow := f;
    commits[commit_count].desc := m.desc;
    commit_count := commit_count + 1;
  end;
end;

rule "head update"
  seq_count > 0 & head_count < HD_DEPTH
==>
var u : HeadUpdate;
begin
  u := sequencer[0];
  for i : 0..SEQ_DEPTH-1 do
    if i < SEQ_DEPTH-1 then
      sequencer[i] := sequencer[i+1];
    end;
  end;
  undefine sequencer[SEQ_DEPTH-1];
  seq_count := seq_count - 1;

  alias r : fse[u.flow] do
    if u.kind = NewHead & r.head = Waiting then
      r.head := Scheduled;
      push_head(u.flow, NewHead, r.head_desc.seq, r.k);
    elsif u.kind = Retime & r.head = Scheduled then
      push_head(u.flow, Retime, r.head_desc.seq, r.k);
    end;
  end;
end;

-- ===========================================================================
-- Host
-- ===========================================================================

ruleset k : Rate do
  rule "rate write"
    host_ops < HOST_OPS & k != fse[0].k
    & port_rate - fse[0].k + k <= PORT_MAX
  ==>
  begin
    host_ops := host_ops + 1;
    alias r : fse[0] do
      port_rate := port_rate - r.k + k;
      r.k := k;
      if r.head = Scheduled then
        push_head_update(0, Retime);
      end;
    end;
  end;
end;

-- A clear is refused while frames or pending is not zero, because the ring
-- is rebuilt empty from offset zero.
rule "clear stopped"
  host_ops < HOST_OPS & fse[0].stopped
==>
begin
  host_ops := host_ops + 1;
  alias r : fse[0] do
    if r.frames = 0 & r.pending = 0 then
      r.stopped := false;
      r.used := 0;
      r.write_ptr := 0;
      r.read_ptr := 0;
      r.fetch_ptr := 0;
    end;
  end;
end;

-- ===========================================================================
-- Queue manager and SRAM
-- ===========================================================================

-- At most one descriptor read in the run is uncorrectable.
ruleset failing : boolean do
rule "queue manager"
  qm_count > 0
  & (qm_queue[0].kind != FrameWrite | ack_count < ACK_DEPTH)
  & (!(qm_queue[0].fetch | qm_queue[0].kind = FetchOnly) | fill_count < LINK_DEPTH)
  & (!failing | (isundefined(error_flow) & qm_queue[0].flow = 0
               & (qm_queue[0].fetch | qm_queue[0].kind = FetchOnly)))
==>
var c : Command;
    s : Count;
    m : Message;
begin
  c := qm_queue[0];
  pop_command();

  if c.kind = FrameWrite then
    for w : 0..RING-1 do
      if w < words(c.desc.size) then
        s := covering(c.flow, advance(c.addr, w));
        assert s = c.desc.seq "write over a live frame";
      end;
    end;
    fate[c.flow][c.desc.seq] := Written;
    ack_queue[ack_count].flow := c.flow;
    ack_queue[ack_count].desc := c.desc;
    ack_count := ack_count + 1;
  end;

  if c.kind = FrameRead then
    s := covering(c.flow, c.addr);
    assert s < FRAMES "read of a region that holds no frame";
    assert fate[c.flow][s] = Granted "read of a frame that was not granted";
    assert location[c.flow][s] = c.addr "read from inside a frame";
    assert length[c.flow][s] = c.desc.size & s = c.desc.seq "read of the wrong frame";
    for earlier : Seq do
      if earlier < s then
        assert settled(c.flow, earlier) "frame delivered out of order";
      end;
    end;
    fate[c.flow][s] := Delivered;
    assert outstanding > 0 "frame started without a grant";
    outstanding := outstanding - 1;
  end;

  if c.fetch | c.kind = FetchOnly then
    m.flow := c.flow;
    s := covering(c.flow, c.fetch_addr);
    if s < FRAMES then
      if fate[c.flow][s] = Committed & location[c.flow][s] = c.fetch_addr
         & !failing then
        m.desc.size := length[c.flow][s];
        m.desc.seq := s;
        m.bad := false;
      else
        m.bad := true;
      end;
    else
      m.bad := true;
    end;
    if failing then
      error_flow := c.flow;
    end;
    m.failure := false;
    push_fill(m);
  end;
end;
end;

procedure pop_ack();
begin
  for i : 0..ACK_DEPTH-1 do
    if i < ACK_DEPTH-1 then
      ack_queue[i] := ack_queue[i+1];
    end;
  end;
  undefine ack_queue[ACK_DEPTH-1];
  ack_count := ack_count - 1;
end;

-- Commits leave in admission order, so no acknowledge passes a failed frame
-- whose fill is still on its way.
rule "write acknowledge"
  ack_count > 0 & commit_count < LINK_DEPTH & !(fill_count > 0 & fills[0].failure)
==>
begin
  fate[ack_queue[0].flow][ack_queue[0].desc.seq] := Acked;
  commits[commit_count] := ack_queue[0];
  commit_count := commit_count + 1;
  pop_ack();
end;

-- A reset of the SRAM domain alone loses the acknowledge of a write. The
-- queue manager fails the frame with a bad fill for its flow, and commits
-- it after the engine has taken the fill. It counts as the run's one error.
rule "write lost"
  ack_count > 0 & fill_count < LINK_DEPTH & isundefined(error_flow)
==>
var m : Message;
begin
  m := ack_queue[0];
  fate[m.flow][m.desc.seq] := Lost;
  error_flow := m.flow;
  m.bad := true;
  m.failure := true;
  push_fill(m);
  pop_ack();
end;

-- ===========================================================================
-- Scheduler
-- ===========================================================================

rule "scheduler head"
  head_count > 0
==>
var h : HeadMessage;
begin
  h := heads[0];
  for i : 0..HD_DEPTH-1 do
    if i < HD_DEPTH-1 then
      heads[i] := heads[i+1];
    end;
  end;
  undefine heads[HD_DEPTH-1];
  head_count := head_count - 1;

  -- A head of a flow whose grant waits for the engine is dropped, for the
  -- same reason as a voided one.
  if !exists i : 0..LINK_DEPTH-1 do i < grant_count & grants[i].flow = h.flow end then
    alias e : entry[h.flow] do
      assert h.kind = Retime | !e.valid "new head for a flow that already has one";
      e.valid := true;
      e.seq := h.seq;
      e.k := h.k;
    end;
  end;
end;

ruleset f : Flow do
  rule "scheduler grant"
    entry[f].valid & outstanding < OUTSTANDING & grant_count < LINK_DEPTH
  ==>
  begin
    assert entry[f].k = fse[f].k | retime_due(f) "head timed at a stale rate";
    grants[grant_count].flow := f;
    grants[grant_count].seq := entry[f].seq;
    grant_count := grant_count + 1;
    outstanding := outstanding + 1;
    entry[f].valid := false;
    undefine entry[f].seq;
    undefine entry[f].k;
  end;
end;

-- ===========================================================================
-- Start state and properties
-- ===========================================================================

startstate
begin
  undefine fse;
  for f : Flow do
    alias r : fse[f] do
      r.k := 1;
      r.level := BURST;
      r.stopped := false;
      r.head := NoHead;
      r.cache_count := 0;
      r.frames := 0;
      r.pending := 0;
      r.used := 0;
      r.write_ptr := 0;
      r.read_ptr := 0;
      r.fetch_ptr := 0;
      r.fetching := false;
    end;
    discarded[f] := 0;
    offered[f] := 0;
    entry[f].valid := false;
    undefine entry[f].seq;
    undefine entry[f].k;
    for s : Seq do
      fate[f][s] := Unborn;
    end;
  end;
  port_rate := FLOWS;
  interrupt := false;
  undefine sequencer;
  seq_count := 0;
  undefine qm_queue;
  qm_count := 0;
  undefine ack_queue;
  ack_count := 0;
  undefine commits;
  commit_count := 0;
  undefine fills;
  fill_count := 0;
  undefine heads;
  head_count := 0;
  undefine grants;
  grant_count := 0;
  outstanding := 0;
  host_ops := 0;
  undefine location;
  undefine length;
  undefine error_flow;
end;

function all_settled() : boolean;
begin
  for f : Flow do
    if offered[f] < offer_limit(f) then return false; end;
    for s : Seq do
      if s < offered[f] & !settled(f, s) then return false; end;
    end;
  end;
  return true;
end;

-- Nothing further happens once every frame has a fate.
rule "quiescent"
  all_settled()
==>
begin
end;

invariant "port rate is the sum of its flows"
  port_rate = fse[0].k + fse[1].k & port_rate <= PORT_MAX;

invariant "queued frames match the engine's count"
  forall f : Flow do
    fse[f].frames = committed_frames(f)
  end;

invariant "fetch chain never stalls"
  forall f : Flow do
    fse[f].stopped | fse[f].fetching | !room(fse[f]) | in_sram(fse[f]) = 0
  end;

invariant "frames are discarded only after a descriptor error"
  forall f : Flow do
    discarded[f] = 0 | (!isundefined(error_flow) & error_flow = f & interrupt)
  end;

liveness "every frame is delivered, dropped or discarded"
  all_settled();
