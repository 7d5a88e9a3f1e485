route-6: rebuild from the frozen RTL with the new clock-tree stage
==================================================================

``make -f flow/flow.mk global-route`` from synthesis on the frozen RTL
(commit 6015c9c), with the clock-tree stage of commit c534850 and the
global-route settings of run route-5. Eight threads.

Synthesis gave 64,452 cells (18,887.6 um2 with the macros), 0.24% more
than before the queue change (64,296), and sign-off's ``rtl`` check
passed on that netlist and its floorplan with nothing left under its
pending row (20 of 29,957 compare points rest on random cycles). The
floorplan stage derived the frozen outline::

    OUTLINE cells 8727.5 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 52.08%

Placement and the tree stage gave::

    TIMING global placement: setup WNS -40.6 ps, TNS -496.8 ps
    TIMING final: setup WNS 4.7 ps, TNS 0.0 ps                 (repair, detailed placement)
    TIMING clock tree: setup WNS -47.3 ps, TNS -1238.6 ps
    [INFO RSZ-0032] Inserted 3555 hold buffers.
    TIMING detailed placement: setup WNS 0.0 ps, TNS 0.0 ps    (after the tree)
    TIMING hold WNS 10.0 ps

RUDY after repair peaked at 114.9%. The floorplan check passed 94 of 94
items on this placement, and run ci-4 passed it and early sign-off
on a placement built afresh from the same scripts and RTL.

Clock tree
----------

``flow/clock_report.tcl`` on the tree stage's database, on estimated
wires::

    CLOCK core_clk: 8966 sinks, insertion mean 307.0 ps, min 281.2 ps, max 335.4 ps, skew 54.2 ps
    CLOCK core_clk: SRAM clock pins from 291.2 to 333.5 ps
    CLOCK core_clk: 700 port registers, insertion mean 306.5 ps, from 288.0 to 322.9 ps
    CLOCK apb_clk: 480 sinks, insertion mean 276.9 ps, min 239.8 ps, max 318.9 ps, skew 79.1 ps
    CLOCK CHECK PASSED

Both caps are met here for the first time, with 14.6 ps and 25.8 ps to
spare. A scratch copy of the report with 10% more wire capacitance read
349.3 ps and 57.8 ps, so the insertion cap is met there by 0.7 ps only,
and none of these figures is extracted. The steps that got here are in
run cts-2 and in the clock-tree stage's comments.

Global route
------------

The first global route of this tree needed far more overflow iterations
than route-5 (40 of the 50 extra iterations by the time this was written,
against 11), and had not ended. The router found 921 clock nets against 954 in
route-5, so their number is not the cause. The placement itself differs
(global placement read -40.6 ps here against +10.7 ps in route-4), and
the congestion map has not been read yet. Setup at global route and the overflow are
therefore not known for this build.

