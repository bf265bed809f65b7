const
  ENTRIES : 3;
  WRITES : 2;

  -- allocations per cycle and dispatch buses that the compare looks at
  ALLOCS : 1;
  BYPASSES : 1;

  -- waiting bits hold cb_stall until release; false gives a one-cycle stall per hit
  STALL_HOLD : true;

  -- compare a cycle later, behind a second port register and a capture of the bus,
  -- with the hits also loaded straight into cb_stall
  LATE_COMPARE : false;

  CHECK_TIMING : true;

type
  entry_t : 0..ENTRIES-1;
  write_t : 0..WRITES-1;
  bus_t : 0..1;
  addr_t : 0..1;
  age_t : 0..3;

  -- rule parameters: 0 is none, 1 and 2 are tile addresses 0 and 1
  request_t : 0..2;
  second_pick_t : 0..(ALLOCS - 1) * 2;
  entry_choice_t : 0..ENTRIES;
  write_choice_t : 0..WRITES;

  lane_state_t : enum { IDLE, BUSY, ENDED, REPORTED };

  dispatch_t : record
    valid : boolean;
    slot : entry_t;
    addr : addr_t;
  end;

var
  rst_q : boolean;

  -- dispatch bus, taken by the lane and the table at the next edge
  bus : array [bus_t] of dispatch_t;

  -- cb_ port register
  port : record
    valid : boolean;
    addr : addr_t;
    write : write_t;
  end;

  -- late compare only: second port register and the bus captured at allocation
  probe : record
    valid : boolean;
    addr : addr_t;
  end;
  held : array [bus_t] of dispatch_t;

  entry : array [entry_t] of record
    valid : boolean;
    addr : addr_t;
    waiting : boolean;
  end;
  cb_stall : boolean;

  -- completion register of the lane, taken at the next edge
  done : record
    valid : boolean;
    slot : entry_t;
  end;

  lane : array [entry_t] of record
    state : lane_state_t;
    addr : addr_t;
  end;

  -- write queue of the color backend
  queue : array [write_t] of record
    valid : boolean;
    addr : addr_t;
    age : age_t;
    held : boolean;
    owed : array [entry_t] of boolean;
  end;

  -- observers: tiles hit by the definition, and the stall that follows from them
  mark : array [entry_t] of boolean;
  spec_stall : boolean;
  reset_seen : boolean;

function free_slots() : 0..ENTRIES;
var
  n : 0..ENTRIES;
  used : boolean;
begin
  n := 0;
  for e : entry_t do
    used := lane[e].state != IDLE;
    for b : bus_t do
      if bus[b].valid & bus[b].slot = e then
        used := true;
      end;
    end;
    if !used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the n-th free slot, counting from 0
function free_slot(n : 0..1) : entry_t;
var
  seen : 0..ENTRIES;
  used : boolean;
begin
  seen := 0;
  for e : entry_t do
    used := lane[e].state != IDLE;
    for b : bus_t do
      if bus[b].valid & bus[b].slot = e then
        used := true;
      end;
    end;
    if !used then
      if seen = n then
        return e;
      end;
      seen := seen + 1;
    end;
  end;
  error "no free slot";
end;

function free_write() : write_choice_t;
begin
  for w : write_t do
    if !queue[w].valid then
      return w;
    end;
  end;
  return WRITES;
end;

procedure clear_write(w : write_t);
begin
  undefine queue[w];
  queue[w].valid := false;
  queue[w].held := false;
end;

procedure reset_all();
begin
  rst_q := true;
  for b : bus_t do
    undefine bus[b];
    bus[b].valid := false;
  end;
  undefine port;
  port.valid := false;
  undefine probe;
  probe.valid := false;
  for b : bus_t do
    undefine held[b];
    held[b].valid := false;
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].valid := false;
    entry[e].waiting := false;
    undefine lane[e];
    lane[e].state := IDLE;
    mark[e] := false;
  end;
  cb_stall := true;
  spec_stall := true;
  undefine done;
  done.valid := false;
  for w : write_t do
    clear_write(w);
  end;
end;

startstate "reset"
  reset_all();
  reset_seen := false;
end;

-- one reset in mid-run, so that no state escapes a liveness check through reset
rule "reset"
  !reset_seen
==>
begin
  reset_all();
  reset_seen := true;
end;

ruleset transfer : request_t; pick0 : request_t; pick1 : second_pick_t;
        finish : entry_choice_t; report : entry_choice_t; commit : write_choice_t do
rule "clock"
  (commit != WRITES -> queue[commit].valid & queue[commit].age = 3 & !queue[commit].held & !cb_stall) &
  (finish != ENTRIES -> lane[finish].state = BUSY) &
  (report != ENTRIES -> lane[report].state = ENDED) &
  (transfer != 0 -> exists x : write_t do !queue[x].valid end) &
  (pick0 != 0 -> free_slots() >= 1) &
  (pick1 != 0 -> pick0 != 0 & free_slots() >= 2)
==>
var
  stall : boolean;
  expected : boolean;
  rise : boolean;
  taken : boolean;
  released : boolean;
  hit : boolean;
  valid : boolean;
  next_bus : array [bus_t] of dispatch_t;
  source : array [bus_t] of dispatch_t;
  compare : record
    valid : boolean;
    addr : addr_t;
  end;
  w : write_choice_t;
begin
  -- write queue commit, seen against the stall of this cycle
  if commit != WRITES then
    for e : entry_t do
      assert !queue[commit].owed[e] "backend write committed ahead of the engine's write-back";
    end;
    clear_write(commit);
  end;

  -- pick, from the free mask of this cycle
  for b : bus_t do
    undefine next_bus[b];
    next_bus[b].valid := false;
  end;
  if pick0 != 0 then
    next_bus[0].valid := true;
    next_bus[0].slot := free_slot(0);
    next_bus[0].addr := pick0 - 1;
  end;
  if pick1 != 0 then
    next_bus[1].valid := true;
    next_bus[1].slot := free_slot(1);
    next_bus[1].addr := pick1 - 1;
  end;

  undefine compare;
  if LATE_COMPARE then
    compare.valid := probe.valid;
    if probe.valid then
      compare.addr := probe.addr;
    end;
    source := held;
  else
    compare.valid := port.valid;
    if port.valid then
      compare.addr := port.addr;
    end;
    source := bus;
  end;

  stall := rst_q;
  expected := rst_q;
  for e : entry_t do
    stall := stall | entry[e].waiting;
    expected := expected | mark[e];
  end;

  for e : entry_t do
    released := done.valid & done.slot = e;
    taken := false;
    for b : bus_t do
      if source[b].valid & source[b].slot = e then
        taken := true;
      end;
    end;

    -- compare against the entry and the bus writing it
    hit := false;
    if compare.valid then
      if entry[e].valid then
        hit := entry[e].addr = compare.addr;
      end;
      for b : bus_t do
        if b < BYPASSES & source[b].valid & source[b].slot = e then
          hit := hit | source[b].addr = compare.addr;
        end;
      end;
    end;
    if LATE_COMPARE then
      stall := stall | hit;
    end;

    -- table
    valid := (entry[e].valid | taken) & !released;
    entry[e].waiting := valid & (hit | (STALL_HOLD & entry[e].waiting));
    entry[e].valid := valid;
    if !valid then
      undefine entry[e].addr;
    end;
    for b : bus_t do
      if source[b].valid & source[b].slot = e then
        entry[e].addr := source[b].addr;
      end;
    end;

    -- lane
    if released then
      undefine lane[e];
      lane[e].state := IDLE;
    end;
    for b : bus_t do
      if bus[b].valid & bus[b].slot = e then
        assert lane[e].state = IDLE "lane: tile dispatched to a busy slot";
        lane[e].state := BUSY;
        lane[e].addr := bus[b].addr;
      end;
    end;
    if finish = e then
      lane[e].state := ENDED;
      for x : write_t do
        if queue[x].valid then
          queue[x].owed[e] := false;
        end;
      end;
    end;
    if report = e then
      lane[e].state := REPORTED;
    end;

    -- observers: the transfer of the last edge hits every tile in flight after this one
    mark[e] := lane[e].state != IDLE & mark[e];
    if port.valid & lane[e].state != IDLE then
      if lane[e].addr = port.addr then
        mark[e] := true;
      end;
    end;
    if port.valid & lane[e].state = BUSY then
      if lane[e].addr = port.addr then
        queue[port.write].owed[e] := true;
      end;
    end;
  end;

  -- write queue: ageing, and hold-back of what transferred in the three cycles before a rise
  rise := stall & !cb_stall;
  for x : write_t do
    if queue[x].valid then
      if rise & queue[x].age <= 2 then
        queue[x].held := true;
      end;
      if !stall then
        queue[x].held := false;
      end;
      if queue[x].age < 3 then
        queue[x].age := queue[x].age + 1;
      end;
    end;
  end;

  if LATE_COMPARE then
    undefine probe;
    probe.valid := port.valid;
    if port.valid then
      probe.addr := port.addr;
    end;
    held := bus;
  end;

  -- new transfer into the port register and the write queue
  undefine port;
  port.valid := false;
  if transfer != 0 then
    w := free_write();
    queue[w].valid := true;
    queue[w].addr := transfer - 1;
    queue[w].age := 1;
    queue[w].held := rise;
    for e : entry_t do
      queue[w].owed[e] := false;
    end;
    port.valid := true;
    port.addr := transfer - 1;
    port.write := w;
  end;

  undefine done;
  done.valid := false;
  if report != ENTRIES then
    done.valid := true;
    done.slot := report;
  end;

  bus := next_bus;
  cb_stall := stall;
  spec_stall := expected;
  rst_q := false;
end;
end;

-- properties

invariant "cb_stall follows its definition"
  CHECK_TIMING -> cb_stall = spec_stall;

invariant "table tracks the lane"
  forall e : entry_t do
    (entry[e].valid | exists b : bus_t do held[b].valid & held[b].slot = e end) = (lane[e].state != IDLE) &
    (entry[e].valid -> entry[e].addr = lane[e].addr)
  end;

invariant "waiting bit only on a valid entry"
  forall e : entry_t do
    entry[e].waiting -> entry[e].valid
  end;

liveness "stall can fall"
  !cb_stall;

liveness "write queue can drain"
  forall w : write_t do !queue[w].valid end;

cover "hit caught by the bypass"
  port.valid & bus[0].valid & bus[0].addr = port.addr &
  forall e : entry_t do entry[e].valid -> entry[e].addr != port.addr end;

cover "hit on a tile released at the compare edge"
  port.valid & done.valid & lane[done.slot].addr = port.addr;

cover "stall held by two tiles"
  exists e : entry_t do exists f : entry_t do e != f & entry[e].waiting & entry[f].waiting end end;

cover "miss while the stall is held"
  cb_stall & !rst_q & port.valid &
  forall e : entry_t do entry[e].valid -> entry[e].addr != port.addr end;

cover "write held back at its commit cycle"
  exists w : write_t do queue[w].valid & queue[w].age = 3 & queue[w].held end;

invariant "hold-back never outlasts the stall"
  forall w : write_t do queue[w].held -> cb_stall end;
