const
  HOSTS: 2;
  BLOCKS: 2;
  VBNS: 1;
  ENTRIES: 2;
  ACK_SLOTS: 2;   -- acknowledgments in flight from one host
  RESETS: 1;      -- core resets in one run
  DUPLICATES: true;

  -- 0 the rules as specified
  -- 1 no discard before the first MAP after a core reset
  -- 2 acknowledgments matched without the generation bit
  -- 3 no quiet period after a core reset
  -- 4 SHARE to a host that already owns the block is accepted
  -- 5 a duplicate acknowledgment may arrive after its entry is taken twice more
  -- 6 release step 4 does not wait for the owners' response queues
  -- 7 an acknowledgment that counts leaves its pending bit set
  VARIANT: 0;

type
  host_t: scalarset(HOSTS);
  block_t: scalarset(BLOCKS);
  vbn_t: scalarset(VBNS);
  entry_t: scalarset(ENTRIES);
  queue_slot_t: 0..ENTRIES-1;
  ack_slot_t: 0..ACK_SLOTS-1;

  mapping_t: record
    mapped: boolean;
    block: block_t;
  end;

  response_t: record
    valid: boolean;
    vbn: vbn_t;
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
    current: boolean;       -- acknowledges the entry's present use
    before_reset: boolean;
  end;

var
  -- TABLES AND OWNERSHIP
  table: array [host_t] of array [vbn_t] of mapping_t;
  owner: array [block_t] of array [host_t] of boolean;
  member_vbn: array [block_t] of array [host_t] of vbn_t;
  releasing: array [block_t] of boolean;

  -- RELEASE TRACKER
  tracker: array [entry_t] of tracker_t;

  -- COMMAND ENGINE
  release_busy: boolean;
  release_block: block_t;

  -- HOST LINKS
  response: array [host_t] of response_t;
  invalidate_queue: array [host_t] of array [queue_slot_t] of invalidate_t;
  ack_link: array [host_t] of array [ack_slot_t] of ack_t;

  -- HOSTS
  holds: array [host_t] of array [block_t] of boolean;
  must_discard: array [host_t] of boolean;
  resets_taken: 0..RESETS;

-- FUNCTIONS
function allocated(b: block_t): boolean;
begin
  return releasing[b] | exists h: host_t do owner[b][h] endexists;
end;

function discard_done(): boolean;
begin
  return VARIANT = 1 | forall h: host_t do !must_discard[h] endforall;
end;

function pre_reset_ack_in_flight(): boolean;
begin
  return exists h: host_t do exists s: ack_slot_t do
    ack_link[h][s].valid & ack_link[h][s].before_reset
  endexists endexists;
end;

-- Duplicate of an older use of entry e, since the last core reset, that
-- carries generation g.
function stale_ack_in_flight(e: entry_t; g: boolean): boolean;
begin
  return exists h: host_t do exists s: ack_slot_t do
    ack_link[h][s].valid & ack_link[h][s].entry = e & ack_link[h][s].generation = g
    & !ack_link[h][s].current & !ack_link[h][s].before_reset
  endexists endexists;
end;

function response_holds(b: block_t): boolean;
begin
  return exists h: host_t do
    owner[b][h] & response[h].valid & response[h].mapped & response[h].block = b
  endexists;
end;

procedure clear_response(h: host_t);
begin
  response[h].valid := false;
  response[h].mapped := false;
  undefine response[h].vbn;
  undefine response[h].block;
end;

procedure clear_invalidate(var slot: invalidate_t);
begin
  slot.valid := false;
  undefine slot.block;
  undefine slot.entry;
  undefine slot.generation;
end;

procedure clear_ack(var slot: ack_t);
begin
  slot.valid := false;
  undefine slot.entry;
  undefine slot.generation;
  undefine slot.current;
  undefine slot.before_reset;
end;

-- Slots are kept packed from slot 0, so that the order of messages in an
-- unordered link does not multiply the states.
procedure remove_ack(h: host_t; s: ack_slot_t);
begin
  for i: ack_slot_t do
    if i >= s & i < ACK_SLOTS-1 then
      ack_link[h][i] := ack_link[h][i+1];
    endif;
  endfor;
  clear_ack(ack_link[h][ACK_SLOTS-1]);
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
end;

-- HOST REQUESTS
-- The table is read when the request is taken. The cycles between the read
-- and the response are in the pipeline model.
ruleset h: host_t; v: vbn_t do
  rule "request"
    !response[h].valid
  ==>
    response[h].valid := true;
    response[h].vbn := v;
    response[h].mapped := table[h][v].mapped;
    if table[h][v].mapped then response[h].block := table[h][v].block; endif;
  endrule;
endruleset;

ruleset h: host_t do
  rule "host takes response"
    response[h].valid
  ==>
  var b: block_t;
  begin
    if response[h].mapped then
      b := response[h].block;
      assert owner[b][h] "data: translation to a block the host does not own";
      assert releasing[b] | member_vbn[b][h] = response[h].vbn
        "data: translation to a block mapped at another VBN";
      holds[h][b] := true;
    endif;
    clear_response(h);
  endrule;
endruleset;

-- MAP
ruleset h: host_t; v: vbn_t; b: block_t do
  rule "MAP"
    !release_busy & discard_done() & !table[h][v].mapped & !allocated(b)
  ==>
    for k: host_t do
      assert !holds[k][b] "ownership: free block given while a host may hold it";
    endfor;
    give(h, v, b);
  endrule;
endruleset;

-- SHARE
ruleset source: host_t; source_vbn: vbn_t; target: host_t; target_vbn: vbn_t do
  rule "SHARE"
    !release_busy & discard_done() & table[source][source_vbn].mapped
    & (VARIANT = 4 | !owner[table[source][source_vbn].block][target])
    & !table[target][target_vbn].mapped
  ==>
    give(target, target_vbn, table[source][source_vbn].block);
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
-- The first guard stands for the 1,024-cycle quiet period and the host's
-- 1,024-cycle acknowledgment bound together. The second is the rule on
-- duplicates that the generation bit needs (see the notes on the models).
ruleset e: entry_t do
  rule "release queues invalidates"
    release_busy & (VARIANT = 6 | !response_holds(release_block))
    & !tracker[e].waiting
    & (VARIANT = 3 | !pre_reset_ack_in_flight())
    & (VARIANT = 5 | !stale_ack_in_flight(e, !tracker[e].generation))
  ==>
  var b: block_t;
      placed: boolean;
  begin
    b := release_block;
    tracker[e].waiting := true;
    tracker[e].block := b;
    tracker[e].generation := !tracker[e].generation;
    for h: host_t do
      for s: ack_slot_t do
        if ack_link[h][s].valid & ack_link[h][s].entry = e then
          ack_link[h][s].current := false;
        endif;
      endfor;
    endfor;
    for o: host_t do
      tracker[e].pending[o] := owner[b][o];
      if owner[b][o] then
        placed := false;
        for s: queue_slot_t do
          if !placed & !invalidate_queue[o][s].valid then
            placed := true;
            invalidate_queue[o][s].valid := true;
            invalidate_queue[o][s].block := b;
            invalidate_queue[o][s].entry := e;
            invalidate_queue[o][s].generation := tracker[e].generation;
          endif;
        endfor;
        assert placed "invalidate queue overflow";
      endif;
    endfor;
    release_busy := false;
    undefine release_block;
  endrule;
endruleset;

-- HOST TAKES INVALIDATE
ruleset h: host_t do
  rule "host acknowledges"
    invalidate_queue[h][0].valid & !ack_link[h][ACK_SLOTS-1].valid
  ==>
  var b: block_t;
      placed: boolean;
  begin
    b := invalidate_queue[h][0].block;
    assert owner[b][h] & releasing[b] "unexpected invalidate";
    assert !(response[h].valid & response[h].mapped & response[h].block = b)
      "order: response carrying the block still queued at its invalidate";
    for v: vbn_t do
      assert !(table[h][v].mapped & table[h][v].block = b)
        "order: block still mapped at its invalidate";
    endfor;
    holds[h][b] := false;

    placed := false;
    for s: ack_slot_t do
      if !placed & !ack_link[h][s].valid then
        placed := true;
        ack_link[h][s].valid := true;
        ack_link[h][s].entry := invalidate_queue[h][0].entry;
        ack_link[h][s].generation := invalidate_queue[h][0].generation;
        ack_link[h][s].current := true;
        ack_link[h][s].before_reset := false;
      endif;
    endfor;

    for i: queue_slot_t do
      if i < ENTRIES-1 then
        invalidate_queue[h][i] := invalidate_queue[h][i+1];
      endif;
    endfor;
    clear_invalidate(invalidate_queue[h][ENTRIES-1]);
  endrule;
endruleset;

-- A duplicate is a copy of an acknowledgment still in flight. Because the
-- link has no order, this also stands for one sent after the first arrived.
ruleset h: host_t; s: ack_slot_t do
  rule "duplicate acknowledgment"
    DUPLICATES & ack_link[h][s].valid & !ack_link[h][ACK_SLOTS-1].valid
  ==>
    ack_link[h][ACK_SLOTS-1] := ack_link[h][s];
  endrule;
endruleset;

-- TRACKER TAKES ACKNOWLEDGMENT
ruleset h: host_t; s: ack_slot_t do
  rule "acknowledgment arrives"
    ack_link[h][s].valid
  ==>
  var e: entry_t;
      counts: boolean;
  begin
    e := ack_link[h][s].entry;
    counts := tracker[e].waiting & tracker[e].pending[h]
              & (VARIANT = 2 | tracker[e].generation = ack_link[h][s].generation);
    assert counts = (ack_link[h][s].current & tracker[e].pending[h])
      "unexpected acknowledgment: counted for another use, or a genuine one dropped";
    if counts & VARIANT != 7 then
      tracker[e].pending[h] := false;
    endif;
    remove_ack(h, s);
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
      assert !holds[h][b] "ownership: block freed while a host holds it";
      owner[b][h] := false;
      undefine member_vbn[b][h];
    endfor;
    releasing[b] := false;
    tracker[e].waiting := false;
    undefine tracker[e].block;
  endrule;
endruleset;

-- CORE RESET
rule "core reset"
  resets_taken < RESETS
==>
  resets_taken := resets_taken + 1;
  for h: host_t do
    for v: vbn_t do clear_mapping(table[h][v]); endfor;
    clear_response(h);
    for s: queue_slot_t do clear_invalidate(invalidate_queue[h][s]); endfor;
    for s: ack_slot_t do
      if ack_link[h][s].valid then
        ack_link[h][s].before_reset := true;
        ack_link[h][s].current := false;
      endif;
    endfor;
    must_discard[h] := true;
  endfor;
  for b: block_t do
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
endrule;

-- A host may discard at any time before the fabric manager sends the first
-- MAP after a core reset.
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
    clear_response(h);
    for s: queue_slot_t do clear_invalidate(invalidate_queue[h][s]); endfor;
    for s: ack_slot_t do clear_ack(ack_link[h][s]); endfor;
    for b: block_t do holds[h][b] := false; endfor;
    must_discard[h] := false;
  endfor;
  for b: block_t do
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
  resets_taken := 0;
endstartstate;

-- OWNERSHIP
invariant "a block is held only by its owners"
  forall b: block_t do forall h: host_t do
    (allocated(b) & holds[h][b]) -> (owner[b][h] | must_discard[h])
  endforall endforall;

invariant "a free block is held only across a core reset"
  forall b: block_t do forall h: host_t do
    (!allocated(b) & holds[h][b]) -> must_discard[h]
  endforall endforall;

invariant "owners match the tables"
  forall b: block_t do forall h: host_t do
    (owner[b][h] & !releasing[b]) -> (table[h][member_vbn[b][h]].mapped & table[h][member_vbn[b][h]].block = b)
  endforall endforall;

invariant "a releasing block is mapped nowhere"
  forall b: block_t do forall h: host_t do forall v: vbn_t do
    releasing[b] -> !(table[h][v].mapped & table[h][v].block = b)
  endforall endforall endforall;

invariant "every mapping has its owner record"
  forall h: host_t do forall v: vbn_t do
    table[h][v].mapped -> (owner[table[h][v].block][h] & member_vbn[table[h][v].block][h] = v)
  endforall endforall;

-- DEADLOCK
-- A core reset ends every release, so the property holds only where no reset
-- is left to take.
liveness "every release can finish"
  resets_taken < RESETS
  | (!release_busy & forall e: entry_t do !tracker[e].waiting endforall);
