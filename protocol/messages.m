-- ----------------------------------------------------------------
-- messages.m  Put, relocation and reuse ordering between messages
-- ----------------------------------------------------------------

-- ================================================================
-- Sizes
-- ================================================================

const
  KEYS         : 1;
  SEGMENTS     : 3;
  SLOTS        : 2;      -- records of the one page of a segment
  VERSIONS     : 3;      -- puts per key
  PUT_DEPTH    : 2;      -- put_ packets between host and ingress
  PLACE_DEPTH  : 2;      -- accepted puts waiting for the head
  UPDATE_DEPTH : 3;      -- idx_ update queue
  LOG_DEPTH    : 4;      -- host index entries whose page has not left
  CORE_RESETS  : 2;

-- Rules added after counterexamples, kept as constants so that each
-- failing run can be repeated (doc/protocol_check.rst)
  HAZARD_DROP  : 2;      -- 0 relocates a matching record, 1 drops it,
                         -- 2 drops it and waits for the matching put
  DRAIN_SEALED : 1;      -- drain waits for every sealed page
  VICTIM_ORDER : 1;      -- victim message follows queued updates
  LATE_RELEASE : 1;      -- host retires a location once its successor left

type
  Key      : 0..KEYS-1;
  Segment  : 0..SEGMENTS-1;
  Slot     : 0..SLOTS-1;
  Version  : 1..VERSIONS;

  Location : record
    segment : Segment;
    slot    : Slot;
  end;

  Content : record
    key     : Key;
    version : Version;
  end;

  PageState : enum { PageFree, PageOpen, PageSealed, PageLeft };
  HostState : enum { HostFree, HostGranted, HostUsed, HostVictim };
  PacketKind : enum { PacketPut, PacketVictimEnd };

  Packet : record
    kind    : PacketKind;
    key     : Key;
    version : Version;
    segment : Segment;
    pages   : 0..1;
  end;

  Update : record
    relocated : boolean;
    key       : Key;
    version   : Version;
    location  : Location;
    old       : Location;      -- undefined for a host put
  end;

  VictimPhase : enum { VictimNone, VictimChosen, VictimRelocate,
                       VictimDrain, VictimDone };
  SequencerPhase : enum { SequencerIdle, SequencerPages, SequencerEnd,
                          SequencerWait };

  LogEntry : record
    location : Location;
    version  : Version;
    durable  : boolean;
  end;

  HostLog : record
    count   : 0..LOG_DEPTH;
    entries : array [0..LOG_DEPTH-1] of LogEntry;
  end;

-- ================================================================
-- State
-- ================================================================

var
  -- put_ stream
  putCount     : 0..PUT_DEPTH;
  putQueue     : array [0..PUT_DEPTH-1] of Packet;

  -- ingress and hazard table
  hazard       : array [Key] of 0..PUT_DEPTH+PLACE_DEPTH+UPDATE_DEPTH;
  placeCount   : 0..PLACE_DEPTH;
  placeQueue   : array [0..PLACE_DEPTH-1] of Content;

  -- head, grants, frames and flash
  headOpen     : boolean;
  headSegment  : Segment;
  headNext     : 0..SLOTS;
  grantCount   : 0..SEGMENTS;
  grants       : array [0..SEGMENTS-1] of Segment;
  page         : array [Segment] of PageState;
  store        : array [Segment] of array [Slot] of Content;
  sealed       : array [Segment] of boolean;

  -- index egress
  updateCount  : 0..UPDATE_DEPTH;
  updates      : array [0..UPDATE_DEPTH-1] of Update;
  victimNotice : boolean;
  doneNotice   : boolean;

  -- relocator and bitmap window
  phase        : VictimPhase;
  victim       : Segment;
  window       : boolean;
  cursor       : 0..SLOTS;
  pageWaiting  : boolean;
  pagesTaken   : 0..1;
  pagesEnd     : 0..1;
  endSeen      : boolean;
  carryValid   : boolean;
  carry        : Content;
  carryOld     : Location;
  drainCount   : 0..UPDATE_DEPTH;
  victimWait   : 0..UPDATE_DEPTH;
  drainPage    : array [Segment] of boolean;
  matched      : array [Key] of boolean;

  -- host command path and index
  index        : array [Key] of Location;
  indexVersion : array [Key] of Version;
  log          : array [Key] of HostLog;
  bitmap       : array [Segment] of boolean;
  hostSegment  : array [Segment] of HostState;
  issued       : array [Key] of 0..VERSIONS;
  hostVictim   : Segment;
  sequencer    : SequencerPhase;
  resets       : 0..CORE_RESETS;       -- resets still allowed

-- ================================================================
-- Helpers
-- ================================================================

function SameLocation(a : Location; b : Location) : boolean;
begin
  return a.segment = b.segment & a.slot = b.slot;
end;

function IndexNames(k : Key; l : Location) : boolean;
begin
  return !isundefined(index[k].segment) & SameLocation(index[k], l);
end;

function IndexInSegment(s : Segment) : boolean;
begin
  return exists k : Key do
    !isundefined(index[k].segment) & index[k].segment = s
  endexists;
end;

-- A reset can bring back any location still in a host log.
function LogInSegment(s : Segment) : boolean;
begin
  return exists k : Key do
    exists i : 0..LOG_DEPTH-1 do
      i < log[k].count & log[k].entries[i].location.segment = s
    endexists
  endexists;
end;

procedure PushPacket(p : Packet);
begin
  assert putCount < PUT_DEPTH "put_ stream overflow";
  putQueue[putCount] := p;
  putCount := putCount + 1;
end;

procedure PopPacket();
begin
  for i : 0..PUT_DEPTH-2 do
    if i + 1 < putCount then
      putQueue[i] := putQueue[i+1];
    endif;
  endfor;
  putCount := putCount - 1;
  undefine putQueue[putCount];
end;

procedure PopPlace();
begin
  for i : 0..PLACE_DEPTH-2 do
    if i + 1 < placeCount then
      placeQueue[i] := placeQueue[i+1];
    endif;
  endfor;
  placeCount := placeCount - 1;
  undefine placeQueue[placeCount];
end;

procedure PopUpdate();
begin
  for i : 0..UPDATE_DEPTH-2 do
    if i + 1 < updateCount then
      updates[i] := updates[i+1];
    endif;
  endfor;
  updateCount := updateCount - 1;
  undefine updates[updateCount];
end;

procedure PopGrant();
begin
  for i : 0..SEGMENTS-2 do
    if i + 1 < grantCount then
      grants[i] := grants[i+1];
    endif;
  endfor;
  grantCount := grantCount - 1;
  undefine grants[grantCount];
end;

-- Host log keeps the last durable entry and every later one.
procedure LogAppend(k : Key; l : Location; v : Version);
var e : LogEntry;
begin
  e.location := l;
  e.version := v;
  e.durable := page[l.segment] = PageLeft;
  if e.durable then
    undefine log[k];
    log[k].count := 0;
  endif;
  assert log[k].count < LOG_DEPTH "host log too short for this size";
  log[k].entries[log[k].count] := e;
  log[k].count := log[k].count + 1;
end;

procedure LogPageLeft(s : Segment);
var last : 0..LOG_DEPTH;
var kept : HostLog;
begin
  for k : Key do
    last := LOG_DEPTH;
    for i : 0..LOG_DEPTH-1 do
      if i < log[k].count then
        if log[k].entries[i].location.segment = s then
          log[k].entries[i].durable := true;
        endif;
        if log[k].entries[i].durable then
          last := i;
        endif;
      endif;
    endfor;
    if last != LOG_DEPTH then
      undefine kept;
      kept.count := 0;
      for i : 0..LOG_DEPTH-1 do
        if i >= last & i < log[k].count then
          kept.entries[kept.count] := log[k].entries[i];
          kept.count := kept.count + 1;
        endif;
      endfor;
      log[k] := kept;
    endif;
  endfor;
end;

-- Updates for pages that did not leave are void.
procedure LogRollBack(k : Key);
var last : 0..LOG_DEPTH;
var e : LogEntry;
begin
  last := LOG_DEPTH;
  for i : 0..LOG_DEPTH-1 do
    if i < log[k].count then
      if log[k].entries[i].durable then
        last := i;
      endif;
    endif;
  endfor;
  if last = LOG_DEPTH then
    undefine index[k];
    undefine indexVersion[k];
    undefine log[k];
    log[k].count := 0;
  else
    e := log[k].entries[last];
    index[k] := e.location;
    indexVersion[k] := e.version;
    undefine log[k];
    log[k].entries[0] := e;
    log[k].count := 1;
  endif;
end;

procedure SealHead();
begin
  page[headSegment] := PageSealed;
  sealed[headSegment] := true;
  headOpen := false;
  undefine headSegment;
  headNext := 0;
end;

procedure QueueUpdate(relocated : boolean; c : Content; l : Location;
                      old : Location);
var u : Update;
begin
  assert updateCount < UPDATE_DEPTH "update queue overflow";
  u.relocated := relocated;
  u.key := c.key;
  u.version := c.version;
  u.location := l;
  if relocated then
    u.old := old;
  else
    undefine u.old;
  endif;
  updates[updateCount] := u;
  updateCount := updateCount + 1;
end;

-- Host side of an update's idx_ handshake
procedure HostUpdate(u : Update);
var k : Key;
begin
  k := u.key;
  if hostSegment[u.location.segment] = HostFree then
    error "update names a free segment";
  endif;
  if hostSegment[u.location.segment] = HostGranted then
    hostSegment[u.location.segment] := HostUsed;
  endif;

  if !u.relocated then
    if !isundefined(indexVersion[k]) then
      if u.version < indexVersion[k] then
        error "order: an older put replaces a newer one";
      endif;
    endif;
    index[k] := u.location;
    indexVersion[k] := u.version;
    bitmap[u.location.segment] := true;
    LogAppend(k, u.location, u.version);
  else
    if isundefined(hostVictim) then
      error "relocation update with no victim in progress";
    endif;
    if u.old.segment != hostVictim then
      error "relocation update from another segment";
    endif;
    if IndexNames(k, u.old) then
      if u.version < indexVersion[k] then
        error "order: a relocation replaces a newer value";
      endif;
      index[k] := u.location;
      indexVersion[k] := u.version;
      bitmap[u.location.segment] := true;
      LogAppend(k, u.location, u.version);
    endif;
  endif;
end;

-- ================================================================
-- Start
-- ================================================================

-- One start without resets, so that a deadlock cannot hide behind the
-- reset rule, and one with a budget of resets at any point.
ruleset budget : 0..1 do
startstate
begin
  resets := budget * CORE_RESETS;
  undefine putQueue;
  putCount := 0;
  for k : Key do
    hazard[k] := 0;
    matched[k] := false;
    issued[k] := 0;
    undefine index[k];
    undefine indexVersion[k];
    undefine log[k];
    log[k].count := 0;
  endfor;
  undefine placeQueue;
  placeCount := 0;
  headOpen := false;
  undefine headSegment;
  headNext := 0;
  undefine grants;
  grantCount := 0;
  for s : Segment do
    page[s] := PageFree;
    undefine store[s];
    sealed[s] := false;
    bitmap[s] := false;
    hostSegment[s] := HostFree;
    drainPage[s] := false;
  endfor;
  undefine updates;
  updateCount := 0;
  victimNotice := false;
  doneNotice := false;
  phase := VictimNone;
  undefine victim;
  window := false;
  cursor := 0;
  pageWaiting := false;
  pagesTaken := 0;
  pagesEnd := 0;
  endSeen := false;
  carryValid := false;
  undefine carry;
  undefine carryOld;
  drainCount := 0;
  victimWait := 0;
  undefine hostVictim;
  sequencer := SequencerIdle;
end;
end;

-- ================================================================
-- Host command path
-- ================================================================

-- Puts stop while the grant FIFO is empty (low water at one head).
ruleset k : Key do
  rule "host sends put"
    issued[k] < VERSIONS & putCount < PUT_DEPTH & grantCount > 0
  ==>
  var p : Packet;
  begin
    undefine p;
    p.kind := PacketPut;
    p.key := k;
    p.version := issued[k] + 1;
    issued[k] := issued[k] + 1;
    PushPacket(p);
  end;
end;

-- Grants are taken straight into the FIFO.  Their place on put_ behind
-- puts is a matter of the host's reserve, which this size cannot show.
ruleset s : Segment do
  rule "host grants segment"
    hostSegment[s] = HostFree
  ==>
  begin
    if page[s] != PageFree | sealed[s] | (headOpen & headSegment = s)
       | (phase != VictimNone & victim = s) then
      error "grant of a segment in use";
    endif;
    for i : 0..SEGMENTS-1 do
      if i < grantCount then
        if grants[i] = s then
          error "grant of a segment already granted";
        endif;
      endif;
    endfor;
    hostSegment[s] := HostGranted;
    grants[grantCount] := s;
    grantCount := grantCount + 1;
  end;
end;

-- Release: the bit is cleared once no live record starts in the granule.
ruleset s : Segment do
  rule "host clears bitmap bit"
    bitmap[s] & !IndexInSegment(s) & (LATE_RELEASE = 0 | !LogInSegment(s))
  ==>
  begin
    bitmap[s] := false;
  end;
end;

rule "sequencer sends victim page"
  sequencer = SequencerPages & page[hostVictim] = PageLeft & !pageWaiting
==>
begin
  pageWaiting := true;
  sequencer := SequencerEnd;
end;

rule "sequencer leaves out victim page"
  sequencer = SequencerPages & !IndexInSegment(hostVictim)
==>
begin
  sequencer := SequencerEnd;
end;

rule "host sends victim end"
  sequencer = SequencerEnd & putCount < PUT_DEPTH
==>
var p : Packet;
begin
  undefine p;
  p.kind := PacketVictimEnd;
  p.segment := hostVictim;
  if pageWaiting | pagesTaken = 1 then
    p.pages := 1;
  else
    p.pages := 0;
  endif;
  PushPacket(p);
  sequencer := SequencerWait;
end;

-- ================================================================
-- Ingress
-- ================================================================

rule "ingress takes put"
  putCount > 0 & putQueue[0].kind = PacketPut & placeCount < PLACE_DEPTH
==>
var c : Content;
begin
  c.key := putQueue[0].key;
  c.version := putQueue[0].version;
  hazard[c.key] := hazard[c.key] + 1;
  placeQueue[placeCount] := c;
  placeCount := placeCount + 1;
  PopPacket();
end;

rule "ingress takes victim end"
  putCount > 0 & putQueue[0].kind = PacketVictimEnd
==>
begin
  if phase != VictimChosen & phase != VictimRelocate then
    error "victim end with no victim taking pages";
  endif;
  if endSeen | putQueue[0].segment != victim then
    error "victim end not expected";
  endif;
  endSeen := true;
  pagesEnd := putQueue[0].pages;
  PopPacket();
end;

-- ================================================================
-- Head, frames and page egress
-- ================================================================

rule "head opens granted segment"
  !headOpen & grantCount > 0 & (placeCount > 0 | carryValid)
==>
var s : Segment;
begin
  s := grants[0];
  PopGrant();
  headOpen := true;
  headSegment := s;
  headNext := 0;
  page[s] := PageOpen;
  undefine store[s];
  sealed[s] := false;
end;

rule "head places put"
  headOpen & placeCount > 0 & updateCount < UPDATE_DEPTH
==>
var l : Location;
var old : Location;
begin
  l.segment := headSegment;
  l.slot := headNext;
  store[l.segment][l.slot] := placeQueue[0];
  undefine old;
  QueueUpdate(false, placeQueue[0], l, old);
  PopPlace();
  headNext := headNext + 1;
  if headNext = SLOTS then
    SealHead();
  endif;
end;

rule "head places relocated record"
  headOpen & carryValid & updateCount < UPDATE_DEPTH
==>
var l : Location;
begin
  l.segment := headSegment;
  l.slot := headNext;
  store[l.segment][l.slot] := carry;
  QueueUpdate(true, carry, l, carryOld);
  carryValid := false;
  undefine carry;
  undefine carryOld;
  headNext := headNext + 1;
  if headNext = SLOTS then
    SealHead();
  endif;
end;

rule "idle seal or flush"
  headOpen & headNext > 0
==>
begin
  SealHead();
end;

ruleset s : Segment do
  rule "page leaves on page_"
    page[s] = PageSealed
  ==>
  begin
    page[s] := PageLeft;
    LogPageLeft(s);
  end;
end;

-- ================================================================
-- Index egress
-- ================================================================

rule "update leaves on idx_"
  updateCount > 0
==>
var u : Update;
begin
  u := updates[0];
  PopUpdate();
  if !u.relocated then
    hazard[u.key] := hazard[u.key] - 1;
  endif;
  if drainCount > 0 then
    drainCount := drainCount - 1;
  endif;
  if victimWait > 0 then
    victimWait := victimWait - 1;
  endif;
  HostUpdate(u);
end;

rule "victim message leaves on idx_"
  victimNotice & (VICTIM_ORDER = 0 | victimWait = 0)
==>
begin
  victimNotice := false;
  if !isundefined(hostVictim) then
    error "victim message while another victim is open";
  endif;
  if hostSegment[victim] != HostUsed & hostSegment[victim] != HostGranted then
    error "victim message for a segment not in use";
  endif;
  hostVictim := victim;
  hostSegment[victim] := HostVictim;
  sequencer := SequencerPages;
end;

rule "victim done leaves on idx_"
  doneNotice
==>
var s : Segment;
begin
  s := victim;
  doneNotice := false;
  if isundefined(hostVictim) then
    error "victim done with no victim open";
  endif;
  if hostVictim != s | sequencer != SequencerWait then
    error "victim done not expected";
  endif;
  hostSegment[s] := HostFree;
  page[s] := PageFree;
  undefine store[s];
  undefine hostVictim;
  sequencer := SequencerIdle;
  phase := VictimNone;
  undefine victim;
end;

-- ================================================================
-- Relocator
-- ================================================================

ruleset s : Segment do
  rule "victim chosen"
    phase = VictimNone & sealed[s] & !victimNotice & !doneNotice
    & !(headOpen & headSegment = s)
  ==>
  begin
    phase := VictimChosen;
    victim := s;
    victimNotice := true;
    victimWait := updateCount;
    pagesTaken := 0;
    pagesEnd := 0;
    endSeen := false;
  end;
end;

rule "relocator takes victim page"
  pageWaiting
==>
begin
  if phase != VictimChosen | pagesTaken != 0 then
    error "victim page not expected";
  endif;
  pageWaiting := false;
  pagesTaken := 1;
  window := bitmap[victim];
  cursor := 0;
  phase := VictimRelocate;
end;

rule "relocator parses record"
  phase = VictimRelocate & cursor < SLOTS & !carryValid
==>
var c : Content;
begin
  if !isundefined(store[victim][cursor].key) then
    c := store[victim][cursor];
    if HAZARD_DROP != 0 & hazard[c.key] != 0 then
      matched[c.key] := true;
    elsif window then
      carry := c;
      carryOld.segment := victim;
      carryOld.slot := cursor;
      carryValid := true;
    endif;
  endif;
  cursor := cursor + 1;
end;

procedure SealForDrain();
begin
  if headOpen & headNext > 0 then
    drainPage[headSegment] := true;
    SealHead();
  endif;
  if DRAIN_SEALED = 1 then
    for s : Segment do
      if page[s] = PageSealed then
        drainPage[s] := true;
      endif;
    endfor;
  endif;
  drainCount := updateCount;
end;

-- Half finished: seal open pages, then drain.
rule "half finished"
  endSeen & !carryValid & pagesTaken = pagesEnd
  & ((phase = VictimRelocate & cursor = SLOTS) | phase = VictimChosen)
==>
begin
  SealForDrain();
  phase := VictimDrain;
end;

rule "drain complete, window written back"
  phase = VictimDrain & drainCount = 0
  & (forall s : Segment do drainPage[s] -> page[s] = PageLeft endforall)
  & (HAZARD_DROP != 2 | forall k : Key do matched[k] -> hazard[k] = 0 endforall)
==>
begin
  if exists k : Key do matched[k] endexists & HAZARD_DROP = 2 then
    -- matched puts have sent their updates, and now drain their pages
    for k : Key do
      matched[k] := false;
    endfor;
    SealForDrain();
  else
    for k : Key do
      matched[k] := false;
    endfor;
    for s : Segment do
      drainPage[s] := false;
    endfor;
    bitmap[victim] := false;
    sealed[victim] := false;
    phase := VictimDone;
    doneNotice := true;
  endif;
end;

-- ================================================================
-- Core reset
-- ================================================================

rule "core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  undefine putQueue;
  putCount := 0;
  for k : Key do
    hazard[k] := 0;
    matched[k] := false;
    LogRollBack(k);
  endfor;
  undefine placeQueue;
  placeCount := 0;
  headOpen := false;
  undefine headSegment;
  headNext := 0;
  undefine grants;
  grantCount := 0;
  undefine updates;
  updateCount := 0;
  victimNotice := false;
  doneNotice := false;
  phase := VictimNone;
  undefine victim;
  window := false;
  cursor := 0;
  pageWaiting := false;
  pagesTaken := 0;
  pagesEnd := 0;
  endSeen := false;
  carryValid := false;
  undefine carry;
  undefine carryOld;
  drainCount := 0;
  victimWait := 0;
  undefine hostVictim;
  sequencer := SequencerIdle;

  -- frames are lost, and segment loads restore the sealed ones
  for s : Segment do
    drainPage[s] := false;
    if page[s] = PageLeft then
      sealed[s] := true;
      hostSegment[s] := HostUsed;
    else
      page[s] := PageFree;
      undefine store[s];
      sealed[s] := false;
      hostSegment[s] := HostFree;
    endif;
  endfor;
end;

-- ================================================================
-- Rest
-- ================================================================

-- Nothing in flight: the end of a run, not a deadlock.
rule "at rest"
  putCount = 0 & placeCount = 0 & updateCount = 0 & !carryValid
  & phase = VictimNone & !pageWaiting
==>
begin
end;

-- The head waits for a segment that only a victim done can free.  The
-- host's reserve of grants prevents this, so it ends a run.
rule "exhausted"
  !headOpen & grantCount = 0 & (placeCount > 0 | carryValid)
  & forall s : Segment do hostSegment[s] != HostFree endforall
==>
begin
end;

-- ================================================================
-- Properties
-- ================================================================

invariant "ownership: the index names a record of its key"
  forall k : Key do
    !isundefined(index[k].segment) ->
      (page[index[k].segment] != PageFree
       & !isundefined(store[index[k].segment][index[k].slot].key)
       & store[index[k].segment][index[k].slot].key = k)
  endforall;

invariant "data: the named record holds the newest value"
  forall k : Key do
    !isundefined(index[k].segment) ->
      (isundefined(store[index[k].segment][index[k].slot].version)
       | store[index[k].segment][index[k].slot].version = indexVersion[k])
  endforall;
