route-15: make signoff from a clean clone, SIGNOFF PASS for dcm
================================================================

``make signoff`` on a fresh clone of commit 45382cf with an empty build
folder, started at 12:49. Two later scripts went into the clone before
their stages started: ``flow/global_route.tcl`` of commit 31bf20b (the
port hold margin of run porthold-1) and ``flow/kit_eco_timing.tcl`` of
commit e943ad1 (threshold-voltage swaps for slew and hold in the
kit-update ECO). At 15:57, during the ECO stage, the top-level ``make
signoff`` was stopped and, once its ``make final`` had written the final
database, started again in the same clone with the ``Makefile`` of commit
0a644ae, which runs the two levels' parts side by side after the final
database; content stamps kept every stage. Stages ran at 8 threads, the
detailed route and the ECO stage at 14 (``ROUTE_CORES``). The machine was
shared only with CI run ci-16 (during the global route) and with short
scratch sessions.

Stages to the final database
----------------------------

::

    OUTLINE cells 8474.2 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 51.42%
    TIMING detailed placement: setup WNS 27.9 ps, TNS 0.0 ps            (repair stage)
    TIMING scan order: setup WNS -68.6 ps, TNS -3182.1 ps              (tree stage)
    TIMING setup repair: setup WNS 23.2 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 539 hold buffers.
    TIMING hold WNS 10.0 ps
    TIMING detailed placement: setup WNS 23.1 ps, TNS 0.0 ps
    TIMING global route: setup WNS -14.6 ps, TNS -16.7 ps
    PORT HOLD MARGIN 15 ps on 661 inputs
    [INFO RSZ-0032] Inserted 264 hold buffers.
    TIMING repair_timing: setup WNS 25.3 ps, TNS 0.0 ps
    TIMING final global route: setup WNS -0.2 ps, TNS -0.2 ps
    ELECTRICAL global route round 1: 18 slew, 0 capacitance misses
    ELECTRICAL global route: 0 slew, 0 capacitance misses after 1 rounds
    TIMING hold WNS 1.7 ps, both modes, before the hold round
    [INFO RSZ-0032] Inserted 9 hold buffers.
    TIMING hold WNS 10.0 ps, both modes, port paths with the 15 ps margin
    TIMING hold WNS 10.0 ps, both modes

The tree stage, with the scan order ahead of its setup repair (run
cts-4), ended at +23.1 ps where route-14's ended at -68.6 ps. The last
global route had no overflow and 754,031 um of wire (M2 44.7%, M3 41.7%,
M6 29.3% of resources). The final database holds 812 hold buffers (539
from the tree stage, 273 from the global-route stage).

The detailed route ran from 13:59 to 15:48 (1 h 49 min with fill and pin
access; the route itself 1 h 46 min at 14 threads, peak 31.7 GB) and went
17,069 / 1,850 / 941 / 11 / 0 violations, its iterations taking 23.5,
41.5, 21.9, 10.4 and 8.8 minutes (route-14 at 8 threads: 2 h 40 min, 38.7,
53.9, 37.3 and 19.9 minutes for its first four).

::

    ECO detailed route left 0 markers
    TIMING routed: setup WNS -31.6 ps, TNS -31.6 ps, hold WNS 1.0 ps
    TIMING routed, scan enable free: hold WNS 1.0 ps
    ELECTRICAL routed: 0 slew, 0 capacitance misses
    VT SWAP pass 1: 106 swaps, setup 30.2 ps, hold 1.0 ps
    ECO 0 threshold-voltage swaps for slew
    HOLD SWAP pass 1: 1 swaps, hold 1.0 to 2.5 ps, setup 30.2 ps
    TIMING after swaps: setup WNS 30.2 ps, TNS 0.0 ps, hold WNS 2.5 ps

One endpoint missed setup on the extracted database:
``g_walker[0].u_walker.ctx_level[1]`` to
``u_lookup.u_pointer_cache.stage_level`` at -31.6 ps, with the launching
clock 293.7 ps and the capturing one 245.2 ps; the next endpoint read
+3.0 ps. So the last global route's -0.3 ps was within 15 ps of extraction
on every endpoint but that one (the 15 ps aim is met on all others and
missed on the worst by 31.3 ps). The 106 swaps took it to +30.2 ps, and the
one hold swap the FF hold from 1.0 to 2.5 ps, with no wire changed, so no
ECO round was needed and the stage took 12 minutes. The input-port paths
kept their hold: the worst port endpoint at SS is ``scan_in[5]`` at +17.9
ps (route-14: ``scan_in[12]`` at -3.3 ps at FF).

Sign-off run
------------

``signoff run signoff/dcm.toml --out build/signoff/full --record`` on the
final database (16:09 to 16:40)::

    PASS  placement, size, structure, grid, design, bench, equiv, crossings, coverage,
          parasitics, electrical, corners, macros, lvs, gatesim, power, ir, rtl, routing,
          drc, mutants, exceptions, constrained, clocks, sdc, goals
    FAIL  slack        36 of 37 items passed, 297 s
            fail pending/*: nothing fails under the pending row dcm:slack: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=62235 die_area_um2=38898 core_area_um2=38039 cell_area_um2=8812.5
      wire_length_um=6.2457e+05 power_mw=62.322 period_ns=1.176 setup_slack_ns=0.030182
      hold_slack_ns=0.002453 timed_endpoints=39939
    SIGNOFF FAIL dcm (not signed off): 26 passed; failed: slack; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record

Every timing item passed; the check failed only because the pending list
still held the row ``dcm:slack``. With that row removed (commit e9ce283)
the command ran again on the same database with ``--out
build/signoff/full-pass --record``. A first try at 16:49, beside the
kit-update ECO's detailed route (30 to 32 GB), was killed by the kernel for
memory after five minutes; its processes had been given the higher kill
priority so that the route survived. The second ran from 18:30 to 18:55,
after that route::

    PASS  placement, size, structure, grid, design, bench, equiv, crossings, coverage,
          macros, parasitics, electrical, slack (36 of 36), corners, lvs, gatesim, power,
          ir, routing, mutants, drc, rtl, exceptions, clocks, constrained, sdc, goals
    N/A   frozen, lock (the clone lies outside the workspace that holds the lock), rebuilt,
          antenna (the kit has no antenna rules), levels, faults, record
    SIGNOFF PASS dcm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the first run; ``runs/signoff.csv`` holds them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +30.2 / +202.5 / +264.1 ps
     - +17.9 / +13.2 / +2.5 ps
   * - shift
     - +923.2 / +1,005.1 / +1,050.9 ps
     - +17.9 / +13.2 / +2.5 ps

Worst setup at SS: ``u_release_tracker.slot[31].slot_pending[4]`` to the
clock-gate enable of ``slot[25]``. Worst hold at FF:
``u_command_engine.eng_wdata[38]`` to node-store bank 3's ``wd_in[38]``.

- static IR drop: VDD 0.99% (6.93 mV at ``clkbuf_sram_2``), VSS 1.18%
  (8.28 mV at ``clkbuf_leaf_81_core_clk``) against 2%; route-14 (before
  run ir-2's rail-end stacks): 1.57% and 1.29%
- clocks: clock slew 46.0 ps at TT against 60 ps, ``core_clk`` port skew
  21.8 ps at SS against 58.8 ps
- power 62.32 mW; routing 624,566 um, 724,205 vias, 0 opens, 0 shorts,
  0 router violations; drc and lvs passed

``make clock`` (``flow/clock_report.tcl`` on the final SPEF, SS, no
derates)::

    CLOCK core_clk: 8686 sinks, insertion mean 267.4 ps, min 249.2 ps, max 295.4 ps, skew 46.2 ps
    CLOCK core_clk: SRAM clock pins from 260.3 to 284.9 ps
    CLOCK core_clk: 700 port registers, insertion mean 264.6 ps, from 251.2 to 283.5 ps
    CLOCK apb_clk: 480 sinks, insertion mean 234.6 ps, min 213.0 ps, max 259.2 ps, skew 46.1 ps
    CLOCK CHECK PASSED

``make targets``: SLVT 6.35% of 62,573 cells (LVT 15,789, RVT 42,813,
SLVT 3,971), starting utilization 51.42%, aspect ratio 1.402:1, both bad
cases rejected. ``make scan-shift``: 16 of 16 chains, 9,156 stages, its
broken copy rejected. ``make four-state`` passed and rejected its X reset.

.. image:: route-15-final.png
   :width: 600

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 12:49 to 12:53 (4 min)
   * - floorplan
     - 12:53 to 12:56 (2 min)
   * - global placement and scan stitching
     - 12:56 to 13:16 (20 min)
   * - repair
     - 13:16 to 13:19 (4 min)
   * - clock tree, scan order, setup and hold repair
     - 13:19 to 13:26 (7 min)
   * - global route, repairs, second global route, electrical and hold rounds
     - 13:26 to 13:58 (32 min)
   * - fill and detailed route (14 threads)
     - 13:59 to 15:48 (1 h 49 min, peak 31.7 GB)
   * - ECO stage: extraction and swaps, no round (14 threads)
     - 15:48 to 16:00 (12 min)
   * - final database, GDS and reports
     - 16:00 to 16:05 (5 min)
   * - dcm part: views
     - 16:05 to 16:09 (4 min)
   * - dcm part: sign-off run
     - 16:09 to 16:40 (31 min, beside the kit-update ECO)
   * - dcm part: scan shift, four-state, clock, targets, picture
     - 16:40 to 16:44 (4 min)

So ``dcm`` took 3 h 16 min from the clean clone to its final database and
3 h 55 min to the end of its checks, against the plan's 3 hours; the
detailed route is more than half of it.

Kit-update ECO
--------------

The ``dcm_eco`` part started at 16:05 beside ``dcm``'s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time and result
   * - 1, extraction under the release's rules
     - 16:05 to 16:11: setup -4.7 ps at SS, hold +2.9 ps at FF, 0
       electrical misses; ``core_clk`` 276.0 ps mean, 304.0 ps maximum,
       46.6 ps skew
   * - 2 to 4, swaps, legalization, repair on estimates
     - 16:11 to 16:15: 9,104 SDFHx1_L and 4 SDFHx1_SL to SDFHx2, 2,157
       cells moved (at most 2.4 um), 21 buffers
   * - 5, ECO route and extraction (14 threads)
     - 16:15 to 18:30: 19,096 nets rerouted (618 clock nets), detailed
       route 16:25 to 18:28 with 14,040 / 1,578 / 1,323 / 122 / 7 / 0
       violations (peak 34.0 GB), 0 markers; setup -10.0 ps, hold -4.1 ps
   * - 6, timing on extracted wires (14 threads)
     - 18:30 to 18:39: 145 setup swaps, 5 hold swaps, setup +33.4 ps, hold
       +4.1 ps, 0 slew and capacitance misses, SLVT 6.43%; no sizing or
       second route needed
   * - 7 and 8, final database, GDS
     - 18:39 to 18:44: the GDS merge stopped (``tee``: no ``logs`` folder
       in the ECO's build folder), so the part's sign-off run found no GDS;
       the part was stopped at 18:53 and ``make signoff`` ended with
       ``failed: signoff signoff-dcm_eco(no-status)``

After the make file's fix (it now makes that folder), ``make -f
flow/kit_eco.mk final views``, ``signoff run signoff/dcm_eco.toml --out
build/signoff/dcm_eco --record`` and ``make eco-kit-check`` ran by hand in
the same clone from 18:55; the ECO's own report on its final database
reads setup +33.4 ps at SS and hold +4.1 ps at FF in both modes, no
electrical miss, worst clock-pin slew 56.4 ps.

::

    signoff run signoff/dcm_eco.toml --out build/signoff/dcm_eco --record  (19:02 to 19:37)
    PASS  placement, size, structure, grid, bench, design, crossings, equiv, macros, parasitics,
          electrical, slack (36 of 36), corners, coverage, frozen (0 changes to logic, ports,
          pins, pin order, outline), gatesim, mutants, lvs, power, ir, routing, drc, rtl,
          exceptions, clocks, constrained, sdc, goals
    SIGNOFF PASS dcm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +33.4 / +197.6 / +260.6 ps and hold +22.0 / +13.6 / +4.1 ps at SS /
TT / FF (functional mode); static drop VDD 0.98% (at
``clkbuf_leaf_189_core_clk``), VSS 1.22%, 62.48 mW; clock slew 48.8 ps at
TT, ``core_clk`` port skew 24.4 ps; 625,979 um of wire, 0 router
violations. ``make eco-kit-check`` (19:37): no banned cell, all 10 macros
in place, ``core_clk`` insertion 275.7 ps mean and 304.5 ps maximum with
47.5 ps skew, SLVT 6.43% of 62,594 cells, and its four bad cases rejected.
A second ``dcm_eco`` run without the pending row ``dcm_eco:*`` was started
beside it and stopped once the first had passed.

Both levels are signed off from this clone, but not by one uninterrupted
``make signoff``: its top level was started again after ``dcm``'s final
database, and the ECO's last steps were run by hand after the GDS fix.
From the clean clone to ``dcm_eco``'s checks took 6 h 48 min (12:49 to
19:37), of which 19 minutes were the stopped merge and its restart; the
five-hour budget for both levels is not met.
