place-1: timing-driven placement, scan stitching and repair
===========================================================

The first run of ``flow/place.tcl`` and ``flow/repair.tcl`` on floorplan-2
(9,315 scan flops), with 6 threads. Global placement was timing-driven and
routability-driven at a target density of 0.60. The scan chains were
stitched by location after it, and repair ran ``repair_design``,
``repair_timing -setup`` and detailed placement. Slack is at SS in ``func``
with the SDC's derates and 35 ps of setup uncertainty, ideal clocks and
placement parasitics.

::

    SCAN chain 0 core_clk 588 flops
    ...
    SCAN chain 14 core_clk 589 flops
    SCAN chain 15 apb_clk 481 flops
    TIMING placed: setup WNS -18.3 ps, TNS -136.4 ps
    TIMING repair_timing: setup WNS 3.2 ps, TNS 0.0 ps
    TIMING detailed placement: setup WNS 4.7 ps, TNS 0.0 ps

The worst path runs from the lookup's first-stage status register
(``u_lookup.s1_status[1]``) through about twenty gates of the walk-cache
port arbitration to the address of walk-cache way 1. Its cause is in the
RTL.

The run met timing but showed four faults, each fixed for the next run:

- ``scan_en`` drove 9,408 SE pins from one port buffer with a 67 ns slew.
  ``repair_design`` leaves a net under case analysis alone, so the repair
  stage now frees ``scan_en`` while it runs.
- Synthesis drove 22 constant outputs (``fm_rsp_data`` bits) through
  buffers from one tie cell, a net across the die with a 6.8 ns slew. Each
  such port now gets its own tie cell.
- Macro snapping left the walk-cache ways 3.75 um above the node store,
  under two halos (see floorplan-2).
- The floorplan check found 503 cells inside macro halos, because global
  placement is not legal. The place stage now legalizes after stitching.

Global placement and stitching took 18 min 32 s, too long for CI. We
therefore tried placement without the timing-driven mode in place-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Repaired
   * - Setup WNS (SS)
     - -18.3 ps
     - +4.7 ps
   * - Setup TNS (SS)
     - -136.4 ps
     - 0
   * - Hold WNS (FF, ideal clocks)
     - n/a
     - -5.6 ps
   * - Cells
     - n/a
     - 63,363
   * - Area
     - n/a
     - 19,806 um2 (52%)
   * - RUDY peak
     - n/a
     - 122% (at macro pin edges)

Not checked: the early sign-off run, which came after the fixes. Hold is
left to the clock tree stage.
