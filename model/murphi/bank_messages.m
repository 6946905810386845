-- Messages between the retirement side, one cache bank and the depth unit.
-- Screen tiles 0 and 1 share index 0 with tags 0 and 1, and tile 2 has index 1.
-- An entry's bounds are represented by the set of updates folded into it.

const
  TILES: 3;
  INDICES: 2;
  UPDATES: 3;
  COMMAND_DEPTH: 2;
  EVICT_DEPTH: 1;
  -- 0 for the design; 1 signals a flush as done when its walk starts
  PLANTED_BUG: 0;

type
  tile_t: 0..TILES-1;
  index_t: 0..INDICES-1;
  tag_t: 0..1;
  id_t: 0..UPDATES-1;
  last_t: -1..UPDATES-1;
  idset_t: array[id_t] of boolean;

  command_kind_t: enum {UPDATE, FLUSH, INVALIDATE};
  command_t: record
    kind: command_kind_t;
    tile: tile_t;
    id: id_t;
  end;

  status_t: enum {INIT_DONE, FLUSH_DONE, INVALIDATE_DONE};

  entry_t: record
    valid: boolean;
    tag: tag_t;
    ids: idset_t;
  end;

  eviction_t: record
    tile: tile_t;
    ids: idset_t;
  end;

  retire_phase_t: enum {WAIT_INIT, RUN, WAIT_FLUSH, WAIT_INVALIDATE, WAIT_FINAL, DONE};
  bank_mode_t: enum {INITIALIZING, READY, FLUSHING, INVALIDATING};

var
  -- retirement side
  phase: retire_phase_t;
  sent: 0..UPDATES;
  mid_flush_sent: boolean;
  invalidate_sent: boolean;
  tile_of: array[id_t] of tile_t;

  -- retirement to bank
  commands: array[0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;

  -- bank to retirement, one status at a time
  status_valid: boolean;
  status: status_t;

  -- bank
  mode: bank_mode_t;
  walk_index: index_t;
  cache: array[index_t] of entry_t;

  -- bank to depth unit
  evictions: array[0..EVICT_DEPTH-1] of eviction_t;
  eviction_count: 0..EVICT_DEPTH;

  -- depth unit
  received: idset_t;
  last_received: array[tile_t] of last_t;

  -- updates dropped by an invalidate
  discarded: idset_t;

function tile_index(tile: tile_t): index_t;
begin
  return tile / 2;
end;

function tile_tag(tile: tile_t): tag_t;
begin
  return tile % 2;
end;

function tile_at(index: index_t; tag: tag_t): tile_t;
begin
  return index * 2 + tag;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.ids;
end;

procedure send_command(kind: command_kind_t; tile: tile_t; id: id_t);
begin
  assert command_count < COMMAND_DEPTH "command queue overrun";
  commands[command_count].kind := kind;
  if kind = UPDATE then
    commands[command_count].tile := tile;
    commands[command_count].id := id;
  end;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH-1 do
    if i < COMMAND_DEPTH-1 then
      commands[i] := commands[i+1];
    end;
  end;
  undefine commands[COMMAND_DEPTH-1];
  command_count := command_count - 1;
end;

procedure send_status(value: status_t);
begin
  assert !status_valid "status sent before the previous one was taken";
  status_valid := true;
  status := value;
end;

procedure push_eviction(entry: entry_t; index: index_t);
begin
  assert eviction_count < EVICT_DEPTH "eviction queue overrun";
  evictions[eviction_count].tile := tile_at(index, entry.tag);
  evictions[eviction_count].ids := entry.ids;
  eviction_count := eviction_count + 1;
end;

function eviction_room(): boolean;
begin
  return eviction_count < EVICT_DEPTH;
end;

function final_state(): boolean;
begin
  return phase = DONE & command_count = 0 & eviction_count = 0 & !status_valid;
end;

startstate
begin
  phase := WAIT_INIT;
  sent := 0;
  mid_flush_sent := false;
  invalidate_sent := false;
  undefine tile_of;
  undefine commands;
  command_count := 0;
  status_valid := false;
  undefine status;
  mode := INITIALIZING;
  walk_index := 0;
  -- the array powers up with valid garbage that carries no update
  for i: index_t do
    cache[i].valid := true;
    cache[i].tag := 0;
    for u: id_t do
      cache[i].ids[u] := false;
    end;
  end;
  undefine evictions;
  eviction_count := 0;
  for u: id_t do
    received[u] := false;
    discarded[u] := false;
  end;
  for t: tile_t do
    last_received[t] := -1;
  end;
end;

-- retirement side

ruleset tile: tile_t do
  rule "retire update"
    phase = RUN & sent < UPDATES & command_count < COMMAND_DEPTH
  ==>
  begin
    tile_of[sent] := tile;
    send_command(UPDATE, tile, sent);
    sent := sent + 1;
  end;
end;

rule "retire flush"
  phase = RUN & sent < UPDATES & !mid_flush_sent & command_count < COMMAND_DEPTH
==>
begin
  send_command(FLUSH, 0, 0);
  mid_flush_sent := true;
  phase := WAIT_FLUSH;
end;

rule "retire invalidate"
  phase = RUN & sent < UPDATES & !invalidate_sent & command_count < COMMAND_DEPTH
==>
begin
  send_command(INVALIDATE, 0, 0);
  invalidate_sent := true;
  phase := WAIT_INVALIDATE;
end;

rule "retire final flush"
  phase = RUN & sent = UPDATES & command_count < COMMAND_DEPTH
==>
begin
  send_command(FLUSH, 0, 0);
  phase := WAIT_FINAL;
end;

rule "retirement takes status"
  status_valid
==>
begin
  switch status
  case INIT_DONE:
    if phase = WAIT_INIT then
      phase := RUN;
    else
      error "unexpected init done";
    end;
  case FLUSH_DONE:
    if phase = WAIT_FLUSH then
      phase := RUN;
    elsif phase = WAIT_FINAL then
      phase := DONE;
    else
      error "unexpected flush done";
    end;
  case INVALIDATE_DONE:
    if phase = WAIT_INVALIDATE then
      phase := RUN;
    else
      error "unexpected invalidate done";
    end;
  end;
  status_valid := false;
  undefine status;
end;

-- bank

rule "bank init step"
  mode = INITIALIZING & !status_valid
==>
begin
  clear_entry(cache[walk_index]);
  if walk_index = INDICES-1 then
    walk_index := 0;
    mode := READY;
    send_status(INIT_DONE);
  else
    walk_index := walk_index + 1;
  end;
end;

-- a command is taken only when the eviction it may cause has room
rule "bank takes command"
  command_count > 0 & eviction_room() & !status_valid
==>
var
  command: command_t;
  index: index_t;
begin
  command := commands[0];
  pop_command();
  if mode != READY then
    error "command while the bank is not ready";
  end;
  switch command.kind
  case UPDATE:
    index := tile_index(command.tile);
    if cache[index].valid & cache[index].tag = tile_tag(command.tile) then
      cache[index].ids[command.id] := true;
    else
      if cache[index].valid then
        push_eviction(cache[index], index);
      end;
      cache[index].valid := true;
      cache[index].tag := tile_tag(command.tile);
      for u: id_t do
        cache[index].ids[u] := (u = command.id);
      end;
    end;
  case FLUSH:
    mode := FLUSHING;
    walk_index := 0;
    if PLANTED_BUG = 1 then
      send_status(FLUSH_DONE);
    end;
  case INVALIDATE:
    mode := INVALIDATING;
    walk_index := 0;
  end;
end;

rule "bank flush step"
  mode = FLUSHING & eviction_room() & !status_valid
==>
begin
  if cache[walk_index].valid then
    push_eviction(cache[walk_index], walk_index);
  end;
  clear_entry(cache[walk_index]);
  if walk_index = INDICES-1 then
    walk_index := 0;
    mode := READY;
    if PLANTED_BUG != 1 then
      send_status(FLUSH_DONE);
    end;
  else
    walk_index := walk_index + 1;
  end;
end;

rule "bank invalidate step"
  mode = INVALIDATING & !status_valid
==>
begin
  if cache[walk_index].valid then
    for u: id_t do
      if cache[walk_index].ids[u] then
        discarded[u] := true;
      end;
    end;
  end;
  clear_entry(cache[walk_index]);
  if walk_index = INDICES-1 then
    walk_index := 0;
    mode := READY;
    send_status(INVALIDATE_DONE);
  else
    walk_index := walk_index + 1;
  end;
end;

-- depth unit, which may hold off for any number of steps

rule "depth unit takes eviction"
  eviction_count > 0
==>
var
  eviction: eviction_t;
  first: last_t;
  newest: last_t;
begin
  eviction := evictions[0];
  for i: 0..EVICT_DEPTH-1 do
    if i < EVICT_DEPTH-1 then
      evictions[i] := evictions[i+1];
    end;
  end;
  undefine evictions[EVICT_DEPTH-1];
  eviction_count := eviction_count - 1;

  first := -1;
  newest := -1;
  for u: id_t do
    if eviction.ids[u] then
      assert tile_of[u] = eviction.tile "eviction carries another tile's update";
      assert !received[u] "update evicted twice";
      received[u] := true;
      if first = -1 then
        first := u;
      end;
      newest := u;
    end;
  end;
  assert first != -1 "eviction of an entry that no update wrote";
  assert first > last_received[eviction.tile] "evictions of one tile out of order";
  last_received[eviction.tile] := newest;
end;

rule "finished"
  final_state()
==>
begin
end;

-- properties

invariant "every update reaches the depth unit exactly once or is invalidated"
  final_state() ->
    forall u: id_t do
      u < sent -> (received[u] != discarded[u])
    end;

invariant "an update invalidated never reaches the depth unit"
  forall u: id_t do
    !(received[u] & discarded[u])
  end;

liveness "the final flush completes"
  final_state();
