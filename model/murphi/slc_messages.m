-- Slice protocol at message level: requests, walks, fills and writebacks

const
  IDS : 2;
  LINES : 2;
  SETS : 1;
  WAYS : 2;
  PARTS : 2;
  BEATS : 1;
  DATA_LINES : 2;
  ENTRIES : 2;
  OUTSTANDING : 3;
  FILL_EVICT_ENTRIES : 2;
  WALKERS : 2;

  -- false: no configuration commands, partitions set up at start
  COMMANDS : false;
  -- true: each ID belongs to the partition of the same number
  PARTITION_PER_ID : true;

  -- Rules this model had to settle. Setting one to false brings back the
  -- reading that failed, which is how make counterexamples shows each trace.
  KEEP_ENTRY_UNTIL_RESPONSE_LEAVES : true;
  HOLD_SET_UNTIL_INSTALL : true;
  WALK_ONE_DIRTY_LINE_AT_A_TIME : true;
  ACTIVATE_NEEDS_IDLE_PARTITION : true;
  ORDER_WRITES_OF_A_LINE : true;

type
  IdT : 0..IDS-1;
  LineT : 0..LINES-1;
  SetT : 0..SETS-1;
  WayT : 0..WAYS-1;
  PartT : 0..PARTS-1;
  EntryT : 0..ENTRIES-1;
  LinkT : 0..ENTRIES;
  TicketT : 0..OUTSTANDING-1;
  CountT : 0..OUTSTANDING;
  BufferT : scalarset(FILL_EVICT_ENTRIES);
  CreditT : 0..FILL_EVICT_ENTRIES;
  WalkerT : 0..WALKERS-1;
  OwnerT : 0..WALKERS;
  BeatT : 0..BEATS-1;
  LayoutT : 0..1;
  ValueT : 0..1;
  MaskCodeT : 1..3;

  DataT : array[BeatT] of ValueT;
  StrobeT : array[BeatT] of boolean;
  WayMaskT : array[WayT] of boolean;

  KindT : enum {READ, WRITE, COMMAND};
  CommandT : enum {ACTIVATE, DEACTIVATE, REASSIGN};
  PhaseT : enum {WAITING, ISSUED};
  StateT : enum {INACTIVE, ACTIVE, DRAINING, ACTIVATING};
  FillStateT : enum {F_IDLE, F_WAIT, F_READ, F_DATA};
  EvictStateT : enum {E_IDLE, E_WAIT, E_READY, E_WRITE, E_RESP};
  WalkPhaseT : enum {W_IDLE, W_CLAIM, W_HOLD, W_STEP, W_FINISH};

  EntryR : record
    live : boolean;
    kind : KindT;
    id : IdT;
    age : EntryT;
    pred : LinkT;
    ticket : TicketT;
    phase : PhaseT;
    line : LineT;
    part : PartT;
    strobe : StrobeT;
    full : boolean;
    value : ValueT;
    missed : boolean;
    installing : boolean;
    responded : boolean;
    left : boolean;
    command : CommandT;
    p : PartT;
    q : PartT;
    ways : WayMaskT;
  end;

  ResponseR : record
    live : boolean;
    source : EntryT;
    id : IdT;
    write : boolean;
    ticket : TicketT;
    pred : LinkT;
    data : DataT;
  end;

  ExpectR : record
    live : boolean;
    id : IdT;
    write : boolean;
    data : DataT;
  end;

  LineR : record
    valid : boolean;
    line : LineT;
    dirty : boolean;
    part : PartT;
    data : DataT;
  end;

  FillR : record
    state : FillStateT;
    line : LineT;
    entry : LinkT;
    install : boolean;
    way : WayT;
    part : PartT;
    write : boolean;
    strobe : StrobeT;
    value : ValueT;
    data : DataT;
  end;

  EvictR : record
    state : EvictStateT;
    line : LineT;
    data : DataT;
    strobe : StrobeT;
    entry : LinkT;
    walker : OwnerT;
    blocker : BufferT;
  end;

  StepR : record
    active : boolean;
    set : SetT;
    ways : WayMaskT;
    retag : boolean;
    part : PartT;
  end;

  WalkerR : record
    phase : WalkPhaseT;
    entry : EntryT;
    set : SetT;
  end;

  DescriptorR : record
    state : StateT;
    mask : WayMaskT;
    pending : WayMaskT;
  end;

var
  -- hub
  entries : array[EntryT] of EntryR;
  responses : array[TicketT] of ResponseR;
  descriptors : array[PartT] of DescriptorR;
  walkers : array[WalkerT] of WalkerR;
  fill_credits : CreditT;
  evict_credits : CreditT;

  -- bank
  cache : array[SetT] of array[WayT] of LineR;
  fills : array[BufferT] of FillR;
  evicts : array[BufferT] of EvictR;
  steps : array[WalkerT] of StepR;

  -- Once set, the master stops, so every stuck request shows as a deadlock.
  draining : boolean;

  -- memory and the master's own record
  memory : array[LineT] of DataT;
  golden : array[LineT] of DataT;
  expects : array[TicketT] of ExpectR;

-- address and mask helpers

function set_of(line : LineT) : SetT;
begin
  return line % SETS;
end;

function mask_of(code : MaskCodeT) : WayMaskT;
var m : WayMaskT;
    rest : 0..3;
begin
  rest := code;
  for w : WayT do
    m[w] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return m;
end;

function mask_empty(m : WayMaskT) : boolean;
begin
  return forall w : WayT do !m[w] end;
end;

function way_free(w : WayT) : boolean;
begin
  return forall p : PartT do !descriptors[p].mask[w] & !descriptors[p].pending[w] end;
end;

function walking(p : PartT) : boolean;
begin
  return exists e : EntryT do
    entries[e].live & entries[e].kind = COMMAND & !entries[e].responded &
    (entries[e].p = p | (entries[e].command = REASSIGN & entries[e].q = p))
  end;
end;

-- table helpers

function live_count() : CountT;
var n : CountT;
begin
  n := 0;
  for e : EntryT do
    if entries[e].live then n := n + 1; end;
  end;
  return n;
end;

function holds_set(e : EntryT; s : SetT) : boolean;
begin
  if !entries[e].live | entries[e].kind = COMMAND then
    return false;
  end;
  if set_of(entries[e].line) != s then
    return false;
  end;
  return !entries[e].responded | (HOLD_SET_UNTIL_INSTALL & entries[e].installing);
end;

function tail_of(id : IdT; write : boolean) : LinkT;
var best : LinkT;
begin
  best := ENTRIES;
  for e : EntryT do
    if entries[e].live & !entries[e].left & entries[e].id = id & (entries[e].kind != READ) = write then
      if best = ENTRIES then
        best := e;
      elsif entries[e].age > entries[best].age then
        best := e;
      end;
    end;
  end;
  return best;
end;

function set_claimed(s : SetT) : boolean;
begin
  return exists w : WalkerT do
    (walkers[w].phase = W_HOLD | walkers[w].phase = W_STEP) & walkers[w].set = s
  end;
end;

function line_in_flight(line : LineT) : boolean;
begin
  return exists b : BufferT do evicts[b].state != E_IDLE & evicts[b].line = line end;
end;

function walker_writeback(w : WalkerT) : boolean;
begin
  return exists b : BufferT do evicts[b].state != E_IDLE & evicts[b].walker = w end;
end;

procedure free_entry(e : EntryT);
var age : EntryT;
begin
  age := entries[e].age;
  undefine entries[e];
  entries[e].live := false;
  for o : EntryT do
    if entries[o].live & entries[o].age > age then
      entries[o].age := entries[o].age - 1;
    end;
  end;
end;

procedure maybe_free(e : EntryT);
begin
  if entries[e].responded & !(HOLD_SET_UNTIL_INSTALL & entries[e].installing) &
     (entries[e].left | !KEEP_ENTRY_UNTIL_RESPONSE_LEAVES) then
    free_entry(e);
  end;
end;

-- A response goes into the R or B buffer and leaves once its predecessor's has.
procedure respond(e : EntryT; data : DataT);
var slot : CountT;
begin
  slot := 0;
  for t : TicketT do
    if responses[t].live then slot := slot + 1; end;
  end;
  assert slot < OUTSTANDING "response buffer overflow";
  responses[slot].live := true;
  responses[slot].source := e;
  responses[slot].id := entries[e].id;
  responses[slot].write := entries[e].kind != READ;
  responses[slot].ticket := entries[e].ticket;
  responses[slot].pred := entries[e].pred;
  if entries[e].kind = READ then
    responses[slot].data := data;
  end;
  entries[e].responded := true;
  maybe_free(e);
end;

-- A write of a line already held in an evict entry waits for that entry's B.
procedure hold_line(b : BufferT; line : LineT);
begin
  evicts[b].line := line;
  evicts[b].state := E_READY;
  if ORDER_WRITES_OF_A_LINE then
    for o : BufferT do
      if o != b & evicts[o].state != E_IDLE then
        if evicts[o].line = line &
           !exists n : BufferT do evicts[n].state = E_WAIT & evicts[n].blocker = o end then
          evicts[b].state := E_WAIT;
          evicts[b].blocker := o;
        end;
      end;
    end;
  end;
end;

procedure return_fill();
begin
  fill_credits := fill_credits + 1;
end;

procedure return_evict();
begin
  evict_credits := evict_credits + 1;
end;

function idle_fill() : BufferT;
var found : BufferT;
begin
  undefine found;
  for b : BufferT do
    if fills[b].state = F_IDLE then found := b; end;
  end;
  assert !isundefined(found) "bank has no free fill entry for a miss";
  return found;
end;

function idle_evict() : BufferT;
var found : BufferT;
begin
  undefine found;
  for b : BufferT do
    if evicts[b].state = E_IDLE then found := b; end;
  end;
  assert !isundefined(found) "bank has no free evict entry";
  return found;
end;

-- Move a dirty victim into an evict entry, or give the reserved one back.
procedure evict_victim(s : SetT; v : WayT);
var b : BufferT;
begin
  if cache[s][v].valid & cache[s][v].dirty then
    b := idle_evict();
    hold_line(b, cache[s][v].line);
    evicts[b].data := cache[s][v].data;
    for k : BeatT do
      evicts[b].strobe[k] := true;
    end;
    evicts[b].entry := ENTRIES;
    evicts[b].walker := WALKERS;
  else
    return_evict();
  end;
  undefine cache[s][v];
  cache[s][v].valid := false;
end;

procedure start_fill(e : EntryT; install : boolean; v : WayT);
var b : BufferT;
begin
  b := idle_fill();
  if line_in_flight(entries[e].line) then
    fills[b].state := F_WAIT;
  else
    fills[b].state := F_READ;
  end;
  fills[b].line := entries[e].line;
  fills[b].entry := e;
  fills[b].install := install;
  if install then
    fills[b].way := v;
  end;
  if COMMANDS then
    fills[b].part := entries[e].part;
  end;
  fills[b].write := entries[e].kind = WRITE;
  if entries[e].kind = WRITE then
    fills[b].strobe := entries[e].strobe;
    fills[b].value := entries[e].value;
  end;
end;

-- Tickets number the outstanding requests in acceptance order.
procedure accept(e : EntryT; kind : KindT; id : IdT);
var t : CountT;
begin
  t := 0;
  for k : TicketT do
    if expects[k].live then t := t + 1; end;
  end;
  entries[e].pred := tail_of(id, kind != READ);
  entries[e].live := true;
  entries[e].kind := kind;
  entries[e].id := id;
  entries[e].age := live_count() - 1;
  entries[e].ticket := t;
  entries[e].phase := WAITING;
  entries[e].missed := false;
  entries[e].installing := false;
  entries[e].responded := false;
  entries[e].left := false;
  expects[t].live := true;
  expects[t].id := id;
  expects[t].write := kind != READ;
end;

function free_slot() : LinkT;
begin
  if draining then
    return ENTRIES;
  end;
  if expects[OUTSTANDING - 1].live then
    return ENTRIES;
  end;
  for e : EntryT do
    if !entries[e].live then return e; end;
  end;
  return ENTRIES;
end;

-- accept stage decision, stall rules 1, 2, 3 and 5 of the specification
function can_issue(e : EntryT) : boolean;
var s : SetT;
    p : LinkT;
begin
  s := set_of(entries[e].line);
  if exists o : EntryT do o != e & holds_set(o, s) & entries[o].age < entries[e].age end then
    return false;
  end;
  if set_claimed(s) then
    return false;
  end;
  if fill_credits = 0 | evict_credits = 0 then
    return false;
  end;
  p := entries[e].pred;
  if p != ENTRIES then
    if entries[p].live then
      if entries[p].phase = WAITING then
        return false;
      end;
      if entries[p].kind = READ & entries[p].missed & !entries[p].responded then
        return false;
      end;
    end;
  end;
  return true;
end;

function allocating(e : EntryT) : boolean;
begin
  return descriptors[entries[e].part].state = ACTIVE &
         !mask_empty(descriptors[entries[e].part].mask);
end;

function hit_way(e : EntryT) : LinkT;
var s : SetT;
begin
  s := set_of(entries[e].line);
  for w : WayT do
    if cache[s][w].valid & cache[s][w].line = entries[e].line then
      return w;
    end;
  end;
  return WAYS;
end;

ruleset layout : LayoutT do
startstate
begin
  for e : EntryT do
    undefine entries[e];
    entries[e].live := false;
  end;
  for t : TicketT do
    undefine responses[t];
    responses[t].live := false;
    undefine expects[t];
    expects[t].live := false;
  end;
  for p : PartT do
    descriptors[p].state := INACTIVE;
    for w : WayT do
      descriptors[p].mask[w] := false;
      descriptors[p].pending[w] := false;
    end;
  end;

  -- Without commands, start from two layouts: one partition owning both
  -- ways beside a pass-through one, and one way for each partition.
  if !COMMANDS then
    descriptors[0].state := ACTIVE;
    descriptors[0].mask[0] := true;
    if layout = 0 then
      descriptors[0].mask[1] := true;
    else
      descriptors[1].state := ACTIVE;
      descriptors[1].mask[1] := true;
    end;
  end;
  for w : WalkerT do
    undefine walkers[w];
    walkers[w].phase := W_IDLE;
    undefine steps[w];
    steps[w].active := false;
  end;
  fill_credits := FILL_EVICT_ENTRIES;
  evict_credits := FILL_EVICT_ENTRIES;
  draining := false;
  for s : SetT do
    for w : WayT do
      undefine cache[s][w];
      cache[s][w].valid := false;
    end;
  end;
  for b : BufferT do
    undefine fills[b];
    fills[b].state := F_IDLE;
    undefine evicts[b];
    evicts[b].state := E_IDLE;
  end;
  for l : LineT do
    for k : BeatT do
      memory[l][k] := 0;
      golden[l][k] := 0;
    end;
  end;
end;
endruleset;

-- master: new requests

ruleset id : IdT; line : LineT; part : PartT do
  rule "accept read"
    free_slot() != ENTRIES & (PARTITION_PER_ID -> part = id)
  ==>
  var e : EntryT;
  begin
    e := free_slot();
    accept(e, READ, id);
    entries[e].line := line;
    entries[e].part := part;
    expects[entries[e].ticket].data := golden[line];
  end;
endruleset;

-- Lines past DATA_LINES are written with zeros and serve only to evict others.
ruleset id : IdT; line : LineT; part : PartT; full : boolean; value : ValueT do
  rule "accept write"
    free_slot() != ENTRIES & (line < DATA_LINES | value = 0) & (PARTITION_PER_ID -> part = id)
  ==>
  var e : EntryT;
  begin
    e := free_slot();
    accept(e, WRITE, id);
    entries[e].line := line;
    entries[e].part := part;
    entries[e].full := full;
    for k : BeatT do
      entries[e].strobe[k] := k = 0 | full;
    end;
    entries[e].value := value;
    for k : BeatT do
      if entries[e].strobe[k] then golden[line][k] := value; end;
    end;
  end;
endruleset;

ruleset id : IdT; p : PartT; code : MaskCodeT do
  rule "accept activate"
    COMMANDS & free_slot() != ENTRIES
  ==>
  var e : EntryT;
      m : WayMaskT;
      legal : boolean;
  begin
    m := mask_of(code);
    legal := descriptors[p].state = INACTIVE &
             forall w : WayT do m[w] -> way_free(w) end;
    if ACTIVATE_NEEDS_IDLE_PARTITION & walking(p) then
      legal := false;
    end;
    e := free_slot();
    accept(e, COMMAND, id);
    entries[e].command := ACTIVATE;
    entries[e].p := p;
    entries[e].q := p;
    entries[e].ways := m;
    if legal then
      descriptors[p].state := ACTIVATING;
      descriptors[p].pending := m;
    else
      respond(e, golden[0]);
    end;
  end;

  rule "accept reassign"
    COMMANDS & free_slot() != ENTRIES
  ==>
  var e : EntryT;
      m : WayMaskT;
      q : PartT;
      legal : boolean;
  begin
    m := mask_of(code);
    q := PARTS - 1 - p;
    legal := descriptors[p].state = ACTIVE &
             (descriptors[q].state = INACTIVE | descriptors[q].state = ACTIVE) &
             !walking(p) & !walking(q) &
             forall w : WayT do m[w] -> descriptors[p].mask[w] end;
    e := free_slot();
    accept(e, COMMAND, id);
    entries[e].command := REASSIGN;
    entries[e].p := p;
    entries[e].q := q;
    entries[e].ways := m;
    if legal then
      for w : WayT do
        if m[w] then
          descriptors[p].mask[w] := false;
          descriptors[q].pending[w] := true;
        end;
      end;
    else
      respond(e, golden[0]);
    end;
  end;
endruleset;

ruleset id : IdT; p : PartT do
  rule "accept deactivate"
    COMMANDS & free_slot() != ENTRIES
  ==>
  var e : EntryT;
      legal : boolean;
  begin
    legal := descriptors[p].state = ACTIVE & !walking(p);
    e := free_slot();
    accept(e, COMMAND, id);
    entries[e].command := DEACTIVATE;
    entries[e].p := p;
    entries[e].q := p;
    entries[e].ways := descriptors[p].mask;
    if legal then
      descriptors[p].state := DRAINING;
      descriptors[p].pending := descriptors[p].mask;
      for w : WayT do
        descriptors[p].mask[w] := false;
      end;
    else
      respond(e, golden[0]);
    end;
  end;
endruleset;

-- accept stage issue and the bank's tag check

ruleset e : EntryT; v : WayT do
  rule "issue"
    entries[e].live & entries[e].kind != COMMAND & entries[e].phase = WAITING &
    can_issue(e) &
    ((hit_way(e) = WAYS & allocating(e)) -> descriptors[entries[e].part].mask[v]) &
    ((hit_way(e) != WAYS | !allocating(e)) -> v = 0)
  ==>
  var s : SetT;
      h : LinkT;
      b : BufferT;
      data : DataT;
  begin
    s := set_of(entries[e].line);
    assert !exists w : WalkerT do steps[w].active & steps[w].set = s end
      "request reaches a set under a walk step";
    fill_credits := fill_credits - 1;
    evict_credits := evict_credits - 1;
    entries[e].phase := ISSUED;
    h := hit_way(e);

    if h != WAYS then
      return_fill();
      return_evict();
      if entries[e].kind = READ then
        respond(e, cache[s][h].data);
      else
        for k : BeatT do
          if entries[e].strobe[k] then cache[s][h].data[k] := entries[e].value; end;
        end;
        cache[s][h].dirty := true;
        respond(e, data);
      end;

    elsif allocating(e) then
      evict_victim(s, v);
      if entries[e].kind = READ then
        entries[e].missed := true;
        entries[e].installing := true;
        start_fill(e, true, v);
      elsif entries[e].full then
        return_fill();
        cache[s][v].valid := true;
        cache[s][v].line := entries[e].line;
        cache[s][v].dirty := true;
        if COMMANDS then
          cache[s][v].part := entries[e].part;
        end;
        for k : BeatT do
          cache[s][v].data[k] := entries[e].value;
        end;
        respond(e, data);
      else
        start_fill(e, true, v);
      end;

    elsif entries[e].kind = READ then
      return_evict();
      entries[e].missed := true;
      start_fill(e, false, v);

    else
      return_fill();
      b := idle_evict();
      hold_line(b, entries[e].line);
      evicts[b].strobe := entries[e].strobe;
      for k : BeatT do
        evicts[b].data[k] := entries[e].value;
      end;
      evicts[b].entry := e;
      evicts[b].walker := WALKERS;
    end;

    -- the bank holds what the request still needs
    if entries[e].live then
      undefine entries[e].part;
      undefine entries[e].strobe;
      undefine entries[e].full;
      undefine entries[e].value;
    end;
  end;
endruleset;

-- R and B buffers toward the master

ruleset r : TicketT do
  rule "response leaves"
    responses[r].live & responses[r].pred = ENTRIES
  ==>
  var t : TicketT;
      src : EntryT;
  begin
    t := responses[r].ticket;
    src := responses[r].source;
    if exists k : TicketT do
         k < t & expects[k].live & expects[k].id = responses[r].id &
         expects[k].write = responses[r].write
       end then
      error "responses of one ID leave out of acceptance order";
    end;
    if !expects[t].write then
      if expects[t].data != responses[r].data then
        error "read returns data other than the latest accepted write";
      end;
    end;
    if entries[src].live & entries[src].ticket = t & entries[src].responded then
      entries[src].left := true;
      undefine entries[src].ticket;
    end;

    -- retire the ticket and close up both buffers
    for k : TicketT do
      if k >= t & k + 1 < OUTSTANDING then
        expects[k] := expects[k + 1];
      end;
      if k >= r & k + 1 < OUTSTANDING then
        responses[k] := responses[k + 1];
      end;
    end;
    undefine expects[OUTSTANDING - 1];
    expects[OUTSTANDING - 1].live := false;
    undefine responses[OUTSTANDING - 1];
    responses[OUTSTANDING - 1].live := false;
    for k : TicketT do
      if responses[k].live then
        if responses[k].ticket > t then responses[k].ticket := responses[k].ticket - 1; end;
        if responses[k].pred = src then responses[k].pred := ENTRIES; end;
      end;
    end;
    for e : EntryT do
      if entries[e].live then
        if !entries[e].left then
          if entries[e].ticket > t then entries[e].ticket := entries[e].ticket - 1; end;
        end;
        if entries[e].pred = src then entries[e].pred := ENTRIES; end;
      end;
    end;
    if entries[src].live then
      if entries[src].left then maybe_free(src); end;
    end;
  end;
endruleset;

-- memory port, which keeps no order between reads and writes

ruleset b : BufferT do
  rule "memory answers a line read"
    fills[b].state = F_READ
  ==>
  begin
    fills[b].data := memory[fills[b].line];
    fills[b].state := F_DATA;
    if !fills[b].write then
      respond(fills[b].entry, fills[b].data);
    end;
    if !fills[b].install then
      undefine fills[b];
      fills[b].state := F_IDLE;
      return_fill();
    end;
  end;

  rule "memory takes a line write"
    evicts[b].state = E_WRITE
  ==>
  begin
    for k : BeatT do
      if evicts[b].strobe[k] then
        memory[evicts[b].line][k] := evicts[b].data[k];
      end;
    end;
    evicts[b].state := E_RESP;
  end;
endruleset;

-- bank background work

ruleset b : BufferT do
  rule "fill leaves after writeback"
    fills[b].state = F_WAIT & !line_in_flight(fills[b].line)
  ==>
  begin
    fills[b].state := F_READ;
  end;

  rule "install"
    fills[b].state = F_DATA & fills[b].install
  ==>
  var s : SetT;
      v : WayT;
      e : EntryT;
      data : DataT;
  begin
    s := set_of(fills[b].line);
    v := fills[b].way;
    e := fills[b].entry;
    if cache[s][v].valid then
      error "install finds its way taken by another line";
    end;
    data := fills[b].data;
    if fills[b].write then
      for k : BeatT do
        if fills[b].strobe[k] then data[k] := fills[b].value; end;
      end;
    end;
    cache[s][v].valid := true;
    cache[s][v].line := fills[b].line;
    cache[s][v].dirty := fills[b].write;
    if COMMANDS then
      cache[s][v].part := fills[b].part;
    end;
    cache[s][v].data := data;
    if fills[b].write then
      respond(e, data);
    elsif HOLD_SET_UNTIL_INSTALL then
      entries[e].installing := false;
      maybe_free(e);
    end;
    undefine fills[b];
    fills[b].state := F_IDLE;
    return_fill();
  end;

  -- A line never has two writes on the memory port, which keeps no write order.
  rule "writeback leaves"
    evicts[b].state = E_READY &
    !exists o : BufferT do
      o != b & (evicts[o].state = E_WRITE | evicts[o].state = E_RESP) &
      evicts[o].line = evicts[b].line
    end
  ==>
  begin
    evicts[b].state := E_WRITE;
  end;

  rule "write response"
    evicts[b].state = E_RESP
  ==>
  var w : OwnerT;
      e : LinkT;
      data : DataT;
  begin
    w := evicts[b].walker;
    e := evicts[b].entry;
    undefine evicts[b];
    evicts[b].state := E_IDLE;
    for o : BufferT do
      if evicts[o].state = E_WAIT then
        if evicts[o].blocker = b then
          evicts[o].state := E_READY;
          undefine evicts[o].blocker;
        end;
      end;
    end;
    if e != ENTRIES then
      respond(e, data);
    end;
    if w = WALKERS then
      return_evict();
    elsif !steps[w].active then
      return_evict();
    end;
  end;
endruleset;

function needs_walk(w : WalkerT; v : WayT) : boolean;
begin
  if !steps[w].ways[v] | !cache[steps[w].set][v].valid then
    return false;
  end;
  if steps[w].retag then
    return cache[steps[w].set][v].dirty | cache[steps[w].set][v].part != steps[w].part;
  end;
  return true;
end;

ruleset w : WalkerT; v : WayT do
  rule "walk step cleans a way"
    steps[w].active & needs_walk(w, v) &
    !(cache[steps[w].set][v].dirty & walker_writeback(w))
  ==>
  var b : BufferT;
  begin
    alias line : cache[steps[w].set][v] do
      if line.dirty then
        b := idle_evict();
        hold_line(b, line.line);
        evicts[b].data := line.data;
        for k : BeatT do
          evicts[b].strobe[k] := true;
        end;
        evicts[b].entry := ENTRIES;
        evicts[b].walker := w;
      end;
      if steps[w].retag then
        line.part := steps[w].part;
        line.dirty := false;
      else
        undefine line;
        line.valid := false;
      end;
    endalias;
  end;
endruleset;

ruleset w : WalkerT do
  rule "walk step done"
    steps[w].active & forall v : WayT do !needs_walk(w, v) end
  ==>
  begin
    undefine steps[w];
    steps[w].active := false;
    if !walker_writeback(w) then
      return_evict();
    end;
    if walkers[w].set = SETS - 1 then
      walkers[w].phase := W_FINISH;
    else
      walkers[w].set := walkers[w].set + 1;
      walkers[w].phase := W_CLAIM;
    end;
  end;
endruleset;

-- walkers

ruleset w : WalkerT; e : EntryT do
  rule "walker takes a command"
    walkers[w].phase = W_IDLE & entries[e].live & entries[e].kind = COMMAND &
    entries[e].phase = WAITING & !entries[e].responded
  ==>
  begin
    entries[e].phase := ISSUED;
    walkers[w].phase := W_CLAIM;
    walkers[w].entry := e;
    walkers[w].set := 0;
  end;
endruleset;

ruleset w : WalkerT do
  rule "walker claims a set"
    walkers[w].phase = W_CLAIM & !set_claimed(walkers[w].set)
  ==>
  begin
    walkers[w].phase := W_HOLD;
  end;

  rule "walker sends a step"
    walkers[w].phase = W_HOLD &
    !exists e : EntryT do entries[e].live & entries[e].phase = ISSUED & holds_set(e, walkers[w].set) end &
    fill_credits > 0 & evict_credits > 0
  ==>
  var s : SetT;
      dirty : 0..WAYS;
  begin
    s := walkers[w].set;
    assert !exists o : WalkerT do steps[o].active & steps[o].set = s end
      "two walk steps on one set";
    fill_credits := fill_credits - 1;
    evict_credits := evict_credits - 1;
    return_fill();
    alias c : entries[walkers[w].entry] do
      steps[w].active := true;
      steps[w].set := s;
      steps[w].ways := c.ways;
      steps[w].retag := c.command = REASSIGN;
      steps[w].part := c.q;
    endalias;
    walkers[w].phase := W_STEP;

    -- The step rewrites the tag row once, so every dirty line needs its own entry.
    if !WALK_ONE_DIRTY_LINE_AT_A_TIME then
      dirty := 0;
      for v : WayT do
        if steps[w].ways[v] & cache[s][v].valid then
          if cache[s][v].dirty then dirty := dirty + 1; end;
        end;
      end;
      assert dirty <= FILL_EVICT_ENTRIES "walk step has more dirty lines than evict entries";
    end;
  end;

  rule "handoff"
    walkers[w].phase = W_FINISH & !walker_writeback(w)
  ==>
  var data : DataT;
  begin
    alias c : entries[walkers[w].entry] do
      switch c.command
      case ACTIVATE:
        descriptors[c.p].state := ACTIVE;
        descriptors[c.p].mask := c.ways;
        for v : WayT do
          if c.ways[v] then descriptors[c.p].pending[v] := false; end;
        end;
      case DEACTIVATE:
        descriptors[c.p].state := INACTIVE;
        for v : WayT do
          descriptors[c.p].mask[v] := false;
          descriptors[c.p].pending[v] := false;
        end;
      case REASSIGN:
        descriptors[c.q].state := ACTIVE;
        for v : WayT do
          if c.ways[v] then
            descriptors[c.q].mask[v] := true;
            descriptors[c.q].pending[v] := false;
          end;
        end;
      endswitch;
    endalias;
    respond(walkers[w].entry, data);
    undefine walkers[w];
    walkers[w].phase := W_IDLE;
  end;
endruleset;

-- ownership

invariant "masks and pending masks are disjoint"
  forall v : WayT do
    forall p : PartT do
      !(descriptors[p].mask[v] & descriptors[p].pending[v]) &
      forall o : PartT do
        o != p -> !((descriptors[p].mask[v] | descriptors[p].pending[v]) &
                    (descriptors[o].mask[v] | descriptors[o].pending[v]))
      end
    end
  end;

invariant "free ways hold no valid line"
  forall s : SetT do
    forall v : WayT do
      cache[s][v].valid -> !way_free(v)
    end
  end;

invariant "two walkers never hold one set"
  forall w : WalkerT do
    forall o : WalkerT do
      (w != o & (walkers[w].phase = W_HOLD | walkers[w].phase = W_STEP) &
                (walkers[o].phase = W_HOLD | walkers[o].phase = W_STEP)) ->
        walkers[w].set != walkers[o].set
    end
  end;

invariant "a line is valid in at most one way"
  forall s : SetT do
    forall v : WayT do
      forall u : WayT do
        (u != v & cache[s][v].valid & cache[s][u].valid) -> cache[s][v].line != cache[s][u].line
      end
    end
  end;

-- order on the memory port

invariant "no two transfers of one line overlap on the memory port"
  forall b : BufferT do
    forall c : BufferT do
      ((evicts[b].state = E_WRITE | evicts[b].state = E_RESP) & fills[c].state = F_READ ->
         evicts[b].line != fills[c].line) &
      (b != c & (evicts[b].state = E_WRITE | evicts[b].state = E_RESP) &
                (evicts[c].state = E_WRITE | evicts[c].state = E_RESP) ->
         evicts[b].line != evicts[c].line) &
      (b != c & fills[b].state = F_READ & fills[c].state = F_READ ->
         fills[b].line != fills[c].line)
    end
  end;

-- data: with nothing in flight, cache and memory hold every accepted write

invariant "no write is lost"
  (forall e : EntryT do !entries[e].live end &
   forall b : BufferT do fills[b].state = F_IDLE & evicts[b].state = E_IDLE end) ->
  forall l : LineT do
    forall v : WayT do
      cache[set_of(l)][v].valid & cache[set_of(l)][v].line = l ->
        cache[set_of(l)][v].data = golden[l] &
        (!cache[set_of(l)][v].dirty -> memory[l] = golden[l])
    end &
    (!exists v : WayT do cache[set_of(l)][v].valid & cache[set_of(l)][v].line = l end ->
       memory[l] = golden[l])
  end;

-- deadlock: once the master stops, every request is answered

rule "master stops"
  !draining
==>
begin
  draining := true;
end;

rule "slice drained"
  draining &
  forall e : EntryT do !entries[e].live end &
  forall t : TicketT do !responses[t].live end &
  forall w : WalkerT do walkers[w].phase = W_IDLE end &
  forall b : BufferT do fills[b].state = F_IDLE & evicts[b].state = E_IDLE end
==>
begin
  draining := false;
end;
