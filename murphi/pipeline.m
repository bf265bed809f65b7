const
  -- lane 0 has two slots and lane 1 one
  LANES : 2;
  SLOTS0 : 2;
  SLOTS1 : 1;
  ENTRIES : SLOTS0 + SLOTS1;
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
  lane_t : 0..LANES-1;
  entry_t : 0..ENTRIES-1;
  write_t : 0..WRITES-1;
  bus_t : 0..1;
  addr_t : 0..1;
  age_t : 0..3;

  -- rule parameters: 0 is none, 1 and 2 are tile addresses 0 and 1
  request_t : 0..2;

  -- 0 is none, then lane 0 with addresses 0 and 1, lane 1 with addresses 0 and 1
  pick_t : 0..LANES*2;
  second_pick_t : 0..(ALLOCS - 1) * LANES * 2;

  -- slot of the lane, or SLOTS0 for none
  report_t : 0..SLOTS0;

  entry_choice_t : 0..ENTRIES;
  write_choice_t : 0..WRITES;

  lane_state_t : enum { IDLE, BUSY, ENDED, REPORTED };

  dispatch_t : record
    valid : boolean;
    slot : entry_t;
    addr : addr_t;
  end;

  completion_t : record
    valid : boolean;
    slot : entry_t;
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

  -- lane events of the cycle, chosen ahead of its clock edge
  input : record
    chosen : boolean;
    finish : entry_choice_t;
    report : array [lane_t] of report_t;
  end;

  -- completion register of each lane, taken by the table and the order pin register at the next edge
  done : array [lane_t] of completion_t;

  -- order partition: pin register of the completions and free slots
  pin : array [lane_t] of completion_t;
  free : array [entry_t] of boolean;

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

function lane_of(e : entry_t) : lane_t;
begin
  if e < SLOTS0 then
    return 0;
  end;
  return 1;
end;

function lane_slots(l : lane_t) : 1..SLOTS0;
begin
  if l = 0 then
    return SLOTS0;
  end;
  return SLOTS1;
end;

function report_entry(l : lane_t; r : report_t) : entry_t;
begin
  return l * SLOTS0 + r;
end;

function pick_lane(p : pick_t) : lane_t;
begin
  return (p - 1) / 2;
end;

function on_bus(e : entry_t) : boolean;
begin
  for b : bus_t do
    if bus[b].valid & bus[b].slot = e then
      return true;
    end;
  end;
  return false;
end;

-- the completion in the pin register offers its slot in its own cycle
function offered(e : entry_t) : boolean;
begin
  return pin[lane_of(e)].valid & pin[lane_of(e)].slot = e;
end;

function available(e : entry_t) : boolean;
begin
  return free[e] | offered(e);
end;

function free_slots(l : lane_t) : 0..SLOTS0;
var
  n : 0..SLOTS0;
begin
  n := 0;
  for e : entry_t do
    if lane_of(e) = l & available(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the n-th free slot of a lane, counting from the lowest
function free_slot(l : lane_t; n : 0..1) : entry_t;
var
  seen : 0..SLOTS0;
begin
  seen := 0;
  for e : entry_t do
    if lane_of(e) = l & available(e) then
      if seen = n then
        return e;
      end;
      seen := seen + 1;
    end;
  end;
  error "no free slot";
end;

function reportable(l : lane_t; r : report_t) : boolean;
begin
  return r = SLOTS0 | (r < lane_slots(l) & lane[report_entry(l, r)].state = ENDED);
end;

procedure clear_input();
begin
  input.chosen := false;
  input.finish := ENTRIES;
  for l : lane_t do
    input.report[l] := SLOTS0;
  end;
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
    free[e] := true;
    mark[e] := false;
  end;
  cb_stall := true;
  spec_stall := true;
  for l : lane_t do
    undefine done[l];
    done[l].valid := false;
    undefine pin[l];
    pin[l].valid := false;
  end;
  for w : write_t do
    clear_write(w);
  end;
  clear_input();
end;

startstate "reset"
  reset_all();
  reset_seen := false;
end;

-- one reset in mid-run, so that no state escapes a liveness check through reset
rule "reset"
  !reset_seen & !input.chosen
==>
begin
  reset_all();
  reset_seen := true;
end;

-- in a cycle one busy slot can end, and each lane can report one ended slot
-- these are chosen by a rule of their own, which keeps the clock's parameters few
ruleset finish : entry_choice_t; report0 : report_t; report1 : report_t do
rule "lanes"
  !input.chosen &
  (finish != ENTRIES -> lane[finish].state = BUSY) &
  reportable(0, report0) & reportable(1, report1)
==>
begin
  input.chosen := true;
  input.finish := finish;
  input.report[0] := report0;
  input.report[1] := report1;
end;
end;

ruleset transfer : request_t; pick0 : pick_t; pick1 : second_pick_t; commit : write_choice_t do
rule "clock"
  input.chosen &
  (commit != WRITES -> queue[commit].valid & queue[commit].age = 3 & !queue[commit].held & !cb_stall) &
  (transfer != 0 -> exists x : write_t do !queue[x].valid end) &
  (pick0 != 0 -> free_slots(pick_lane(pick0)) >= 1) &
  (pick1 != 0 -> pick0 != 0 &
    (pick_lane(pick1) = pick_lane(pick0) -> free_slots(pick_lane(pick1)) >= 2) &
    free_slots(pick_lane(pick1)) >= 1)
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
  next_free : array [entry_t] of boolean;
  source : array [bus_t] of dispatch_t;
  compare : record
    valid : boolean;
    addr : addr_t;
  end;
  r : report_t;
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
    next_bus[0].slot := free_slot(pick_lane(pick0), 0);
    next_bus[0].addr := (pick0 - 1) % 2;
  end;
  if pick1 != 0 then
    next_bus[1].valid := true;
    if pick_lane(pick1) = pick_lane(pick0) then
      next_bus[1].slot := free_slot(pick_lane(pick1), 1);
    else
      next_bus[1].slot := free_slot(pick_lane(pick1), 0);
    end;
    next_bus[1].addr := (pick1 - 1) % 2;
  end;

  -- free bits: the allocation wins over the release of the same slot
  for e : entry_t do
    taken := false;
    for b : bus_t do
      if next_bus[b].valid & next_bus[b].slot = e then
        taken := true;
      end;
    end;
    next_free[e] := available(e) & !taken;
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
    released := done[lane_of(e)].valid & done[lane_of(e)].slot = e;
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
    if input.finish = e then
      lane[e].state := ENDED;
      for x : write_t do
        if queue[x].valid then
          queue[x].owed[e] := false;
        end;
      end;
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

  -- completions: the lanes load their registers, and the order partition takes the last ones
  pin := done;
  for l : lane_t do
    r := input.report[l];
    undefine done[l];
    done[l].valid := false;
    if r != SLOTS0 then
      done[l].valid := true;
      done[l].slot := report_entry(l, r);
      lane[report_entry(l, r)].state := REPORTED;
    end;
  end;
  clear_input();

  bus := next_bus;
  free := next_free;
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

invariant "free bit only on an idle slot"
  forall e : entry_t do
    free[e] -> lane[e].state = IDLE & !on_bus(e)
  end;

liveness "stall can fall"
  !cb_stall;

liveness "write queue can drain"
  forall w : write_t do !queue[w].valid end;

cover "hit caught by the bypass"
  port.valid & bus[0].valid & bus[0].addr = port.addr &
  forall e : entry_t do entry[e].valid -> entry[e].addr != port.addr end;

cover "hit on a tile released at the compare edge"
  port.valid & exists l : lane_t do done[l].valid & lane[done[l].slot].addr = port.addr end;

cover "stall held by two tiles"
  exists e : entry_t do exists f : entry_t do e != f & entry[e].waiting & entry[f].waiting end end;

cover "miss while the stall is held"
  cb_stall & !rst_q & port.valid &
  forall e : entry_t do entry[e].valid -> entry[e].addr != port.addr end;

cover "write held back at its commit cycle"
  exists w : write_t do queue[w].valid & queue[w].age = 3 & queue[w].held end;

cover "full lane offered a slot by its completion"
  exists l : lane_t do
    pin[l].valid & forall e : entry_t do lane_of(e) = l -> !free[e] end
  end;

cover "two lanes complete in one cycle"
  done[0].valid & done[1].valid;

invariant "hold-back never outlasts the stall"
  forall w : write_t do queue[w].held -> cb_stall end;
