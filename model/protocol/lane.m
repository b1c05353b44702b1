const
  TILES: 3;                     -- lane-local tiles
  SLOTS: 2;                     -- tag store and cache slots
  ENTRIES: 4;                   -- entries a block, the last one carries the link
  SPARES: 2;
  POOL: 3;
  LIST_MAX: 6;                  -- appends a tile
  APPENDS_MAX: 10;              -- appends a frame

  -- Each reproduces one counterexample of the notes when changed.
  COUNT_BYPASS: true;           -- lookup sees the count of the append one cycle earlier
  INSTALL_POSITION: true;       -- read-out starts at the install position
  WAIT_FOR_WRITE: true;         -- read-out waits for the write of the position that it reads
  FILL_EVICTS: true;            -- a full block with no free slot evicts another filling block

type
  tile_t: 0..TILES-1;
  offer_t: 0..TILES+1;          -- a tile, TILES for none, TILES+1 for the end-of-frame descriptor
  block_t: 0..TILES+POOL-1;     -- first blocks are numbered as their tiles
  pool_t: 0..POOL;
  slot_t: 0..SLOTS-1;
  position_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  index_t: 0..LIST_MAX-1;

  entry_t: record
    tile: tile_t;
    index: index_t;             -- place in the tile's list, in append order
    link: block_t;              -- last entry of a block only
  end;

  slot_state_t: enum { T_FREE, T_INSTALL, T_FILLING, T_FULL, T_EVICTED };
  tag_t: record
    state: slot_state_t;
    tile: tile_t;
    block: block_t;
    install: position_t;
    count: count_t;
  end;

  tail_t: record
    block: block_t;
    count: position_t;
  end;

  phase_t: enum { P_RUN, P_FLUSH, P_DONE };

var
  phase: phase_t;
  tags: array [slot_t] of tag_t;
  cache: array [slot_t] of array [position_t] of entry_t;
  tails: array [tile_t] of tail_t;

  write_valid: boolean;         -- cache write register
  write_slot: slot_t;
  write_position: position_t;
  write_entry: entry_t;

  install_valid: boolean;       -- tail read data register
  install_slot: slot_t;
  install_tail: tail_t;

  held_valid: boolean;          -- request held by a stall
  held_tile: tile_t;

  read_valid: boolean;          -- read-out in progress
  read_slot: slot_t;
  read_position: position_t;
  read_last: position_t;

  spares: 0..SPARES;
  spare: array [0..SPARES-1] of block_t;
  next_pool: pool_t;

  -- GHOST
  appended: array [tile_t] of 0..LIST_MAX;
  total: 0..APPENDS_MAX;
  chain: array [tile_t] of array [0..1] of block_t;
  written: array [tile_t] of array [index_t] of boolean;


-- PROCEDURES

procedure free_slot(s: slot_t);
begin
  tags[s].state := T_FREE;
  undefine tags[s].tile;
  undefine tags[s].block;
  undefine tags[s].install;
  undefine tags[s].count;
  undefine cache[s];
end;

-- L2 holds the entry at its place in the list, with the right link.
procedure store(block: block_t; position: position_t; e: entry_t);
var k: index_t;
begin
  if isundefined(e.tile) then error "read-out writes an entry never appended"; end;
  k := e.index;
  if chain[e.tile][k / ENTRIES] != block | k % ENTRIES != position then
    error "entry written over another list position";
  end;
  if position = ENTRIES-1 then
    if e.link != chain[e.tile][k / ENTRIES + 1] then error "wrong link"; end;
  end;
  written[e.tile][k] := true;
end;

function find_filling(t: tile_t): 0..SLOTS;
begin
  for s: slot_t do
    if (tags[s].state = T_FILLING | tags[s].state = T_INSTALL) & tags[s].tile = t then return s; end;
  end;
  return SLOTS;
end;

function find_free(avoid: 0..SLOTS): 0..SLOTS;
begin
  for s: slot_t do
    if tags[s].state = T_FREE & s != avoid then return s; end;
  end;
  return SLOTS;
end;

function find_readout(): 0..SLOTS;
begin
  for s: slot_t do
    if tags[s].state = T_FULL | tags[s].state = T_EVICTED then return s; end;
  end;
  return SLOTS;
end;

function any_filling(): boolean;
begin
  return exists s: slot_t do tags[s].state = T_FILLING | tags[s].state = T_INSTALL end;
end;

procedure evict(v: slot_t);
begin
  tails[tags[v].tile].block := tags[v].block;
  tails[tags[v].tile].count := tags[v].count;
  if tags[v].count > tags[v].install then
    tags[v].state := T_EVICTED;
  else
    free_slot(v);
  end;
end;


-- CYCLE

ruleset offer: offer_t; ready: boolean; grant: boolean; victim: slot_t do
  rule "cycle"
    phase != P_DONE
    & (offer = TILES | (phase = P_RUN & !held_valid))
    & (offer >= TILES | (appended[offer] < LIST_MAX & total < APPENDS_MAX))
  ==>
  var r: 0..SLOTS;
  var free: 0..SLOTS;
  var seen: count_t;
  var e: entry_t;
  var t: tile_t;
  var k: index_t;
  var request: boolean;
  var last_write: boolean;
  var last_slot: slot_t;
  var installing: boolean;
  var install_to: slot_t;
  var install_from: tail_t;
  begin
    -- READ-OUT: reads see the cache before this cycle's write
    if !read_valid then
      r := find_readout();
      if r < SLOTS then
        read_valid := true;
        read_slot := r;
        read_position := (INSTALL_POSITION ? tags[r].install : 0);
        read_last := tags[r].count - 1;
      end;
    end;
    if read_valid & ready
       & !(WAIT_FOR_WRITE & write_valid & write_slot = read_slot & write_position = read_position) then
      store(tags[read_slot].block, read_position, cache[read_slot][read_position]);
      if read_position = read_last then
        free_slot(read_slot);
        read_valid := false;
        undefine read_slot;
        undefine read_position;
        undefine read_last;
      else
        read_position := read_position + 1;
      end;
    end;

    -- CACHE WRITE
    last_write := write_valid;
    if write_valid then last_slot := write_slot; else undefine last_slot; end;
    if write_valid then
      cache[write_slot][write_position] := write_entry;
      write_valid := false;
      undefine write_slot;
      undefine write_position;
      undefine write_entry;
    end;

    -- TAIL READ DATA, used at the end of the cycle
    installing := install_valid;
    if install_valid then
      install_to := install_slot;
      install_from := install_tail;
    else
      undefine install_to;
      undefine install_from;
    end;
    install_valid := false;
    undefine install_slot;
    undefine install_tail;

    -- END OF FRAME
    if phase = P_RUN & offer = TILES+1 then
      phase := P_FLUSH;
      spares := 0;
      undefine spare;
    end;

    -- FLUSH: one tail write a cycle
    if phase = P_FLUSH then
      for s: slot_t do
        if tags[s].state = T_FILLING & s = victim then evict(s); end;
      end;
      if !any_filling() & find_readout() = SLOTS & !read_valid & !write_valid then
        for i: tile_t do
          if tails[i].block != chain[i][appended[i] / ENTRIES] | tails[i].count != appended[i] % ENTRIES then
            error "tail table differs from the list";
          end;
          for j: index_t do
            if j < appended[i] & !written[i][j] then error "appended entry never reached L2"; end;
          end;
        end;
        phase := P_DONE;
      end;
    end;

    -- LOOKUP
    request := false;
    if held_valid then
      request := true;
      t := held_tile;
    elsif phase = P_RUN & offer < TILES then
      request := true;
      t := offer;
    end;

    if request then
      held_valid := true;
      held_tile := t;
      r := find_filling(t);
      if r < SLOTS then
        if tags[r].state = T_FILLING then
          seen := tags[r].count;
          if !COUNT_BYPASS & last_write then
            if last_slot = r then seen := seen - 1; end;
          end;
          k := appended[t];
          e.tile := t;
          e.index := k;
          undefine e.link;
          if seen < ENTRIES-1 then
            write_valid := true;
            write_slot := r;
            write_position := seen;
            write_entry := e;
            tags[r].count := seen + 1;
            appended[t] := appended[t] + 1;
            total := total + 1;
            held_valid := false;
          else
            free := find_free(r);
            if spares > 0 & free < SLOTS then
              e.link := spare[0];
              chain[t][k / ENTRIES + 1] := spare[0];
              write_valid := true;
              write_slot := r;
              write_position := ENTRIES-1;
              write_entry := e;
              tags[r].count := ENTRIES;
              tags[r].state := T_FULL;
              tags[free].state := T_FILLING;
              tags[free].tile := t;
              tags[free].block := spare[0];
              tags[free].install := 0;
              tags[free].count := 0;
              for i: 0..SPARES-1 do
                if i + 1 < spares then spare[i] := spare[i+1]; else undefine spare[i]; end;
              end;
              spares := spares - 1;
              appended[t] := appended[t] + 1;
              total := total + 1;
              held_valid := false;
            elsif FILL_EVICTS & free = SLOTS & victim != r & tags[victim].state = T_FILLING then
              evict(victim);
            end;
          end;
        end;
      else
        free := find_free(SLOTS);
        if free < SLOTS then
          tags[free].state := T_INSTALL;
          tags[free].tile := t;
          install_valid := true;
          install_slot := free;
          install_tail := tails[t];
        elsif tags[victim].state = T_FILLING then
          evict(victim);
        end;
      end;
      if !held_valid then undefine held_tile; end;
    end;

    -- INSTALL
    if installing then
      tags[install_to].state := T_FILLING;
      tags[install_to].block := install_from.block;
      tags[install_to].install := install_from.count;
      tags[install_to].count := install_from.count;
    end;

    -- SPARES
    if grant & phase = P_RUN & spares < SPARES & next_pool < POOL then
      spare[spares] := TILES + next_pool;
      spares := spares + 1;
      next_pool := next_pool + 1;
    end;
  end;
end;

rule "frame done"
  phase = P_DONE
==>
begin
end;


startstate
begin
  phase := P_RUN;
  for s: slot_t do
    free_slot(s);
  end;
  for t: tile_t do
    tails[t].block := t;
    tails[t].count := 0;
    appended[t] := 0;
    chain[t][0] := t;
    undefine chain[t][1];
    for k: index_t do
      written[t][k] := false;
    end;
  end;
  total := 0;
  write_valid := false;
  undefine write_slot;
  undefine write_position;
  undefine write_entry;
  install_valid := false;
  undefine install_slot;
  undefine install_tail;
  held_valid := false;
  undefine held_tile;
  read_valid := false;
  undefine read_slot;
  undefine read_position;
  undefine read_last;
  spares := 0;
  undefine spare;
  next_pool := 0;
end;


-- PROPERTIES

invariant "a block belongs to one tile"
  forall a: tile_t do forall b: tile_t do
    (a != b & !isundefined(chain[a][1]) & !isundefined(chain[b][1])) -> chain[a][1] != chain[b][1]
  end end;

invariant "no two slots fill one tile"
  forall a: slot_t do forall b: slot_t do
    (a != b & (tags[a].state = T_FILLING | tags[a].state = T_INSTALL)
            & (tags[b].state = T_FILLING | tags[b].state = T_INSTALL)) -> tags[a].tile != tags[b].tile
  end end;

liveness "the frame can finish"
  phase = P_DONE;
