scan-1: scan chains ordered on the clock tree
=============================================

The tree stage on route-13's repaired database, run twice from a scratch
copy at 4 threads: once with the stage as it stood (route-13's own stage,
at 8 threads, gave the same figures) and once with ``flow/scan_order.tcl``
sourced ahead of hold repair. The global-route stage then ran on each tree
database, also from a scratch copy at 4 threads (route-13's own, at 8
threads, again gave the same figures as the first). Hold buffers are counted
by ``scripts/hold_buffers.tcl``. Timing is the stages' own ``TIMING``
lines, on estimated wires.

Cause
-----

The chains are stitched after global placement, before the tree exists.
Each chain takes a vertical stripe of the die, so almost every stage hands
its data to a register on another clock leaf (4,571 of 9,140 shift paths).
Hold repair runs with ``scan_en`` free, and a shift path between leaves
needs hold delay unless the capture clock is clearly earlier than the
launch clock. The derates add 5% of the clock path below the two leaves'
common net, so leaves from distant subtrees pay about 5 to 10 ps before
any skew. In route-11 no shift path within one leaf got a hold buffer,
while 1,756 of the 4,640 paths between leaves did.

Fix
---

The chains are cut again in the tree stage, after setup repair:

- The leaves of each clock are listed depth first down the built tree and
  cut into chains of the placement's lengths, so a chain covers whole
  subtrees. Chains are numbered from west to east, as the scan ports are.
- Within a chain the leaves are ordered by wire length plus a penalty of
  30 um per ps of expected skew above 3 ps, from the scan_in buffer to the
  scan_out buffer. The skew is taken from each register's early clock
  arrival and the arrival at the common net.
- Within a leaf the registers follow a short path.
- No chain ends on a synchronizer's first stage. SI and scan_out
  connections are made by ``connect_chain`` of ``flow/scan.tcl``, and
  repair buffers left without loads are removed (4 in this run).

The stage writes ``5_scan_chains.txt``, which ``make scan-shift`` now
reads. The placement's description no longer matches: the shift
simulation of this run's netlist against it failed on chains 0, 2, 7 and
13, whose lengths changed by one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree stage on route-13's repaired database
     - Before
     - After
   * - Hold buffers
     - 2,619
     - 841
   * - on scan inputs (chains of buffers)
     - 1,795 (1,520)
     - 44 (44)
   * - on scan and logic inputs
     - 52 (32)
     - 1 (1)
   * - on logic inputs
     - 588 (462)
     - 615 (485)
   * - on SRAM inputs
     - 140
     - 136
   * - on register data, with or without logic inputs
     - 44 (41)
     - 45 (42)
   * - Leaf changes along the chains
     - 4,571
     - 618
   * - Distance between consecutive stages (cell origins)
     - 31.1 mm
     - 27.9 mm
   * - Setup WNS after the stage
     - +21.0 ps
     - +23.3 ps
   * - Hold WNS after the stage
     - +10.0 ps
     - +10.0 ps
   * - Stage time, beside other jobs
     - 8 min 55 s
     - 7 min 44 s

The reorder's own lines from the stage log::

  SCAN ORDER before: 4571 leaf changes, 2814 above 3 ps expected skew, 31109 um between stages
  SCAN ORDER after: 618 leaf changes, 276 above 3 ps expected skew, 27892 um between stages
  SCAN ORDER removed 4 buffers left without loads
  TIMING scan order: setup WNS 23.3 ps, TNS 0.0 ps

At the global-route stage:

.. list-table::
   :header-rows: 1

   * - Global-route stage on the tree databases above
     - Before
     - After
   * - Hold buffers inserted by the stage
     - 112
     - 34
   * - Hold buffers in the database
     - 2,731
     - 875
   * - on scan inputs
     - 1,872
     - 45
   * - Setup WNS after the first route, after repair
     - -49.7 ps, +25.4 ps
     - -54.4 ps, +25.3 ps
   * - Setup WNS, TNS at the second route
     - +1.9 ps, 0
     - -4.0 ps, -6.9 ps
   * - Hold WNS at the second route
     - 0.0 ps
     - +1.5 ps
   * - Wire of the second route
     - 759,047 um
     - 756,126 um

With the new order three endpoints miss setup at the second route. The
worst path runs from a walker queue-count register (clock at 355.1 ps) to
a node-store bank address (SRAM clock at 284.0 ps). Its launch register
drives the same 11 logic pins in both databases, and its scan neighbour
is 2.6 um away (3.2 um before), so the loss does not come from that
register's own scan wire. Both runs stood at +25 ps after repair, and the
difference arose in the second route. It was not traced further.

The floorplan and scan check passed 94 of 94 items on the new tree and
global-route databases (16 chains, 578 or 579 flops on ``core_clk``, 480
on ``apb_clk``, 9,156 of 9,156 flops). The shift simulation of a netlist written from
the tree database passed 16 of 16 chains with the new description.

Open points
-----------

Traced through the new database, 37 of the 618 leaf changes got one hold
buffer each, and 8 of the 16 chain starts got 15 between them. The order
does not model the ``scan_in`` arrival, so a chain can start on a late
leaf. Hold repair puts some of those buffers on the ``scan_in`` port net
ahead of the port buffer, in both runs, and the classifier counts them as
logic inputs.

Not measured: the detailed route, extraction, shift-mode timing and the
sign-off run. The skew allowance and penalty weight were set on route-11's
figures and were not swept on this database.
