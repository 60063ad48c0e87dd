-- Tracker message protocol

const
  PORTS: 2;
  LINES: 2;
  SLICES: 2;
  ENTRIES: 3;
  WRITES: 2;
  READS: 1;
  READERS: 1;
  CPU_GETS: 1;
  CPU_WRITES: 1;
  VERSIONS: 5;
  REPORTS: 8;
  MESSAGES: 5;

  -- Switches for the specification as written. Each false value brings back
  -- one counterexample of the model's documentation.
  CLEAR_READY_ON_PERMIT: true;
  LOST_WAITS_FOR_RELEASE: true;
  KEEP_FOR_WAITING_WRITES: false;

  -- Planted fault for make bad: a writeback releases the line even while
  -- another write of the line is owned.
  PLANT_EARLY_RELEASE: false;

type
  Port: 0..PORTS-1;
  Line: 0..LINES-1;
  Slice: 0..SLICES-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Seq: 0..WRITES-1;
  SeqCount: 0..WRITES;
  ReadIndex: 0..READS-1;
  ReadCount: 0..READS;
  Version: 0..VERSIONS;
  ReportIndex: 0..REPORTS-1;
  ReportCount: 0..REPORTS;
  MessageIndex: 0..MESSAGES-1;
  MessageCount: 0..MESSAGES;

  WriteState: enum {W_IDLE, W_BUFFERED, W_SENT, W_PASSED};
  WriteRecord: record
    state: WriteState;
    line: Line;
    partial: boolean;
    committed: boolean;
    version: Version;
  end;

  ReadState: enum {R_IDLE, R_BUFFERED, R_SLOT, R_ISSUED, R_HOME, R_DONE};
  ReadRecord: record
    state: ReadState;
    line: Line;
    barrier: SeqCount;
    waits: array [Entry] of boolean;
    floor: Version;
  end;

  PortRecord: record
    writes: array [Seq] of WriteRecord;
    accepted: SeqCount;
    reads: array [ReadIndex] of ReadRecord;
    readsAccepted: ReadCount;
  end;

  SlotRecord: record
    arrived: boolean;
    merged: boolean;
    slice: Slice;
    entry: Entry;
  end;

  OrderRecord: record
    slots: array [Port] of array [Seq] of SlotRecord;
    head: array [Port] of SeqCount;
    ready: array [Slice] of array [Entry] of boolean;
  end;

  EntryState: enum {E_FREE, E_REQUEST, E_WAIT, E_LOST, E_OWNED, E_COMMITTED, E_SENT};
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
    reserved: boolean;
    version: Version;
  end;

  ReportKind: enum {REPORT_ARRIVAL, REPORT_READY, REPORT_REVOKE};
  Report: record
    kind: ReportKind;
    port: Port;
    seq: Seq;
    entry: Entry;
    merged: boolean;
    ready: boolean;
    line: Line;
    mask: array [Entry] of boolean;
  end;

  DataKind: enum {DATA_WRITEBACK, DATA_RESPONSE};
  DataMessage: record
    kind: DataKind;
    line: Line;
    entry: Entry;
    writeback: WritebackKind;
    version: Version;
    givenUp: boolean;
    count: EntryCount;
  end;

  SnoopPhase: enum {SNOOP_IDLE, SNOOP_REVOKE, SNOOP_DECIDE};

  SliceRecord: record
    entries: array [Entry] of EntryRecord;
    writebackQueue: array [Entry] of Entry;
    writebackCount: EntryCount;
    reports: array [ReportIndex] of Report;
    reportCount: ReportCount;
    data: array [MessageIndex] of DataMessage;
    dataCount: MessageCount;
    reservationUsed: array [Port] of boolean;
    readSlotBusy: boolean;
    done: array [Entry] of boolean;
  end;

  Owner: enum {OWNER_NONE, OWNER_SLICE, OWNER_CPU};
  Transaction: enum {T_IDLE, T_SNOOP, T_WRITEBACKS};
  Client: enum {CLIENT_SLICE, CLIENT_CPU, CLIENT_READ};
  HomeLine: record
    owner: Owner;
    memory: Version;
    transaction: Transaction;
    client: Client;
    readPort: Port;
    readIndex: ReadIndex;
    remaining: EntryCount;
    ownRequest: boolean;
    ownTag: Entry;
    cpuRequest: boolean;
    grant: boolean;
    grantTag: Entry;
    snoop: boolean;
    snoopPhase: SnoopPhase;
  end;

  CpuLine: record
    held: boolean;
    value: Version;
  end;

var
  ports: array [Port] of PortRecord;
  order: OrderRecord;
  slices: array [Slice] of SliceRecord;
  home: array [Line] of HomeLine;
  cpu: array [Line] of CpuLine;
  cpuGets: 0..CPU_GETS;
  cpuWrites: 0..CPU_WRITES;
  latest: array [Line] of Version;

function SliceOf(l: Line): Slice;
begin
  return l % SLICES;
end;

-- Line held by the slice
function Held(s: Slice; l: Line): boolean;
begin
  return exists e: Entry do
    slices[s].entries[e].state != E_FREE
    & slices[s].entries[e].line = l
    & (slices[s].entries[e].state = E_OWNED
       | (slices[s].entries[e].state = E_COMMITTED & !slices[s].entries[e].snooped))
  end;
end;

function LiveIn(s: Slice; e: Entry; l: Line; state: EntryState): boolean;
begin
  return slices[s].entries[e].state = state & slices[s].entries[e].line = l;
end;

function FreeEntries(s: Slice): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: Entry do
    if slices[s].entries[e].state = E_FREE then n := n + 1; end;
  end;
  return n;
end;

function UnusedReservations(s: Slice): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for p: Port do
    if !slices[s].reservationUsed[p] then n := n + 1; end;
  end;
  return n;
end;

procedure PushReport(s: Slice; r: Report);
begin
  assert slices[s].reportCount < REPORTS "report queue overflow";
  slices[s].reports[slices[s].reportCount] := r;
  slices[s].reportCount := slices[s].reportCount + 1;
end;

procedure PushData(s: Slice; m: DataMessage);
begin
  assert slices[s].dataCount < MESSAGES "data queue overflow";
  slices[s].data[slices[s].dataCount] := m;
  slices[s].dataCount := slices[s].dataCount + 1;
end;

procedure ReportReady(s: Slice; e: Entry);
var r: Report;
begin
  undefine r;
  r.kind := REPORT_READY;
  r.entry := e;
  PushReport(s, r);
end;

-- Send the line's one ownership request
procedure RequestOwnership(s: Slice; e: Entry);
var l: Line;
begin
  l := slices[s].entries[e].line;
  assert !home[l].ownRequest & !home[l].grant "second ownership request for a line";
  slices[s].entries[e].state := E_REQUEST;
  home[l].ownRequest := true;
  home[l].ownTag := e;
end;

-- Wait for the line or request it
procedure WaitOrRequest(s: Slice; e: Entry; useRelease: boolean);
var l: Line;
var found: boolean;
begin
  l := slices[s].entries[e].line;
  found := false;
  for o: Entry do
    if !found & o != e & LiveIn(s, o, l, E_REQUEST) then
      found := true;
      slices[s].entries[e].state := E_WAIT;
      slices[s].entries[e].waitFor := o;
    end;
  end;
  for o: Entry do
    if useRelease & !found & o != e & LiveIn(s, o, l, E_SENT) then
      if slices[s].entries[o].kind = WB_RELEASE then
        found := true;
        slices[s].entries[e].state := E_WAIT;
        slices[s].entries[e].waitFor := o;
      end;
    end;
  end;
  if !found then
    RequestOwnership(s, e);
  end;
end;

-- Commit an entry on its permit
procedure Commit(s: Slice; e: Entry);
var l: Line;
var p: Port;
begin
  l := slices[s].entries[e].line;
  p := slices[s].entries[e].port;
  assert latest[l] < VERSIONS "version range";
  latest[l] := latest[l] + 1;
  for k: Seq do
    if k >= slices[s].entries[e].first & k <= slices[s].entries[e].last then
      for j: Seq do
        if j < k then
          assert ports[p].writes[j].committed "a younger write of a port became visible first";
        end;
      end;
      ports[p].writes[k].committed := true;
      ports[p].writes[k].version := latest[l];
    end;
  end;
  slices[s].entries[e].state := E_COMMITTED;
  slices[s].entries[e].snooped := false;
  slices[s].entries[e].version := latest[l];
  slices[s].writebackQueue[slices[s].writebackCount] := e;
  slices[s].writebackCount := slices[s].writebackCount + 1;
end;

-- Finish the home's transaction for a line
procedure Serve(l: Line);
var p: Port;
var r: ReadIndex;
begin
  switch home[l].client
  case CLIENT_SLICE:
    home[l].owner := OWNER_SLICE;
    home[l].grant := true;
    home[l].grantTag := home[l].ownTag;
    home[l].ownRequest := false;
    undefine home[l].ownTag;
  case CLIENT_CPU:
    assert home[l].memory = latest[l] "CPU read misses a committed write";
    home[l].owner := OWNER_CPU;
    cpu[l].held := true;
    cpu[l].value := home[l].memory;
    home[l].cpuRequest := false;
  case CLIENT_READ:
    p := home[l].readPort;
    r := home[l].readIndex;
    assert home[l].memory >= ports[p].reads[r].floor "read returns data older than a write of its port";
    ports[p].reads[r].state := R_DONE;
    undefine ports[p].reads[r].waits;
    undefine ports[p].reads[r].floor;
    undefine home[l].readPort;
    undefine home[l].readIndex;
  end;
  home[l].transaction := T_IDLE;
  undefine home[l].client;
  undefine home[l].remaining;
end;

-- Take the line back from the CPU
procedure RecallCpu(l: Line);
begin
  home[l].memory := cpu[l].value;
  cpu[l].held := false;
  undefine cpu[l].value;
  home[l].owner := OWNER_NONE;
end;

-- Start a home transaction
procedure Start(l: Line; c: Client);
begin
  home[l].client := c;
  if home[l].owner = OWNER_CPU then
    RecallCpu(l);
  end;
  if home[l].owner = OWNER_SLICE then
    assert c != CLIENT_SLICE "ownership request from the owner";
    home[l].snoop := true;
    home[l].transaction := T_SNOOP;
  else
    Serve(l);
  end;
end;

function AllDone(): boolean;
begin
  return
    (forall p: Port do
      (forall k: Seq do k >= ports[p].accepted | ports[p].writes[k].state = W_PASSED end)
      & (forall r: ReadIndex do ports[p].reads[r].state = R_DONE end)
    end)
    & (forall s: Slice do
      slices[s].reportCount = 0 & slices[s].dataCount = 0
      & (forall e: Entry do slices[s].entries[e].state = E_FREE end)
    end)
    & (forall l: Line do
      home[l].transaction = T_IDLE & !home[l].ownRequest & !home[l].cpuRequest
      & !home[l].grant
    end);
end;

-- Crossbar and slice allocation of a write

ruleset p: Port; k: Seq do
  rule "send write"
    ports[p].writes[k].state = W_BUFFERED
    & !(exists j: Seq do
          j < k & ports[p].writes[j].state = W_BUFFERED
          & SliceOf(ports[p].writes[j].line) = SliceOf(ports[p].writes[k].line)
        end)
    & (FreeEntries(SliceOf(ports[p].writes[k].line)) > UnusedReservations(SliceOf(ports[p].writes[k].line))
       | ((forall j: Seq do j >= k | ports[p].writes[j].state != W_BUFFERED end)
          & !slices[SliceOf(ports[p].writes[k].line)].reservationUsed[p]
          & FreeEntries(SliceOf(ports[p].writes[k].line)) > 0))
  ==>
  var s: Slice;
  var l: Line;
  var e: Entry;
  var found: boolean;
  var r: Report;
  begin
    l := ports[p].writes[k].line;
    s := SliceOf(l);
    undefine r;
    r.kind := REPORT_ARRIVAL;
    r.port := p;
    r.seq := k;
    r.ready := false;
    r.merged := false;
    found := false;

    -- Merge into the port's preceding write
    if ports[p].writes[k].partial & k > 0 then
      for t: Entry do
        if !found & slices[s].entries[t].state != E_FREE then
          if slices[s].entries[t].line = l & slices[s].entries[t].port = p
             & slices[s].entries[t].last + 1 = k
             & slices[s].entries[t].state != E_COMMITTED
             & slices[s].entries[t].state != E_SENT then
            found := true;
            slices[s].entries[t].last := k;
            r.merged := true;
            r.entry := t;
          end;
        end;
      end;
    end;

    -- Allocate the lowest free entry
    if !found then
      for t: Entry do
        if !found & slices[s].entries[t].state = E_FREE then
          found := true;
          e := t;
        end;
      end;
      assert found "no free entry";
      slices[s].entries[e].line := l;
      slices[s].entries[e].port := p;
      slices[s].entries[e].first := k;
      slices[s].entries[e].last := k;
      slices[s].entries[e].snooped := false;
      slices[s].entries[e].reserved := !(FreeEntries(s) > UnusedReservations(s));
      if slices[s].entries[e].reserved then
        slices[s].reservationUsed[p] := true;
      end;
      r.entry := e;
      if home[l].snoopPhase != SNOOP_IDLE then
        slices[s].entries[e].state := E_LOST;
      elsif Held(s, l) then
        slices[s].entries[e].state := E_OWNED;
        r.ready := true;
      else
        slices[s].entries[e].state := E_FREE;
        WaitOrRequest(s, e, true);
      end;
    end;

    PushReport(s, r);
    ports[p].writes[k].state := W_SENT;
  end;
end;

-- Reads: barrier, slot and issue

ruleset p: Port; r: ReadIndex do
  rule "send read"
    ports[p].reads[r].state = R_BUFFERED
    & order.head[p] >= ports[p].reads[r].barrier
    & !slices[SliceOf(ports[p].reads[r].line)].readSlotBusy
  ==>
  var s: Slice;
  var l: Line;
  begin
    l := ports[p].reads[r].line;
    s := SliceOf(l);
    slices[s].readSlotBusy := true;
    for e: Entry do
      ports[p].reads[r].waits[e] :=
        slices[s].entries[e].state != E_FREE & slices[s].entries[e].line = l;
    end;
    ports[p].reads[r].state := R_SLOT;
  end;

  rule "issue read"
    ports[p].reads[r].state = R_SLOT
    & (forall e: Entry do !ports[p].reads[r].waits[e] end)
  ==>
  var l: Line;
  var floor: Version;
  begin
    l := ports[p].reads[r].line;
    floor := 0;
    for k: Seq do
      if k < ports[p].reads[r].barrier & ports[p].writes[k].line = l then
        assert ports[p].writes[k].committed "read issued before an older write of its port";
        if ports[p].writes[k].version > floor then
          floor := ports[p].writes[k].version;
        end;
      end;
    end;
    ports[p].reads[r].floor := floor;
    undefine ports[p].reads[r].waits;
    slices[SliceOf(l)].readSlotBusy := false;
    ports[p].reads[r].state := R_ISSUED;
  end;
end;

-- Ordering partition

ruleset s: Slice do
  rule "order takes a report"
    slices[s].reportCount > 0
  ==>
  var r: Report;
  begin
    r := slices[s].reports[0];
    for i: ReportIndex do
      if i + 1 < slices[s].reportCount then
        slices[s].reports[i] := slices[s].reports[i + 1];
      end;
    end;
    slices[s].reportCount := slices[s].reportCount - 1;
    undefine slices[s].reports[slices[s].reportCount];

    switch r.kind
    case REPORT_ARRIVAL:
      assert !order.slots[r.port][r.seq].arrived "second arrival of a slot";
      order.slots[r.port][r.seq].arrived := true;
      order.slots[r.port][r.seq].merged := r.merged;
      order.slots[r.port][r.seq].slice := s;
      order.slots[r.port][r.seq].entry := r.entry;
      if r.ready then
        order.ready[s][r.entry] := true;
      end;
    case REPORT_READY:
      order.ready[s][r.entry] := true;
    case REPORT_REVOKE:
      for e: Entry do
        if r.mask[e] then
          order.ready[s][e] := false;
        end;
      end;
      assert home[r.line].snoopPhase = SNOOP_REVOKE "revoke without a snoop";
      home[r.line].snoopPhase := SNOOP_DECIDE;
    end;
  end;
end;

-- Pass the head slot, permits reach the slice in order
ruleset p: Port do
  rule "order passes a slot"
    order.head[p] < ports[p].accepted
    & order.slots[p][order.head[p]].arrived
    & (order.slots[p][order.head[p]].merged
       | order.ready[order.slots[p][order.head[p]].slice][order.slots[p][order.head[p]].entry])
  ==>
  var k: Seq;
  var s: Slice;
  var e: Entry;
  begin
    k := order.head[p];
    s := order.slots[p][k].slice;
    e := order.slots[p][k].entry;
    if order.slots[p][k].merged then
      assert ports[p].writes[k].committed "merged slot passed before its bytes committed";
    else
      if CLEAR_READY_ON_PERMIT then
        order.ready[s][e] := false;
      end;
      if !(slices[s].entries[e].state = E_OWNED & slices[s].entries[e].port = p
           & slices[s].entries[e].first = k) then
        error "permit for an entry that does not expect it";
      end;
      Commit(s, e);
    end;
    ports[p].writes[k].state := W_PASSED;
    order.head[p] := order.head[p] + 1;
  end;
end;

-- Slice writebacks in commit order

ruleset s: Slice do
  rule "send writeback"
    slices[s].writebackCount > 0
  ==>
  var e: Entry;
  var l: Line;
  var m: DataMessage;
  var keep: boolean;
  begin
    e := slices[s].writebackQueue[0];
    l := slices[s].entries[e].line;
    for i: Entry do
      if i + 1 < slices[s].writebackCount then
        slices[s].writebackQueue[i] := slices[s].writebackQueue[i + 1];
      end;
    end;
    slices[s].writebackCount := slices[s].writebackCount - 1;
    undefine slices[s].writebackQueue[slices[s].writebackCount];

    keep := exists o: Entry do
      o != e & slices[s].entries[o].state != E_FREE & slices[s].entries[o].line = l
      & (slices[s].entries[o].state = E_OWNED
         | (slices[s].entries[o].state = E_COMMITTED & !slices[s].entries[o].snooped)
         | (KEEP_FOR_WAITING_WRITES
            & (slices[s].entries[o].state = E_WAIT | slices[s].entries[o].state = E_REQUEST
               | slices[s].entries[o].state = E_LOST)))
    end;
    if PLANT_EARLY_RELEASE then
      keep := false;
    end;

    undefine m;
    m.kind := DATA_WRITEBACK;
    m.line := l;
    m.entry := e;
    m.version := slices[s].entries[e].version;
    if slices[s].entries[e].snooped then
      m.writeback := WB_SNOOPED;
    elsif keep then
      m.writeback := WB_KEEP;
    else
      m.writeback := WB_RELEASE;
    end;
    slices[s].entries[e].kind := m.writeback;
    slices[s].entries[e].state := E_SENT;
    PushData(s, m);
  end;
end;

-- Completions at the slice

ruleset l: Line do
  rule "slice takes a grant"
    home[l].grant
  ==>
  var s: Slice;
  var e: Entry;
  begin
    s := SliceOf(l);
    e := home[l].grantTag;
    if !LiveIn(s, e, l, E_REQUEST) then
      error "grant for an entry that does not expect it";
    end;
    home[l].grant := false;
    undefine home[l].grantTag;
    slices[s].entries[e].state := E_OWNED;
    ReportReady(s, e);
    for o: Entry do
      if slices[s].entries[o].state = E_WAIT then
        if slices[s].entries[o].waitFor = e then
          slices[s].entries[o].state := E_OWNED;
          undefine slices[s].entries[o].waitFor;
          ReportReady(s, o);
        end;
      end;
    end;
  end;
end;

ruleset s: Slice; e: Entry do
  rule "slice takes a writeback-done"
    slices[s].done[e]
  ==>
  var l: Line;
  var first: boolean;
  var next: Entry;
  var released: boolean;
  begin
    if slices[s].entries[e].state != E_SENT then
      error "writeback-done for an entry that does not expect it";
    end;
    slices[s].done[e] := false;
    l := slices[s].entries[e].line;
    released := slices[s].entries[e].kind = WB_RELEASE;
    if slices[s].entries[e].reserved then
      slices[s].reservationUsed[slices[s].entries[e].port] := false;
    end;
    undefine slices[s].entries[e];
    slices[s].entries[e].state := E_FREE;

    -- Clear waiting reads
    for p: Port do
      for r: ReadIndex do
        if ports[p].reads[r].state = R_SLOT then
          ports[p].reads[r].waits[e] := false;
        end;
      end;
    end;

    -- Wake the entries behind a released line
    if released then
      first := true;
      for o: Entry do
        if slices[s].entries[o].state = E_WAIT then
          if slices[s].entries[o].waitFor = e then
            if first then
              first := false;
              next := o;
              undefine slices[s].entries[o].waitFor;
              slices[s].entries[o].state := E_FREE;
              WaitOrRequest(s, o, true);
            else
              slices[s].entries[o].waitFor := next;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Snoops at the slice

ruleset l: Line do
  rule "slice takes a snoop"
    home[l].snoop & home[l].snoopPhase = SNOOP_IDLE
  ==>
  var s: Slice;
  var r: Report;
  begin
    s := SliceOf(l);
    home[l].snoop := false;
    undefine r;
    r.kind := REPORT_REVOKE;
    r.line := l;
    for e: Entry do
      r.mask[e] := LiveIn(s, e, l, E_OWNED);
    end;
    PushReport(s, r);
    home[l].snoopPhase := SNOOP_REVOKE;
  end;

  rule "slice answers a snoop"
    home[l].snoopPhase = SNOOP_DECIDE
  ==>
  var s: Slice;
  var m: DataMessage;
  var count: EntryCount;
  var first: boolean;
  var next: Entry;
  begin
    s := SliceOf(l);
    undefine m;
    m.kind := DATA_RESPONSE;
    m.line := l;
    m.givenUp := Held(s, l);
    count := 0;
    for e: Entry do
      if LiveIn(s, e, l, E_COMMITTED) then
        if !slices[s].entries[e].snooped then
          slices[s].entries[e].snooped := true;
          count := count + 1;
        end;
      end;
    end;
    m.count := count;
    PushData(s, m);
    home[l].snoopPhase := SNOOP_IDLE;

    -- Request the line again for the uncommitted writes
    for e: Entry do
      if LiveIn(s, e, l, E_OWNED) then
        slices[s].entries[e].state := E_LOST;
      end;
    end;
    first := true;
    for e: Entry do
      if LiveIn(s, e, l, E_LOST) then
        if first then
          first := false;
          next := e;
          slices[s].entries[e].state := E_FREE;
          WaitOrRequest(s, e, LOST_WAITS_FOR_RELEASE);
        else
          slices[s].entries[e].state := E_WAIT;
          slices[s].entries[e].waitFor := next;
        end;
      end;
    end;
  end;
end;

-- Home agent

ruleset s: Slice do
  rule "home takes a data message"
    slices[s].dataCount > 0
  ==>
  var m: DataMessage;
  var l: Line;
  begin
    m := slices[s].data[0];
    for i: MessageIndex do
      if i + 1 < slices[s].dataCount then
        slices[s].data[i] := slices[s].data[i + 1];
      end;
    end;
    slices[s].dataCount := slices[s].dataCount - 1;
    undefine slices[s].data[slices[s].dataCount];
    l := m.line;

    if m.kind = DATA_WRITEBACK then
      assert m.version >= home[l].memory "writeback moves memory backwards";
      switch m.writeback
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
        if !(home[l].transaction = T_WRITEBACKS & home[l].remaining > 0) then
          error "writeback after a snoop that the home does not expect";
        end;
        home[l].remaining := home[l].remaining - 1;
      end;
      home[l].memory := m.version;
      assert !slices[s].done[m.entry] "second writeback-done";
      slices[s].done[m.entry] := true;
      if home[l].transaction = T_WRITEBACKS & home[l].remaining = 0 then
        Serve(l);
      end;
    else
      if home[l].transaction != T_SNOOP then
        error "snoop response that the home does not expect";
      end;
      if m.givenUp & home[l].owner != OWNER_SLICE then
        error "ownership given up by a slice that does not own the line";
      end;
      if !m.givenUp & home[l].owner = OWNER_SLICE then
        error "slice dropped the line without a writeback";
      end;
      home[l].owner := OWNER_NONE;
      if m.count > 0 then
        home[l].transaction := T_WRITEBACKS;
        home[l].remaining := m.count;
      else
        Serve(l);
      end;
    end;
  end;
end;

-- Grants and snoops wait for the grant in flight
ruleset l: Line do
  rule "home serves an ownership request"
    home[l].transaction = T_IDLE & home[l].ownRequest & !home[l].grant
  ==>
  begin
    Start(l, CLIENT_SLICE);
  end;

  rule "home serves a CPU request"
    home[l].transaction = T_IDLE & home[l].cpuRequest & !home[l].grant
  ==>
  begin
    Start(l, CLIENT_CPU);
  end;
end;

ruleset p: Port; r: ReadIndex do
  rule "home serves a read"
    ports[p].reads[r].state = R_ISSUED
    & home[ports[p].reads[r].line].transaction = T_IDLE
    & !home[ports[p].reads[r].line].grant
  ==>
  var l: Line;
  begin
    l := ports[p].reads[r].line;
    ports[p].reads[r].state := R_HOME;
    home[l].readPort := p;
    home[l].readIndex := r;
    Start(l, CLIENT_READ);
  end;
end;

-- CPU observer

ruleset l: Line do
  rule "CPU requests a line"
    !cpu[l].held & !home[l].cpuRequest & cpuGets < CPU_GETS
  ==>
  begin
    home[l].cpuRequest := true;
    cpuGets := cpuGets + 1;
  end;

  rule "CPU writes a line"
    cpu[l].held & cpuWrites < CPU_WRITES
  ==>
  begin
    assert latest[l] < VERSIONS "version range";
    latest[l] := latest[l] + 1;
    cpu[l].value := latest[l];
    cpuWrites := cpuWrites + 1;
  end;

  rule "CPU evicts a line"
    cpu[l].held & home[l].transaction = T_IDLE
  ==>
  begin
    RecallCpu(l);
  end;
end;

rule "all requests complete"
  AllDone()
==>
begin
  for l: Line do
    if cpu[l].held then
      assert cpu[l].value = latest[l] "CPU copy lost a write";
    else
      assert home[l].memory = latest[l] "memory lost a committed write";
    end;
  end;
end;

-- Choose each port's requests up front, since only their order matters
ruleset line01: Line; line10: Line; partial0: boolean; readLine: Line; readBarrier: SeqCount do
startstate
begin
  undefine ports;
  for p: Port do
    ports[p].accepted := (p = 0 ? WRITES : 1);
    for k: Seq do
      if k < ports[p].accepted then
        ports[p].writes[k].state := W_BUFFERED;
        ports[p].writes[k].committed := false;
        ports[p].writes[k].partial := k > 0 & partial0;
      else
        ports[p].writes[k].state := W_IDLE;
        ports[p].writes[k].committed := false;
      end;
    end;
    ports[p].writes[0].line := (p = 0 ? 0 : line10);
    if p = 0 then
      ports[p].writes[1].line := line01;
    end;
    ports[p].readsAccepted := READS;
    for r: ReadIndex do
      if p < READERS then
        ports[p].reads[r].state := R_BUFFERED;
        ports[p].reads[r].line := readLine;
        ports[p].reads[r].barrier := readBarrier;
      else
        ports[p].reads[r].state := R_DONE;
      end;
    end;
  end;

  undefine order;
  for p: Port do
    order.head[p] := 0;
    for k: Seq do
      order.slots[p][k].arrived := false;
    end;
  end;
  for s: Slice do
    for e: Entry do
      order.ready[s][e] := false;
    end;
  end;

  undefine slices;
  for s: Slice do
    for e: Entry do
      slices[s].entries[e].state := E_FREE;
      slices[s].done[e] := false;
    end;
    slices[s].writebackCount := 0;
    slices[s].reportCount := 0;
    slices[s].dataCount := 0;
    for p: Port do
      slices[s].reservationUsed[p] := false;
    end;
    slices[s].readSlotBusy := false;
  end;

  undefine home;
  undefine cpu;
  for l: Line do
    home[l].owner := OWNER_NONE;
    home[l].memory := 0;
    home[l].transaction := T_IDLE;
    home[l].ownRequest := false;
    home[l].cpuRequest := false;
    home[l].grant := false;
    home[l].snoop := false;
    home[l].snoopPhase := SNOOP_IDLE;
    cpu[l].held := false;
    latest[l] := 0;
  end;
  cpuGets := 0;
  cpuWrites := 0;
end;
end;

-- Properties

invariant "single owner of a line"
  forall l: Line do
    (Held(SliceOf(l), l) -> home[l].owner = OWNER_SLICE)
    & (cpu[l].held -> home[l].owner = OWNER_CPU)
  end;

invariant "CPU copy is current"
  forall l: Line do
    cpu[l].held -> cpu[l].value = latest[l]
  end;
