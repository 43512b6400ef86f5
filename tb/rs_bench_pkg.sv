package rs_bench_pkg;

  // DISPATCH SLOT
  // The serial number is bench bookkeeping and is never driven into the design.
  typedef struct packed {
    bit [31:0] serial;
    bit        valid;
    bit [2:0]  queue;
    bit [39:0] uop;
    bit        load;
    bit        store;
    bit        dest_valid;
    bit [7:0]  dest_tag;
    bit [7:0]  src1_tag;
    bit [7:0]  src2_tag;
    bit        src1_ready;
    bit        src2_ready;
    bit        barrier;
    bit [6:0]  sptr;
  } slot_t;

  // ISSUE REGISTER OF ONE PIPE
  typedef struct packed {
    bit [31:0] serial;
    bit        valid;
    bit [39:0] uop;
    bit        load;
    bit        store;
    bit        dest_valid;
    bit [7:0]  dest_tag;
    bit [7:0]  src1_tag;
    bit [7:0]  src2_tag;
    bit [6:0]  sptr;
    bit [9:0]  age;
    bit [31:0] mask;
  } issue_t;

  // QUEUE ENTRY
  // Masks are kept by load age: bit 8*(k-1)+q is the load granted on pipe q k cycles ago.
  typedef struct packed {
    bit [31:0] serial;
    bit [63:0] order;
    bit        valid;
    bit        issued;
    bit [39:0] uop;
    bit        load;
    bit        store;
    bit        dest_valid;
    bit [7:0]  dest_tag;
    bit [7:0]  src1_tag;
    bit [7:0]  src2_tag;
    bit        src1_ready;
    bit        src2_ready;
    bit [47:0] src1_mask;
    bit [47:0] src2_mask;
    bit        barrier;
    bit [6:0]  sptr;
    bit [9:0]  age;
  } entry_t;

  // EVENTS THE MODEL COUNTS FOR THE DIRECTED CASES
  localparam int SEEN_SOURCE_KILLED     = 0;
  localparam int SEEN_REARMED           = 1;
  localparam int SEEN_CAST_KILLED       = 2;
  localparam int SEEN_GRANT_CANCELLED   = 3;
  localparam int SEEN_WAKE_AND_KILL     = 4;
  localparam int SEEN_FLUSH_REMOVED     = 5;
  localparam int SEEN_FLUSH_SHADOW      = 6;
  localparam int SEEN_GRANT_FLUSHED     = 7;
  localparam int SEEN_BARRIER_TABLE     = 8;
  localparam int SEEN_BARRIER_GROUP     = 9;
  localparam int SEEN_BARRIER_EVENT     = 10;
  localparam int SEEN_BARRIER_FLUSH     = 11;
  localparam int SEEN_BARRIER_CLEARED   = 12;
  localparam int SEEN_BREACH_STEERING   = 13;
  localparam int SEEN_BREACH_FULL       = 14;
  localparam int SEEN_ALLOC_CAST        = 15;
  localparam int SEEN_ALLOC_WAKE        = 16;
  localparam int SEEN_RECAPTURE         = 17;
  localparam int SEEN_TWO_SLOTS_QUEUE   = 18;
  localparam int SEEN_STORE_OVER_EVENT  = 19;
  localparam int SEEN_FLUSH_IN_TRANSIT  = 20;
  localparam int SEEN_SPAN_WIDE    = 21;
  localparam int SEEN_GRANT_OLDER_FLUSH = 22;
  localparam int SEEN_WRAP_MISMATCH     = 23;
  localparam int SEEN_FLUSH_GROUP       = 24;
  localparam int SEEN_FLUSH_GROUP_CAST  = 25;
  localparam int SEEN_RESET_GRANT       = 26;
  localparam int SEEN_COUNT             = 27;

  function automatic bit younger_or_same(bit [9:0] age, bit [9:0] reference);
    bit [9:0] distance;
    distance = age - reference;
    return distance < 10'd512;
  endfunction

  // XORSHIFT GENERATOR
  // The bench draws every choice from this generator so that both simulators see the same stimulus.
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'd1;
    endfunction

    function bit [31:0] word();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(word() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit chance_per_mille(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // CYCLE MODEL OF DUCKWEED-RS
  class reference_model;
    int        depth;
    int        tiles;
    int        capacity;
    int        slots;

    // state
    entry_t    entry [8][32];
    int        count [8];
    slot_t     held_slot [8];
    bit        held_flush;
    bit [9:0]  held_flush_age;
    bit [9:0]  age_counter;
    bit [63:0] order_next;
    bit [63:0] order_previous;
    bit [7:0]  wake_valid_q;
    bit [7:0]  wake_tag_q [8];
    bit [7:0]  cancel_edge;
    bit [7:0]  cancel_apply;
    bit [3:0]  resolve_valid_q;
    bit [6:0]  resolve_ptr_q [4];
    bit [1:0]  retire_valid_q;
    bit [6:0]  retire_ptr_q [2];
    bit        store_wrap [64];
    bit [9:0]  store_age [64];
    bit        store_pending [64];
    issue_t    issue [8];
    int        credit [8];
    int        credit_stage [8];   // tile count, on credit_count one cycle later
    int        since_reset;
    int        reset_age;
    bit        reset_n_previous;
    bit        issue_known;
    bit        credit_known;
    bit [7:0]  status;

    // inputs of the cycle
    bit        in_reset_n;
    slot_t     in_slot [8];
    bit        in_flush;
    bit [9:0]  in_flush_age;
    bit [7:0]  in_wake_valid;
    bit [7:0]  in_wake_tag [8];
    bit [7:0]  in_cancel;
    bit [3:0]  in_resolve_valid;
    bit [6:0]  in_resolve_ptr [4];
    bit [1:0]  in_retire_valid;
    bit [6:0]  in_retire_ptr [2];
    bit [7:0]  in_status_clear;

    // results of the last step
    int        event_count [16];
    int        event_extra [16];
    bit [41:0] left_serial [$];      // {age, serial}
    bit [41:0] removed_serial [$];
    bit [41:0] dropped_serial [$];
    bit [9:0]  slot_age [8];
    int        widest_span;
    int        seen [SEEN_COUNT];

    // broadcasts of the cycle, by tag
    bit        tag_wake [256];
    bit        tag_cast [256];
    bit [47:0] tag_mask [256];
    int        tag_touched [$];

    function new();
      depth = 0;
      tiles = 8;
      capacity = 32;
      slots = 8;
      since_reset = 0;

      // Power-up counts as a reset whose first low cycle was cycle 0, before the first step.
      reset_age = 1;
      reset_n_previous = 1'b0;
      issue_known = 1'b0;
      credit_known = 1'b0;
      for (int n = 0; n < SEEN_COUNT; n++) seen[n] = 0;
      for (int tag = 0; tag < 256; tag++) begin
        tag_wake[tag] = 0;
        tag_cast[tag] = 0;
        tag_mask[tag] = '0;
      end
      wake_valid_q = '0;
      cancel_edge = '0;
      cancel_apply = '0;
      resolve_valid_q = '0;
      retire_valid_q = '0;
      for (int n = 0; n < 8; n++) wake_tag_q[n] = '0;
      for (int n = 0; n < 4; n++) resolve_ptr_q[n] = '0;
      for (int n = 0; n < 2; n++) retire_ptr_q[n] = '0;
      clear_inputs();
      clear_core();
    endfunction

    function void clear_inputs();
      in_reset_n = 1'b1;
      in_flush = 1'b0;
      in_flush_age = '0;
      in_wake_valid = '0;
      in_cancel = '0;
      in_resolve_valid = '0;
      in_retire_valid = '0;
      in_status_clear = '0;
      for (int n = 0; n < 8; n++) begin
        in_slot[n] = '0;
        in_wake_tag[n] = '0;
      end
      for (int n = 0; n < 4; n++) in_resolve_ptr[n] = '0;
      for (int n = 0; n < 2; n++) in_retire_ptr[n] = '0;
    endfunction

    function void clear_core();
      for (int tile = 0; tile < tiles; tile++) begin
        for (int index = 0; index < capacity; index++) entry[tile][index] = '0;
        count[tile] = 0;
        held_slot[tile] = '0;
        issue[tile] = '0;
        credit[tile] = 0;
        credit_stage[tile] = 0;
      end
      held_flush = 1'b0;
      held_flush_age = '0;
      age_counter = '0;
      order_next = '0;
      order_previous = '0;
      status = '0;
      for (int index = 0; index < 64; index++) begin
        store_wrap[index] = 1'b0;
        store_age[index] = '0;
        store_pending[index] = 1'b0;
      end
    endfunction

    function bit empty();
      for (int tile = 0; tile < 8; tile++) begin
        if (count[tile] != 0 || held_slot[tile].valid || issue[tile].valid) return 1'b0;
      end
      return !held_flush;
    endfunction

    function int occupancy(int tile);
      return count[tile];
    endfunction

    function void note_cast(bit [7:0] tag, bit [47:0] mask);
      if (!tag_wake[tag] && !tag_cast[tag]) tag_touched.push_back(int'(tag));
      tag_cast[tag] = 1'b1;
      tag_mask[tag] = tag_mask[tag] | mask;
    endfunction

    function void note_wake(bit [7:0] tag);
      if (!tag_wake[tag] && !tag_cast[tag]) tag_touched.push_back(int'(tag));
      tag_wake[tag] = 1'b1;
    endfunction

    // ready bit and mask of a source at the end of the cycle, as {ready, mask}
    function bit [48:0] next_source(bit [7:0] tag, bit ready, bit [47:0] mask, bit killed,
                                    bit casts = 1'b1);
      if (tag_wake[tag]) begin
        if (killed) seen[SEEN_WAKE_AND_KILL]++;
        return {1'b1, 48'b0};
      end
      if (casts && tag_cast[tag]) begin
        if (ready) seen[SEEN_RECAPTURE]++;
        return {1'b1, tag_mask[tag]};
      end
      if (killed) begin
        seen[SEEN_SOURCE_KILLED]++;
        return {1'b0, 48'b0};
      end
      return {ready, mask[39:0], 8'b0};
    endfunction

    function bit stq_event_on(bit [6:0] pointer);
      for (int lane = 0; lane < 4; lane++) begin
        if (resolve_valid_q[lane] && resolve_ptr_q[lane] == pointer) return 1'b1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (retire_valid_q[lane] && retire_ptr_q[lane] == pointer) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void capture_edges();
      cancel_apply = cancel_edge;
      cancel_edge = in_cancel;
      wake_valid_q = in_wake_valid;
      for (int lane = 0; lane < 8; lane++) wake_tag_q[lane] = in_wake_tag[lane];
      resolve_valid_q = in_resolve_valid;
      for (int lane = 0; lane < 4; lane++) resolve_ptr_q[lane] = in_resolve_ptr[lane];
      retire_valid_q = in_retire_valid;
      for (int lane = 0; lane < 2; lane++) retire_ptr_q[lane] = in_retire_ptr[lane];
    endfunction

    function void step();
      bit [7:0]  kill;
      bit [47:0] kill_bits;
      bit        flush;
      bit [9:0]  flush_age;
      bit [9:0]  base;
      int        valid_slots;
      int        start_count [8];
      int        gone [8];
      int        drops [8];
      int        ports [8];
      int        port_slot [8][2];
      bit        accepted [8];
      bit        slot_barrier [8];
      int        grant [8];
      issue_t    next_issue [8];
      bit        killed1;
      bit        killed2;
      bit        removed;
      bit        eligible;
      bit        leave;
      bit [48:0] source;
      bit [7:0]  own;
      bit [47:0] either;
      bit [9:0]  distance;
      int        best;
      int        tile;
      int        index;
      entry_t    fresh;
      bit [5:0]  pointer_index;
      bit        table_hit;
      bit        group_hit;
      bit        starting;
      bit        casts;

      left_serial.delete();
      removed_serial.delete();
      dropped_serial.delete();
      for (int n = 0; n < 16; n++) begin
        event_count[n] = 0;
        event_extra[n] = 0;
      end
      for (int pipe = 0; pipe < 8; pipe++) event_count[pipe] = int'(issue[pipe].valid);
      event_count[10] = $countones(cancel_edge);
      event_count[11] = $countones(wake_valid_q);
      event_count[12] = $countones(resolve_valid_q) + $countones(retire_valid_q);
      event_count[15] = 1;
      for (int slot = 0; slot < slots; slot++) slot_age[slot] = '0;

      // reset and the start-up cycles
      // The block sees a reset from the cycle after its first low cycle. Grants of cycles 0 and 1 of a reset
      // reach issue_ as usual, the issue register of cycle 3 is not defined, and the start-up credits come in
      // cycle 4 after the release.
      if (!in_reset_n && reset_n_previous) reset_age = 0;
      reset_n_previous = in_reset_n;
      starting = !in_reset_n || since_reset < 4;
      if (starting && reset_age >= 2) begin
        clear_core();
        issue_known = reset_age >= 3;
        credit_known = 1'b1;
        if (in_reset_n && since_reset == 3) begin
          for (int queue = 0; queue < 8; queue++) credit[queue] = depth;
        end
        capture_edges();
        since_reset = in_reset_n ? since_reset + 1 : 0;
        if (reset_age < 1000) reset_age++;
        widest_span = 0;
        return;
      end

      kill = cancel_apply;
      kill_bits = {kill, 40'b0};
      flush = held_flush;
      flush_age = held_flush_age;

      // broadcasts of this cycle
      for (int cast = 0; cast < tiles; cast++) begin
        if (issue[cast].valid && issue[cast].load && issue[cast].dest_valid) begin
          if ((issue[cast].mask[31:24] & kill) != 0) begin
            event_extra[13]++;
            seen[SEEN_CAST_KILLED]++;
          end else begin
            own = 8'd1 << cast;
            note_cast(issue[cast].dest_tag, {issue[cast].mask[23:0], 8'b0, own, 8'b0});
            event_count[13]++;
          end
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (wake_valid_q[lane]) note_wake(wake_tag_q[lane]);
      end

      // select
      for (tile = 0; tile < tiles; tile++) begin
        start_count[tile] = count[tile];
        gone[tile] = 0;
        drops[tile] = 0;
        best = -1;
        for (index = 0; index < capacity; index++) begin
          if (entry[tile][index].valid) begin
            killed1 = (entry[tile][index].src1_mask & kill_bits) != 0;
            killed2 = (entry[tile][index].src2_mask & kill_bits) != 0;
            removed = flush && younger_or_same(entry[tile][index].age, flush_age);
            eligible = !entry[tile][index].issued && entry[tile][index].src1_ready
                       && entry[tile][index].src2_ready
                       && !(entry[tile][index].load && entry[tile][index].barrier);
            if (eligible && (killed1 || killed2)) seen[SEEN_GRANT_CANCELLED]++;
            if (eligible && !killed1 && !killed2 && removed) seen[SEEN_GRANT_FLUSHED]++;
            if (eligible && !killed1 && !killed2 && !removed) begin
              if (best < 0 || entry[tile][index].order < entry[tile][best].order) best = index;
            end
          end
        end
        grant[tile] = best;
        next_issue[tile] = '0;
        if (best >= 0) begin
          if (flush) seen[SEEN_GRANT_OLDER_FLUSH]++;
          either = entry[tile][best].src1_mask | entry[tile][best].src2_mask;
          next_issue[tile].serial = entry[tile][best].serial;
          next_issue[tile].valid = 1'b1;
          next_issue[tile].uop = entry[tile][best].uop;
          next_issue[tile].load = entry[tile][best].load;
          next_issue[tile].store = entry[tile][best].store;
          next_issue[tile].dest_valid = entry[tile][best].dest_valid;
          next_issue[tile].dest_tag = entry[tile][best].dest_tag;
          next_issue[tile].src1_tag = entry[tile][best].src1_tag;
          next_issue[tile].src2_tag = entry[tile][best].src2_tag;
          next_issue[tile].sptr = entry[tile][best].sptr;
          next_issue[tile].age = entry[tile][best].age;
          next_issue[tile].mask = either[39:8];
        end
      end

      // free, flush, wakeup, cancel and barrier of the held entries
      for (tile = 0; tile < tiles; tile++) begin
        for (index = 0; index < capacity; index++) begin
          if (entry[tile][index].valid) begin
            leave = entry[tile][index].issued && entry[tile][index].src1_mask == 0
                    && entry[tile][index].src2_mask == 0;
            removed = flush && younger_or_same(entry[tile][index].age, flush_age);
            if (leave || removed) begin
              if (removed) begin
                seen[SEEN_FLUSH_REMOVED]++;
                if (entry[tile][index].issued && !leave) seen[SEEN_FLUSH_SHADOW]++;
                if (entry[tile][index].order >= order_previous) seen[SEEN_FLUSH_IN_TRANSIT]++;
                removed_serial.push_back({entry[tile][index].age, entry[tile][index].serial});
              end else begin
                left_serial.push_back({entry[tile][index].age, entry[tile][index].serial});
              end
              entry[tile][index].valid = 1'b0;
              count[tile]--;
              gone[tile]++;
            end else begin
              killed1 = (entry[tile][index].src1_mask & kill_bits) != 0;
              killed2 = (entry[tile][index].src2_mask & kill_bits) != 0;
              source = next_source(entry[tile][index].src1_tag, entry[tile][index].src1_ready,
                                   entry[tile][index].src1_mask, killed1);
              entry[tile][index].src1_ready = source[48];
              entry[tile][index].src1_mask = source[47:0];
              source = next_source(entry[tile][index].src2_tag, entry[tile][index].src2_ready,
                                   entry[tile][index].src2_mask, killed2);
              entry[tile][index].src2_ready = source[48];
              entry[tile][index].src2_mask = source[47:0];
              if (index == grant[tile]) begin
                entry[tile][index].issued = 1'b1;
              end else if (killed1 || killed2) begin
                if (entry[tile][index].issued) seen[SEEN_REARMED]++;
                entry[tile][index].issued = 1'b0;
              end
              if (entry[tile][index].barrier && stq_event_on(entry[tile][index].sptr)) begin
                entry[tile][index].barrier = 1'b0;
                seen[SEEN_BARRIER_CLEARED]++;
              end
            end
          end
        end
      end

      // ages of the held group
      base = flush ? flush_age : age_counter;
      valid_slots = 0;
      for (int slot = 0; slot < slots; slot++) begin
        if (held_slot[slot].valid) begin
          slot_age[slot] = base + 10'(valid_slots);
          valid_slots++;
        end
      end
      if (flush && valid_slots != 0) seen[SEEN_FLUSH_GROUP]++;

      // store barrier lookup
      for (int slot = 0; slot < slots; slot++) begin
        slot_barrier[slot] = 1'b0;
        if (held_slot[slot].valid && held_slot[slot].load && held_slot[slot].barrier) begin
          pointer_index = held_slot[slot].sptr[5:0];
          table_hit = store_pending[pointer_index]
                      && store_wrap[pointer_index] == held_slot[slot].sptr[6];
          if (store_pending[pointer_index] && store_wrap[pointer_index] != held_slot[slot].sptr[6]) begin
            seen[SEEN_WRAP_MISMATCH]++;
          end
          if (table_hit && stq_event_on({store_wrap[pointer_index], pointer_index})) begin
            table_hit = 1'b0;
            seen[SEEN_BARRIER_EVENT]++;
          end
          if (table_hit && flush && younger_or_same(store_age[pointer_index], flush_age)) begin
            table_hit = 1'b0;
            seen[SEEN_BARRIER_FLUSH]++;
          end
          group_hit = 1'b0;
          for (int older = 0; older < slot; older++) begin
            if (held_slot[older].valid && held_slot[older].store
                && held_slot[older].sptr == held_slot[slot].sptr) group_hit = 1'b1;
          end
          if (table_hit) seen[SEEN_BARRIER_TABLE]++;
          if (group_hit) seen[SEEN_BARRIER_GROUP]++;
          slot_barrier[slot] = table_hit || group_hit;
        end
      end

      // steering and entry choice
      for (tile = 0; tile < tiles; tile++) ports[tile] = 0;
      for (int slot = 0; slot < slots; slot++) begin
        accepted[slot] = 1'b0;
        if (held_slot[slot].valid) begin
          tile = int'(held_slot[slot].queue);
          if (ports[tile] == 2) begin
            drops[tile]++;
            dropped_serial.push_back({slot_age[slot], held_slot[slot].serial});
            seen[SEEN_BREACH_STEERING]++;
          end else begin
            port_slot[tile][ports[tile]] = slot;
            ports[tile]++;
          end
        end
      end
      for (tile = 0; tile < tiles; tile++) begin
        if (ports[tile] == 2) seen[SEEN_TWO_SLOTS_QUEUE]++;
        for (int port = 0; port < ports[tile]; port++) begin
          if (port < depth - start_count[tile]) begin
            accepted[port_slot[tile][port]] = 1'b1;
          end else begin
            drops[tile]++;
            dropped_serial.push_back({slot_age[port_slot[tile][port]], held_slot[port_slot[tile][port]].serial});
            seen[SEEN_BREACH_FULL]++;
          end
        end
      end

      // allocation
      order_previous = order_next;
      for (int slot = 0; slot < slots; slot++) begin
        if (accepted[slot]) begin
          tile = int'(held_slot[slot].queue);
          index = 0;
          while (entry[tile][index].valid) index++;
          fresh = '0;
          fresh.serial = held_slot[slot].serial;
          fresh.order = order_next;
          order_next++;
          fresh.valid = 1'b1;
          fresh.uop = held_slot[slot].uop;
          fresh.load = held_slot[slot].load;
          fresh.store = held_slot[slot].store;
          fresh.dest_valid = held_slot[slot].dest_valid;
          fresh.dest_tag = held_slot[slot].dest_tag;
          fresh.src1_tag = held_slot[slot].src1_tag;
          fresh.src2_tag = held_slot[slot].src2_tag;
          fresh.sptr = held_slot[slot].sptr;
          fresh.age = slot_age[slot];
          fresh.barrier = slot_barrier[slot];
          fresh.src1_ready = held_slot[slot].src1_ready;
          fresh.src2_ready = held_slot[slot].src2_ready;
          casts = !flush;
          if (tag_wake[fresh.src1_tag] || tag_wake[fresh.src2_tag]) seen[SEEN_ALLOC_WAKE]++;
          if (casts && (tag_cast[fresh.src1_tag] || tag_cast[fresh.src2_tag])) seen[SEEN_ALLOC_CAST]++;
          if (!casts && ((tag_cast[fresh.src1_tag] && !tag_wake[fresh.src1_tag] && !fresh.src1_ready)
                         || (tag_cast[fresh.src2_tag] && !tag_wake[fresh.src2_tag] && !fresh.src2_ready))) begin
            seen[SEEN_FLUSH_GROUP_CAST]++;
          end
          if (tag_wake[fresh.src1_tag] || (casts && tag_cast[fresh.src1_tag])) begin
            source = next_source(fresh.src1_tag, fresh.src1_ready, 48'b0, 1'b0, casts);
            fresh.src1_ready = source[48];
            fresh.src1_mask = source[47:0];
          end
          if (tag_wake[fresh.src2_tag] || (casts && tag_cast[fresh.src2_tag])) begin
            source = next_source(fresh.src2_tag, fresh.src2_ready, 48'b0, 1'b0, casts);
            fresh.src2_ready = source[48];
            fresh.src2_mask = source[47:0];
          end
          entry[tile][index] = fresh;
          count[tile]++;
        end
      end

      // store-status table
      for (int lane = 0; lane < 4; lane++) begin
        if (resolve_valid_q[lane] && store_wrap[resolve_ptr_q[lane][5:0]] == resolve_ptr_q[lane][6]) begin
          store_pending[resolve_ptr_q[lane][5:0]] = 1'b0;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (retire_valid_q[lane] && store_wrap[retire_ptr_q[lane][5:0]] == retire_ptr_q[lane][6]) begin
          store_pending[retire_ptr_q[lane][5:0]] = 1'b0;
        end
      end
      if (flush) begin
        for (int pointer = 0; pointer < 64; pointer++) begin
          if (store_pending[pointer] && younger_or_same(store_age[pointer], flush_age)) begin
            store_pending[pointer] = 1'b0;
          end
        end
      end
      for (int slot = 0; slot < slots; slot++) begin
        if (held_slot[slot].valid && held_slot[slot].store) begin
          pointer_index = held_slot[slot].sptr[5:0];
          for (int lane = 0; lane < 4; lane++) begin
            if (resolve_valid_q[lane] && resolve_ptr_q[lane][5:0] == pointer_index) seen[SEEN_STORE_OVER_EVENT]++;
          end
          store_wrap[pointer_index] = held_slot[slot].sptr[6];
          store_age[pointer_index] = slot_age[slot];
          store_pending[pointer_index] = 1'b1;
        end
      end

      // status, credits and issue registers
      // The count of the first cycle of a reset would show in cycle 2, where credit_count is already zero.
      status = status & ~in_status_clear;
      for (tile = 0; tile < tiles; tile++) begin
        if (drops[tile] != 0) status[tile] = 1'b1;
        event_count[14] += drops[tile];
        credit[tile] = credit_stage[tile];
        credit_stage[tile] = starting ? 0 : gone[tile] + drops[tile];
        issue[tile] = next_issue[tile];
      end
      if (starting) begin
        credit_known = 1'b1;
        for (tile = 0; tile < tiles; tile++) if (next_issue[tile].valid) seen[SEEN_RESET_GRANT]++;
      end

      // dispatch register and age counter
      age_counter = base + 10'(valid_slots);
      for (int slot = 0; slot < slots; slot++) begin
        held_slot[slot] = starting ? slot_t'(0) : in_slot[slot];
        if (held_slot[slot].valid) event_count[8]++;
      end
      held_flush = !starting && in_flush;
      held_flush_age = in_flush_age;
      event_count[9] = int'(held_flush);

      // widest age span among queued micro-ops
      widest_span = 0;
      for (tile = 0; tile < tiles; tile++) begin
        for (index = 0; index < capacity; index++) begin
          if (entry[tile][index].valid) begin
            distance = age_counter - entry[tile][index].age;
            if (int'(distance) > widest_span) widest_span = int'(distance);
          end
        end
      end
      if (widest_span > 8 * depth) seen[SEEN_SPAN_WIDE]++;

      capture_edges();
      if (starting) since_reset = in_reset_n ? since_reset + 1 : 0;
      else if (since_reset < 1000000) since_reset++;
      if (reset_age < 1000) reset_age++;

      foreach (tag_touched[n]) begin
        tag_wake[tag_touched[n]] = 1'b0;
        tag_cast[tag_touched[n]] = 1'b0;
        tag_mask[tag_touched[n]] = '0;
      end
      tag_touched.delete();
    endfunction
  endclass

  // OUTPUTS OF THE DESIGN IN ONE CYCLE
  typedef struct packed {
    logic [7:0]   issue_valid;
    logic [319:0] issue_uop;
    logic [7:0]   issue_load;
    logic [7:0]   issue_store;
    logic [7:0]   issue_dest_valid;
    logic [63:0]  issue_dest_tag;
    logic [63:0]  issue_src1_tag;
    logic [63:0]  issue_src2_tag;
    logic [55:0]  issue_sptr;
    logic [79:0]  issue_age;
    logic [255:0] issue_mask;
    logic [47:0]  credit_count;
    logic         fill_out_valid;
    logic [551:0] fill_out_data;
  } design_outputs_t;

  // MICRO-OP IN PROGRAM ORDER
  typedef struct packed {
    bit [31:0] serial;
    bit        live;
    bit        left;
    bit        done;
    bit        released;
    bit        src1_ref;
    bit        src2_ref;
    bit        src1_wait;
    bit        src2_wait;
    bit [2:0]  queue;
    bit        load;
    bit        store;
    bit        dest_valid;
    bit [7:0]  dest_tag;
    bit [7:0]  src1_tag;
    bit [7:0]  src2_tag;
    bit [6:0]  sptr;
    bit [31:0] dispatch_cycle;
    bit        issued_once;
    bit [31:0] issue_cycle;
  } op_t;

  // PIPE AND WRITEBACK EVENTS
  typedef struct packed {
    bit [31:0] cycle;
    bit [31:0] serial;
    bit [9:0]  age;
    bit [2:0]  pipe;
    bit        load;
    bit        store;
    bit        dest_valid;
    bit [7:0]  dest_tag;
    bit [31:0] mask;
    bit [6:0]  sptr;
  } pipe_op_t;

  typedef struct packed {
    bit [31:0] cycle;
    bit [31:0] serial;
    bit [9:0]  age;
    bit [7:0]  tag;
    bit        gate;
  } wake_event_t;

  typedef struct packed {
    bit [31:0] cycle;
    bit [31:0] serial;
    bit [9:0]  age;
    bit [6:0]  pointer;
  } store_event_t;

  // REGISTER MAP AND RUN LENGTHS
  localparam int COUNTER_EXACT   = 0;
  localparam int COUNTER_RUNNING = 1;
  localparam int COUNTER_FROZEN  = 2;
  localparam bit [11:0] ADDRESS_COUNT_HI    = 12'h040;
  localparam bit [11:0] ADDRESS_COUNT_EN    = 12'h044;
  localparam bit [11:0] ADDRESS_COUNT_CLEAR = 12'h048;
  localparam bit [11:0] ADDRESS_STATUS      = 12'h04C;
  localparam bit [11:0] ADDRESS_CONFIG      = 12'h050;
  localparam int STEADY_CYCLES = 1500;
  localparam int QUIET_CYCLES  = 1500;
  localparam int RANDOM_CYCLES = 2500;

  // BENCH ENVIRONMENT
  // Rename, the pipes and the register file as the bench sees them, around the reference model.
  class bench_environment;
    random_source   rng;
    reference_model model;
    int             core_cycle;
    int             cycle_limit;
    bit             checks_on;
    int             mismatches;
    bit             failed;
    bit             breach_allowed;
    int             depth;

    function void fail(string message);
      $display("MISMATCH cycle %0d: %s", core_cycle, message);
      mismatches++;
      failed = 1'b1;
    endfunction

    // RENAME
    op_t       rob [1024];
    bit [9:0]  rob_head;
    int        rob_count;
    bit [9:0]  next_age;
    bit [31:0] serial_next;
    bit        rename_on;
    bit        credit_same_cycle;
    int        credits [8];
    int        credits_arriving [8];
    longint    sent_total [8];
    longint    returned_total [8];
    longint    sent_epoch [8];
    longint    returned_epoch [8];
    longint    lost_at_reset [8];
    int        startups;
    bit [6:0]  store_next;
    int        live_stores;
    int        stores_dispatched;

    int        tag_refs [256];
    bit        tag_avail [256];
    bit        tag_used [256];
    int        tag_free [$];
    int        tag_parked [$];
    int        tag_parked_cycle [$];
    bit        tag_producer_load [256];
    int        tag_producer_issue [256];
    bit [9:0]  producer_age [$];
    bit [31:0] producer_serial [$];

    // profile of the automatic rename
    bit        auto_dispatch;
    bit        one_per_queue;
    int        dispatch_rate;
    bit [7:0]  dispatch_queues;
    int        idle_percent;
    int        load_percent;
    int        store_percent;
    int        dest_percent;
    int        depend_percent;
    bit        ready_sources_only;
    int        barrier_percent;
    int        flush_per_mille;
    bit        garbage_payload;

    // directed group for the next cycle
    slot_t     directed_slot [$];
    bit        directed_flush;
    bit [9:0]  directed_flush_age;
    bit        directed_pending;
    slot_t     attempt_slot [$];
    bit        attempt_flush;
    bit [9:0]  attempt_flush_age;
    bit        attempt_always;

    // figures
    int        dispatch_to_issue_best;
    int        wakeup_loop_best;

    function bit op_live(bit [9:0] age, bit [31:0] serial);
      return rob[age].live && rob[age].serial == serial;
    endfunction

    // cycles from dispatch to the first issue of a micro-op, or -1 before it issues
    function int issue_span(bit [9:0] age, bit [31:0] serial);
      if (rob[age].serial != serial || !rob[age].issued_once) return -1;
      return int'(rob[age].issue_cycle) - int'(rob[age].dispatch_cycle);
    endfunction

    function void reset_tags();
      tag_free.delete();
      tag_parked.delete();
      tag_parked_cycle.delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_refs[tag] = 0;
        tag_avail[tag] = 1'b0;
        tag_used[tag] = 1'b0;
        tag_producer_load[tag] = 1'b0;
        tag_producer_issue[tag] = -1000;
        if (tag != 0) tag_free.push_back(tag);
      end
      tag_avail[0] = 1'b1;
      tag_used[0] = 1'b1;
      producer_age.delete();
      producer_serial.delete();
    endfunction

    // returns a free tag with one reference, or 0 when none is free
    function int take_tag();
      int tag;
      if (tag_free.size() == 0) return 0;
      tag = tag_free.pop_front();
      tag_refs[tag] = 1;
      tag_used[tag] = 1'b1;
      tag_avail[tag] = 1'b0;
      tag_producer_load[tag] = 1'b0;
      tag_producer_issue[tag] = -1000;
      return tag;
    endfunction

    function void add_ref(int tag);
      if (tag != 0) tag_refs[tag]++;
    endfunction

    // A released tag waits before reuse, so that a late broadcast of its last producer matches nothing new.
    function void drop_ref(int tag);
      if (tag == 0) return;
      tag_refs[tag]--;
      if (tag_refs[tag] < 0) fail($sformatf("bench: tag %0d released twice", tag));
      if (tag_refs[tag] == 0) begin
        tag_parked.push_back(tag);
        tag_parked_cycle.push_back(core_cycle);
      end
    endfunction

    function void unpark_tags();
      while (tag_parked.size() != 0 && core_cycle - tag_parked_cycle[0] >= 24) begin
        tag_used[tag_parked[0]] = 1'b0;
        tag_free.push_back(tag_parked[0]);
        void'(tag_parked.pop_front());
        void'(tag_parked_cycle.pop_front());
      end
    endfunction

    function void release_op(bit [9:0] age);
      if (rob[age].released) return;
      rob[age].released = 1'b1;
      if (rob[age].dest_valid) drop_ref(int'(rob[age].dest_tag));
      if (rob[age].src1_ref) drop_ref(int'(rob[age].src1_tag));
      if (rob[age].src2_ref) drop_ref(int'(rob[age].src2_tag));
    endfunction

    // a live producer whose tag can still be named, or -1
    function int pick_producer(bit avail_only);
      int pick;
      int tries;
      bit [9:0] age;
      while (producer_age.size() > 24) begin
        void'(producer_age.pop_front());
        void'(producer_serial.pop_front());
      end
      for (tries = 0; tries < 4; tries++) begin
        if (producer_age.size() == 0) return -1;
        pick = producer_age.size() - 1 - rng.below(producer_age.size());
        age = producer_age[pick];
        if (op_live(age, producer_serial[pick]) && !rob[age].released && rob[age].dest_valid
            && (!avail_only || tag_avail[rob[age].dest_tag])) return int'(age);
      end
      return -1;
    endfunction

    function void reset_rename();
      for (int age = 0; age < 1024; age++) rob[age] = '0;
      rob_head = '0;
      rob_count = 0;
      next_age = '0;
      rename_on = 1'b0;
      store_next = '0;
      live_stores = 0;
      stores_dispatched = 0;
      for (int queue = 0; queue < 8; queue++) begin
        credits[queue] = 0;
        credits_arriving[queue] = 0;
      end
      directed_slot.delete();
      directed_pending = 1'b0;
      directed_flush = 1'b0;
      reset_tags();
    endfunction

    // ages from the flush age on leave the program
    function void flush_program(bit [9:0] flush_age);
      int removed;
      bit [9:0] age;
      bit rolled;
      removed = int'(10'(next_age - flush_age));
      if (removed > rob_count) begin
        fail($sformatf("bench: flush age %0d outside the live window", flush_age));
        return;
      end
      rolled = 1'b0;
      for (int n = 0; n < removed; n++) begin
        age = flush_age + 10'(n);
        if (rob[age].store) begin
          live_stores--;
          stq_watch[rob[age].sptr] = 1'b1;
          if (!rolled) store_next = rob[age].sptr;
          rolled = 1'b1;
        end
        release_op(age);
        rob[age].live = 1'b0;
      end
      rob_count -= removed;
      next_age = flush_age;
    endfunction

    // puts a slot into program order; the slot gets its serial here
    function void enter_slot(inout slot_t slot, input bit [9:0] age);
      op_t op;
      serial_next++;
      slot.serial = serial_next;
      op = '0;
      op.serial = serial_next;
      op.live = 1'b1;
      op.queue = slot.queue;
      op.load = slot.load;
      op.store = slot.store;
      op.dest_valid = slot.dest_valid;
      op.dest_tag = slot.dest_tag;
      op.src1_tag = slot.src1_tag;
      op.src2_tag = slot.src2_tag;
      op.src1_ref = slot.src1_tag != 0;
      op.src2_ref = slot.src2_tag != 0;
      op.src1_wait = !slot.src1_ready;
      op.src2_wait = !slot.src2_ready;
      op.sptr = slot.sptr;
      op.dispatch_cycle = core_cycle;
      rob[age] = op;
      rob_count++;
      if (slot.store) begin
        live_stores++;
        stq_watch[slot.sptr] = 1'b0;
      end
      if (slot.dest_valid) begin
        tag_producer_load[slot.dest_tag] = slot.load;
        producer_age.push_back(age);
        producer_serial.push_back(serial_next);
      end
    endfunction

    // a slot with fresh tags and pointers, not yet in program order
    function slot_t make_slot(int queue, int kind, bit with_dest, int src1, int src2,
                                        bit barrier, int pointer);
      slot_t slot;
      slot = '0;
      slot.valid = 1'b1;
      slot.queue = 3'(queue);
      slot.uop[39:8] = rng.word();
      slot.uop[7:0] = 8'(rng.word());
      slot.load = kind == 1;
      slot.store = kind == 2;
      if (with_dest) begin
        slot.dest_tag = 8'(take_tag());
        slot.dest_valid = slot.dest_tag != 0;
      end else begin
        slot.dest_tag = 8'(rng.word());
      end
      slot.src1_tag = 8'(src1);
      slot.src2_tag = 8'(src2);
      add_ref(src1);
      add_ref(src2);
      slot.src1_ready = tag_avail[src1];
      slot.src2_ready = tag_avail[src2];
      if (kind == 2) begin
        slot.sptr = store_next;
        store_next++;
        stores_dispatched++;
      end else if (pointer >= 0) begin
        slot.sptr = 7'(pointer);
        slot.barrier = barrier && kind == 1;
      end else begin
        slot.sptr = 7'(rng.word());
      end
      return slot;
    endfunction

    // directed slot for the next cycle; returns its destination tag
    function int put_op(int queue, int kind, bit with_dest, int src1 = 0, int src2 = 0,
                                  bit barrier = 1'b0, int pointer = -1);
      slot_t slot;
      slot = make_slot(queue, kind, with_dest, src1, src2, barrier, pointer);
      if (with_dest && !slot.dest_valid) fail("bench: no free tag for a directed micro-op");
      directed_slot.push_back(slot);
      directed_pending = 1'b1;
      return slot.dest_valid ? int'(slot.dest_tag) : 0;
    endfunction

    function void put_flush(bit [9:0] flush_age);
      directed_flush = 1'b1;
      directed_flush_age = flush_age;
      directed_pending = 1'b1;
    endfunction

    // Rename sends a source that names no register ready, whatever its tag field holds.
    function void mark_unused(int source);
      slot_t slot;
      slot = directed_slot[directed_slot.size() - 1];
      if (source == 1) slot.src1_ready = 1'b1;
      else slot.src2_ready = 1'b1;
      directed_slot[directed_slot.size() - 1] = slot;
    endfunction

    function bit [39:0] last_uop();
      return directed_slot[directed_slot.size() - 1].uop;
    endfunction

    // age that the next directed slot will take
    function bit [9:0] coming_age();
      return (directed_flush ? directed_flush_age : next_age) + 10'(directed_slot.size());
    endfunction

    // directed load on a tag that rename gives out again; the tag is not ready until this load's own wake_
    function void put_load_on_tag(int queue, int tag);
      slot_t slot;
      slot = make_slot(queue, 1, 1'b0, 0, 0, 1'b0, -1);
      slot.dest_valid = 1'b1;
      slot.dest_tag = 8'(tag);
      add_ref(tag);
      tag_avail[tag] = 1'b0;
      directed_slot.push_back(slot);
      directed_pending = 1'b1;
    endfunction

    function bit [6:0] last_store_pointer(int back);
      return store_next - 7'd1 - 7'(back);
    endfunction

    function slot_t random_slot(int queue);
      int kind;
      bit with_dest;
      bit barrier;
      int pointer;
      int roll;
      int producer;
      int src [2];
      slot_t slot;
      roll = rng.below(100);
      if (roll < load_percent) kind = 1;
      else if (roll < load_percent + store_percent) kind = queue < 4 || live_stores >= 60 ? 1 : 2;
      else kind = 0;
      for (int n = 0; n < 2; n++) begin
        src[n] = 0;
        if (rng.chance(depend_percent)) begin
          producer = pick_producer(ready_sources_only);
          if (producer >= 0) src[n] = int'(rob[producer].dest_tag);
        end
      end
      with_dest = kind != 2 && rng.chance(dest_percent);
      barrier = rng.chance(barrier_percent) && stores_dispatched != 0;
      pointer = -1;
      if (kind == 1) pointer = int'(last_store_pointer(rng.below(6)));
      slot = make_slot(queue, kind, with_dest, src[0], src[1], barrier, pointer);
      return slot;
    endfunction

    // PIPES


    pipe_op_t     pipe_ops [$];
    wake_event_t  wake_queue [$];
    store_event_t resolve_queue [$];
    bit [6:0]     retire_queue [$];
    bit [6:0]     extra_resolve [$];
    bit [6:0]     extra_retire [$];
    bit           stq_watch [128];   // pointers of flushed stores, until a new store takes them
    bit [7:0]     cancel_sent [64];
    bit [7:0]     load_on_issue [64];
    bit           force_miss [256];
    int           forced_delay [256];

    int           miss_percent;
    int           hit_delay_low;
    int           hit_delay_high;
    int           miss_delay_low;
    int           miss_delay_high;
    int           resolve_delay_low;
    int           resolve_delay_high;
    int           noise_wake_percent;
    int           noise_cancel_percent;
    int           noise_stq_percent;
    int           fill_percent;
    int           loads_dropped;
    int           loads_missed;

    function void reset_pipes();
      pipe_ops.delete();
      wake_queue.delete();
      resolve_queue.delete();
      retire_queue.delete();
      extra_resolve.delete();
      extra_retire.delete();
      for (int pointer = 0; pointer < 128; pointer++) stq_watch[pointer] = 1'b0;
      for (int n = 0; n < 64; n++) begin
        cancel_sent[n] = '0;
        load_on_issue[n] = '0;
      end
      for (int tag = 0; tag < 256; tag++) begin
        force_miss[tag] = 1'b0;
        forced_delay[tag] = 0;
      end
    endfunction

    function void schedule_wake(int cycle, bit [31:0] serial, bit [9:0] age, int tag, bit gate);
      wake_event_t event_entry;
      event_entry.cycle = cycle;
      event_entry.serial = serial;
      event_entry.age = age;
      event_entry.tag = 8'(tag);
      event_entry.gate = gate;
      wake_queue.push_back(event_entry);
    endfunction

    function void wake_gate(int tag, int delay = 0);
      schedule_wake(core_cycle + delay, '0, '0, tag, 1'b1);
    endfunction

    // The outcome of an issue is settled three cycles later, when every cancel it depends on is known.
    function void settle(pipe_op_t record);
      bit dropped;
      bit miss;
      int delay;
      store_event_t store_entry;
      dropped = 1'b0;
      for (int age = 3; age <= 6; age++) begin
        for (int pipe = 0; pipe < 8; pipe++) begin
          if (record.mask[8 * (age - 3) + pipe]
              && cancel_sent[(int'(record.cycle) - age + 4 + 640) % 64][pipe]) dropped = 1'b1;
        end
      end
      if (!op_live(record.age, record.serial)) return;
      if (dropped) begin
        if (record.load) begin
          cancel_sent[core_cycle % 64][record.pipe] = 1'b1;
          loads_dropped++;
        end
        return;
      end
      if (record.load) begin
        miss = rng.chance(miss_percent);
        delay = rng.range(miss_delay_low, miss_delay_high);
        if (record.dest_valid && force_miss[record.dest_tag]) begin
          miss = 1'b1;
          delay = forced_delay[record.dest_tag];
          force_miss[record.dest_tag] = 1'b0;
        end
        if (miss) begin
          cancel_sent[core_cycle % 64][record.pipe] = 1'b1;
          loads_missed++;
          if (delay < 4) delay = 4;
        end else begin
          delay = rng.range(hit_delay_low, hit_delay_high);
        end
        if (record.dest_valid) begin
          schedule_wake(int'(record.cycle) + delay, record.serial, record.age, int'(record.dest_tag), 1'b0);
        end else begin
          rob[record.age].done = 1'b1;
        end
      end else if (record.store) begin
        store_entry.cycle = int'(record.cycle) + rng.range(resolve_delay_low, resolve_delay_high);
        store_entry.serial = record.serial;
        store_entry.age = record.age;
        store_entry.pointer = record.sptr;
        resolve_queue.push_back(store_entry);
      end else if (record.dest_valid) begin
        schedule_wake(int'(record.cycle) + rng.range(hit_delay_low, hit_delay_high), record.serial,
                      record.age, int'(record.dest_tag), 1'b0);
      end else begin
        rob[record.age].done = 1'b1;
      end
    endfunction

    // FILL BUS
    bit           fill_stage1_valid;
    bit           fill_stage2_valid;
    bit [551:0]   fill_stage1_data;
    bit [551:0]   fill_stage2_data;
    bit           fill_stage1_known;
    bit           fill_stage2_known;
    int           fill_ticks;
    bit           fill_force;
    bit           fill_hold_low;

    function bit [551:0] random_beat();
      bit [551:0] beat;
      for (int n = 0; n < 17; n++) beat[32 * n +: 32] = rng.word();
      beat[551:544] = 8'(rng.word());
      return beat;
    endfunction

    // CORE CYCLE
    bit        core_reset_hold;
    slot_t     cycle_slot [8];
    bit        cycle_flush;
    bit [9:0]  cycle_flush_age;
    bit [7:0]  cycle_wake_valid;
    bit [7:0]  cycle_wake_tag [8];
    bit [7:0]  cycle_cancel;
    bit [3:0]  cycle_resolve_valid;
    bit [6:0]  cycle_resolve_ptr [4];
    bit [1:0]  cycle_retire_valid;
    bit [6:0]  cycle_retire_ptr [2];
    bit        cycle_fill_valid;
    bit [551:0] cycle_fill_data;
    bit [7:0]  status_clear_pending;
    bit [7:0]  status_history [$];
    longint    certain_sum [16][$];
    longint    extra_sum [16][$];
    int        issued_in_window;
    int        dispatched_in_window;
    bit        window_open;
    int        window_cycles;
    longint    occupied_in_window [8];   // valid entries of each queue, summed over the window
    longint    unused_in_window [8];     // credits that rename held but did not use, summed over the window
    design_outputs_t last_out;

    function void compare_field(string name, int pipe, logic [63:0] got, bit [63:0] want);
      if (got !== 64'(want)) begin
        fail($sformatf("issue_%s[%0d] is %h, model %h (age %0d)", name, pipe, got, want,
                       model.issue[pipe].age));
      end
    endfunction

    function void check_outputs(design_outputs_t out);
      issue_t expected;
      for (int pipe = 0; pipe < 8 && model.issue_known; pipe++) begin
        expected = model.issue[pipe];
        if (out.issue_valid[pipe] !== expected.valid) begin
          fail($sformatf("issue_valid[%0d] is %b, model %b (model age %0d, design age %0d)", pipe,
                         out.issue_valid[pipe], expected.valid, expected.age, out.issue_age[10 * pipe +: 10]));
        end else if (expected.valid) begin
          compare_field("uop", pipe, 64'(out.issue_uop[40 * pipe +: 40]), 64'(expected.uop));
          compare_field("load", pipe, 64'(out.issue_load[pipe]), 64'(expected.load));
          compare_field("store", pipe, 64'(out.issue_store[pipe]), 64'(expected.store));
          compare_field("dest_valid", pipe, 64'(out.issue_dest_valid[pipe]), 64'(expected.dest_valid));
          compare_field("dest_tag", pipe, 64'(out.issue_dest_tag[8 * pipe +: 8]), 64'(expected.dest_tag));
          compare_field("src1_tag", pipe, 64'(out.issue_src1_tag[8 * pipe +: 8]), 64'(expected.src1_tag));
          compare_field("src2_tag", pipe, 64'(out.issue_src2_tag[8 * pipe +: 8]), 64'(expected.src2_tag));
          compare_field("sptr", pipe, 64'(out.issue_sptr[7 * pipe +: 7]), 64'(expected.sptr));
          compare_field("age", pipe, 64'(out.issue_age[10 * pipe +: 10]), 64'(expected.age));
          compare_field("mask", pipe, 64'(out.issue_mask[32 * pipe +: 32]), 64'(expected.mask));
        end
      end
      for (int queue = 0; queue < 8 && model.credit_known; queue++) begin
        if (out.credit_count[6 * queue +: 6] !== 6'(model.credit[queue])) begin
          fail($sformatf("credit_count[%0d] is %0d, model %0d", queue, out.credit_count[6 * queue +: 6],
                         model.credit[queue]));
        end
      end
      if (fill_ticks >= 1 && out.fill_out_valid !== fill_stage2_valid) begin
        fail($sformatf("fill_out_valid is %b, expected %b", out.fill_out_valid, fill_stage2_valid));
      end
      if (fill_stage2_known && out.fill_out_data !== fill_stage2_data) begin
        fail("fill_out_data differs from the last beat through both stages");
      end
    endfunction

    function void learn_depth(design_outputs_t out);
      int value;
      value = int'(out.credit_count[5:0]);
      for (int queue = 0; queue < 8; queue++) begin
        if (out.credit_count[6 * queue +: 6] !== 6'(value)) begin
          fail($sformatf("start-up credits differ between queues: %h", out.credit_count));
        end
      end
      if (value < 16 || value > 32) fail($sformatf("start-up credits %0d outside DEPTH 16..32", value));
      depth = value;
      model.depth = value;
      for (int queue = 0; queue < 8; queue++) model.credit[queue] = value;
      $display("DEPTH %0d learnt from the start-up credits in cycle %0d", value, core_cycle);
    endfunction

    function void observe_outputs();
      pipe_op_t record;
      issue_t   out;
      bit [9:0] age;
      int       span;
      if (model.since_reset == 4 && !core_reset_hold) begin
        rename_on = 1'b1;
        startups++;
        for (int queue = 0; queue < 8; queue++) begin
          sent_epoch[queue] = 0;
          returned_epoch[queue] = 0;
        end
      end
      for (int queue = 0; queue < 8; queue++) begin
        credits_arriving[queue] = model.credit[queue];
        returned_total[queue] += longint'(model.credit[queue]);
        returned_epoch[queue] += longint'(model.credit[queue]);
      end
      for (int pipe = 0; pipe < 8; pipe++) begin
        out = model.issue[pipe];
        load_on_issue[core_cycle % 64][pipe] = out.valid && out.load;
        if (window_open && out.valid) issued_in_window++;
        if (out.valid) begin
          record.cycle = core_cycle;
          record.serial = out.serial;
          record.age = out.age;
          record.pipe = 3'(pipe);
          record.load = out.load;
          record.store = out.store;
          record.dest_valid = out.dest_valid;
          record.dest_tag = out.dest_tag;
          record.mask = out.mask;
          record.sptr = out.sptr;
          pipe_ops.push_back(record);
          age = out.age;
          if (op_live(age, out.serial)) begin
            if (!rob[age].issued_once) begin
              span = core_cycle - int'(rob[age].dispatch_cycle);
              if (span < dispatch_to_issue_best) dispatch_to_issue_best = span;
              rob[age].issued_once = 1'b1;
              rob[age].issue_cycle = core_cycle;
            end
            if (rob[age].src1_wait && tag_producer_load[rob[age].src1_tag]) begin
              span = core_cycle - tag_producer_issue[rob[age].src1_tag];
              if (span > 0 && span < wakeup_loop_best) wakeup_loop_best = span;
            end
            if (rob[age].src2_wait && tag_producer_load[rob[age].src2_tag]) begin
              span = core_cycle - tag_producer_issue[rob[age].src2_tag];
              if (span > 0 && span < wakeup_loop_best) wakeup_loop_best = span;
            end
            if (rob[age].dest_valid) tag_producer_issue[rob[age].dest_tag] = core_cycle;
          end
        end
      end
      if (window_open) begin
        window_cycles++;
        for (int tile = 0; tile < 8; tile++) occupied_in_window[tile] += longint'(model.occupancy(tile));
      end
    endfunction

    function void maybe_release(bit [9:0] age);
      if (rob[age].left && rob[age].done) release_op(age);
    endfunction

    function void settle_pipes();
      cancel_sent[core_cycle % 64] = '0;
      while (pipe_ops.size() != 0 && int'(pipe_ops[0].cycle) <= core_cycle - 3) begin
        settle(pipe_ops.pop_front());
      end
    endfunction

    // The count of entries that left in the cycle before the reset still comes, in its second cycle.
    function void env_core_reset();
      if (rename_on || rob_count != 0) begin
        for (int queue = 0; queue < 8; queue++) begin
          lost_at_reset[queue] += sent_epoch[queue] + longint'(depth) - returned_epoch[queue]
                                  - longint'(model.credit_stage[queue]);
          sent_epoch[queue] = 0;
          returned_epoch[queue] = 0;
        end
      end
      reset_rename();
      reset_pipes();
      reset_registers();
      attempt_slot.delete();
      attempt_flush = 1'b0;
    endfunction

    function void accept_credits();
      for (int queue = 0; queue < 8; queue++) begin
        credits[queue] += credits_arriving[queue];
        credits_arriving[queue] = 0;
      end
    endfunction

    function void count_sent(int queue);
      credits[queue]--;
      sent_total[queue]++;
      sent_epoch[queue]++;
      if (credits[queue] < 0 && !breach_allowed) fail($sformatf("bench: queue %0d sent without credit", queue));
    endfunction

    function void build_auto();
      int used [8];
      int candidates [$];
      int filled;
      int queue;
      bit [9:0] flush_age;
      slot_t slot;
      if (rng.chance(idle_percent)) return;
      if (flush_per_mille > 0 && rob_count > 0 && rng.chance_per_mille(flush_per_mille)) begin
        flush_age = rob_head + 10'(rng.below(rob_count + 1));
        flush_program(flush_age);
        cycle_flush = 1'b1;
        cycle_flush_age = flush_age;
      end
      for (int n = 0; n < 8; n++) used[n] = 0;
      filled = 0;
      for (int position = 0; position < 8 && filled < dispatch_rate; position++) begin
        if (rob_count >= 511) break;
        if (one_per_queue) begin
          queue = position;
          if (!dispatch_queues[queue] || credits[queue] <= 0) continue;
        end else begin
          candidates.delete();
          for (int n = 0; n < 8; n++) begin
            if (dispatch_queues[n] && credits[n] > 0 && used[n] < 2) candidates.push_back(n);
          end
          if (candidates.size() == 0) break;
          queue = candidates[rng.below(candidates.size())];
        end
        slot = random_slot(queue);
        enter_slot(slot, next_age);
        next_age++;
        used[queue]++;
        count_sent(queue);
        cycle_slot[one_per_queue ? position : filled] = slot;
        filled++;
      end
    endfunction

    function void build_dispatch();
      slot_t slot;
      int    per_queue [8];
      for (int n = 0; n < 8; n++) cycle_slot[n] = '0;
      cycle_flush = 1'b0;
      cycle_flush_age = '0;
      if (garbage_payload) begin
        for (int n = 0; n < 8; n++) begin
          cycle_slot[n].queue = 3'(rng.word());
          cycle_slot[n].uop[39:8] = rng.word();
          cycle_slot[n].uop[7:0] = 8'(rng.word());
          {cycle_slot[n].load, cycle_slot[n].store, cycle_slot[n].dest_valid} = 3'(rng.word());
          {cycle_slot[n].dest_tag, cycle_slot[n].src1_tag, cycle_slot[n].src2_tag} = 24'(rng.word());
          {cycle_slot[n].src1_ready, cycle_slot[n].src2_ready, cycle_slot[n].barrier} = 3'(rng.word());
          cycle_slot[n].sptr = 7'(rng.word());
        end
        cycle_flush_age = 10'(rng.word());
      end
      if (!rename_on) begin
        if (attempt_always) attempt_dispatch();
        for (int n = 0; n < attempt_slot.size() && n < 8; n++) cycle_slot[n] = attempt_slot[n];
        cycle_flush = attempt_flush;
        if (attempt_flush) cycle_flush_age = attempt_flush_age;
        attempt_slot.delete();
        attempt_flush = 1'b0;
        return;
      end
      if (credit_same_cycle) accept_credits();
      if (directed_pending) begin
        if (directed_slot.size() > 8) fail("bench: more than eight directed slots");
        if (rob_count + directed_slot.size() > 511) fail("bench: directed group over the live limit");
        if (directed_flush) begin
          flush_program(directed_flush_age);
          cycle_flush = 1'b1;
          cycle_flush_age = directed_flush_age;
        end
        for (int n = 0; n < directed_slot.size() && n < 8; n++) begin
          slot = directed_slot[n];
          enter_slot(slot, next_age);
          next_age++;
          count_sent(int'(slot.queue));
          cycle_slot[n] = slot;
        end
        directed_slot.delete();
        directed_pending = 1'b0;
        directed_flush = 1'b0;
      end else if (auto_dispatch) begin
        build_auto();
      end
      if (window_open) begin
        for (int queue = 0; queue < 8; queue++) unused_in_window[queue] += longint'(credits[queue]);
      end
      if (!credit_same_cycle) accept_credits();
      for (int queue = 0; queue < 8; queue++) per_queue[queue] = 0;
      for (int n = 0; n < 8; n++) if (cycle_slot[n].valid) per_queue[cycle_slot[n].queue]++;
      if (window_open) dispatched_in_window += per_queue.sum();
      for (int queue = 0; queue < 8; queue++) begin
        if (per_queue[queue] > 2 && !breach_allowed) fail($sformatf("bench: %0d slots to queue %0d", per_queue[queue], queue));
      end
    endfunction

    function void build_edges();
      wake_event_t  waiting [$];
      store_event_t pending [$];
      int           lane;
      int           tag;
      bit [9:0]     age;

      // wakeup lanes
      cycle_wake_valid = '0;
      for (int n = 0; n < 8; n++) begin
        cycle_wake_tag[n] = '0;
        if (garbage_payload) cycle_wake_tag[n] = 8'(rng.word());
      end
      lane = 0;
      foreach (wake_queue[n]) begin
        if (int'(wake_queue[n].cycle) <= core_cycle && lane < 8) begin
          if (wake_queue[n].gate) begin
            cycle_wake_valid[lane] = 1'b1;
            cycle_wake_tag[lane] = wake_queue[n].tag;
            tag_avail[wake_queue[n].tag] = 1'b1;
            drop_ref(int'(wake_queue[n].tag));
            lane++;
          end else if (op_live(wake_queue[n].age, wake_queue[n].serial)) begin
            cycle_wake_valid[lane] = 1'b1;
            cycle_wake_tag[lane] = wake_queue[n].tag;
            tag_avail[wake_queue[n].tag] = 1'b1;
            age = wake_queue[n].age;
            rob[age].done = 1'b1;
            maybe_release(age);
            lane++;
          end
        end else begin
          waiting.push_back(wake_queue[n]);
        end
      end
      wake_queue = waiting;
      for (int n = lane; n < 8; n++) begin
        if (rng.chance(noise_wake_percent)) begin
          tag = rng.range(1, 255);
          if (!tag_used[tag]) begin
            cycle_wake_valid[n] = 1'b1;
            cycle_wake_tag[n] = 8'(tag);
          end
        end
      end

      // cancels
      for (int pipe = 0; pipe < 8; pipe++) begin
        if (!load_on_issue[(core_cycle - 3 + 640) % 64][pipe] && rng.chance(noise_cancel_percent)) begin
          cancel_sent[core_cycle % 64][pipe] = 1'b1;
        end
      end
      cycle_cancel = cancel_sent[core_cycle % 64];

      // store events
      cycle_resolve_valid = '0;
      cycle_retire_valid = '0;
      for (int n = 0; n < 4; n++) begin
        cycle_resolve_ptr[n] = '0;
        if (garbage_payload) cycle_resolve_ptr[n] = 7'(rng.word());
      end
      for (int n = 0; n < 2; n++) begin
        cycle_retire_ptr[n] = '0;
        if (garbage_payload) cycle_retire_ptr[n] = 7'(rng.word());
      end
      lane = 0;
      while (extra_resolve.size() != 0 && lane < 4) begin
        cycle_resolve_valid[lane] = 1'b1;
        cycle_resolve_ptr[lane] = extra_resolve.pop_front();
        lane++;
      end
      foreach (resolve_queue[n]) begin
        if (int'(resolve_queue[n].cycle) <= core_cycle && lane < 4) begin
          if (op_live(resolve_queue[n].age, resolve_queue[n].serial)) begin
            cycle_resolve_valid[lane] = 1'b1;
            cycle_resolve_ptr[lane] = resolve_queue[n].pointer;
            age = resolve_queue[n].age;
            rob[age].done = 1'b1;
            maybe_release(age);
            lane++;
          end
        end else begin
          pending.push_back(resolve_queue[n]);
        end
      end
      resolve_queue = pending;
      for (int n = 0; n < lane; n++) begin
        if (stq_watch[cycle_resolve_ptr[n]]) fail($sformatf("bench: resolve event on %h, a flushed store", cycle_resolve_ptr[n]));
      end
      for (int n = lane; n < 4; n++) begin
        if (rng.chance(noise_stq_percent)) begin
          cycle_resolve_valid[n] = 1'b1;
          cycle_resolve_ptr[n] = 7'(rng.word());
        end
      end
      lane = 0;
      while (extra_retire.size() != 0 && lane < 2) begin
        cycle_retire_valid[lane] = 1'b1;
        cycle_retire_ptr[lane] = extra_retire.pop_front();
        lane++;
      end
      while (retire_queue.size() != 0 && lane < 2) begin
        cycle_retire_valid[lane] = 1'b1;
        cycle_retire_ptr[lane] = retire_queue.pop_front();
        lane++;
      end
      for (int n = 0; n < lane; n++) begin
        if (stq_watch[cycle_retire_ptr[n]]) fail($sformatf("bench: retire event on %h, a flushed store", cycle_retire_ptr[n]));
      end
      for (int n = lane; n < 2; n++) begin
        if (rng.chance(noise_stq_percent)) begin
          cycle_retire_valid[n] = 1'b1;
          cycle_retire_ptr[n] = 7'(rng.word());
        end
      end

      // fill bus
      cycle_fill_valid = fill_force || (!fill_hold_low && rng.chance(fill_percent));
      fill_force = 1'b0;
      // Draws stay in plain branches, because one simulator evaluates both arms of a wide conditional.
      cycle_fill_data = fill_stage1_data;
      if (cycle_fill_valid || garbage_payload) cycle_fill_data = random_beat();
    endfunction

    function void step_model();
      model.in_reset_n = !core_reset_hold;
      for (int n = 0; n < 8; n++) begin
        model.in_slot[n] = cycle_slot[n].valid ? cycle_slot[n] : slot_t'(0);
        model.in_wake_tag[n] = cycle_wake_tag[n];
      end
      model.in_flush = cycle_flush;
      model.in_flush_age = cycle_flush_age;
      model.in_wake_valid = cycle_wake_valid;
      model.in_cancel = cycle_cancel;
      model.in_resolve_valid = cycle_resolve_valid;
      for (int n = 0; n < 4; n++) model.in_resolve_ptr[n] = cycle_resolve_ptr[n];
      model.in_retire_valid = cycle_retire_valid;
      for (int n = 0; n < 2; n++) model.in_retire_ptr[n] = cycle_retire_ptr[n];
      model.in_status_clear = status_clear_pending;
      status_clear_pending = '0;
      model.step();

      // fill stages
      fill_stage2_valid = fill_stage1_valid;
      if (fill_stage1_valid) begin
        fill_stage2_data = fill_stage1_data;
        fill_stage2_known = fill_stage1_known;
      end
      fill_stage1_valid = cycle_fill_valid;
      if (cycle_fill_valid) begin
        fill_stage1_data = cycle_fill_data;
        fill_stage1_known = 1'b1;
      end
      fill_ticks++;
    endfunction

    function void after_step();
      bit [41:0] item;
      bit [9:0]  age;
      foreach (model.left_serial[n]) begin
        item = model.left_serial[n];
        age = item[41:32];
        if (op_live(age, item[31:0])) begin
          rob[age].left = 1'b1;
          maybe_release(age);
        end
      end
      foreach (model.dropped_serial[n]) begin
        item = model.dropped_serial[n];
        age = item[41:32];
        if (op_live(age, item[31:0])) begin
          rob[age].left = 1'b1;
          rob[age].done = 1'b1;
          maybe_release(age);
        end
      end
      foreach (model.removed_serial[n]) begin
        item = model.removed_serial[n];
        age = item[41:32];
        if (op_live(age, item[31:0])) fail($sformatf("bench: flush removed live age %0d", age));
      end
      while (rob_count > 0 && rob[rob_head].left && rob[rob_head].done) begin
        if (rob[rob_head].store) begin
          retire_queue.push_back(rob[rob_head].sptr);
          live_stores--;
        end
        release_op(rob_head);
        rob[rob_head].live = 1'b0;
        rob_head++;
        rob_count--;
      end
      unpark_tags();
      if (rob_count >= 512) fail($sformatf("%0d memory micro-ops live", rob_count));
      if (model.widest_span >= 512) fail($sformatf("queued age span %0d", model.widest_span));
      if (!breach_allowed && model.status != 0) fail($sformatf("contract breach flagged: %b", model.status));
      for (int n = 0; n < 16; n++) begin
        certain_sum[n].push_back(certain_sum[n][certain_sum[n].size() - 1] + longint'(model.event_count[n]));
        extra_sum[n].push_back(extra_sum[n][extra_sum[n].size() - 1] + longint'(model.event_extra[n]));
      end
    endfunction

    // REGISTER MODEL
    // A counter is known exactly, or counts from a start cycle known within a window.

    int        counter_mode [16];
    longint    counter_base [16];
    longint    counter_spread [16];   // base known within base..base+spread
    int        counter_from_low [16];
    int        counter_from_high [16];
    int        counter_to_low [16];
    int        counter_to_high [16];
    bit [15:0] count_enable;

    function void reset_registers();
      for (int n = 0; n < 16; n++) begin
        counter_mode[n] = COUNTER_EXACT;
        counter_base[n] = 0;
        counter_spread[n] = 0;
      end
      count_enable = '0;
    endfunction

    function longint sum_at(int counter, int cycle, bit extra);
      int last;
      last = certain_sum[counter].size() - 1;
      if (cycle < 0) cycle = 0;
      if (cycle > last) cycle = last;
      return extra ? extra_sum[counter][cycle] : certain_sum[counter][cycle];
    endfunction

    function bit counter_fits(int counter, int from_low, int from_high, int to_low, int to_high,
                                        longint value);
      longint low;
      longint high;
      for (int from = from_low; from <= from_high; from++) begin
        for (int to = (to_low > from ? to_low : from); to <= to_high; to++) begin
          low = counter_base[counter] + sum_at(counter, to, 0) - sum_at(counter, from, 0);
          high = low + sum_at(counter, to, 1) - sum_at(counter, from, 1) + counter_spread[counter];
          if (value >= low && value <= high) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_register(bit [11:0] address, bit [31:0] value, int start, int finish);
      int  counter;
      bit  found;
      int  low;
      int  high;
      low = start - 3;
      high = finish + 3;
      if (address < ADDRESS_COUNT_HI) begin
        counter = int'(address[5:2]);
        case (counter_mode[counter])
          COUNTER_EXACT: found = longint'(value) >= counter_base[counter]
                                 && longint'(value) <= counter_base[counter] + counter_spread[counter];
          COUNTER_RUNNING: found = counter_fits(counter, counter_from_low[counter], counter_from_high[counter],
                                                low, high, longint'(value));
          default: begin
            found = counter_fits(counter, counter_from_low[counter], counter_from_high[counter],
                                 counter_to_low[counter], counter_to_high[counter], longint'(value));
            if (found) begin
              counter_mode[counter] = COUNTER_EXACT;
              counter_base[counter] = longint'(value);
              counter_spread[counter] = 0;
            end
          end
        endcase
        if (!found) begin
          fail($sformatf("AHB: COUNT_LO[%0d] read %0d, outside the model's range (base %0d, mode %0d, cycles %0d..%0d)",
                         counter, value, counter_base[counter], counter_mode[counter], start, finish));
        end
        return;
      end
      case (address)
        ADDRESS_COUNT_EN: found = value == {16'b0, count_enable};
        ADDRESS_STATUS: begin
          found = 1'b0;
          for (int cycle = start; cycle <= finish && cycle < status_history.size(); cycle++) begin
            if (value == {24'b0, status_history[cycle]}) found = 1'b1;
          end
        end
        ADDRESS_CONFIG: found = value == 32'(depth);
        default: found = value == 32'b0;
      endcase
      if (!found) fail($sformatf("AHB: read of %h gave %h", address, value));
    endfunction

    // A counter enabled again before it was read keeps the range of its frozen value as its base.
    function void frozen_range(int counter);
      longint low;
      longint high;
      longint least;
      longint most;
      least = -1;
      most = -1;
      for (int from = counter_from_low[counter]; from <= counter_from_high[counter]; from++) begin
        for (int to = (counter_to_low[counter] > from ? counter_to_low[counter] : from); to <= counter_to_high[counter]; to++) begin
          low = counter_base[counter] + sum_at(counter, to, 0) - sum_at(counter, from, 0);
          high = low + sum_at(counter, to, 1) - sum_at(counter, from, 1) + counter_spread[counter];
          if (least < 0 || low < least) least = low;
          if (most < 0 || high > most) most = high;
        end
      end
      counter_base[counter] = least;
      counter_spread[counter] = most - least;
    endfunction

    function void apply_enable(bit [15:0] enable, int low, int high);
      for (int n = 0; n < 16; n++) begin
        if (enable[n] && !count_enable[n]) begin
          if (counter_mode[n] == COUNTER_FROZEN) frozen_range(n);
          counter_mode[n] = COUNTER_RUNNING;
          counter_from_low[n] = low;
          counter_from_high[n] = high;
        end else if (!enable[n] && count_enable[n]) begin
          counter_mode[n] = COUNTER_FROZEN;
          counter_to_low[n] = low;
          counter_to_high[n] = high;
        end
      end
      count_enable = enable;
    endfunction

    function void apply_write(bit [11:0] address, bit [31:0] value, int start, int finish);
      int low;
      int high;
      low = start - 3;
      high = finish + 3;
      case (address)
        ADDRESS_COUNT_EN: apply_enable(value[15:0], low, high);
        ADDRESS_COUNT_CLEAR: begin
          for (int n = 0; n < 16; n++) begin
            if (value[n]) begin
              counter_base[n] = 0;
              counter_spread[n] = 0;
              if (count_enable[n]) begin
                counter_mode[n] = COUNTER_RUNNING;
                counter_from_low[n] = low;
                counter_from_high[n] = high;
              end else begin
                counter_mode[n] = COUNTER_EXACT;
              end
            end
          end
        end
        ADDRESS_STATUS: status_clear_pending = status_clear_pending | value[7:0];
        default: ;
      endcase
    endfunction

    // PROFILES
    function void quiet_profile();
      auto_dispatch = 1'b0;
      one_per_queue = 1'b0;
      dispatch_rate = 8;
      dispatch_queues = 8'hFF;
      idle_percent = 0;
      load_percent = 55;
      store_percent = 30;
      dest_percent = 85;
      depend_percent = 30;
      ready_sources_only = 1'b0;
      barrier_percent = 10;
      flush_per_mille = 0;
      garbage_payload = 1'b0;
      credit_same_cycle = 1'b0;
      miss_percent = 0;
      hit_delay_low = 3;
      hit_delay_high = 5;
      miss_delay_low = 8;
      miss_delay_high = 20;
      resolve_delay_low = 3;
      resolve_delay_high = 8;
      noise_wake_percent = 0;
      noise_cancel_percent = 0;
      noise_stq_percent = 0;
      fill_percent = 30;
      fill_hold_low = 1'b0;
    endfunction

    function void traffic_profile();
      auto_dispatch = 1'b1;
      dispatch_rate = 6;
      idle_percent = 10;
      load_percent = 55;
      store_percent = 30;
      dest_percent = 85;
      depend_percent = 40;
      barrier_percent = 20;
      flush_per_mille = 5;
      garbage_payload = 1'b1;
      miss_percent = 20;
      miss_delay_low = 4;
      miss_delay_high = 16;
      noise_cancel_percent = 10;
      fill_percent = 40;
    endfunction

    function void random_profile();
      auto_dispatch = 1'b1;
      one_per_queue = 1'b0;
      dispatch_rate = rng.range(1, 8);
      dispatch_queues = 8'hFF;
      if (!rng.chance(80)) dispatch_queues = 8'(rng.word()) | 8'h01;
      idle_percent = rng.range(0, 40);
      load_percent = rng.range(30, 70);
      store_percent = rng.range(10, 40);
      dest_percent = rng.range(60, 95);
      depend_percent = rng.range(0, 70);
      ready_sources_only = rng.chance(10);
      barrier_percent = rng.range(0, 40);
      flush_per_mille = rng.range(0, 15);
      garbage_payload = rng.chance(50);
      credit_same_cycle = rng.chance(50);
      miss_percent = rng.range(0, 40);
      hit_delay_low = 3;
      hit_delay_high = rng.range(3, 6);
      miss_delay_low = 4;
      miss_delay_high = rng.range(6, 25);
      resolve_delay_low = 3;
      resolve_delay_high = rng.range(4, 20);
      noise_cancel_percent = rng.range(0, 20);
      fill_percent = rng.range(0, 80);
    endfunction

    // RUN STEPS
    function void require_seen(int what, string name);
      if (model.seen[what] == 0) fail($sformatf("bench: the run never reached the case '%s'", name));
    endfunction

    // per-cycle means over the power window, in one line for scripts
    function void report_window();
      string occupancy;
      string unused;
      real   cycles;
      cycles = window_cycles > 0 ? real'(window_cycles) : 1.0;
      occupancy = "";
      unused = "";
      for (int queue = 0; queue < 8; queue++) begin
        occupancy = {occupancy, queue == 0 ? "" : ",", $sformatf("%0.2f", real'(occupied_in_window[queue]) / cycles)};
        unused = {unused, queue == 0 ? "" : ",", $sformatf("%0.2f", real'(unused_in_window[queue]) / cycles)};
      end
      $display("WINDOW cycles=%0d depth=%0d dispatch_per_cycle=%0.3f issue_per_cycle=%0.3f occupancy=%s unused_credits=%s",
               window_cycles, depth, real'(dispatched_in_window) / cycles, real'(issued_in_window) / cycles, occupancy,
               unused);
    endfunction

    function bit settled();
      return model.empty() && rob_count == 0 && wake_queue.size() == 0 && resolve_queue.size() == 0
             && pipe_ops.size() == 0 && retire_queue.size() == 0 && !directed_pending;
    endfunction

    // Eight loads and a flush that would remove every queued micro-op, none of which the block may take.
    function void attempt_dispatch();
      slot_t slot;
      attempt_slot.delete();
      attempt_flush = 1'b1;
      attempt_flush_age = model.age_counter - 10'd400;
      for (int n = 0; n < 8; n++) begin
        slot = '0;
        slot.valid = 1'b1;
        slot.queue = 3'(rng.word());
        slot.uop[39:8] = rng.word();
        slot.uop[7:0] = 8'(rng.word());
        slot.load = 1'b1;
        slot.dest_valid = 1'b1;
        slot.dest_tag = 8'(rng.word());
        slot.src1_ready = 1'b1;
        slot.src2_ready = 1'b1;
        attempt_slot.push_back(slot);
      end
    endfunction

    function int workload_kind(int queue);
      if (queue < 4) return 1;
      return rng.chance(60) ? 1 : 2;
    endfunction

    // CYCLE SEQUENCE
    function void begin_cycle(design_outputs_t out);
      core_cycle++;
      if (core_cycle > cycle_limit) fail("watchdog: cycle limit reached");
      if (model.depth == 0 && model.since_reset == 4 && !core_reset_hold) learn_depth(out);
      if (checks_on) check_outputs(out);
      last_out = out;
      status_history.push_back(model.status);
      observe_outputs();
      settle_pipes();
      if (core_reset_hold) env_core_reset();
      build_dispatch();
      build_edges();
    endfunction

    function void end_cycle();
      step_model();
      after_step();
    endfunction

    function new(longint seed);
      rng = new(seed);
      model = new();
      core_cycle = 0;
      cycle_limit = 40000;
      checks_on = 1'b0;
      mismatches = 0;
      failed = 1'b0;
      breach_allowed = 1'b0;
      attempt_flush = 1'b0;
      attempt_flush_age = '0;
      attempt_always = 1'b0;
      depth = 0;
      startups = 0;
      serial_next = '0;
      dispatch_to_issue_best = 1000;
      wakeup_loop_best = 1000;
      loads_dropped = 0;
      loads_missed = 0;
      window_open = 1'b0;
      issued_in_window = 0;
      dispatched_in_window = 0;
      window_cycles = 0;
      for (int tile = 0; tile < 8; tile++) begin
        occupied_in_window[tile] = 0;
        unused_in_window[tile] = 0;
      end
      status_clear_pending = '0;
      status_history.push_back('0);
      for (int n = 0; n < 16; n++) begin
        certain_sum[n].push_back(0);
        certain_sum[n].push_back(0);
        extra_sum[n].push_back(0);
        extra_sum[n].push_back(0);
      end
      for (int queue = 0; queue < 8; queue++) begin
        sent_total[queue] = 0;
        returned_total[queue] = 0;
        sent_epoch[queue] = 0;
        returned_epoch[queue] = 0;
        lost_at_reset[queue] = 0;
      end
      fill_stage1_valid = 1'b0;
      fill_stage2_valid = 1'b0;
      fill_stage1_data = '0;
      fill_stage2_data = '0;
      fill_stage1_known = 1'b0;
      fill_stage2_known = 1'b0;
      fill_ticks = 0;
      fill_force = 1'b0;
      quiet_profile();
      reset_rename();
      reset_pipes();
      reset_registers();
      core_reset_hold = 1'b1;
      for (int n = 0; n < 8; n++) begin
        cycle_slot[n] = '0;
        cycle_wake_tag[n] = '0;
      end
      cycle_flush = 1'b0;
      cycle_flush_age = '0;
      cycle_wake_valid = '0;
      cycle_cancel = '0;
      cycle_resolve_valid = '0;
      cycle_retire_valid = '0;
      for (int n = 0; n < 4; n++) cycle_resolve_ptr[n] = '0;
      for (int n = 0; n < 2; n++) cycle_retire_ptr[n] = '0;
      cycle_fill_valid = 1'b0;
      cycle_fill_data = '0;
    endfunction
  endclass

endpackage
