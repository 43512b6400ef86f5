const
  TILES : 2;                    -- tile N feeds pipe N
  DEPTH : 2;
  TAGS : 2;
  LIVE : 3;                     -- micro-ops between dispatch and their last verdict
  AGES : 16;                    -- age tags; live micro-ops stay below AGES / 2
  STAGES : 3;                   -- pipe stages after the issue register, to the cancel report
  REFILL : 1;                   -- a missed load's data returns within this many cycles of the earliest
  HOLD : 3;                     -- a barrier holds a load for at most this many cycles

type
  tile_t : 0..TILES-1;
  entry_t : 0..DEPTH-1;
  side_t : 0..1;                -- source 1 and source 2
  tag_t : 0..TAGS-1;
  age_t : 0..AGES-1;
  stage_t : 1..STAGES;
  credit_t : 0..DEPTH;

  -- Shadow masks as bit vectors, bit 2 * (k - kmin) + q for age k and pipe q.
  stored_t : 0..1023;           -- stored mask, ages 2 to 6 (the 40-bit encoding)
  sent_t : 0..255;              -- broadcast and issue mask, ages 3 to 6 (the 32-bit encoding)
  logical_t : 0..16383;         -- reference mask, ages 1 to 7

  source_r : record
    named : boolean;
    tag : tag_t;
    ready : boolean;
    mask : stored_t;
    logical : logical_t;
  end;

  entry_r : record
    valid : boolean;
    issued : boolean;
    load : boolean;             -- a load with a destination; it broadcasts when granted
    dest : tag_t;
    src : array [side_t] of source_r;
    age : age_t;
    barrier : boolean;          -- waits for a store; clears on a store event
    shadow : logical_t;         -- reference: what its issue in flight depends on
  end;

  -- the issue and grant registers of a tile, and the pipe stages behind them
  issue_r : record
    valid : boolean;
    load : boolean;
    dest : tag_t;
    mask : sent_t;
    logical : logical_t;
    age : age_t;
    flushed : boolean;
    dropped : boolean;          -- the pipe drops it
    late : 0..3;                -- age-3 bits, checked against the next cancel
    doomed : boolean;           -- reference: it depends on a cancelled load
  end;

  slot_r : record
    valid : boolean;
    tile : tile_t;
    load : boolean;
    dest : tag_t;
    src : array [side_t] of source_r;
    barrier : boolean;
  end;

var
  -- TOP
  slot : slot_r;                -- dispatch register
  flush_valid : boolean;
  flush_age : age_t;
  age_counter : age_t;
  cancel_edge : array [tile_t] of boolean;
  wake_reg : array [tag_t] of boolean;

  -- TILES
  entries : array [tile_t] of array [entry_t] of entry_r;
  older : array [tile_t] of array [entry_t] of array [entry_t] of boolean;
  cancel_tile : array [tile_t] of boolean;
  issue : array [tile_t] of issue_r;

  -- PIPES AND RENAME
  pipe : array [tile_t] of array [stage_t] of issue_r;
  cancel_applied : array [tile_t] of boolean;   -- the tile's cancel one cycle later
  credits : array [tile_t] of credit_t;
  written : array [tag_t] of boolean;
  missing : array [tag_t] of boolean;
  missing_age : array [tag_t] of age_t;
  missing_wait : array [tag_t] of 0..REFILL;
  flushed_tag : array [tag_t] of boolean;  -- its producer was flushed; rename names it no more
  busy : array [tag_t] of boolean;        -- tag_used(), kept to make the guards cheap

  -- The pipes, the refill and the store queue choose their part of a cycle
  -- first, so that the cycle rule enumerates only rename's choices.
  outcome_set : boolean;
  hits : 0..3;                  -- bit q: the load at stage 3 of pipe q hits
  returns : 0..3;               -- bit t: the data of register t returns
  release : boolean;            -- a store event clears every waiting barrier
  held : 0..HOLD;               -- cycles that the waiting barrier has held its load


-- MASKS

-- The bit operators read as bitwise only when their left operand is itself an
-- expression, hence the "0 |" in front of plain names below.

function bit(k : 1..8; q : tile_t) : logical_t;
begin
  return 1 << (2 * (k - 1) + q);
end;

function has(m : logical_t; k : 1..8; q : tile_t) : boolean;
begin
  return ((m >> (2 * (k - 1) + q)) & 1) = 1;
end;

-- one cycle older; age 7 falls off
function older_mask(m : logical_t) : logical_t;
begin
  return (m << 2) & 16383;
end;

function stored_has(m : stored_t; k : 2..6; q : tile_t) : boolean;
begin
  return ((m >> (2 * (k - 2) + q)) & 1) = 1;
end;

function sent_has(m : sent_t; k : 3..6; q : tile_t) : boolean;
begin
  return ((m >> (2 * (k - 3) + q)) & 1) = 1;
end;

-- the logical mask for a cancel status: bit (k, q) set when the load granted
-- on pipe q k cycles ago has been cancelled, for the ages whose outcome is known
function cancelled_now(port : array [tile_t] of boolean) : logical_t;
var m : logical_t;
begin
  m := 0;
  for q : tile_t do
    if port[q] then m := 0 | m | bit(4, q); endif;
    if cancel_edge[q] then m := 0 | m | bit(5, q); endif;
    if cancel_tile[q] then m := 0 | m | bit(6, q); endif;
    if cancel_applied[q] then m := 0 | m | bit(7, q); endif;
  end;
  return m;
end;


-- COMMON FUNCTIONS

-- how far an age lies below the counter
function distance(a : age_t) : age_t;
begin
  return (age_counter + AGES - a) % AGES;
end;

function younger_or_same(a : age_t; f : age_t) : boolean;
begin
  return ((a + AGES - f) % AGES) < AGES / 2;
end;

function tag_used(t : tag_t) : boolean;
begin
  if missing[t] then return true; endif;
  for n : tile_t do
    for e : entry_t do
      alias x : entries[n][e] do
        if x.valid then
          if x.load & x.dest = t then return true; endif;
          for s : side_t do
            if x.src[s].named & x.src[s].tag = t then return true; endif;
          end;
        endif;
      end;
    end;
    if issue[n].valid & issue[n].load & issue[n].dest = t then return true; endif;
    for g : stage_t do
      if pipe[n][g].valid & pipe[n][g].load & pipe[n][g].dest = t then return true; endif;
    end;
  end;
  if slot.valid then
    if slot.load & slot.dest = t then return true; endif;
    for s : side_t do
      if slot.src[s].named & slot.src[s].tag = t then return true; endif;
    end;
  endif;
  return false;
end;

function free_tag() : 0..TAGS;
begin
  for t : tag_t do
    if !busy[t] then return t; endif;
  end;
  return TAGS;
end;

-- rename names a register only while its data is not yet written
function may_name(t : tag_t) : boolean;
begin
  return busy[t] & !written[t] & !flushed_tag[t];
end;

-- the age the dispatch register's slot takes in this cycle
function slot_age() : age_t;
begin
  if flush_valid then return flush_age; endif;
  return age_counter;
end;

-- a flush at age f removes the producer of register t
function producer_removed(t : tag_t; f : age_t) : boolean;
begin
  if missing[t] then
    if younger_or_same(missing_age[t], f) then return true; endif;
  endif;
  for n : tile_t do
    for e : entry_t do
      alias x : entries[n][e] do
        if x.valid & x.load then
          if x.dest = t & younger_or_same(x.age, f) then return true; endif;
        endif;
      end;
    end;
    if issue[n].valid & issue[n].load then
      if !issue[n].flushed & issue[n].dest = t & younger_or_same(issue[n].age, f) then return true; endif;
    endif;
    for g : stage_t do
      alias x : pipe[n][g] do
        if x.valid & x.load then
          if !x.flushed & x.dest = t & younger_or_same(x.age, f) then return true; endif;
        endif;
      end;
    end;
  end;
  if slot.valid & slot.load then
    if slot.dest = t & younger_or_same(slot_age(), f) then return true; endif;
  endif;
  return false;
end;

-- the flush age that rename's choice names
function chosen_flush_age(flush_choice : 1..5) : age_t;
begin
  if flush_choice <= TILES * DEPTH then
    return entries[(flush_choice - 1) / DEPTH][(flush_choice - 1) % DEPTH].age;
  endif;
  return slot_age();
end;

procedure clear_entry(n : tile_t; e : entry_t);
begin
  undefine entries[n][e];
  entries[n][e].valid := false;
  for j : entry_t do
    undefine older[n][e][j];
    undefine older[n][j][e];
  end;
end;

procedure clear_issue(var x : issue_r);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_source(var s : source_r);
begin
  undefine s;
  s.named := false;
  s.ready := true;
  s.mask := 0;
  s.logical := 0;
end;

procedure clear_slot();
begin
  undefine slot;
  slot.valid := false;
end;


-- WAKEUP

-- The broadcasts of one cycle, seen by every source: each tile's grant
-- register, and the registered wake_ lanes.
type bcast_r : record
    valid : boolean;
    killed : boolean;
    tag : tag_t;
    mask : sent_t;
    logical : logical_t;
  end;
  bcasts_t : array [tile_t] of bcast_r;

procedure wakeup(var s : source_r; b : bcasts_t; killed : boolean);
var stored : stored_t;
    logical : logical_t;
    hit : boolean;
begin
  if !s.named then return; endif;

  -- a wake_ lane means the data exists
  if wake_reg[s.tag] then
    s.ready := true;
    s.mask := 0;
    s.logical := 0;
    return;
  endif;

  -- grant broadcasts: age 2 of its own pipe, ages 4 to 6 from the broadcast's 3 to 5
  hit := false;
  stored := 0;
  logical := 0;
  for j : tile_t do
    if b[j].valid & !b[j].killed & b[j].tag = s.tag then
      hit := true;
      stored := 0 | stored | (1 << j) | (((0 | b[j].mask) & 63) << 4);
      logical := 0 | logical | b[j].logical;
    endif;
  end;
  if hit then
    assert !killed "a source is killed and captures a broadcast in one cycle";
    cover "a source takes a bit that came through another load" (stored >> 4) != 0;
    s.ready := true;
    s.mask := stored;
    s.logical := older_mask(logical);
    return;
  endif;

  if killed then
    cover "a cancel reaches a dependent of a dependent in the other tile" ((0 | s.logical) & 5461) != 0 & ((0 | s.logical) & 10922) != 0;
    s.ready := false;
    s.mask := 0;
    s.logical := 0;
    return;
  endif;

  s.mask := (s.mask << 2) & 1023;
  s.logical := older_mask(s.logical);
end;


-- CYCLE

-- stage 0 is the issue register; the pipe checks each mask bit against the
-- cancel that names the same load, which reaches it at age 4
procedure pipe_checks(var x : issue_r; stage : 0..STAGES; port : array [tile_t] of boolean);
begin
  if !x.valid | stage > 1 then return; endif;
  if stage = 0 then
    for q : tile_t do
      if (sent_has(x.mask, 4, q) & port[q]) | (sent_has(x.mask, 5, q) & cancel_edge[q])
         | (sent_has(x.mask, 6, q) & cancel_tile[q]) then
        x.dropped := true;
      endif;
    end;
  elsif stage = 1 then
    for q : tile_t do
      if ((x.late >> q) & 1) = 1 & port[q] then x.dropped := true; endif;
    end;
  endif;
  if ((0 | x.logical) & cancelled_now(port)) != 0 then x.doomed := true; endif;
end;

procedure cycle(choice : 0..16; flush_choice : 0..5);
var port : array [tile_t] of boolean;
    just_missed : array [tag_t] of boolean;
    wake_now : array [tag_t] of boolean;
    b : bcasts_t;
    kill : array [tile_t] of array [entry_t] of array [side_t] of boolean;
    killed : array [tile_t] of array [entry_t] of boolean;
    leaving : array [tile_t] of array [entry_t] of boolean;
    removed : array [tile_t] of array [entry_t] of boolean;
    next_issue : array [tile_t] of issue_r;
    g : 0..DEPTH;
    e : 0..DEPTH;
    base : age_t;
    new_slot : slot_r;
    new_flush : boolean;
    new_flush_age : age_t;
    t : 0..TAGS;
    in_use : array [age_t] of boolean;
    renumber : array [age_t] of age_t;
    rank : 0..AGES;
    dead : logical_t;
begin
  -- rename's flush names a micro-op as it stands at the start of the cycle
  new_flush := flush_choice > 0;
  undefine new_flush_age;
  if new_flush then
    new_flush_age := chosen_flush_age(flush_choice);
  endif;

  -- PIPE VERDICTS, STAGE 3
  for q : tile_t do
    port[q] := false;
  end;
  for t2 : tag_t do
    wake_now[t2] := false;
    just_missed[t2] := false;
  end;
  for q : tile_t do
    alias x : pipe[q][STAGES] do
      if x.valid then
        if !x.flushed then
          assert !(x.doomed & !x.dropped) "a dependent of a cancelled load escapes";
          assert !(x.dropped & !x.doomed) "the pipe drops a micro-op that depends on no cancelled load";
          if x.dropped then
            assert exists e2 : entry_t do entries[q][e2].valid & entries[q][e2].age = x.age endexists
                   | (issue[q].valid & !issue[q].dropped & issue[q].age = x.age)
                   | exists s2 : 1..STAGES-1 do pipe[q][s2].valid & !pipe[q][s2].dropped & pipe[q][s2].age = x.age endexists
              "a dropped micro-op has lost its entry";
          endif;
        endif;
        -- a flushed load ends quietly: no cancel and no wake_
        if x.load & !x.flushed then
          if x.dropped then
            cover "a pipe drops a load because of another cancel" true;
            port[q] := true;
          elsif ((hits >> q) & 1) = 1 then
            wake_now[x.dest] := true;
          else
            port[q] := true;
            missing[x.dest] := true;
            missing_age[x.dest] := x.age;
            missing_wait[x.dest] := 0;
            just_missed[x.dest] := true;
          endif;
        endif;
      endif;
    end;
  end;

  -- refills
  for t2 : tag_t do
    if ((returns >> t2) & 1) = 1 then
      wake_now[t2] := true;
      missing[t2] := false;
      undefine missing_age[t2];
      undefine missing_wait[t2];
    endif;
  end;

  -- PIPE CHECKS
  for q : tile_t do
    pipe_checks(issue[q], 0, port);
    for s : stage_t do
      pipe_checks(pipe[q][s], s, port);
    end;
    if issue[q].valid & !issue[q].flushed then
      dead := 0;
      for p : tile_t do
        if cancel_applied[p] then dead := 0 | dead | bit(7, p); endif;
      end;
      assert ((0 | issue[q].logical) & dead) = 0 "a micro-op issues after its load's cancel was applied";
    endif;
  end;

  -- BROADCASTS OF THIS CYCLE
  for j : tile_t do
    alias x : issue[j] do
      b[j].valid := x.valid & x.load;
      if b[j].valid then
        b[j].tag := x.dest;
        b[j].mask := x.mask;
        b[j].logical := 0 | x.logical | bit(1, j);
        b[j].killed := false;
        for q : tile_t do
          if sent_has(x.mask, 6, q) & cancel_tile[q] then b[j].killed := true; endif;
        end;
        assert ((b[j].logical >> 2) & 3) = 0 "a broadcast holds an age-2 bit";
        assert x.mask = ((b[j].logical >> 4) & 255) "the 32-bit broadcast mask differs from the logical mask";
        cover "a broadcast is dropped in the apply cycle" b[j].killed;
      else
        undefine b[j];
        b[j].valid := false;
      endif;
    end;
  end;

  -- TILES
  for n : tile_t do
    -- cancel kill, eligibility and select
    for i : entry_t do
      killed[n][i] := false;
      removed[n][i] := false;
      leaving[n][i] := false;
      alias x : entries[n][i] do
        if x.valid then
          for s : side_t do
            kill[n][i][s] := false;
            for q : tile_t do
              if stored_has(x.src[s].mask, 6, q) & cancel_tile[q] then kill[n][i][s] := true; endif;
            end;
            if kill[n][i][s] then killed[n][i] := true; endif;
          end;
          if flush_valid then
            removed[n][i] := younger_or_same(x.age, flush_age);
          endif;
          leaving[n][i] := x.issued & x.src[0].mask = 0 & x.src[1].mask = 0;
        endif;
      end;
    end;

    g := DEPTH;
    for i : entry_t do
      alias x : entries[n][i] do
        if g = DEPTH & x.valid & !x.issued & x.src[0].ready & x.src[1].ready & !x.barrier & !killed[n][i] then
          if forall j : entry_t do
               j = i | !(entries[n][j].valid & !entries[n][j].issued & entries[n][j].src[0].ready
                         & entries[n][j].src[1].ready & !entries[n][j].barrier & !killed[n][j]) | older[n][i][j]
             endforall then
            g := i;
          endif;
        endif;
      end;
    end;

    -- the flush compare gates the issue and grant valids after select
    clear_issue(next_issue[n]);
    cover "a flush stops the grant of a removed entry" g < DEPTH & removed[n][g];
    if g < DEPTH then
      alias x : entries[n][g] do
        if !removed[n][g] then
          next_issue[n].valid := true;
          next_issue[n].load := x.load;
          if x.load then next_issue[n].dest := x.dest; endif;
          next_issue[n].mask := (0 | x.src[0].mask | x.src[1].mask) & 255;
          next_issue[n].logical := older_mask(0 | x.src[0].logical | x.src[1].logical);
          next_issue[n].age := x.age;
          next_issue[n].flushed := false;
          next_issue[n].dropped := false;
          next_issue[n].doomed := false;
          next_issue[n].late := (0 | next_issue[n].mask) & 3;
          cover "a micro-op is granted with a bit at age 5" ((next_issue[n].logical >> 10) & 3) != 0;
          x.issued := true;
          x.shadow := 0 | x.src[0].logical | x.src[1].logical;
        endif;
      end;
    endif;

    -- wakeup compare, cancel kill and re-arm
    for i : entry_t do
      alias x : entries[n][i] do
        if x.valid then
          for s : side_t do
            wakeup(x.src[s], b, kill[n][i][s]);
            cover "a wake_ lane and a cancel meet on one source" kill[n][i][s] & x.src[s].ready;
          end;
          if killed[n][i] & x.issued then
            cover "a cancel re-arms an issued entry" true;
            x.issued := false;
          endif;
          if release then x.barrier := false; endif;
          for q : tile_t do
            if has(x.shadow, 6, q) & cancel_tile[q] & !removed[n][i] then
              assert !x.issued "a cancel leaves a dependent issued";
            endif;
          end;
        endif;
      end;
    end;

    -- free, with no shadow bit whose cancel can still come
    for i : entry_t do
      if leaving[n][i] & !removed[n][i] then
        alias x : entries[n][i] do
          -- live: no verdict yet (ages 1 to 3), or a cancel on its way (4 to 6)
          for q : tile_t do
            for k : 1..3 do
              assert !has(x.shadow, k, q) "an entry leaves while a shadow bit is live";
            end;
            assert !(has(x.shadow, 4, q) & port[q]) "an entry leaves while a shadow bit is live";
            assert !(has(x.shadow, 5, q) & cancel_edge[q]) "an entry leaves while a shadow bit is live";
            assert !(has(x.shadow, 6, q) & cancel_tile[q]) "an entry leaves while a shadow bit is live";
          end;
        end;
      endif;
      if leaving[n][i] | removed[n][i] then
        cover "a flush removes an issued entry in a shadow"
          removed[n][i] & entries[n][i].issued & entries[n][i].shadow != 0;
        clear_entry(n, i);
        assert credits[n] < DEPTH "credits exceed DEPTH";
        credits[n] := credits[n] + 1;
      endif;
    end;

    -- the reference mask of an issued entry ages; a re-armed one has none
    for i : entry_t do
      alias x : entries[n][i] do
        if x.valid then
          if x.issued then x.shadow := older_mask(x.shadow); else x.shadow := 0; endif;
        endif;
      end;
    end;
  end;

  -- ALLOCATION
  if flush_valid then base := flush_age; else base := age_counter; endif;
  if slot.valid then
    alias n : slot.tile do
      e := DEPTH;
      for i : entry_t do
        if e = DEPTH & !entries[n][i].valid & !leaving[n][i] & !removed[n][i] then e := i; endif;
      end;
      assert e < DEPTH "slot dropped although rename held a credit";
      alias x : entries[n][e] do
        x.valid := true;
        x.issued := false;
        x.load := slot.load;
        if slot.load then x.dest := slot.dest; endif;
        x.age := base;
        x.barrier := slot.barrier & !release;
        x.shadow := 0;
        for s : side_t do
          x.src[s] := slot.src[s];
          wakeup(x.src[s], b, false);
          cover "a micro-op in transit takes a grant broadcast" x.src[s].named & x.src[s].mask != 0;
        end;
        cover "a micro-op allocated with a flush" flush_valid;
        for j : entry_t do
          if j != e & entries[n][j].valid then
            older[n][j][e] := true;
            older[n][e][j] := false;
          endif;
        end;
      end;
    end;
    age_counter := (base + 1) % AGES;
  else
    age_counter := base;
  endif;

  -- PIPES ADVANCE
  for q : tile_t do
    for s : 0..STAGES-2 do
      pipe[q][STAGES - s] := pipe[q][STAGES - s - 1];
    end;
    pipe[q][1] := issue[q];
    if flush_valid then
      if issue[q].valid then
        if younger_or_same(issue[q].age, flush_age) then
          cover "a removed micro-op is on issue_ in the flush cycle" true;
          pipe[q][1].flushed := true;
        endif;
      endif;
      for s : stage_t do
        if pipe[q][s].valid then
          if younger_or_same(pipe[q][s].age, flush_age) then pipe[q][s].flushed := true; endif;
        endif;
      end;
    endif;
    -- a pipe needs the masks until stage 1, when every bit's outcome is known
    for s : stage_t do
      if pipe[q][s].valid then
        if s = 1 then
          pipe[q][s].logical := older_mask(pipe[q][s].logical);
          undefine pipe[q][s].mask;
        else
          undefine pipe[q][s].logical;
          undefine pipe[q][s].late;
        endif;
      endif;
    end;
    issue[q] := next_issue[q];
  end;

  -- refills still outstanding from an earlier cycle
  for t2 : tag_t do
    if missing[t2] & !just_missed[t2] then
      if missing_wait[t2] < REFILL then missing_wait[t2] := missing_wait[t2] + 1; endif;
    endif;
  end;

  -- CANCEL AND WAKE_ REGISTERS
  for q : tile_t do
    cancel_applied[q] := cancel_tile[q];
    cancel_tile[q] := cancel_edge[q];
    cancel_edge[q] := port[q];
  end;
  for t2 : tag_t do
    wake_reg[t2] := wake_now[t2];
    if wake_now[t2] then written[t2] := true; endif;
  end;

  -- RENAME: a flush ends its removed producers; their data never returns
  if new_flush then
    for t2 : tag_t do
      if producer_removed(t2, new_flush_age) then
        flushed_tag[t2] := true;
        if missing[t2] then
          if younger_or_same(missing_age[t2], new_flush_age) then
            missing[t2] := false;
            undefine missing_age[t2];
            undefine missing_wait[t2];
          endif;
        endif;
      endif;
    end;
  endif;

  -- RENAME: the next dispatch register
  clear_slot();
  for t2 : tag_t do
    busy[t2] := tag_used(t2);
  end;
  -- a register that the new micro-op reads is not free for it to write
  t := TAGS;
  if choice > 0 then
    for t2 : tag_t do
      if t = TAGS & !busy[t2] & ((((choice - 1) % 4) >> t2) & 1) = 0 then t := t2; endif;
    end;
    slot.valid := true;
    slot.tile := (choice - 1) / 8;
    slot.barrier := ((choice - 1) / 4) % 2 = 1;
    slot.load := t < TAGS;
    for s : side_t do
      clear_source(slot.src[s]);
    end;
    for t2 : tag_t do
      if ((((choice - 1) % 4) >> t2) & 1) = 1 then
        if !slot.src[0].named then
          slot.src[0].named := true;
          slot.src[0].tag := t2;
          slot.src[0].ready := false;
        else
          slot.src[1].named := true;
          slot.src[1].tag := t2;
          slot.src[1].ready := false;
        endif;
      endif;
    end;
    credits[slot.tile] := credits[slot.tile] - 1;
  endif;
  if slot.valid & slot.load then
    slot.dest := t;
    written[t] := false;
  endif;
  flush_valid := new_flush;
  if new_flush then flush_age := new_flush_age; else undefine flush_age; endif;

  -- free registers carry no state
  for t2 : tag_t do
    busy[t2] := tag_used(t2);
    if !busy[t2] then
      written[t2] := true;
      flushed_tag[t2] := false;
    endif;
  end;

  -- Ages are renumbered so that only their order is kept: the youngest in
  -- use sits just below the counter and the rest follow without gaps. Flush
  -- compares need nothing else, and old gaps would only multiply states.
  for d : age_t do
    in_use[d] := false;
  end;
  if flush_valid then in_use[distance(flush_age)] := true; endif;
  for t2 : tag_t do
    if missing[t2] then in_use[distance(missing_age[t2])] := true; endif;
  end;
  for q : tile_t do
    for i : entry_t do
      if entries[q][i].valid then in_use[distance(entries[q][i].age)] := true; endif;
    end;
    if issue[q].valid then in_use[distance(issue[q].age)] := true; endif;
    for s : stage_t do
      if pipe[q][s].valid then in_use[distance(pipe[q][s].age)] := true; endif;
    end;
  end;
  rank := 0;
  for d : age_t do
    if in_use[d] then rank := rank + 1; endif;
    renumber[d] := (AGES - rank) % AGES;
  end;

  if flush_valid then flush_age := renumber[distance(flush_age)]; endif;
  for t2 : tag_t do
    if missing[t2] then missing_age[t2] := renumber[distance(missing_age[t2])]; endif;
  end;
  for q : tile_t do
    for i : entry_t do
      if entries[q][i].valid then entries[q][i].age := renumber[distance(entries[q][i].age)]; endif;
    end;
    if issue[q].valid then issue[q].age := renumber[distance(issue[q].age)]; endif;
    for s : stage_t do
      if pipe[q][s].valid then pipe[q][s].age := renumber[distance(pipe[q][s].age)]; endif;
    end;
  end;
  age_counter := 0;
end;

-- micro-ops from dispatch to their last verdict or refill, counted once each
function live_count() : 0..AGES;
var seen : array [age_t] of boolean;
    c : 0..AGES;
begin
  for a : age_t do
    seen[a] := false;
  end;
  if slot.valid then seen[slot_age()] := true; endif;
  for t : tag_t do
    if missing[t] then seen[missing_age[t]] := true; endif;
  end;
  for n : tile_t do
    for e : entry_t do
      if entries[n][e].valid then seen[entries[n][e].age] := true; endif;
    end;
    if issue[n].valid & !issue[n].flushed then seen[issue[n].age] := true; endif;
    for s : stage_t do
      if pipe[n][s].valid & !pipe[n][s].flushed then seen[pipe[n][s].age] := true; endif;
    end;
  end;
  c := 0;
  for a : age_t do
    if seen[a] then c := c + 1; endif;
  end;
  return c;
end;

-- SYMMETRY

-- The two tiles are alike, and so are the two registers. After each cycle
-- the state is put in a standard order (the busier tile first, then the
-- busier register), which leaves the checks unchanged and halves the states
-- each time. Masks carry pipe numbers, so their bits move with the tiles.

function swap_bits(m : logical_t; evens : logical_t) : logical_t;
begin
  return (((0 | m) & evens) << 1) | (((m >> 1) & evens));
end;

procedure swap_source_pipes(var s : source_r);
begin
  if s.named then
    s.mask := swap_bits(s.mask, 341);
    s.logical := swap_bits(s.logical, 5461);
  endif;
end;

procedure swap_issue_pipes(var x : issue_r);
begin
  if !x.valid then return; endif;
  if !isundefined(x.mask) then x.mask := swap_bits(x.mask, 85); endif;
  if !isundefined(x.logical) then x.logical := swap_bits(x.logical, 5461); endif;
  if !isundefined(x.late) then x.late := swap_bits(x.late, 1); endif;
end;

function tile_key(n : tile_t) : 0..1073741823;
var k : 0..1073741823;
begin
  k := credits[n];
  for e : entry_t do
    alias x : entries[n][e] do
      if x.valid then
        k := k * 2 + 1;
        k := k * 8 + (x.issued ? 4 : 0) + (x.barrier ? 2 : 0) + (x.load ? 1 : 0);
        k := k * 4 + (x.src[0].ready ? 2 : 0) + (x.src[1].ready ? 1 : 0);
      else
        k := k * 64;
      endif;
    end;
  end;
  k := k * 2 + (issue[n].valid ? 1 : 0);
  for s : stage_t do
    k := k * 2 + (pipe[n][s].valid ? 1 : 0);
  end;
  k := k * 8 + (cancel_edge[n] ? 4 : 0) + (cancel_tile[n] ? 2 : 0) + (cancel_applied[n] ? 1 : 0);
  return k;
end;

procedure swap_tiles();
var e0 : array [entry_t] of entry_r;
    o0 : array [entry_t] of array [entry_t] of boolean;
    i0 : issue_r;
    p0 : array [stage_t] of issue_r;
    b : boolean;
    c : credit_t;
begin
  e0 := entries[0]; entries[0] := entries[1]; entries[1] := e0;
  o0 := older[0]; older[0] := older[1]; older[1] := o0;
  i0 := issue[0]; issue[0] := issue[1]; issue[1] := i0;
  p0 := pipe[0]; pipe[0] := pipe[1]; pipe[1] := p0;
  b := cancel_edge[0]; cancel_edge[0] := cancel_edge[1]; cancel_edge[1] := b;
  b := cancel_tile[0]; cancel_tile[0] := cancel_tile[1]; cancel_tile[1] := b;
  b := cancel_applied[0]; cancel_applied[0] := cancel_applied[1]; cancel_applied[1] := b;
  c := credits[0]; credits[0] := credits[1]; credits[1] := c;
  if slot.valid then slot.tile := 1 - slot.tile; endif;

  for n : tile_t do
    for e : entry_t do
      if entries[n][e].valid then
        for s : side_t do
          swap_source_pipes(entries[n][e].src[s]);
        end;
        entries[n][e].shadow := swap_bits(entries[n][e].shadow, 5461);
      endif;
    end;
    swap_issue_pipes(issue[n]);
    for s : stage_t do
      swap_issue_pipes(pipe[n][s]);
    end;
  end;
end;

function tag_key(t : tag_t) : 0..1073741823;
var k : 0..1073741823;
begin
  k := (busy[t] ? 32 : 0) + (written[t] ? 16 : 0) + (missing[t] ? 8 : 0)
       + (flushed_tag[t] ? 4 : 0) + (wake_reg[t] ? 2 : 0);
  if missing[t] then k := k + missing_wait[t]; endif;
  for n : tile_t do
    for e : entry_t do
      alias x : entries[n][e] do
        if x.valid then
          k := k * 4;
          if x.load then
            if x.dest = t then k := k + 1; endif;
          endif;
          for s : side_t do
            if x.src[s].named then
              if x.src[s].tag = t then k := k + 2; endif;
            endif;
          end;
        endif;
      end;
    end;
  end;
  return k;
end;

procedure swap_tag(var t : tag_t);
begin
  t := 1 - t;
end;

procedure swap_tags();
var b : boolean;
    a : age_t;
    w : 0..REFILL;
begin
  b := wake_reg[0]; wake_reg[0] := wake_reg[1]; wake_reg[1] := b;
  b := written[0]; written[0] := written[1]; written[1] := b;
  b := flushed_tag[0]; flushed_tag[0] := flushed_tag[1]; flushed_tag[1] := b;
  b := busy[0]; busy[0] := busy[1]; busy[1] := b;
  b := missing[0]; missing[0] := missing[1]; missing[1] := b;
  undefine a;
  undefine w;
  if !isundefined(missing_age[0]) then a := missing_age[0]; w := missing_wait[0]; endif;
  if isundefined(missing_age[1]) then
    undefine missing_age[0];
    undefine missing_wait[0];
  else
    missing_age[0] := missing_age[1];
    missing_wait[0] := missing_wait[1];
  endif;
  if isundefined(a) then
    undefine missing_age[1];
    undefine missing_wait[1];
  else
    missing_age[1] := a;
    missing_wait[1] := w;
  endif;

  for n : tile_t do
    for e : entry_t do
      alias x : entries[n][e] do
        if x.valid then
          if x.load then swap_tag(x.dest); endif;
          for s : side_t do
            if x.src[s].named then swap_tag(x.src[s].tag); endif;
          end;
        endif;
      end;
    end;
    if issue[n].valid & issue[n].load then swap_tag(issue[n].dest); endif;
    for s : stage_t do
      if pipe[n][s].valid & pipe[n][s].load then swap_tag(pipe[n][s].dest); endif;
    end;
  end;
  if slot.valid then
    if slot.load then swap_tag(slot.dest); endif;
    for s : side_t do
      if slot.src[s].named then swap_tag(slot.src[s].tag); endif;
    end;
  endif;
end;

procedure normalise();
begin
  if tile_key(1) > tile_key(0) then swap_tiles(); endif;
  if tag_key(1) > tag_key(0) then swap_tags(); endif;
end;

function outcome_needed() : boolean;
begin
  for q : tile_t do
    alias x : pipe[q][STAGES] do
      if x.valid & x.load & !x.dropped & !x.flushed then return true; endif;
    end;
  end;
  for t : tag_t do
    if missing[t] then return true; endif;
  end;
  return exists n : tile_t do exists e : entry_t do entries[n][e].valid & entries[n][e].barrier endexists endexists;
end;

function outcome_ok(h : 0..3; r : 0..3; b : boolean) : boolean;
begin
  for q : tile_t do
    if ((h >> q) & 1) = 1 then
      alias x : pipe[q][STAGES] do
        if !(x.valid & x.load & !x.dropped & !x.flushed) then return false; endif;
      end;
    endif;
  end;
  for t : tag_t do
    if ((r >> t) & 1) = 1 & !missing[t] then return false; endif;
    if ((r >> t) & 1) = 0 & missing[t] then
      if missing_wait[t] = REFILL then return false; endif;
    endif;
  end;
  if exists n : tile_t do exists e : entry_t do entries[n][e].valid & entries[n][e].barrier endexists endexists then
    return b | held < HOLD;
  endif;
  return !b;
end;

ruleset h : 0..3; r : 0..3; b : boolean do
  rule "outcome"
    !outcome_set & outcome_needed() & outcome_ok(h, r, b)
  ==>
  begin
    outcome_set := true;
    hits := h;
    returns := r;
    release := b;
  end;
end;

-- Rename's choices: slot 0 is none, else the tile, a barrier and the
-- registers named. A micro-op writes a register whenever one is free, so
-- that only the last of a chain goes without one. A flush names the oldest
-- micro-op it removes.
function choice_ok(choice : 0..16; flush_choice : 0..5) : boolean;
var n : tile_t;
begin
  if !outcome_set & outcome_needed() then return false; endif;

  if flush_choice > 0 then
    if flush_choice <= TILES * DEPTH then
      alias x : entries[(flush_choice - 1) / DEPTH][(flush_choice - 1) % DEPTH] do
        if !x.valid then return false; endif;
        -- an entry that the flush in the dispatch register removes is gone for rename
        if flush_valid then
          if younger_or_same(x.age, flush_age) then return false; endif;
        endif;
      end;
    elsif !slot.valid then
      return false;
    endif;
  endif;

  if choice > 0 then
    n := (choice - 1) / 8;
    if credits[n] = 0 | live_count() >= LIVE then return false; endif;
    -- One load at a time waits on a store, and only one that both reads and
    -- writes a register: the barrier stands in for any stall of a dependent.
    if ((choice - 1) / 4) % 2 = 1 then
      if (choice - 1) % 4 = 0 | (choice - 1) % 4 = 3 then return false; endif;
      if slot.valid & slot.barrier then return false; endif;
      if exists m : tile_t do exists e : entry_t do entries[m][e].valid & entries[m][e].barrier endexists endexists then
        return false;
      endif;
    endif;
    for t : tag_t do
      if ((((choice - 1) % 4) >> t) & 1) = 1 then
        if !may_name(t) then return false; endif;
        if flush_choice > 0 then
          if producer_removed(t, chosen_flush_age(flush_choice)) then return false; endif;
        endif;
      endif;
    end;
  endif;
  return true;
end;

ruleset choice : 0..16; flush_choice : 0..5 do
  rule "cycle"
    choice_ok(choice, flush_choice)
  ==>
  begin
    cycle(choice, flush_choice);
    if exists n : tile_t do exists e : entry_t do entries[n][e].valid & entries[n][e].barrier endexists endexists then
      if held < HOLD then held := held + 1; endif;
    else
      held := 0;
    endif;
    outcome_set := false;
    hits := 0;
    returns := 0;
    release := false;
    normalise();
  end;
end;


-- START

startstate
begin
  outcome_set := false;
  hits := 0;
  returns := 0;
  release := false;
  held := 0;
  clear_slot();
  flush_valid := false;
  undefine flush_age;
  age_counter := 0;
  for q : tile_t do
    cancel_edge[q] := false;
    cancel_tile[q] := false;
    cancel_applied[q] := false;
    credits[q] := DEPTH;
    clear_issue(issue[q]);
    for s : stage_t do
      clear_issue(pipe[q][s]);
    end;
    for e : entry_t do
      clear_entry(q, e);
    end;
  end;
  for t : tag_t do
    wake_reg[t] := false;
    written[t] := true;
    missing[t] := false;
    undefine missing_age[t];
    undefine missing_wait[t];
    flushed_tag[t] := false;
    busy[t] := false;
  end;
end;


-- PROPERTIES

-- stored masks hold no age-1 bit, and the 40-bit encoding equals the logical mask
function masks_exact() : boolean;
begin
  for n : tile_t do
    for e : entry_t do
      alias x : entries[n][e] do
        if x.valid then
          for s : side_t do
            if x.src[s].named then
              if ((0 | x.src[s].logical) & 3) != 0 then return false; endif;
              if x.src[s].mask != ((x.src[s].logical >> 2) & 1023) then return false; endif;
            endif;
          end;
        endif;
      end;
    end;
  end;
  return true;
end;

-- a ready source never depends on a load whose cancel has been applied
function no_stale_ready() : boolean;
var dead : logical_t;
begin
  dead := 0;
  for q : tile_t do
    if cancel_applied[q] then dead := 0 | dead | bit(7, q); endif;
  end;
  for n : tile_t do
    for e : entry_t do
      alias x : entries[n][e] do
        if x.valid then
          for s : side_t do
            if x.src[s].named then
              if x.src[s].ready & ((0 | x.src[s].logical) & dead) != 0 then return false; endif;
            endif;
          end;
        endif;
      end;
    end;
  end;
  return true;
end;

-- Deadlock: rename may stop at any time. A state that no cycle without new
-- input can change, with a micro-op still in a queue, never drains.
function can_move() : boolean;
begin
  if slot.valid | flush_valid then return true; endif;
  for t : tag_t do
    if wake_reg[t] | missing[t] then return true; endif;
  end;
  for q : tile_t do
    if cancel_edge[q] | cancel_tile[q] | cancel_applied[q] | issue[q].valid then return true; endif;
    for s : stage_t do
      if pipe[q][s].valid then return true; endif;
    end;
    for e : entry_t do
      alias x : entries[q][e] do
        if x.valid then
          if x.issued | x.barrier | x.src[0].mask != 0 | x.src[1].mask != 0 | x.src[0].ready & x.src[1].ready then
            return true;
          endif;
        endif;
      end;
    end;
  end;
  return forall q : tile_t do forall e : entry_t do !entries[q][e].valid endforall endforall;
end;

invariant "masks are exact" masks_exact();
invariant "no ready source depends on a cancelled load" no_stale_ready();
invariant "every micro-op can leave" can_move();
