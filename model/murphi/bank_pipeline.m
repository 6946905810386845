-- One cache bank, one rule per clock cycle: the command queue with the read
-- stage at its head, the merge stage, the merge register (write stage), one
-- single-port array with write priority, the forward of the merge register in
-- place of the read data, the eviction queue with reservations, and the
-- flush, invalidate and initialization walks.
-- The merge stage writes the entry it replaces into the eviction slot that its
-- read reserved, and the write stage makes that slot a queue entry when the
-- update made a victim.
-- Screen tiles 0 and 1 share index 0 with tags 0 and 1, and tile 2 has index 1.
-- An entry's bounds are represented by the set of updates folded into it.

const
  TILES: 3;
  INDICES: 2;
  UPDATES: 4;
  COMMAND_DEPTH: 2;
  EVICT_DEPTH: 2;
  -- 0 for the design; 1 removes the forward; 2 reserves no eviction space
  -- for updates in flight; 3 forwards only on an equal tag; 4 forwards only
  -- from updates, not from the entries that a walk clears; 5 keeps the
  -- reservation of a write that evicts nothing; 6 writes the replaced entry
  -- under the write pointer even when a victim is pushed in the same cycle
  PLANTED_BUG: 0;

type
  tile_t: 0..TILES-1;
  index_t: 0..INDICES-1;
  tag_t: 0..1;
  id_t: 0..UPDATES-1;
  last_t: -1..UPDATES-1;
  idset_t: array[id_t] of boolean;

  kind_t: enum {UPDATE, FLUSH, INVALIDATE, INIT};

  command_t: record
    kind: kind_t;
    tile: tile_t;
    id: id_t;
  end;

  op_t: record
    kind: kind_t;
    index: index_t;
    tag: tag_t;
    id: id_t;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    ids: idset_t;
  end;

  eviction_t: record
    tile: tile_t;
    ids: idset_t;
  end;

  slot_t: record
    index: index_t;
    entry: entry_t;
  end;

  -- environment choice per cycle: 0 nothing, 1..TILES an update to tile
  -- choice-1, TILES+1 a flush, TILES+2 an invalidate
  choice_t: 0..TILES+2;

var
  -- retirement side
  sent: 0..UPDATES;
  mid_flush_sent: boolean;
  invalidate_sent: boolean;
  final_sent: boolean;
  tile_of: array[id_t] of tile_t;

  -- command queue, entry 0 is the read stage
  commands: array[0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;

  -- walk
  walk_active: boolean;
  walk_kind: kind_t;
  walk_index: index_t;
  init_done: boolean;

  -- merge stage
  merge_valid: boolean;
  merge_op: op_t;
  read_data: entry_t;
  forward: boolean;
  forward_hit: boolean;

  -- merge register, written to the array in the write stage
  write_valid: boolean;
  write_op: op_t;
  write_entry: entry_t;
  victim_valid: boolean;

  array_data: array[index_t] of entry_t;

  -- eviction queue, a ring of slots
  slots: array[0..EVICT_DEPTH-1] of slot_t;
  slot_valid: array[0..EVICT_DEPTH-1] of boolean;
  read_pointer: 0..EVICT_DEPTH-1;
  write_pointer: 0..EVICT_DEPTH-1;
  eviction_count: 0..EVICT_DEPTH;
  reserved: 0..EVICT_DEPTH;

  -- reference cache, applied in order at each write
  reference: array[index_t] of entry_t;
  last_applied: array[tile_t] of last_t;
  discarded: idset_t;

  -- depth unit
  received: idset_t;
  last_received: array[tile_t] of last_t;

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

function reads_array(kind: kind_t): boolean;
begin
  return kind = UPDATE | kind = FLUSH;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.ids;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.ids = b.ids;
end;

function finished(): boolean;
begin
  return final_sent & command_count = 0 & !walk_active & !merge_valid
         & !write_valid & eviction_count = 0;
end;

function choice_allowed(choice: choice_t): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if command_count = COMMAND_DEPTH | final_sent then
    return false;
  end;
  if choice <= TILES then
    return sent < UPDATES;
  end;
  if choice = TILES+1 then
    return sent = UPDATES | !mid_flush_sent;
  end;
  return !invalidate_sent;
end;

-- in-order model of one write, checked against what the pipeline writes
procedure check_write();
var
  expected: entry_t;
  expected_victim_valid: boolean;
  expected_victim: entry_t;
  index: index_t;
  tile: tile_t;
begin
  index := write_op.index;
  expected := reference[index];
  expected_victim_valid := false;
  undefine expected_victim;

  switch write_op.kind
  case UPDATE:
    tile := tile_at(index, write_op.tag);
    assert write_op.id > last_applied[tile] "updates of one tile applied out of order";
    last_applied[tile] := write_op.id;
    if expected.valid & expected.tag = write_op.tag then
      expected.ids[write_op.id] := true;
    else
      if expected.valid then
        expected_victim_valid := true;
        expected_victim := expected;
      end;
      expected.valid := true;
      expected.tag := write_op.tag;
      for u: id_t do
        expected.ids[u] := (u = write_op.id);
      end;
    end;
  case FLUSH:
    if expected.valid then
      expected_victim_valid := true;
      expected_victim := expected;
    end;
    clear_entry(expected);
  case INVALIDATE:
    if expected.valid then
      for u: id_t do
        if expected.ids[u] then
          discarded[u] := true;
        end;
      end;
    end;
    clear_entry(expected);
  case INIT:
    clear_entry(expected);
  end;

  assert same_entry(write_entry, expected) "entry written differs from in-order result";
  assert victim_valid = expected_victim_valid "eviction made or missed";
  if victim_valid then
    assert slots[write_pointer].index = index "evicted entry differs from in-order result";
    assert same_entry(slots[write_pointer].entry, expected_victim) "evicted entry differs from in-order result";
  end;
  reference[index] := expected;
end;

procedure check_received(eviction: eviction_t);
var
  first: last_t;
  newest: last_t;
begin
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

startstate
begin
  sent := 0;
  mid_flush_sent := false;
  invalidate_sent := false;
  final_sent := false;
  undefine tile_of;
  undefine commands;
  command_count := 0;

  -- reset starts the initialization walk
  walk_active := true;
  walk_kind := INIT;
  walk_index := 0;
  init_done := false;

  merge_valid := false;
  undefine merge_op;
  undefine read_data;
  forward := false;
  forward_hit := false;

  write_valid := false;
  undefine write_op;
  undefine write_entry;
  victim_valid := false;

  -- the array powers up with valid garbage that carries no update
  for i: index_t do
    array_data[i].valid := true;
    array_data[i].tag := 0;
    for u: id_t do
      array_data[i].ids[u] := false;
    end;
    reference[i] := array_data[i];
  end;

  for i: 0..EVICT_DEPTH-1 do
    slots[i].index := 0;
    clear_entry(slots[i].entry);
    slot_valid[i] := false;
  end;
  read_pointer := 0;
  write_pointer := 0;
  eviction_count := 0;
  reserved := 0;

  for t: tile_t do
    last_applied[t] := -1;
    last_received[t] := -1;
  end;
  for u: id_t do
    discarded[u] := false;
    received[u] := false;
  end;
end;

ruleset choice: choice_t; depth_ready: boolean do
  rule "cycle"
    choice_allowed(choice)
  ==>
  var
    -- decisions taken from the state at the start of the cycle
    pop_eviction: boolean;
    head: eviction_t;
    push_eviction: boolean;
    release: boolean;
    victim_write: boolean;
    victim_slot: 0..EVICT_DEPTH-1;
    victim_data: slot_t;
    have_op: boolean;
    op: op_t;
    issue: boolean;
    start_walk: boolean;
    pop_command: boolean;
    next_merge_valid: boolean;
    next_merge_op: op_t;
    next_read_data: entry_t;
    next_forward: boolean;
    next_forward_hit: boolean;
    next_write_valid: boolean;
    next_write_op: op_t;
    next_write_entry: entry_t;
    next_victim_valid: boolean;
    old: entry_t;
    hit: boolean;
    new_command: command_t;
    count: 0..COMMAND_DEPTH;
  begin
    -- write stage
    push_eviction := false;
    release := false;
    if write_valid then
      check_write();
      if victim_valid then
        push_eviction := true;
      elsif reads_array(write_op.kind) & PLANTED_BUG != 5 then
        release := true;
      end;
    end;

    -- depth unit
    pop_eviction := depth_ready & eviction_count > 0;
    undefine head;
    if pop_eviction then
      assert slot_valid[read_pointer] "eviction queue entry lost";
      assert slots[read_pointer].entry.valid "eviction of an invalid entry";
      head.tile := tile_at(slots[read_pointer].index, slots[read_pointer].entry.tag);
      head.ids := slots[read_pointer].entry.ids;
    end;

    -- merge stage: the forward replaces the read data with the merge register
    next_write_valid := merge_valid;
    undefine next_write_op;
    undefine next_write_entry;
    next_victim_valid := false;
    victim_write := false;
    victim_slot := 0;
    undefine victim_data;
    if merge_valid then
      next_write_op := merge_op;
      hit := false;
      if reads_array(merge_op.kind) then
        if forward then
          old := write_entry;
          hit := forward_hit;
        else
          old := read_data;
          if merge_op.kind = UPDATE then
            hit := old.valid & old.tag = merge_op.tag;
          end;
        end;
        -- the replaced entry goes to the slot after any victim pushed now
        victim_write := true;
        if push_eviction & PLANTED_BUG != 6 then
          victim_slot := (write_pointer + 1) % EVICT_DEPTH;
        else
          victim_slot := write_pointer;
        end;
        victim_data.index := merge_op.index;
        victim_data.entry := old;
        assert !slot_valid[victim_slot] | (pop_eviction & victim_slot = read_pointer)
          "eviction queue overrun";
      end;
      switch merge_op.kind
      case UPDATE:
        next_write_entry.valid := true;
        next_write_entry.tag := merge_op.tag;
        for u: id_t do
          if hit then
            next_write_entry.ids[u] := old.ids[u] | u = merge_op.id;
          else
            next_write_entry.ids[u] := (u = merge_op.id);
          end;
        end;
        if old.valid & !hit then
          next_victim_valid := true;
        end;
      case FLUSH:
        clear_entry(next_write_entry);
        if old.valid then
          next_victim_valid := true;
        end;
      else
        clear_entry(next_write_entry);
      end;
    end;

    -- read stage: the queue head or the walk
    have_op := false;
    start_walk := false;
    undefine op;
    if walk_active then
      have_op := true;
      op.kind := walk_kind;
      op.index := walk_index;
    elsif command_count > 0 then
      if commands[0].kind = UPDATE then
        have_op := true;
        op.kind := UPDATE;
        op.index := tile_index(commands[0].tile);
        op.tag := tile_tag(commands[0].tile);
        op.id := commands[0].id;
      else
        start_walk := true;
      end;
    end;

    issue := false;
    if have_op then
      if reads_array(op.kind) then
        if PLANTED_BUG = 2 then
          issue := !write_valid & eviction_count < EVICT_DEPTH;
        else
          issue := !write_valid & reserved < EVICT_DEPTH;
        end;
      else
        issue := true;
      end;
    end;

    next_merge_valid := issue;
    undefine next_merge_op;
    undefine next_read_data;
    next_forward := false;
    next_forward_hit := false;
    if issue then
      next_merge_op := op;
      if reads_array(op.kind) then
        assert !write_valid "read in a write cycle";
        next_read_data := array_data[op.index];
      end;
      if PLANTED_BUG != 1 then
        next_forward := merge_valid & merge_op.index = op.index;
        next_forward_hit := next_forward & merge_op.kind = UPDATE
                            & op.kind = UPDATE & merge_op.tag = op.tag;
      end;
      if PLANTED_BUG = 3 then
        next_forward := next_forward_hit;
      end;
      if PLANTED_BUG = 4 then
        next_forward := next_forward & merge_op.kind = UPDATE;
      end;
    end;
    pop_command := (issue & !walk_active) | start_walk;

    -- registers
    if write_valid then
      array_data[write_op.index] := write_entry;
      if write_op.kind = INIT & write_op.index = INDICES-1 then
        init_done := true;
      end;
    end;

    if pop_eviction then
      check_received(head);
      slot_valid[read_pointer] := false;
      read_pointer := (read_pointer + 1) % EVICT_DEPTH;
      eviction_count := eviction_count - 1;
      if PLANTED_BUG != 2 then
        reserved := reserved - 1;
      end;
    end;
    if push_eviction then
      assert eviction_count < EVICT_DEPTH & !slot_valid[write_pointer] "eviction queue overrun";
      slot_valid[write_pointer] := true;
      write_pointer := (write_pointer + 1) % EVICT_DEPTH;
      eviction_count := eviction_count + 1;
    end;
    if victim_write then
      slots[victim_slot] := victim_data;
    end;
    if PLANTED_BUG != 2 then
      if release then
        reserved := reserved - 1;
      end;
      if issue & reads_array(op.kind) then
        reserved := reserved + 1;
      end;
    end;

    write_valid := next_write_valid;
    write_op := next_write_op;
    write_entry := next_write_entry;
    victim_valid := next_victim_valid;

    merge_valid := next_merge_valid;
    merge_op := next_merge_op;
    read_data := next_read_data;
    forward := next_forward;
    forward_hit := next_forward_hit;

    if issue & walk_active then
      if walk_index = INDICES-1 then
        walk_active := false;
        undefine walk_kind;
        walk_index := 0;
      else
        walk_index := walk_index + 1;
      end;
    end;
    if start_walk then
      walk_active := true;
      walk_kind := commands[0].kind;
      walk_index := 0;
    end;

    -- command queue: pop at the head, then the retirement side's write
    count := command_count;
    if pop_command then
      for i: 0..COMMAND_DEPTH-1 do
        if i < COMMAND_DEPTH-1 then
          commands[i] := commands[i+1];
        end;
      end;
      undefine commands[COMMAND_DEPTH-1];
      count := count - 1;
    end;
    if choice != 0 then
      undefine new_command;
      if choice <= TILES then
        new_command.kind := UPDATE;
        new_command.tile := choice - 1;
        new_command.id := sent;
        tile_of[sent] := choice - 1;
        sent := sent + 1;
      elsif choice = TILES+1 then
        new_command.kind := FLUSH;
        if sent = UPDATES then
          final_sent := true;
        else
          mid_flush_sent := true;
        end;
      else
        new_command.kind := INVALIDATE;
        invalidate_sent := true;
      end;
      commands[count] := new_command;
      count := count + 1;
    end;
    command_count := count;
  end;
end;

invariant "reservations cover the eviction queue"
  PLANTED_BUG = 2 | eviction_count <= reserved;

invariant "every update reaches the depth unit exactly once or is invalidated"
  finished() ->
    forall u: id_t do
      u < sent -> (received[u] != discarded[u])
    end;

invariant "an update invalidated never reaches the depth unit"
  forall u: id_t do
    !(received[u] & discarded[u])
  end;

liveness "every run can drain after its final flush"
  finished();
