-- Doradito message protocol: one requester, the slice, memory, two lines on one way

const
  -- planted faults, selected by make check-bugs
  --   1: no pending-fill mask over an mclk reset
  --   2: pending-fill mask kept over a uclk reset
  --   3: eviction ends when the write-back header is pushed (read-out only)
  --   4: eviction never sees its write-back leave
  Bug : 0;

  LineCount : 2;
  RequesterCount : 2;
  MissCount : 2;
  MemDepth : 3;

type
  LineT : scalarset(LineCount);
  ValueT : 0..1;
  ReqIdT : scalarset(RequesterCount);
  SlotT : 0..RequesterCount - 1;
  MissIdT : 0..MissCount - 1;
  OpT : enum { RD, WR };
  PlaceT : enum { NOWHERE, IN_REQ_CHANNEL, IN_REPLAY, IN_MISS, IN_RSP_QUEUE, IN_RSP_LINK };

  Request : record
    op : OpT;
    line : LineT;
    id : ReqIdT;
    data : ValueT;
  end;

  Response : record
    op : OpT;
    id : ReqIdT;
    data : ValueT;
    poison : boolean;
  end;

  -- mesh_mrq message: a memory read or a write-back
  MemMessage : record
    writeback : boolean;
    line : LineT;
    miss : MissIdT;
    data : ValueT;
    poison : boolean;
  end;

  Fill : record
    miss : MissIdT;
    data : ValueT;
    poison : boolean;
  end;

  RequestQueue : record
    items : array [SlotT] of Request;
    count : 0..RequesterCount;
  end;

  ResponseQueue : record
    items : array [SlotT] of Response;
    count : 0..RequesterCount;
  end;

  MemQueue : record
    items : array [0..MemDepth - 1] of MemMessage;
    count : 0..MemDepth;
  end;

  FillQueue : record
    items : array [MissIdT] of Fill;
    count : 0..MissCount;
  end;

  Way : record
    valid : boolean;
    tag : LineT;
    present : boolean;
    dirty : boolean;
    data : ValueT;
    poison : boolean;
  end;

  MissEntry : record
    busy : boolean;
    line : LineT;
    requester : ReqIdT;
    filled : boolean;
    data : ValueT;
    poison : boolean;
  end;

  Eviction : record
    active : boolean;
    readout : boolean;
    line : LineT;
    data : ValueT;
    poison : boolean;
  end;

  Requester : record
    busy : boolean;
    op : OpT;
    line : LineT;
    exact : boolean;
    expect : ValueT;
  end;

var
  -- requester and the checker's view of each line
  requester : array [ReqIdT] of Requester;
  lastWritten : array [LineT] of ValueT;
  lost : array [LineT] of boolean;
  mclkResetLeft : boolean;
  uclkResetLeft : boolean;

  -- mesh
  reqChannel : RequestQueue;
  mrqMesh : MemQueue;
  fillMesh : FillQueue;

  -- memory
  memData : array [LineT] of ValueT;
  memPoison : array [LineT] of boolean;

  -- uclk link logic (reset by uclk_rst_n only)
  rspLinkBusy : boolean;
  rspLink : Response;
  mrqLinkBusy : boolean;
  mrqLinkOrphan : boolean;
  mrqLink : MemMessage;
  outstanding : array [MissIdT] of boolean;
  fillMask : array [MissIdT] of boolean;

  -- transaction state of both domains
  ready : boolean;
  way : Way;
  miss : array [MissIdT] of MissEntry;
  replay : RequestQueue;
  eviction : Eviction;
  rspQueue : ResponseQueue;
  wbQueue : MemQueue;
  mrqQueue : MemQueue;

-- queues

procedure PushRequest(var q : RequestQueue; r : Request);
begin
  assert q.count < RequesterCount "request queue overflow";
  q.items[q.count] := r;
  q.count := q.count + 1;
end;

procedure DropRequest(var q : RequestQueue; position : SlotT);
begin
  for i : SlotT do
    if i >= position & i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

procedure PushResponse(var q : ResponseQueue; r : Response);
begin
  assert q.count < RequesterCount "response queue overflow";
  q.items[q.count] := r;
  q.count := q.count + 1;
end;

procedure PopResponse(var q : ResponseQueue);
begin
  for i : SlotT do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

procedure PushMem(var q : MemQueue; m : MemMessage);
begin
  assert q.count < MemDepth "memory request queue overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure DropMem(var q : MemQueue; position : 0..MemDepth - 1);
begin
  for i : 0..MemDepth - 1 do
    if i >= position & i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

procedure PushFill(var q : FillQueue; f : Fill);
begin
  assert q.count < MissCount "fill channel overflow";
  q.items[q.count] := f;
  q.count := q.count + 1;
end;

procedure PopFill(var q : FillQueue);
begin
  for i : MissIdT do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

-- slice helpers

procedure Respond(op : OpT; id : ReqIdT; data : ValueT; poison : boolean);
var r : Response;
begin
  r.op := op;
  r.id := id;
  r.data := data;
  r.poison := poison;
  PushResponse(rspQueue, r);
end;

function MissFor(l : LineT) : boolean;
begin
  return exists m : MissIdT do miss[m].busy & miss[m].line = l end;
end;

function MissOnWay() : boolean;
begin
  return exists m : MissIdT do miss[m].busy end;
end;

function FreeMissId(var found : boolean) : MissIdT;
begin
  for m : MissIdT do
    if !miss[m].busy & !fillMask[m] then
      found := true;
      return m;
    end;
  end;
  found := false;
  return 0;
end;

-- one pass through the tag pipeline, true when the request is done with
function Lookup(r : Request) : boolean;
var
  found : boolean;
  id : MissIdT;
  message : MemMessage;
begin
  -- same line with a miss outstanding, or the set under eviction
  if MissFor(r.line) | eviction.active then
    return false;
  end;

  -- hit
  if way.valid & way.tag = r.line & way.present then
    if r.op = RD then
      Respond(RD, r.id, way.data, way.poison);
    else
      way.data := r.data;
      way.dirty := true;
      way.poison := false;
      Respond(WR, r.id, 0, false);
    end;
    return true;
  end;

  -- a way with a miss outstanding is never a victim
  if MissOnWay() then
    return false;
  end;

  -- dirty victim: start the eviction and wait for it
  if way.valid & way.present & way.dirty then
    eviction.active := true;
    eviction.readout := false;
    eviction.line := way.tag;
    eviction.data := way.data;
    eviction.poison := way.poison;
    way.tag := r.line;
    way.present := false;
    undefine way.dirty;
    undefine way.data;
    undefine way.poison;
    return false;
  end;

  -- full-line write allocates without a fill
  if r.op = WR then
    way.valid := true;
    way.tag := r.line;
    way.present := true;
    way.dirty := true;
    way.data := r.data;
    way.poison := false;
    Respond(WR, r.id, 0, false);
    return true;
  end;

  -- read miss
  id := FreeMissId(found);
  if !found then
    return false;
  end;
  way.valid := true;
  way.tag := r.line;
  way.present := false;
  undefine way.dirty;
  undefine way.data;
  undefine way.poison;
  miss[id].busy := true;
  miss[id].line := r.line;
  miss[id].requester := r.id;
  miss[id].filled := false;
  message.writeback := false;
  message.line := r.line;
  message.miss := id;
  undefine message.data;
  undefine message.poison;
  PushMem(mrqQueue, message);
  return true;
end;

-- checker helpers

function PlaceOf(id : ReqIdT) : PlaceT;
begin
  for i : SlotT do
    if i < reqChannel.count then
      if reqChannel.items[i].id = id then return IN_REQ_CHANNEL; end;
    end;
    if i < replay.count then
      if replay.items[i].id = id then return IN_REPLAY; end;
    end;
    if i < rspQueue.count then
      if rspQueue.items[i].id = id then return IN_RSP_QUEUE; end;
    end;
  end;
  for m : MissIdT do
    if miss[m].busy then
      if miss[m].requester = id then return IN_MISS; end;
    end;
  end;
  if rspLinkBusy then
    if rspLink.id = id then return IN_RSP_LINK; end;
  end;
  return NOWHERE;
end;

function CopiesOf(id : ReqIdT) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : SlotT do
    if i < reqChannel.count then
      if reqChannel.items[i].id = id then n := n + 1; end;
    end;
    if i < replay.count then
      if replay.items[i].id = id then n := n + 1; end;
    end;
    if i < rspQueue.count then
      if rspQueue.items[i].id = id then n := n + 1; end;
    end;
  end;
  for m : MissIdT do
    if miss[m].busy then
      if miss[m].requester = id then n := n + 1; end;
    end;
  end;
  if rspLinkBusy then
    if rspLink.id = id then n := n + 1; end;
  end;
  return n;
end;

function FillOwed(m : MissIdT) : boolean;
begin
  return (exists i : 0..MemDepth - 1 do
            i < mrqMesh.count & !mrqMesh.items[i].writeback & mrqMesh.items[i].miss = m end)
       | (exists i : MissIdT do i < fillMesh.count & fillMesh.items[i].miss = m end);
end;

-- transaction reset: both domains drop every transaction and sweep the tags
procedure TransactionReset(linkReset : boolean);
var
  dropped : array [LineT] of boolean;
  final : array [LineT] of ValueT;
  finalPoison : array [LineT] of boolean;
  place : PlaceT;
begin
  -- checker: which lines lose data
  for l : LineT do
    dropped[l] := way.valid & way.present & way.tag = l & way.dirty;
    final[l] := memData[l];
    finalPoison[l] := memPoison[l];
  end;
  for i : SlotT do
    if i < replay.count then
      if replay.items[i].op = WR then dropped[replay.items[i].line] := true; end;
    end;
  end;
  if eviction.active then
    dropped[eviction.line] := true;
  end;
  for i : 0..MemDepth - 1 do
    if i < wbQueue.count then dropped[wbQueue.items[i].line] := true; end;
    if i < mrqMesh.count then
      if mrqMesh.items[i].writeback then
        final[mrqMesh.items[i].line] := mrqMesh.items[i].data;
        finalPoison[mrqMesh.items[i].line] := mrqMesh.items[i].poison;
      end;
    end;
  end;
  if mrqLinkBusy then
    dropped[mrqLink.line] := true;
    if !linkReset then
      final[mrqLink.line] := 0;
      finalPoison[mrqLink.line] := true;
    end;
  end;
  for i : SlotT do
    if i < reqChannel.count then
      if reqChannel.items[i].op = WR then
        if linkReset then
          dropped[reqChannel.items[i].line] := true;
        else
          final[reqChannel.items[i].line] := reqChannel.items[i].data;
          finalPoison[reqChannel.items[i].line] := false;
        end;
      end;
    end;
  end;
  for l : LineT do
    if dropped[l] & (finalPoison[l] | final[l] != lastWritten[l]) then
      lost[l] := true;
    end;
  end;

  -- requester: dropped requests are forgotten, reads of damaged lines lose their expectation
  for id : ReqIdT do
    if requester[id].busy then
      place := PlaceOf(id);
      if place = IN_REPLAY | place = IN_MISS | place = IN_RSP_QUEUE
         | (linkReset & (place = IN_REQ_CHANNEL | place = IN_RSP_LINK)) then
        undefine requester[id];
        requester[id].busy := false;
      elsif requester[id].op = RD & (dropped[requester[id].line] | place = IN_RSP_LINK) then
        requester[id].exact := false;
        undefine requester[id].expect;
      end;
    end;
  end;

  -- link framing: a started outbound message finishes with poison, or is lost with the link
  if rspLinkBusy then
    if linkReset then
      undefine rspLink;
      rspLinkBusy := false;
    else
      rspLink.data := 0;
      rspLink.poison := true;
    end;
  end;
  if mrqLinkBusy then
    if linkReset then
      undefine mrqLink;
      mrqLinkBusy := false;
      mrqLinkOrphan := false;
    else
      mrqLink.data := 0;
      mrqLink.poison := true;
      mrqLinkOrphan := true;
    end;
  end;

  -- transaction state
  ready := false;
  undefine way;
  way.valid := false;
  for m : MissIdT do
    undefine miss[m];
    miss[m].busy := false;
  end;
  undefine eviction;
  eviction.active := false;
  undefine replay;
  replay.count := 0;
  undefine rspQueue;
  rspQueue.count := 0;
  undefine wbQueue;
  wbQueue.count := 0;
  undefine mrqQueue;
  mrqQueue.count := 0;
end;

-- start state

startstate "power on"
  for id : ReqIdT do
    undefine requester[id];
    requester[id].busy := false;
  end;
  for l : LineT do
    lastWritten[l] := 0;
    lost[l] := false;
    memData[l] := 0;
    memPoison[l] := false;
  end;
  mclkResetLeft := true;
  uclkResetLeft := true;

  undefine reqChannel;
  reqChannel.count := 0;
  undefine mrqMesh;
  mrqMesh.count := 0;
  undefine fillMesh;
  fillMesh.count := 0;

  rspLinkBusy := false;
  undefine rspLink;
  mrqLinkBusy := false;
  mrqLinkOrphan := false;
  undefine mrqLink;
  for m : MissIdT do
    outstanding[m] := false;
    fillMask[m] := false;
    undefine miss[m];
    miss[m].busy := false;
  end;

  ready := true;
  undefine way;
  way.valid := false;
  undefine eviction;
  eviction.active := false;
  undefine replay;
  replay.count := 0;
  undefine rspQueue;
  rspQueue.count := 0;
  undefine wbQueue;
  wbQueue.count := 0;
  undefine mrqQueue;
  mrqQueue.count := 0;
end;

-- requester

ruleset id : ReqIdT; l : LineT; v : ValueT do
  rule "requester sends write"
    !requester[id].busy & reqChannel.count < RequesterCount
  ==>
  var r : Request;
  begin
    r.op := WR;
    r.line := l;
    r.id := id;
    r.data := v;
    PushRequest(reqChannel, r);
    requester[id].busy := true;
    requester[id].op := WR;
    requester[id].line := l;
    requester[id].exact := false;
    lastWritten[l] := v;
    lost[l] := false;
  end;
end;

ruleset id : ReqIdT; l : LineT do
  rule "requester sends read"
    !requester[id].busy & reqChannel.count < RequesterCount
  ==>
  var r : Request;
  begin
    r.op := RD;
    r.line := l;
    r.id := id;
    undefine r.data;
    PushRequest(reqChannel, r);
    requester[id].busy := true;
    requester[id].op := RD;
    requester[id].line := l;
    requester[id].exact := !lost[l];
    if !lost[l] then
      requester[id].expect := lastWritten[l];
    end;
  end;
end;

-- the mesh delivers a response whole once its last beat has left the link
procedure Deliver(r : Response);
begin
  assert requester[r.id].busy & requester[r.id].op = r.op "response the requester did not expect";
  if r.op = RD & requester[r.id].exact then
    assert !r.poison "poisoned data for a line that lost nothing";
    assert r.data = requester[r.id].expect "read did not return the last write";
  end;
  undefine requester[r.id];
  requester[r.id].busy := false;
end;

-- tag pipeline: a waiting request goes ahead of a new one

ruleset position : SlotT do
  rule "pipeline replays a waiting request"
    ready & position < replay.count
    & !(exists older : SlotT do older < position & replay.items[older].line = replay.items[position].line end)
    & rspQueue.count < RequesterCount
  ==>
  var r : Request;
  begin
    r := replay.items[position];
    if Lookup(r) then
      DropRequest(replay, position);
    end;
  end;
end;

rule "pipeline takes a new request"
  ready & reqChannel.count > 0 & rspQueue.count < RequesterCount
==>
var
  r : Request;
  waiting : boolean;
begin
  r := reqChannel.items[0];
  DropRequest(reqChannel, 0);

  -- keeps its place behind a waiting request to the same line
  waiting := exists i : SlotT do i < replay.count & replay.items[i].line = r.line end;
  if waiting | !Lookup(r) then
    PushRequest(replay, r);
  end;
end;

-- miss tracker and data path

rule "victim line read out"
  ready & eviction.active & !eviction.readout & wbQueue.count < MemDepth
==>
var message : MemMessage;
begin
  message.writeback := true;
  message.line := eviction.line;
  message.data := eviction.data;
  message.poison := eviction.poison;
  undefine message.miss;
  PushMem(wbQueue, message);
  if Bug = 3 then
    undefine eviction;
    eviction.active := false;
  else
    eviction.readout := true;
  end;
end;

ruleset m : MissIdT do
  rule "fill written and answered"
    ready & miss[m].busy & miss[m].filled & rspQueue.count < RequesterCount
  ==>
  begin
    assert way.valid & way.tag = miss[m].line & !way.present "fill for a way that moved";
    way.present := true;
    way.dirty := false;
    way.data := miss[m].data;
    way.poison := miss[m].poison;
    Respond(RD, miss[m].requester, miss[m].data, miss[m].poison);
    undefine miss[m];
    miss[m].busy := false;
  end;
end;

rule "sweep done"
  !ready
==>
begin
  ready := true;
end;

-- uclk link logic

rule "link sends response"
  ready & !rspLinkBusy & rspQueue.count > 0
==>
var r : Response;
begin
  r := rspQueue.items[0];
  PopResponse(rspQueue);
  if r.op = WR then
    Deliver(r);
  else
    rspLink := r;
    rspLinkBusy := true;
  end;
end;

rule "link sends response beat 1"
  rspLinkBusy
==>
begin
  Deliver(rspLink);
  undefine rspLink;
  rspLinkBusy := false;
end;

rule "link sends memory read"
  ready & !mrqLinkBusy & mrqQueue.count > 0 & mrqMesh.count < MemDepth
==>
var message : MemMessage;
begin
  message := mrqQueue.items[0];
  DropMem(mrqQueue, 0);
  PushMem(mrqMesh, message);
  outstanding[message.miss] := true;
end;

rule "link starts write-back"
  ready & !mrqLinkBusy & wbQueue.count > 0
==>
begin
  mrqLink := wbQueue.items[0];
  DropMem(wbQueue, 0);
  mrqLinkBusy := true;
end;

rule "link sends write-back beat 1"
  mrqLinkBusy & mrqMesh.count < MemDepth
==>
begin
  PushMem(mrqMesh, mrqLink);

  -- the outbound slot returns on ofree and ends the eviction, except for a message finished after a reset
  if eviction.active & eviction.readout & !mrqLinkOrphan & Bug != 4 then
    if eviction.line = mrqLink.line then
      undefine eviction;
      eviction.active := false;
    end;
  end;
  mrqLinkOrphan := false;
  undefine mrqLink;
  mrqLinkBusy := false;
end;

rule "link takes fill"
  fillMesh.count > 0
==>
var f : Fill;
begin
  f := fillMesh.items[0];
  if fillMask[f.miss] then
    PopFill(fillMesh);
    fillMask[f.miss] := false;
  elsif ready then
    PopFill(fillMesh);
    assert outstanding[f.miss] | Bug = 1 "fill for an id with no read outstanding";
    outstanding[f.miss] := false;
    assert miss[f.miss].busy & !miss[f.miss].filled "fill for an idle miss entry";
    miss[f.miss].filled := true;
    miss[f.miss].data := f.data;
    miss[f.miss].poison := f.poison;
  end;
end;

-- memory

rule "memory serves"
  mrqMesh.count > 0 & fillMesh.count < MissCount
==>
var
  message : MemMessage;
  f : Fill;
begin
  message := mrqMesh.items[0];
  DropMem(mrqMesh, 0);
  if message.writeback then
    memData[message.line] := message.data;
    memPoison[message.line] := message.poison;
  else
    f.miss := message.miss;
    f.data := memData[message.line];
    f.poison := memPoison[message.line];
    PushFill(fillMesh, f);
  end;
end;

-- resets

rule "mclk_rst_n alone"
  mclkResetLeft
==>
begin
  TransactionReset(false);
  mclkResetLeft := false;
  for m : MissIdT do
    if Bug != 1 then
      fillMask[m] := fillMask[m] | outstanding[m];
    end;
    outstanding[m] := false;
  end;
end;

rule "uclk_rst_n"
  uclkResetLeft
==>
var i : 0..MemDepth;
begin
  TransactionReset(true);
  uclkResetLeft := false;

  -- the mesh stop drops this slice's reads and fills, and the link forgets its FIFOs
  undefine reqChannel;
  reqChannel.count := 0;
  undefine fillMesh;
  fillMesh.count := 0;
  i := 0;
  while i < mrqMesh.count do
    if mrqMesh.items[i].writeback then
      i := i + 1;
    else
      DropMem(mrqMesh, i);
    end;
  end;
  for m : MissIdT do
    outstanding[m] := false;
    if Bug != 2 then
      fillMask[m] := false;
    end;
  end;
end;

-- properties

invariant "every request is held in exactly one place"
  forall id : ReqIdT do
    requester[id].busy -> CopiesOf(id) = 1
  end;

invariant "a masked id is still owed a fill"
  forall m : MissIdT do
    fillMask[m] -> FillOwed(m)
  end;

invariant "an outstanding id is owed a fill and owned by a miss"
  forall m : MissIdT do
    outstanding[m] -> (FillOwed(m) & miss[m].busy & !miss[m].filled)
  end;

invariant "one miss per line and it owns the way"
  forall m : MissIdT do
    miss[m].busy -> (way.valid & way.tag = miss[m].line & !way.present
                     & forall n : MissIdT do n != m -> !(miss[n].busy) end)
  end;

invariant "an evicted line is not also present in the way"
  eviction.active -> !(way.valid & way.present & way.tag = eviction.line)

liveness "every request is answered"
  forall id : ReqIdT do !requester[id].busy end;
