const
  VBNS: 2;             -- two VBNs of one host, differing in digit 1
  BLOCKS: 2;
  POOL: 2;             -- allocatable nodes besides the root
  WAYS: 2;             -- both VBNs fall in one walk-cache set
  CONTEXTS: 2;
  MISS_DEPTH: 2;
  FILL_DEPTH: 1;
  RESPONSE_SLOTS: 2;   -- requests in flight or waiting to leave
  INVALIDATE_SLOTS: 2;

  -- 0 the pipelines as specified
  -- 1 release step 2 does not drain
  -- 2 release step 4 drains only what step 2 marked
  -- 3 walk-cache fills still queued are kept at step 3
  -- 4 release step 4 does not wait for the response queue
  -- 5 the pointer cache is not invalidated at step 3
  VARIANT: 0;

type
  vbn_t: scalarset(VBNS);
  block_t: scalarset(BLOCKS);
  node_t: scalarset(POOL);
  way_t: 0..WAYS-1;
  context_t: 0..CONTEXTS-1;
  miss_slot_t: 0..MISS_DEPTH-1;
  fill_slot_t: 0..FILL_DEPTH-1;
  response_slot_t: 0..RESPONSE_SLOTS-1;
  invalidate_slot_t: 0..INVALIDATE_SLOTS-1;
  level_t: 1..3;
  count_t: 0..8;

  kind_t: enum { INVALID, POINTER, LEAF };

  entry_t: record
    kind: kind_t;
    node: node_t;
    block: block_t;
  end;

  -- port register and lookup stage 1
  request_t: record
    valid: boolean;
    vbn: vbn_t;
    marked: boolean;
    stable: boolean;     -- mapped at acceptance and not released since
  end;

  -- lookup stage 2 after a hit
  hit_t: record
    valid: boolean;
    vbn: vbn_t;
    marked: boolean;
    stable: boolean;
    block: block_t;
  end;

  miss_t: record
    valid: boolean;
    vbn: vbn_t;
    marked: boolean;
    stable: boolean;
    level: level_t;
    node: node_t;        -- start node below the root
  end;

  phase_t: enum { IDLE, WAIT_GRANT, READ, CHECK };

  context_record_t: record
    phase: phase_t;
    vbn: vbn_t;
    marked: boolean;
    stable: boolean;
    level: level_t;
    node: node_t;
    entry: entry_t;
  end;

  response_t: record
    valid: boolean;
    vbn: vbn_t;
    mapped: boolean;
    block: block_t;
  end;

  way_record_t: record
    valid: boolean;
    vbn: vbn_t;
    block: block_t;
  end;

  pointer_record_t: record
    valid: boolean;
    node: node_t;
  end;

  fill_t: record
    valid: boolean;
    vbn: vbn_t;
    block: block_t;
  end;

  engine_state_t: enum {
    ENGINE_IDLE,
    MAP_ROOT, MAP_LEVEL2, MAP_LEAF,
    RELEASE_LEAF, RELEASE_LEVEL2, RELEASE_ROOT,
    RELEASE_DRAIN_WALKS, RELEASE_INVALIDATE_WALK,
    RELEASE_INVALIDATE_LEVEL2, RELEASE_INVALIDATE_LEAF,
    RELEASE_DRAIN_LOOKUPS, RELEASE_RESPONSES, RELEASE_FREE, RELEASE_TRACK
  };

  map_state_t: enum { UNMAPPED, MAPPING, MAPPED, RELEASING };

  command_t: enum { NO_COMMAND, MAP_COMMAND, RELEASE_COMMAND };

  -- Other hosts stand in the arbiters. Their lookups and walks can take the
  -- walk-cache port or the node store in any cycle.
  lookup_grant_t: enum { OUR_LOOKUP, OTHER_LOOKUP, NO_LOOKUP };
  bank_grant_t: enum { ENGINE_BANK, WALKER_BANK, OTHER_BANK };

var
  -- NODE STORE
  root: array [vbn_t] of entry_t;
  node_store: array [node_t] of entry_t;   -- the one entry on the path
  node_free: array [node_t] of boolean;

  -- LOOKUP
  port: request_t;
  stage1: request_t;
  other_lookup: boolean;   -- another host's lookup has the walk-cache port
  stage2: hit_t;
  walk_cache: array [way_t] of way_record_t;
  pointer_level2: array [vbn_t] of pointer_record_t;   -- key (level 0, d1)
  pointer_leaf: array [vbn_t] of pointer_record_t;     -- key (level 1, d1 and d2)
  fill_queue: array [fill_slot_t] of fill_t;

  -- WALKER
  miss_queue: array [miss_slot_t] of miss_t;
  context: array [context_t] of context_record_t;

  -- HOST PORT
  response_queue: array [response_slot_t] of response_t;
  invalidate_queue: array [invalidate_slot_t] of block_t;
  invalidate_count: 0..INVALIDATE_SLOTS;

  -- COMMAND ENGINE
  engine: engine_state_t;
  command_vbn: vbn_t;
  command_block: block_t;
  command_level2: node_t;
  command_leaf: node_t;

  -- ARCHITECTURAL STATE AND CHECKS
  map_state: array [vbn_t] of map_state_t;
  map_block: array [vbn_t] of block_t;
  block_free: array [block_t] of boolean;
  invalidated: array [block_t] of boolean;   -- host has taken the invalidate

  -- INPUTS OF ONE EDGE
  -- Set by the rule that fires the edge and undefined again before it ends.
  in_request: boolean;
  in_request_vbn: vbn_t;
  in_take_response: boolean;
  in_take_invalidate: boolean;
  in_command: command_t;
  in_command_vbn: vbn_t;
  in_command_block: block_t;
  in_command_level2: node_t;
  in_command_leaf: node_t;
  in_lookup_grant: lookup_grant_t;
  in_bank_grant: bank_grant_t;

-- CLEARING
procedure clear_entry(var e: entry_t);
begin
  e.kind := INVALID;
  undefine e.node;
  undefine e.block;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.vbn;
  undefine r.marked;
  undefine r.stable;
end;

procedure clear_hit(var r: hit_t);
begin
  r.valid := false;
  undefine r.vbn;
  undefine r.marked;
  undefine r.stable;
  undefine r.block;
end;

procedure clear_miss(var r: miss_t);
begin
  r.valid := false;
  undefine r.vbn;
  undefine r.marked;
  undefine r.stable;
  undefine r.level;
  undefine r.node;
end;

procedure clear_context(c: context_t);
begin
  context[c].phase := IDLE;
  undefine context[c].vbn;
  undefine context[c].marked;
  undefine context[c].stable;
  undefine context[c].level;
  undefine context[c].node;
  undefine context[c].entry;
end;

procedure clear_response(var r: response_t);
begin
  r.valid := false;
  undefine r.vbn;
  undefine r.mapped;
  undefine r.block;
end;

procedure clear_fill(var f: fill_t);
begin
  f.valid := false;
  undefine f.vbn;
  undefine f.block;
end;

procedure clear_pointer(var p: pointer_record_t);
begin
  p.valid := false;
  undefine p.node;
end;

procedure clear_inputs();
begin
  undefine in_request;
  undefine in_request_vbn;
  undefine in_take_response;
  undefine in_take_invalidate;
  undefine in_command;
  undefine in_command_vbn;
  undefine in_command_block;
  undefine in_command_level2;
  undefine in_command_leaf;
  undefine in_lookup_grant;
  undefine in_bank_grant;
end;

-- COUNTS
function miss_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: miss_slot_t do if miss_queue[s].valid then n := n + 1; endif; endfor;
  return n;
end;

function fill_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: fill_slot_t do if fill_queue[s].valid then n := n + 1; endif; endfor;
  return n;
end;

function in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  if port.valid then n := n + 1; endif;
  if stage1.valid then n := n + 1; endif;
  if stage2.valid then n := n + 1; endif;
  n := n + miss_count();
  for c: context_t do if context[c].phase != IDLE then n := n + 1; endif; endfor;
  for s: response_slot_t do if response_queue[s].valid then n := n + 1; endif; endfor;
  return n;
end;

function any_marked(): boolean;
begin
  return (stage1.valid & stage1.marked) | (stage2.valid & stage2.marked)
    | (exists s: miss_slot_t do miss_queue[s].valid & miss_queue[s].marked endexists)
    | (exists c: context_t do context[c].phase != IDLE & context[c].marked endexists);
end;

procedure mark_all();
begin
  if stage1.valid then stage1.marked := true; endif;
  if stage2.valid then stage2.marked := true; endif;
  for s: miss_slot_t do if miss_queue[s].valid then miss_queue[s].marked := true; endif; endfor;
  for c: context_t do if context[c].phase != IDLE then context[c].marked := true; endif; endfor;
end;

-- Walks and misses that hold the index of node n.
function node_held(n: node_t): boolean;
begin
  return (exists s: miss_slot_t do miss_queue[s].valid & miss_queue[s].level > 1 & miss_queue[s].node = n endexists)
    | (exists c: context_t do
         (context[c].phase != IDLE & context[c].level > 1 & context[c].node = n)
         | (context[c].phase = CHECK & context[c].entry.kind = POINTER & context[c].entry.node = n)
       endexists)
    | (exists v: vbn_t do
         (pointer_level2[v].valid & pointer_level2[v].node = n)
         | (pointer_leaf[v].valid & pointer_leaf[v].node = n)
       endexists);
end;

-- Any copy of block b left in the caches, the queues or a walk.
function block_held(b: block_t): boolean;
begin
  return (stage2.valid & stage2.block = b)
    | (exists w: way_t do walk_cache[w].valid & walk_cache[w].block = b endexists)
    | (exists s: fill_slot_t do fill_queue[s].valid & fill_queue[s].block = b endexists)
    | (exists s: response_slot_t do
         response_queue[s].valid & response_queue[s].mapped & response_queue[s].block = b
       endexists)
    | (exists c: context_t do
         context[c].phase = CHECK & context[c].entry.kind = LEAF & context[c].entry.block = b
       endexists);
end;

-- QUEUES
function response_slot(): response_slot_t;
begin
  for s: response_slot_t do
    if !response_queue[s].valid then return s; endif;
  endfor;
  error "response queue overflow";
end;

procedure push_unmapped(v: vbn_t; stable: boolean);
var s: response_slot_t;
begin
  assert !stable "data: unmapped for a VBN mapped throughout the request";
  s := response_slot();
  response_queue[s].valid := true;
  response_queue[s].vbn := v;
  response_queue[s].mapped := false;
end;

procedure push_mapped(v: vbn_t; b: block_t);
var s: response_slot_t;
begin
  s := response_slot();
  response_queue[s].valid := true;
  response_queue[s].vbn := v;
  response_queue[s].mapped := true;
  response_queue[s].block := b;
end;

function miss_slot(): miss_slot_t;
begin
  for s: miss_slot_t do
    if !miss_queue[s].valid then return s; endif;
  endfor;
  error "miss queue overflow";
end;

procedure push_miss(r: request_t; level: level_t);
var s: miss_slot_t;
begin
  s := miss_slot();
  miss_queue[s].valid := true;
  miss_queue[s].vbn := r.vbn;
  miss_queue[s].marked := r.marked;
  miss_queue[s].stable := r.stable;
  miss_queue[s].level := level;
end;

procedure push_miss_at(r: request_t; level: level_t; n: node_t);
begin
  push_miss(r, level);
  miss_queue[miss_count() - 1].node := n;
end;

procedure pop_miss();
begin
  for s: miss_slot_t do
    if s < MISS_DEPTH-1 then miss_queue[s] := miss_queue[s+1]; endif;
  endfor;
  clear_miss(miss_queue[MISS_DEPTH-1]);
end;

-- A fill that finds the queue full is dropped.
procedure push_fill(v: vbn_t; b: block_t);
var placed: boolean;
begin
  placed := false;
  for s: fill_slot_t do
    if !placed & !fill_queue[s].valid then
      placed := true;
      fill_queue[s].valid := true;
      fill_queue[s].vbn := v;
      fill_queue[s].block := b;
    endif;
  endfor;
end;

procedure pop_fill();
begin
  for s: fill_slot_t do
    if s < FILL_DEPTH-1 then fill_queue[s] := fill_queue[s+1]; endif;
  endfor;
  clear_fill(fill_queue[FILL_DEPTH-1]);
end;

-- A fill goes to the way that holds its VBN, else to an empty way, else to way 0.
procedure write_fill();
var target: way_t;
    found: boolean;
begin
  found := false;
  for w: way_t do
    if !found & walk_cache[w].valid & walk_cache[w].vbn = fill_queue[0].vbn then
      found := true; target := w;
    endif;
  endfor;
  for w: way_t do
    if !found & !walk_cache[w].valid then found := true; target := w; endif;
  endfor;
  if !found then target := 0; endif;
  walk_cache[target].valid := true;
  walk_cache[target].vbn := fill_queue[0].vbn;
  walk_cache[target].block := fill_queue[0].block;
  pop_fill();
end;

procedure clear_stable(v: vbn_t);
begin
  if port.valid & port.vbn = v then port.stable := false; endif;
  if stage1.valid & stage1.vbn = v then stage1.stable := false; endif;
  if stage2.valid & stage2.vbn = v then stage2.stable := false; endif;
  for s: miss_slot_t do
    if miss_queue[s].valid & miss_queue[s].vbn = v then miss_queue[s].stable := false; endif;
  endfor;
  for c: context_t do
    if context[c].phase != IDLE & context[c].vbn = v then context[c].stable := false; endif;
  endfor;
end;

function engine_writes(): boolean;
begin
  return engine = MAP_ROOT | engine = MAP_LEVEL2 | engine = MAP_LEAF
    | engine = RELEASE_LEAF | engine = RELEASE_LEVEL2 | engine = RELEASE_ROOT;
end;

-- A context wants the node store at this edge if it waits for a grant, has
-- checked a pointer entry, or is free while a miss is queued.
function wants_grant(c: context_t): boolean;
begin
  return context[c].phase = WAIT_GRANT
    | (context[c].phase = CHECK & context[c].entry.kind = POINTER & context[c].level < 3);
end;

function walker_wants(): boolean;
begin
  return (exists c: context_t do wants_grant(c) endexists)
    | (miss_queue[0].valid & exists c: context_t do context[c].phase = IDLE endexists);
end;

-- ONE EDGE
procedure edge();
var engine_granted: boolean;
    walker_granted: boolean;
    granted_one: boolean;
    taken_miss: boolean;
    flight: count_t;
    queued_misses: count_t;
    port_busy: boolean;
    entry: entry_t;
    b: block_t;
    v: vbn_t;
    level: level_t;
    mark: boolean;
    state: engine_state_t;
begin
  state := engine;
  flight := in_flight();
  queued_misses := miss_count();
  port_busy := stage1.valid | other_lookup;
  mark := false;

  -- HOST TAKES RESPONSE
  if in_take_response then
    v := response_queue[0].vbn;
    if response_queue[0].mapped then
      b := response_queue[0].block;
      assert !invalidated[b] "order: response carrying a block after its invalidate";
      assert (map_state[v] = MAPPED | map_state[v] = RELEASING) && map_block[v] = b
        "data: translation to a block the VBN does not map";
    endif;
    for s: response_slot_t do
      if s < RESPONSE_SLOTS-1 then response_queue[s] := response_queue[s+1]; endif;
    endfor;
    clear_response(response_queue[RESPONSE_SLOTS-1]);
  endif;

  -- HOST TAKES INVALIDATE
  -- The acknowledgment and retirement are folded in, so the block is free
  -- at once. The message model covers the tracker.
  if in_take_invalidate then
    b := invalidate_queue[0];
    invalidated[b] := true;
    block_free[b] := true;
    for s: invalidate_slot_t do
      if s + 1 < invalidate_count then
        invalidate_queue[s] := invalidate_queue[s+1];
      else
        undefine invalidate_queue[s];
      endif;
    endfor;
    invalidate_count := invalidate_count - 1;
  endif;

  -- NODE STORE ARBITRATION
  engine_granted := in_bank_grant = ENGINE_BANK;
  walker_granted := in_bank_grant = WALKER_BANK;

  -- CONTEXTS
  -- Reads see the node store before this edge's engine write, because the
  -- read took place in the cycle that ends here.
  granted_one := false;
  taken_miss := false;
  for c: context_t do
    switch context[c].phase
    case READ:
      if context[c].level = 1 then
        context[c].entry := root[context[c].vbn];
      else
        assert !node_free[context[c].node] "walk reads a freed node";
        context[c].entry := node_store[context[c].node];
      endif;
      context[c].phase := CHECK;

    case CHECK:
      entry := context[c].entry;
      level := context[c].level;
      if entry.kind = INVALID then
        push_unmapped(context[c].vbn, context[c].stable);
        clear_context(c);
      elsif entry.kind = LEAF then
        assert level = 3 "walk finds a leaf above the leaf level";
        push_mapped(context[c].vbn, entry.block);
        push_fill(context[c].vbn, entry.block);
        clear_context(c);
      else
        assert level < 3 "walk finds a pointer at the leaf level";
        if level = 1 then
          pointer_level2[context[c].vbn].valid := true;
          pointer_level2[context[c].vbn].node := entry.node;
        else
          pointer_leaf[context[c].vbn].valid := true;
          pointer_leaf[context[c].vbn].node := entry.node;
        endif;
        context[c].level := level + 1;
        context[c].node := entry.node;
        undefine context[c].entry;
        if walker_granted & !granted_one then
          granted_one := true;
          context[c].phase := READ;
        else
          context[c].phase := WAIT_GRANT;
        endif;
      endif;

    case WAIT_GRANT:
      if walker_granted & !granted_one then
        granted_one := true;
        context[c].phase := READ;
      endif;

    case IDLE:
      if !taken_miss & miss_queue[0].valid then
        taken_miss := true;
        context[c].vbn := miss_queue[0].vbn;
        context[c].marked := miss_queue[0].marked;
        context[c].stable := miss_queue[0].stable;
        context[c].level := miss_queue[0].level;
        if miss_queue[0].level > 1 then context[c].node := miss_queue[0].node; endif;
        if walker_granted & !granted_one then
          granted_one := true;
          context[c].phase := READ;
        else
          context[c].phase := WAIT_GRANT;
        endif;
      endif;
    endswitch;
  endfor;
  if taken_miss then pop_miss(); endif;

  -- ENGINE WRITE
  if engine_granted then
    switch state
    case MAP_ROOT:
      root[command_vbn].kind := POINTER;
      root[command_vbn].node := command_level2;
      engine := MAP_LEVEL2;
    case MAP_LEVEL2:
      node_store[command_level2].kind := POINTER;
      node_store[command_level2].node := command_leaf;
      engine := MAP_LEAF;
    case MAP_LEAF:
      node_store[command_leaf].kind := LEAF;
      node_store[command_leaf].block := command_block;
      map_state[command_vbn] := MAPPED;
      map_block[command_vbn] := command_block;
      invalidated[command_block] := false;
      engine := ENGINE_IDLE;
      undefine command_vbn;
      undefine command_block;
      undefine command_level2;
      undefine command_leaf;
    case RELEASE_LEAF:
      clear_entry(node_store[command_leaf]);
      engine := RELEASE_LEVEL2;
    case RELEASE_LEVEL2:
      clear_entry(node_store[command_level2]);
      engine := RELEASE_ROOT;
    case RELEASE_ROOT:
      clear_entry(root[command_vbn]);
      mark := true;
      engine := (VARIANT = 1) ? RELEASE_INVALIDATE_WALK : RELEASE_DRAIN_WALKS;
    endswitch;
  endif;

  -- LOOKUP STAGE 2
  if stage2.valid then
    push_mapped(stage2.vbn, stage2.block);
    clear_hit(stage2);
  endif;

  -- LOOKUP STAGE 1
  -- Both ways and the pointer cache are read in the cycle that ends here.
  if stage1.valid then
    v := stage1.vbn;
    for w: way_t do
      if !stage2.valid & walk_cache[w].valid & walk_cache[w].vbn = v then
        stage2.valid := true;
        stage2.vbn := v;
        stage2.marked := stage1.marked;
        stage2.stable := stage1.stable;
        stage2.block := walk_cache[w].block;
      endif;
    endfor;
    if !stage2.valid then
      if pointer_leaf[v].valid then
        push_miss_at(stage1, 3, pointer_leaf[v].node);
      elsif pointer_level2[v].valid then
        push_miss_at(stage1, 2, pointer_level2[v].node);
      else
        push_miss(stage1, 1);
      endif;
    endif;
    clear_request(stage1);
  endif;

  -- WALK-CACHE PORT
  -- Without a lookup in this cycle the port takes the invalidation, else a
  -- fill. The flush also drops a fill queued at this edge.
  if !port_busy then
    if state = RELEASE_INVALIDATE_WALK then
      for w: way_t do
        if walk_cache[w].valid & walk_cache[w].vbn = command_vbn then
          walk_cache[w].valid := false;
          undefine walk_cache[w].vbn;
          undefine walk_cache[w].block;
        endif;
      endfor;
      if VARIANT != 3 then
        for s: fill_slot_t do clear_fill(fill_queue[s]); endfor;
      endif;
      engine := RELEASE_INVALIDATE_LEVEL2;
    elsif fill_queue[0].valid then
      write_fill();
    endif;
  endif;

  -- LOOKUP GRANT
  -- NO_LOOKUP leaves the port to a fill, forced or not, or to the invalidation.
  other_lookup := in_lookup_grant = OTHER_LOOKUP;
  if in_lookup_grant = OUR_LOOKUP then
    stage1 := port;
    clear_request(port);
  endif;

  -- PORT ACCEPTS
  if in_request & !port.valid & flight < RESPONSE_SLOTS then
    port.valid := true;
    port.vbn := in_request_vbn;
    port.marked := false;
    port.stable := map_state[in_request_vbn] = MAPPED;
  endif;

  -- COMMAND ENGINE
  -- The pointer-cache invalidation comes after this edge's pointer-cache
  -- fills, so that it wins over them.
  switch state
  case ENGINE_IDLE:
    if in_command = MAP_COMMAND then
      command_vbn := in_command_vbn;
      command_block := in_command_block;
      command_level2 := in_command_level2;
      command_leaf := in_command_leaf;
      map_state[command_vbn] := MAPPING;
      block_free[command_block] := false;
      node_free[command_level2] := false;
      node_free[command_leaf] := false;
      engine := MAP_ROOT;
    elsif in_command = RELEASE_COMMAND then
      command_vbn := in_command_vbn;
      command_block := map_block[command_vbn];
      command_level2 := root[command_vbn].node;
      command_leaf := node_store[command_level2].node;
      map_state[command_vbn] := RELEASING;
      clear_stable(command_vbn);
      engine := RELEASE_LEAF;
    endif;

  case RELEASE_DRAIN_WALKS:
    if !any_marked() then engine := RELEASE_INVALIDATE_WALK; endif;

  case RELEASE_INVALIDATE_LEVEL2:
    if VARIANT != 5 then
      for k: vbn_t do
        if pointer_level2[k].valid & pointer_level2[k].node = command_level2 then clear_pointer(pointer_level2[k]); endif;
        if pointer_leaf[k].valid & pointer_leaf[k].node = command_level2 then clear_pointer(pointer_leaf[k]); endif;
      endfor;
    endif;
    engine := RELEASE_INVALIDATE_LEAF;

  case RELEASE_INVALIDATE_LEAF:
    if VARIANT != 5 then
      for k: vbn_t do
        if pointer_level2[k].valid & pointer_level2[k].node = command_leaf then clear_pointer(pointer_level2[k]); endif;
        if pointer_leaf[k].valid & pointer_leaf[k].node = command_leaf then clear_pointer(pointer_leaf[k]); endif;
      endfor;
    endif;
    if VARIANT != 2 then mark := true; endif;
    engine := RELEASE_DRAIN_LOOKUPS;

  case RELEASE_DRAIN_LOOKUPS:
    if !any_marked() then engine := RELEASE_RESPONSES; endif;

  case RELEASE_RESPONSES:
    if VARIANT = 4 | !exists s: response_slot_t do
         response_queue[s].valid & response_queue[s].mapped & response_queue[s].block = command_block
       endexists then
      engine := RELEASE_FREE;
    endif;

  case RELEASE_FREE:
    assert !node_held(command_level2) & !node_held(command_leaf)
      "ownership: node freed while a walk or the pointer cache holds it";
    node_free[command_level2] := true;
    node_free[command_leaf] := true;
    engine := RELEASE_TRACK;

  case RELEASE_TRACK:
    if invalidate_count < INVALIDATE_SLOTS then
      assert !block_held(command_block) "order: block still in the pipelines at its invalidate";
      invalidate_queue[invalidate_count] := command_block;
      invalidate_count := invalidate_count + 1;
      map_state[command_vbn] := UNMAPPED;
      undefine map_block[command_vbn];
      engine := ENGINE_IDLE;
      undefine command_vbn;
      undefine command_block;
      undefine command_level2;
      undefine command_leaf;
    endif;
  endswitch;

  if mark then mark_all(); endif;
  clear_inputs();
end;

-- EDGES
-- A miss is granted the lookup only if the miss queue can take it, counting
-- the one in stage 1.
function lookup_allowed(g: lookup_grant_t): boolean;
begin
  switch g
  case OUR_LOOKUP:
    return port.valid & engine != RELEASE_INVALIDATE_WALK
      & miss_count() + (stage1.valid ? 1 : 0) < MISS_DEPTH;
  case OTHER_LOOKUP:
    return engine != RELEASE_INVALIDATE_WALK;
  else
    return true;
  endswitch;
end;

function bank_allowed(g: bank_grant_t; command: boolean): boolean;
begin
  switch g
  case ENGINE_BANK:
    return !command & engine_writes();
  case WALKER_BANK:
    return walker_wants();
  else
    return true;
  endswitch;
end;

function inputs_allowed(take_response: boolean; take_invalidate: boolean;
                        lookup_grant: lookup_grant_t; bank_grant: bank_grant_t;
                        command: boolean): boolean;
begin
  return (response_queue[0].valid | !take_response)
    & (invalidate_count > 0 | !take_invalidate)
    & lookup_allowed(lookup_grant) & bank_allowed(bank_grant, command);
end;

procedure set_inputs(take_response: boolean; take_invalidate: boolean;
                     lookup_grant: lookup_grant_t; bank_grant: bank_grant_t);
begin
  in_request := false;
  in_take_response := take_response;
  in_take_invalidate := take_invalidate;
  in_command := NO_COMMAND;
  in_lookup_grant := lookup_grant;
  in_bank_grant := bank_grant;
end;

procedure set_request(v: vbn_t);
begin
  in_request := true;
  in_request_vbn := v;
end;

procedure set_map(v: vbn_t; b: block_t; level2: node_t; leaf: node_t);
begin
  in_command := MAP_COMMAND;
  in_command_vbn := v;
  in_command_block := b;
  in_command_level2 := level2;
  in_command_leaf := leaf;
end;

procedure set_release(v: vbn_t);
begin
  in_command := RELEASE_COMMAND;
  in_command_vbn := v;
end;

function map_allowed(v: vbn_t; b: block_t; level2: node_t; leaf: node_t): boolean;
begin
  return engine = ENGINE_IDLE & map_state[v] = UNMAPPED
    & block_free[b] & level2 != leaf & node_free[level2] & node_free[leaf];
end;

function release_allowed(v: vbn_t): boolean;
begin
  return engine = ENGINE_IDLE & map_state[v] = MAPPED;
end;

ruleset take_response: boolean; take_invalidate: boolean;
        lookup_grant: lookup_grant_t; bank_grant: bank_grant_t do

  rule "edge"
    inputs_allowed(take_response, take_invalidate, lookup_grant, bank_grant, false)
  ==>
    set_inputs(take_response, take_invalidate, lookup_grant, bank_grant);
    edge();
  endrule;

  ruleset request_vbn: vbn_t do
    rule "edge with request"
      inputs_allowed(take_response, take_invalidate, lookup_grant, bank_grant, false)
    ==>
      set_inputs(take_response, take_invalidate, lookup_grant, bank_grant);
      set_request(request_vbn);
      edge();
    endrule;
  endruleset;

  ruleset target_vbn: vbn_t; block: block_t; level2: node_t; leaf: node_t do
    rule "edge with MAP"
      map_allowed(target_vbn, block, level2, leaf)
      & inputs_allowed(take_response, take_invalidate, lookup_grant, bank_grant, true)
    ==>
      set_inputs(take_response, take_invalidate, lookup_grant, bank_grant);
      set_map(target_vbn, block, level2, leaf);
      edge();
    endrule;

    ruleset request_vbn: vbn_t do
      rule "edge with MAP and request"
        map_allowed(target_vbn, block, level2, leaf)
        & inputs_allowed(take_response, take_invalidate, lookup_grant, bank_grant, true)
      ==>
        set_inputs(take_response, take_invalidate, lookup_grant, bank_grant);
        set_request(request_vbn);
        set_map(target_vbn, block, level2, leaf);
        edge();
      endrule;
    endruleset;
  endruleset;

  ruleset target_vbn: vbn_t do
    rule "edge with RELEASE"
      release_allowed(target_vbn)
      & inputs_allowed(take_response, take_invalidate, lookup_grant, bank_grant, true)
    ==>
      set_inputs(take_response, take_invalidate, lookup_grant, bank_grant);
      set_release(target_vbn);
      edge();
    endrule;

    ruleset request_vbn: vbn_t do
      rule "edge with RELEASE and request"
        release_allowed(target_vbn)
        & inputs_allowed(take_response, take_invalidate, lookup_grant, bank_grant, true)
      ==>
        set_inputs(take_response, take_invalidate, lookup_grant, bank_grant);
        set_request(request_vbn);
        set_release(target_vbn);
        edge();
      endrule;
    endruleset;
  endruleset;
endruleset;

-- INITIAL STATE
startstate
  for v: vbn_t do
    clear_entry(root[v]);
    clear_pointer(pointer_level2[v]);
    clear_pointer(pointer_leaf[v]);
    map_state[v] := UNMAPPED;
    undefine map_block[v];
  endfor;
  for n: node_t do
    clear_entry(node_store[n]);
    node_free[n] := true;
  endfor;
  clear_request(port);
  clear_request(stage1);
  other_lookup := false;
  clear_hit(stage2);
  for w: way_t do
    walk_cache[w].valid := false;
    undefine walk_cache[w].vbn;
    undefine walk_cache[w].block;
  endfor;
  for s: fill_slot_t do clear_fill(fill_queue[s]); endfor;
  for s: miss_slot_t do clear_miss(miss_queue[s]); endfor;
  for c: context_t do clear_context(c); endfor;
  for s: response_slot_t do clear_response(response_queue[s]); endfor;
  for s: invalidate_slot_t do undefine invalidate_queue[s]; endfor;
  invalidate_count := 0;
  engine := ENGINE_IDLE;
  undefine command_vbn;
  undefine command_block;
  undefine command_level2;
  undefine command_leaf;
  for b: block_t do
    block_free[b] := true;
    invalidated[b] := false;
  endfor;
  clear_inputs();
endstartstate;

-- TABLE SHAPE
invariant "a mapped VBN has its whole path"
  forall v: vbn_t do
    map_state[v] = MAPPED ->
      (root[v].kind = POINTER && node_store[root[v].node].kind = POINTER
       && node_store[node_store[root[v].node].node].kind = LEAF
       && node_store[node_store[root[v].node].node].block = map_block[v])
  endforall;

-- DEADLOCK
liveness "the pipelines can empty"
  engine = ENGINE_IDLE & in_flight() = 0;
