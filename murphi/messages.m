const
  -- tiles 0 and 1 fall in lane 0 and tile 2 in lane 1, as for RGBA8; each lane has one slot
  TILES : 3;
  SLOTS : 2;

  -- largest lead, in edges from the backend transfer to its tile's allocation,
  -- for which the backend write must land after the engine's write-back
  ORDER_LEAD : 1;

type
  tile_t : 0..TILES-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..TILES;
  age_t : 0..3;

  code_t : enum { EXPANDED, CLEARED, COMPRESSED };
  data_t : enum { ORIGINAL, ENGINE, BACKEND, GARBAGE };
  resp_t : enum { OKAY, SLVERR };

  order_state_t : enum { O_START, O_FETCH, O_PICK, O_DRAIN, O_REWRITE, O_END };
  lane_state_t : enum { L_FREE, L_TAKEN, L_READ, L_DECODED, L_WRITE, L_ANSWERED };
  backend_state_t : enum { B_IDLE, B_QUEUED, B_COMMITTED };
  tile_state_t : enum { T_NEW, T_SKIPPED, T_ALLOCATED, T_RELEASED };

  -- one-place channel; a message sent at an edge is fresh until the edge ends
  message_t : record
    valid : boolean;
    fresh : boolean;
    tile : tile_t;
    data : data_t;
    resp : resp_t;
  end;

  event_t : record
    valid : boolean;
    tile : tile_t;
  end;

var
  -- order partition: line buffer, window of work tiles not yet dispatched, outstanding count,
  -- and the slots with their tiles, those of failed tiles awaiting the restore of the tile's code
  order : record
    state : order_state_t;
    code : array [tile_t] of code_t;
    restored : array [tile_t] of boolean;
    window : array [tile_t] of boolean;
    dispatched : count_t;
    outstanding : count_t;
    acted : boolean;
    slot_tile : array [slot_t] of tile_t;
    restore : array [slot_t] of boolean;
    restore_acted : boolean;
  end;

  -- in-flight table and its cb_ port register
  entry : array [slot_t] of record
    valid : boolean;
    tile : tile_t;
    waiting : boolean;
  end;
  port : event_t;
  cb_stall : boolean;

  -- events taken at the edge that is being built
  alloc : array [slot_t] of event_t;
  release : array [slot_t] of boolean;
  release_failed : array [slot_t] of boolean;
  restored : array [slot_t] of boolean;
  transfer : event_t;

  lane : array [slot_t] of record
    state : lane_state_t;
    tile : tile_t;
    code : code_t;
    data : data_t;
    failed : boolean;
    acted : boolean;
  end;

  ar : array [slot_t] of message_t;
  r : array [slot_t] of message_t;
  aw : array [slot_t] of message_t;
  b : array [slot_t] of message_t;
  meta_ar : message_t;
  meta_r : message_t;
  meta_code : array [tile_t] of code_t;
  meta_aw : message_t;
  meta_b : message_t;

  memory : array [tile_t] of data_t;

  backend : record
    state : backend_state_t;
    tile : tile_t;
    age : age_t;
    held : boolean;
    lead : age_t;
    acted : boolean;
  end;

  -- observers
  tile_state : array [tile_t] of tile_state_t;
  tile_failed : array [tile_t] of boolean;
  write_begun : array [tile_t] of boolean;

procedure clear_message(var m : message_t);
begin
  undefine m;
  m.valid := false;
  m.fresh := false;
end;

procedure send(var m : message_t; tile : tile_t; data : data_t; resp : resp_t);
begin
  assert !m.valid "message sent on a busy channel";
  m.valid := true;
  m.fresh := true;
  m.tile := tile;
  m.data := data;
  m.resp := resp;
end;

procedure clear_event(var e : event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure free_lane(s : slot_t);
begin
  undefine lane[s];
  lane[s].state := L_FREE;
  lane[s].acted := false;
end;

procedure new_walk();
begin
  undefine order;
  order.state := O_START;
  order.acted := false;
  order.restore_acted := false;

  for s : slot_t do
    undefine entry[s];
    entry[s].valid := false;
    entry[s].waiting := false;
    clear_event(alloc[s]);
    release[s] := false;
    release_failed[s] := false;
    restored[s] := false;
    order.restore[s] := false;
    free_lane(s);
    clear_message(ar[s]);
    clear_message(r[s]);
    clear_message(aw[s]);
    clear_message(b[s]);
  end;
  clear_event(port);
  clear_event(transfer);
  cb_stall := false;

  clear_message(meta_ar);
  clear_message(meta_r);
  undefine meta_code;
  clear_message(meta_aw);
  clear_message(meta_b);

  undefine backend;
  backend.state := B_IDLE;
  backend.held := false;
  backend.acted := false;

  for t : tile_t do
    memory[t] := ORIGINAL;
    tile_state[t] := T_NEW;
    tile_failed[t] := false;
    write_begun[t] := false;
  end;
end;

function tile_lane(t : tile_t) : slot_t;
begin
  return t / 2;
end;

-- a failed tile keeps its slot until its code is restored
function slot_free(s : slot_t) : boolean;
begin
  return !entry[s].valid & !alloc[s].valid &
         !order.restore[s];
end;

-- first tile of the window whose lane has a free slot, or TILES
function first_ready() : count_t;
var
  found : count_t;
begin
  found := TILES;
  for t : tile_t do
    if found = TILES & order.window[t] & slot_free(tile_lane(t)) then
      found := t;
    end;
  end;
  return found;
end;

function ordered() : boolean;
begin
  return isundefined(backend.lead) | backend.lead <= ORDER_LEAD;
end;

function unreleased() : count_t;
var
  n : count_t;
begin
  n := 0;
  for t : tile_t do
    if tile_state[t] = T_ALLOCATED then
      n := n + 1;
    end;
  end;
  for s : slot_t do
    if release[s] then
      n := n + 1;
    end;
    if order.restore[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "reset"
  new_walk();
end;

-- order partition

rule "order sends the line read"
  order.state = O_START & !order.acted
==>
begin
  send(meta_ar, 0, ORIGINAL, OKAY);
  order.state := O_FETCH;
  order.acted := true;
end;

ruleset code0 : code_t; code1 : code_t; code2 : code_t; resp : resp_t do
rule "metadata memory returns the line"
  meta_ar.valid & !meta_ar.fresh
==>
begin
  clear_message(meta_ar);
  send(meta_r, 0, ORIGINAL, resp);
  meta_code[0] := code0;
  meta_code[1] := code1;
  meta_code[2] := code2;
end;
end;

rule "order takes the line"
  meta_r.valid & !meta_r.fresh & !order.acted
==>
begin
  if order.state != O_FETCH then
    error "order: line data not expected";
  end;

  -- a failed line read drops the line without dispatch or rewrite
  if meta_r.resp = OKAY then
    order.code := meta_code;
    order.dispatched := 0;
    order.outstanding := 0;
    for t : tile_t do
      order.restored[t] := false;
      order.window[t] := meta_code[t] != EXPANDED;
      if meta_code[t] = EXPANDED then
        tile_state[t] := T_SKIPPED;
      end;
    end;
    if exists t : tile_t do order.window[t] end then
      order.state := O_PICK;
    else
      order.state := O_DRAIN;
    end;
  else
    order.state := O_END;
  end;
  clear_message(meta_r);
  undefine meta_code;
  order.acted := true;
end;

-- each lane has one slot, so the slot of a tile is its lane
rule "pick allocates a tile"
  order.state = O_PICK & !order.acted & first_ready() != TILES
==>
var
  t : tile_t;
  s : slot_t;
begin
  t := first_ready();
  s := tile_lane(t);

  -- the lane and the in-flight table take the dispatch bus at this edge
  if lane[s].state != L_FREE then
    error "lane: tile dispatched to a busy slot";
  end;
  lane[s].state := L_TAKEN;
  lane[s].tile := t;
  lane[s].code := order.code[t];
  lane[s].failed := false;
  lane[s].acted := true;
  alloc[s].valid := true;
  alloc[s].tile := t;
  order.slot_tile[s] := t;

  assert tile_state[t] = T_NEW "tile allocated twice";
  for u : tile_t do
    if u < t & tile_lane(u) = s then
      assert tile_state[u] != T_NEW "tile dispatched ahead of an earlier tile of its lane";
    end;
  end;
  tile_state[t] := T_ALLOCATED;
  if backend.state != B_IDLE & backend.tile = t & isundefined(backend.lead) then
    backend.lead := backend.age;
  end;

  order.dispatched := order.dispatched + 1;
  order.outstanding := order.outstanding + 1;
  order.window[t] := false;

  -- the line is passed with the dispatch that empties the window
  if forall u : tile_t do !order.window[u] end then
    order.state := O_DRAIN;
  end;
  order.acted := true;
end;

rule "order closes the line"
  order.state = O_DRAIN & !order.acted & order.outstanding = 0
==>
begin
  for t : tile_t do
    assert tile_state[t] != T_NEW "line closed before all its work tiles were dispatched";
  end;
  if order.dispatched = 0 then
    order.state := O_END;
  else
    for t : tile_t do
      assert tile_state[t] != T_ALLOCATED "metadata line rewritten before all its tiles were released";
      if tile_state[t] = T_RELEASED then
        assert order.restored[t] = tile_failed[t] "metadata line rewritten with a wrong tile code";
      end;
    end;
    send(meta_aw, 0, ENGINE, OKAY);
    order.state := O_REWRITE;
  end;
  order.acted := true;
end;

ruleset resp : resp_t do
rule "metadata memory takes the rewrite"
  meta_aw.valid & !meta_aw.fresh
==>
begin
  clear_message(meta_aw);
  send(meta_b, 0, ORIGINAL, resp);
end;
end;

-- restore engine, one slot at a time
ruleset s : slot_t do
rule "order restores a failed tile's code"
  order.restore[s] & !restored[s] & !order.restore_acted
==>
begin
  order.restored[order.slot_tile[s]] := true;
  restored[s] := true;
  order.restore_acted := true;
end;
end;

rule "order takes the rewrite response"
  meta_b.valid & !meta_b.fresh & !order.acted
==>
begin
  if order.state != O_REWRITE then
    error "order: rewrite response not expected";
  end;
  clear_message(meta_b);
  order.state := O_END;
  order.acted := true;
end;

-- lane

ruleset s : slot_t do

rule "lane reads a compressed tile"
  lane[s].state = L_TAKEN & lane[s].code = COMPRESSED & !lane[s].acted
==>
begin
  send(ar[s], lane[s].tile, ORIGINAL, OKAY);
  lane[s].state := L_READ;
  lane[s].acted := true;
end;

rule "lane takes the read data"
  r[s].valid & !r[s].fresh & !lane[s].acted
==>
begin
  if lane[s].state != L_READ then
    error "lane: read data not expected";
  end;

  -- anything but the original block records decodes to garbage
  if r[s].resp = SLVERR then
    lane[s].failed := true;
    lane[s].state := L_ANSWERED;
  elsif r[s].data = ORIGINAL then
    lane[s].data := ENGINE;
    lane[s].state := L_DECODED;
  else
    lane[s].data := GARBAGE;
    lane[s].state := L_DECODED;
  end;
  clear_message(r[s]);
  lane[s].acted := true;
end;

rule "lane writes the tile"
  !lane[s].acted &
  (lane[s].state = L_DECODED | (lane[s].state = L_TAKEN & lane[s].code = CLEARED))
==>
begin
  if lane[s].state = L_TAKEN then
    lane[s].data := ENGINE;
  end;
  assert !write_begun[lane[s].tile] "tile written twice";
  send(aw[s], lane[s].tile, lane[s].data, OKAY);
  write_begun[lane[s].tile] := true;
  lane[s].state := L_WRITE;
  lane[s].acted := true;
end;

rule "lane takes the write response"
  b[s].valid & !b[s].fresh & !lane[s].acted
==>
begin
  if lane[s].state != L_WRITE then
    error "lane: write response not expected";
  end;
  lane[s].failed := b[s].resp = SLVERR;
  clear_message(b[s]);
  lane[s].state := L_ANSWERED;
  lane[s].acted := true;
end;

rule "lane releases the slot"
  lane[s].state = L_ANSWERED & !lane[s].acted
==>
begin
  tile_state[lane[s].tile] := T_RELEASED;
  tile_failed[lane[s].tile] := lane[s].failed;
  release[s] := true;
  release_failed[s] := lane[s].failed;
  free_lane(s);
  lane[s].acted := true;
end;

-- L2 slice, one request of the slot at a time

ruleset resp : resp_t do
rule "L2 serves the read"
  ar[s].valid & !ar[s].fresh
==>
var
  t : tile_t;
begin
  t := ar[s].tile;
  assert !write_begun[t] "engine reads a tile after it began writing it";
  clear_message(ar[s]);
  send(r[s], t, memory[t], resp);
end;

rule "L2 serves the write"
  aw[s].valid & !aw[s].fresh
==>
var
  t : tile_t;
begin
  t := aw[s].tile;
  memory[t] := aw[s].data;
  clear_message(aw[s]);
  send(b[s], t, ORIGINAL, resp);
end;
end;

end;

-- color backend and its write queue

ruleset t : tile_t do
rule "backend transfers a write address"
  backend.state = B_IDLE & !backend.acted
==>
begin
  transfer.valid := true;
  transfer.tile := t;
  backend.state := B_QUEUED;
  backend.tile := t;
  backend.age := 0;
  backend.held := false;
  if tile_state[t] = T_ALLOCATED | tile_state[t] = T_RELEASED then
    backend.lead := 0;
  end;
  backend.acted := true;
end;
end;

rule "write queue commits the backend write"
  backend.state = B_QUEUED & !backend.acted & backend.age = 3 & !backend.held & !cb_stall
==>
begin
  if ordered() then
    assert tile_state[backend.tile] != T_ALLOCATED "backend write committed ahead of the engine's write-back";
  end;
  memory[backend.tile] := BACKEND;
  backend.state := B_COMMITTED;
  backend.acted := true;
end;

-- the clock edge

rule "edge"
  true
==>
var
  valid : boolean;
  hit : boolean;
  stall : boolean;
  released : count_t;
begin
  stall := false;
  released := 0;
  for s : slot_t do
    stall := stall | entry[s].waiting;
  end;

  -- order slots: a failed tile's slot waits for its restore, and the table lets go of it at once
  for s : slot_t do
    if (release[s] & !release_failed[s]) | restored[s] then
      released := released + 1;
    end;
    if release[s] & release_failed[s] then
      order.restore[s] := true;
    end;
    if restored[s] then
      order.restore[s] := false;
    end;
    release_failed[s] := false;
    restored[s] := false;
  end;

  -- in-flight table: allocations, releases and the compare of the port register
  for s : slot_t do
    if alloc[s].valid then
      entry[s].tile := alloc[s].tile;
    end;
    valid := (entry[s].valid | alloc[s].valid) & !release[s];
    hit := false;
    if port.valid & valid then
      hit := entry[s].tile = port.tile;
    end;
    entry[s].waiting := valid & (entry[s].waiting | hit);
    entry[s].valid := valid;
    if !valid then
      undefine entry[s].tile;
    end;
    clear_event(alloc[s]);
    release[s] := false;
  end;
  port := transfer;
  clear_event(transfer);

  -- write queue: hold back what transferred in the three cycles before a rise
  if backend.state = B_QUEUED then
    if stall & !cb_stall & backend.age <= 2 then
      backend.held := true;
    end;
    if !stall then
      backend.held := false;
    end;
    if backend.age < 3 then
      backend.age := backend.age + 1;
    end;
  end;
  cb_stall := stall;

  if order.state = O_DRAIN | order.state = O_PICK then
    order.outstanding := order.outstanding - released;
  end;

  order.acted := false;
  order.restore_acted := false;
  backend.acted := false;
  for s : slot_t do
    lane[s].acted := false;
    ar[s].fresh := false;
    r[s].fresh := false;
    aw[s].fresh := false;
    b[s].fresh := false;
  end;
  meta_ar.fresh := false;
  meta_r.fresh := false;
  meta_aw.fresh := false;
  meta_b.fresh := false;
end;

rule "next walk"
  order.state = O_END & !order.acted & backend.state != B_QUEUED &
  !port.valid & !transfer.valid & !cb_stall &
  forall s : slot_t do lane[s].state = L_FREE & !entry[s].valid end
==>
begin
  if backend.state = B_COMMITTED & ordered() then
    assert memory[backend.tile] = BACKEND "backend data lost to the engine's write-back";
  end;
  new_walk();
end;

-- properties

invariant "table tracks the lane"
  forall s : slot_t do
    (lane[s].state != L_FREE) = ((entry[s].valid | alloc[s].valid) & !release[s])
  end;

invariant "waiting bit only on a valid entry"
  forall s : slot_t do
    entry[s].waiting -> entry[s].valid
  end;

invariant "outstanding count"
  (order.state = O_PICK | order.state = O_DRAIN) -> order.outstanding = unreleased();

invariant "hold-back never outlasts the stall"
  backend.held -> cb_stall;

liveness "walk can end"
  order.state = O_END & forall s : slot_t do lane[s].state = L_FREE end;

liveness "stall can fall"
  !cb_stall;

cover "ordered write held by the stall"
  backend.state = B_QUEUED & backend.age = 3 & cb_stall & !isundefined(backend.lead) & backend.lead = 1;

cover "write transferred in the cycle before allocation"
  backend.state = B_COMMITTED & !isundefined(backend.lead) & backend.lead = 1;

cover "hold-back acting"
  backend.state = B_QUEUED & backend.held;

cover "line with no dispatched tile"
  order.state = O_DRAIN & order.dispatched = 0;

cover "both slots in flight"
  forall s : slot_t do lane[s].state != L_FREE end;

cover "failed tile's slot awaiting its restore with a tile of its lane waiting"
  order.state = O_PICK &
  exists s : slot_t do exists t : tile_t do order.restore[s] & order.window[t] & tile_lane(t) = s end end;

cover "tile dispatched ahead of an earlier tile of a full lane"
  order.state = O_PICK &
  exists u : tile_t do exists t : tile_t do
    u < t & order.window[u] & !order.window[t] & tile_state[t] != T_SKIPPED
  end end;
