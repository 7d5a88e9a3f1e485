Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row gives the failing case, the fix or the reason for
none, and what covers it. Bench runs are ``+test=NAME`` runs of the
top-level testbench, and the Murphi models (message model and pipeline
model) run with ``make model``. Rows S1 to S5 come from a second review of
the changed plan, and rows K1 to K5 from a review of the kit-update ECO
plan against the state of run route-9.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - A release empties leaf node N, which is freed only at retirement. A
       MAP meanwhile writes into N, or a walk in flight puts N back in the
       pointer cache, so N is freed while live or reached by two hosts.
     - Emptied nodes are unlinked at release step 1 and freed at step 4,
       after two drains and the cache invalidation. The next command starts
       after step 5.
     - pipeline model, ``release_reuse``
   * - R2
     - high
     - Only the roots were cleared at reset. A reused node still points into
       an old tree, so an unmapped VBN returns an old block, or X after
       power-up.
     - Every node-store row is cleared after a core reset (256 cycles, all
       macros in parallel).
     - ``core_reset``, four-state Icarus run (``make four-state``)
   * - R3
     - high
     - With 32-bit entries the store held 256 nodes, but the full pool needs
       265, so MAP failed with blocks still free.
     - 16-bit entries, 512 nodes. A dense map of the pool needs 392, and a
       sparse one that runs out gets TABLE_FULL.
     - ``dense_map``, ``errors``, ``table_nodes``
   * - R4
     - medium
     - Without a write mask, two retirements in one memory row in
       consecutive cycles lose the first write.
     - A free queue merges same-row updates and forwards pending writes. The
       command engine writes table rows whole after a 128-bit read.
     - ``commands``
   * - R5
     - medium
     - Under a full miss load the lookup port is never free, so every fill is
       dropped and the walk cache never warms.
     - Forced fills. The rule was changed again by S2.
     - ``mixed_load``, ``workload``
   * - R6
     - high
     - After a core reset the ports opened while the configuration was still
       being resent, and host 7's first request got status 1.
     - One handshake carries all 200 bits, and the ports open after both
       initialization and that transfer.
     - ``core_reset``
   * - R7
     - high
     - A late acknowledgment from before a core reset, or a duplicate one,
       retires a reused tracker entry early, so a block is freed while a host
       still uses it.
     - A generation bit in the identifier, no entry taken for 1,024 cycles
       after a core reset, unmatched acknowledgments dropped and counted.
       The message model then showed a duplicate counting for the third use
       of an entry, so an entry is also held off for 1,025 to 2,048 cycles
       after it was last taken.
     - message model, ``errors``, ``core_reset``
   * - R8
     - high
     - SHARE carried only the new member's VBN, so a later release could not
       find the first owner's mapping. A 96-bit label overflowed the command.
     - SHARE names source and target. The tag keeps each member's VBN, and
       the label is at most 64 bits.
     - message model, ``commands``
   * - R9
     - high
     - The catch-all port limit had no modes, so in ``func`` it held
       ``scan_out`` to a 2.0 ns output delay against a 1.176 ns period.
     - Two catch-all entries: ``func`` at 0.47 ns and ``shift`` at 2.0 ns.
     - ``signoff run --early`` in both modes in CI
   * - R10
     - medium
     - One context a host gives about 2.3 node reads a cycle, under the 2.5
       required, and sizing by cell count alone could choose it.
     - ``CONTEXTS_PER_HOST`` was kept within 2 to 4 on that estimate. The
       bench then measured 2.6392 node reads a cycle, a peak of 4 and 0.9965
       hits a cycle at one context, the same miss figures as at two, so the
       parameter is now 1 (62,245 cells after synthesis against 64,306).
     - ``miss`` and ``workload`` at one and two contexts (specification,
       section Size and CONTEXTS_PER_HOST); run route-10 synthesis
   * - R11
     - medium
     - The limits bind neither insertion nor skew, and allow 150,000 cells
       against a plan of 50,000.
     - None to the limits. The sign-off clock figures leave out macro clock
       pins, so the project's clock script measures every sink. Synthesis
       settings alone move the cell count by half, so the size is met
       through ``CONTEXTS_PER_HOST``.
     - ``flow/clock_report.tcl`` after the tree stage (runs cts-1, cts-2,
       route-6, route-7) and on the extracted final database (``make
       clock``, run route-9: 8,966 sinks, 316.0 ps max, 69.1 ps skew).
       First synthesis cell count
   * - R12
     - medium
     - About 80 clock gates were outside the clock budget. A custom trunk
       leaves gated branches unbalanced, and padding the others pushes
       insertion past 300 ps.
     - The stock tree builder balances below the trunk. Aim 260 to 300 ps
       with the gates, skew under 50 ps.
     - ``flow/clock_report.tcl`` after the tree (runs cts-1, cts-2,
       route-6 and route-7: 302.6 ps mean, 336.3 ps max, 65.5 ps skew with
       the gates inside the register tree and each SRAM on its own
       buffer); on the extracted final database of run route-9: 276.7 ps
       mean, 316.0 ps max, 69.1 ps skew. Insertion is inside the aim,
       skew is not (aim 50 ps; cap 80 ps)
   * - R13
     - medium
     - A 16 um central channel left 12 um rows, and the lookup logic with
       the pointer cache would fill 80% of the gap between the ways.
     - Central channel of at least 20 um, ways about 30 um apart, pointer
       cache beside them.
     - run place-3 (placement and RUDY pictures), floorplan check in CI
       (``make check``)
   * - S1
     - high
     - A walk that starts from a pointer-cache hit between release steps 1
       and 3 holds an unlinked node's index. The old drain missed it, so it
       could read the node after it is freed and reused.
     - Step 2 marks everything in flight at the end of step 1. Step 4 waits
       for every lookup, queued miss and walk in flight at the end of step 3,
       however it started.
     - ``release_reuse``, pipeline model
   * - S2
     - high
     - With fills forced every other cycle, every miss uses the single
       walk-cache port twice. An all-miss load starts 0.5 walks a cycle,
       1.5 node reads, below 2.5.
     - Fills are optional. A fill waits for a free cycle, is forced after 8
       cycles at most once in any 8, and is dropped when the 4-deep queue is
       full.
     - ``miss`` on mapped blocks, so fills take place
   * - S3
     - high
     - After a core reset a block can be mapped to a new host while its old
       host still holds the translation.
     - An interface rule: every host discards its translations before the
       first MAP after a core reset.
     - ``core_reset`` (every ownership record gone after the reset), message
       model shows the case
   * - S4
     - medium
     - A second SHARE to a host that already owns the block leaves a mapping
       that the tag record cannot name, so a release leaves it behind.
     - SHARE to an owner fails with ALREADY_OWNER and changes nothing.
     - ``errors``, message model (SHARE run)
   * - S5
     - high
     - A block freed before its ownership clear lands can be mapped again,
       and the delayed clear then erases the new owner.
     - The block goes to the allocator only after its ownership entry and
       tag are cleared in memory.
     - ``release_reuse``
   * - K1
     - high
     - ``make signoff`` for ``dcm`` alone took 4 h 36 min in route-9, 2 h of
       it in a routed-database round that stalled at 673 markers and
       restarted once on DRT-1231. A ``dcm_eco`` level of the same kind
       would take both levels to 5.3 to 7.2 hours.
     - ``dcm`` in about 3 hours, with a routed-database round that converges
       without restarts, ``dcm_eco`` in about 1.5 hours, both at a measured
       and pinned thread count within the 48 GB.
     - ``make signoff`` with both levels, its time per stage in the run
       record. Run route-17: both levels from a clean clone in 3 h 54 min
       at 14 threads, ``dcm`` to its final database in 1 h 41 min (detailed
       route 47 min, peak 37.2 GB, no routed-database round), the ECO's
       part 2 h 14 min beside ``dcm``'s 56 min, SIGNOFF PASS on both; its
       second route stopped twice on DRT-1231 and routed on the third and
       last attempt, which cost about 40 minutes. Run drt-2 read the cause
       (kept scan-enable wires ending on SDFHx2's M2 SE bar beyond every
       access point) and the ECO now reroutes those nets afresh; run eco-3
       rebuilt ``dcm_eco`` from route-17's ``dcm`` database in 1 h 35 min
       alone, its second route with no stop, SIGNOFF PASS. Open: a whole
       ``make signoff`` with that change has not been run
   * - K2
     - high
     - SDFHx2 draws D, SI, QN and CLK apart from SDFHx1 (only SE matches),
       so every flop changes pins, and rerouting only the nets of moved cells
       leaves most flop pins unconnected.
     - The ECO destroys the wires of every net on a swapped or moved cell,
       keeps the guides of the others and routes those nets to zero
       markers. That route is budgeted as most of the ECO.
     - ECO run record (nets rerouted, markers, route time). Run fill-1
       read why no net of a swapped flop can keep its wires: SDFHx1 draws
       D and SI on M2 and the router reaches them there, while SDFHx2 has
       them on M1 only. Run route-17 on the signed-off ``dcm`` database:
       19,083 nets rerouted (619 clock nets) to 0 markers in 30.5 minutes
       at 14 threads
   * - K3
     - high
     - The ECO repaired before the reroute that decides the flop wires, on
       estimates of which only the layer values were scaled. Entering at
       -5.1 ps, it would end 25 to 45 ps negative with nothing after the
       route to repair it.
     - Every M1 to M7 estimate value is scaled. After the reroute and its
       extraction, a repair on extracted wires (threshold-voltage swaps
       first), an incremental route and a second extraction. ``dcm`` enters
       with at least +25 ps.
     - ``dcm_eco`` sign-off slack at SS and FF in both modes, ECO note.
       Run route-17: the final ``dcm`` database enters with +40.6 ps at SS;
       under the release's rules, before any ECO step, it reads +2.3 ps
       (ECO step 1); the ECO ended at +30.7 ps at SS and +6.3 ps at FF in
       both modes (``dcm_eco`` sign-off slack check, SIGNOFF PASS), and
       at +30.9 ps and +6.3 ps in run eco-3
   * - K4
     - high
     - VSS drop is 2.29% on ``dcm`` and the ECO adds 1 to 2 mW, about 0.05
       points, with the grid locked, so ``ir`` fails on ``dcm_eco``.
     - ``dcm`` closes the drop to at most 1.85% a rail. The ECO checks the
       grid and drop with its own power and may add M8 and M9 straps.
     - ``ir`` of both levels. Run ir-1 (new grid, estimated wires): VDD
       1.57%, VSS 1.54%. Run keco-1 (new grid, route-13's routed
       first-round database): VDD 1.91%, VSS 1.70% under the kit's rules,
       1.97% and 1.73% at 62.66 mW under the release's. The worst VDD pin
       sat at a rail end 7.7 um from its only stack; with a stack at every
       rail end farther than 7.5 um from one (run ir-2), the same wires
       read 1.24% and 1.42% (1.30% and 1.45% under the release's rules).
       Run route-17: VDD 1.26%, VSS 1.34% (sign-off ``ir`` check);
       ``dcm_eco`` 1.29% and 1.35% at 62.67 mW with no strap added (run
       eco-3: the same drops at 62.66 mW)
   * - K5
     - medium
     - The ``apb_clk`` leaf that spans the die misses clock slew at TT
       (65.7 ps against 60 ps), and 10% more capacitance on its 160 um wire
       adds about 4 ps. No repair touches clock nets, so ``clocks`` fails
       on ``dcm_eco``.
     - The APB reset synchronizer moves to the other ``apb_clk`` registers
       before the tree. The ECO checks clock-net slew after extraction and
       may buffer a clock leaf, with its reason in the ECO note.
     - ``clocks`` of both levels, ``make clock`` on both databases.
       Route-17's final database passes ``clocks`` (clock slew 34.5 ps at
       TT) with 69.9 ps of ``core_clk`` skew; ``dcm_eco`` passes it too
       (35.4 ps at TT, no clock buffer added), 322.1 ps maximum insertion
       and 73.5 ps skew (``make eco-kit-check``); run eco-3 35.5 ps, 322.1
       ps and 73.4 ps
