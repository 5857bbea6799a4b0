-- SIZES
const
  PACKETS : 3;
  KEYS : 2;                 -- (signature, port) pairs, all in one set of one bank
  FLOWS : 2;                -- all in one flow-state bank
  WAYS : 2;
  SPILLS : 1;               -- overflow entries
  RETURNS : 2;
  TIMEOUT : 2;              -- coarse ticks
  RET_LIFE : 2;
  AGE_MAX : 2;              -- larger of the two
  KEEP_AGE : 1;             -- a kept record older than this is written
  INTAKE_SLOTS : 4;
  FLOW_QUEUE : 2;
  READY_STALLS : true;      -- release_ready may be low

  -- pipeline switches, false restores the earlier design
  WAY_BYPASS : true;
  FLOW_BYPASS : true;
  BATCH_GUARDS_FLOW : true;
  SQUASH_YOUNGER : true;
  SQUASH_ONCE : true;       -- a squashed intake squashes nothing behind it
  STALL_WAITS_FOR_ROOM : true;
  SCRUB_WHEN_DUE : true;
  LOOKUP_GUARDS_INTAKE : true;
  NOTICE_BYPASS : true;
  EXPIRING_MATCHES : true;  -- an overflow entry marked by the scan still waits on its key
  STALL_SEES_FREED : true;  -- an entry freed in the cycle of a stall wakes the head
  STALL_SEES_FLOW : true;   -- flow evidence judged in C exempts an intake from the stall

-- TYPES
type
  PacketId : 0..PACKETS-1;
  PacketCount : 0..PACKETS;
  Key : scalarset(KEYS);
  Flow : scalarset(FLOWS);
  Way : 0..WAYS-1;
  Spill : 0..SPILLS-1;
  Age : 0..AGE_MAX;
  ReturnCount : 0..RETURNS;
  QueueSlot : 0..FLOW_QUEUE-1;
  QueueCount : 0..FLOW_QUEUE;

  Holder : enum { Unborn, Queued, InTable, Batched, Released };
  Kind : enum { Free, Waiting, Returned };
  OpKind : enum { ReturnOp, IntakeOp, ScrubOp };

  Entry : record
    kind : Kind;
    key : Key;
    packet : PacketId;      -- waiting: head cell and order stamp
    flow : Flow;            -- waiting
    age : Age;              -- ticks since intake or return
    marked : boolean;       -- overflow entry marked expired by the scan
  end;

  RamWord : record
    key : Key;
    packet : PacketId;
    flow : Flow;
    age : Age;
  end;

  FlowWord : record
    valid : boolean;
    key : Key;
    age : Age;
  end;

  FlowWrite : record
    flow : Flow;
    key : Key;
    age : Age;
  end;

  -- one set, its overflow entries and the flow words
  Table : record
    way : array[Way] of Entry;
    spill : array[Spill] of Entry;
    flow : array[Flow] of FlowWord;
  end;

  Release : record
    packet : PacketId;
    hit : boolean;          -- released by a return, writes the flow word
    key : Key;
    flow : Flow;
    from_spill : boolean;
    spill : Spill;
  end;

  ReleaseList : record
    count : PacketCount;
    item : array[PacketId] of Release;
  end;

  WayFlags : array[Way] of Kind;

  -- operation in C or D
  Stage : record
    valid : boolean;
    kind : OpKind;
    directed : boolean;     -- scrub asked for by the overflow scan
    key : Key;              -- return
    packet : PacketId;      -- intake
    flow_match : boolean;   -- C: the slot's word at issue names the key
    flow_age : Age;
    flow_hit : boolean;     -- D: flow evidence judged in C
  end;

  -- W and H registers
  Post : record
    valid : boolean;
    write : boolean;
    way : Way;
    word : RamWord;
    old : RamWord;          -- H: the way before the write, as the read of an operation two behind found it
    flags : WayFlags;
  end;

  ReturnInput : record
    valid : boolean;
    issued : boolean;
    key : Key;
  end;

  PacketInfo : record
    holder : Holder;
    key : Key;
    flow : Flow;
    known : boolean;        -- the slot holds the flow word
    match : boolean;        -- that word names the key
    age : Age;
  end;

  FlowRead : record
    valid : boolean;
    packet : PacketId;
    word : FlowWord;        -- check stage: SRAM data
  end;

  FlowResult : record
    valid : boolean;
    packet : PacketId;
    match : boolean;
    age : Age;
  end;

  Notice : record
    valid : boolean;
    flow : Flow;
    key : Key;
    age : Age;
  end;

-- STATE
var
  -- expected-table bank: way SRAMs, entry flags, overflow entries and scan
  flags : WayFlags;
  way_ram : array[Way] of RamWord;
  spill : array[Spill] of Entry;
  spill_batched : array[Spill] of boolean;
  scan : Spill;
  expire_valid : boolean;
  expire_index : Spill;

  -- flow-state bank, its read stages, write queue and notices
  flow_ram : array[Flow] of FlowWord;
  flow_queue : array[QueueSlot] of FlowWrite;
  flow_count : QueueCount;
  held_back : boolean;
  read_held : FlowRead;
  check : FlowRead;
  result : FlowResult;
  notice : Notice;

  -- pipeline
  c_stage : Stage;
  d_stage : Stage;
  w_stage : Post;
  h_stage : Post;
  batch : ReleaseList;
  batch_quiet : boolean;
  return_in : ReturnInput;
  head_stalled : boolean;
  squash_chain : boolean;
  scrub_wait : 0..2;

  -- source side and intake ring, in intake order
  packet : array[PacketId] of PacketInfo;
  arrived : PacketCount;
  issue : PacketCount;
  taken : PacketCount;
  returns_left : ReturnCount;

  -- the operations applied atomically in commit order
  reference : Table;

-- ENTRY FUNCTIONS
procedure FreeEntry(var e : Entry);
begin
  e.kind := Free;
  undefine e.key;
  undefine e.packet;
  undefine e.flow;
  undefine e.age;
  undefine e.marked;
end;

procedure FreeWord(var w : FlowWord);
begin
  w.valid := false;
  undefine w.key;
  undefine w.age;
end;

function SameEntry(a : Entry; b : Entry) : boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind = Free then
    return true;
  end;
  if a.key != b.key | a.age != b.age then
    return false;
  end;
  return a.kind = Returned | (a.packet = b.packet & a.flow = b.flow);
end;

function SameSpill(a : Entry; b : Entry) : boolean;
begin
  return SameEntry(a, b) & (a.kind = Free | a.marked = b.marked);
end;

function SameWord(a : FlowWord; b : FlowWord) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.key = b.key & a.age = b.age);
end;

function IsWaiting(e : Entry; k : Key) : boolean;
begin
  return e.kind = Waiting & e.key = k;
end;

function Expired(e : Entry) : boolean;
begin
  return e.kind = Waiting & e.age >= TIMEOUT;
end;

function Dead(e : Entry) : boolean;
begin
  return e.kind = Returned & e.age >= RET_LIFE;
end;

-- an overflow entry that the key compare sees
function SpillMatches(e : Entry; k : Key; marked_matches : boolean) : boolean;
begin
  return IsWaiting(e, k) & (marked_matches | !e.marked);
end;

-- DECISIONS OF ONE OPERATION
-- The same procedures decide for the pipeline, on its view in D, and for the
-- reference table at each commit.
function LiveRecord(t : Table; k : Key) : boolean;
begin
  return exists w : Way do t.way[w].kind = Returned & t.way[w].key = k & !Dead(t.way[w]) end;
end;

function FlowNames(t : Table; f : Flow; k : Key) : boolean;
begin
  return t.flow[f].valid & t.flow[f].key = k;
end;

function HasFree(t : Table) : boolean;
begin
  return exists w : Way do t.way[w].kind = Free end;
end;

function HasRecord(t : Table) : boolean;
begin
  return exists w : Way do t.way[w].kind = Returned end;
end;

function FirstFree(t : Table) : Way;
begin
  for w : Way do
    if t.way[w].kind = Free then
      return w;
    end;
  end;
  error "no free way";
end;

-- Oldest returned record, dead ones included. Equal ages go to the lower way.
function OldestRecord(t : Table) : Way;
var
  best : Way;
  found : boolean;
begin
  found := false;
  for w : Way do
    if t.way[w].kind = Returned then
      if !found then
        best := w;
        found := true;
      elsif t.way[w].age > t.way[best].age then
        best := w;
      end;
    end;
  end;
  assert found "no returned record to replace";
  return best;
end;

function YoungestHit(t : Table; k : Key) : Way;
var
  best : Way;
  found : boolean;
begin
  found := false;
  for w : Way do
    if IsWaiting(t.way[w], k) then
      if !found then
        best := w;
        found := true;
      elsif t.way[w].packet > t.way[best].packet then
        best := w;
      end;
    end;
  end;
  assert found "no waiting way entry";
  return best;
end;

function SpillHolds(t : Table; k : Key; marked_matches : boolean) : boolean;
begin
  return exists s : Spill do SpillMatches(t.spill[s], k, marked_matches) end;
end;

-- An intake goes to an overflow entry when no way is free or returned, or
-- when an overflow entry waits on its key, judged before its own timeouts.
function ToSpill(t : Table; k : Key; marked_matches : boolean) : boolean;
begin
  return (!HasFree(t) & !HasRecord(t)) | SpillHolds(t, k, marked_matches);
end;

procedure Append(var list : ReleaseList; e : Entry; hit : boolean; from_spill : boolean; s : Spill);
begin
  list.item[list.count].packet := e.packet;
  list.item[list.count].hit := hit;
  list.item[list.count].key := e.key;
  list.item[list.count].flow := e.flow;
  list.item[list.count].from_spill := from_spill;
  if from_spill then
    list.item[list.count].spill := s;
  else
    undefine list.item[list.count].spill;
  end;
  list.count := list.count + 1;
end;

procedure WriteFlow(var t : Table; f : Flow; k : Key);
begin
  t.flow[f].valid := true;
  t.flow[f].key := k;
  t.flow[f].age := 0;
end;

-- timed-out way entries in intake order
procedure ReleaseTimeouts(var t : Table; var list : ReleaseList);
begin
  for p : PacketId do
    for w : Way do
      if Expired(t.way[w]) & t.way[w].packet = p then
        Append(list, t.way[w], false, false, 0);
        FreeEntry(t.way[w]);
      end;
    end;
  end;
end;

-- way entries of the key by rank, then its overflow entries by age
procedure ReleaseKey(var t : Table; k : Key; by_return : boolean; marked_matches : boolean;
                     var list : ReleaseList);
var
  f : Flow;
begin
  for p : PacketId do
    for w : Way do
      if IsWaiting(t.way[w], k) & t.way[w].packet = p then
        f := t.way[w].flow;
        Append(list, t.way[w], by_return, false, 0);
        FreeEntry(t.way[w]);
        if by_return then
          WriteFlow(t, f, k);
        end;
      end;
    end;
  end;
  for p : PacketId do
    for s : Spill do
      if SpillMatches(t.spill[s], k, marked_matches) & t.spill[s].packet = p then
        f := t.spill[s].flow;
        Append(list, t.spill[s], by_return, true, s);
        FreeEntry(t.spill[s]);
        if by_return then
          WriteFlow(t, f, k);
        end;
      end;
    end;
  end;
end;

procedure FreeDead(var t : Table);
begin
  for w : Way do
    if Dead(t.way[w]) then
      FreeEntry(t.way[w]);
    end;
  end;
end;

procedure WriteRecord(var e : Entry; k : Key);
begin
  FreeEntry(e);
  e.kind := Returned;
  e.key := k;
  e.age := 0;
end;

procedure WriteWaiting(var e : Entry; p : PacketId; k : Key; f : Flow);
begin
  FreeEntry(e);
  e.kind := Waiting;
  e.key := k;
  e.packet := p;
  e.flow := f;
  e.age := 0;
  e.marked := false;
end;

-- Lookup. A hit keeps its youngest way entry as the record and writes it
-- only when that entry is older than KEEP_AGE. Otherwise the record goes over
-- the live record of the key, else into a free or timed-out way, else over
-- the oldest record. Dead records are freed unless one takes the record.
procedure TakeReturn(var t : Table; k : Key; marked_matches : boolean; var list : ReleaseList;
                     var write : boolean; var write_way : Way; var dropped : boolean);
var
  way_hit : boolean;
  w : Way;
  live : boolean;
  stale : boolean;
begin
  write := false;
  undefine write_way;
  dropped := false;
  ReleaseTimeouts(t, list);
  way_hit := exists v : Way do IsWaiting(t.way[v], k) end;
  if way_hit then
    w := YoungestHit(t, k);
    stale := t.way[w].age >= KEEP_AGE;
  end;
  ReleaseKey(t, k, true, marked_matches, list);
  live := false;
  if way_hit then
    write := stale;
  else
    for v : Way do
      if !live & t.way[v].kind = Returned & t.way[v].key = k & !Dead(t.way[v]) then
        w := v;
        live := true;
      end;
    end;
    if live then
      write := true;
    elsif HasFree(t) then
      w := FirstFree(t);
      write := true;
    elsif HasRecord(t) then
      w := OldestRecord(t);
      write := true;
    else
      dropped := true;
    end;
  end;
  FreeDead(t);
  if !dropped then
    WriteRecord(t.way[w], k);
    if write then
      write_way := w;
    end;
  end;
end;

-- Intake. Its stall and the choice of an overflow entry are judged from the
-- set before its own timeouts. A free way then includes one that times out
-- now.
procedure TakeIntake(var t : Table; p : PacketId; k : Key; f : Flow; flow_hit : boolean;
                     s : Spill; marked_matches : boolean; var list : ReleaseList;
                     var write : boolean; var write_way : Way);
var
  e : Entry;
  w : Way;
  to_spill : boolean;
  evidence : boolean;
begin
  write := false;
  undefine write_way;
  evidence := LiveRecord(t, k) | flow_hit;
  to_spill := ToSpill(t, k, marked_matches);
  ReleaseTimeouts(t, list);
  if evidence then
    ReleaseKey(t, k, false, marked_matches, list);
    WriteWaiting(e, p, k, f);
    Append(list, e, false, false, 0);
    FreeDead(t);
  elsif to_spill then
    assert t.spill[s].kind = Free "overflow entry taken twice";
    WriteWaiting(t.spill[s], p, k, f);
    FreeDead(t);
  else
    if HasFree(t) then
      w := FirstFree(t);
    else
      w := OldestRecord(t);
    end;
    FreeDead(t);
    WriteWaiting(t.way[w], p, k, f);
    write := true;
    write_way := w;
  end;
end;

-- Scrub. A scrub asked for by the scan also releases the marked entry.
procedure TakeScrub(var t : Table; directed : boolean; s : Spill; var list : ReleaseList);
begin
  ReleaseTimeouts(t, list);
  if directed then
    Append(list, t.spill[s], false, true, s);
    FreeEntry(t.spill[s]);
  end;
  FreeDead(t);
end;

procedure AgeTable(var t : Table);
begin
  for w : Way do
    if t.way[w].kind != Free & t.way[w].age < AGE_MAX then
      t.way[w].age := t.way[w].age + 1;
    end;
  end;
  for s : Spill do
    if t.spill[s].kind = Waiting & t.spill[s].age < AGE_MAX then
      t.spill[s].age := t.spill[s].age + 1;
    end;
  end;
  for f : Flow do
    if t.flow[f].valid then
      t.flow[f].age := t.flow[f].age + 1;
      if t.flow[f].age = RET_LIFE then
        FreeWord(t.flow[f]);
      end;
    end;
  end;
end;

function AnyExpired(t : Table) : boolean;
begin
  return (exists w : Way do Expired(t.way[w]) end)
       | (exists s : Spill do Expired(t.spill[s]) end);
end;

function WaysExpired(t : Table) : boolean;
begin
  return exists w : Way do Expired(t.way[w]) end;
end;

-- VIEW OF THE BANK IN DECIDE
-- Flags come from the flip-flops read in C, overlaid by the post-states in H
-- and W. Way data comes from the read at issue, which misses the writes of
-- the two operations ahead, and with the bypass those ways come from W and H.
-- The SRAM in D differs from that read only in the way that H wrote, and H
-- keeps its old word. Overflow entries are read directly, a batched one as
-- taken. Flow words are the SRAM overlaid by the write queue.
function BankView(way_bypass : boolean) : Table;
var
  t : Table;
  view_flags : WayFlags;
  word : RamWord;
begin
  view_flags := flags;
  if h_stage.valid then
    view_flags := h_stage.flags;
  end;
  if w_stage.valid then
    view_flags := w_stage.flags;
  end;
  for w : Way do
    FreeEntry(t.way[w]);
    if view_flags[w] != Free then
      if w_stage.valid & w_stage.write & w_stage.way = w then
        if way_bypass then
          word := w_stage.word;
        else
          word := way_ram[w];
        end;
      elsif h_stage.valid & h_stage.write & h_stage.way = w then
        if way_bypass then
          word := h_stage.word;
        else
          word := h_stage.old;
        end;
      else
        word := way_ram[w];
      end;
      if isundefined(word.key) then
        error "compare read a way before its write-back reached the SRAM";
      end;
      if view_flags[w] = Waiting & isundefined(word.packet) then
        error "compare read a way before its write-back reached the SRAM";
      end;
      t.way[w].kind := view_flags[w];
      t.way[w].key := word.key;
      t.way[w].age := word.age;
      if view_flags[w] = Waiting then
        t.way[w].packet := word.packet;
        t.way[w].flow := word.flow;
      end;
    end;
  end;
  for s : Spill do
    t.spill[s] := spill[s];
  end;
  for f : Flow do
    t.flow[f] := flow_ram[f];
  end;
  for q : QueueSlot do
    if q < flow_count then
      t.flow[flow_queue[q].flow].valid := true;
      t.flow[flow_queue[q].flow].key := flow_queue[q].key;
      t.flow[flow_queue[q].flow].age := flow_queue[q].age;
    end;
  end;
  for f : Flow do
    if t.flow[f].valid & t.flow[f].age >= RET_LIFE then
      FreeWord(t.flow[f]);
    end;
  end;
  return t;
end;

function SameList(a : ReleaseList; b : ReleaseList) : boolean;
begin
  if a.count != b.count then
    return false;
  end;
  for i : PacketId do
    if i < a.count then
      if a.item[i].packet != b.item[i].packet | a.item[i].hit != b.item[i].hit then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure EmptyList(var list : ReleaseList);
begin
  list.count := 0;
  undefine list.item;
end;

function BatchWritesFlow() : boolean;
begin
  return exists i : PacketId do i < batch.count & batch.item[i].hit end;
end;

function FreeSpill() : boolean;
begin
  return exists s : Spill do spill[s].kind = Free & !spill_batched[s] end;
end;

function LowestFreeSpill() : Spill;
begin
  for s : Spill do
    if spill[s].kind = Free & !spill_batched[s] then
      return s;
    end;
  end;
  error "no free overflow entry";
end;

-- RELEASE PORT
-- A release of a packet that is not in the batch, or ahead of an older packet
-- that names the same predecessor, is an error.
procedure ReleasePacket(r : Release);
var
  p : PacketId;
begin
  p := r.packet;
  if packet[p].holder != Batched then
    error "release of a packet that is not in the batch";
  end;
  if r.key != packet[p].key | r.flow != packet[p].flow then
    error "release data differs from its packet";
  end;
  for q : PacketId do
    if q < p & packet[q].holder != Released & packet[q].holder != Unborn
       & packet[q].key = packet[p].key then
      error "release ahead of an older packet of the same predecessor";
    end;
  end;
  packet[p].holder := Released;
end;


procedure AgeWord(var word : RamWord);
begin
  if !isundefined(word.age) then
    if word.age < AGE_MAX then
      word.age := word.age + 1;
    end;
  end;
end;

-- COARSE TICK
-- A tick falls within a cycle, after the decide stage, which judges ages in
-- its C. It never falls between the write of a way and the compare that takes
-- it from H, because the decide stage takes such a way as never timed out,
-- dead or due for a write.
procedure Tick();
begin
  for w : Way do
    if flags[w] != Free then
      AgeWord(way_ram[w]);
    end;
  end;
  if w_stage.valid then
    AgeWord(w_stage.word);
  end;
  if h_stage.valid then
    AgeWord(h_stage.word);
    AgeWord(h_stage.old);
  end;
  for s : Spill do
    if spill[s].kind = Waiting & spill[s].age < AGE_MAX then
      spill[s].age := spill[s].age + 1;
    end;
  end;
  for f : Flow do
    if flow_ram[f].valid & flow_ram[f].age < AGE_MAX then
      flow_ram[f].age := flow_ram[f].age + 1;
    end;
  end;
  for q : QueueSlot do
    if q < flow_count then
      if flow_queue[q].age < AGE_MAX then
        flow_queue[q].age := flow_queue[q].age + 1;
      end;
    end;
  end;
  if notice.valid & notice.age < AGE_MAX then
    notice.age := notice.age + 1;
  end;
  if check.valid & check.word.valid then
    if check.word.age < AGE_MAX then
      check.word.age := check.word.age + 1;
    end;
  end;
  if result.valid & result.match & result.age < AGE_MAX then
    result.age := result.age + 1;
  end;
  for p : PacketId do
    if packet[p].holder = Queued & packet[p].match & packet[p].age < AGE_MAX then
      packet[p].age := packet[p].age + 1;
    end;
  end;
  if c_stage.valid & c_stage.kind = IntakeOp & c_stage.flow_match then
    if c_stage.flow_age < AGE_MAX then
      c_stage.flow_age := c_stage.flow_age + 1;
    end;
  end;
  AgeTable(reference);
end;

-- ONE CORE CYCLE
procedure Cycle(tick : boolean; ready : boolean; arrive : boolean);
var
  view : Table;
  after : Table;
  pipe_list : ReleaseList;
  rule_list : ReleaseList;
  write : boolean;
  write_way : Way;
  rule_write : boolean;
  rule_way : Way;
  dropped : boolean;
  rule_dropped : boolean;
  cancel : boolean;
  stall : boolean;
  squash : boolean;
  commit : boolean;
  leaving : boolean;
  left : Release;
  batch_free : boolean;
  freed : boolean;
  p : PacketId;
  s : Spill;
  s_insert : Spill;
  directed_take : boolean;
  d_intake : boolean;
  d_key : Key;
  d_key_valid : boolean;
  next_w : Post;
  next_c : Stage;
  next_d : Stage;
  queue_go : boolean;
  word : FlowWord;
  next_result : FlowResult;
  next_check : FlowRead;
  known_now : array[PacketId] of boolean;
  can_issue : boolean;
  urgent_directed : boolean;
  directed_request : boolean;
  fast_request : boolean;
  fast_urgent : boolean;
  idle_scrub : boolean;
  lookup_ok : boolean;
  intake_ok : boolean;
  candidate : boolean;
  issued_intake : boolean;
  scan_mark : boolean;
  expiring_now : boolean;
  due : boolean;
  quiet_next : boolean;
  flow_pending : boolean;
  wanted : boolean;
  scanned : Entry;
begin
  EmptyList(pipe_list);
  EmptyList(rule_list);
  undefine next_w;
  next_w.valid := false;
  next_w.write := false;
  undefine next_c;
  next_c.valid := false;
  undefine next_d;
  next_d.valid := false;
  cancel := false;
  stall := false;
  squash := false;
  commit := false;
  freed := false;
  directed_take := false;
  d_intake := d_stage.valid & d_stage.kind = IntakeOp;
  d_key_valid := false;
  undefine d_key;
  s_insert := 0;
  flow_pending := BatchWritesFlow();
  quiet_next := batch.count <= 1;
  lookup_ok := return_in.valid & !return_in.issued & batch_quiet;
  for q : PacketId do
    known_now[q] := packet[q].holder = Queued & packet[q].known;
  end;

  -- RELEASE LEAVING THE BATCH IN THIS CYCLE
  leaving := ready & batch.count > 0;
  if leaving then
    if batch.item[0].hit & flow_count = FLOW_QUEUE then
      leaving := false;
    end;
  end;
  batch_free := batch.count = 0 | (batch.count = 1 & leaving);

  -- OVERFLOW SCAN
  -- An expired entry is marked unless an operation in D matches it, and a
  -- marked entry asks for a scrub of its set through a register. The scan
  -- judges the entry as it stood at the start of the cycle.
  if d_stage.valid then
    if d_stage.kind = ReturnOp then
      d_key := d_stage.key;
      d_key_valid := true;
    elsif d_stage.kind = IntakeOp then
      d_key := packet[d_stage.packet].key;
      d_key_valid := true;
    end;
  end;
  scanned := spill[scan];
  expiring_now := scanned.kind = Waiting & scanned.marked;

  -- DECIDE
  -- Cancelled when the batch is still busy after this cycle, or for an
  -- intake that is squashed or finds no overflow entry. The stall is judged
  -- from the flow evidence of C but not from a record in the set, which
  -- never stands beside an overflow entry of its key.
  if d_stage.valid then
    view := BankView(WAY_BYPASS);
    after := view;
    switch d_stage.kind
    case ReturnOp:
    case IntakeOp:
      p := d_stage.packet;
      squash := (SQUASH_YOUNGER & p != taken) | (!SQUASH_ONCE & squash_chain);
      if !squash & p != taken then
        error "intake reached the table out of intake order";
      end;
      stall := (!STALL_SEES_FLOW | !d_stage.flow_hit)
               & ToSpill(view, packet[p].key, EXPIRING_MATCHES) & !FreeSpill();
      if stall & !squash
         & (LiveRecord(reference, packet[p].key)
            | FlowNames(reference, packet[p].flow, packet[p].key)) then
        error "bank releases differ from the rules";
      end;
      if !stall & FreeSpill() then
        s_insert := LowestFreeSpill();
      end;
    case ScrubOp:
      if d_stage.directed & expire_valid then
        if spill[expire_index].kind = Waiting & spill[expire_index].marked then
          directed_take := true;
        elsif !EXPIRING_MATCHES then
          error "directed scrub took an overflow entry that was not expiring";
        end;
      end;
    endswitch;
    cancel := !batch_free | (d_intake & (squash | stall));

    if cancel then
      if d_stage.kind = ReturnOp then
        return_in.issued := false;
      end;
    else
      commit := true;
      switch d_stage.kind
      case ReturnOp:
        TakeReturn(after, d_stage.key, EXPIRING_MATCHES, pipe_list, write, write_way, dropped);
        TakeReturn(reference, d_stage.key, true, rule_list, rule_write, rule_way, rule_dropped);
        return_in.valid := false;
        return_in.issued := false;
        undefine return_in.key;
      case IntakeOp:
        if ToSpill(reference, packet[p].key, true)
           & !(exists r : Spill do reference.spill[r].kind = Free end)
           & !LiveRecord(reference, packet[p].key)
           & !FlowNames(reference, packet[p].flow, packet[p].key) then
          error "missed stall";
        end;
        TakeIntake(after, p, packet[p].key, packet[p].flow, d_stage.flow_hit, s_insert,
                   EXPIRING_MATCHES, pipe_list, write, write_way);
        TakeIntake(reference, p, packet[p].key, packet[p].flow,
                   FlowNames(reference, packet[p].flow, packet[p].key), s_insert,
                   true, rule_list, rule_write, rule_way);
        packet[p].holder := InTable;
        undefine packet[p].known;
        undefine packet[p].match;
        undefine packet[p].age;
        taken := taken + 1;
      case ScrubOp:
        s := expire_index;
        write := false;
        TakeScrub(after, directed_take, s, pipe_list);
        if directed_take then
          if !(reference.spill[s].kind = Waiting & reference.spill[s].marked) then
            error "bank releases differ from the rules";
          end;
        end;
        TakeScrub(reference, directed_take, s, rule_list);
      endswitch;
      if !SameList(pipe_list, rule_list) then
        error "bank releases differ from the rules";
      end;

      -- post-state to W, taken overflow entries stay until they leave
      next_w.valid := true;
      next_w.write := write;
      for w : Way do
        next_w.flags[w] := after.way[w].kind;
      end;
      if write then
        next_w.way := write_way;
        next_w.word.key := after.way[write_way].key;
        next_w.word.age := after.way[write_way].age;
        if after.way[write_way].kind = Waiting then
          next_w.word.packet := after.way[write_way].packet;
          next_w.word.flow := after.way[write_way].flow;
        end;
      end;
      for r : Spill do
        if view.spill[r].kind = Waiting & after.spill[r].kind = Free then
          spill_batched[r] := true;
        end;
        spill[r] := after.spill[r];
      end;
    end;
  end;

  -- COARSE TICK
  -- D decides with the ages that its C judged, and the tick follows it.
  if tick then
    Tick();
    if next_w.write then
      AgeWord(next_w.word);
    end;
    if scanned.kind = Waiting & scanned.age < AGE_MAX then
      scanned.age := scanned.age + 1;
    end;
    -- flow words are stamped as their releases leave, after the tick
    for i : PacketId do
      if i < pipe_list.count then
        if pipe_list.item[i].hit then
          WriteFlow(reference, pipe_list.item[i].flow, pipe_list.item[i].key);
        end;
      end;
    end;
  end;
  scan_mark := false;
  if !expiring_now & Expired(scanned) then
    scan_mark := true;
    if d_key_valid then
      if IsWaiting(scanned, d_key) then
        scan_mark := false;
      end;
    end;
  end;

  -- ISSUE CONDITIONS, FROM THE REGISTERS OF THIS CYCLE
  -- The fast scrubber's set holds a timed-out way entry, and an idle scrub
  -- also frees dead records.
  can_issue := !w_stage.write;
  view := BankView(true);
  due := WaysExpired(view);
  wanted := due | (exists w : Way do Dead(view.way[w]) end);
  directed_request := expire_valid & batch_quiet
                    & !(c_stage.valid & c_stage.directed) & !(d_stage.valid & d_stage.directed);
  fast_request := due & batch_quiet
                & !(c_stage.valid & c_stage.kind = ScrubOp & !c_stage.directed)
                & !(d_stage.valid & d_stage.kind = ScrubOp & !d_stage.directed);
  fast_urgent := SCRUB_WHEN_DUE & fast_request & scrub_wait = 2;
  urgent_directed := SCRUB_WHEN_DUE & directed_request;
  idle_scrub := fast_request
              | (wanted & batch_quiet
                 & !(c_stage.valid & c_stage.kind = ScrubOp & !c_stage.directed)
                 & !(d_stage.valid & d_stage.kind = ScrubOp & !d_stage.directed));

  -- FLOW-STATE READ STAGES
  -- The read goes ahead of the queue. The check overlays the queued writes,
  -- the newer one last.
  undefine next_result;
  next_result.valid := false;
  if check.valid then
    word := check.word;
    if FLOW_BYPASS then
      for q : QueueSlot do
        if q < flow_count then
          if flow_queue[q].flow = packet[check.packet].flow then
            word.valid := true;
            word.key := flow_queue[q].key;
            word.age := flow_queue[q].age;
          end;
        end;
      end;
    end;
    next_result.valid := true;
    next_result.packet := check.packet;
    next_result.match := word.valid & word.key = packet[check.packet].key;
    if next_result.match then
      next_result.age := word.age;
    end;
  end;
  undefine next_check;
  next_check.valid := false;
  if read_held.valid then
    next_check.valid := true;
    next_check.packet := read_held.packet;
    next_check.word := flow_ram[packet[read_held.packet].flow];
  end;
  queue_go := flow_count > 0 & !read_held.valid;

  -- FLOW WORD OF EACH SLOT
  -- A notice replaces the slot's word, and a read result arrives for its
  -- slot unless a notice comes in the same cycle.
  for q : PacketId do
    if packet[q].holder = Queued then
      if NOTICE_BYPASS & notice.valid & notice.flow = packet[q].flow then
        packet[q].match := notice.key = packet[q].key;
        packet[q].age := notice.age;
      elsif result.valid & result.packet = q then
        packet[q].match := result.match;
        if result.match then
          packet[q].age := result.age;
        end;
      end;
      if result.valid & result.packet = q then
        packet[q].known := true;
      end;
      if !packet[q].match then
        undefine packet[q].age;
      end;
    end;
  end;

  -- OVERFLOW SCAN, APPLIED
  if scan_mark then
    assert spill[scan].kind = Waiting & spill[scan].packet = scanned.packet "marked entry left";
    spill[scan].marked := true;
    for r : Spill do
      if reference.spill[r].kind = Waiting & reference.spill[r].packet = spill[scan].packet then
        reference.spill[r].marked := true;
      end;
    end;
  end;
  expire_valid := expiring_now;
  expire_index := scan;
  if !scan_mark & !expiring_now then
    if scan = SPILLS - 1 then
      scan := 0;
    else
      scan := scan + 1;
    end;
  end;

  -- RELEASE PORT AND BATCH
  if leaving then
    left := batch.item[0];
    ReleasePacket(left);
    if left.from_spill then
      spill_batched[left.spill] := false;
      freed := true;
    end;
    for i : PacketId do
      if i + 1 < batch.count then
        batch.item[i] := batch.item[i + 1];
      end;
    end;
    undefine batch.item[batch.count - 1];
    batch.count := batch.count - 1;
  end;
  if commit then
    assert pipe_list.count = 0 | batch.count = 0 "batch loaded while busy";
    for i : PacketId do
      if i < pipe_list.count then
        packet[pipe_list.item[i].packet].holder := Batched;
        batch.item[batch.count] := pipe_list.item[i];
        batch.count := batch.count + 1;
      end;
    end;
  end;
  batch_quiet := quiet_next;

  -- COMPARE
  -- The flow evidence of an intake takes the notice of a write accepted in
  -- its issue cycle over the word its slot brought.
  if c_stage.valid then
    next_d := c_stage;
    undefine next_d.flow_match;
    undefine next_d.flow_age;
    if c_stage.kind = IntakeOp then
      if NOTICE_BYPASS & notice.valid & notice.flow = packet[c_stage.packet].flow then
        next_d.flow_hit := notice.key = packet[c_stage.packet].key;
      else
        next_d.flow_hit := c_stage.flow_match & c_stage.flow_age < RET_LIFE;
      end;
    else
      undefine next_d.flow_hit;
    end;
  end;

  -- ISSUE
  -- A write-back owns the SRAM in its cycle. A scrub asked for by the scan
  -- goes first, then a due fast scrub, a return, the intake, and scrubs in
  -- idle slots. Nothing issues while the batch held two releases in the last
  -- cycle. An intake waits behind a lookup in C or D and behind a
  -- flow-writing release in the batch.
  candidate := issue < arrived;
  if candidate then
    candidate := known_now[issue] & !(STALL_WAITS_FOR_ROOM & head_stalled & issue = taken);
  end;
  intake_ok := candidate & batch_quiet
             & !(BATCH_GUARDS_FLOW & flow_pending)
             & !(LOOKUP_GUARDS_INTAKE & c_stage.valid & c_stage.kind = ReturnOp)
             & !(LOOKUP_GUARDS_INTAKE & d_stage.valid & d_stage.kind = ReturnOp);
  issued_intake := false;
  if can_issue then
    if urgent_directed then
      next_c.valid := true;
      next_c.kind := ScrubOp;
      next_c.directed := true;
    elsif fast_urgent then
      next_c.valid := true;
      next_c.kind := ScrubOp;
      next_c.directed := false;
    elsif lookup_ok then
      next_c.valid := true;
      next_c.kind := ReturnOp;
      next_c.directed := false;
      next_c.key := return_in.key;
      return_in.issued := true;
    elsif intake_ok then
      next_c.valid := true;
      next_c.kind := IntakeOp;
      next_c.directed := false;
      next_c.packet := issue;
      next_c.flow_match := packet[issue].match;
      if packet[issue].match then
        next_c.flow_age := packet[issue].age;
      end;
      issued_intake := true;
    elsif directed_request then
      next_c.valid := true;
      next_c.kind := ScrubOp;
      next_c.directed := true;
    elsif idle_scrub then
      next_c.valid := true;
      next_c.kind := ScrubOp;
      next_c.directed := false;
    end;
  end;
  if (next_c.valid & next_c.kind = ScrubOp & !next_c.directed) | !due then
    scrub_wait := 0;
  elsif scrub_wait < 2 then
    scrub_wait := scrub_wait + 1;
  end;

  -- STALL AND REPLAY
  -- A head cancelled for its own reason winds issue back to it. A squash
  -- winds nothing back. A head that stalled waits for a freed overflow entry
  -- or a commit on its set.
  if issued_intake then
    issue := issue + 1;
  end;
  if d_intake & !commit & (!squash | !SQUASH_ONCE) then
    issue := taken;
  end;
  squash_chain := !SQUASH_ONCE & d_intake & !commit;
  if d_intake & commit then
    head_stalled := false;
  elsif d_intake & stall & !squash then
    head_stalled := !(STALL_SEES_FREED & freed);
  elsif freed | commit then
    head_stalled := false;
  end;

  -- PIPELINE REGISTERS AND SRAM WRITE
  if w_stage.valid then
    flags := w_stage.flags;
  end;
  undefine h_stage;
  h_stage := w_stage;
  undefine h_stage.old;
  if w_stage.valid & w_stage.write then
    if !WAY_BYPASS then
      h_stage.old := way_ram[w_stage.way];
    end;
    way_ram[w_stage.way] := w_stage.word;
  end;
  if !h_stage.valid then
    undefine h_stage;
    h_stage.valid := false;
    h_stage.write := false;
  end;
  w_stage := next_w;
  for w : Way do
    if flags[w] = Free then
      undefine way_ram[w];
    elsif flags[w] = Returned then
      undefine way_ram[w].packet;
      undefine way_ram[w].flow;
    end;
  end;
  d_stage := next_d;
  c_stage := next_c;

  -- FLOW-STATE WRITE QUEUE, NOTICES AND READS
  -- A write that a read held back holds off intake in the next cycle.
  held_back := read_held.valid & flow_count > 0;
  if queue_go then
    flow_ram[flow_queue[0].flow].valid := true;
    flow_ram[flow_queue[0].flow].key := flow_queue[0].key;
    flow_ram[flow_queue[0].flow].age := flow_queue[0].age;
    for q : QueueSlot do
      if q + 1 < flow_count then
        flow_queue[q] := flow_queue[q + 1];
      end;
    end;
    undefine flow_queue[flow_count - 1];
    flow_count := flow_count - 1;
  end;
  undefine notice;
  notice.valid := false;
  if leaving & left.hit then
    flow_queue[flow_count].flow := left.flow;
    flow_queue[flow_count].key := left.key;
    flow_queue[flow_count].age := 0;
    flow_count := flow_count + 1;
    notice.valid := true;
    notice.flow := left.flow;
    notice.key := left.key;
    notice.age := 0;
  end;
  result := next_result;
  check := next_check;
  undefine read_held;
  read_held.valid := false;
  if arrive then
    read_held.valid := true;
    read_held.packet := arrived;
  end;
end;

-- INPUTS
-- A tick waits until every expired entry has been released and every
-- flow-writing release has left the batch.
function TickAllowed(tick : boolean) : boolean;
begin
  return !tick
       | (!AnyExpired(reference) & !BatchWritesFlow()
          & !(c_stage.valid & w_stage.valid & w_stage.write));
end;

-- release_ready low matters only while the batch holds a release
function ReadyAllowed(ready : boolean) : boolean;
begin
  return ready | (READY_STALLS & batch.count > 0);
end;

function ReturnCanArrive() : boolean;
begin
  return returns_left > 0 & !return_in.valid;
end;

-- intake_ready: a slot free in the ring and no write held back
function IntakeCanArrive() : boolean;
begin
  return arrived < PACKETS & arrived - taken < INTAKE_SLOTS & !held_back;
end;

procedure ArriveReturn(k : Key);
begin
  return_in.valid := true;
  return_in.issued := false;
  return_in.key := k;
  returns_left := returns_left - 1;
end;

procedure ArriveIntake(k : Key; f : Flow);
begin
  packet[arrived].holder := Queued;
  packet[arrived].key := k;
  packet[arrived].flow := f;
  packet[arrived].known := false;
  packet[arrived].match := false;
  undefine packet[arrived].age;
  arrived := arrived + 1;
end;

-- START
startstate "empty"
begin
  for w : Way do
    flags[w] := Free;
    undefine way_ram[w];
    FreeEntry(reference.way[w]);
  end;
  for s : Spill do
    FreeEntry(spill[s]);
    spill_batched[s] := false;
    FreeEntry(reference.spill[s]);
  end;
  scan := 0;
  expire_valid := false;
  expire_index := 0;
  for f : Flow do
    FreeWord(flow_ram[f]);
    FreeWord(reference.flow[f]);
  end;
  undefine flow_queue;
  flow_count := 0;
  held_back := false;
  undefine read_held;
  read_held.valid := false;
  undefine check;
  check.valid := false;
  undefine result;
  result.valid := false;
  undefine notice;
  notice.valid := false;
  undefine c_stage;
  c_stage.valid := false;
  undefine d_stage;
  d_stage.valid := false;
  undefine w_stage;
  w_stage.valid := false;
  w_stage.write := false;
  undefine h_stage;
  h_stage.valid := false;
  h_stage.write := false;
  EmptyList(batch);
  batch_quiet := true;
  undefine return_in;
  return_in.valid := false;
  return_in.issued := false;
  head_stalled := false;
  squash_chain := false;
  scrub_wait := 0;
  for p : PacketId do
    packet[p].holder := Unborn;
    undefine packet[p].key;
    undefine packet[p].flow;
    undefine packet[p].known;
    undefine packet[p].match;
    undefine packet[p].age;
  end;
  arrived := 0;
  issue := 0;
  taken := 0;
  returns_left := RETURNS;
end;

-- CYCLES
-- Inputs load at the end of the cycle.
ruleset tick : boolean; ready : boolean do
  rule "cycle"
    TickAllowed(tick) & ReadyAllowed(ready)
  ==>
  begin
    Cycle(tick, ready, false);
  end;
end;

ruleset tick : boolean; ready : boolean; k : Key do
  rule "cycle, return arrives"
    TickAllowed(tick) & ReadyAllowed(ready) & ReturnCanArrive()
  ==>
  begin
    Cycle(tick, ready, false);
    ArriveReturn(k);
  end;
end;

ruleset tick : boolean; ready : boolean; k : Key; f : Flow do
  rule "cycle, intake arrives"
    TickAllowed(tick) & ReadyAllowed(ready) & IntakeCanArrive()
  ==>
  begin
    Cycle(tick, ready, true);
    ArriveIntake(k, f);
  end;
end;

ruleset tick : boolean; ready : boolean; r : Key; k : Key; f : Flow do
  rule "cycle, return and intake arrive"
    TickAllowed(tick) & ReadyAllowed(ready) & ReturnCanArrive() & IntakeCanArrive()
  ==>
  begin
    Cycle(tick, ready, true);
    ArriveReturn(r);
    ArriveIntake(k, f);
  end;
end;

-- PROPERTIES
-- The view of the bank as the next decide would see it, against the
-- reference, after every cycle.
function Consistent() : boolean;
var
  t : Table;
  n : 0..WAYS+SPILLS;
begin
  t := BankView(true);
  if !((forall w : Way do SameEntry(t.way[w], reference.way[w]) end)
       & (forall s : Spill do SameSpill(t.spill[s], reference.spill[s]) end)) then
    error "set and overflow entries equal the rules";
  end;
  if !BatchWritesFlow() & !(forall f : Flow do SameWord(t.flow[f], reference.flow[f]) end) then
    error "flow words equal the rules once the batch has written them";
  end;
  for p : PacketId do
    n := 0;
    for w : Way do
      if t.way[w].kind = Waiting & t.way[w].packet = p then
        n := n + 1;
      end;
    end;
    for s : Spill do
      if t.spill[s].kind = Waiting & t.spill[s].packet = p then
        n := n + 1;
      end;
    end;
    if n != (packet[p].holder = InTable ? 1 : 0) then
      error "every held packet has exactly one entry";
    end;
  end;
  for w : Way do
    if t.way[w].kind = Waiting then
      if t.way[w].key != packet[t.way[w].packet].key | t.way[w].flow != packet[t.way[w].packet].flow then
        error "waiting entries carry their packet's data";
      end;
    end;
  end;
  return true;
end;

invariant "the bank equals the rules"
  Consistent();

invariant "a stalled intake waits only while every overflow entry is in use"
  !(head_stalled & FreeSpill());

invariant "no packet waits on a live record"
  forall p : PacketId do
    packet[p].holder = InTable -> !LiveRecord(reference, packet[p].key)
  end;

liveness "every packet taken in is released"
  forall p : PacketId do packet[p].holder = Unborn | packet[p].holder = Released end;
