-- Doradito tag pipeline, cycle by cycle: one set, two ways, two lines a sector

const
  -- planted faults, selected by make check-bugs
  --   1: a pending row is visible only until its macro write
  --   2: an update merges into an entry that has already taken P0
  --   3: no forward of pending rows to P2
  --   4: queue order kept by line address, not DRAM location
  --   5: an uncorrectable tag turns the whole lookup into a miss
  --   6: a double-bit tag error is squashed and replayed like a single one
  --   7: a replayed request drops its place in line when it re-enters P0
  --   8: P2 sees only entries registered before this cycle, not the one P3 forms
  Bug : 0;

  RequestBudget : 2;
  StallLimit : 12;
  QueueDepth : 6;
  MissCount : 2;
  TableSize : 3;
  StageCount : 5;

type
  SectorT : scalarset(3);
  WayT : 0..1;
  LineT : 0..1;
  ValueT : 0..1;
  RequestT : 0..RequestBudget - 1;
  MissT : 0..MissCount - 1;
  QueueT : 0..QueueDepth - 1;
  TableT : 0..TableSize - 1;
  StageT : 0..StageCount - 1;
  OpT : enum { RD, WR };
  KindT : enum { BUBBLE, LOOKUP, FILL };
  CommandT : enum { READ_RESPOND, READ_WRITEBACK, WRITE_REQUEST, WRITE_FILL };
  EntryStateT : enum { OPEN, IN_P0, AFTER_P0, EXPIRED };

  TagEntry : record
    valid : boolean;
    sector : SectorT;
    errors : 0..2;
  end;

  LineState : record
    valid : boolean;
    dirty : boolean;
  end;

  -- one set's tag row and state row
  Row : record
    tag : array [WayT] of TagEntry;
    state : array [WayT] of array [LineT] of LineState;
  end;

  Command : record
    kind : CommandT;
    way : WayT;
    line : LineT;
    sector : SectorT;
    data : ValueT;
    request : RequestT;
  end;

  Op : record
    kind : KindT;
    request : RequestT;
    miss : MissT;
    corrected : boolean;
    row : Row;
    probe : array [WayT] of boolean;
    commandCount : 0..2;
    commands : array [0..1] of Command;
    answer : boolean;
    answerData : ValueT;
  end;

  PendingEntry : record
    state : EntryStateT;
    row : Row;
  end;

  ReplayEntry : record
    request : RequestT;
    corrected : boolean;
    inflight : boolean;
  end;

  MissEntry : record
    busy : boolean;
    sector : SectorT;
    line : LineT;
    way : WayT;
    request : RequestT;
    arrived : boolean;
    started : boolean;
    data : ValueT;
  end;

  Eviction : record
    active : boolean;
    way : WayT;
    remaining : 0..2;
  end;

  RequestRecord : record
    live : boolean;
    op : OpT;
    sector : SectorT;
    line : LineT;
    data : ValueT;
    seen : boolean;
    exact : boolean;
    expect : ValueT;
  end;

var
  -- macros
  tagState : Row;

  -- pipeline
  stage : array [StageT] of Op;
  table : array [TableT] of PendingEntry;
  tableCount : 0..TableSize;
  replay : array [RequestT] of ReplayEntry;
  replayCount : 0..RequestBudget;
  miss : array [MissT] of MissEntry;
  eviction : Eviction;
  queue : array [QueueT] of Command;
  queueCount : 0..QueueDepth;

  -- DRAM and memory
  dram : array [WayT] of array [LineT] of ValueT;
  memory : array [SectorT] of array [LineT] of ValueT;

  -- request source and checker
  incomingValid : boolean;
  incoming : RequestT;
  issued : 0..RequestBudget;
  requests : array [RequestT] of RequestRecord;
  truth : array [SectorT] of array [LineT] of ValueT;
  lastSent : array [SectorT] of array [LineT] of ValueT;
  lost : array [SectorT] of array [LineT] of boolean;
  injectLeft : boolean;

  -- watchdog: cycles with work held, DRAM and memory idle, and nothing moving
  stalled : 0..StallLimit;
  progress : boolean;

-- helpers

procedure ClearOp(var op : Op);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure Answer(request : RequestT; data : ValueT);
begin
  assert requests[request].live & requests[request].op = RD "answer for no read";
  if requests[request].exact then
    assert data = requests[request].expect "read did not return the last write";
  end;
  undefine requests[request];
  requests[request].live := false;
end;

procedure Retire(request : RequestT);
begin
  undefine requests[request];
  requests[request].live := false;
end;

function NewestRow() : Row;
begin
  if tableCount > 0 then
    return table[tableCount - 1].row;
  end;
  return tagState;
end;

procedure PostUpdate(row : Row);
begin
  if tableCount > 0 & (table[tableCount - 1].state = OPEN | Bug = 2) then
    table[tableCount - 1].row := row;
  else
    assert tableCount < TableSize "pending-update table overflow";
    table[tableCount].state := OPEN;
    table[tableCount].row := row;
    tableCount := tableCount + 1;
  end;
end;

procedure AddCommand(var op : Op; kind : CommandT; way : WayT; line : LineT; sector : SectorT; data : ValueT; request : RequestT);
begin
  op.commands[op.commandCount].kind := kind;
  op.commands[op.commandCount].way := way;
  op.commands[op.commandCount].line := line;
  op.commands[op.commandCount].sector := sector;
  op.commands[op.commandCount].data := data;
  op.commands[op.commandCount].request := request;
  op.commandCount := op.commandCount + 1;
end;

function MissForLine(s : SectorT; k : LineT) : boolean;
begin
  return exists m : MissT do miss[m].busy & miss[m].sector = s & miss[m].line = k end;
end;

function MissOnWay(w : WayT) : boolean;
begin
  return exists m : MissT do miss[m].busy & miss[m].way = w end;
end;

function ReplayPosition(request : RequestT) : RequestT;
begin
  for i : RequestT do
    if i < replayCount then
      if replay[i].request = request then return i; end;
    end;
  end;
  error "request not in the replay queue";
end;

function InReplay(request : RequestT) : boolean;
begin
  return exists i : RequestT do i < replayCount & replay[i].request = request end;
end;

-- an older request to the same line is waiting
function OlderWaiting(request : RequestT) : boolean;
var s : SectorT; k : LineT;
begin
  s := requests[request].sector;
  k := requests[request].line;
  for i : RequestT do
    if i < replayCount then
      if replay[i].request = request then return false; end;
      if requests[replay[i].request].sector = s & requests[replay[i].request].line = k then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure DropReplay(position : RequestT);
begin
  for i : RequestT do
    if i >= position & i + 1 < replayCount then
      replay[i] := replay[i + 1];
    end;
  end;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

-- waiting requests keep their place among requests to their line
procedure Wait(op : Op; corrected : boolean);
var i : RequestT;
begin
  if InReplay(op.request) then
    i := ReplayPosition(op.request);
    replay[i].inflight := false;
    replay[i].corrected := corrected;
  else
    replay[replayCount].request := op.request;
    replay[replayCount].corrected := corrected;
    replay[replayCount].inflight := false;
    replayCount := replayCount + 1;
  end;
end;

procedure Done(op : Op);
begin
  if InReplay(op.request) then
    DropReplay(ReplayPosition(op.request));
  end;
end;

function FreeMiss(var found : boolean) : MissT;
begin
  for m : MissT do
    if !miss[m].busy then
      found := true;
      return m;
    end;
  end;
  found := false;
  return 0;
end;

procedure StartMiss(var op : Op; w : WayT);
var found : boolean; m : MissT;
begin
  m := FreeMiss(found);
  assert found "no free miss entry";
  miss[m].busy := true;
  miss[m].sector := requests[op.request].sector;
  miss[m].line := requests[op.request].line;
  miss[m].way := w;
  miss[m].request := op.request;
  miss[m].arrived := false;
  miss[m].started := false;
  progress := true;
end;

function CanVictim(op : Op; row : Row; w : WayT) : boolean;
begin
  return !MissOnWay(w) & !op.probe[w] & !(eviction.active & eviction.way = w);
end;

procedure LoseSector(s : SectorT);
begin
  for k : LineT do
    lost[s][k] := true;
  end;
  for r : RequestT do
    if requests[r].live then
      if requests[r].op = RD & requests[r].sector = s then
        requests[r].exact := false;
      end;
    end;
  end;
end;

-- P3 decide for a lookup
procedure DecideLookup(var op : Op; preferred : WayT);
var
  row : Row;
  s : SectorT;
  k : LineT;
  changed : boolean;
  hit : boolean;
  hitWay : WayT;
  victim : WayT;
  victimFound : boolean;
  dirtyCount : 0..2;
  found : boolean;
  m : MissT;
  removed : boolean;
begin
  row := op.row;
  s := requests[op.request].sector;
  k := requests[op.request].line;
  changed := false;
  removed := false;

  -- tag errors
  if exists w : WayT do row.tag[w].valid & row.tag[w].errors > 0 end then
    if Bug = 6 then
      for w : WayT do
        if row.tag[w].errors = 1 then row.tag[w].errors := 0; end;
      end;
      PostUpdate(row);
      Wait(op, true);
      return;
    end;
    if !op.corrected & exists w : WayT do row.tag[w].valid & row.tag[w].errors = 1 end then
      for w : WayT do
        if row.tag[w].errors = 1 then row.tag[w].errors := 0; end;
      end;
      PostUpdate(row);
      Wait(op, true);
      return;
    end;
    for w : WayT do
      if row.tag[w].valid & row.tag[w].errors > 0 then
        LoseSector(row.tag[w].sector);
        undefine row.tag[w];
        row.tag[w].valid := false;
        row.tag[w].errors := 0;
        for j : LineT do
          row.state[w][j].valid := false;
          undefine row.state[w][j].dirty;
        end;
        changed := true;
        removed := true;
      end;
    end;
  end;

  -- same line waiting or missing, or the set under eviction
  if OlderWaiting(op.request) | MissForLine(s, k) | eviction.active then
    if changed then PostUpdate(row); end;
    Wait(op, op.corrected);
    return;
  end;

  hit := false;
  for w : WayT do
    if row.tag[w].valid & row.tag[w].sector = s then
      hit := true;
      hitWay := w;
    end;
  end;
  if Bug = 5 & removed then
    hit := false;
  end;

  -- sector present
  if hit then
    if requests[op.request].op = WR then
      row.state[hitWay][k].valid := true;
      row.state[hitWay][k].dirty := true;
      PostUpdate(row);
      AddCommand(op, WRITE_REQUEST, hitWay, k, s, requests[op.request].data, op.request);
      Done(op);
      return;
    end;
    if row.state[hitWay][k].valid then
      if changed then PostUpdate(row); end;
      AddCommand(op, READ_RESPOND, hitWay, k, s, 0, op.request);
      Done(op);
      return;
    end;
    m := FreeMiss(found);
    if !found then
      if changed then PostUpdate(row); end;
      Wait(op, op.corrected);
      return;
    end;
    if changed then PostUpdate(row); end;
    StartMiss(op, hitWay);
    Done(op);
    return;
  end;

  -- sector absent: pick a victim
  victimFound := false;
  if CanVictim(op, row, preferred) then
    victim := preferred;
    victimFound := true;
  else
    for w : WayT do
      if w != preferred & CanVictim(op, row, w) then
        victim := w;
        victimFound := true;
      end;
    end;
  end;
  m := FreeMiss(found);
  if !victimFound | (requests[op.request].op = RD & !found) then
    if changed then PostUpdate(row); end;
    Wait(op, op.corrected);
    return;
  end;

  -- dirty victim: read its lines out first and wait
  dirtyCount := 0;
  if row.tag[victim].valid then
    for j : LineT do
      if row.state[victim][j].valid & row.state[victim][j].dirty then
        AddCommand(op, READ_WRITEBACK, victim, j, row.tag[victim].sector, 0, op.request);
        dirtyCount := dirtyCount + 1;
      end;
    end;
  end;
  row.tag[victim].valid := true;
  row.tag[victim].sector := s;
  row.tag[victim].errors := 0;
  for j : LineT do
    row.state[victim][j].valid := false;
    undefine row.state[victim][j].dirty;
  end;
  if dirtyCount > 0 then
    eviction.active := true;
    eviction.way := victim;
    eviction.remaining := dirtyCount;
    PostUpdate(row);
    Wait(op, op.corrected);
    return;
  end;

  if requests[op.request].op = WR then
    row.state[victim][k].valid := true;
    row.state[victim][k].dirty := true;
    PostUpdate(row);
    AddCommand(op, WRITE_REQUEST, victim, k, s, requests[op.request].data, op.request);
  else
    PostUpdate(row);
    StartMiss(op, victim);
  end;
  Done(op);
end;

-- P3 decide for a fill
procedure DecideFill(var op : Op);
var row : Row; m : MissT; w : WayT;
begin
  row := op.row;
  m := op.miss;
  w := miss[m].way;
  if row.tag[w].valid & row.tag[w].sector = miss[m].sector then
    row.state[w][miss[m].line].valid := true;
    row.state[w][miss[m].line].dirty := false;
    PostUpdate(row);
    AddCommand(op, WRITE_FILL, w, miss[m].line, miss[m].sector, miss[m].data, miss[m].request);
  else
    -- its way was dropped by a tag error: answer without installing
    op.answer := true;
    op.answerData := miss[m].data;
    op.request := miss[m].request;
  end;
  undefine miss[m];
  miss[m].busy := false;
  progress := true;
end;

-- P0 admission: room in the command queue for everything in flight
function Admit() : boolean;
var inflight : 0..StageCount;
begin
  inflight := 0;
  for i : StageT do
    if i > 0 & stage[i].kind != BUBBLE then
      inflight := inflight + 1;
    end;
  end;
  return QueueDepth - queueCount >= 2 * (inflight + 1);
end;

function ReplayReady(i : RequestT) : boolean;
var s : SectorT; k : LineT;
begin
  if i >= replayCount then return false; end;
  if replay[i].inflight then return false; end;
  s := requests[replay[i].request].sector;
  k := requests[replay[i].request].line;
  if exists j : RequestT do j < i & requests[replay[j].request].sector = s & requests[replay[j].request].line = k end then
    return false;
  end;
  return replay[i].corrected | (!MissForLine(s, k) & !eviction.active);
end;

-- start state: any contents of the two ways, dirty lines newer than memory

procedure Preload(w : WayT; s : SectorT; k : LineT; code : 0..2);
begin
  if code = 0 then
    tagState.state[w][k].valid := false;
    undefine tagState.state[w][k].dirty;
  else
    tagState.state[w][k].valid := true;
    tagState.state[w][k].dirty := code = 2;
    dram[w][k] := code - 1;
    truth[s][k] := code - 1;
    lastSent[s][k] := code - 1;
  end;
end;

ruleset s0 : SectorT; s1 : SectorT; present0 : boolean; present1 : boolean;
        a0 : 0..2; a1 : 0..2; b0 : 0..2; b1 : 0..2 do
  startstate "ways preloaded"
  begin
    undefine tagState;
    for s : SectorT do
      for k : LineT do
        memory[s][k] := 0;
        truth[s][k] := 0;
        lastSent[s][k] := 0;
        lost[s][k] := false;
      end;
    end;
    for w : WayT do
      tagState.tag[w].valid := false;
      tagState.tag[w].errors := 0;
      for k : LineT do
        tagState.state[w][k].valid := false;
        undefine dram[w][k];
      end;
    end;
    if present0 then
      tagState.tag[0].valid := true;
      tagState.tag[0].sector := s0;
      Preload(0, s0, 0, a0);
      Preload(0, s0, 1, a1);
    end;
    if present1 & !(present0 & s0 = s1) then
      tagState.tag[1].valid := true;
      tagState.tag[1].sector := s1;
      Preload(1, s1, 0, b0);
      Preload(1, s1, 1, b1);
    end;

    for i : StageT do
      ClearOp(stage[i]);
    end;
    undefine table;
    tableCount := 0;
    undefine replay;
    replayCount := 0;
    for m : MissT do
      undefine miss[m];
      miss[m].busy := false;
    end;
    undefine eviction;
    eviction.active := false;
    undefine queue;
    queueCount := 0;

    incomingValid := false;
    undefine incoming;
    issued := 0;
    for r : RequestT do
      undefine requests[r];
      requests[r].live := false;
    end;
    injectLeft := true;
    stalled := 0;
    progress := false;
  end;
end;

-- mesh offers a request

ruleset op : OpT; s : SectorT; k : LineT do
  rule "request arrives"
    !incomingValid & issued < RequestBudget
  ==>
  begin
    requests[issued].live := true;
    requests[issued].op := op;
    requests[issued].sector := s;
    requests[issued].line := k;
    requests[issued].seen := false;
    if op = WR then
      requests[issued].data := 1 - lastSent[s][k];
      lastSent[s][k] := 1 - lastSent[s][k];
    end;
    incoming := issued;
    incomingValid := true;
    issued := issued + 1;
    stalled := 0;
  end;
end;

function Quiet() : boolean;
begin
  return !incomingValid & tableCount = 0 & replayCount = 0 & queueCount = 0 & !eviction.active
       & (forall i : StageT do stage[i].kind = BUBBLE end)
       & (forall m : MissT do !miss[m].busy end);
end;

-- one mclk cycle of the tag pipeline

ruleset preferred : WayT do
  rule "clock"
    true
  ==>
  var
    p0 : Op;
    update : boolean;
    r : RequestT;
    chosen : boolean;
    registered : Row;
    registeredValid : boolean;
  begin
    ClearOp(p0);
    update := false;

    -- P0 arbitrate: update, then fill, then replay, then new request
    for e : TableT do
      if !update & e < tableCount then
        if table[e].state = OPEN then
          table[e].state := IN_P0;
          update := true;
        end;
      end;
    end;
    if !update & Admit() then
      for m : MissT do
        if p0.kind = BUBBLE & miss[m].busy & miss[m].arrived & !miss[m].started then
          miss[m].started := true;
          p0.kind := FILL;
          p0.miss := m;
          p0.commandCount := 0;
          p0.answer := false;
        end;
      end;
      chosen := false;
      for i : RequestT do
        if p0.kind = BUBBLE & !chosen & ReplayReady(i) then
          chosen := true;
          p0.kind := LOOKUP;
          p0.request := replay[i].request;
          p0.corrected := replay[i].corrected;
          p0.commandCount := 0;
          p0.answer := false;
          if Bug = 7 then
            DropReplay(i);
          else
            replay[i].inflight := true;
          end;
        end;
      end;
      if p0.kind = BUBBLE & incomingValid then
        r := incoming;
        p0.kind := LOOKUP;
        p0.request := r;
        p0.corrected := false;
        p0.commandCount := 0;
        p0.answer := false;
        incomingValid := false;
        undefine incoming;
        progress := true;

        -- requests to a line take effect in the order they first enter P0
        requests[r].seen := true;
        if requests[r].op = WR then
          truth[requests[r].sector][requests[r].line] := requests[r].data;
          lost[requests[r].sector][requests[r].line] := false;
        else
          requests[r].exact := !lost[requests[r].sector][requests[r].line];
          if requests[r].exact then
            requests[r].expect := truth[requests[r].sector][requests[r].line];
          end;
        end;
      end;
    end;

    -- P2 probe of queued commands, seen by P3 a cycle later
    if stage[2].kind != BUBBLE then
      for w : WayT do
        stage[2].probe[w] := exists q : QueueT do q < queueCount & queue[q].way = w end;
      end;
    end;

    -- P4 commit
    if stage[4].kind != BUBBLE then
      for c : 0..1 do
        if c < stage[4].commandCount then
          assert queueCount < QueueDepth "command queue overflow";
          queue[queueCount] := stage[4].commands[c];
          queueCount := queueCount + 1;
          progress := true;
        end;
      end;
      if stage[4].answer then
        Answer(stage[4].request, stage[4].answerData);
      end;
    end;

    registeredValid := tableCount > 0;
    if registeredValid then
      registered := table[tableCount - 1].row;
    end;

    -- P3 decide
    if stage[3].kind = LOOKUP then
      DecideLookup(stage[3], preferred);
    elsif stage[3].kind = FILL then
      DecideFill(stage[3]);
    end;

    -- P2 check: newest pending row replaces the macro data
    if stage[2].kind != BUBBLE & tableCount > 0 & Bug != 3 & Bug != 8 then
      stage[2].row := table[tableCount - 1].row;
    end;
    if stage[2].kind != BUBBLE & registeredValid & Bug = 8 then
      stage[2].row := registered;
    end;

    -- edge: macro write or read, table ageing, stages move on
    if update then
      for e : TableT do
        if e < tableCount then
          if table[e].state = IN_P0 then
            tagState := table[e].row;
          end;
        end;
      end;
    elsif p0.kind != BUBBLE then
      p0.row := tagState;
    end;
    for e : TableT do
      if e < tableCount then
        if table[e].state = AFTER_P0 | (table[e].state = IN_P0 & Bug = 1) then
          table[e].state := EXPIRED;
        elsif table[e].state = IN_P0 then
          table[e].state := AFTER_P0;
        end;
      end;
    end;
    while tableCount > 0 & table[0].state = EXPIRED do
      for e : TableT do
        if e + 1 < tableCount then
          table[e] := table[e + 1];
        end;
      end;
      tableCount := tableCount - 1;
      undefine table[tableCount];
    end;

    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := p0;
    if stage[4].kind = LOOKUP & stage[4].commandCount = 0 & !stage[4].answer then
      ClearOp(stage[4]);
    end;
    for i : StageT do
      if stage[i].kind != BUBBLE & i = 4 then
        undefine stage[i].row;
        undefine stage[i].probe;
      end;
    end;

    -- watchdog
    if progress | queueCount > 0 | (exists m : MissT do miss[m].busy & !miss[m].arrived end) | Quiet() then
      stalled := 0;
    else
      assert stalled + 1 < StallLimit "pipeline makes no progress";
      stalled := stalled + 1;
    end;
    progress := false;
  end;
end;

-- scheduler issues any command with no older one to the same DRAM location

function SameLocation(a : Command; b : Command) : boolean;
begin
  if Bug = 4 then
    return a.sector = b.sector & a.line = b.line;
  end;
  return a.way = b.way & a.line = b.line;
end;

ruleset q : QueueT do
  rule "DRAM issues command"
    q < queueCount & !(exists older : QueueT do older < q & SameLocation(queue[older], queue[q]) end)
  ==>
  var c : Command;
  begin
    c := queue[q];
    for i : QueueT do
      if i >= q & i + 1 < queueCount then
        queue[i] := queue[i + 1];
      end;
    end;
    queueCount := queueCount - 1;
    undefine queue[queueCount];
    stalled := 0;

    switch c.kind
    case READ_RESPOND:
      assert !isundefined(dram[c.way][c.line]) "read of a DRAM line never written";
      Answer(c.request, dram[c.way][c.line]);
    case WRITE_REQUEST:
      dram[c.way][c.line] := c.data;
      Retire(c.request);
    case WRITE_FILL:
      dram[c.way][c.line] := c.data;
      Answer(c.request, c.data);
    case READ_WRITEBACK:
      assert !isundefined(dram[c.way][c.line]) "write-back of a DRAM line never written";
      memory[c.sector][c.line] := dram[c.way][c.line];
      assert eviction.active & eviction.way = c.way "write-back outside an eviction";
      eviction.remaining := eviction.remaining - 1;
      if eviction.remaining = 0 then
        undefine eviction;
        eviction.active := false;
      end;
    end;
  end;
end;

-- memory returns a fill

ruleset m : MissT do
  rule "fill arrives"
    miss[m].busy & !miss[m].arrived
  ==>
  begin
    miss[m].arrived := true;
    miss[m].data := memory[miss[m].sector][miss[m].line];
    stalled := 0;
  end;
end;

-- tag error injection into one valid entry of the macro

ruleset w : WayT; bits : 1..2 do
  rule "tag error injected"
    injectLeft & tagState.tag[w].valid & tagState.tag[w].errors = 0
  ==>
  begin
    tagState.tag[w].errors := bits;
    injectLeft := false;
  end;
end;

-- properties


function Duplicated() : boolean;
var row : Row;
begin
  row := NewestRow();
  return row.tag[0].valid & row.tag[1].valid & row.tag[0].sector = row.tag[1].sector;
end;

invariant "a sector is held by one way at most"
  !Duplicated();

invariant "a miss owns its way and line"
  forall m : MissT do
    miss[m].busy -> (forall n : MissT do
                       (n != m & miss[n].busy) -> !(miss[n].sector = miss[m].sector & miss[n].line = miss[m].line)
                     end)
  end;

invariant "when idle, every line is where the pipeline believes"
  Quiet() ->
    forall s : SectorT do forall k : LineT do
      lost[s][k]
      | (exists w : WayT do tagState.tag[w].valid & tagState.tag[w].sector = s & tagState.state[w][k].valid end
           ? (forall w : WayT do
                (tagState.tag[w].valid & tagState.tag[w].sector = s & tagState.state[w][k].valid)
                  -> (dram[w][k] = truth[s][k] & (tagState.state[w][k].dirty | memory[s][k] = truth[s][k]))
              end)
           : memory[s][k] = truth[s][k])
    end end;

