const
  QUEUES : 2;                   -- queue 0 serves a load pipe, queue 1 a load/store pipe
  DEPTH : 2;
  TAGS : 2;
  WINDOW : 3;                   -- micro-ops between dispatch and retire
  AGES : 8;                     -- WINDOW stays below AGES / 2
  GROUP : 2;                    -- slots in one dispatch group
  RECORDS : 1;                  -- micro-ops in flight in one pipe
  FLUSH_SLOT_FIX : true;        -- slots that come with a flush capture no grant broadcast

type
  queue_t : 0..QUEUES-1;
  entry_t : 0..DEPTH-1;
  slot_t : 0..GROUP-1;
  record_t : 0..RECORDS-1;
  tag_t : scalarset(TAGS);
  choice_t : 1..3;              -- load to queue 0, load to queue 1, store
  age_t : 0..AGES-1;
  wrap_t : scalarset(2);        -- both values of the wrap bit behave alike
  credit_t : 0..DEPTH;
  fill_t : 0..WINDOW;
  kind_t : enum { LOAD, STORE };

  -- speculative dependence: one bit for each micro-op in flight in a pipe
  shadow_t : array [queue_t] of array [record_t] of boolean;

  -- what rename sent; the age tag names the micro-op
  uop_r : record
    kind : kind_t;
    queue : queue_t;
    dest : tag_t;
    has_src : boolean;
    src : tag_t;
    barrier : boolean;
    sptr : wrap_t;              -- own pointer of a store, barrier pointer of a load
    done : boolean;
    missing : boolean;          -- missed load whose data has not returned
  end;

  slot_r : record
    valid : boolean;
    age : age_t;
    ready : boolean;
    shadow : shadow_t;
  end;

  entry_r : record
    valid : boolean;
    flushed : boolean;          -- rename has flushed it, the block has not yet
    issued : boolean;
    kind : kind_t;
    dest : tag_t;
    has_src : boolean;
    src : tag_t;
    ready : boolean;
    shadow : shadow_t;
    barrier : boolean;
    sptr : wrap_t;
    age : age_t;
  end;

  record_r : record
    valid : boolean;
    flushed : boolean;
    age : age_t;
    kind : kind_t;
    dest : tag_t;
    has_src : boolean;
    src : tag_t;
    shadow : shadow_t;          -- issue mask
    doomed : boolean;
  end;

var
  -- RENAME
  uops : array [0..WINDOW-1] of uop_r;   -- by position, oldest first
  window_fill : fill_t;
  next_age : age_t;             -- rename's own count of the block's age tags
  credits : array [queue_t] of credit_t;
  data_valid : array [tag_t] of boolean;
  next_wrap : wrap_t;

  -- DISPATCH REGISTER
  group_open : boolean;
  forming : boolean;             -- rename is still adding slots
  group_slots : array [slot_t] of slot_r;
  group_flush : boolean;
  group_flush_age : age_t;

  -- BLOCK
  entries : array [queue_t] of array [entry_t] of entry_r;
  older : array [queue_t] of array [entry_t] of array [entry_t] of boolean;
  age_counter : age_t;
  table_pending : boolean;
  table_wrap : wrap_t;
  table_age : age_t;

  -- PIPES
  records : array [queue_t] of array [record_t] of record_r;


-- COMMON FUNCTIONS

function younger_or_same(a : age_t; f : age_t) : boolean;
begin
  return ((a + AGES - f) % AGES) < AGES / 2;
end;

function oldest_age() : age_t;
begin
  return (next_age + AGES - window_fill) % AGES;
end;

-- position of a live micro-op in rename's window, WINDOW if it is not live
function position(a : age_t) : fill_t;
var p : 0..AGES-1;
begin
  p := (a + AGES - oldest_age()) % AGES;
  if p < window_fill then return p; endif;
  return WINDOW;
end;

function live(a : age_t) : boolean;
begin
  return position(a) < WINDOW;
end;

function window_age(p : fill_t) : age_t;
begin
  return (oldest_age() + p) % AGES;
end;

function shadow_empty(s : shadow_t) : boolean;
begin
  for q : queue_t do
    for r : record_t do
      if s[q][r] then return false; endif;
    end;
  end;
  return true;
end;

function shadow_within(inner : shadow_t; outer : shadow_t) : boolean;
begin
  for q : queue_t do
    for r : record_t do
      if inner[q][r] & !outer[q][r] then return false; endif;
    end;
  end;
  return true;
end;

procedure clear_shadow(var s : shadow_t);
begin
  for q : queue_t do
    for r : record_t do
      s[q][r] := false;
    end;
  end;
end;

function tag_in_use(t : tag_t) : boolean;
begin
  for p : fill_t do
    if p < window_fill then
      alias u : uops[p] do
        if u.kind = LOAD then
          if u.dest = t then return true; endif;
        endif;
        if u.has_src then
          if u.src = t then return true; endif;
        endif;
      end;
    endif;
  end;
  return false;
end;

function live_store() : boolean;
begin
  for p : fill_t do
    if p < window_fill then
      if uops[p].kind = STORE then return true; endif;
    endif;
  end;
  return false;
end;

function group_fill() : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : slot_t do
    if group_slots[i].valid then n := n + 1; endif;
  end;
  return n;
end;

function group_to_queue(q : queue_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : slot_t do
    if group_slots[i].valid then
      if uops[position(group_slots[i].age)].queue = q then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function entries_in_queue(q : queue_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  for e : entry_t do
    if entries[q][e].valid then n := n + 1; endif;
  end;
  return n;
end;

-- the entry or slot that holds a live micro-op
function held(a : age_t) : boolean;
begin
  for q : queue_t do
    for e : entry_t do
      if entries[q][e].valid & !entries[q][e].flushed then
        if entries[q][e].age = a then return true; endif;
      endif;
    end;
  end;
  for i : slot_t do
    if group_slots[i].valid then
      if group_slots[i].age = a then return true; endif;
    endif;
  end;
  return false;
end;

function in_pipe(a : age_t) : boolean;
begin
  for q : queue_t do
    for r : record_t do
      if records[q][r].valid & !records[q][r].flushed & !records[q][r].doomed then
        if records[q][r].age = a then return true; endif;
      endif;
    end;
  end;
  return false;
end;

-- a load is eligible when its barrier is clear; stores never wait
function eligible(q : queue_t; e : entry_t) : boolean;
begin
  alias x : entries[q][e] do
    if !x.valid then return false; endif;
    return !x.issued & x.ready & !(x.kind = LOAD & x.barrier);
  end;
end;

function free_record(q : queue_t) : 0..RECORDS;
begin
  for r : record_t do
    if !records[q][r].valid then return r; endif;
  end;
  return RECORDS;
end;

function other_wrap(w : wrap_t) : wrap_t;
begin
  for v : wrap_t do
    if v != w then return v; endif;
  end;
  return w;
end;

procedure clear_table();
begin
  table_pending := false;
  undefine table_wrap;
  undefine table_age;
end;

procedure clear_entry(q : queue_t; e : entry_t);
begin
  undefine entries[q][e];
  entries[q][e].valid := false;
  for j : entry_t do
    undefine older[q][e][j];
    undefine older[q][j][e];
  end;
end;

procedure clear_record(q : queue_t; r : record_t);
begin
  undefine records[q][r];
  records[q][r].valid := false;
end;

-- a flushed or dropped micro-op in a pipe needs no more than its kind and mask
procedure forget_record(q : queue_t; r : record_t; flushed : boolean);
begin
  alias x : records[q][r] do
    x.flushed := flushed;
    undefine x.age;
    undefine x.dest;
    undefine x.has_src;
    undefine x.src;
  end;
end;

procedure clear_slot(i : slot_t);
begin
  undefine group_slots[i];
  group_slots[i].valid := false;
end;

-- Ages are kept relative to the block's counter. Only differences matter,
-- and this keeps rotated copies of one state from counting as new states.
procedure rotate_ages();
var shift : age_t;
begin
  shift := age_counter;
  age_counter := 0;
  next_age := (next_age + AGES - shift) % AGES;
  for q : queue_t do
    for e : entry_t do
      if entries[q][e].valid then
        entries[q][e].age := (entries[q][e].age + AGES - shift) % AGES;
      endif;
    end;
    for r : record_t do
      if records[q][r].valid & !records[q][r].flushed & !records[q][r].doomed then
        records[q][r].age := (records[q][r].age + AGES - shift) % AGES;
      endif;
    end;
  end;
  if table_pending then
    table_age := (table_age + AGES - shift) % AGES;
  endif;
end;


-- WAKEUP AND CANCEL

procedure capture(var ready : boolean; var shadow : shadow_t; mask : shadow_t);
begin
  ready := true;
  shadow := mask;
end;

-- grant broadcast of the load in record (q, r): its issue mask plus itself
procedure broadcast(t : tag_t; q : queue_t; r : record_t);
var mask : shadow_t;
begin
  mask := records[q][r].shadow;
  mask[q][r] := true;
  for p : queue_t do
    for e : entry_t do
      alias x : entries[p][e] do
        if x.valid & x.has_src then
          if x.src = t then capture(x.ready, x.shadow, mask); endif;
        endif;
      end;
    end;
  end;
  if !(FLUSH_SLOT_FIX & group_flush) then
    for i : slot_t do
      alias s : group_slots[i] do
        if s.valid then
          alias u : uops[position(s.age)] do
            if u.has_src then
              if u.src = t then capture(s.ready, s.shadow, mask); endif;
            endif;
          end;
        endif;
      end;
    end;
  endif;
end;

-- data written back, seen on a wake_ lane
procedure external_wake(t : tag_t);
var none : shadow_t;
begin
  clear_shadow(none);
  for p : queue_t do
    for e : entry_t do
      alias x : entries[p][e] do
        if x.valid & x.has_src then
          if x.src = t then capture(x.ready, x.shadow, none); endif;
        endif;
      end;
    end;
  end;
  for i : slot_t do
    alias s : group_slots[i] do
      if s.valid then
        alias u : uops[position(s.age)] do
          if u.has_src then
            if u.src = t then capture(s.ready, s.shadow, none); endif;
          endif;
        end;
      endif;
    end;
  end;
end;

-- a load that hit: its bit leaves every mask
procedure confirm(q : queue_t; r : record_t);
begin
  for p : queue_t do
    for e : entry_t do
      if entries[p][e].valid then
        entries[p][e].shadow[q][r] := false;
      endif;
    end;
    for s : record_t do
      if records[p][s].valid then
        records[p][s].shadow[q][r] := false;
      endif;
    end;
  end;
  for i : slot_t do
    if group_slots[i].valid then
      group_slots[i].shadow[q][r] := false;
    endif;
  end;
end;

-- a cancel for the load in record (q, r): the block re-arms its dependents
-- and the pipes drop theirs
procedure cancel(q : queue_t; r : record_t);
begin
  for p : queue_t do
    for e : entry_t do
      alias x : entries[p][e] do
        if x.valid then
          if x.shadow[q][r] then
            cover "a cancel re-arms an issued entry" x.issued;
            x.ready := false;
            clear_shadow(x.shadow);
            x.issued := false;
          endif;
        endif;
      end;
    end;
  end;
  for i : slot_t do
    alias s : group_slots[i] do
      if s.valid then
        if s.shadow[q][r] then
          s.ready := false;
          clear_shadow(s.shadow);
        endif;
      endif;
    end;
  end;
  for p : queue_t do
    for s : record_t do
      alias x : records[p][s] do
        if x.valid then
          if x.shadow[q][r] & !x.doomed then
            if !x.flushed then
              assert held(x.age) "dropped micro-op holds no entry";
            endif;
            forget_record(p, s, x.flushed);
            x.doomed := true;
          endif;
          x.shadow[q][r] := false;
        endif;
      end;
    end;
  end;
end;

-- A pipe drops every micro-op whose issue mask names a cancelled load and
-- reports a cancel for each dropped load. The model applies those reports
-- together with the cancel that caused them.
procedure cancel_and_drop(q : queue_t; r : record_t);
var found : boolean;
begin
  cancel(q, r);
  clear_record(q, r);
  found := true;
  while found do
    found := false;
    for p : queue_t do
      for s : record_t do
        if !found & records[p][s].valid then
          if records[p][s].doomed then
            if records[p][s].kind = LOAD then
              cover "a pipe drops a load because of another cancel" true;
              cancel(p, s);
            endif;
            clear_record(p, s);
            found := true;
          endif;
        endif;
      end;
    end;
  end;
end;

-- store-status event, applied at the west edge
procedure store_event(w : wrap_t);
begin
  if table_pending then
    if table_wrap = w then clear_table(); endif;
  endif;
  for p : queue_t do
    for e : entry_t do
      alias x : entries[p][e] do
        if x.valid then
          if x.kind = LOAD & x.barrier then
            if x.sptr = w then
              cover "a store event clears a waiting load" true;
              x.barrier := false;
              undefine x.sptr;
            endif;
          endif;
        endif;
      end;
    end;
  end;
end;

-- Entries leave as soon as they are issued with empty shadows, and rename
-- retires completed micro-ops at once. Neither step races with anything the
-- model checks, so they are not left to interleave.
procedure settle();
begin
  for q : queue_t do
    for e : entry_t do
      if entries[q][e].valid then
        if entries[q][e].issued & shadow_empty(entries[q][e].shadow) then
          clear_entry(q, e);
          assert credits[q] < DEPTH "credits exceed DEPTH";
          credits[q] := credits[q] + 1;
        endif;
      endif;
    end;
  end;

  while window_fill > 0 & uops[0].done do
    assert !held(oldest_age()) "retired micro-op still holds an entry";
    if uops[0].kind = STORE then
      store_event(uops[0].sptr);
    endif;
    for p : 0..WINDOW-2 do
      uops[p] := uops[p + 1];
    end;
    undefine uops[WINDOW - 1];
    window_fill := window_fill - 1;
  end;

  -- a free register carries no state
  for t : tag_t do
    if !data_valid[t] & !tag_in_use(t) then data_valid[t] := true; endif;
  end;
end;




-- RENAME

-- a source may name a register whose data is not yet written
function may_name(s : tag_t) : boolean;
begin
  return tag_in_use(s) & !data_valid[s];
end;

function slot_queue(k : choice_t) : queue_t;
begin
  if k = 1 then return 0; endif;
  return 1;
end;

-- Rename builds a group slot by slot and then sends it. Nothing else moves
-- in between, since the group reaches the port in one cycle.
function slot_ok(k : choice_t; b : boolean) : boolean;
begin
  if group_open & !forming then return false; endif;
  if group_fill() = GROUP | window_fill = WINDOW then return false; endif;
  if credits[slot_queue(k)] = 0 | group_to_queue(slot_queue(k)) = 2 then return false; endif;
  -- the store queue holds one store, and a barrier names it
  if k = 3 then return !live_store(); endif;
  return !b | live_store();
end;

procedure dispatch(k : choice_t; b : boolean);
var i : fill_t;
begin
  alias x : uops[window_fill] do
    undefine x;
    x.queue := slot_queue(k);
    x.has_src := false;
    x.barrier := b;
    if k = 3 then
      x.kind := STORE;
      x.sptr := next_wrap;
      next_wrap := other_wrap(next_wrap);
    else
      x.kind := LOAD;
      if b then x.sptr := other_wrap(next_wrap); endif;
    endif;
    x.done := false;
    x.missing := false;
  end;

  credits[slot_queue(k)] := credits[slot_queue(k)] - 1;
  forming := true;
  group_open := true;
  i := group_fill();
  group_slots[i].valid := true;
  group_slots[i].age := next_age;
  group_slots[i].ready := true;
  clear_shadow(group_slots[i].shadow);

  next_age := (next_age + 1) % AGES;
  window_fill := window_fill + 1;
end;

-- rename marks a source ready when its data is already written
procedure name_source(s : tag_t);
begin
  alias x : uops[window_fill - 1] do
    x.has_src := true;
    x.src := s;
  end;
  group_slots[group_fill() - 1].ready := data_valid[s];
end;

procedure name_dest(d : tag_t);
begin
  uops[window_fill - 1].dest := d;
  data_valid[d] := false;
end;

ruleset k : 1..2; b : boolean; d : tag_t do
  rule "dispatch load"
    slot_ok(k, b) & !tag_in_use(d)
  ==>
  begin
    dispatch(k, b);
    name_dest(d);
  end;
end;

ruleset k : 1..2; b : boolean; d : tag_t; s : tag_t do
  rule "dispatch dependent load"
    slot_ok(k, b) & !tag_in_use(d) & may_name(s)
  ==>
  begin
    dispatch(k, b);
    name_source(s);
    name_dest(d);
  end;
end;

rule "dispatch store"
  slot_ok(3, false)
==>
begin
  dispatch(3, false);
end;

ruleset s : tag_t do
  rule "dispatch dependent store"
    slot_ok(3, false) & may_name(s)
  ==>
  begin
    dispatch(3, false);
    name_source(s);
  end;
end;

rule "send group"
  forming
==>
begin
  forming := false;
end;

-- a flush opens a group of its own, and the slots that follow it join it
ruleset p : 0..WINDOW-1 do
  rule "flush"
    !group_open & p < window_fill
  ==>
  var a : age_t;
  begin
    group_flush_age := window_age(p);
    for i : fill_t do
      if i >= p & i < window_fill then
        a := window_age(i);
        if uops[i].kind = STORE then
          next_wrap := uops[i].sptr;
        endif;
        undefine uops[i];
        for q : queue_t do
          for e : entry_t do
            if entries[q][e].valid then
              if entries[q][e].age = a then entries[q][e].flushed := true; endif;
            endif;
          end;
          for r : record_t do
            if records[q][r].valid & !records[q][r].flushed & !records[q][r].doomed then
              if records[q][r].age = a then forget_record(q, r, true); endif;
            endif;
          end;
        end;
      endif;
    end;
    next_age := group_flush_age;
    window_fill := p;
    group_open := true;
    group_flush := true;
    forming := true;
    settle();
  end;
end;

-- BLOCK

rule "allocate"
  group_open & !forming
==>
var was_free : array [queue_t] of array [entry_t] of boolean;
    base : age_t;
    n : fill_t;
    e : 0..DEPTH;
    age : age_t;
    store_wrap : wrap_t;
    group_store : boolean;
begin
  for q : queue_t do
    for j : entry_t do
      was_free[q][j] := !entries[q][j].valid;
    end;
  end;

  -- flush
  if group_flush then
    for q : queue_t do
      for j : entry_t do
        if entries[q][j].valid then
          if younger_or_same(entries[q][j].age, group_flush_age) then
            assert entries[q][j].flushed "flush removed a live micro-op";
            cover "a flush removes an issued entry in a shadow"
              entries[q][j].issued & !shadow_empty(entries[q][j].shadow);
            clear_entry(q, j);
            assert credits[q] < DEPTH "credits exceed DEPTH";
            credits[q] := credits[q] + 1;
          else
            assert !entries[q][j].flushed "flush kept a flushed micro-op";
          endif;
        endif;
      end;
    end;
    if table_pending then
      if younger_or_same(table_age, group_flush_age) then
        cover "a flush clears the pending bit of a removed store" true;
        clear_table();
      endif;
    endif;
    base := group_flush_age;
  else
    base := age_counter;
  endif;

  -- slots in order
  n := 0;
  group_store := false;
  for i : slot_t do
    if group_slots[i].valid then
      alias s : group_slots[i] do
      alias x : uops[position(s.age)] do
        age := (base + n) % AGES;
        assert s.age = age "age tag differs from dispatch order";

        e := DEPTH;
        for j : entry_t do
          if e = DEPTH & was_free[x.queue][j] & !entries[x.queue][j].valid then e := j; endif;
        end;
        assert e < DEPTH "slot dropped although rename held a credit";

        alias y : entries[x.queue][e] do
          y.valid := true;
          y.flushed := false;
          y.issued := false;
          y.kind := x.kind;
          if x.kind = LOAD then y.dest := x.dest; endif;
          y.has_src := x.has_src;
          if x.has_src then y.src := x.src; endif;
          y.ready := s.ready;
          y.shadow := s.shadow;
          y.age := age;
          y.barrier := false;
          if x.kind = LOAD & x.barrier then
            if table_pending then
              if table_wrap = x.sptr then y.barrier := true; endif;
            endif;
            if group_store then
              if store_wrap = x.sptr then
                cover "a store sets the barrier of a load in its own group" true;
                y.barrier := true;
              endif;
            endif;
            if y.barrier then y.sptr := x.sptr; endif;
          endif;
        end;

        -- younger than every valid entry, slot 0 before slot 1
        for j : entry_t do
          if j != e & entries[x.queue][j].valid then
            older[x.queue][j][e] := true;
            older[x.queue][e][j] := false;
          endif;
        end;

        if x.kind = STORE then
          group_store := true;
          store_wrap := x.sptr;
          table_age := age;
        endif;
      end;
      end;
      n := n + 1;
    endif;
  end;

  cover "two slots go to one queue" exists q : queue_t do group_to_queue(q) = 2 endexists;
  cover "a flush comes with its own slots" group_flush & n > 0;
  cover "a queue is full" exists q : queue_t do entries_in_queue(q) = DEPTH endexists;

  -- the dispatch write wins over events
  if group_store then
    table_pending := true;
    table_wrap := store_wrap;
  endif;

  age_counter := (base + n) % AGES;
  for i : slot_t do
    clear_slot(i);
  end;
  group_open := false;
  group_flush := false;
  undefine group_flush_age;
  rotate_ages();
  settle();
end;

ruleset q : queue_t do
  rule "grant"
    !forming & free_record(q) < RECORDS & exists e : entry_t do eligible(q, e) endexists
  ==>
  var g : 0..DEPTH;
      r : record_t;
  begin
    -- oldest eligible by the age matrix
    g := DEPTH;
    for e : entry_t do
      if g = DEPTH & eligible(q, e) then
        if forall j : entry_t do j = e | !eligible(q, j) | older[q][e][j] endforall then
          g := e;
        endif;
      endif;
    end;
    assert g < DEPTH "no oldest eligible entry";
    r := free_record(q);

    alias x : entries[q][g] do
      -- oldest ready entry in dispatch order
      for j : entry_t do
        if j != g & eligible(q, j) then
          assert !younger_or_same(x.age, entries[q][j].age) "an older ready entry was passed over";
        endif;
      end;

      -- the pipe expects this micro-op with its own payload
      if !x.flushed then
        alias u : uops[position(x.age)] do
          assert live(x.age) "issue of a retired micro-op";
          assert !u.done & !u.missing "issue of a completed micro-op";
          assert !in_pipe(x.age) "second issue while the first is live";
          assert u.queue = q & u.kind = x.kind & u.has_src = x.has_src "issue payload differs";
          if u.kind = LOAD then
            assert u.dest = x.dest "issue payload differs";
          endif;
          if u.has_src then
            assert u.src = x.src "issue payload differs";
          endif;

          -- a load never passes the store its barrier names
          if u.kind = LOAD & u.barrier then
            for p : fill_t do
              if p < position(x.age) then
                alias s : uops[p] do
                  if s.kind = STORE then
                    if s.sptr = u.sptr then
                      assert s.done "load issued before its barrier store resolved";
                    endif;
                  endif;
                end;
              endif;
            end;
          endif;
        end;
      endif;

      alias y : records[q][r] do
        y.valid := true;
        y.flushed := x.flushed;
        y.age := x.age;
        y.kind := x.kind;
        if x.kind = LOAD then y.dest := x.dest; endif;
        y.has_src := x.has_src;
        if x.has_src then y.src := x.src; endif;
        y.shadow := x.shadow;
        y.doomed := false;
      end;
      x.issued := true;
      cover "a micro-op issues in a shadow" !shadow_empty(x.shadow);
      cover "an entry that rename has flushed is granted" x.flushed;
      if x.kind = LOAD then
        broadcast(x.dest, q, r);
      endif;
    end;
    settle();
  end;
end;


-- PIPES AND STORE QUEUE

-- the operand of a micro-op that completes must be its own producer's data
procedure check_operand(q : queue_t; r : record_t);
begin
  alias x : records[q][r] do
    if x.flushed then return; endif;
    if x.has_src then
      assert data_valid[x.src] "micro-op completed without its operand";
    endif;
  end;
end;

-- a pipe reports its verdict after every micro-op in the issue mask has had its own
function verdict_due(q : queue_t; r : record_t; k : kind_t) : boolean;
begin
  alias x : records[q][r] do
    if forming | !x.valid then return false; endif;
    return !x.doomed & x.kind = k & shadow_empty(x.shadow);
  end;
end;

ruleset q : queue_t; r : record_t do
  rule "hit"
    verdict_due(q, r, LOAD)
  ==>
  var t : tag_t;
  begin
    check_operand(q, r);
    confirm(q, r);
    if !records[q][r].flushed then
      uops[position(records[q][r].age)].done := true;
      t := records[q][r].dest;
      data_valid[t] := true;
      external_wake(t);
    endif;
    clear_record(q, r);
    settle();
  end;

  rule "miss"
    verdict_due(q, r, LOAD)
  ==>
  begin
    check_operand(q, r);
    if !records[q][r].flushed then
      uops[position(records[q][r].age)].missing := true;
    endif;
    cancel_and_drop(q, r);
    settle();
  end;

  rule "store resolves"
    verdict_due(q, r, STORE)
  ==>
  begin
    check_operand(q, r);
    if !records[q][r].flushed then
      alias u : uops[position(records[q][r].age)] do
        u.done := true;
        store_event(u.sptr);
      end;
    endif;
    clear_record(q, r);
    settle();
  end;
end;

ruleset p : 0..WINDOW-1 do
  rule "miss data returns"
    !forming & p < window_fill & uops[p].missing
  ==>
  begin
    cover "data returns to a micro-op in transit"
      exists i : slot_t do group_slots[i].valid & uops[position(group_slots[i].age)].has_src
        & uops[position(group_slots[i].age)].src = uops[p].dest endexists;
    uops[p].missing := false;
    uops[p].done := true;
    data_valid[uops[p].dest] := true;
    external_wake(uops[p].dest);
    settle();
  end;
end;


-- START

startstate
begin
  undefine uops;
  window_fill := 0;
  next_age := 0;
  for q : queue_t do
    credits[q] := DEPTH;
    for e : entry_t do
      clear_entry(q, e);
    end;
    for r : record_t do
      clear_record(q, r);
    end;
  end;
  for t : tag_t do
    data_valid[t] := true;
  end;
  for w : wrap_t do next_wrap := w; end;

  group_open := false;
  forming := false;
  for i : slot_t do
    clear_slot(i);
  end;
  group_flush := false;
  undefine group_flush_age;

  age_counter := 0;
  clear_table();
end;


-- PROPERTIES

function credit_balance() : boolean;
begin
  for q : queue_t do
    if credits[q] + entries_in_queue(q) + group_to_queue(q) != DEPTH then
      return false;
    endif;
  end;
  return true;
end;

function single_owner() : boolean;
begin
  for q : queue_t do
    for e : entry_t do
      alias x : entries[q][e] do
        if x.valid & !x.flushed then
          for p : queue_t do
            for f : entry_t do
              if (p != q | f != e) & entries[p][f].valid & !entries[p][f].flushed then
                if entries[p][f].age = x.age then return false; endif;
              endif;
            end;
          end;
          for i : slot_t do
            if group_slots[i].valid then
              if group_slots[i].age = x.age then return false; endif;
            endif;
          end;
        endif;
      end;
    end;
  end;
  return true;
end;

-- every live micro-op that has not completed is held by the block, a pipe or the refill
function nothing_lost() : boolean;
var a : age_t;
begin
  for p : fill_t do
    if p < window_fill then
      a := window_age(p);
      if !uops[p].done & !uops[p].missing & !held(a) & !in_pipe(a) then return false; endif;
    endif;
  end;
  return true;
end;

-- an issue in flight depends on no more than its entry still records
function shadow_kept() : boolean;
begin
  for q : queue_t do
    for r : record_t do
      alias x : records[q][r] do
        if x.valid then
          if !x.doomed & !x.flushed & !shadow_empty(x.shadow) then
            if !exists p : queue_t do exists e : entry_t do
                 entries[p][e].valid & !entries[p][e].flushed & entries[p][e].age = x.age
                 & entries[p][e].issued & shadow_within(x.shadow, entries[p][e].shadow)
               endexists endexists then
              return false;
            endif;
          endif;
        endif;
      end;
    end;
  end;
  return true;
end;


-- Deadlock. Rename may stop at any time, so while any micro-op is still on
-- its way the block, the pipes or the refill must be able to move without
-- rename. A micro-op stranded behind the others is caught once they are done.
function block_can_move() : boolean;
begin
  if window_fill = 0 & !group_open
     & forall q : queue_t do forall r : record_t do !records[q][r].valid endforall endforall then
    return true;
  endif;
  if group_open then return true; endif;
  for q : queue_t do
    if free_record(q) < RECORDS & exists e : entry_t do eligible(q, e) endexists then return true; endif;
    for r : record_t do
      if records[q][r].valid then
        if !records[q][r].doomed & shadow_empty(records[q][r].shadow) then return true; endif;
      endif;
    end;
  end;
  for p : fill_t do
    if p < window_fill then
      if uops[p].missing then return true; endif;
    endif;
  end;
  return false;
end;

invariant "credit balance" credit_balance();
invariant "an entry is held by one micro-op" single_owner();
invariant "no micro-op is lost" nothing_lost();
invariant "no entry leaves while an issue depends on its shadow" shadow_kept();
invariant "every micro-op can leave" block_can_move();
