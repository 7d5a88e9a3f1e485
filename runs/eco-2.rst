eco-2: the kit-update ECO's part of make signoff in 2 h 5 min
==============================================================

``make signoff-dcm_eco`` (the kit-update ECO's part of ``make signoff``:
the release's files, the ECO, its views, the sign-off command and the
ECO's own checks) on route-16's final ``dcm`` database, at commit 6936963
(a branch of the repository, merged as it stood but for comments and
documents). What it changed from route-15's ECO:

- the detailed route runs one iteration at a time (``detailed_route
  -single_step_dr`` and ``drt::step_dr``): iteration 0 as the router runs
  it on an ECO database (the changed nets only), then iteration 1 in the
  router's repair mode (only the nets at each marker, kept nets included)
  with at most three reroutes a net, then the router's own repair
  iterations from its fourth on; the router's second and third incremental
  iterations are left out (run eco-1). The route reuses the access points
  of the step's ``pin_access`` (``-no_pin_access``).
- step 1 (the figures before the ECO) runs beside steps 2 to 5 (``make
  -j2``), and its three reports side by side; the final step's two
  reports run beside the GDS merge; the five views are written side by
  side; the ECO's checks run beside its sign-off run.

Method
------

A clone of commit 6936963 with its own build folder, whose ``flow`` folder
was a link to route-16's (read only: nothing of the ECO's part writes
there). ``make signoff-dcm_eco`` ran alone on the machine from 03:22:27 on
2026-12-26 but for two single-thread analyses at nice 19
(``scripts/eco_kept_wires.py`` on route-15's and this run's databases) and,
from 04:40:09, ``signoff run signoff/dcm.toml --release`` on route-16's
``dcm`` database, which stands where ``make signoff`` now runs ``dcm``'s
sign-off run: after the ECO's route. Thread counts as the make file pins
them: 8 for the short steps, 14 for the route and the timing repair.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - release's files (``make kit-update``)
     - 03:22:27 to 03:23:09
     - 39 banned cells, 3,050 capacitance values scaled on M1 to M7
   * - 1, figures before the ECO (beside steps 2 to 5)
     - 03:23:09 to 03:25:31
     - setup -1.5 ps at SS, hold +2.9 ps at FF (functional mode); 0
       electrical misses; ``core_clk`` 276.0 ps mean, 304.1 ps maximum,
       46.6 ps skew; SRAM clock pins 268.3 to 294.7 ps
   * - 2 to 4, swaps, legalization, repair on the scaled estimates
     - 03:23:09 to 03:26:16
     - 9,104 SDFHx1_L and 4 SDFHx1_SL to SDFHx2; 2,157 cells moved; 21
       buffers
   * - 5, fill, pin access, global route
     - 03:26:16 to 03:31:20
     - 19,096 changed nets (618 clock nets); pin access 3 min 21 s
   * - 5, detailed route (14 threads)
     - 03:31:20 to 04:38:10 (1 h 6 min 50 s)
     - iteration 0: 29 min 10 s, 14,139 markers; iteration 1: 25 min 56
       s, 353; iteration 2: 8 min 15 s, 12; iteration 3: 2 min 56 s, 0;
       peak 33.1 GB
   * - 5, database, extraction, timing
     - 04:38:10 to 04:40:08
     - setup -5.6 ps at SS, hold -3.0 ps at FF
   * - 6, timing on extracted wires (14 threads)
     - 04:40:08 to 04:49:08
     - 142 setup swaps, 5 hold swaps: setup +34.3 ps, hold +4.2 ps, 0 slew
       and capacitance misses, SLVT 6.42% of 62,594 cells; no sizing, so
       no second route
   * - 7 and 8, final database, GDS and the two modes' reports
     - 04:49:08 to 04:55:22
     - functional mode: setup +34.3 ps at SS, hold +18.4 ps at SS and +4.2
       ps at FF; shift mode: hold +21.8 / +4.2 ps; 0 electrical misses;
       worst clock-pin slew 56.0 ps
   * - views (five side by side)
     - 04:55:22 to 04:56:56
     - SDC of both modes, Liberty at SS and FF, LEF, GDS, netlist, SPEF
   * - sign-off run and ``make eco-kit-check`` beside it
     - 04:56:56 to 05:16:21
     - SIGNOFF PASS ``dcm_eco``, 28 passed (not applicable: lock, outside
       the workspace; antenna, rebuilt, levels, faults, record): setup
       +34.3 / +224.1 / +280.9 ps at SS / TT / FF, hold +23.6 / +14.9 /
       +4.2 ps in both modes; 0 slew and capacitance misses; static drop
       VDD 0.98%, VSS 1.22% at 62.49 mW; clock slew 48.5 ps at TT,
       ``core_clk`` port skew 21.7 ps at SS; 626,708 um of wire, 0 router
       violations, 0 opens; 0 changes to logic, ports, pins, pin order and
       outline. ``make eco-kit-check``: no banned cell, all 10 macros in
       place, SLVT 6.42% of 62,594 cells, ``core_clk`` insertion 276.1 ps
       mean and 304.6 ps maximum with 47.1 ps skew (SRAM clock pins 268.2
       to 292.9 ps), and its four bad cases rejected

The part took 1 h 53 min 54 s (route-15's ECO: 3 h 32 min from its start to
the end of its checks, 2 h 3 min of it in the detailed route, beside
``dcm``'s sign-off run).

The route
---------

Against route-15's route of the same 19,096 nets (the router's own
schedule, 41, 35, 19, 16 and 4 minutes, 14,040 / 1,578 / 1,323 / 122 / 7 /
0 markers, the first iteration beside ``dcm``'s sign-off run), iteration 0
gave the same markers in 29 minutes alone on the machine, and the repair
iteration with three reroutes a net took them from 14,139 to 353 in 26
minutes, where the router's incremental second iteration left 1,578 after
35. Its first quarter of the die took 6 min 52 s (10,307 markers left)
against 11 min 31 s (10,514) for the router's iteration and 15 min 12 s
(10,549) for a repair iteration with eight reroutes a net (run eco-1).

A repair iteration may reroute kept nets. ``scripts/eco_kept_wires.py``
compared every signal net's wire entry by entry between the step-4
database (as ``dcm`` routed it) and the routed one:

.. list-table::
   :header-rows: 1

   * - Run
     - Changed nets
     - Kept nets
     - Kept wire unchanged
     - Kept wire rerouted
     - Kept wire lost
     - No wire (nothing to route)
   * - route-15 (router's schedule)
     - 19,096
     - 45,053
     - 43,847
     - 872
     - 0
     - 334
   * - eco-2
     - 19,096
     - 45,053
     - 40,734
     - 3,985
     - 0
     - 334

So the route left 90.4% of the kept wires as ``dcm`` drew them (route-15:
97.3%) and rerouted 3,985 kept nets at markers, 8.8% of them, against 872.
Its extracted setup slack before the ECO's repairs was -5.6 ps (route-15:
-10.0 ps) and hold -3.0 ps (-4.1 ps).

Both levels' time
-----------------

``make signoff`` has not run with this commit. From runs route-16 and
eco-2, each alone on the machine: ``dcm`` reaches its final database,
netlist and parasitics in 2 h 40 min (route-16: 21:50:48 to 00:30:48, the
point where ``make signoff`` now starts the ECO) and the ECO's part takes
1 h 54 min, which adds up to 4 h 34 min against five hours. ``dcm``'s
part (GDS, views, sign-off run and checks, 3 h 14 min to the end in
route-16 with its sign-off run of 31 minutes) ends inside the ECO's: its
GDS and views take about 8 minutes beside the ECO's first steps, and its
sign-off run waits for the end of the ECO's route, as the ``--release``
run did here.

The release bars on ``dcm``
---------------------------

From 04:40:09 to 04:59:28, beside the ECO's steps 6 to 8, its views and
the first minutes of its sign-off run,
``signoff run signoff/dcm.toml --release --out
build/signoff/release-probe`` ran in route-16's clone (commit 8e67aca, its
pending list with the two project rows ``detailed_route`` and
``make_signoff``) on route-16's final database: SIGNOFF PASS ``dcm``, 28
passed, ``record`` among them (23 of 23 figures within 2% of
``runs/signoff.csv``); not applicable: lock (the clone lies outside the
working folder that holds the locked files), frozen, antenna, rebuilt,
levels, faults. So the release bars pass on ``dcm`` as built by the
current flow, and the project's own pending rows do not stop a
``--release`` run. The release's own sign-off runs are to run from the
working folder, so that the lock is compared as well.
