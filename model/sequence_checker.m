-- ============================================================================
-- sequence_checker.m  Sequence checker pipeline, cycle by cycle
-- ============================================================================

-- One rule is one core cycle. The input is the symbol stream of packets for
-- this node after the destination compare. Read responses (class 1) carry a
-- sequence number and a tag; reset notices and resyncs carry only a source.
-- Stages: R captures S1, T reads the tables, C classifies, W writes the
-- tables in the cycle after the CRC symbol. The transmitter clears an entry
-- when it restarts a pair, and the host side marks and frees line slots, so
-- the tables have writers outside the pipeline.

const
  SOURCES       : 2;
  SEQ_COUNT     : 4;
  TAGS          : 2;
  RESPONSE_SIZE : 5;    -- S0 S1 T D CRC, the shortest numbered packet
  SHORT_SIZE    : 3;    -- S0 S1 CRC
  FORWARD_CLEAR : true;  -- clears reach packets already in the pipeline
  FORWARD_SLOT  : true;  -- slot updates reach responses already in the pipeline

type
  SourceId  : 0..SOURCES-1;
  Seq       : 0..SEQ_COUNT-1;
  Tag       : 0..TAGS-1;
  Position  : 0..RESPONSE_SIZE;
  Kind      : enum { RESPONSE, NOTICE, RESYNC };
  SlotState : enum { IDLE, PENDING, DISCARD, VALID };
  Verdict   : enum { ACCEPT, DUPLICATE, GAP, STALE_SOURCE, CRC_ERROR };

  -- table entry per source, class 1
  Entry : record
    expected : Seq;
    dropping : boolean;
    synced   : boolean;
  end;

  Header : record
    kind   : Kind;
    source : SourceId;
    seq    : Seq;
    tag    : Tag;
  end;

  Stage : record
    valid   : boolean;
    header  : Header;
    entry   : Entry;      -- as read in T
    slot    : SlotState;  -- as read in T
    verdict : Verdict;    -- set in C
  end;

  -- one environment action per cycle
  Action : enum { NO_ACTION, REQUEST, HOST_WRITE, HOST_READ, PAIR_CLEAR };

var
  -- input framing
  in_packet  : boolean;
  position   : Position;
  current    : Header;
  crc_ready  : boolean;    -- CRC verdict register, held until the write stage
  crc_good   : boolean;

  -- pipeline
  capture    : Stage;      -- R
  lookup     : Stage;      -- T
  compare    : Stage;      -- C

  -- tables
  entry      : array [SourceId] of Entry;
  slot       : array [Tag] of SlotState;

  -- message-level reference, updated at the packet's end
  ref_entry  : array [SourceId] of Entry;
  ref_slot   : array [Tag] of SlotState;
  last_verdict : Verdict;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function PacketSize(kind : Kind) : Position;
begin
  if kind = RESPONSE then
    return RESPONSE_SIZE;
  end;
  return SHORT_SIZE;
end;

function LastSymbol() : boolean;
begin
  return in_packet & position + 1 = PacketSize(current.kind);
end;

function Classify(header : Header; read : Entry) : Verdict;
var
  ahead : Seq;
begin
  if !read.synced then
    return STALE_SOURCE;
  end;
  ahead := (header.seq + SEQ_COUNT - read.expected) % SEQ_COUNT;
  if ahead = 0 then
    return ACCEPT;
  elsif ahead < SEQ_COUNT / 2 then
    return GAP;
  end;
  return DUPLICATE;
end;

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- the message-level rules for one packet, applied at once
procedure ApplyRules(header : Header; good : boolean; var table : Entry;
                     var slots : array [Tag] of SlotState;
                     var verdict : Verdict);
begin
  if !good then
    verdict := CRC_ERROR;
    return;
  end;

  switch header.kind
  case NOTICE:
    table.expected := 0;
    table.dropping := false;
    verdict := ACCEPT;

  case RESYNC:
    table.synced := true;
    verdict := ACCEPT;

  case RESPONSE:
    verdict := Classify(header, table);
    if verdict = ACCEPT then
      table.expected := (table.expected + 1) % SEQ_COUNT;
      table.dropping := false;
      if slots[header.tag] = PENDING then
        slots[header.tag] := VALID;
      elsif slots[header.tag] = DISCARD then
        slots[header.tag] := IDLE;
      end;
    elsif verdict = GAP then
      table.dropping := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "checker idle"
  in_packet := false;
  position := 0;
  undefine current;
  crc_ready := false;
  crc_good := false;
  ClearStage(capture);
  ClearStage(lookup);
  ClearStage(compare);
  for s : SourceId do
    entry[s].expected := 0;
    entry[s].dropping := false;
    entry[s].synced := true;
  end;
  for t : Tag do
    slot[t] := IDLE;
  end;
  ref_entry := entry;
  ref_slot := slot;
  undefine last_verdict;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- start : a new packet begins with this symbol (S0), else an idle or the
-- next symbol of the packet in progress
-- good  : the CRC symbol, when this is one, checks
-- action, target : what the host side or the transmitter does this cycle
procedure Cycle(start : boolean; kind : Kind; source : SourceId; seq : Seq;
                tag : Tag; good : boolean; action : Action; target : 0..1);
var
  next_capture : Stage;
  next_lookup  : Stage;
  next_compare : Stage;
  verdict      : Verdict;
  write        : Entry;
  ref_verdict  : Verdict;
  written      : boolean;
begin
  -- T reads the tables as they stand before this cycle's writes
  ClearStage(next_lookup);
  if capture.valid then
    next_lookup := capture;
    next_lookup.entry := entry[capture.header.source];
    next_lookup.slot := slot[capture.header.tag];
  end;

  -- W: write stage, once the header is classified and the CRC verdict is in
  written := false;
  if crc_ready & compare.valid then
    written := true;
    ref_verdict := CRC_ERROR;
    ApplyRules(compare.header, crc_good, ref_entry[compare.header.source],
               ref_slot, ref_verdict);

    verdict := compare.verdict;
    if !crc_good then
      verdict := CRC_ERROR;
    end;
    write := compare.entry;
    switch compare.header.kind
    case NOTICE:
      if crc_good then
        write.expected := 0;
        write.dropping := false;
        entry[compare.header.source] := write;
      end;
    case RESYNC:
      if crc_good then
        write.synced := true;
        entry[compare.header.source] := write;
      end;
    case RESPONSE:
      if verdict = ACCEPT then
        write.expected := (write.expected + 1) % SEQ_COUNT;
        write.dropping := false;
        entry[compare.header.source] := write;
        if compare.slot = PENDING then
          slot[compare.header.tag] := VALID;
        elsif compare.slot = DISCARD then
          slot[compare.header.tag] := IDLE;
        end;
      elsif verdict = GAP then
        write.dropping := true;
        entry[compare.header.source] := write;
      end;
    end;

    assert verdict = ref_verdict "checker verdict differs from the rules";
    last_verdict := verdict;
    crc_ready := false;
  end;

  -- C: classify the header read in T
  next_compare := compare;
  if written then
    ClearStage(next_compare);
  end;
  if lookup.valid then
    assert !next_compare.valid "compare stage still busy";
    next_compare := lookup;
    if lookup.header.kind = RESPONSE then
      next_compare.verdict := Classify(lookup.header, lookup.entry);
    else
      next_compare.verdict := ACCEPT;
    end;
  end;

  -- R: capture S1
  ClearStage(next_capture);
  if in_packet & position = 1 then
    next_capture.valid := true;
    next_capture.header := current;
  end;

  -- symbol input and CRC verdict register
  if in_packet then
    position := position + 1;
    if position = PacketSize(current.kind) then
      assert !crc_ready "CRC verdict overwritten";
      in_packet := false;
      crc_ready := true;
      crc_good := good;
      position := 0;
    end;
  end;
  if start then
    in_packet := true;
    position := 1;
    current.kind := kind;
    current.source := source;
    current.seq := seq;
    current.tag := tag;
  end;
  if !in_packet then
    undefine current;
  end;

  capture := next_capture;
  lookup := next_lookup;
  compare := next_compare;

  -- writers outside the pipeline, after the write stage of this cycle
  switch action
  case REQUEST:
    slot[target] := PENDING;
  case HOST_WRITE:
    if slot[target] = PENDING then
      slot[target] := DISCARD;
    elsif slot[target] = VALID then
      slot[target] := IDLE;
    end;
  case HOST_READ:
    if slot[target] = VALID then
      slot[target] := IDLE;
    end;
  else
  end;
  if action = REQUEST | action = HOST_WRITE | action = HOST_READ then
    ref_slot[target] := slot[target];
    if FORWARD_SLOT then
      if lookup.valid & lookup.header.tag = target then
        lookup.slot := slot[target];
      end;
      if compare.valid & compare.header.tag = target then
        compare.slot := slot[target];
      end;
    end;
  end;

  if action = PAIR_CLEAR then
    -- the transmitter gave up on the pair and restarts it
    entry[target].expected := 0;
    entry[target].dropping := false;
    entry[target].synced := false;
    ref_entry[target] := entry[target];
    if FORWARD_CLEAR then
      if lookup.valid & lookup.header.source = target then
        lookup.entry := entry[target];
      end;
      if compare.valid & compare.header.source = target then
        compare.entry := entry[target];
        if compare.header.kind = RESPONSE then
          compare.verdict := Classify(compare.header, compare.entry);
        end;
      end;
    end;
  end;

  -- a response already past its table read still gets the verdict the rules
  -- give at its end, so the packet in flight is checked against both
  if !compare.valid & !lookup.valid & !capture.valid & !in_packet then
    assert entry = ref_entry "table differs from the rules";
    assert slot = ref_slot "line slots differ from the rules";
  end;
end;

function ActionAllowed(action : Action; target : 0..1) : boolean;
begin
  return (action = NO_ACTION -> target = 0)
       & (action = REQUEST -> slot[target] = IDLE);
end;

-- an idle, or the next symbol of the packet in progress
ruleset good : boolean; action : Action; target : 0..1 do
  rule "cycle"
    (!LastSymbol() -> good) & ActionAllowed(action, target)
  ==>
  begin
    Cycle(false, RESPONSE, 0, 0, 0, good, action, target);
  end;
end;

-- the first symbol of a new packet
ruleset kind : Kind; source : SourceId; seq : Seq; tag : Tag;
        action : Action; target : 0..1 do
  rule "packet starts"
    !in_packet
    & (kind != RESPONSE -> (seq = 0 & tag = 0))
    & ActionAllowed(action, target)
  ==>
  begin
    Cycle(true, kind, source, seq, tag, true, action, target);
  end;
end;
