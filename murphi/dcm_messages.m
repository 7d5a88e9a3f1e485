-- Release protocol of dcm at message level: two hosts, two blocks, two tracker entries.

const
  HOSTS: 2;
  BLOCKS: 2;
  VBNS: 2;
  ENTRIES: 2;
  ACK_SLOTS: 2;
  DUPLICATES: 1;  -- duplicate acknowledgments a run may send
  RESETS: 1;      -- core resets a run may take

  -- 0 the rules as specified
  -- 1 no discard before the first MAP after a core reset
  -- 2 acknowledgments matched without the generation bit
  -- 3 no quiet period after a core reset
  -- 4 SHARE to a host that already owns the block is accepted
  -- 5 an entry may be taken twice while an acknowledgment of its first use is in flight
  VARIANT: 0;

type
  host_t: 0..HOSTS-1;
  block_t: 0..BLOCKS-1;
  vbn_t: 0..VBNS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..ENTRIES-1;
  ack_slot_t: 0..ACK_SLOTS-1;

  mapping_t: record
    mapped: boolean;
    block: block_t;
  end;

  tracker_t: record
    waiting: boolean;
    block: block_t;
    pending: array [host_t] of boolean;
    generation: boolean;
  end;

  invalidate_t: record
    valid: boolean;
    block: block_t;
    entry: entry_t;
    generation: boolean;
  end;

  ack_t: record
    valid: boolean;
    entry: entry_t;
    generation: boolean;
    before_reset: boolean;
  end;

var
  -- DCM TABLES
  table: array [host_t] of array [vbn_t] of mapping_t;
  allocated: array [block_t] of boolean;
  owner: array [block_t] of array [host_t] of boolean;
  member_vbn: array [block_t] of array [host_t] of vbn_t;
  shared: array [block_t] of boolean;
  releasing: array [block_t] of boolean;
  tracker: array [entry_t] of tracker_t;

  -- COMMAND ENGINE
  release_busy: boolean;
  release_block: block_t;

  -- HOST LINKS
  response: array [host_t] of mapping_t;
  response_valid: array [host_t] of boolean;
  invalidate_queue: array [host_t] of array [slot_t] of invalidate_t;
  ack_link: array [host_t] of array [ack_slot_t] of ack_t;

  -- HOSTS
  holds: array [host_t] of array [block_t] of boolean;
  invalidated: array [host_t] of array [block_t] of boolean;  -- invalidate taken since b was last given to h
  must_discard: array [host_t] of boolean;
  duplicates_sent: 0..DUPLICATES;
  resets_taken: 0..RESETS;

-- HELPERS
function discard_done(): boolean;
begin
  if VARIANT = 1 then return true; endif;
  for h: host_t do
    if must_discard[h] then return false; endif;
  endfor;
  return true;
end;

function ack_in_flight(e: entry_t; g: boolean; old: boolean): boolean;
begin
  for h: host_t do
    for s: ack_slot_t do
      if ack_link[h][s].valid & ack_link[h][s].entry = e & ack_link[h][s].generation = g
         & ack_link[h][s].before_reset = old then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function old_ack_in_flight(): boolean;
begin
  for h: host_t do
    for s: ack_slot_t do
      if ack_link[h][s].valid & ack_link[h][s].before_reset then return true; endif;
    endfor;
  endfor;
  return false;
end;

function response_holds(b: block_t): boolean;
begin
  for h: host_t do
    if owner[b][h] & response_valid[h] & response[h].mapped & response[h].block = b then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_mapping(var m: mapping_t);
begin
  m.mapped := false;
  undefine m.block;
end;

procedure give(h: host_t; v: vbn_t; b: block_t);
begin
  owner[b][h] := true;
  member_vbn[b][h] := v;
  table[h][v].mapped := true;
  table[h][v].block := b;
  invalidated[h][b] := false;
end;

-- HOST REQUESTS
-- The lookup reads the table when the request is taken. Its cycle timing
-- is in the pipeline model.
ruleset h: host_t; v: vbn_t do
  rule "request"
    !response_valid[h]
  ==>
    response_valid[h] := true;
    response[h] := table[h][v];
  endrule;
endruleset;

ruleset h: host_t do
  rule "host takes response"
    response_valid[h]
  ==>
    if response[h].mapped then
      assert !invalidated[h][response[h].block] "order: response after invalidate";
      assert owner[response[h].block][h] "data: translation to a block not owned";
      holds[h][response[h].block] := true;
    endif;
    response_valid[h] := false;
    clear_mapping(response[h]);
  endrule;
endruleset;

-- MAP
ruleset h: host_t; v: vbn_t do
  rule "MAP"
    !release_busy & discard_done()
  ==>
    if !table[h][v].mapped then
      for b: block_t do
        if !allocated[b] & table[h][v].mapped = false then
          allocated[b] := true;
          give(h, v, b);
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- SHARE
ruleset source: host_t; source_vbn: vbn_t; target: host_t; target_vbn: vbn_t do
  rule "SHARE"
    !release_busy & discard_done() & table[source][source_vbn].mapped
  ==>
  var b: block_t;
  begin
    b := table[source][source_vbn].block;
    if owner[b][target] & VARIANT != 4 then
      -- ALREADY_OWNER
    elsif table[target][target_vbn].mapped then
      -- ALREADY_MAPPED
    else
      shared[b] := true;
      give(target, target_vbn, b);
    endif;
  endrule;
endruleset;

-- RELEASE STEP 1
ruleset h: host_t; v: vbn_t do
  rule "RELEASE"
    !release_busy & table[h][v].mapped
  ==>
  var b: block_t;
  begin
    b := table[h][v].block;
    for o: host_t do
      if owner[b][o] then
        clear_mapping(table[o][member_vbn[b][o]]);
      endif;
    endfor;
    releasing[b] := true;
    release_busy := true;
    release_block := b;
  endrule;
endruleset;

-- RELEASE STEPS 4 AND 5
-- The quiet period stands for the 1,024-cycle rule, and the second guard for
-- the bound on a late or duplicate acknowledgment of an entry's previous use.
ruleset e: entry_t do
  rule "release queues invalidates"
    release_busy & !response_holds(release_block) & !tracker[e].waiting
    & (VARIANT = 3 | !old_ack_in_flight())
    & (VARIANT = 5 | !ack_in_flight(e, !tracker[e].generation, false))
    & (e = 0 | tracker[0].waiting)
  ==>
  var b: block_t;
      placed: boolean;
  begin
    b := release_block;
    tracker[e].waiting := true;
    tracker[e].block := b;
    tracker[e].generation := !tracker[e].generation;
    for o: host_t do
      tracker[e].pending[o] := owner[b][o];
      if owner[b][o] then
        placed := false;
        for s: slot_t do
          if !placed & !invalidate_queue[o][s].valid then
            placed := true;
            invalidate_queue[o][s].valid := true;
            invalidate_queue[o][s].block := b;
            invalidate_queue[o][s].entry := e;
            invalidate_queue[o][s].generation := tracker[e].generation;
          endif;
        endfor;
      endif;
    endfor;
    release_busy := false;
    undefine release_block;
  endrule;
endruleset;

-- HOST TAKES INVALIDATE
ruleset h: host_t; s: ack_slot_t do
  rule "host acknowledges"
    invalidate_queue[h][0].valid & !ack_link[h][s].valid
  ==>
    holds[h][invalidate_queue[h][0].block] := false;
    invalidated[h][invalidate_queue[h][0].block] := true;
    ack_link[h][s].valid := true;
    ack_link[h][s].entry := invalidate_queue[h][0].entry;
    ack_link[h][s].generation := invalidate_queue[h][0].generation;
    ack_link[h][s].before_reset := false;
    for i: slot_t do
      if i < ENTRIES-1 then
        invalidate_queue[h][i] := invalidate_queue[h][i+1];
      endif;
    endfor;
    invalidate_queue[h][ENTRIES-1].valid := false;
    undefine invalidate_queue[h][ENTRIES-1].block;
    undefine invalidate_queue[h][ENTRIES-1].entry;
    undefine invalidate_queue[h][ENTRIES-1].generation;
  endrule;
endruleset;

ruleset h: host_t; s: ack_slot_t; t: ack_slot_t do
  rule "duplicate acknowledgment"
    duplicates_sent < DUPLICATES & ack_link[h][s].valid & !ack_link[h][t].valid
  ==>
    ack_link[h][t] := ack_link[h][s];
    duplicates_sent := duplicates_sent + 1;
  endrule;
endruleset;

-- TRACKER TAKES ACKNOWLEDGMENT
ruleset h: host_t; s: ack_slot_t do
  rule "acknowledgment arrives"
    ack_link[h][s].valid
  ==>
  var e: entry_t;
  begin
    e := ack_link[h][s].entry;
    if tracker[e].waiting & tracker[e].pending[h]
       & (VARIANT = 2 | tracker[e].generation = ack_link[h][s].generation) then
      tracker[e].pending[h] := false;
    endif;
    ack_link[h][s].valid := false;
    undefine ack_link[h][s].entry;
    undefine ack_link[h][s].generation;
    undefine ack_link[h][s].before_reset;
  endrule;

  rule "acknowledgment from before reset lost"
    ack_link[h][s].valid & ack_link[h][s].before_reset
  ==>
    ack_link[h][s].valid := false;
    undefine ack_link[h][s].entry;
    undefine ack_link[h][s].generation;
    undefine ack_link[h][s].before_reset;
  endrule;
endruleset;

-- RETIREMENT
ruleset e: entry_t do
  rule "retire"
    tracker[e].waiting & forall h: host_t do !tracker[e].pending[h] endforall
  ==>
  var b: block_t;
  begin
    b := tracker[e].block;
    for h: host_t do
      owner[b][h] := false;
      undefine member_vbn[b][h];
    endfor;
    shared[b] := false;
    releasing[b] := false;
    allocated[b] := false;
    tracker[e].waiting := false;
    undefine tracker[e].block;
  endrule;
endruleset;

-- CORE RESET
rule "core reset"
  resets_taken < RESETS
==>
  for h: host_t do
    for v: vbn_t do clear_mapping(table[h][v]); endfor;
    response_valid[h] := false;
    clear_mapping(response[h]);
    for s: slot_t do
      invalidate_queue[h][s].valid := false;
      undefine invalidate_queue[h][s].block;
      undefine invalidate_queue[h][s].entry;
      undefine invalidate_queue[h][s].generation;
    endfor;
    for s: ack_slot_t do
      if ack_link[h][s].valid then ack_link[h][s].before_reset := true; endif;
    endfor;
    must_discard[h] := true;
  endfor;
  for b: block_t do
    allocated[b] := false;
    shared[b] := false;
    releasing[b] := false;
    for h: host_t do owner[b][h] := false; undefine member_vbn[b][h]; endfor;
  endfor;
  for e: entry_t do
    tracker[e].waiting := false;
    undefine tracker[e].block;
    tracker[e].generation := false;
    for h: host_t do tracker[e].pending[h] := false; endfor;
  endfor;
  release_busy := false;
  undefine release_block;
  resets_taken := resets_taken + 1;
endrule;

-- System rule after a core reset. A host may discard at any time before the
-- fabric manager sends its first MAP.
ruleset h: host_t do
  rule "host discards after reset"
    must_discard[h]
  ==>
    for b: block_t do holds[h][b] := false; endfor;
    must_discard[h] := false;
  endrule;
endruleset;

-- INITIAL STATE
startstate
  for h: host_t do
    for v: vbn_t do clear_mapping(table[h][v]); endfor;
    response_valid[h] := false;
    clear_mapping(response[h]);
    for s: slot_t do
      invalidate_queue[h][s].valid := false;
      undefine invalidate_queue[h][s].block;
      undefine invalidate_queue[h][s].entry;
      undefine invalidate_queue[h][s].generation;
    endfor;
    for s: ack_slot_t do
      ack_link[h][s].valid := false;
      undefine ack_link[h][s].entry;
      undefine ack_link[h][s].generation;
      undefine ack_link[h][s].before_reset;
    endfor;
    for b: block_t do
      holds[h][b] := false;
      invalidated[h][b] := false;
    endfor;
    must_discard[h] := false;
  endfor;
  for b: block_t do
    allocated[b] := false;
    shared[b] := false;
    releasing[b] := false;
    for h: host_t do owner[b][h] := false; undefine member_vbn[b][h]; endfor;
  endfor;
  for e: entry_t do
    tracker[e].waiting := false;
    undefine tracker[e].block;
    tracker[e].generation := false;
    for h: host_t do tracker[e].pending[h] := false; endfor;
  endfor;
  release_busy := false;
  undefine release_block;
  duplicates_sent := 0;
  resets_taken := 0;
endstartstate;

-- OWNERSHIP
invariant "allocated block held only by its owners"
  forall b: block_t do forall h: host_t do
    (allocated[b] & holds[h][b]) -> owner[b][h]
  endforall endforall;

invariant "two holders only for a shared block"
  forall b: block_t do forall h: host_t do forall k: host_t do
    (h != k & allocated[b] & holds[h][b] & holds[k][b]) -> shared[b]
  endforall endforall endforall;

invariant "free block held only across a core reset"
  forall b: block_t do forall h: host_t do
    (!allocated[b] & holds[h][b]) -> must_discard[h]
  endforall endforall;

invariant "owners match the tables"
  forall b: block_t do forall h: host_t do
    (owner[b][h] & !releasing[b]) -> (table[h][member_vbn[b][h]].mapped & table[h][member_vbn[b][h]].block = b)
  endforall endforall;
