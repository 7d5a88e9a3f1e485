Run eco-3: the kit-update ECO again on route-17's dcm, with the new reroutes
============================================================================

Commit ba3c4ba makes each reroute of the kit-update ECO destroy the wires
of the kept nets that have a pin shape on a routing layer too (run
drt-2). That changes the ECO's shared script, so every ECO step had to be
built again; ``dcm``'s stages do not read it. This run rebuilt the level
``dcm_eco`` from route-17's final ``dcm`` database and signed it off.

Method
------

A clean clone of ba3c4ba, the lock copied in, and a build folder of its
own holding a copy of route-17's ``dcm`` build (``build/flow``, every stage
and stamp). ``make signoff-dcm_eco`` alone, beside only the protocol models' run (2
threads, its first minutes) and short scratch sessions: ``make kit-update``, the ECO's steps 1
to 8 (short steps at 8 threads, two at a time; route and timing steps at
14), its views, ``make eco-kit-check`` and ``signoff run
signoff/dcm_eco.toml --record``. ``dcm``'s part of ``make signoff`` did not
run. 21:10:30 to 22:45:04 (1 h 34 min 34 s), "signoff-dcm_eco ends" with
no failure, rc 0.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - 1, the dcm database under the release's rules
     - setup +2.3 ps at SS, hold +7.8 ps at FF, 16 slew, capacitance or
       fanout misses, worst clock-pin slew 56.7 ps (as in route-17)
   * - 2 to 4, swaps, legalization, repair on estimates
     - to 21:13:34: 9,113 SDFHx1_L and 2 SDFHx1_SL to SDFHx2, 2,154 cells
       moved, 9 buffers for slew (as in route-17)
   * - 5, ECO route and extraction (14 threads)
     - 19,083 changed nets (619 clock nets) and 6 kept nets with a pin
       shape on a routing layer; detailed route 21:16:41 to 21:51:48 with
       14,131 / 463 / 24 / 0 markers in 13.8, 14.1, 3.6 and 3.3 minutes;
       setup +19.0 ps, hold +4.6 ps
   * - 6, timing on extracted wires (14 threads)
     - 98 threshold-voltage swaps to +30.9 ps (SLVT 6.19% of 64,382 cells),
       12 buffers in 9 nets and 1 hold buffer, then a second route of the
       23 changed nets and 176 kept nets (171 scan-enable, 5 logic) from
       22:01:04 to 22:25:32: 2,807 / 54 / 1 / 1 / 0 markers in 12.2, 11.0,
       0.5, 0 and 0.5 minutes, peak 34.8 GB, no DRT-1231 stop; setup +30.9
       ps, hold +6.3 ps
   * - 7 and 8, final database, GDS, views
     - to 22:32:17: setup +30.9 ps at SS, hold +6.3 ps at FF, 0 slew,
       capacitance or fanout misses, worst clock-pin slew 56.6 ps in the
       ECO's own report

Steps 1 to 4 give route-17's figures exactly (pinned thread counts, the
same database). The routes differ by the kept nets whose wires they
destroyed: six in the first (14,131 / 463 / 24 / 0 against 14,132 / 460 /
23 / 0), 176 in the second; the timing after each step reads as in
route-17 up to the second route.

Sign-off
--------

``signoff run signoff/dcm_eco.toml --out build/signoff/dcm_eco --record``
(22:32:17 to about 22:45), with ``make eco-kit-check`` beside it::

    PASS  lock, placement, size, structure, grid, design, bench (16 of 16), equiv, crossings,
          parasitics, electrical, macros, slack (36 of 36), corners, coverage, frozen, gatesim,
          lvs, power, ir, routing, mutants, drc, exceptions, clocks, constrained, sdc, rtl, goals
    SIGNOFF PASS dcm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS banned cells: none of the 39 banned cells is used
    PASS macro place: all 10 macros keep their place and orientation
    PASS SLVT share: 6.19% of 64395 cells (LVT 15798, RVT 44608, SLVT 3989), at most 28.0%
    CLOCK core_clk: 8686 sinks, insertion mean 276.2 ps, min 248.6 ps, max 322.1 ps, skew 73.4 ps
    eco-kit-check: every check and bad case passed

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-3
     - route-17
   * - setup, functional mode, SS / TT / FF
     - +30.9 / +209.5 / +265.0 ps
     - +30.7 / +209.0 / +264.7 ps
   * - hold, both modes, SS / TT / FF
     - +16.1 / +11.3 / +6.3 ps
     - +16.6 / +11.7 / +6.3 ps
   * - static drop VDD / VSS
     - 1.29% / 1.35%
     - 1.29% / 1.35%
   * - power (TT, workload run)
     - 62.66 mW
     - 62.67 mW
   * - clock slew at TT, ``core_clk`` port skew at SS
     - 35.5 ps, 40.4 ps
     - 35.4 ps, 40.5 ps
   * - wire
     - 609,023 um
     - 608,891 um

The worst setup path at SS is ``u_command_engine.state[3]`` to
``u_allocator.op_alloc`` as in route-17; at TT and FF the output paths
from ``u_command_engine.queue_head[0]`` to ``fm_rsp_data`` set it. The
worst hold at FF is ``u_allocator.op_data[25]`` to the allocator bitmap's
``wd_in[25]``. The run recorded its figures in ``runs/signoff.csv`` (the
``dcm_eco`` rows). ``scripts/eco_kept_wires.py`` on this run's databases:
19,083 changed nets, all routed; of 46,848 kept nets the first route
changed the wires of 3,990 (the six destroyed on purpose among them) and
kept 42,524.

Not run: ``dcm``'s part of ``make signoff`` (its database is route-17's
and was not rebuilt), and a whole ``make signoff`` from a clean clone with
this change.
