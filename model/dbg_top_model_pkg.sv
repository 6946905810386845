package dbg_top_model_pkg;

  import dbg_pkg::*;
  import dbg_model_pkg::*;

  localparam int INDEX_BITS = 8;
  localparam int BANK_BITS = 3;

  typedef struct packed {
    logic [TILE_COORD_BITS-1:0] x;
    logic [TILE_COORD_BITS-1:0] y;
    logic [UNORM_BITS-1:0] zmin;
    logic [UNORM_BITS-1:0] zmax;
  } dbg_tile_range_t;

  typedef struct packed {
    logic [31:0] record;
    logic [31:0] triangle;
    dbg_tile_range_t bounds;
  } dbg_update_t;

  typedef enum logic [1:0] {
    COMMAND_PIXELS,
    COMMAND_FLUSH,
    COMMAND_INVALIDATE
  } dbg_command_kind_t;

  typedef struct packed {
    dbg_command_kind_t kind;
    logic [31:0] record;
    logic [TILE_COORD_BITS-1:0] x;
    logic [TILE_COORD_BITS-1:0] y;
    logic [63:0] full;
    logic [63:0] partial;
    logic last;
  } dbg_command_t;

  // cache mapping

  function automatic logic [BANK_BITS-1:0] bank_of(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
    return {y[0], x[1:0]};
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_of(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
    return {y[4:1], x[5:2]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y);
    return {y[10:5], x[10:6]};
  endfunction

  function automatic logic [TILE_COORD_BITS-1:0] tile_x(logic [BANK_BITS-1:0] bank, logic [INDEX_BITS-1:0] index,
                                                        logic [TAG_BITS-1:0] tag);
    return {tag[4:0], index[3:0], bank[1:0]};
  endfunction

  function automatic logic [TILE_COORD_BITS-1:0] tile_y(logic [BANK_BITS-1:0] bank, logic [INDEX_BITS-1:0] index,
                                                        logic [TAG_BITS-1:0] tag);
    return {tag[10:5], index[7:4], bank[2]};
  endfunction

  // entry: valid 59, tag 58:48, zmax 47:24, zmin 23:0
  function automatic logic [63:0] make_entry(logic [TAG_BITS-1:0] tag, dbg_range_t range);
    return {4'b0, 1'b1, tag, range.zmax, range.zmin};
  endfunction

  function automatic bit entry_valid(logic [63:0] entry);
    return entry[59];
  endfunction

  function automatic logic [TAG_BITS-1:0] entry_tag(logic [63:0] entry);
    return entry[58:48];
  endfunction

  function automatic dbg_range_t entry_range(logic [63:0] entry);
    dbg_range_t range;
    range.zmax = entry[47:24];
    range.zmin = entry[23:0];
    return range;
  endfunction

  function automatic string tile_range_text(dbg_tile_range_t bounds);
    return $sformatf("tile (%0d,%0d) zmin 0x%06h zmax 0x%06h", bounds.x, bounds.y, bounds.zmin, bounds.zmax);
  endfunction

  class dbg_top_model;

    dbg_packet_t packets[$];
    dbg_command_t pending[$];
    dbg_update_t updates[$];
    dbg_tile_range_t evictions[BANKS][$];
    logic [63:0] entries[BANKS][BANK_ENTRIES];

    // register counters
    logic [31:0] triangles;
    logic [31:0] records;
    logic [31:0] partial_pixels;
    logic [31:0] full_pixels;
    logic [31:0] updates_applied;
    logic [31:0] evictions_made;
    logic [31:0] hits;

    // updates that did not merge, counted apart from the hits
    logic [31:0] misses;

    int unsigned closed_triangles;
    int unsigned flushes;
    int unsigned invalidates;

    // register state
    logic control_enable;
    logic flush_done;

    function new();
      reset();
    endfunction

    // core reset, including the initialization walk
    function void reset();
      packets.delete();
      pending.delete();
      updates.delete();
      for (int b = 0; b < BANKS; b++) begin
        evictions[b].delete();
        for (int i = 0; i < BANK_ENTRIES; i++)
          entries[b][i] = '0;
      end
      triangles = '0;
      records = '0;
      partial_pixels = '0;
      full_pixels = '0;
      updates_applied = '0;
      evictions_made = '0;
      hits = '0;
      misses = '0;
      closed_triangles = 0;
      flushes = 0;
      invalidates = 0;
      control_enable = 1'b1;
      flush_done = 1'b0;
    endfunction

    // inputs, in the order the ports accept them

    function void push_setup(dbg_packet_t packet);
      packets.push_back(packet);
      triangles++;
      process();
    endfunction

    function void push_record(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y,
                              logic [63:0] full, logic [63:0] partial, bit flush, bit last);
      dbg_command_t command;
      command.kind = flush ? COMMAND_FLUSH : COMMAND_PIXELS;
      command.record = records;
      command.x = x;
      command.y = y;
      command.full = full;
      command.partial = partial;
      command.last = last;
      records++;
      pending.push_back(command);
      process();
    endfunction

    // at the record boundary where intake stopped
    function void push_invalidate();
      dbg_command_t command = '0;
      command.kind = COMMAND_INVALIDATE;
      command.record = records;
      pending.push_back(command);
      process();
    endfunction

    // a pixel record whose packet has not arrived holds every command behind it
    function bit waiting();
      return pending.size() != 0;
    endfunction

    function void process();
      while (pending.size() != 0) begin
        dbg_command_t command = pending[0];
        // an empty record that does not close its triangle is dropped at once
        if (command.kind == COMMAND_PIXELS && (command.full | command.partial) == '0 && !command.last) begin
          void'(pending.pop_front());
          continue;
        end
        if (command.kind == COMMAND_PIXELS && packets.size() == 0)
          return;
        void'(pending.pop_front());
        case (command.kind)
          COMMAND_FLUSH: walk(1);
          COMMAND_INVALIDATE: walk(0);
          default: apply_record(command);
        endcase
      end
    endfunction

    function void apply_record(dbg_command_t command);
      dbg_update_t update;
      logic [63:0] pixels = command.full | command.partial;
      if (pixels != 0) begin
        for (int k = 0; k < 64; k++)
          if (command.partial[k])
            partial_pixels++;
          else if (command.full[k])
            full_pixels++;
        update.record = command.record;
        update.triangle = closed_triangles;
        update.bounds.x = command.x;
        update.bounds.y = command.y;
        {update.bounds.zmin, update.bounds.zmax} =
          record_bounds(packets[0], command.x, command.y, command.full, command.partial);
        updates.push_back(update);
        apply_update(update.bounds);
      end
      if (command.last) begin
        void'(packets.pop_front());
        closed_triangles++;
      end
    endfunction

    function void apply_update(dbg_tile_range_t bounds);
      logic [BANK_BITS-1:0] bank = bank_of(bounds.x, bounds.y);
      logic [INDEX_BITS-1:0] index = index_of(bounds.x, bounds.y);
      logic [TAG_BITS-1:0] tag = tag_of(bounds.x, bounds.y);
      logic [63:0] entry = entries[bank][index];
      dbg_range_t range;
      range.zmin = bounds.zmin;
      range.zmax = bounds.zmax;
      if (entry_valid(entry) && entry_tag(entry) == tag) begin
        range = merge_range(range, entry_range(entry));
        hits++;
      end else begin
        if (entry_valid(entry))
          evict(bank, index);
        misses++;
      end
      entries[bank][index] = make_entry(tag, range);
      updates_applied++;
    endfunction

    function void evict(logic [BANK_BITS-1:0] bank, logic [INDEX_BITS-1:0] index);
      logic [63:0] entry = entries[bank][index];
      dbg_range_t range = entry_range(entry);
      dbg_tile_range_t victim;
      victim.x = tile_x(bank, index, entry_tag(entry));
      victim.y = tile_y(bank, index, entry_tag(entry));
      victim.zmin = range.zmin;
      victim.zmax = range.zmax;
      evictions[bank].push_back(victim);
      evictions_made++;
    endfunction

    // flush sends every valid entry, index 0 to 255 in each bank; invalidate sends none
    function void walk(bit send);
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < BANK_ENTRIES; i++) begin
          if (send && entry_valid(entries[b][i]))
            evict(BANK_BITS'(b), INDEX_BITS'(i));
          entries[b][i] = '0;
        end
      if (send)
        flushes++;
      else
        invalidates++;
    endfunction

    // depth port

    function int unsigned evictions_waiting();
      int unsigned total = 0;
      for (int b = 0; b < BANKS; b++)
        total += evictions[b].size();
      return total;
    endfunction

    // matches a depth-port transfer to the head of its bank's queue and pops it
    function bit check_eviction(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y,
                                logic [UNORM_BITS-1:0] zmin, logic [UNORM_BITS-1:0] zmax,
                                output string message);
      logic [BANK_BITS-1:0] bank = bank_of(x, y);
      dbg_tile_range_t seen;
      dbg_tile_range_t expected;
      seen.x = x;
      seen.y = y;
      seen.zmin = zmin;
      seen.zmax = zmax;
      if (evictions[bank].size() == 0) begin
        message = $sformatf("eviction %s with none expected in bank %0d", tile_range_text(seen), bank);
        return 0;
      end
      expected = evictions[bank].pop_front();
      if (expected != seen) begin
        message = $sformatf("eviction %s where bank %0d expects %s", tile_range_text(seen), bank,
                            tile_range_text(expected));
        return 0;
      end
      message = "";
      return 1;
    endfunction

    // cache contents

    function bit lookup(logic [TILE_COORD_BITS-1:0] x, logic [TILE_COORD_BITS-1:0] y, output dbg_range_t range);
      logic [63:0] entry = entries[bank_of(x, y)][index_of(x, y)];
      range = entry_range(entry);
      return entry_valid(entry) && entry_tag(entry) == tag_of(x, y);
    endfunction

    function int unsigned valid_entries();
      int unsigned total = 0;
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < BANK_ENTRIES; i++)
          if (entry_valid(entries[b][i]))
            total++;
      return total;
    endfunction

    // registers

    // One cycle of STATUS.flush_done. A flush that completes in the cycle of a write of 1 to bit 2 wins,
    // and an access in that cycle returns the value from before the set.
    function logic flush_done_cycle(bit set, bit clear, output logic returned);
      returned = flush_done;
      flush_done = set || (flush_done && !clear);
      return flush_done;
    endfunction

    // a write, in the order the register file performs it
    function void write_register(logic [15:0] address, logic [31:0] data);
      case ({address[15:2], 2'b00})
        16'h0004: control_enable = data[0];
        16'h0008: if (data[2]) flush_done = 1'b0;
        default: ;
      endcase
    endfunction

    function logic [31:0] control_value();
      return {31'd0, control_enable};
    endfunction

    // A write that meets a reset of the core, applied after the model's own reset. It lands only when
    // the core performs it after leaving reset, which the host sees as reg_ack rising after rst_n has
    // risen; one performed earlier is cleared by the reset.
    function void write_over_core_reset(logic [15:0] address, logic [31:0] data, bit acknowledged_after_reset);
      if (acknowledged_after_reset)
        write_register(address, data);
    endfunction

    // STATUS rules that hold in every read: reserved bits read 0, and idle reads 0 until initialized
    // reads 1 and while invalidate_busy reads 1, because the initialization and invalidate walks are
    // held work
    function bit status_legal(logic [31:0] status, output string message);
      message = "";
      if (status[31:4] != '0)
        message = $sformatf("STATUS 0x%08h has reserved bits set", status);
      else if (status[0] && !status[1])
        message = $sformatf("STATUS 0x%08h reads idle before initialized", status);
      else if (status[0] && status[3])
        message = $sformatf("STATUS 0x%08h reads idle beside invalidate_busy", status);
      return message == "";
    endfunction

    // value of a counter register, 0 for other addresses
    function logic [31:0] counter(logic [15:0] address);
      case ({address[15:2], 2'b00})
        16'h0010: return triangles;
        16'h0014: return records;
        16'h0018: return partial_pixels;
        16'h001C: return full_pixels;
        16'h0020: return updates_applied;
        16'h0024: return evictions_made;
        16'h0028: return hits;
        default: return '0;
      endcase
    endfunction

  endclass

endpackage
