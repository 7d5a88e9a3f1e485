Sandperch-DCM specification
===========================

``dcm`` translates the request addresses of eight CXL hosts into blocks of a
4,096-block memory pool, and keeps the pool's ownership while a fabric
manager maps, shares, releases and queries blocks. It is one flat block on
ASAP7, clocked by ``core_clk`` at 850 MHz (period 1,176 ps), with about
62,000 standard cells after synthesis and ten SRAM macros. What is seen at the ports and in
the registers is defined in the Sandperch-DCM interface. This note gives the
structure behind it, the budgets, and the decisions that verification and
implementation rely on.

Addressing and the radix table
------------------------------

A block is 256 MiB. A request address splits into a 12-bit virtual block
number (VBN, ``addr[39:28]``) and an offset (``addr[27:0]``) that passes
untranslated. The VBN indexes a three-level, 16-way radix table with one
root per host.

.. list-table::
   :header-rows: 1

   * - Level
     - Digit
     - Address bits
     - VBN bits
   * - 1 (root)
     - d1
     - ``addr[39:36]``
     - ``v[11:8]``
   * - 2
     - d2
     - ``addr[35:32]``
     - ``v[7:4]``
   * - 3 (leaf)
     - d3
     - ``addr[31:28]``
     - ``v[3:0]``

The node store holds 512 nodes of 16 entries. Nodes 0 to 7 are the roots of
hosts 0 to 7 and are never freed. The other 504 come from the allocator. An
entry is 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - valid
   * - 14
     - leaf
   * - 13:12
     - 0
   * - 11:0
     - block (leaf entry), or node index in bits 8:0 with bits 11:9 zero
       (pointer entry)

Entry ``e`` of node ``n`` lies in bank ``e[3:2] ^ n[1:0]``, row ``n[8:1]``,
bits ``[64*n[0] + 16*e[1:0] +: 16]``. A node therefore takes half a row in
every bank, and the XOR spreads the roots and interior nodes over the four
banks.

Mapping the whole pool densely needs 256 leaf nodes, at most 128 level-2
nodes and the 8 roots, 392 in all, so it fits in 512. A sparse mapping can
run out of nodes first, and MAP then fails with TABLE_FULL. A node whose
entries are all invalid after a release is unlinked from its parent during
that release and freed at release step 4.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Host port (8)
     - ``dcm_host_port``
     - request register, enable and window check in the cycle after
       acceptance, 8-entry response queue with a slot reserved at acceptance, invalidate queue,
       acknowledgment register
   * - Lookup
     - ``dcm_lookup``
     - 8-to-1 round-robin arbiter, two-way walk cache (256 sets), walk-cache
       fill queue, miss dispatch to the walkers
   * - Pointer cache
     - ``dcm_pointer_cache``
     - inside the lookup. 32 entries in flops, fully associative, keyed by
       host, level and leading digits, round-robin replacement
   * - Walker (8)
     - ``dcm_walker``
     - 4-deep miss queue and ``CONTEXTS_PER_HOST`` contexts, one crossbar
       request a cycle
   * - Node store
     - ``dcm_node_store``
     - four banks, a 9-input round-robin arbiter per bank (8 walkers and the
       command engine), bank-side entry select, return registers, 128-bit
       read path to the command engine
   * - Command engine
     - ``dcm_command_engine``
     - fabric-manager link and its 4-entry response queue, one command at a
       time, table writes as whole-row read-modify-writes, node unlinking and
       freeing, drain barriers, cache invalidation
   * - Allocator
     - ``dcm_allocator``
     - bitmap of blocks and nodes, 144-bit summary of rows with a free bit,
       free queue that merges same-row updates
   * - Ownership
     - ``dcm_ownership``
     - ownership entries and the 64 shared tags, retirement clears
   * - Release tracker
     - ``dcm_release_tracker``
     - 32 entries (block, pending acknowledgments, generation, command
       identifier, age order)
   * - APB registers
     - ``dcm_apb_registers``, ``dcm_config_sync``
     - ``apb_clk`` registers and the handshakes in both directions
   * - Wrappers
     - ``dcm_sram_*``, ``dcm_clock_gate``, ``dcm_sync``, ``dcm_reset_sync``
     - every macro, clock gate and synchronizer

Memories
--------

Every macro is single-ported and has no write mask, so every partial update
is a read followed by a write of the whole row.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Node store banks
     - ``fakeram_256x128``
     - 4
     - two nodes a row, four 16-bit entries of each
   * - Walk-cache ways
     - ``fakeram7_256x34``
     - 2
     - one way each, 256 sets. Bit 33 valid, 32:18 key (host and VBN), 17:6
       block, 5:0 zero
   * - Allocator bitmap
     - ``fakeram7_256x32``
     - 1
     - rows 0 to 127 blocks, rows 128 to 143 nodes, one bit each, 1 free
   * - Ownership
     - ``fakeram_256x128``
     - 2
     - eight blocks a row. Entry bits 7:0 owners, 8 shared, 14:9 tag index,
       15 releasing
   * - Shared tags
     - ``fakeram7_64x256``
     - 1
     - one tag a row. Bits 63:0 label, 71:64 members, 83:72 block, and the
       VBN of member ``m`` at ``[84 + 12m +: 12]``

The only Liberty view of each macro is typical, with a 218 ps clock-to-output
and 50 ps setup and hold. The constraints derate it by 10% at every corner,
on the clock-to-output delay and on the setup and hold checks (55 ps each),
and every timing figure that rests on it is an estimate. The kit has no behavioral model of
``fakeram7_64x256``, so the project's wrapper carries one.

Pipelines
---------

Cycles count from the edge at which a request is accepted (edge 0), without
contention.

.. list-table::
   :header-rows: 1

   * - Edge
     - Hit
     - Miss
   * - 1
     - lookup granted, walk-cache and pointer-cache index registered
     - same
   * - 2
     - both ways read and compared, hit registered
     - miss and deepest pointer-cache hit registered, placed in the walker's
       miss queue
   * - 3
     - response in the port's response register, ``rsp_valid`` high
     - first node address granted to a bank
   * - 4
     -
     - level read, the bank selects the 16-bit entry
   * - 5, 7
     -
     - entry checked, next address, grant
   * - 6, 8
     -
     - next level read
   * - 9
     -
     - leaf checked, fill queued, response in the port

A hit responds after 3 cycles and a full miss after 9. A pointer-cache hit
skips one or two levels, 2 cycles each. Every walk level takes exactly two
cycles: the read, then the entry check, next address and crossbar grant.
The bank selects the entry from its 128-bit row in the read cycle, using the
half and word sent with the grant, so each bank returns 16 bits, a valid, a
host and a context number to every context instead of 128 bits. With more
than one context a host, the contexts of a walker alternate, so a walker
offers one request every cycle.

A miss is granted the lookup only if its walker's 4-deep miss queue can take
it, counting every lookup of that host already in flight. A hit therefore
never waits for a context, and a miss never has to be dropped or replayed.

Walk-cache fills
~~~~~~~~~~~~~~~~

Fills are optional. A walker offers a fill when its walk ends on a leaf. The
fill queue is 4 deep and takes one fill a cycle, round robin over walkers.
A fill that finds the queue full is dropped.

- A queued fill is written in a cycle with no lookup.
- A fill that has waited 8 cycles at the head of the queue goes ahead of
  the lookup, and at most one fill is forced in any 8 cycles. The wait
  restarts when a fill is written, so under an all-miss load a fill is
  forced every 9 cycles.
- A walk-cache invalidation from the command engine takes the port for one
  cycle and drops the fills still queued.

The plan's rule (forced after 4 cycles, at most one in any two) was replaced.
Under an all-miss load every miss produces a fill, so every miss used the
single port twice and the lookup started only 0.5 walks a cycle. That is 1.5
node reads a cycle, below the 2.5 required. With the present rule the lookup
loses at most one cycle in nine, and a hit waits at most one cycle for a
forced fill.

Release ordering
----------------

The rule the hosts rely on: no response carrying block ``b`` leaves for a
host after that host's invalidate for ``b``. A release runs the six steps
in the Sandperch-DCM interface, section Release. They follow from where a
stale copy of ``b``, or of the index of a node that is being freed, can be
held:

- in a leaf entry of an owner's table, which step 1 clears. Emptied nodes
  are unlinked in the same step, so no new walk from a root reaches them;
- in a lookup, a queued miss or a walk that read the table or a cache before
  step 1. Step 2 waits for all of these, with their fills, so that no later
  fill can bring ``b`` or an unlinked node back into a cache;
- in the walk cache or the pointer cache. Step 3 invalidates them and drops
  fills still queued;
- in a lookup, queued miss or walk that read a cache between steps 1 and 3,
  including a walk that started from a pointer-cache hit on an unlinked node.
  Step 4 waits for every one in flight at the end of step 3, however it
  started, and for the owners' response queues to hold no ``b``. Only then
  are the unlinked nodes freed;
- nowhere after step 4, so the invalidate sent at step 5 is the last thing
  about ``b`` that the host receives.

The drains use a mark: the command engine pulses ``drain_mark``, every
lookup stage, miss-queue entry and context in flight is marked, and the
engine waits until no mark is left. Because the next command starts only
after step 5, a MAP never writes into a node that is being freed.

At retirement the ownership entry and the tag are cleared in memory first,
then the block goes to the allocator, then the response is queued. A block
handed out before its clear had landed could have its new owner erased by
that delayed clear.

Fabric-manager commands
-----------------------

The encodings, error codes and response order are in the Sandperch-DCM
interface, section Fabric-manager commands. SHARE to a host that already
owns the block, at any VBN, fails with ALREADY_OWNER and changes nothing.
The tag record holds one VBN for each member, so a second mapping of the
same host could not be found and cleared by a release.

Performance
-----------

A hit load sustains one translation a cycle, summed over the hosts, because
the walk cache does one lookup a cycle and an all-hit load has no fills.

Misses are bounded in three places:

- The lookup starts at most one walk a cycle. Under an all-miss load no
  cycle is free of lookups, so fills go in only when forced, one cycle in
  nine. That leaves 8/9 of a walk a cycle, and a full walk reads three
  nodes, so the ceiling is 8/9 x 3 = 2.67 node reads a cycle. Pointer-cache
  hits lower it further, because they shorten walks.
- The walkers offer up to eight requests a cycle to four banks. With random
  banks and one request a walker, the 8-to-4 crossbar grants about 3.3 a
  cycle (estimate), above the lookup bound.
- The plan estimated about 2.3 node reads a cycle at one context a host.
  The bench measures 2.64 at both one and two contexts (see Size and
  CONTEXTS_PER_HOST). The two runs took the same number of cycles, which
  suggests that the lookup arbiter, which under full load grants each host
  once in eight cycles, sets the rate and a second context is seldom used.
  This reading has not been checked against a waveform.

The requirement is at least 2.5 node reads a cycle on an all-miss load, with
four reads in one cycle seen at least once. The margin over the lookup
ceiling is small, and the ``miss`` bench run is the measure of it.

``NODE_READS`` counts the node-store reads granted to walkers and wraps at
2^32. ``PEAK_NODE_READS`` holds the most such reads in one cycle since the
core reset (0 to 4). The ``miss`` run loads all eight hosts with misses on
mapped blocks, over more keys than the walk cache and the pointer cache
hold, reads ``NODE_READS`` at both ends of a measured window, and divides
the difference by the window's ``core_clk`` cycles.

Size and CONTEXTS_PER_HOST
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Flops (estimate)
   * - 16 contexts
     - 1,500
   * - 8 host ports
     - 2,000
   * - Pointer cache
     - 700
   * - Release tracker
     - 1,100
   * - Crossbar, lookup, command engine, allocator, ownership
     - 2,300
   * - APB registers and handshakes
     - 600

That is about 8,500 flops and, with logic, about 50,000 cells at two
contexts a host. The estimate was low. Synthesis counted 64,306 cells at
two contexts a host, 29% more (68,080 on the final database of run
route-9, with scan, tree, repair and hold buffers), and 62,245 at one
context (run route-11, 24% more, 64,969 after global routing), so we now
plan on about 62,000 cells after synthesis and about 66,000 routed.

``CONTEXTS_PER_HOST`` is set to the value, within the 1 to 4 that the
requirements accept, that comes nearest 50,000 cells while the miss load
still meets 2.5 node reads a cycle. One context a host was first ruled out
on the 2.3 estimate above. The bench then measured it (``signoff run
--only lock,design,bench`` with the parameter at 1):

.. list-table::
   :header-rows: 1

   * - Contexts a host
     - Cells after synthesis
     - ``miss_node_reads_per_cycle``
     - ``peak_node_reads``
     - ``hit_translations_per_cycle``
   * - 2
     - 64,306
     - 2.6392
     - 4
     - 0.9975
   * - 1
     - 62,245
     - 2.6392
     - 4
     - 0.9965

One context meets every throughput figure and is nearer the planned size,
so ``CONTEXTS_PER_HOST`` is 1. A context costs about 260 cells here, not the
1,200 of the plan, so the parameter moves the size far less than planned.

Clocks, resets and modes
------------------------

- ``core_clk`` runs at 850 MHz. ``apb_clk`` runs at 100 MHz and is
  asynchronous to it. Paths between them exist only through the handshakes,
  and each is bounded by ``set_max_delay`` of one ``core_clk`` period with
  ``set_false_path -hold``.
- The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
  ``scan_en`` are 1 and both clocks run at 100 MHz.
- Resets are synchronous. The one asynchronous-reset flop in ASAP7
  (DFFASRHQNx1) has no scan twin and is banned by the kit update, so the
  design uses none. Each domain's reset pin passes a two-flop synchronizer,
  and ``scan_mode`` selects the raw pin instead.
- After a core reset every row of the ten memories is cleared in 256 cycles,
  all macros in parallel, while the APB side sends its full configuration
  copy. The ports open when both have ended.
- No tracker entry is taken in the first 1,024 cycles after a core reset,
  which is the longest acknowledgment latency a host may have. A late
  acknowledgment from before the reset finds an idle entry and is dropped.
- For the same reason an entry is not taken again until 1,025 to 2,048
  cycles after it was last taken (two 32-bit vectors mark the entries taken
  in the current and the previous 1,024-cycle epoch). The generation bit alone tells apart only two
  uses, and the message model showed a duplicate acknowledgment counting for
  the third use of an entry that was reused quickly.

A core reset is the loss of every mapping. The fabric manager must make
every host discard its translations and invalidates from before the reset
before it sends the first MAP after it, or a block still in use could be
given to another host.

Clock structure
---------------

- ``core_clk`` enters at the south pin and runs up the central channel to a
  trunk at mid-height, which feeds the four quadrants. The stock tree builder
  builds everything below the trunk, because it balances gated against
  ungated branches. Clock wires are estimated on M5.
- The macro clock pins hang on the register tree. There is no separate
  macro tree.
- We aim at an insertion delay of 260 to 300 ps at SS, clock gates included,
  and a skew under 50 ps. The caps are 350 ps and 80 ps, so the aim leaves
  room for the kit update's extra wire capacitance.
- The port registers sit within that insertion, which the neighbors match.
- The project's clock script measures insertion and skew over every sink,
  macro clock pins included, because the sign-off command's clock figures
  leave the macros out.
- ``apb_clk`` runs from its south pin up the central channel to a small tree
  in the north center.
- Clock gating is explicit, through ``dcm_clock_gate`` (an ICG with its test
  enable on ``scan_en``), on the contexts, the pointer-cache entries, the
  tracker entries and the APB registers.

Power grid and IR drop
----------------------

The cells are fed by M1 and M2 follow-pin rails, tied by single-cut via
stacks to an M8 and M9 mesh that carries the block's power pins. The M9
straps are 1.6 um wide, every 5.4 um, and the M8 straps 0.3 um, about
every 2.16 um for each net. M8 runs parallel to the rails, so each M8 strap
is centred on a rail of its own net and leaves the rails beside it a clear
path to M9. Over each macro, M5 to M7
straps join the macro's M4 pins to the M8 straps. No other power shape is
placed on M3 to M7. Signals route on M2 to M7, and clock trunks on M5 to M7 at
double width.

Static IR drop must stay within 2% per rail. The macros are taken at 3 mW
for each 256x128 and 64x256 (7 macros, 21 mW) and 1.5 mW for each smaller
one (3 macros, 4.5 mW), so 25.5 mW in all, with the cells at the activity of
the ``workload`` bench run. The feed points are those given in the
integration notes.

Vt policy
---------

LVT is the base flavor, for the flops and the clock tree. RVT is used for
hold buffers and for leakage where timing allows. SLVT is used only where
timing needs it, at most 28% of cells.

Floorplan
---------

The block is implemented flat. The walk loop passes through the walkers, the
crossbar and the banks every cycle, so a partition boundary would cut the
most critical path.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 6
     - 8,427
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - 1,556
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 2
     - 750
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
   * - Total
     -
     - 10
     - 11,084

With the cells estimated at 6,500 um2, the core at 52% starting utilization
would be (6,500 + 11,084) / 0.52, about 34,000 um2, or about 218 x 156 um at
1.4:1.

The outline was set at RTL freeze, from the synthesized netlist of two
contexts a host at 52% starting utilization and 1.4:1 (runs route-6 to
route-9), and it stays as the sign-off goal on the die area holds it. The
frozen netlist at one context a host has 8,474.2 um2 of cells with every
flop swapped for its scan twin, and the ten macros take 11,084.2 um2, so it
starts at 51.42% in that core (run route-13).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 230.958
     - 164.700
     - 38,038.8
   * - Die
     - 233.118
     - 166.860
     - 38,898.1

The core is 1.402:1. The die adds one row pitch (1.08 um) on every side.
Runs route-10 to route-12 used a core of 229.446 x 164.160 um, sized from
the one-context netlist at 52%.

- South band, flush with the south edge and centered: the node store as two
  facing pairs, bank 0 (MY) and bank 1 (R0) around crossbar channel 0, and
  bank 2 (MY) and bank 3 (R0) around crossbar channel 1. Each pair's pins
  face its channel, about 20 um wide.
- Between banks 1 and 2 a central channel of at least 20 um carries the
  ``core_clk`` trunk and the lookup-to-port paths.
- North flanks, flush with the north edge: ownership macros 0 (MY) and 1
  (R0), pins toward the center.
- North center: the shared-tag store and the allocator, about 20 um below the
  north edge, so that the fabric-manager and APB logic sits under its pins.
- Above the central channel the two walk-cache ways face each other across
  about 30 um, which holds the lookup arbiter and tag compare. The pointer
  cache sits beside the ways.
- West and east strips: host ports at their edges (hosts 0 and 4 northmost),
  walkers between the ports and the node store.
- Macros are placed in R0, MY, MX or R180 only, so their pins stay on
  horizontal M4. Halos are 2 um, and no row narrower than 14 um is left
  beside a macro.

Pins are on M4 and M6 on the west and east edges, and on M5 and M7 on the
north and south edges. Each host's pins are contiguous. Each side edge
carries 404 signal pins (101 a host), the north edge 277, and the south edge
the clocks, resets and scan.

Kit-update readiness
--------------------

The kit update bans the smallest drive of every flop and of AOI211, AOI22,
AOI31, OAI211, OAI22 and OAI31, in every flavor, and adds 10% wire
capacitance on M1 to M7. A script builds the banned-cell list and the scaled
extraction rules from the installed kit at build time. The first sign-off
keeps these margins for the swap:

- starting utilization at most 52%;
- setup slack of at least 40 ps at SS;
- insertion 260 to 300 ps and skew under 50 ps, against caps of 350 ps and
  80 ps.

The ECO is a script on the signed-off database (level ``dcm_eco``) that keeps
the outline, pins and macros in place.

Internal interfaces
-------------------

Every module gets ``clk`` (``core_clk``) and a synchronous, active-high
``reset`` from ``dcm_reset_sync``. ``[8]`` marks one copy for each host or
walker, ``[4]`` one for each bank. ``dcm`` sends ``init_active`` and the
8-bit ``init_row`` to every unit that owns a macro, and no unit uses its
memories while ``init_active`` is high.

Host port to lookup
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lk_valid``, ``lk_vbn``, ``lk_tag``
     - 1, 12, 8
     - request offered
   * - ``lk_status``
     - 2
     - 0, or 1 or 2 when the port has already refused it
   * - ``lk_grant``
     - 1
     - request taken this edge
   * - ``lkr_valid``, ``lkr_tag``, ``lkr_block``, ``lkr_status``
     - 1, 8, 12, 2
     - response from the lookup (hit or port refusal)

Lookup to walker
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``miss_valid``
     - 8
     - one-hot, miss for walker ``h``
   * - ``miss_vbn``, ``miss_tag``
     - 12, 8
     - request
   * - ``miss_level``, ``miss_node``
     - 2, 9
     - level (1 root, 2, 3 leaf) and node to start at
   * - ``miss_digit``
     - 4
     - digit of the start level, so that a miss from the queue bypass needs
       no select
   * - ``miss_way``
     - 1
     - walk-cache way to fill
   * - ``miss_marked``
     - 1
     - the request carries a drain mark
   * - ``miss_space``
     - 3 [8]
     - free miss-queue slots
   * - ``fill_valid``, ``fill_vbn``, ``fill_block``, ``fill_way``
     - 1, 12, 12, 1 [8]
     - walk-cache fill offered
   * - ``pcf_valid``, ``pcf_level``, ``pcf_digits``, ``pcf_node``
     - 1, 1, 8, 9 [8]
     - pointer-cache fill (level 0 keys d1, level 1 keys d1 and d2)

Walker to host port
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wkr_valid``, ``wkr_tag``, ``wkr_block``, ``wkr_status``
     - 1, 8, 12, 2
     - walk result, status 0 or 3. Can arrive in the same cycle as a
       lookup response

Walker to node store
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``req_valid``, ``req_grant``
     - 1 [8]
     - crossbar request and grant
   * - ``req_bank``, ``req_row``, ``req_half``, ``req_word``
     - 2, 8, 1, 2 [8]
     - entry address
   * - ``req_ctx``
     - 2 [8]
     - context number
   * - ``ret_valid``, ``ret_host``, ``ret_ctx``, ``ret_entry``
     - 1, 3, 2, 16 [4]
     - selected entry, registered on the edge after the read, broadcast to
       every walker

Command engine to node store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``eng_valid``, ``eng_grant``
     - 1
     - request and grant
   * - ``eng_bank``, ``eng_row``
     - 2, 8
     - row address
   * - ``eng_we``, ``eng_wdata``
     - 1, 128
     - whole-row write
   * - ``eng_rvalid``, ``eng_rdata``
     - 1, 128
     - row read, on the edge after a granted read

Command engine to lookup, walkers and host ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wc_inv_valid``, ``wc_inv_host``, ``wc_inv_vbn``, ``wc_inv_done``
     - 1, 3, 12, 1
     - walk-cache invalidation of one (host, VBN)
   * - ``pc_inv_valid``, ``pc_inv_node``
     - 1, 9
     - clears every pointer-cache entry naming the node, in one cycle
   * - ``fill_flush``
     - 1
     - drops queued walk-cache fills
   * - ``drain_mark``, ``drain_pending_all``
     - 1, 1
     - mark everything in flight, and some mark is left
   * - ``query_block``, ``rsp_holds_block``
     - 12, 8
     - some response queue of host ``h`` holds the block
   * - ``inv_push_valid``, ``inv_push_block``, ``inv_push_id``
     - 8, 12, 6
     - invalidate queued for each host set
   * - ``inv_push_space``
     - 8
     - invalidate queue of host ``h`` has a slot

Command engine to allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``blk_alloc_req``, ``blk_alloc_done``, ``blk_alloc_block``
     - 1, 1, 12
     - allocate a block
   * - ``node_alloc_req``, ``node_alloc_done``, ``node_alloc_node``
     - 1, 1, 9
     - allocate a node
   * - ``node_free_valid``, ``node_free_node``
     - 1, 9
     - free a node
   * - ``free_block_count``, ``free_node_count``
     - 13, 10
     - free totals

Command engine to ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``own_rd_*``, ``own_wr_*``
     - 12 address, 16 entry
     - read or write one ownership entry, with done
   * - ``tag_rd_*``, ``tag_wr_*``
     - 6 index, 256 row
     - read or write one tag row, with done
   * - ``tag_free_count``
     -
     - free tags and the lowest free index

Command engine to release tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``alloc_valid``, ``alloc_ready``
     - 1
     - take an entry
   * - ``alloc_block``, ``alloc_owners``, ``alloc_cmd_id``
     - 12, 8, 8
     - release to track
   * - ``alloc_entry``, ``alloc_gen``
     - 5, 1
     - entry taken and its new generation
   * - ``tracker_quiet``
     - 1
     - no entry is taken (first 1,024 cycles after reset)

Tracker to ownership to allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ack_valid``, ``ack_id``
     - 1, 6 [8]
     - registered acknowledgments from the host ports
   * - ``retire_valid``, ``retire_block``, ``retire_ready``
     - 1, 12, 1
     - oldest complete release, tracker to ownership
   * - ``blk_free_valid``, ``blk_free_block``, ``blk_free_ready``
     - 1, 12, 1
     - block to the allocator, sent after its entry and tag are cleared
   * - ``blk_free_done``
     - 1
     - bitmap written, the response is queued next

Between the APB domain and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_valid``
     - 1
     - a copy has been taken since the core reset
   * - ``cfg_bits``
     - 200
     - host ``h`` at ``[25h +: 25]`` as {last, first, enable}
   * - status back
     - 68
     - ``peak_node_reads`` (3), ``node_reads`` (32), ``releases_done``
       (16), ``ack_dropped`` (16), ``cfg_valid`` (1), which is
       ``STATUS`` bit 1. The APB side holds its copies, and
       ``STATUS`` bit 1, at 0 while ``cfg_valid`` reads 0 through its
       synchronizer
