keco-1: kit-update ECO steps 1 to 4 on route-13's first-round database
======================================================================

Route-13 was stopped in its second ECO round, so it has no final
database. Its first-round database (``8_eco_round1.odb`` and its SPEF:
zero router markers, setup +36.8 ps, hold +3.9 ps, 8 slew misses) is the
best routed ``dcm`` database so far, and this run takes it through the
kit-update ECO's first four steps, in a scratch clone of commit 6e909b5:
``flow/final.tcl`` on a copy of it (final database, netlist, SPEF; no
GDS), ``make kit-update``, then ``make -f flow/kit_eco.mk start swap
legalize repair NUM_CORES=4``. The ECO route (step 5) did not run: a
detailed route holds about 30 GB, and route-14's own route had the
machine. The sign-off command ran ``--only ir`` with ``signoff/dcm.toml``
and ``--only power,ir`` with ``signoff/dcm_eco.toml`` and ``-D layout``
set to the same database, each in its own output folder.

Figures before the ECO
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's rules
     - Release's rules
   * - Setup WNS at SS, functional mode
     - +36.8 ps (route-13's round-1 extraction)
     - +5.5 ps
   * - Hold WNS at FF, functional and shift
     - +3.9 ps
     - +5.0 ps (SS +13.5 ps, shift SS +22.3 ps)
   * - Slew, capacitance or fanout misses, both modes
     - 8 (route-13's count, both corners)
     - 13
   * - Worst clock-pin slew
     - not measured
     - 47.2 ps
   * - ``core_clk`` insertion mean and maximum, skew, at SS
     - 279.1, 315.7, 76.0 ps
     - 288.4, 328.0, 81.4 ps (over the 80 ps cap)
   * - ``core_clk`` SRAM clock pins
     - 267.1 to 304.8 ps
     - 275.1 to 315.5 ps
   * - ``apb_clk`` skew
     - 46.2 ps
     - 47.5 ps
   * - Power at TT
     - not measured
     - 62.66 mW
   * - Static IR drop, VDD and VSS
     - 1.91% and 1.70%
     - 1.97% and 1.73%

The kit's-rules clock figures come from ``flow/clock_report.tcl`` on the
SPEF that ``flow/final.tcl`` extracted; the release's-rules figures from
the ECO's first step. The IR figures are the sign-off command's, with the
bump plan of the integration notes: the worst VDD point is a walker
register at (63.6, 65.6), the worst VSS point the clock leaf buffer
``clkbuf_leaf_261_core_clk`` at (151.7, 30.2). This is the first routed
database of the grid of run ir-1: both rails pass 2%, VDD does not reach
the 1.85% that leaves room for the kit update.

The release costs 31.3 ps of setup, 12.3 ps of maximum insertion and 5.4
ps of skew here, and 0.06 points of drop: the tree of this database
(before run cts-3) enters the ECO over the skew cap.

Steps 2 to 4
------------

::

    ECO SWAP 9120 cells SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
    ECO SWAP 12 cells SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL
    ECO legalization with 55102 unchanged cells locked
    max displacement            2.6 u
    ECO legalization moved 2281 cells
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
    ECO electrical repair: 10 cells added, 0 resized, 10 moved in legalization

Each step took one to six minutes at four threads (start 07:25 to 07:32,
with both modes' reports and the clock report; swap to 07:33; legalize to
07:34; repair to 07:36).
