route-4: rebuild with SRAM pins on track, into detailed routing
===============================================================

``make -f flow/flow.mk final`` from the floorplan, with every SRAM at a y
that is a multiple of 0.048 um (run route-3) and everything else as in run
route-3. The stages up to global routing gave::

    TIMING global placement: setup WNS 10.7 ps, TNS 0.0 ps
    TIMING final: setup WNS 2.8 ps, TNS 0.0 ps                (repair, detailed placement)
    TIMING clock tree: setup WNS -66.1 ps, TNS -820.3 ps
    [INFO RSZ-0032] Inserted 4073 hold buffers.
    TIMING detailed placement: setup WNS -9.6 ps, TNS -30.5 ps  (after the tree)
    TIMING global route: setup WNS -33.6 ps, TNS -699.2 ps
    TIMING repair_timing: setup WNS 0.2 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 146 hold buffers.
    TIMING final global route: setup WNS -27.2 ps, TNS -231.3 ps
    TIMING hold WNS 1.1 ps

The floorplan check passed (94 of 94 items), the scan shift passed on the
placed netlist (16 of 16 chains, 9,430 stages, 75 s), and the target check
on the globally routed database gave an SLVT share of 5.82% of 68,471
cells. RUDY after repair peaked at 115%, and both global routes ended
without overflow (M6 at 29.4%, M7 at 4.9% of capacity, 809,010 um of wire).

Clock tree
----------

``flow/clock_report.tcl`` on the tree stage's database, on estimated
wires::

    CLOCK core_clk: 8960 sinks, insertion mean 358.6 ps, min 312.1 ps, max 429.2 ps, skew 117.1 ps
    CLOCK core_clk: SRAM clock pins from 368.8 to 396.3 ps
    CLOCK core_clk: 702 port registers, insertion mean 362.2 ps, from 341.6 to 392.2 ps
    CLOCK apb_clk: 480 sinks, insertion mean 273.8 ps, min 260.9 ps, max 291.6 ps, skew 30.7 ps

The same settings gave 384.5 ps and 83.4 ps on the placement of run cts-1,
so the stock builder's result moves with the placement by more than the
margin to the caps.

Detailed routing
----------------

Detailed routing started at 05:27 on 8 threads. Its first iteration took
40.6 minutes and 27.9 GB at its peak, and left 24,877 violations, most of
them on M2 beside the cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       98    498      0    190      0     79      0     82      0   1649      0     87
    Short                0   1648     60    282      9     60      6     17     11    328      8     37
    eolKeepOut           0   7767      0    597      0    287      0     70      0    149      0     15
    Total wire length = 678297 um.

The later iterations had not finished when the work was recorded. The
ECO, final and GDS stages, the clock report on extracted wires and the
full sign-off run therefore did not run on this build. Whether the router
converges, and whether the M6 spacing markers come from the grid's via
stacks, is still to be seen.
