place-3: timing-driven placement with the fixes
===============================================

``make -f flow/flow.mk place repair`` from a fresh synthesis (the RTL had
changed, 9,388 scan flops), with 6 threads. The run has every fix of
floorplan-2, place-1 and place-2: end-cap taps, 4.32 um macro gaps, own tie
cells for constant outputs, legalization after stitching, and ``scan_en``
freed for ``repair_design`` only. Global placement is timing-driven again.

::

    TIME global placement starts 22:00:15
    TIME global placement ends 22:19:55
    TIMING global placement: setup WNS -49.6 ps, TNS -397.4 ps
    TIMING stitched: setup WNS -67.3 ps, TNS -989.3 ps
    TIMING repair_timing: setup WNS 1.9 ps, TNS 0.0 ps
    TIMING detailed placement: setup WNS 4.6 ps, TNS 0.0 ps
    Design area 19993 um^2 53% utilization.

Stitching cost 18 ps, from the SI loads and the wires to the next flop in
each chain. The 16 worst endpoints are the walk-cache address pins, on the
same lookup path as in place-1 (27 cells within about 20 um, so logic
depth and not distance). The next family runs from the command engine's
ownership entry to host 0's invalidate queue, over about 300 um of wire.
Both causes are in the RTL.

The floorplan check passed all 94 items (52 % utilization at the outline,
16 chains of 593 to 594 flops on core_clk and 480 on apb_clk). The early
sign-off run on the placed database passed in both modes::

    PASS  placement    2 of 2 items passed, 16 s
    PASS  exceptions   3 of 3 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 167 s
    PASS  sdc          23 of 23 items passed, 168 s
    SIGNOFF PARTIAL dcm (not signed off): 5 passed; ...

The pictures ``place-3-placement.png`` (cell density) and
``place-3-rudy.png`` (RUDY) are drawn by ``scripts/plot_placement.py``
from the repaired database and the RUDY tiles that ``flow/rudy.tcl`` dumps.
The highest demand is at the SRAMs' pin edges and east of the shared-tag
store. In 0.57 um tiles, 15.5% lie over 80% and 0.5% over 100% (peak 123%).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
     - place-3
   * - Setup WNS after repair (SS)
     - +4.7 ps
     - -742.8 ps
     - +4.6 ps
   * - Setup TNS after repair (SS)
     - 0
     - -106.3 ns
     - 0
   * - Hold WNS (FF, ideal clocks)
     - -5.6 ps
     - n/a
     - -5.0 ps
   * - Area after repair
     - 19,806 um2
     - 20,490 um2
     - 19,993 um2 (53%)
   * - Slew, capacitance and fanout violations
     - 9,431
     - 0
     - 0

CI time
-------

The stages that CI runs took, on this machine with 6 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 4 min 20 s
   * - Floorplan, scan swap, taps and power grid
     - 2 min 4 s
   * - Global placement, stitching and legalization
     - 21 min 5 s (global placement 19 min 40 s)
   * - Floorplan check and its bad cases
     - 12 s
   * - Early sign-off, both modes
     - 2 min 51 s
   * - Total
     - 30 min 32 s

This is over the 20 minutes that CI aims at. Nearly all of the excess is
the timing-driven placer's two ``repair_design`` passes, which place-2
suggests the block needs. Repair and detailed placement add 3 min 42 s.
A trial with the placer's resizing kept virtual
(``-keep_resize_below_overflow 0``) was stopped after 17 minutes, still in
its first timing-driven pass, so it is no faster.

After the run we found 10,704 supply pins unconnected in the repaired
database: the tie cells, port buffers and every buffer that placement and
repair added. Both stages now run ``global_connect`` before they write the
database.

Open: the grid check (floorplan-2), the shift-mode timing, hold, and
whether the placer's routing estimate holds at global routing.
