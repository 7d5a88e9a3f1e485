Sandperch-DCM protocol models
=============================

The release protocol is the part of ``dcm`` where a wrong order of events
hands a block, or a table node, to a second user while the first still holds
it. We check it with two Murphi models, compiled by rumur and run by
``make model`` outside CI:

- the message model (``murphi/dcm_messages.m``) follows commands,
  invalidates, acknowledgments and core resets between the fabric manager,
  ``dcm`` and two hosts, with every message an event of its own;
- the pipeline model (``murphi/dcm_pipeline.m``) follows the lookup, the
  walker, the node store and the command engine edge by edge, with their
  tables, through MAP and RELEASE.

Both are kept at the smallest size at which requests and commands collide.
The rules they follow are those of the Sandperch-DCM interface (sections
Release, Acknowledgments, Collisions and Resets) and of the Sandperch-DCM
specification (sections Pipelines and Release ordering).

Running the models
------------------

``murphi/run.sh`` copies each model into ``build/murphi``
(or ``$MODEL_WORK``), sets the constants of the run, generates the checker
with ``rumur --threads 2`` and builds it with ``cc -O2 -mcx16 ... -lpthread``.
Each checker gets 300 s. A run fails when a tool is missing, a constant
cannot be set, the build fails, the checker times out, or the outcome is not
the expected one. Names given as arguments select runs.

The correct models must end with ``No error found``. Each broken variant
must end with a counterexample that contains the message listed for it, so a
variant that stops failing, or fails for another reason, fails the run.

The figures below are from one ``make model`` run on the shared 15-core
machine, which took 6 min 27 s in all, compilation included. The seconds
are the checker's wall-clock time as measured by the script, with two
threads. The pipeline model took 87 s to 135 s in different runs,
depending on the load. The state counts of the variants change from run to
run, because the two threads race to the first error.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - Expected
     - States
     - Seconds
   * - ``messages``
     - 2 hosts, 2 blocks, 2 entries, 1 VBN a host, 1 core reset, duplicates
     - pass
     - 757,470
     - 36
   * - ``messages_share``
     - 2 hosts, 2 blocks, 2 entries, 2 VBNs a host, no reset or duplicate
     - pass
     - 124,479
     - 7
   * - ``pipeline``
     - 1 host, 2 VBNs, 2 blocks, root and 2 nodes, 2 contexts
     - pass
     - 70,014
     - 135
   * - ``messages_v1`` to ``messages_v7``
     - as ``messages`` (``v4`` as ``messages_share``)
     - counterexample
     - 15 to 25,512
     - 0 to 1
   * - ``pipeline_v2`` to ``pipeline_v5``
     - as ``pipeline``
     - counterexample
     - 15,472 to 20,919
     - 7 to 9

Symmetry reduction is on (hosts, blocks, VBNs, tracker entries and nodes are
scalarsets). Without it the pipeline model reaches 555,864 states.

Message model
-------------

Scope
~~~~~

The fabric manager sends MAP, SHARE and RELEASE. MAP takes any free block,
SHARE maps the source's block into the target and fails with ALREADY_OWNER
or ALREADY_MAPPED as the interface states, and RELEASE runs step 1 at once
and steps 4 and 5 later. In between, the model lets hosts translate, so a
response that carries the block can still be queued. Step 5 takes any idle
tracker entry, toggles its generation bit and queues one invalidate for each
owner.

A host takes its response, or the invalidate at the head of its queue, at
any time. When it takes an invalidate it stops using the block and sends
the acknowledgment. Acknowledgments travel on an unordered link that holds
two of each host. Any acknowledgment in flight can be copied while a slot is
free, so a duplicate can arrive before or after the original. The tracker counts an
acknowledgment when its entry waits, its generation matches and the entry
still waits for that host, and it retires a complete entry at any time.

A core reset clears every table, queue and tracker entry. Acknowledgments in
flight survive it. A host holds its translations until it discards them, and
MAP and SHARE wait until every host has discarded (the fabric manager's duty
in the interface, section Resets).

Checks
~~~~~~

- ownership: a free block is handed out only when no host holds it, and a
  block retires only when no host holds it. Two invariants tie the holders
  to the owner records and the owner records to the tables;
- data: a translation names a block that the host owns, at the VBN that
  maps it, unless the block is being released;
- order: when a host takes the invalidate for a block, no response of its
  own carries the block and none of its VBNs maps it. A releasing block is
  mapped nowhere;
- unexpected messages: every acknowledgment carries the use of the entry it
  was sent for. The tracker must count it exactly when it acknowledges the
  entry's current use for a host still pending, so a stale acknowledgment
  that counts and a genuine one that is dropped are both errors. An
  invalidate to a host that does not own a releasing block is an error;
- deadlock: from every state a state with no release in progress can be
  reached. A core reset ends every release, so in the ``messages`` run the
  check applies only once its one reset has been taken. In
  ``messages_share`` there is no reset and it applies everywhere.

What it leaves out
~~~~~~~~~~~~~~~~~~

- QUERY, the errors POOL_FULL, TABLE_FULL and TAGS_FULL, labels and tags;
- the lookup's timing. A request reads the table when it is taken, and the
  host's response queue holds one response;
- the 1,024-cycle bounds as time. See the decisions below;
- duplicates and resets together with two VBNs a host. With two VBNs,
  duplicates alone gave 4,923,467 states in 569 s on one thread, and
  duplicates with a reset did not finish in 10 minutes. So ``messages`` has
  one VBN a host, and ``messages_share`` has two VBNs without resets and
  duplicates. ALREADY_OWNER at another VBN is checked only in
  ``messages_share``.

Decisions
~~~~~~~~~

- Tracker entries are taken and retired in any order. This covers the
  lowest-free choice and the oldest-first retirement of the RTL.
- The quiet period and the host's 1,024-cycle bound are one guard: no entry
  is taken while an acknowledgment from before the reset is in flight.
- A duplicate must arrive before its entry is taken twice more. The
  specification has no such bound, so this is finding M1 below, and
  ``messages_v5`` removes the guard.
- The link holds two acknowledgments a host. Slots are kept packed, so the
  order in which messages sit in the link does not add states.
- At most one core reset a run, so that the deadlock check has states to
  work on.

Pipeline model
--------------

Scope
~~~~~

One host has two VBNs that differ in digit 1, so their paths share only the
root. Two allocatable nodes and two blocks mean that only one VBN is mapped
at a time, that every release empties and unlinks both nodes, and that the
next MAP reuses them, possibly in the other role. A node holds only the one
entry on the path. The model has every table that the release touches:

.. list-table::
   :header-rows: 1

   * - Table
     - Model
     - Design
   * - Node store
     - root with 2 entries, 2 nodes of 1 entry, one bank
     - 512 nodes of 16 entries, 4 banks
   * - Walk cache
     - one set of 2 ways
     - 256 sets of 2 ways
   * - Pointer cache
     - one entry for each of the 4 keys
     - 32 entries, round-robin replacement
   * - Walk-cache fill queue
     - 1 entry
     - 4 entries
   * - Miss queue, contexts
     - 2, 2
     - 4, ``CONTEXTS_PER_HOST``
   * - Response queue
     - 2 requests in flight or waiting
     - 8
   * - Invalidate queue
     - 2
     - one for each waiting release

Each rule firing is one ``core_clk`` edge. The timing is that of the
specification, section Pipelines: the lookup reads both caches in the cycle
after its grant, a hit responds on the next edge, and a miss enters the miss
queue. A walk level takes two edges, the read and then the check, and the
check writes the pointer cache, computes the next address and asks for the
grant in the same edge. A leaf check queues the walk-cache fill and the
response. The command engine writes one node-store row an edge, MAP top
down (root, level 2, leaf) and release step 1 bottom up (leaf, level 2,
root). The release then runs steps 2 to 5 as states of the engine: the mark,
the drain, the walk-cache invalidation with the fill flush, one
pointer-cache invalidation for each unlinked node, the second mark and
drain, the wait for the response queue, the free, and the invalidate.

Other hosts appear only as the winners of the two arbiters. In any edge the
walk-cache port can go to another host's lookup and the node store to
another walker, and the engine and our walker can lose the node store to
each other. A cycle without a lookup takes the walk-cache invalidation or a
queued fill, which covers forced fills.

Checks
~~~~~~

- order: a response that carries a block never leaves after the host has
  taken its invalidate, and at step 5 no copy of the block is left in stage
  2, a walk, the fill queue, the walk cache or the response queue;
- data: a translation names the block that its VBN maps or is releasing,
  and a request accepted while its VBN was mapped, and not released while it
  was in flight, never gets status 3;
- ownership of nodes: at step 4 no miss, walk or pointer-cache entry holds
  an unlinked node, and no walk ever reads a free node;
- table shape: a mapped VBN has its whole path;
- overflow: the miss queue and the response queue never overflow;
- deadlock: from every state the engine can be idle with nothing in flight.

What it leaves out
~~~~~~~~~~~~~~~~~~

- SHARE, QUERY, other hosts' own tables and the tracker. Taking an
  invalidate frees the block at once, which is earlier than retirement;
- core reset and memory initialization;
- a leaf or level-2 node that stays in use after a release, and a path that
  is only partly new at MAP;
- the bank XOR and round-robin order. Losing an arbiter has no bound in the
  model, where the design bounds it by the round robin over nine
  requesters. The counterexample of ``pipeline_v2`` needs a walk to wait
  four edges for the node store;
- the 8-cycle rule for forced fills and the dropping of a second walker's
  fill in the same cycle;
- the one-cycle register on pointer-cache fills in the RTL. The model writes
  a fill in its check edge, as the specification describes it.

Decisions
~~~~~~~~~

- A flush at step 3 also drops a fill that the walker queues in the same
  edge, and a pointer-cache invalidation wins over a fill of the same edge.
  The RTL does both (``fill_flush`` blocks the push, and a staged
  pointer-cache fill naming the invalidated node is dropped).
- A walker's read sees the node store as it was before a write granted at
  the same edge, because the read took place in the cycle that ends there.
- The drain mark reaches every lookup stage, miss-queue entry and context at
  the edge after the last step-1 write, and at the edge of the last
  pointer-cache invalidation. The RTL samples its drain flag three cycles
  after the mark.
- A request in the port register that has not been granted is not marked,
  as the specification says.
- A fill goes to the way that holds its VBN, else to an empty way, else to
  way 0.
- The pointer cache never evicts. An eviction only removes a shortcut, so a
  walk starts higher and reads the current table.
- The response queue is limited to two requests. With three, the model
  without its deadlock check reached 469,239 states in 394 s on one thread.

Broken variants
---------------

Each variant changes one rule of the design. All of them are in the run
list and must fail with the message given.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Counterexample
   * - ``messages_v1``
     - no discard before the first MAP after a core reset
     - free block given while a host may hold it
   * - ``messages_v2``
     - acknowledgments matched without the generation bit
     - a stale acknowledgment counts
   * - ``messages_v3``
     - no quiet period after a core reset
     - an acknowledgment from before the reset counts
   * - ``messages_v4``
     - SHARE to an owner at another VBN accepted
     - a mapping without its owner record
   * - ``messages_v5``
     - a duplicate may arrive after its entry is taken twice more
     - a duplicate counts (finding M1)
   * - ``messages_v6``
     - step 4 does not wait for the response queues
     - a response with the block is queued at its invalidate
   * - ``messages_v7``
     - a counted acknowledgment leaves its pending bit set
     - deadlock check violated
   * - ``pipeline_v2``
     - step 4 drains only what step 2 marked
     - node freed while a walk holds it
   * - ``pipeline_v3``
     - queued walk-cache fills kept at step 3
     - block still in the pipelines at step 5
   * - ``pipeline_v4``
     - step 4 does not wait for the response queue
     - block still in the pipelines at step 5
   * - ``pipeline_v5``
     - pointer cache not invalidated at step 3
     - node freed while the pointer cache holds it

Variant 1 of the pipeline model leaves out the drain of step 2. It gives no
counterexample, with two requests in flight (63,987 states) or three (417,165
states, no deadlock check). In the model every fill is made at the check
that follows its read, step 1 takes three writes, and step 3 flushes the fill
queue, so nothing that step 2 waits for can still reach a cache after step
3. The RTL registers pointer-cache fills for one cycle, and the step-2
drain covers that. Because the variant passes, it is not in the run list.

Findings
--------

M1. A duplicate acknowledgment can retire a later release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generation bit tells apart two consecutive uses of a tracker entry, not
three. Counterexample of ``messages_v5`` (entry E, hosts 0 and 1):

1. Host 0 has block A, host 1 has block B.
2. RELEASE of A takes E (generation 1). Host 0 takes the invalidate and
   acknowledges (E, 1), and the acknowledgment is sent a second time.
3. The first copy counts and the release of A retires. The second copy is
   still on its way.
4. RELEASE of B takes E (generation 0). Host 1 acknowledges and it retires.
5. MAP gives A to host 0 again, and its RELEASE takes E (generation 1).
6. The late copy of (E, 1) from step 2 arrives. It matches entry, generation
   and pending host, so it counts, and the release retires before host 0 has
   taken its invalidate. Block A is free while host 0 may still use it.

Because the RTL takes the lowest free entry, entry 0 is reused at every
release when releases do not overlap, so three uses can fall well within the
1,024 cycles that a host may take. The interface, section Collisions,
promises that a duplicate is dropped and counted. That holds only if the
duplicate arrives before its entry is taken twice more. The model keeps this
as an assumption on the hosts until the interface states it or the tracker
enforces it.

P1. Drain of step 2
~~~~~~~~~~~~~~~~~~~

Not a counterexample. Under the specified timing the pipeline model finds no
case that needs the step-2 drain (see Broken variants). It stays in the
design because the RTL's pointer cache stages a fill for one cycle before
it writes it, and the drain flag counts the staged fill.

The counterexamples of the other variants repeat failing cases that the
Sandperch-DCM design review already lists with their fixes. ``pipeline_v2``,
for example, is the walk that starts from a pointer-cache hit on the
unlinked level-2 node between steps 1 and 3 and waits four edges for the
node store.
