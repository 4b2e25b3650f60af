-- =============================================================================
-- messages.m : arm, chunk, completion and wakeup message model
-- =============================================================================
--
-- One slot, two banks, four uses and four chunks, so that each generation is
-- used twice. Left out: the second slot and the other register file, the
-- collective check, the crossbar and the lanes (a release ends at the bank),
-- the free list, and the bank's memory ports, whose stalls appear only as an
-- unbounded wait in the entry register. The bank pipeline model covers those.
--
-- VARIANT 0 is the design. Every other value removes one rule and must fail.

const
  BANKS    : 2;
  USES     : 4;
  CHUNKS   : 4;
  FIRSTS   : 1;
  ENTRIES  : 2;
  PIPE     : 2;
  VARIANT  : 0;

  -- variants
  V_NO_GEN_IN_BANK  : 1;
  V_ARM_OVERTAKES   : 2;
  V_NO_HELD_STACK   : 3;
  V_NO_ENTRY_WATCH  : 4;
  V_REARM_AT_DONE   : 5;
  V_NO_VALID_BIT    : 6;
  V_NO_EARLY_COUNT  : 7;
  V_COMPLETION_AHEAD: 8;

type
  BankId      : 0..BANKS-1;
  UseId       : 0..USES-1;
  UseCount    : 0..USES;
  ChunkId     : 0..CHUNKS-1;
  ChunkCount  : 0..CHUNKS;
  Gen         : 0..1;
  Count       : 0..3;
  StreamIndex : 0..USES+CHUNKS-1;
  StreamCount : 0..USES+CHUNKS;
  PipeIndex   : 0..PIPE-1;
  PipeCount   : 0..PIPE;

  Place : enum { UNPOSTED, STREAM, FLIGHT, ENTRY, STACKED, READY, WALKING, RELEASED };
  Kind  : enum { ARM, CHUNK };

  Descriptor : record
    kind  : Kind;
    use   : UseId;
    chunk : ChunkId;
  end;

  ChunkState : record
    place   : Place;
    waits   : boolean;
    use     : UseId;
    bank    : BankId;
    readyFlag : boolean;
  end;

  BankState : record
    seen    : boolean;
    lastGen : Gen;
    woken   : array [Gen] of boolean;
  end;

var
  -- host and receive side
  armsPosted   : UseCount;
  chunksPosted : ChunkCount;
  firstsPosted : 0..FIRSTS;
  compSent     : array [UseId] of Count;

  -- intake stream, oldest first
  stream      : array [StreamIndex] of Descriptor;
  streamCount : StreamCount;

  -- messages in flight
  armFlight    : boolean;
  armFlightUse : UseId;
  compPending  : array [UseId] of Count;
  stageBusy    : boolean;
  stageArm     : boolean;
  stageUse     : UseId;
  pipe         : array [PipeIndex] of UseId;
  pipeCount    : PipeCount;

  -- scoreboard slot
  sbValid    : boolean;
  sbGen      : Gen;
  sbArmed    : boolean;
  sbExpected : Count;
  sbArrived  : Count;
  sbEarly    : Count;

  -- banks and chunks
  bank  : array [BankId] of BankState;
  chunk : array [ChunkId] of ChunkState;

  -- ghosts for the checks
  sbUse     : UseId;
  earlyUse  : UseId;
  armTaken  : array [UseId] of boolean;
  done      : array [UseId] of boolean;
  delivered : array [UseId] of boolean;

-- =============================================================================
-- Functions
-- =============================================================================

function genOf(u : UseId) : Gen;
begin
  return u % 2;
end;

-- use 0 takes two completions, so that two of them can meet on the slot
function expectOf(u : UseId) : Count;
begin
  if u = 0 then
    return 2;
  end;
  return 1;
end;

function sbDone() : boolean;
begin
  return sbValid & sbArmed & sbArrived >= sbExpected;
end;

function inBlock() : ChunkCount;
var n : ChunkCount;
begin
  n := 0;
  for c : ChunkId do
    if chunk[c].place != UNPOSTED & chunk[c].place != RELEASED then
      n := n + 1;
    end;
  end;
  return n;
end;

function bankLoad(b : BankId) : ChunkCount;
var n : ChunkCount;
begin
  n := 0;
  for c : ChunkId do
    if chunk[c].place = FLIGHT | chunk[c].place = ENTRY | chunk[c].place = STACKED
       | chunk[c].place = READY | chunk[c].place = WALKING then
      if chunk[c].bank = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function stackSet(b : BankId; g : Gen) : boolean;
begin
  return exists c : ChunkId do
    chunk[c].place = STACKED & chunk[c].bank = b & genOf(chunk[c].use) = g
  endexists;
end;

function entryBusy(b : BankId) : boolean;
begin
  return exists c : ChunkId do
    chunk[c].place = ENTRY & chunk[c].bank = b
  endexists;
end;

function chunkReady(c : ChunkId) : boolean;
var b : BankId;
begin
  if !chunk[c].waits | chunk[c].readyFlag then
    return true;
  end;
  b := chunk[c].bank;
  if !bank[b].seen then
    return false;
  end;
  if VARIANT = V_NO_GEN_IN_BANK then
    return true;
  end;
  return bank[b].lastGen = genOf(chunk[c].use);
end;

-- the host learns that a use is done from a command or a counter, both of
-- which come after every bank has applied the wakeup
function mayRearm(u : UseId) : boolean;
begin
  if VARIANT = V_REARM_AT_DONE then
    return done[u];
  end;
  return delivered[u];
end;

procedure pushWakeup(u : UseId);
begin
  done[u] := true;
  pipe[pipeCount] := u;
  pipeCount := pipeCount + 1;
end;

procedure popStream();
begin
  for i : StreamIndex do
    if i + 1 < streamCount then
      stream[i] := stream[i + 1];
    end;
  end;
  streamCount := streamCount - 1;
  undefine stream[streamCount];
end;

procedure postChunk(waits : boolean);
var c : ChunkId;
begin
  c := chunksPosted;
  chunk[c].place := STREAM;
  chunk[c].waits := waits;
  chunk[c].readyFlag := false;
  if waits then
    chunk[c].use := armsPosted - 1;
  end;
  stream[streamCount].kind := CHUNK;
  stream[streamCount].chunk := c;
  streamCount := streamCount + 1;
  chunksPosted := chunksPosted + 1;
end;

-- =============================================================================
-- Scoreboard updates
-- =============================================================================

procedure applyCompletion(v : UseId);
var g : Gen;
begin
  g := genOf(v);

  if !sbValid then
    sbValid := true;
    sbGen := 1 - g;
    sbArmed := false;
    sbArrived := 0;
    sbEarly := 1;
    earlyUse := v;

  elsif g != sbGen then
    if sbEarly = 0 then
      earlyUse := v;
    else
      assert earlyUse = v "early count holds completions of two uses";
    end;
    sbEarly := sbEarly + 1;

  elsif sbArmed & !sbDone() then
    assert sbUse = v "completion counted into another use";
    sbArrived := sbArrived + 1;
    assert sbArrived <= sbExpected "arrived above expected (OVER)";
    if sbArrived = sbExpected then
      pushWakeup(v);
    end;

  else
    error "completion for a done or unarmed use dropped (OVER)";
  end;
end;

procedure applyArm(u : UseId);
var g : Gen;
begin
  g := genOf(u);

  if sbValid & sbArmed & !sbDone() then
    error "arm of a slot that is armed and not done (REARM)";
  end;
  if sbValid & sbGen = g then
    error "arm with the current generation (GEN)";
  end;

  if !sbValid | VARIANT = V_NO_EARLY_COUNT then
    sbArrived := 0;
  else
    if sbEarly > 0 then
      assert earlyUse = u "early count of another use taken by the arm";
    end;
    sbArrived := sbEarly;
  end;
  sbEarly := 0;
  undefine earlyUse;
  sbValid := true;
  sbGen := g;
  sbArmed := true;
  sbExpected := expectOf(u);
  sbUse := u;
  armTaken[u] := true;

  assert sbArrived <= sbExpected "arm finds arrived above expected (OVER)";
  if sbArrived = sbExpected then
    pushWakeup(u);
  end;
end;

-- =============================================================================
-- Host and receive side
-- =============================================================================

rule "host posts arm"
  armsPosted < USES & (armsPosted = 0 | mayRearm(armsPosted - 1))
==>
begin
  stream[streamCount].kind := ARM;
  stream[streamCount].use := armsPosted;
  streamCount := streamCount + 1;
  armsPosted := armsPosted + 1;
end;

-- a chunk can only wait on the last use armed in the stream, because the arm
-- comes first and the next arm comes after every chunk of the use
rule "host posts waiting chunk"
  chunksPosted < CHUNKS & armsPosted > 0 & inBlock() < BANKS * ENTRIES
==>
begin
  postChunk(true);
end;

rule "host posts first-step chunk"
  chunksPosted < CHUNKS & firstsPosted < FIRSTS & inBlock() < BANKS * ENTRIES
==>
begin
  postChunk(false);
  firstsPosted := firstsPosted + 1;
end;

ruleset u : UseId do
  rule "receive side sends completion"
    compSent[u] < expectOf(u)
    & (u = 0 | armTaken[u - 1] | VARIANT = V_COMPLETION_AHEAD)
  ==>
  begin
    compSent[u] := compSent[u] + 1;
    compPending[u] := compPending[u] + 1;
  end;
end;

-- =============================================================================
-- Intake
-- =============================================================================

ruleset b : BankId do
  rule "intake sends chunk to bank"
    streamCount > 0 & stream[0].kind = CHUNK & bankLoad(b) < ENTRIES
  ==>
  var c : ChunkId;
  begin
    c := stream[0].chunk;
    chunk[c].place := FLIGHT;
    chunk[c].bank := b;
    popStream();
  end;
end;

rule "intake passes arm"
  streamCount > 0 & stream[0].kind = ARM & !armFlight
  & (VARIANT = V_ARM_OVERTAKES | !exists c : ChunkId do chunk[c].place = FLIGHT endexists)
==>
begin
  armFlight := true;
  armFlightUse := stream[0].use;
  popStream();
end;

-- =============================================================================
-- Scoreboard
-- =============================================================================

rule "scoreboard reads arm"
  !stageBusy & armFlight
==>
begin
  stageBusy := true;
  stageArm := true;
  stageUse := armFlightUse;
  armFlight := false;
  undefine armFlightUse;
end;

ruleset u : UseId do
  rule "scoreboard reads completion"
    !stageBusy & compPending[u] > 0
  ==>
  begin
    stageBusy := true;
    stageArm := false;
    stageUse := u;
    compPending[u] := compPending[u] - 1;
  end;
end;

rule "scoreboard writes"
  stageBusy & pipeCount < PIPE
==>
begin
  if stageArm then
    applyArm(stageUse);
  else
    applyCompletion(stageUse);
  end;
  stageBusy := false;
  undefine stageArm;
  undefine stageUse;
end;

-- the broadcast reaches every bank in the same cycle
rule "wakeup reaches banks"
  pipeCount > 0
==>
var u : UseId;
var g : Gen;
begin
  u := pipe[0];
  g := genOf(u);

  for b : BankId do
    bank[b].seen := true;
    bank[b].lastGen := g;
    if stackSet(b, g) then
      bank[b].woken[g] := true;
    end;
  end;

  for c : ChunkId do
    if chunk[c].place = ENTRY & chunk[c].waits then
      if VARIANT = V_NO_GEN_IN_BANK | genOf(chunk[c].use) = g then
        if VARIANT != V_NO_ENTRY_WATCH then
          chunk[c].readyFlag := true;
        end;
      end;
    end;
  end;

  delivered[u] := true;
  for i : PipeIndex do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipeCount := pipeCount - 1;
  undefine pipe[pipeCount];
end;

-- =============================================================================
-- Banks
-- =============================================================================

ruleset c : ChunkId do
  -- the entry register tests the chunk from its first cycle and keeps a
  -- ready result, so a later wakeup of the next use cannot undo it
  rule "bank takes chunk into entry register"
    chunk[c].place = FLIGHT & !entryBusy(chunk[c].bank)
  ==>
  begin
    chunk[c].place := ENTRY;
    chunk[c].readyFlag := false;
    if VARIANT != V_NO_ENTRY_WATCH then
      chunk[c].readyFlag := chunkReady(c);
    end;
  end;

  -- a chunk that is not ready stays in the entry register while its stack is
  -- woken and not yet taken, or it would leave with the earlier use
  rule "bank commits chunk"
    chunk[c].place = ENTRY
    & (chunkReady(c) | VARIANT = V_NO_HELD_STACK
       | !bank[chunk[c].bank].woken[genOf(chunk[c].use)])
  ==>
  begin
    if chunkReady(c) then
      chunk[c].place := READY;
    else
      chunk[c].place := STACKED;
    end;
    chunk[c].readyFlag := false;
  end;

  rule "bank releases chunk"
    chunk[c].place = READY | chunk[c].place = WALKING
  ==>
  begin
    if chunk[c].waits then
      assert done[chunk[c].use] "chunk released before its use is done";
    end;
    chunk[c].place := RELEASED;
    undefine chunk[c].bank;
  end;
end;

ruleset b : BankId; g : Gen do
  rule "walker takes woken stack"
    bank[b].woken[g]
  ==>
  begin
    for c : ChunkId do
      if chunk[c].place = STACKED & chunk[c].bank = b & genOf(chunk[c].use) = g then
        chunk[c].place := WALKING;
      end;
    end;
    bank[b].woken[g] := false;
  end;
end;

-- =============================================================================
-- End of a run
-- =============================================================================

rule "all chunks released"
  armsPosted = USES & chunksPosted = CHUNKS & streamCount = 0 & !armFlight
  & !stageBusy & pipeCount = 0
  & (forall u : UseId do compSent[u] = expectOf(u) & compPending[u] = 0 endforall)
  & (forall c : ChunkId do chunk[c].place = RELEASED endforall)
==>
begin
end;

invariant "a woken stack is never empty while its bank has not taken it"
  forall b : BankId do forall g : Gen do
    bank[b].woken[g] -> stackSet(b, g)
  endforall endforall;

invariant "a done use has had all its completions counted"
  forall u : UseId do
    (done[u] & VARIANT != V_NO_EARLY_COUNT) -> compSent[u] = expectOf(u)
  endforall;

-- =============================================================================
-- Reset state
-- =============================================================================

startstate "after reset"
begin
  armsPosted := 0;
  chunksPosted := 0;
  firstsPosted := 0;
  streamCount := 0;
  armFlight := false;
  stageBusy := false;
  pipeCount := 0;

  for u : UseId do
    compSent[u] := 0;
    compPending[u] := 0;
    armTaken[u] := false;
    done[u] := false;
    delivered[u] := false;
  end;

  for c : ChunkId do
    chunk[c].place := UNPOSTED;
    chunk[c].waits := false;
    chunk[c].readyFlag := false;
  end;

  for b : BankId do
    bank[b].seen := false;
    for g : Gen do
      bank[b].woken[g] := false;
    end;
  end;

  -- the slot word is never initialized, only its valid bit
  sbValid := false;
  sbArmed := false;
  sbEarly := 0;
  if VARIANT = V_NO_VALID_BIT then
    sbValid := true;
    sbGen := 0;
    sbArrived := 0;
    sbExpected := 0;
  end;
end;
