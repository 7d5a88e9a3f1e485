route-1: first global route, long detours over the node store
=============================================================

The first pass through the new stages: ``flow/cts.tcl`` with the stock
tree settings, then ``flow/global_route.tcl`` on the grid of run
floorplan-3 (macro M6 straps of 0.288 um every 4.32 um) with the stock
quarter of every layer held back.

Pin access first stopped on every M7 pin::

    [ERROR DRT-0074] No access point for PIN/scan_out[9].

158 pins, every second one on the north and south edges, were 0.048 um
squares on M7. At 0.064 x 0.256 um the same database had no pin without an
access point, so ``flow/floorplan.tcl`` now sizes pins by layer.

Global route
------------

The route needed 16 extra iterations to clear its overflow, and the wires
came out long::

    M6              684247        221080           32.31%             0 /  0 /  0
    M7              656579         67269           10.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 938699 um
    TIMING global route: setup WNS -1011.6 ps, TNS -694129.3 ps
    TIMING repair_design: setup WNS -575.4 ps, TNS -229218.6 ps

A route of the same database stopped after 5 iterations shows where: 1,054
overflowing edges, 923 of them on M6 and 117 on M4, all horizontal, and all
between x = 80 and 140 um, over node-store banks 1 and 2 and the central
channel. Over a macro only M5 to M7 are free, so M6 is the only horizontal
layer there, and the macro grids' M6 straps took 15% of it. M7 carried 3%
of its capacity. Holding back 15% of M6 instead of 25% cut the overflow
after 5 iterations from 1,054 to 379.

The slack of -1,012 ps follows from the detours. With a placement estimate
the same database had -5.7 ps. The worst paths run from the node-store
return registers to the walker contexts in the side strips, for example
``u_node_store.ret_host[0]`` with 22 fF on its output and a slew of 280 ps.

Repair then stopped the stage::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (171, 122) usage=65535 limit=3300

This came at the first move of ``repair_timing`` inside
``global_route -start_incremental``, which removes buffers.

Changes
-------

- The macro grids' M6 straps are now 0.16 um every 8.64 um, about 4% of M6
  over a macro.
- M6 keeps 85% of its tracks in global routing.
- Repairs on global-route parasitics run outside an incremental route, and
  the block is then routed again in full.

These went into run route-2. Not measured in this run: hold after routing,
detailed routing and anything later.
