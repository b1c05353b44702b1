const
  SLICES: 2;
  LANES: 1;                     -- per slice
  SPARES: 1;                    -- spare blocks per lane
  GRANTS: 1;                    -- grant queue entries and allocator credits per slice
  FLUSH: 2;                     -- top flush queue entries and slice credits
  POOL: 2;                      -- blocks in the pool
  OUTSTANDING: 2;               -- AXI bursts between address and response

  -- Each reproduces one counterexample of the notes when changed.
  DROP_ON_DEMAND: false;        -- a grant of another epoch leaves the queue only when a lane asks
  TAKE_AFTER_EOF: false;        -- a lane still takes grants after the end-of-frame descriptor
  MARKER_CHECKS_QUEUE: true;    -- a slice marks frame end only with no grant of another epoch queued

type
  slice_t: scalarset(SLICES);
  lane_t: scalarset(LANES);
  block_t: 0..POOL-1;
  pointer_t: 0..POOL;

  grant_t: record
    empty: boolean;             -- pool exhausted, no block
    block: block_t;
    epoch: boolean;
    stale: boolean;             -- made before the last frame start; not in the RTL
  end;

  message_kind_t: enum { M_GRANT, M_TOGGLE };
  message_t: record
    kind: message_kind_t;
    grant: grant_t;
  end;

  lane_phase_t: enum { L_IDLE, L_RUN, L_FLUSH, L_DONE };

  lane_state_t: record
    phase: lane_phase_t;
    spares: 0..SPARES;
    spare: array [0..SPARES-1] of grant_t;
    filled: boolean;            -- one block fill a frame
    pool: boolean;              -- current block is from the pool, else the first block
    block: block_t;
    out: 0..2;                  -- beats of the burst waiting to leave
    pending: 0..3;              -- beats made and not yet written
  end;

  slice_phase_t: enum { S_IDLE, S_RUN, S_MARKED };

  beat_t: record
    marker: boolean;
    lane: lane_t;
    first: boolean;
    last: boolean;
  end;

  owner_kind_t: enum { O_FREE, O_GRANTED, O_SPARE, O_LINKED };
  owner_t: record
    kind: owner_kind_t;
    slice: slice_t;
    lane: lane_t;
  end;

  axi_state_t: enum { A_IDLE, A_ADDRESS, A_DATA };

var
  -- TOP
  busy: boolean;
  epoch: boolean;
  pointer: pointer_t;
  credits: array [slice_t] of 0..GRANTS;
  pipe_count: array [slice_t] of 0..GRANTS+1;
  pipe: array [slice_t] of array [0..GRANTS] of message_t;
  queue_count: array [slice_t] of 0..FLUSH;
  queue: array [slice_t] of array [0..FLUSH-1] of beat_t;
  drained: array [slice_t] of boolean;
  axi: axi_state_t;
  axi_slice: slice_t;
  axi_lane: lane_t;
  outstanding: 0..OUTSTANDING;
  responses: array [slice_t] of 0..OUTSTANDING;

  -- SLICES
  slice_epoch: array [slice_t] of boolean;
  slice_phase: array [slice_t] of slice_phase_t;
  grant_count: array [slice_t] of 0..GRANTS;
  grants: array [slice_t] of array [0..GRANTS-1] of grant_t;
  flush_credits: array [slice_t] of 0..FLUSH;
  burst_open: array [slice_t] of boolean;
  burst_lane: array [slice_t] of lane_t;
  lanes: array [slice_t] of array [lane_t] of lane_state_t;

  -- GHOST
  owner: array [block_t] of owner_t;


-- PROCEDURES

procedure free_block(b: block_t);
begin
  owner[b].kind := O_FREE;
  undefine owner[b].slice;
  undefine owner[b].lane;
end;

function owns(b: block_t; s: slice_t; l: lane_t): boolean;
begin
  return owner[b].kind = O_LINKED & owner[b].slice = s & owner[b].lane = l;
end;

-- A burst of the current block. Ownership is checked here, because a block
-- cannot change hands before frame done, which waits for every beat.
procedure make_burst(s: slice_t; l: lane_t; beats: 1..2);
begin
  assert lanes[s][l].out = 0 "lane output overwritten";
  if lanes[s][l].pool then
    if !owns(lanes[s][l].block, s, l) then error "write to a block that this lane does not own"; end;
  end;
  lanes[s][l].out := beats;
  assert lanes[s][l].pending + beats <= 3 "beat count out of range";
  lanes[s][l].pending := lanes[s][l].pending + beats;
end;

procedure pop_grant(s: slice_t);
begin
  for i: 0..GRANTS-1 do
    if i < GRANTS-1 then grants[s][i] := grants[s][i+1]; end;
  end;
  undefine grants[s][GRANTS-1];
  grant_count[s] := grant_count[s] - 1;
  credits[s] := credits[s] + 1;
end;

procedure pop_beat(s: slice_t);
begin
  for i: 0..FLUSH-1 do
    if i < FLUSH-1 then queue[s][i] := queue[s][i+1]; end;
  end;
  undefine queue[s][FLUSH-1];
  queue_count[s] := queue_count[s] - 1;
  flush_credits[s] := flush_credits[s] + 1;
end;

procedure push_beat(s: slice_t; b: beat_t);
begin
  assert flush_credits[s] > 0 "beat sent without a flush credit";
  if queue_count[s] = FLUSH then error "top flush queue overflow"; end;
  flush_credits[s] := flush_credits[s] - 1;
  queue[s][queue_count[s]] := b;
  queue_count[s] := queue_count[s] + 1;
end;

function other_epoch_queued(s: slice_t): boolean;
begin
  for i: 0..GRANTS-1 do
    if i < grant_count[s] then
      if grants[s][i].epoch != slice_epoch[s] then return true; end;
    end;
  end;
  for i: 0..GRANTS do
    if i < pipe_count[s] then
      if pipe[s][i].kind = M_GRANT then
        if pipe[s][i].grant.epoch != epoch then return true; end;
      end;
    end;
  end;
  return false;
end;

function responses_due(): 0..SLICES*OUTSTANDING;
var n: 0..SLICES*OUTSTANDING;
begin
  n := 0;
  for s: slice_t do n := n + responses[s]; end;
  return n;
end;


-- ALLOCATOR

ruleset s: slice_t do
  rule "allocator grants"
    credits[s] > 0
  ==>
  var g: grant_t;
  begin
    g.epoch := epoch;
    g.stale := false;
    if pointer < POOL then
      if owner[pointer].kind != O_FREE then error "block granted twice in one frame"; end;
      owner[pointer].kind := O_GRANTED;
      owner[pointer].slice := s;
      undefine owner[pointer].lane;
      g.empty := false;
      g.block := pointer;
      pointer := pointer + 1;
    else
      g.empty := true;
      undefine g.block;
    end;
    credits[s] := credits[s] - 1;
    if pipe_count[s] > GRANTS then error "grant pipe overflow"; end;
    pipe[s][pipe_count[s]].kind := M_GRANT;
    pipe[s][pipe_count[s]].grant := g;
    pipe_count[s] := pipe_count[s] + 1;
  end;
end;


-- SLICE GRANT QUEUE

-- Grants and the epoch pass registers of the same depth, so the slice sees them in order.
ruleset s: slice_t do
  rule "slice receives a grant or the epoch"
    pipe_count[s] > 0
  ==>
  var m: message_t;
  begin
    m := pipe[s][0];
    for i: 0..GRANTS do
      if i < GRANTS then pipe[s][i] := pipe[s][i+1]; end;
    end;
    undefine pipe[s][GRANTS];
    pipe_count[s] := pipe_count[s] - 1;

    if m.kind = M_TOGGLE then
      if slice_phase[s] != S_IDLE then error "frame start while the slice is busy"; end;
      slice_epoch[s] := !slice_epoch[s];
      slice_phase[s] := S_RUN;
      for l: lane_t do
        if lanes[s][l].phase != L_IDLE & lanes[s][l].phase != L_DONE then
          error "frame start while a lane is busy";
        end;
        lanes[s][l].phase := L_RUN;
        lanes[s][l].filled := false;
        lanes[s][l].pool := false;
        undefine lanes[s][l].block;
      end;
    else
      if grant_count[s] = GRANTS then error "grant queue overflow"; end;
      grants[s][grant_count[s]] := m.grant;
      grant_count[s] := grant_count[s] + 1;
    end;
  end;

  rule "slice drops a grant of another epoch"
    !DROP_ON_DEMAND & grant_count[s] > 0 & grants[s][0].epoch != slice_epoch[s]
  ==>
  begin
    pop_grant(s);
  end;
end;


-- LANES

ruleset s: slice_t; l: lane_t do
  rule "lane takes a grant"
    grant_count[s] > 0
    & (DROP_ON_DEMAND | grants[s][0].epoch = slice_epoch[s])
    & lanes[s][l].spares < SPARES
    & (lanes[s][l].phase = L_RUN | (TAKE_AFTER_EOF & lanes[s][l].phase != L_IDLE))
  ==>
  var g: grant_t;
  begin
    g := grants[s][0];
    pop_grant(s);
    if g.epoch = slice_epoch[s] then
      if g.stale then error "a grant from an earlier frame is taken as current"; end;
      if !g.empty then
        if owner[g.block].kind != O_GRANTED | owner[g.block].slice != s then
          error "granted block has another owner";
        end;
        owner[g.block].kind := O_SPARE;
        owner[g.block].lane := l;
      end;
      lanes[s][l].spare[lanes[s][l].spares] := g;
      lanes[s][l].spares := lanes[s][l].spares + 1;
    end;
  end;

  rule "lane fills a block"
    lanes[s][l].phase = L_RUN & !lanes[s][l].filled & lanes[s][l].out = 0 & lanes[s][l].spares > 0
  ==>
  var g: grant_t;
  begin
    g := lanes[s][l].spare[0];
    for i: 0..SPARES-1 do
      if i < SPARES-1 then lanes[s][l].spare[i] := lanes[s][l].spare[i+1]; end;
    end;
    undefine lanes[s][l].spare[SPARES-1];
    lanes[s][l].spares := lanes[s][l].spares - 1;
    lanes[s][l].filled := true;

    if g.stale then error "a block from an earlier frame is linked"; end;
    make_burst(s, l, 2);
    if !g.empty then
      if owner[g.block].kind != O_SPARE | owner[g.block].slice != s | owner[g.block].lane != l then
        error "linked block is not this lane's spare";
      end;
      owner[g.block].kind := O_LINKED;
      lanes[s][l].pool := true;
      lanes[s][l].block := g.block;
    end;
  end;

  rule "lane takes the end-of-frame descriptor"
    lanes[s][l].phase = L_RUN & lanes[s][l].out = 0
  ==>
  begin
    undefine lanes[s][l].spare;
    lanes[s][l].spares := 0;
    lanes[s][l].phase := L_FLUSH;
  end;

  -- The tail table is more beats of the same kind, so only the cached block is written.
  rule "lane flushes its cached block"
    lanes[s][l].phase = L_FLUSH & lanes[s][l].out = 0
  ==>
  begin
    make_burst(s, l, 1);
    lanes[s][l].phase := L_DONE;
  end;
end;


-- SLICE FLUSH ARBITER

ruleset s: slice_t; l: lane_t do
  rule "slice sends a first beat"
    !burst_open[s] & lanes[s][l].out > 0 & flush_credits[s] > 0
  ==>
  var b: beat_t;
  begin
    b.marker := false;
    b.lane := l;
    b.first := true;
    b.last := lanes[s][l].out = 1;
    push_beat(s, b);
    if lanes[s][l].out = 2 then
      burst_open[s] := true;
      burst_lane[s] := l;
    else
      lanes[s][l].out := 0;
    end;
  end;
end;

ruleset s: slice_t do
  rule "slice sends a second beat"
    burst_open[s] & flush_credits[s] > 0
  ==>
  var l: lane_t;
  var b: beat_t;
  begin
    l := burst_lane[s];
    b.marker := false;
    b.lane := l;
    b.first := false;
    b.last := true;
    push_beat(s, b);
    lanes[s][l].out := 0;
    burst_open[s] := false;
    undefine burst_lane[s];
  end;

  rule "slice sends its frame-end marker"
    slice_phase[s] = S_RUN & !burst_open[s] & flush_credits[s] > 0
    & (forall l: lane_t do lanes[s][l].phase = L_DONE & lanes[s][l].out = 0 end)
    & (!MARKER_CHECKS_QUEUE | !other_epoch_queued(s))
  ==>
  var b: beat_t;
  begin
    b.marker := true;
    undefine b.lane;
    b.first := true;
    b.last := true;
    push_beat(s, b);
    slice_phase[s] := S_MARKED;
  end;
end;


-- AXI WRITE MASTER AND L2

ruleset s: slice_t do
  rule "top takes a marker"
    axi = A_IDLE & queue_count[s] > 0 & queue[s][0].marker
  ==>
  begin
    drained[s] := true;
    pop_beat(s);
  end;

  rule "top starts a burst"
    axi = A_IDLE & queue_count[s] > 0 & !queue[s][0].marker & outstanding < OUTSTANDING
  ==>
  begin
    if !queue[s][0].first then error "burst starts with a second beat"; end;
    axi := A_ADDRESS;
    axi_slice := s;
    axi_lane := queue[s][0].lane;
  end;
end;

rule "L2 accepts the address"
  axi = A_ADDRESS
==>
begin
  outstanding := outstanding + 1;
  axi := A_DATA;
end;

rule "L2 accepts a data beat"
  axi = A_DATA & queue_count[axi_slice] > 0
==>
var b: beat_t;
var s: slice_t;
begin
  s := axi_slice;
  b := queue[s][0];
  if b.marker then error "marker inside a burst"; end;
  if b.lane != axi_lane then error "beats of two bursts interleaved"; end;
  if lanes[s][b.lane].pending = 0 then error "beat written twice"; end;
  lanes[s][b.lane].pending := lanes[s][b.lane].pending - 1;
  pop_beat(s);
  if b.last then
    responses[s] := responses[s] + 1;
    axi := A_IDLE;
    undefine axi_slice;
    undefine axi_lane;
  end;
end;

ruleset s: slice_t do
  rule "L2 responds"
    responses[s] > 0
  ==>
  begin
    responses[s] := responses[s] - 1;
    outstanding := outstanding - 1;
  end;
end;


-- FRAMES

rule "frame done"
  busy & outstanding = 0 & axi = A_IDLE
  & (forall s: slice_t do drained[s] end)
==>
begin
  for s: slice_t do
    for l: lane_t do
      if lanes[s][l].phase != L_DONE then error "frame done before a lane finished"; end;
      if lanes[s][l].pending != 0 then error "frame done before every beat was written"; end;
    end;
    slice_phase[s] := S_IDLE;
  end;
  busy := false;
end;

rule "frame start"
  !busy
==>
begin
  busy := true;
  epoch := !epoch;
  pointer := 0;
  for b: block_t do
    free_block(b);
  end;
  for s: slice_t do
    drained[s] := false;
    for i: 0..GRANTS do
      if i < pipe_count[s] then
        if pipe[s][i].kind = M_GRANT then pipe[s][i].grant.stale := true; end;
      end;
    end;
    for i: 0..GRANTS-1 do
      if i < grant_count[s] then grants[s][i].stale := true; end;
    end;
    for l: lane_t do
      for i: 0..SPARES-1 do
        if i < lanes[s][l].spares then lanes[s][l].spare[i].stale := true; end;
      end;
    end;
    if pipe_count[s] > GRANTS then error "epoch pipe overflow"; end;
    pipe[s][pipe_count[s]].kind := M_TOGGLE;
    undefine pipe[s][pipe_count[s]].grant;
    pipe_count[s] := pipe_count[s] + 1;
  end;
end;


startstate
begin
  busy := false;
  epoch := false;
  pointer := 0;
  axi := A_IDLE;
  undefine axi_slice;
  undefine axi_lane;
  outstanding := 0;
  for b: block_t do
    free_block(b);
  end;
  for s: slice_t do
    credits[s] := GRANTS;
    pipe_count[s] := 0;
    undefine pipe[s];
    queue_count[s] := 0;
    undefine queue[s];
    drained[s] := false;
    responses[s] := 0;
    slice_epoch[s] := false;
    slice_phase[s] := S_IDLE;
    grant_count[s] := 0;
    undefine grants[s];
    flush_credits[s] := FLUSH;
    burst_open[s] := false;
    undefine burst_lane[s];
    for l: lane_t do
      lanes[s][l].phase := L_IDLE;
      lanes[s][l].spares := 0;
      undefine lanes[s][l].spare;
      lanes[s][l].filled := false;
      lanes[s][l].pool := false;
      undefine lanes[s][l].block;
      lanes[s][l].out := 0;
      lanes[s][l].pending := 0;
    end;
  end;
end;


-- PROPERTIES

invariant "every response due belongs to an outstanding burst"
  responses_due() <= outstanding;

invariant "a linked block was granted in this frame"
  forall b: block_t do owner[b].kind = O_LINKED -> b < pointer end;

liveness "every frame can finish"
  !busy;
