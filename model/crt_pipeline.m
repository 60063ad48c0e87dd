-- Slice pipeline and ordering handshake

const
  PORTS: 2;
  LINES: 2;
  ENTRIES: 3;
  WRITES: 3;
  VERSIONS: 4;
  QUIET: 6;

  -- Switches for the specification as written
  CLEAR_READY_ON_PERMIT: true;
  DECISION_SEES_PERMIT: true;

  -- Planted fault for make bad: a writeback releases the line while a write
  -- of another port still owns it.
  PLANT_EARLY_RELEASE: false;

type
  Port: 0..PORTS-1;
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Seq: 0..WRITES-1;
  SeqCount: 0..WRITES;
  Version: 0..VERSIONS;
  SnoopAge: 0..4;

  Request: record
    valid: boolean;
    port: Port;
    seq: Seq;
    line: Line;
    partial: boolean;
    entry: Entry;
    hits: array [Entry] of boolean;
  end;

  EntryState: enum {E_FREE, E_NEW, E_REQUEST, E_WAIT, E_LOST, E_OWNED, E_COMMITTED, E_SENT};
  WritebackKind: enum {WB_KEEP, WB_RELEASE, WB_SNOOPED};
  EntryRecord: record
    state: EntryState;
    line: Line;
    port: Port;
    first: Seq;
    last: Seq;
    waitFor: Entry;
    snooped: boolean;
    kind: WritebackKind;
    readyPending: boolean;
    version: Version;
  end;

  Permit: record
    valid: boolean;
    entry: Entry;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
  end;

  Writeback: record
    valid: boolean;
    entry: Entry;
    line: Line;
    kind: WritebackKind;
    version: Version;
  end;

  Response: record
    valid: boolean;
    line: Line;
    givenUp: boolean;
    count: EntryCount;
  end;

  Arrival: record
    valid: boolean;
    port: Port;
    seq: Seq;
    entry: Entry;
    merged: boolean;
    ready: boolean;
  end;

  Slot: record
    arrived: boolean;
    merged: boolean;
    entry: Entry;
  end;

  Owner: enum {OWNER_SLICE, OWNER_OTHER, OWNER_NONE};
  HomeLine: record
    owner: Owner;
    memory: Version;
    request: boolean;
    requestTag: Entry;
    grant: boolean;
    grantTag: Entry;
    snooping: boolean;
    remaining: EntryCount;
  end;

  WriteRecord: record
    line: Line;
    partial: boolean;
    sent: boolean;
    committed: boolean;
  end;

var
  -- Root ports
  writes: array [Port] of array [Seq] of WriteRecord;
  sent: array [Port] of SeqCount;
  credits: EntryCount;
  creditReturn: EntryCount;

  -- Slice
  stage1: Request;
  stage2: Request;
  pick: Entry;
  pickValid: boolean;
  entries: array [Entry] of EntryRecord;
  writebackQueue: array [Entry] of Entry;
  writebackCount: EntryCount;
  snoopStage: array [SnoopAge] of Snoop;
  permitIn: array [Port] of Permit;
  grantIn: Permit;
  doneIn: Permit;

  -- Slice output flops
  arrivalOut: Arrival;
  readyOut: Permit;
  revokeOut: array [Entry] of boolean;
  writebackOut: Writeback;
  responseOut: Response;

  -- Ordering partition
  slots: array [Port] of array [Seq] of Slot;
  head: array [Port] of SeqCount;
  ready: array [Entry] of boolean;
  permitOut: array [Port] of Permit;

  -- Fabric
  home: array [Line] of HomeLine;
  doneFlight: array [Entry] of boolean;
  latest: array [Line] of Version;

  -- Cycles in a row without an input, so that a stuck slice ends the search
  quiet: 0..QUIET;

function WriteCount(p: Port): SeqCount;
begin
  return (p = 0 ? WRITES : 1);
end;

function Held(l: Line): boolean;
begin
  return exists e: Entry do
    entries[e].state != E_FREE & entries[e].line = l
    & (entries[e].state = E_OWNED | (entries[e].state = E_COMMITTED & !entries[e].snooped))
  end;
end;

function SnoopWindow(l: Line): boolean;
begin
  return exists a: SnoopAge do
    a >= 1 & a <= 3 & snoopStage[a].valid & snoopStage[a].line = l
  end;
end;

procedure SendRequest(e: Entry);
var l: Line;
begin
  l := entries[e].line;
  assert !home[l].request & !home[l].grant "second ownership request for a line";
  assert !grantIn.valid | entries[grantIn.entry].state = E_FREE | entries[grantIn.entry].line != l
    "ownership request while a grant is captured";
  entries[e].state := E_REQUEST;
  home[l].request := true;
  home[l].requestTag := e;
end;

-- Wait for the request or release of the line, else request it
procedure WaitOrRequest(e: Entry);
var l: Line;
var found: boolean;
begin
  l := entries[e].line;
  found := false;
  for o: Entry do
    if !found & o != e & entries[o].state = E_REQUEST then
      if entries[o].line = l then
        found := true;
        entries[e].state := E_WAIT;
        entries[e].waitFor := o;
      end;
    end;
  end;
  for o: Entry do
    if !found & o != e & entries[o].state = E_SENT then
      if entries[o].line = l & entries[o].kind = WB_RELEASE then
        found := true;
        entries[e].state := E_WAIT;
        entries[e].waitFor := o;
      end;
    end;
  end;
  if !found then
    SendRequest(e);
  end;
end;

procedure Commit(e: Entry);
var l: Line;
var p: Port;
begin
  l := entries[e].line;
  p := entries[e].port;
  assert latest[l] < VERSIONS "version range";
  latest[l] := latest[l] + 1;
  for k: Seq do
    if k >= entries[e].first & k <= entries[e].last then
      for j: Seq do
        if j < k then
          assert writes[p][j].committed "a younger write of a port became visible first";
        end;
      end;
      writes[p][k].committed := true;
    end;
  end;
  entries[e].state := E_COMMITTED;
  entries[e].snooped := false;
  entries[e].readyPending := false;
  entries[e].version := latest[l];
  writebackQueue[writebackCount] := e;
  writebackCount := writebackCount + 1;
end;

procedure FreeEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
  entries[e].readyPending := false;
  creditReturn := creditReturn + 1;
end;

function AllDone(): boolean;
begin
  return (forall p: Port do
      forall k: Seq do writes[p][k].committed end
    end)
    & (forall p: Port do head[p] = WriteCount(p) end)
    & (forall e: Entry do entries[e].state = E_FREE & !doneFlight[e] end)
    & !stage1.valid & !stage2.valid & !writebackOut.valid & !responseOut.valid
    & (forall a: SnoopAge do !snoopStage[a].valid end)
    & (forall l: Line do !home[l].request & !home[l].grant & !home[l].snooping end);
end;

-- One clock cycle with the inputs that arrive at the pins
ruleset requestPort: 0..PORTS; snoopLine: 0..LINES; grantNow: boolean; doneEntry: 0..ENTRIES do
  rule "clock"
    (requestPort = PORTS
     | (sent[requestPort] < WriteCount(requestPort) & credits > 0))
    & (snoopLine = LINES
       | (home[snoopLine].owner = OWNER_SLICE & !home[snoopLine].snooping
          & !home[snoopLine].grant & !home[snoopLine].request))
    & (!grantNow | exists l: Line do home[l].grant end)
    & (doneEntry = ENTRIES | doneFlight[doneEntry])
    & !AllDone()
    & (quiet < QUIET | requestPort != PORTS | snoopLine != LINES | grantNow | doneEntry != ENTRIES)
  ==>
  var p: Port;
  var k: Seq;
  var l: Line;
  var e: Entry;
  var n: Entry;
  var found: boolean;
  var first: boolean;
  var count: EntryCount;
  var newStage1: Request;
  var newStage2: Request;
  var oldPermit: array [Port] of Permit;
  var oldEntries: array [Entry] of EntryRecord;
  var oldStage2: Request;
  var newPick: Entry;
  var newPickValid: boolean;
  var newArrival: Arrival;
  var newReady: Permit;
  var newRevoke: array [Entry] of boolean;
  var newWriteback: Writeback;
  var newResponse: Response;
  var newPermit: array [Port] of Permit;
  var committing: array [Entry] of boolean;
  begin
    oldPermit := permitIn;
    oldEntries := entries;
    oldStage2 := stage2;
    undefine newStage1;
    undefine newStage2;
    undefine newArrival;
    undefine newReady;
    undefine newWriteback;
    undefine newResponse;
    newStage1.valid := false;
    newStage2.valid := false;
    newArrival.valid := false;
    newReady.valid := false;
    newWriteback.valid := false;
    newResponse.valid := false;
    for e2: Entry do
      newRevoke[e2] := false;
      committing[e2] := false;
    end;

    if requestPort = PORTS & snoopLine = LINES & !grantNow & doneEntry = ENTRIES then
      quiet := quiet + 1;
    else
      quiet := 0;
    end;

    -- Top credits return one cycle after the free
    credits := credits + creditReturn;
    creditReturn := 0;

    ---------------------------------------------------------------- ordering
    -- Pass heads with the ready bits and revoke of this cycle
    for q: Port do
      undefine newPermit[q];
      newPermit[q].valid := false;
      if head[q] < WriteCount(q) then
        k := head[q];
        if slots[q][k].arrived then
          e := slots[q][k].entry;
          if slots[q][k].merged then
            head[q] := head[q] + 1;
          elsif ready[e] & !revokeOut[e] then
            newPermit[q].valid := true;
            newPermit[q].entry := e;
            head[q] := head[q] + 1;
            if CLEAR_READY_ON_PERMIT then
              ready[e] := false;
            end;
          end;
        end;
      end;
    end;

    -- Take reports, after this cycle's decision
    for e2: Entry do
      if revokeOut[e2] then
        ready[e2] := false;
      end;
    end;
    if readyOut.valid then
      ready[readyOut.entry] := true;
    end;
    if arrivalOut.valid then
      assert !slots[arrivalOut.port][arrivalOut.seq].arrived "second arrival of a slot";
      slots[arrivalOut.port][arrivalOut.seq].arrived := true;
      slots[arrivalOut.port][arrivalOut.seq].merged := arrivalOut.merged;
      slots[arrivalOut.port][arrivalOut.seq].entry := arrivalOut.entry;
      if arrivalOut.ready then
        ready[arrivalOut.entry] := true;
      end;
    end;

    ---------------------------------------------------------------- home
    -- Take the snoop response before a writeback of the same cycle
    if responseOut.valid then
      l := responseOut.line;
      if !home[l].snooping then
        error "snoop response that the home does not expect";
      end;
      if responseOut.givenUp & home[l].owner != OWNER_SLICE then
        error "ownership given up by a slice that does not own the line";
      end;
      if !responseOut.givenUp & home[l].owner = OWNER_SLICE then
        error "slice dropped the line without a writeback";
      end;
      home[l].snooping := false;
      home[l].owner := OWNER_OTHER;
      home[l].remaining := responseOut.count;
      if responseOut.count = 0 then
        assert home[l].memory = latest[l] "other agent reads a line without a committed write";
      end;
    end;

    -- Take the writeback on the pins
    if writebackOut.valid then
      l := writebackOut.line;
      assert writebackOut.version >= home[l].memory "writeback moves memory backwards";
      switch writebackOut.kind
      case WB_KEEP:
        if home[l].owner != OWNER_SLICE then
          error "keep writeback from a slice that does not own the line";
        end;
      case WB_RELEASE:
        if home[l].owner != OWNER_SLICE then
          error "release writeback from a slice that does not own the line";
        end;
        home[l].owner := OWNER_NONE;
      case WB_SNOOPED:
        if !(home[l].owner = OWNER_OTHER & home[l].remaining > 0) then
          error "writeback after a snoop that the home does not expect";
        end;
        home[l].remaining := home[l].remaining - 1;
        if home[l].remaining = 0 then
          assert writebackOut.version = latest[l] "other agent reads a line without a committed write";
        end;
      end;
      home[l].memory := writebackOut.version;
      doneFlight[writebackOut.entry] := true;
    end;

    -- Grant a request once the other agent has its data
    for l2: Line do
      if home[l2].request & !home[l2].snooping & home[l2].remaining = 0
         & home[l2].owner != OWNER_SLICE & !home[l2].grant then
        home[l2].grant := true;
        home[l2].grantTag := home[l2].requestTag;
        home[l2].request := false;
        undefine home[l2].requestTag;
        home[l2].owner := OWNER_SLICE;
      end;
    end;

    ---------------------------------------------------------------- slice
    -- Apply the captured permits
    for q: Port do
      if oldPermit[q].valid then
        e := oldPermit[q].entry;
        if !(oldEntries[e].state = E_OWNED & oldEntries[e].port = q) then
          error "permit for an entry that does not expect it";
        end;
        committing[e] := true;
      end;
    end;

    -- Decide a request in S2
    if stage2.valid then
      p := stage2.port;
      k := stage2.seq;
      l := stage2.line;
      e := stage2.entry;
      undefine newArrival;
      newArrival.valid := true;
      newArrival.port := p;
      newArrival.seq := k;
      newArrival.merged := false;
      newArrival.ready := false;
      found := false;

      -- Merge into the port's preceding write
      if stage2.partial then
        for t: Entry do
          if !found & stage2.hits[t] & t != e & oldEntries[t].state != E_FREE then
            if oldEntries[t].line = l & oldEntries[t].port = p & oldEntries[t].last + 1 = k
               & oldEntries[t].state != E_COMMITTED & oldEntries[t].state != E_SENT
 then
              found := true;
              entries[t].last := k;
              newArrival.merged := true;
              newArrival.entry := t;
            end;
          end;
        end;
      end;

      if found then
        FreeEntry(e);
      else
        newArrival.entry := e;
        if SnoopWindow(l) then
          entries[e].state := E_LOST;
        elsif exists t: Entry do
                stage2.hits[t] & t != e & entries[t].state != E_FREE & entries[t].line = l
                & (entries[t].state = E_OWNED
                   | (entries[t].state = E_COMMITTED & !entries[t].snooped))
              end then
          entries[e].state := E_OWNED;
          newArrival.ready := true;
        else
          entries[e].state := E_FREE;
          WaitOrRequest(e);
        end;
      end;
    end;

    -- Decide the snoop response in cycle 3
    if snoopStage[3].valid then
      l := snoopStage[3].line;
      newResponse.valid := true;
      newResponse.line := l;
      newResponse.givenUp := Held(l)
        | (DECISION_SEES_PERMIT
           & exists e2: Entry do committing[e2] & entries[e2].line = l end);
      count := 0;
      for e2: Entry do
        if entries[e2].state = E_COMMITTED & entries[e2].line = l & !entries[e2].snooped then
          entries[e2].snooped := true;
          count := count + 1;
        end;
        if committing[e2] & entries[e2].line = l & DECISION_SEES_PERMIT then
          Commit(e2);
          committing[e2] := false;
          entries[e2].snooped := true;
          count := count + 1;
        end;
      end;
      newResponse.count := count;
      for e2: Entry do
        if entries[e2].state = E_OWNED & entries[e2].line = l then
          entries[e2].state := E_LOST;
          entries[e2].readyPending := false;
        end;
      end;
    end;

    -- Commit the remaining permits
    for e2: Entry do
      if committing[e2] then
        if entries[e2].state != E_OWNED then
          error "permit commits an entry that gave up the line";
        end;
      end;
    end;

    -- Commit in the entry table
    for e2: Entry do
      if committing[e2] then
        Commit(e2);
      end;
    end;

    -- Compare and allocate in S1
    if stage1.valid then
      newStage2 := stage1;
      assert pickValid "no free entry for a credited request";
      assert entries[pick].state = E_FREE "picked entry is live";
      for t: Entry do
        newStage2.hits[t] := oldEntries[t].state != E_FREE & oldEntries[t].line = stage1.line;
      end;
      -- A merge in S2 this cycle frees the entry that S2 allocated
      newStage2.entry := pick;
      entries[pick].state := E_NEW;
      entries[pick].line := stage1.line;
      entries[pick].port := stage1.port;
      entries[pick].first := stage1.seq;
      entries[pick].last := stage1.seq;
      entries[pick].snooped := false;
      entries[pick].readyPending := false;
      undefine entries[pick].waitFor;
    end;

    -- Check the conflict result against the live entries
    if oldStage2.valid then
      for t: Entry do
        if oldEntries[t].state != E_FREE & oldEntries[t].line = oldStage2.line
           & t != oldStage2.entry then
          assert oldStage2.hits[t] "conflict check misses a live entry";
        end;
      end;
    end;

    -- Pick the next free entry
    newPickValid := false;
    for t: Entry do
      if !newPickValid & entries[t].state = E_FREE & !(stage1.valid & t = pick) then
        newPickValid := true;
        newPick := t;
      end;
    end;

    -- Take the grant
    if grantIn.valid then
      e := grantIn.entry;
      if entries[e].state != E_REQUEST then
        error "grant for an entry that does not expect it";
      end;
      entries[e].state := E_OWNED;
      entries[e].readyPending := true;
      for t: Entry do
        if entries[t].state = E_WAIT then
          if entries[t].waitFor = e then
            entries[t].state := E_OWNED;
            entries[t].readyPending := true;
            undefine entries[t].waitFor;
          end;
        end;
      end;
    end;

    -- Take the writeback-done
    if doneIn.valid then
      e := doneIn.entry;
      if entries[e].state != E_SENT then
        error "writeback-done for an entry that does not expect it";
      end;
      found := entries[e].kind = WB_RELEASE;
      FreeEntry(e);
      if found then
        first := true;
        for t: Entry do
          if entries[t].state = E_WAIT then
            if entries[t].waitFor = e then
              if first then
                first := false;
                n := t;
                entries[t].state := E_FREE;
                undefine entries[t].waitFor;
                WaitOrRequest(t);
              else
                entries[t].waitFor := n;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Request again for the writes that lost the line
    if snoopStage[3].valid then
      l := snoopStage[3].line;
      first := true;
      for t: Entry do
        if entries[t].state = E_LOST & entries[t].line = l then
          if first then
            first := false;
            n := t;
            entries[t].state := E_FREE;
            WaitOrRequest(t);
          else
            entries[t].state := E_WAIT;
            entries[t].waitFor := n;
          end;
        end;
      end;
    end;

    -- Compare the snoop in cycle 1 and revoke
    if snoopStage[1].valid then
      for t: Entry do
        if oldEntries[t].state = E_OWNED & oldEntries[t].line = snoopStage[1].line then
          newRevoke[t] := true;
          entries[t].readyPending := false;
        end;
      end;
    end;

    -- Send one ready report
    found := false;
    for t: Entry do
      if !found & entries[t].readyPending then
        found := true;
        entries[t].readyPending := false;
        newReady.valid := true;
        newReady.entry := t;
      end;
    end;

    -- Send one writeback
    if writebackCount > 0 then
      e := writebackQueue[0];
      for i: Entry do
        if i + 1 < writebackCount then
          writebackQueue[i] := writebackQueue[i + 1];
        end;
      end;
      writebackCount := writebackCount - 1;
      undefine writebackQueue[writebackCount];
      l := entries[e].line;
      newWriteback.valid := true;
      newWriteback.entry := e;
      newWriteback.line := l;
      newWriteback.version := entries[e].version;
      if entries[e].snooped then
        newWriteback.kind := WB_SNOOPED;
      elsif exists t: Entry do
              t != e & entries[t].state != E_FREE & entries[t].line = l
              & !(PLANT_EARLY_RELEASE & entries[t].port != entries[e].port)
              & (entries[t].state = E_OWNED
                 | (entries[t].state = E_COMMITTED & !entries[t].snooped))
            end then
        newWriteback.kind := WB_KEEP;
      else
        newWriteback.kind := WB_RELEASE;
      end;
      entries[e].kind := newWriteback.kind;
      entries[e].state := E_SENT;
    end;

    ---------------------------------------------------------------- inputs
    -- Capture a request
    if requestPort != PORTS then
      k := sent[requestPort];
      newStage1.valid := true;
      newStage1.port := requestPort;
      newStage1.seq := k;
      newStage1.line := writes[requestPort][k].line;
      newStage1.partial := writes[requestPort][k].partial;
      writes[requestPort][k].sent := true;
      sent[requestPort] := sent[requestPort] + 1;
      credits := credits - 1;
    end;

    -- Deliver a grant and a writeback-done
    undefine grantIn;
    grantIn.valid := false;
    if grantNow then
      found := false;
      for l2: Line do
        if !found & home[l2].grant then
          found := true;
          grantIn.valid := true;
          grantIn.entry := home[l2].grantTag;
          home[l2].grant := false;
          undefine home[l2].grantTag;
        end;
      end;
    end;
    undefine doneIn;
    doneIn.valid := false;
    if doneEntry != ENTRIES then
      doneIn.valid := true;
      doneIn.entry := doneEntry;
      doneFlight[doneEntry] := false;
    end;

    -- Advance the snoop pipeline
    for a: SnoopAge do
      if a = 4 then
        undefine snoopStage[a];
        snoopStage[a].valid := false;
      end;
    end;
    snoopStage[4] := snoopStage[3];
    snoopStage[3] := snoopStage[2];
    snoopStage[2] := snoopStage[1];
    snoopStage[1] := snoopStage[0];
    undefine snoopStage[0];
    snoopStage[0].valid := false;
    if snoopLine != LINES then
      snoopStage[0].valid := true;
      snoopStage[0].line := snoopLine;
      home[snoopLine].snooping := true;
    end;

    -- Response leaves its flop in cycle 4
    if snoopStage[4].valid then
      assert newResponse.valid "snoop response later than cycle 4";
    end;

    -- Load the registers
    stage2 := newStage2;
    stage1 := newStage1;
    pickValid := newPickValid;
    if newPickValid then
      pick := newPick;
    else
      undefine pick;
    end;
    permitIn := permitOut;
    permitOut := newPermit;
    arrivalOut := newArrival;
    readyOut := newReady;
    revokeOut := newRevoke;
    writebackOut := newWriteback;
    responseOut := newResponse;
    if !stage1.valid then undefine stage1; stage1.valid := false; end;
    if !stage2.valid then undefine stage2; stage2.valid := false; end;
  end;
end;

rule "all writes complete"
  AllDone()
==>
begin
  for l: Line do
    assert home[l].owner = OWNER_OTHER | home[l].memory = latest[l] | home[l].owner = OWNER_SLICE
      "memory lost a committed write";
  end;
end;

-- Choose the requests up front, since only their order matters
ruleset line00: Line; line01: Line; line02: Line; line10: Line;
        partial01: boolean; partial02: boolean do
startstate
begin
  undefine writes;
  for p: Port do
    for k: Seq do
      writes[p][k].sent := false;
      writes[p][k].committed := false;
      writes[p][k].partial := false;
      writes[p][k].line := 0;
    end;
  end;
  writes[0][0].line := line00;
  writes[0][1].line := line01;
  writes[0][2].line := line02;
  writes[0][1].partial := partial01;
  writes[0][2].partial := partial02;
  writes[1][0].line := line10;
  sent[0] := 0;
  sent[1] := 0;
  for k: Seq do
    if k >= WriteCount(1) then
      writes[1][k].committed := true;
    end;
  end;
  credits := ENTRIES;
  creditReturn := 0;
  quiet := 0;

  undefine stage1;
  undefine stage2;
  stage1.valid := false;
  stage2.valid := false;
  pick := 0;
  pickValid := true;
  undefine entries;
  for e: Entry do
    entries[e].state := E_FREE;
    entries[e].readyPending := false;
    doneFlight[e] := false;
    ready[e] := false;
    revokeOut[e] := false;
  end;
  undefine writebackQueue;
  writebackCount := 0;
  undefine snoopStage;
  for a: SnoopAge do
    snoopStage[a].valid := false;
  end;
  undefine permitIn;
  undefine permitOut;
  for p: Port do
    permitIn[p].valid := false;
    permitOut[p].valid := false;
  end;
  undefine grantIn;
  grantIn.valid := false;
  undefine doneIn;
  doneIn.valid := false;
  undefine arrivalOut;
  arrivalOut.valid := false;
  undefine readyOut;
  readyOut.valid := false;
  undefine writebackOut;
  writebackOut.valid := false;
  undefine responseOut;
  responseOut.valid := false;

  undefine slots;
  for p: Port do
    head[p] := 0;
    for k: Seq do
      slots[p][k].arrived := false;
    end;
  end;

  undefine home;
  for l: Line do
    home[l].owner := OWNER_NONE;
    home[l].memory := 0;
    home[l].request := false;
    home[l].grant := false;
    home[l].snooping := false;
    home[l].remaining := 0;
    latest[l] := 0;
  end;
end;
end;

invariant "single owner of a line"
  forall l: Line do
    Held(l) -> home[l].owner = OWNER_SLICE
  end;
