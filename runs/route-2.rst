route-2: resistance-aware layer assignment
==========================================

The database of run route-1 (same clock tree and placement), routed again
with M6 holding back 15% of its tracks and the repairs outside an
incremental route. The overflow cleared in 14 extra iterations instead of
16, but slack stayed far off::

    [INFO GRT-0018] Total wirelength: 892893 um
    M7              656579         28986            4.41%             0 /  0 /  0
    TIMING global route: setup WNS -712.0 ps, TNS -430507.9 ps
    TIMING repair_design: setup WNS -376.1 ps, TNS -153544.2 ps

Cause
-----

The router assigns layers by congestion alone, and left most long nets on
M2 and M3 (41% of their capacity used, M7 4%). M2 has 46 ohm/um and M6
12 ohm/um in the platform's RC table, while the placement estimate takes
32 ohm/um for every signal wire. The same database routed with
``-resistance_aware -critical_nets_percentage 10`` gave::

    TIMING resistance aware: setup WNS -42.0 ps, TNS -908.5 ps

Its worst path ends at an address pin of node-store bank 1 and carries two
hold buffers for the SRAM's 50 ps hold time.

The run was stopped during ``repair_timing`` once this was known. Both
options are now part of ``flow/global_route.tcl``, and run route-3 starts
from a new floorplan with them.

.. list-table::
   :header-rows: 1

   * - Item
     - route-1
     - route-2
     - route-2, resistance-aware
   * - Extra iterations to clear overflow
     - 16
     - 14
     - not recorded (no verbose output)
   * - Wire length
     - 938,699 um
     - 892,893 um
     - not recorded
   * - Setup WNS at global route
     - -1,011.6 ps
     - -712.0 ps
     - -42.0 ps
