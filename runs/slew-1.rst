slew-1: slew misses after the global-route stage
================================================

Route-13's extracted database had 107 slew misses, which started an ECO
round of 1 h 24 min. This run reads where they come from, in scratch
sessions at three threads on route-13's global-route database (commit
6b7f1ed's stages with the fitted wire values of run rc-1), each routing
that database globally again with the stage's settings and timing both
corners on the estimate.

Where the misses are
--------------------

The estimate of route-13's finished global-route stage reads 109 slew
misses at SS and FF, the extracted routed database 107: the same pins in
the same order. So the estimate sees them; the stage left them. The worst
are the far loads of ``net7778``, a BUFx6f_ASAP7_75t_L at (145, 15) with 34
loads up to (118, 88) and 45.7 fF of wire: 467.2 ps at ``_096463_/C`` on
the estimate, 434.7 ps extracted, against the limit of 320 ps. Next is
``net6909`` (a BUFx3 with four loads 100 um apart, 51.3 fF of wire, 425.0
ps). All of them are on paths with 300 ps and more of setup slack.

The stage's own log says why they stay: ``repair_design`` on the first
route found 114 slew misses and ended with none left, then the timing and
hold repairs ran, and the block was routed again from scratch. The second
route gives other layers to nets whose slack changed, and a long net that
drops to M2 and M3 slows at its far pins.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Misses on the estimate, step by step
   * - a: route again, ``repair_design -slew_margin 20 -cap_margin 20``
     - 88, then 0 (113 buffers in 68 nets, 117 s)
   * - b: as a, with ``-max_wire_length 40``
     - 88, then stopped after more than 10 minutes inside the repair
   * - c: as a, then the whole block routed again, twice
     - 88, 0, 12 after the new route, 0, 29 after the next
   * - e: route again, repair inside ``global_route -start_incremental``
       / ``-end_incremental``
     - 88, then 0 after the incremental route; setup -5.3 ps before and
       after, hold +2.4 ps

Outcome
-------

A repair on a route holds only as long as that route: a new whole route
brings misses back on other nets. The global-route stage now repairs on its
second route's wires inside an incremental route, which keeps every other
net's route, and repeats while the estimate reads a miss, at most three
times. Route-14 ran an earlier form of the same loop, with a whole new route
in each round; it read 8 slew misses after its second route (with the
platform's wire values), not 109.
