route-3: new floorplan to global route, stopped in detailed route
=================================================================

A rebuild from the floorplan with the thinner macro M6 straps, the clock
tree settings of run cts-1, and resistance-aware global routing. Global
routing met its aim for the first time::

    [INFO GRT-0018] Total wirelength: 805753 um
    TIMING global route: setup WNS -38.2 ps, TNS -709.3 ps
    TIMING repair_timing: setup WNS 0.0 ps, TNS 0.0 ps
    [INFO GRT-0018] Total wirelength: 811705 um
    TIMING final global route: setup WNS -17.7 ps, TNS -189.5 ps
    TIMING hold WNS 4.0 ps

Each of the two routes cleared its overflow in 11 extra iterations, and
the second ended with M6 at 29.6% and M7 at 5.1% of their capacity.

Detailed routing then stopped twice. First the filler step found no
filler for the RVT cells (DPL-0050), because only LVT fillers were given,
so every flavor now gets its own. Then, 20% into the first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net net8668 in worker of routeBox ( 151620 47880 ) ( 155610 51870 ).

Cause
-----

``net8668`` drives ``wd_in[36]`` of node-store banks 2 and 3. Each SRAM
signal pin is a 0.024 um square on M4 at the macro's edge, inside the
macro's M1 to M4 obstruction, and is reached only by an M4 wire from
outside. Pin centres lie 0.012 um above a multiple of 0.048 um in the
macro, and the M4 tracks are at 0.012 um above a multiple of 0.048 um in
the die, so a macro placed at a y that is not a multiple of 0.048 um has
every pin half a track off. The banks stood at y = 1.08 um (22.5 tracks).

Fix
---

``flow/floorplan.tcl`` now places every macro at a y that is a multiple of
0.048 um (the banks at 1.104 um), so each signal pin lies on an M4 track.
The floorplan check passes on the new floorplan. This went into run
route-4, which starts again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - route-2
     - route-3
   * - Setup WNS at global route, before repair
     - -712.0 ps
     - -38.2 ps
   * - Setup WNS after repair and a second route
     - not reached
     - -17.7 ps
   * - Hold WNS at global route
     - not reached
     - +4.0 ps
   * - Wire length
     - 892,893 um
     - 811,705 um
