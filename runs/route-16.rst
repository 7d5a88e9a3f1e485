route-16: dcm's part of make signoff in 2 h 43 min to its final database
=========================================================================

``make final`` and then ``make signoff-dcm`` (the ``dcm`` part of ``make
signoff``: views, the sign-off run and the project's checks) on a fresh
clone of commit 8e67aca with an empty build folder, started at 21:50:48
and alone on the machine until the final database (CI run ci-17 then ran
beside ``dcm``'s part). The kit-update ECO was not run: with route-15's
figures it would have ended after this working session. Against route-15,
the detailed route places its fill after routing, and placement, repair,
tree and global route run at 14 threads instead of 8 (run fill-1).

Time per stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-16
     - route-15
   * - synthesis
     - 21:50:48 to 21:55:12, 4.4 min
     - 4 min
   * - floorplan
     - to 21:57:09, 2.0 min
     - 3 min
   * - placement (global placement 16.4 min)
     - to 22:14:31, 17.4 min
     - 20 min (19.2)
   * - repair
     - to 22:17:40, 3.2 min
     - 3 min
   * - clock tree
     - to 22:22:59, 5.3 min
     - 7 min
   * - global route
     - to 22:48:32, 25.6 min
     - 32 min
   * - detailed route (route alone 1 h 26 min 51 s)
     - to 00:18:20, 1 h 29.8 min
     - 1 h 49 min (1 h 46 min)
   * - routed-database ECO stage
     - to 00:30:08, 11.8 min
     - 12 min
   * - final database, GDS, final reports
     - to 00:34:06, 4.0 min
     - 5 min
   * - **to the final database**
     - **2 h 43 min 18 s**
     - **3 h 16 min**
   * - views, sign-off run, checks (beside CI run ci-17)
     - to 01:04:50, 30.7 min
     - 39 min
   * - **dcm's part of make signoff**
     - **3 h 14 min 2 s**
     - **3 h 55 min**

Placement to global route gave the same figures as route-15 at 8
threads: +23.1 ps after the tree with 539 hold buffers, -14.6 ps at the
first global route, 264 and 9 hold buffers, -0.3 ps at the last global
route, 754,031 um and no overflow. Those stages repeat at either count.

The detailed route went 17,069 / 1,885 / 930 / 13 / 0 violations in
22.8, 34.2, 15.5, 7.8 and 6.4 minutes (route-15 with fill first:
17,069 / 1,850 / 941 / 11 / 0 in 23.5, 41.5, 21.9, 10.4 and 8.8), peak
29.8 GB (31.7), pin access 1.5 minutes; 624,573 um and 724,285 vias.

::

    ECO detailed route left 0 markers
    TIMING routed: setup WNS -31.0 ps, TNS -31.0 ps, hold WNS 1.0 ps
    ELECTRICAL routed: 0 slew, 0 capacitance misses
    VT SWAP pass 1: 103 swaps, setup 33.1 ps, hold 1.0 ps
    HOLD SWAP pass 1: 1 swaps, hold 1.0 to 2.5 ps, setup 33.1 ps
    TIMING after swaps: setup WNS 33.1 ps, TNS 0.0 ps, hold WNS 2.5 ps

The one extracted setup miss is route-15's endpoint again,
``g_walker[0].u_walker.ctx_level[1]`` to
``u_lookup.u_pointer_cache.stage_level`` (-31.0 ps, clocks 293.7 and
245.2 ps), so the 15 ps aim is again missed on that endpoint alone. No
routed-database round was needed.

Sign-off run
------------

``signoff run signoff/dcm.toml --out build/signoff/full --record`` (from
``make signoff-dcm``, 00:38:33 to about 01:01) gave SIGNOFF PASS dcm: 27
passed; not applicable: lock (the clone lies outside the workspace that
holds the lock), frozen, antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16
     - route-15
   * - setup, functional mode, SS / TT / FF
     - +33.1 / +202.5 / +263.5 ps
     - +30.2 / +202.5 / +264.1 ps
   * - hold, both modes, SS / TT / FF
     - +17.8 / +13.2 / +2.5 ps
     - +17.9 / +13.2 / +2.5 ps
   * - static drop VDD / VSS
     - 0.99% / 1.18%
     - 0.99% / 1.18%
   * - power
     - 62.32 mW
     - 62.32 mW
   * - clock slew at TT, port skew
     - 46.0 ps, 24.0 ps
     - 46.0 ps, 21.8 ps
   * - wire
     - 624,574 um
     - 624,566 um

The drc check passed on the fill placed after the route: 3 of 3 items,
with the same 37,208 markers in the 17 rules it does not judge as
route-15's. ``runs/signoff.csv`` holds this run's figures.

``make signoff-dcm`` then passed its checks (01:04:50, nothing failed):
``make scan-shift`` 16 of 16 chains, 9,156 stages, its broken copy
rejected; ``make four-state`` passed and rejected its run with
``core_rst_n`` at X; ``make clock`` on the final SPEF: ``core_clk``
insertion mean 267.4 ps, maximum 295.4 ps, skew 46.2 ps over 8,686
sinks, SRAM clock pins 260.3 to 284.9 ps, ``apb_clk`` 259.2 ps and 46.1
ps; ``make targets``: SLVT 6.34% of 62,573 cells, utilization 51.42%,
aspect 1.402, both bad cases rejected; ``make picture`` drew the same
picture as route-15's.
