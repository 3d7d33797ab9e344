-- ----------------------------------------------------------------
-- pipeline.m  Ingress, hazard table, relocator and idx_ by cycle
-- ----------------------------------------------------------------

-- ================================================================
-- Sizes
-- ================================================================

const
  KEYS          : 2;
  PUTS          : 6;      -- put records in a run, numbered 1 to PUTS
  HEADS         : 2;
  ENTRIES       : 4;      -- hazard table entries
  READY_FREE    : 3;      -- put_tready needs this many free entries
  KEY_STAGES    : 2;      -- cycles from the transfer to the table write;
                          -- the transfer is cycle 1 and the write cycle 3
  QUEUE_DEPTH   : 4;      -- update queue

-- Choices, each selectable so that the failing run can be repeated
  BYPASS        : 1;      -- the match sees the entry written this cycle
  HAZARD_DROP   : 2;      -- 1 drops a matching record, 2 also waits for
                          -- the matching put before victim done

type
  Key     : 0..KEYS-1;
  PutId   : 0..PUTS;       -- 0 is the victim's own record
  Head    : 0..HEADS-1;
  Entry   : 0..ENTRIES-1;

  Beat : record
    valid : boolean;
    first : boolean;
    last  : boolean;
    id    : PutId;
    key   : Key;
    head  : Head;
  end;

  Update : record
    relocated : boolean;
    id        : PutId;
    key       : Key;
  end;

  Where : enum { AtNone, AtVictim, AtCopy, AtPut };

  Offer : record
    valid  : boolean;
    first  : boolean;
    last   : boolean;
    key    : Key;
    head   : Head;
  end;

  VictimPhase : enum { VictimParse, VictimPlace, VictimDrain, VictimDone };

-- ================================================================
-- State
-- ================================================================

var
  -- host side of put_
  offer        : Offer;
  issued       : 0..PUTS;

  -- key pipe, one stage a cycle, written from the last stage
  keyStage     : array [1..KEY_STAGES] of Beat;

  -- beat path: port register, then dispatch
  port         : Beat;
  dispatch     : Beat;

  -- hazard table
  entryValid   : array [Entry] of boolean;
  entryKey     : array [Entry] of Key;
  entryId      : array [Entry] of PutId;

  -- update queue in acceptance order
  queueCount   : 0..QUEUE_DEPTH;
  queue        : array [0..QUEUE_DEPTH-1] of Update;

  -- relocator: one live record of key 0 in the victim
  phase        : VictimPhase;
  relocHead    : Head;
  matched      : array [PutId] of boolean;
  drainCount   : 0..QUEUE_DEPTH;

  -- host index
  where        : array [Key] of Where;
  version      : array [Key] of PutId;

-- ================================================================
-- Helpers
-- ================================================================

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if !entryValid[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function PutReady() : boolean;
begin
  return FreeEntries() >= READY_FREE;
end;

-- Match against every entry, and the cycle-3 write when bypassed.
function Matches(k : Key) : boolean;
begin
  return (exists e : Entry do entryValid[e] & entryKey[e] = k endexists)
         | (BYPASS = 1 & keyStage[KEY_STAGES].valid & keyStage[KEY_STAGES].key = k);
end;

-- Puts transferred two or more cycles ago that have not been released
function OldPutOf(k : Key) : boolean;
begin
  return (exists e : Entry do entryValid[e] & entryKey[e] = k endexists)
         | (keyStage[KEY_STAGES].valid & keyStage[KEY_STAGES].key = k);
end;

procedure Push(u : Update);
begin
  assert queueCount < QUEUE_DEPTH "update queue overflow";
  queue[queueCount] := u;
  queueCount := queueCount + 1;
end;

procedure Pop();
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queueCount then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

procedure ClearBeat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

-- Index: host puts unconditionally, relocations on a matching old location
procedure Apply(u : Update);
begin
  if !u.relocated then
    if u.id <= version[u.key] then
      error "order: an older put replaces a newer one";
    endif;
    where[u.key] := AtPut;
    version[u.key] := u.id;
  elsif where[u.key] = AtVictim then
    where[u.key] := AtCopy;
  endif;
end;

-- ================================================================
-- Start
-- ================================================================

startstate
begin
  undefine offer;
  offer.valid := false;
  issued := 0;
  for s : 1..KEY_STAGES do
    ClearBeat(keyStage[s]);
  endfor;
  ClearBeat(port);
  ClearBeat(dispatch);
  for e : Entry do
    entryValid[e] := false;
    undefine entryKey[e];
    undefine entryId[e];
  endfor;
  queueCount := 0;
  undefine queue;
  phase := VictimParse;
  relocHead := 0;
  for p : PutId do
    matched[p] := false;
  endfor;
  drainCount := 0;
  for k : Key do
    where[k] := AtNone;
    version[k] := 0;
  endfor;
  where[0] := AtVictim;
end;

-- ================================================================
-- One clk_core cycle
-- ================================================================

-- Inputs of the cycle: the host's next put (or none), idx_tready, whether
-- the relocator parses its record now and to which head, and which of
-- put and relocated record a head takes when both arrive.
ruleset newKey : 0..KEYS; newHead : Head; newLong : boolean;
        idxReady : boolean; parseNow : boolean; relocTo : Head;
        putFirst : boolean do
rule "cycle"
  (newKey = KEYS -> (newHead = 0 & !newLong))
  & (!parseNow -> relocTo = 0)
  & (newKey < KEYS -> (!offer.valid & issued < PUTS))
  & (phase = VictimParse | (!parseNow & relocTo = 0))
==>
var ready       : boolean;
var taken       : boolean;
var headTaken   : array [Head] of boolean;
var pushed      : array [0..1] of Update;
var pushCount   : 0..2;
var release     : PutId;
var releaseOn   : boolean;
var u           : Update;
var b           : Beat;
var free        : Entry;
var found       : boolean;
var accepted    : boolean;
begin
  -- host presents a new put record (first beat, and a value beat if long)
  if newKey < KEYS then
    offer.valid := true;
    offer.first := true;
    offer.last := !newLong;
    offer.key := newKey;
    offer.head := newHead;
  endif;
  ready := PutReady();

  -- relocator parse: compare with every entry in one cycle
  if parseNow then
    if HAZARD_DROP != 0 & Matches(0) then
      for e : Entry do
        if entryValid[e] & entryKey[e] = 0 then
          matched[entryId[e]] := true;
        endif;
      endfor;
      if keyStage[KEY_STAGES].valid & keyStage[KEY_STAGES].key = 0 then
        matched[keyStage[KEY_STAGES].id] := true;
      endif;
      phase := VictimDrain;
      drainCount := queueCount;
    else
      if HAZARD_DROP != 0 & OldPutOf(0) then
        error "3-cycle rule: a relocated record passed an older put";
      endif;
      relocHead := relocTo;
      phase := VictimPlace;
    endif;
  endif;

  -- heads take the dispatched beat and the relocated record
  pushCount := 0;
  undefine pushed;
  for h : Head do
    headTaken[h] := false;
  endfor;
  taken := false;
  if dispatch.valid then
    if !(phase = VictimPlace & relocHead = dispatch.head & !putFirst)
       & (!dispatch.last | queueCount + pushCount < QUEUE_DEPTH) then
      taken := true;
      headTaken[dispatch.head] := true;
      if dispatch.last then
        undefine u;
        u.relocated := false;
        u.id := dispatch.id;
        u.key := dispatch.key;
        pushed[pushCount] := u;
        pushCount := pushCount + 1;
      endif;
    endif;
  endif;
  if phase = VictimPlace & !headTaken[relocHead]
     & queueCount + pushCount < QUEUE_DEPTH then
    -- host update of the same cycle goes first
    undefine u;
    u.relocated := true;
    u.id := 0;
    u.key := 0;
    pushed[pushCount] := u;
    pushCount := pushCount + 1;
    phase := VictimDrain;
    drainCount := queueCount + pushCount;
  endif;

  -- idx_ handshake, and the entry's release at the end of this cycle
  releaseOn := false;
  undefine release;
  if idxReady & queueCount > 0 then
    u := queue[0];
    Pop();
    Apply(u);
    if !u.relocated then
      releaseOn := true;
      release := u.id;
    endif;
    if drainCount > 0 then
      drainCount := drainCount - 1;
    endif;
  endif;
  for i : 0..1 do
    if i < pushCount then
      Push(pushed[i]);
    endif;
  endfor;

  -- victim done after the drain
  if phase = VictimDrain & drainCount = 0
     & (HAZARD_DROP != 2
        | forall p : PutId do matched[p] -> p <= version[0] endforall) then
    phase := VictimDone;
  endif;

  -- beat path, one beat a cycle through the port register
  ready := ready & (!port.valid | taken | !dispatch.valid);
  if taken | !dispatch.valid then
    dispatch := port;
    ClearBeat(port);
  endif;
  accepted := false;
  if ready & offer.valid & !port.valid then
    accepted := true;
    undefine b;
    b.valid := true;
    b.first := offer.first;
    b.last := offer.last;
    b.key := offer.key;
    b.head := offer.head;
    if offer.first then
      issued := issued + 1;
    endif;
    b.id := issued;
    port := b;
    if offer.last then
      undefine offer;
      offer.valid := false;
    else
      offer.first := false;
      offer.last := true;
    endif;
  endif;

  -- table write, release, then key pipe shift
  if keyStage[KEY_STAGES].valid then
    found := false;
    undefine free;
    for e : Entry do
      if !entryValid[e] & !found then
        free := e;
        found := true;
      endif;
    endfor;
    if !found then
      error "hazard table full at a cycle-3 write";
    endif;
    entryValid[free] := true;
    entryKey[free] := keyStage[KEY_STAGES].key;
    entryId[free] := keyStage[KEY_STAGES].id;
  endif;
  if releaseOn then
    for e : Entry do
      if entryValid[e] & entryId[e] = release then
        entryValid[e] := false;
        undefine entryKey[e];
        undefine entryId[e];
      endif;
    endfor;
  endif;
  for s : 1..KEY_STAGES-1 do
    keyStage[KEY_STAGES+1-s] := keyStage[KEY_STAGES-s];
  endfor;
  ClearBeat(keyStage[1]);

  -- key pipe starts at the transfer, whatever the heads do
  if port.valid & port.first & port.id = issued & accepted then
    keyStage[1] := port;
  endif;
end;
end;

-- ================================================================
-- Properties
-- ================================================================

invariant "ownership: no index entry names the erased victim"
  phase = VictimDone -> forall k : Key do where[k] != AtVictim endforall;

invariant "data: a copy is named only while no put has been applied"
  forall k : Key do where[k] = AtCopy -> version[k] = 0 endforall;

-- Every run can reach the end: all puts indexed and the victim done.
liveness "every put reaches the index and the victim finishes"
  issued = PUTS & !offer.valid & !port.valid & !dispatch.valid
  & queueCount = 0 & phase = VictimDone
  & forall e : Entry do !entryValid[e] endforall;
