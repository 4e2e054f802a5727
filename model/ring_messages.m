-- ============================================================================
-- ring_messages.m  Ring retry, ordering and fairness message model
-- ============================================================================

-- Node 0 and node 1 stream class-0 writes to node 2. Node 0 is upstream of
-- node 1 and saturates the link that node 1 must insert into, so node 1 is the
-- starved node. Node 0 holds CONTROL.SCRUB. One tick moves every link by one
-- unit, where a unit is a packet with the idle that follows it, or a lone idle.

const
  NODE_COUNT     : 3;
  ABSENT_NODE    : 3;    -- a target field that names no member
  TARGET_NODE    : 2;
  SCRUB_NODE     : 0;
  SEQ_COUNT      : 8;    -- sequence numbers per class, fairness scenario
  FAULT_SEQS     : 4;    -- sequence numbers per class, fault scenario
  WINDOW         : 4;    -- retry-store slots of node 0, at most SEQ_COUNT / 2
  STARVED_WINDOW : 2;    -- retry-store slots of node 1
  GHOST_COUNT    : 9;    -- payload identities, more than twice WINDOW
  FAULT_GHOSTS   : 5;
  ACK_BATCH      : 2;    -- accepted packets that force an acknowledgement echo
  RETRY_LIMIT    : 1;
  FAIR_WAIT      : 1;    -- ticks before a waiting node clears GO
  RING_TURN      : 4;    -- ticks GO is forced high after a starved send
  WAIT_MAX       : 3;
  OVERTAKE_LIMIT : 5;    -- new packets of node 0 that may pass a waiting node 1
  HOP_LIMIT      : 6;    -- two laps of the ring
  FAULT_WINDOW   : 2;    -- retry-store slots of node 0 in the fault scenario
  FAULT_LIMIT    : 3;    -- faults in one run of the fault scenario
  FAIR_FAULTS    : 1;    -- faults in one run of the fairness scenario

type
  NodeId     : 0..NODE_COUNT-1;
  TargetId   : 0..NODE_COUNT;
  SourceId   : 0..1;
  Seq        : 0..SEQ_COUNT-1;
  Ghost      : 0..GHOST_COUNT-1;
  Count      : 0..WINDOW;
  UnitKind   : enum { GAP, PACKET };
  Command    : enum { WRITE, ECHO_ACK, ECHO_BUSY, ECHO_RETRY, RESET_NOTICE, ECHO_RESYNC };
  EchoKind   : enum { NO_ECHO, BUSY_ECHO, RETRY_ECHO };
  Handshake  : enum { SYNCED, NOTICE_DUE, NOTICE_SENT };
  Scenario   : enum { FAIRNESS, FAULTS };

  Unit : record
    kind     : UnitKind;
    go       : boolean;
    target   : TargetId;
    source   : NodeId;
    command  : Command;
    seq      : Seq;
    ghost    : Ghost;
    crc_good : boolean;
    passed   : boolean;
    hops     : 0..HOP_LIMIT+1;
  end;

  -- retry store and fairness state of a source, toward node 2, class 0
  Sender : record
    base_seq    : Seq;
    base_ghost  : Ghost;
    held        : Count;
    sent        : Count;    -- held packets sent since the resend point
    resend      : Count;    -- resend point, relative to the oldest held packet
    tries       : 0..RETRY_LIMIT;
    backoff     : boolean;
    resync_owed : boolean;
    restart     : Handshake;  -- own restart of the pair after a retry limit
    wait        : 0..WAIT_MAX;
    turn        : 0..RING_TURN;
    overtaken   : 0..OVERTAKE_LIMIT+1;
  end;

  -- sequence checker and echo state of node 2, per source
  Receiver : record
    expected    : Seq;
    dropping    : boolean;
    owed        : 0..ACK_BATCH;
    ack_now     : boolean;
    echo        : EchoKind;
    echo_seq    : Seq;
    handshake   : Handshake;
    resync_owed : boolean;
    next_ghost  : Ghost;    -- next payload the host may see
    delivered   : boolean;  -- a payload reached the host on the last tick
  end;

var
  scenario     : Scenario;
  link         : array [NodeId] of Unit;     -- unit leaving node i toward node i+1
  bypass       : array [NodeId] of Unit;     -- one-unit bypass backlog
  sender       : array [SourceId] of Sender;
  receiver     : array [SourceId] of Receiver;
  queue_full   : boolean;
  echo_turn    : SourceId;
  faults       : 0..FAULT_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function SeqModulus() : Seq;
begin
  if scenario = FAULTS then
    return FAULT_SEQS;
  end;
  return SEQ_COUNT;
end;

function GhostModulus() : Ghost;
begin
  if scenario = FAULTS then
    return FAULT_GHOSTS;
  end;
  return GHOST_COUNT;
end;

function SeqAdd(a : Seq; b : 0..SEQ_COUNT) : Seq;
begin
  return (a + b) % SeqModulus();
end;

function SeqDiff(a : Seq; b : Seq) : Seq;
begin
  return (a + SeqModulus() - b) % SeqModulus();
end;

function GhostAdd(a : Ghost; b : 0..GHOST_COUNT) : Ghost;
begin
  return (a + b) % GhostModulus();
end;

function GhostDiff(a : Ghost; b : Ghost) : Ghost;
begin
  return (a + GhostModulus() - b) % GhostModulus();
end;

procedure ClearUnit(var unit : Unit; go : boolean);
begin
  undefine unit;
  unit.kind := GAP;
  unit.go := go;
end;

procedure MakePacket(var unit : Unit; target : TargetId; source : NodeId;
                     command : Command; seq : Seq);
begin
  undefine unit;
  unit.kind := PACKET;
  unit.go := true;
  unit.target := target;
  unit.source := source;
  unit.command := command;
  unit.seq := seq;
  unit.crc_good := true;
  unit.passed := false;
  unit.hops := 0;
end;

-- ----------------------------------------------------------------------------
-- Source side
-- ----------------------------------------------------------------------------

procedure FreeUpTo(s : SourceId; index : Count);
begin
  -- index is the number of oldest held packets that are acknowledged
  sender[s].base_seq := SeqAdd(sender[s].base_seq, index);
  sender[s].base_ghost := GhostAdd(sender[s].base_ghost, index);
  sender[s].held := sender[s].held - index;
  if sender[s].sent > index then
    sender[s].sent := sender[s].sent - index;
  else
    sender[s].sent := 0;
  end;
  if sender[s].resend > index then
    sender[s].resend := sender[s].resend - index;
  else
    sender[s].resend := 0;
  end;
  sender[s].tries := 0;
end;

-- resend from a held packet, or give up on the pair at the retry limit
procedure Retry(s : SourceId; index : Count; timer : boolean);
begin
  if sender[s].tries < RETRY_LIMIT then
    sender[s].tries := sender[s].tries + 1;
    sender[s].sent := index;
    sender[s].resend := index;
  elsif !timer then
    -- A busy echo at the limit stops resending and leaves the drop to the
    -- retry timer, by which time no copy of the packets is in the ring.
    sender[s].sent := sender[s].held;
    sender[s].resend := sender[s].held;
  else
    -- Drop every held packet, report each lost and restart the pair,
    -- because a single dropped number would leave the target in a gap.
    receiver[s].next_ghost := GhostAdd(sender[s].base_ghost, sender[s].held);
    FreeUpTo(s, sender[s].held);
    sender[s].base_seq := 0;
    sender[s].backoff := false;
    sender[s].restart := NOTICE_DUE;
  end;
end;

procedure SenderReceive(s : SourceId; unit : Unit);
var
  index : Seq;
begin
  -- every packet that reaches a source comes from node 2
  assert unit.source = TARGET_NODE "source got a packet from a non-target";
  switch unit.command
  case ECHO_ACK:
    index := SeqDiff(unit.seq, sender[s].base_seq);
    if index < sender[s].held then
      FreeUpTo(s, index + 1);
    end;

  case ECHO_BUSY:
    index := SeqDiff(unit.seq, sender[s].base_seq);
    if index < sender[s].held then
      sender[s].backoff := true;
      Retry(s, index, false);
    end;

  case ECHO_RETRY:
    index := SeqDiff(unit.seq, sender[s].base_seq);
    if index < sender[s].held & index >= sender[s].resend then
      sender[s].sent := index;
      sender[s].resend := index;
    end;

  case ECHO_RESYNC:
    if sender[s].restart = NOTICE_SENT then
      sender[s].restart := SYNCED;
    end;

  case RESET_NOTICE:
    -- restart numbering and hold the packets still unacknowledged
    sender[s].base_seq := 0;
    sender[s].sent := 0;
    sender[s].resend := 0;
    sender[s].tries := 0;
    sender[s].backoff := false;
    sender[s].resync_owed := true;
    receiver[s].next_ghost := sender[s].base_ghost;

  else
    error "source got an unexpected command";
  end;
end;

-- ----------------------------------------------------------------------------
-- Target side
-- ----------------------------------------------------------------------------

procedure Deliver(s : SourceId; ghost : Ghost);
begin
  assert receiver[s].handshake = SYNCED "delivery from a peer before its resync";
  assert ghost = receiver[s].next_ghost "delivery out of order or duplicated";
  receiver[s].next_ghost := GhostAdd(ghost, 1);
  receiver[s].delivered := true;
end;

-- Node 0 stands for every upstream source, so in the fairness scenario it
-- is acknowledged packet by packet and can fill its link.
function AckBatch(s : SourceId) : 1..ACK_BATCH;
begin
  if scenario = FAIRNESS & s = 0 then
    return 1;
  end;
  return ACK_BATCH;
end;

procedure TargetReceive(unit : Unit);
var
  s     : SourceId;
  n     : Seq;
  e     : Seq;
  ahead : Seq;
begin
  assert unit.source != TARGET_NODE "target got its own packet";
  s := unit.source;
  switch unit.command
  case WRITE:
    -- a peer's numbering is stale until its resync arrives
    if receiver[s].handshake != SYNCED then
      return;
    end;
    n := unit.seq;
    e := receiver[s].expected;
    ahead := SeqDiff(n, e);
    if ahead = 0 then
      if queue_full then
        receiver[s].echo := BUSY_ECHO;
        receiver[s].echo_seq := n;
      else
        Deliver(s, unit.ghost);
        receiver[s].expected := SeqAdd(e, 1);
        receiver[s].dropping := false;
        if receiver[s].owed < ACK_BATCH then
          receiver[s].owed := receiver[s].owed + 1;
        end;
        if receiver[s].owed >= AckBatch(s) then
          receiver[s].ack_now := true;
        end;
      end;
    elsif ahead < SeqModulus() / 2 then
      -- gap: one retry-from, then drop until the missing packet arrives
      if !receiver[s].dropping then
        receiver[s].dropping := true;
        receiver[s].echo := RETRY_ECHO;
        receiver[s].echo_seq := e;
      end;
    else
      -- duplicate: cumulative acknowledgement at once
      receiver[s].ack_now := true;
    end;

  case RESET_NOTICE:
    -- the source gave up on a packet and restarts the pair
    receiver[s].expected := 0;
    receiver[s].dropping := false;
    receiver[s].owed := 0;
    receiver[s].ack_now := false;
    receiver[s].echo := NO_ECHO;
    undefine receiver[s].echo_seq;
    receiver[s].resync_owed := true;

  case ECHO_RESYNC:
    -- An answer counts only after this incarnation has sent its notice,
    -- because an answer to an earlier incarnation's notice may arrive first.
    if receiver[s].handshake = NOTICE_SENT then
      receiver[s].handshake := SYNCED;
    end;

  else
    error "target got an unexpected command";
  end;
end;

-- ----------------------------------------------------------------------------
-- Own packet selection
-- ----------------------------------------------------------------------------

function SourceWindow(s : SourceId) : Count;
begin
  if scenario = FAULTS then
    return FAULT_WINDOW * (1 - s);
  elsif s = 1 then
    return STARVED_WINDOW;
  end;
  return WINDOW;
end;

function SourceNewReady(s : SourceId) : boolean;
begin
  return !sender[s].backoff
       & sender[s].restart = SYNCED
       & sender[s].sent = sender[s].held
       & sender[s].held < SourceWindow(s);
end;

function SourceHasWork(s : SourceId) : boolean;
begin
  return sender[s].resync_owed
       | sender[s].restart = NOTICE_DUE
       | sender[s].restart = SYNCED & !sender[s].backoff
         & sender[s].sent < sender[s].held
       | SourceNewReady(s);
end;

procedure SourceOwn(s : SourceId; go_seen : boolean; var unit : Unit;
                    var sent_new : boolean);
var
  ready : boolean;
begin
  sent_new := false;
  ready := SourceNewReady(s);

  if sender[s].resync_owed then
    MakePacket(unit, TARGET_NODE, s, ECHO_RESYNC, 0);
    sender[s].resync_owed := false;
  elsif sender[s].restart = NOTICE_DUE then
    MakePacket(unit, TARGET_NODE, s, RESET_NOTICE, 0);
    sender[s].restart := NOTICE_SENT;
  elsif sender[s].restart = SYNCED & !sender[s].backoff
        & sender[s].sent < sender[s].held then
    MakePacket(unit, TARGET_NODE, s, WRITE,
               SeqAdd(sender[s].base_seq, sender[s].sent));
    unit.ghost := GhostAdd(sender[s].base_ghost, sender[s].sent);
    sender[s].sent := sender[s].sent + 1;
  elsif ready & (go_seen | sender[s].wait > FAIR_WAIT) then
    MakePacket(unit, TARGET_NODE, s, WRITE,
               SeqAdd(sender[s].base_seq, sender[s].held));
    unit.ghost := GhostAdd(sender[s].base_ghost, sender[s].held);
    sender[s].held := sender[s].held + 1;
    sender[s].sent := sender[s].held;
    sent_new := true;
  end;
end;

procedure TargetOwn(var unit : Unit);
var
  s : SourceId;
begin
  for pass : 0..1 do
    if unit.kind = GAP then
      s := (echo_turn + pass) % 2;
      if receiver[s].resync_owed then
        MakePacket(unit, s, TARGET_NODE, ECHO_RESYNC, 0);
        receiver[s].resync_owed := false;
      elsif receiver[s].handshake = NOTICE_DUE then
        MakePacket(unit, s, TARGET_NODE, RESET_NOTICE, 0);
        receiver[s].handshake := NOTICE_SENT;
      elsif receiver[s].handshake != SYNCED then
        -- nothing else goes to a peer before its resync
      elsif receiver[s].echo = BUSY_ECHO then
        MakePacket(unit, s, TARGET_NODE, ECHO_BUSY, receiver[s].echo_seq);
        receiver[s].echo := NO_ECHO;
        undefine receiver[s].echo_seq;
      elsif receiver[s].echo = RETRY_ECHO then
        MakePacket(unit, s, TARGET_NODE, ECHO_RETRY, receiver[s].echo_seq);
        receiver[s].echo := NO_ECHO;
        undefine receiver[s].echo_seq;
      elsif receiver[s].ack_now then
        MakePacket(unit, s, TARGET_NODE, ECHO_ACK,
                   SeqDiff(receiver[s].expected, 1));
        receiver[s].ack_now := false;
        receiver[s].owed := 0;
      end;
      if unit.kind = PACKET then
        echo_turn := (s + 1) % 2;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One node for one tick
-- ----------------------------------------------------------------------------

procedure NodeStep(i : NodeId; input : Unit; var output : Unit;
                   var sent_new : boolean);
var
  was_empty : boolean;
  own       : Unit;
  go_seen   : boolean;
  consumed  : boolean;
  forwarded : boolean;
begin
  sent_new := false;
  go_seen := input.go;

  -- input side
  was_empty := bypass[i].kind = GAP;
  consumed := false;
  if input.kind = PACKET then
    if i = SCRUB_NODE & input.passed then
      consumed := true;
    elsif input.target = i then
      consumed := true;
      if input.crc_good then
        if i = TARGET_NODE then
          TargetReceive(input);
        else
          SenderReceive(i, input);
        end;
      end;
    end;
  end;

  -- own packet, only into an empty bypass
  ClearUnit(own, true);
  if was_empty then
    if i = TARGET_NODE then
      TargetOwn(own);
    else
      SourceOwn(i, go_seen, own, sent_new);
    end;
  end;

  -- output side
  forwarded := true;
  if !was_empty then
    output := bypass[i];
    ClearUnit(bypass[i], true);
    if input.kind = PACKET & !consumed then
      bypass[i] := input;
    end;
  elsif own.kind = PACKET then
    output := own;
    forwarded := false;
    if input.kind = PACKET & !consumed then
      bypass[i] := input;
    end;
  elsif input.kind = PACKET & !consumed then
    output := input;
  else
    ClearUnit(output, true);
  end;

  if output.kind = PACKET & forwarded then
    if i = SCRUB_NODE then
      output.passed := true;
    end;
    assert output.hops < HOP_LIMIT "packet circulates without end";
    output.hops := output.hops + 1;
  end;

  -- fairness, counting every own packet that waits for the bypass
  output.go := go_seen;
  if i != TARGET_NODE & scenario = FAIRNESS then
    if own.kind = PACKET then
      if sender[i].wait > FAIR_WAIT then
        sender[i].turn := RING_TURN;
      end;
      sender[i].wait := 0;
    elsif SourceHasWork(i) then
      if sender[i].wait < WAIT_MAX then
        sender[i].wait := sender[i].wait + 1;
      end;
    else
      sender[i].wait := 0;
    end;
    if sender[i].turn > 0 then
      output.go := true;
      sender[i].turn := sender[i].turn - 1;
    elsif sender[i].wait > FAIR_WAIT then
      output.go := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset start : Scenario do
startstate "ring idle"
  scenario := start;
  for i : NodeId do
    ClearUnit(link[i], true);
    ClearUnit(bypass[i], true);
  end;
  for s : SourceId do
    sender[s].base_seq := 0;
    sender[s].base_ghost := 0;
    sender[s].held := 0;
    sender[s].sent := 0;
    sender[s].resend := 0;
    sender[s].tries := 0;
    sender[s].backoff := false;
    sender[s].resync_owed := false;
    sender[s].restart := SYNCED;
    sender[s].wait := 0;
    sender[s].turn := 0;
    sender[s].overtaken := 0;
    receiver[s].expected := 0;
    receiver[s].dropping := false;
    receiver[s].owed := 0;
    receiver[s].ack_now := false;
    receiver[s].echo := NO_ECHO;
    undefine receiver[s].echo_seq;
    receiver[s].handshake := SYNCED;
    receiver[s].resync_owed := false;
    receiver[s].next_ghost := 0;
    receiver[s].delivered := false;
  end;
  queue_full := false;
  echo_turn := 0;
  faults := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Ring tick
-- ----------------------------------------------------------------------------

rule "tick"
  true
==>
var
  input       : array [NodeId] of Unit;
  output      : array [NodeId] of Unit;
  sent_new    : array [NodeId] of boolean;
begin
  for s : SourceId do
    receiver[s].delivered := false;
  end;
  for i : NodeId do
    input[i] := link[(i + NODE_COUNT - 1) % NODE_COUNT];
  end;
  for i : NodeId do
    NodeStep(i, input[i], output[i], sent_new[i]);
  end;
  for i : NodeId do
    link[i] := output[i];
  end;

  -- new packets of node 0 that pass node 1 while it has a packet to send
  if scenario = FAULTS then
  elsif output[1].kind = PACKET & output[1].source = 1 | !SourceHasWork(1) then
    sender[1].overtaken := 0;
  elsif sent_new[0] & sender[1].overtaken <= OVERTAKE_LIMIT then
    sender[1].overtaken := sender[1].overtaken + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Timers
-- ----------------------------------------------------------------------------

function UnitConcerns(unit : Unit; s : SourceId) : boolean;
begin
  return unit.kind = PACKET
       & (unit.source = s | (unit.source = TARGET_NODE & unit.target = s));
end;

function SourceQuiet(s : SourceId) : boolean;
begin
  for i : NodeId do
    if UnitConcerns(link[i], s) | UnitConcerns(bypass[i], s) then
      return false;
    end;
  end;
  return !sender[s].resync_owed & sender[s].restart != NOTICE_DUE
       & receiver[s].owed = 0 & !receiver[s].ack_now & !receiver[s].resync_owed
       & receiver[s].echo = NO_ECHO & receiver[s].handshake != NOTICE_DUE;
end;

-- ----------------------------------------------------------------------------
-- Events
-- ----------------------------------------------------------------------------

ruleset s : SourceId do
  rule "echo delay expires"
    receiver[s].owed > 0 & !receiver[s].ack_now
  ==>
  begin
    receiver[s].ack_now := true;
  end;

  -- The timer is longer than any packet's life and any echo's wait, so it
  -- expires only once the ring holds nothing of the source and no echo to it.
  rule "retry timer expires"
    sender[s].held > 0 & sender[s].sent = sender[s].held
    & !sender[s].backoff & SourceQuiet(s)
  ==>
  begin
    Retry(s, 0, true);
  end;

  rule "restart timer expires"
    sender[s].restart = NOTICE_SENT & SourceQuiet(s)
  ==>
  begin
    sender[s].restart := NOTICE_DUE;
  end;

  rule "backoff expires"
    sender[s].backoff
  ==>
  begin
    sender[s].backoff := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

-- The fairness scenario takes only the loss of a packet of the starved node,
-- which gives it a retransmission to wait with.
function FaultAllowed() : boolean;
begin
  return scenario = FAULTS & faults < FAULT_LIMIT;
end;

function StarvedLossAllowed(unit : Unit) : boolean;
begin
  return scenario = FAIRNESS & faults < FAIR_FAULTS & unit.source = 1;
end;

ruleset k : NodeId do
  rule "packet corrupted"
    link[k].kind = PACKET & link[k].crc_good
    & (FaultAllowed() | StarvedLossAllowed(link[k]))
  ==>
  begin
    faults := faults + 1;
    link[k].crc_good := false;
  end;

  rule "target field corrupted"
    link[k].kind = PACKET & link[k].target != ABSENT_NODE & FaultAllowed()
  ==>
  begin
    faults := faults + 1;
    link[k].target := ABSENT_NODE;
    link[k].crc_good := false;
  end;
end;

rule "receive queue fills"
  !queue_full & FaultAllowed()
==>
begin
  faults := faults + 1;
  queue_full := true;
end;

rule "receive queue drains"
  queue_full
==>
begin
  queue_full := false;
end;

-- A reset pulse: while node 2 is in reset the ring is open at node 2, which
-- looks to the others like packets lost on its input link, so the pulse is
-- taken as one step and the packets it would have dropped are left to the
-- corruption events.
rule "node 2 is reset"
  FaultAllowed()
==>
begin
  faults := faults + 1;
  ClearUnit(bypass[TARGET_NODE], true);
  queue_full := false;
  echo_turn := 0;
  for s : SourceId do
    receiver[s].expected := 0;
    receiver[s].dropping := false;
    receiver[s].owed := 0;
    receiver[s].ack_now := false;
    receiver[s].echo := NO_ECHO;
    undefine receiver[s].echo_seq;
    receiver[s].resync_owed := false;
    receiver[s].handshake := NOTICE_DUE;
  end;
end;

ruleset s : SourceId do
  rule "reset notice timer expires"
    receiver[s].handshake = NOTICE_SENT & SourceQuiet(s)
  ==>
  begin
    receiver[s].handshake := NOTICE_DUE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- every payload freed from a retry store reached the host or was reported lost
ruleset s : SourceId do
  invariant "no loss without a report"
    receiver[s].handshake != SYNCED | sender[s].restart != SYNCED
    | GhostDiff(receiver[s].next_ghost, sender[s].base_ghost) <= sender[s].held;
end;

-- the target expects exactly the number the source gave its next payload
ruleset s : SourceId do
  invariant "numbering agrees"
    receiver[s].handshake != SYNCED | sender[s].restart != SYNCED
    | receiver[s].expected
      = SeqAdd(sender[s].base_seq,
               GhostDiff(receiver[s].next_ghost, sender[s].base_ghost));
end;

invariant "starved node gets its turn"
  sender[1].overtaken <= OVERTAKE_LIMIT;

liveness "node 0 delivers"
  receiver[0].delivered;

liveness "node 1 delivers"
  scenario = FAULTS | receiver[1].delivered;
