-- Accept stage, hazard table, R slots and one bank, cycle by cycle

const
  IDS : 2;
  ENTRIES : 2;
  FILL_EVICT_ENTRIES : 1;

  -- slot owner that stands for read hits of other IDs in other banks
  OTHER_TRAFFIC : ENTRIES + 1;

  -- parts of the environment in this run
  WALKER : true;
  OTHER_HITS : false;

  -- R output slots tracked ahead of the current edge
  HORIZON : 13;

  -- Memory latency is compressed to 1 or 2 cycles after the request reaches
  -- the memory port, which keeps every order it can produce.
  MEMORY_MIN : 1;
  MEMORY_MAX : 2;
  WRITE_RESPONSE_MAX : 2;

  -- bounds of the progress checks, in cycles
  SLOT_WAIT_MAX : 6;
  STALL_MAX : 16;

  -- Rules of the specification under check. Setting one to false takes the
  -- rule out, and make counterexamples shows that a check then fails.
  ONE_CYCLE_DECISION : true;
  MEMORY_TAKES_FREE_PAIR : true;
  RESERVE_ENTRIES_AT_ISSUE : true;

type
  IdT : 0..IDS-1;
  EntryT : 0..ENTRIES-1;
  LinkT : 0..ENTRIES;
  OwnerT : 0..OTHER_TRAFFIC;
  SlotT : 0..HORIZON-1;
  TimerT : 0..15;
  CreditT : 0..FILL_EVICT_ENTRIES;
  BufferT : 0..FILL_EVICT_ENTRIES-1;
  BufferLinkT : 0..FILL_EVICT_ENTRIES;
  ArrivalT : 0..17;

  KindT : enum {READ_HIT, READ_MISS, READ_MISS_DIRTY, WRITE_HIT};
  TargetT : enum {WALKED_SET, OTHER_SET};
  PhaseT : enum {WAITING, DECIDED, ISSUED};
  WalkPhaseT : enum {W_IDLE, W_WAIT, W_STEP};

  EntryR : record
    live : boolean;
    id : IdT;
    kind : KindT;
    target : TargetT;
    age : EntryT;
    pred : LinkT;
    phase : PhaseT;
    timer : TimerT;
    known_miss : boolean;
    data_back : boolean;
    holds : boolean;
    beats : 0..2;
    buffered : boolean;
    wait : 0..SLOT_WAIT_MAX;
    memory_timer : TimerT;
    install_timer : TimerT;
  end;

  WritebackR : record
    busy : boolean;
    timer : TimerT;
    returning : 0..6;
  end;

  RequestR : record
    valid : boolean;
    other : boolean;
    id : IdT;
    kind : KindT;
    target : TargetT;
  end;

var
  -- accept stage and table
  incoming : RequestR;
  entries : array[EntryT] of EntryR;
  slots : array[SlotT] of OwnerT;
  fill_credits : CreditT;
  evict_credits : CreditT;
  bank_gap : boolean;
  issue_this_cycle : boolean;

  -- bank and memory port
  fill_used : 0..FILL_EVICT_ENTRIES;
  writebacks : array[BufferT] of WritebackR;

  -- walker
  walk_phase : WalkPhaseT;
  walk_claimed : boolean;
  walk_dirty : boolean;
  walk_timer : TimerT;

  -- environment
  draining : boolean;
  stall_timer : 0..STALL_MAX;
  progress : boolean;

function is_read(k : KindT) : boolean;
begin
  return k != WRITE_HIT;
end;

function is_miss(k : KindT) : boolean;
begin
  return k = READ_MISS | k = READ_MISS_DIRTY;
end;

function live_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryT do
    if entries[e].live then n := n + 1; end;
  end;
  return n;
end;

function free_entry_index() : LinkT;
begin
  for e : EntryT do
    if !entries[e].live then return e; end;
  end;
  return ENTRIES;
end;

-- youngest live request of the same ID and direction
function tail_of(id : IdT; read : boolean) : LinkT;
var best : LinkT;
begin
  best := ENTRIES;
  for e : EntryT do
    if entries[e].live & entries[e].id = id & is_read(entries[e].kind) = read then
      if best = ENTRIES then
        best := e;
      elsif entries[e].age > entries[best].age then
        best := e;
      end;
    end;
  end;
  return best;
end;

procedure free_entry(e : EntryT);
var age : EntryT;
begin
  age := entries[e].age;
  undefine entries[e];
  entries[e].live := false;
  for o : EntryT do
    if entries[o].live then
      if entries[o].age > age then entries[o].age := entries[o].age - 1; end;
      if entries[o].pred = e then entries[o].pred := ENTRIES; end;
    end;
  end;
  for k : SlotT do
    if slots[k] = e then slots[k] := ENTRIES; end;
  end;
end;

-- fill and evict entries of the bank, counted at the hub
function credits_free() : boolean;
begin
  return !RESERVE_ENTRIES_AT_ISSUE | (fill_credits > 0 & evict_credits > 0);
end;

procedure take_credits();
begin
  if RESERVE_ENTRIES_AT_ISSUE then
    fill_credits := fill_credits - 1;
    evict_credits := evict_credits - 1;
  end;
end;

procedure give_fill();
begin
  if RESERVE_ENTRIES_AT_ISSUE then
    fill_credits := fill_credits + 1;
  end;
end;

procedure give_evict();
begin
  if RESERVE_ENTRIES_AT_ISSUE then
    evict_credits := evict_credits + 1;
  end;
end;

function memory_waiting(e : EntryT) : boolean;
begin
  return entries[e].live & !isundefined(entries[e].memory_timer);
end;

procedure start_writeback();
var found : BufferLinkT;
begin
  found := FILL_EVICT_ENTRIES;
  for b : BufferT do
    if !writebacks[b].busy & writebacks[b].returning = 0 then found := b; end;
  end;
  if found = FILL_EVICT_ENTRIES then
    error "bank has no evict entry for a writeback";
  end;
  writebacks[found].busy := true;
  writebacks[found].timer := 0;
end;

procedure maybe_free(e : EntryT);
begin
  if !entries[e].holds & entries[e].beats = 0 then
    free_entry(e);
  end;
end;

-- A buffered response may leave once every beat of its predecessor has.
function order_clear(e : EntryT) : boolean;
var p : LinkT;
begin
  p := entries[e].pred;
  if p = ENTRIES then
    return true;
  end;
  return !entries[p].live | entries[p].beats = 0;
end;

-- stall rules 1 to 5
function can_issue(kind : KindT; target : TargetT; age : EntryT; pred : LinkT; claimed : boolean) : boolean;
begin
  -- 1: an older entry holds the set
  if target = WALKED_SET then
    if exists o : EntryT do
         entries[o].live & entries[o].target = WALKED_SET & entries[o].age < age &
         (entries[o].holds | entries[o].phase = WAITING)
       end then
      return false;
    end;
  end;

  -- 2: the walker has claimed the set (the claim register as of this edge)
  if target = WALKED_SET & claimed then
    return false;
  end;

  -- 3: bank issue slot and entry credits
  if bank_gap | issue_this_cycle | !credits_free() then
    return false;
  end;

  -- 4: R output slots at a+9 and a+10
  if is_read(kind) & (slots[8] != ENTRIES | slots[9] != ENTRIES) then
    return false;
  end;

  -- 5: the same-ID predecessor waits, or missed and has not returned its data
  if pred != ENTRIES then
    if entries[pred].live then
      if entries[pred].phase = WAITING then
        return false;
      end;
      if entries[pred].known_miss & !entries[pred].data_back then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure issue(e : EntryT);
begin
  take_credits();
  if ONE_CYCLE_DECISION then
    issue_this_cycle := true;
  end;
  progress := true;
  if is_read(entries[e].kind) & !is_miss(entries[e].kind) then
    slots[8] := e;
    slots[9] := e;
  end;
  entries[e].holds := true;
  entries[e].timer := 0;
  if ONE_CYCLE_DECISION then
    entries[e].phase := ISSUED;
  else
    entries[e].phase := DECIDED;
  end;
end;

-- earliest free pair of R slots for a buffered response
procedure place_buffered(e : EntryT);
var first : 0..HORIZON;
    second : 0..HORIZON;
begin
  first := HORIZON;
  second := HORIZON;
  if MEMORY_TAKES_FREE_PAIR then
    for k : SlotT do
      if slots[k] = ENTRIES then
        if first = HORIZON then
          first := k;
        elsif second = HORIZON then
          second := k;
        end;
      end;
    end;
  elsif slots[0] = ENTRIES & slots[1] = ENTRIES then
    first := 0;
    second := 1;
  end;
  if second != HORIZON then
    slots[first] := e;
    slots[second] := e;
    entries[e].buffered := false;
    undefine entries[e].wait;
  else
    if entries[e].wait = SLOT_WAIT_MAX then
      error "read data waits too long for R slots";
    end;
    entries[e].wait := entries[e].wait + 1;
  end;
end;

-- The bank's walk step owns the walked set from its tag read to its tag rewrite.
function walk_busy_in_bank() : boolean;
begin
  return walk_phase = W_STEP & walk_timer >= 3 & walk_timer <= 6;
end;

-- Writes go to the walked set and dirty victims come from other sets, since
-- the other combinations add no new meeting of requests.
function arrival_useful(arrival : ArrivalT) : boolean;
var kind : 0..3;
    walked : boolean;
begin
  kind := ((arrival - 1) / IDS) % 4;
  walked := (arrival - 1) / (IDS * 4) = 0;
  if kind = 3 then
    return walked;
  end;
  if kind = 2 then
    return !walked;
  end;
  return true;
end;

startstate
begin
  undefine incoming;
  incoming.valid := false;
  for e : EntryT do
    undefine entries[e];
    entries[e].live := false;
  end;
  for k : SlotT do
    slots[k] := ENTRIES;
  end;
  fill_credits := FILL_EVICT_ENTRIES;
  evict_credits := FILL_EVICT_ENTRIES;
  bank_gap := false;
  issue_this_cycle := false;
  fill_used := 0;
  for b : BufferT do
    undefine writebacks[b];
    writebacks[b].busy := false;
    writebacks[b].returning := 0;
  end;
  walk_phase := W_IDLE;
  walk_claimed := false;
  undefine walk_dirty;
  undefine walk_timer;
  draining := false;
  undefine stall_timer;
  progress := false;
end;

rule "master stops"
  !draining
==>
begin
  draining := true;
  stall_timer := 0;
end;

-- One firing is one rising edge of clk. The parameters are what the
-- outside world does in this cycle.
ruleset arrival : ArrivalT; answer : LinkT; write_response : BufferLinkT;
        start_walk : boolean; dirty : boolean do
  rule "clock"
    (dirty -> start_walk) &
    (start_walk -> (WALKER & walk_phase = W_IDLE & !draining)) &
    (arrival = 17 -> OTHER_HITS) &
    (arrival != 0 -> (!draining & !incoming.valid)) &
    (arrival != 0 & arrival != 17 -> arrival_useful(arrival)) &
    (answer != ENTRIES -> (memory_waiting(answer) & entries[answer].memory_timer >= MEMORY_MIN)) &
    (write_response != FILL_EVICT_ENTRIES -> writebacks[write_response].busy) &
    (forall o : EntryT do
       (memory_waiting(o) & entries[o].memory_timer = MEMORY_MAX) -> answer = o end) &
    (forall b : BufferT do
       (writebacks[b].busy & writebacks[b].timer = WRITE_RESPONSE_MAX) -> write_response = b end)
  ==>
  var e : EntryT;
      candidate : LinkT;
      claimed_before : boolean;
      set_drained : boolean;
      pred : LinkT;
      age : EntryT;
  begin
    claimed_before := walk_claimed;

    -- what the walker sees at this edge: issued entries that hold its set
    set_drained := !exists o : EntryT do
      entries[o].live & entries[o].phase = ISSUED & entries[o].target = WALKED_SET & entries[o].holds
    end;

    -- R output register: the beat of this edge leaves
    if slots[0] != ENTRIES & slots[0] != OTHER_TRAFFIC then
      e := slots[0];
      if !order_clear(e) then
        -- a hit that overtook a missed predecessor goes to the R buffer
        for k : SlotT do
          if slots[k] = e then slots[k] := ENTRIES; end;
        end;
        entries[e].buffered := true;
        entries[e].wait := 0;
      else
        if entries[e].beats = 2 then
          if exists o : EntryT do
               entries[o].live & o != e & entries[o].id = entries[e].id &
               is_read(entries[o].kind) & entries[o].age < entries[e].age & entries[o].beats > 0
             end then
            error "R beats of one ID leave out of acceptance order";
          end;
        end;
        entries[e].beats := entries[e].beats - 1;
        progress := true;
        maybe_free(e);
      end;
    end;
    for k : SlotT do
      if k + 1 < HORIZON then
        slots[k] := slots[k + 1];
      else
        slots[k] := ENTRIES;
      end;
    end;


    -- issued requests in the bank
    for o : EntryT do
      if entries[o].live & entries[o].phase = ISSUED & !isundefined(entries[o].timer) then
        alias r : entries[o] do
          r.timer := r.timer + 1;

          if r.target = WALKED_SET & walk_busy_in_bank() &
             (r.timer = 3 | ((r.timer = 5 | r.timer = 6) & r.kind = WRITE_HIT)) then
            error "a request reaches the walked set during its walk step";
          end;

          -- tag check: the bank keeps only the entries the request needs
          if r.timer = 4 & is_miss(r.kind) then
            if fill_used = FILL_EVICT_ENTRIES then
              error "bank has no fill entry for a miss";
            end;
            fill_used := fill_used + 1;
            if r.kind = READ_MISS_DIRTY then
              start_writeback();
            end;
          end;
          -- entries not needed are back in the hub's count for the decision at a+8
          if r.timer = 8 then
            if !is_miss(r.kind) then
              give_fill();
            end;
            if r.kind != READ_MISS_DIRTY then
              give_evict();
            end;
          end;

          -- miss status reaches the hub and the line read goes to memory
          if r.timer = 8 & is_miss(r.kind) then
            r.known_miss := true;
            r.memory_timer := 0;
            undefine r.timer;
          elsif r.timer = 8 & r.kind = WRITE_HIT then
            progress := true;
            r.holds := false;
            undefine r.timer;
          elsif r.timer = 9 & r.kind = READ_HIT then
            r.holds := false;
            undefine r.timer;
          end;
        endalias;
        if !entries[o].holds then
          maybe_free(o);
        end;
      end;
    end;

    -- memory port
    for o : EntryT do
      if memory_waiting(o) then
        if answer = o then
          entries[o].data_back := true;
          entries[o].buffered := true;
          entries[o].wait := 0;
          undefine entries[o].memory_timer;
          entries[o].install_timer := 0;
          progress := true;
        else
          entries[o].memory_timer := entries[o].memory_timer + 1;
        end;
      end;
    end;

    -- A writeback's evict entry is back in the hub's count six edges after its B.
    for b : BufferT do
      if writebacks[b].returning > 0 then
        writebacks[b].returning := writebacks[b].returning - 1;
        if writebacks[b].returning = 0 then
          give_evict();
        end;
      end;
      if writebacks[b].busy then
        if write_response = b then
          writebacks[b].busy := false;
          undefine writebacks[b].timer;
          writebacks[b].returning := 6;
          progress := true;
        else
          writebacks[b].timer := writebacks[b].timer + 1;
        end;
      end;
    end;

    -- The line is written five edges after its data reaches the hub, and
    -- the set stays held until the fill entry is back in the hub's count.
    for o : EntryT do
      if entries[o].live & !isundefined(entries[o].install_timer) then
        entries[o].install_timer := entries[o].install_timer + 1;
        if entries[o].install_timer = 5 then
          fill_used := fill_used - 1;
        end;
        if entries[o].install_timer = 9 then
          give_fill();
          entries[o].holds := false;
          undefine entries[o].install_timer;
          progress := true;
          maybe_free(o);
        end;
      end;
    end;

    -- R buffer, oldest first
    for a : EntryT do
      for o : EntryT do
        if entries[o].live & entries[o].age = a then
          if entries[o].buffered & order_clear(o) then
            place_buffered(o);
          end;
        end;
      end;
    end;

    -- walker
    switch walk_phase
    case W_IDLE:
      if start_walk then
        walk_phase := W_WAIT;
        walk_claimed := true;
        walk_dirty := dirty;
      end;
    case W_WAIT:
      if set_drained & claimed_before &
         !bank_gap & credits_free() then
        take_credits();
        issue_this_cycle := true;
        walk_phase := W_STEP;
        walk_timer := 0;
        progress := true;
      end;
    case W_STEP:
      walk_timer := walk_timer + 1;
      if walk_timer = 4 & walk_dirty then
        start_writeback();
      end;
      if walk_timer = 8 then
        give_fill();
        if !walk_dirty then
          give_evict();
        end;
      end;
      if walk_timer = 8 then
        progress := true;
        walk_phase := W_IDLE;
        walk_claimed := false;
        undefine walk_dirty;
        undefine walk_timer;
      end;
    endswitch;

    -- A decision pipelined by one cycle reaches the bank when its issue slot
    -- is free, after a walk step sent in the same cycle.
    for o : EntryT do
      if entries[o].live & entries[o].phase = DECIDED & !bank_gap & !issue_this_cycle then
        entries[o].phase := ISSUED;
        entries[o].timer := 0;
        issue_this_cycle := true;
      end;
    end;

    -- accept stage: one candidate per cycle, the oldest waiting entry that
    -- can issue, else the request at the head of the queues
    candidate := ENTRIES;
    for a : EntryT do
      for o : EntryT do
        if candidate = ENTRIES & entries[o].live & entries[o].age = a & entries[o].phase = WAITING then
          if can_issue(entries[o].kind, entries[o].target, entries[o].age, entries[o].pred, claimed_before) then
            candidate := o;
          end;
        end;
      end;
    end;
    if candidate != ENTRIES then
      issue(candidate);
    elsif incoming.valid & incoming.other then
      -- Hits elsewhere need only their two R slots. One that finds them
      -- taken tries again in the next cycle.
      if slots[8] = ENTRIES & slots[9] = ENTRIES then
        slots[8] := OTHER_TRAFFIC;
        slots[9] := OTHER_TRAFFIC;
        undefine incoming;
        incoming.valid := false;
      end;
    elsif incoming.valid & free_entry_index() != ENTRIES then
      e := free_entry_index();
      pred := tail_of(incoming.id, is_read(incoming.kind));
      age := live_count();
      entries[e].live := true;
      entries[e].id := incoming.id;
      entries[e].kind := incoming.kind;
      entries[e].target := incoming.target;
      entries[e].age := age;
      entries[e].pred := pred;
      entries[e].phase := WAITING;
      entries[e].known_miss := false;
      entries[e].data_back := false;
      entries[e].holds := false;
      entries[e].buffered := false;
      if is_read(incoming.kind) then
        entries[e].beats := 2;
      else
        entries[e].beats := 0;
      end;
      if can_issue(incoming.kind, incoming.target, age, pred, claimed_before) then
        issue(e);
      end;
      undefine incoming;
      incoming.valid := false;
    end;
    bank_gap := issue_this_cycle;
    issue_this_cycle := false;

    -- new request at the head of the AR or AW queue
    if arrival = 17 then
      incoming.valid := true;
      incoming.other := true;
    elsif arrival != 0 then
      incoming.valid := true;
      incoming.other := false;
      incoming.id := (arrival - 1) % IDS;
      switch ((arrival - 1) / IDS) % 4
      case 0: incoming.kind := READ_HIT;
      case 1: incoming.kind := READ_MISS;
      case 2: incoming.kind := READ_MISS_DIRTY;
      else incoming.kind := WRITE_HIT;
      endswitch;
      if (arrival - 1) / (IDS * 4) = 0 then
        incoming.target := WALKED_SET;
      else
        incoming.target := OTHER_SET;
      end;
    end;

    -- no deadlock: once arrivals stop, the slice empties without a long stall
    if draining then
      if !incoming.valid & walk_phase = W_IDLE &
         forall b : BufferT do !writebacks[b].busy & writebacks[b].returning = 0 end &
         forall o : EntryT do !entries[o].live end then
        draining := false;
        undefine stall_timer;
      elsif progress then
        stall_timer := 0;
      elsif stall_timer = STALL_MAX then
        error "slice stops making progress";
      else
        stall_timer := stall_timer + 1;
      end;
    end;
    progress := false;
  end;
endruleset;
