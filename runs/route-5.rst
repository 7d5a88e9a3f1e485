route-5: M2 and M3 tracks given up in global routing, detailed routing to nine iterations
=========================================================================================

The clock-tree database of run route-4, routed again by ``make -f
flow/flow.mk final`` after global routing held back 60% of M2 and 45% of
M3 (commit 24f1df3). The stages before it are those of route-4; their
content stamps were refreshed by hand after the stamp inputs were
narrowed to the constraints each stage reads, since none of them reads
the shift SDC that had changed.
Eight threads throughout.

Global route
------------

The first route moved M2's demand from 282,299 to 172,837 and M5's from
88,576 to 159,482 with no overflow. Repair then gave back the setup slack,
and the second full route lost it again::

    TIMING global route: setup WNS -24.6 ps, TNS -500.3 ps
    TIMING repair_timing: setup WNS 0.8 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 139 hold buffers.
    [INFO GRT-0018] Total wirelength: 823495 um
    TIMING final global route: setup WNS -36.8 ps, TNS -480.2 ps
    TIMING hold WNS 1.2 ps

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 21,271 (24,877 in route-4)
     - 44.3
   * - 1
     - 4,389
     - 59.8
   * - 2
     - 3,260
     - 30.3
   * - 3
     - 1,940
     - 19.5
   * - 4 to 7
     - 1,898, 1,885, 1,874, 1,861
     - 2 to 3.5 each
   * - 8
     - 1,856
     - 5.2

The signal routing had converged by iteration 8 (five spacing markers
left), but 1,851 ``Rect Only`` markers stayed on M4 (549), M5 (438) and
M6 (864). The M5 and M6 counts did not move from the first iteration on,
so the router cannot mend them, and it would have spent its remaining 55
iterations on them. The run was not converging, and it ended in
iteration 9 when the kernel's out-of-memory killer stopped it (30.3 GB
peak of its own) while a 20 GB DRC check of the global-route database ran
beside it. No routed database was written, so the ECO, final and GDS
stages and the full sign-off run did not run on this build.

``drt::check_drc`` over the whole global-route database, which holds the
power grid, macros and cells but no signal wires, reported no marker.

The cause is not found yet. The macros' LEFs have no shapes on M5 or M6,
so the markers sit on the power grid's shapes or where signal wires meet
them. The core via stacks are not the plain suspect: a dump of one stack
shows pdngen's landing rectangles on M4, M6 and M7, which make the union
of each layer's pads a rectangle, and a trial step that squares every
stack's pads to their bounding box found nothing to add on either net.
A second detailed route with the router's marker report after the first
iteration gave the same 21,271 violations (7 threads), but the option to
stop after one iteration still started the next, and the run was stopped
before it wrote the report. The next pass starts from that report.

