route-7: port pins of wire width, SRAMs on their own clock buffers
==================================================================

``make -f flow/flow.mk final`` from the floorplan on the frozen RTL, with
the port pins of run pins-1 (commit bdca7cc), eight threads. Synthesis
was taken over from run route-6 unchanged (same content stamp), and the
floorplan derived the same outline::

    OUTLINE cells 8727.5 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 52.08%

Placement
---------

::

    TIMING global placement: setup WNS -21.9 ps, TNS -170.0 ps
    TIMING detailed placement: setup WNS 6.5 ps, TNS 0.0 ps      (after repair)

RUDY after repair peaked at 113.9%.

Clock tree
----------

The first tree stage on this placement (the scripts of run route-6)
failed both caps on estimated wires::

    CLOCK core_clk: 8966 sinks, insertion mean 302.7 ps, min 273.1 ps, max 356.8 ps, skew 83.7 ps
    CLOCK core_clk: SRAM clock pins from 284.8 to 356.8 ps
    CLOCK CHECK FAILED

The latest sink was the ownership tag SRAM's clock pin. Traced back, it
hung on a leaf net with 20 registers, whose BUFx12 took 57 ps from input
(294.2 ps) to output (351.5 ps); the other SRAMs ranged from 284.8 to
339.3 ps. The stage now gives each SRAM a buffer of its own beside its
clock pin, fed from the net that feeds its nearest register leaf (commit
3eb9f7b). The stage again::

    CLOCK core_clk: 8966 sinks, insertion mean 302.6 ps, min 270.8 ps, max 336.3 ps, skew 65.5 ps
    CLOCK core_clk: SRAM clock pins from 277.8 to 336.3 ps
    CLOCK core_clk: 700 port registers, insertion mean 301.3 ps, from 280.7 to 326.4 ps
    CLOCK apb_clk: 480 sinks, insertion mean 280.0 ps, min 250.5 ps, max 322.9 ps, skew 72.4 ps
    CLOCK CHECK PASSED

with 3,721 hold buffers, setup 0.0 ps and hold +10.0 ps at the end of the
stage. Estimated wires only; the skew is 11.3 ps worse than in run route-6
(54.2 ps), whose placement differed.

Global route
------------

Global-route trials (five extra iterations, congestion allowed, scratch
scripts) on the placed database of this run and on route-6's tree
database both overflowed on M4 and M6 only (202 and 256), in gcells over
and between the walk-cache way, tag and node-store SRAMs east of the
central channel. The congested gcells carry the node-store banks' read
data to logic on both sides of bank 2. With M4 and M6 holding back 15% and
5% of their tracks instead of 25% and 15%, the trial on the placed
database ended at 5 (commit aebf6fd). The stage then gave::

    [INFO GRT-0019] Found 931 clock nets.
    TIMING global route: setup WNS -24.6 ps, TNS -474.6 ps       (first route, no overflow)
    TIMING repair_timing: setup WNS 0.1 ps, TNS 0.0 ps
    TIMING final global route: setup WNS -11.7 ps, TNS -56.6 ps (second route, no overflow)
    TIMING hold WNS -2.7 ps
    [INFO GRT-0018] Total wirelength: 813383 um

Use after the second route: M2 47.8%, M3 41.4%, M4 28.9%, M5 16.6%, M6
33.9%, M7 5.9%, no overflow on any layer. The first route took 14
minutes, the whole stage 31.

Detailed route
--------------

Fill and detailed route at eight threads, from 16:19 to 19:47 (3 h 28
min). Violations after each iteration, with its time:

==========  ==========  =======  =====================================
iteration   violations  minutes  mode
==========  ==========  =======  =====================================
0           20,164      45.8     first pass (route-5: 21,271)
1           2,305       63.0     (route-5: 4,389)
2           1,581       33.8
3           49          17.1
4           7           11.5     guides tiles
5           7           6.0      guides tiles
6           0           about 19 stubborn tiles
==========  ==========  =======  =====================================

No ``Rect Only`` marker appears in any iteration; route-5 had 1,851 of
them from iteration 0 on. The router's report is empty: zero violations.
675,673 um of wire and 791,432 vias; peak memory 32.1 GB.

The stage was committed to stop after 12 iterations (commit 43138a3)
while iteration 6 ran, since its stubborn-tile iterations took 6 to 19
minutes each and nothing is written before the stage ends; this run used
the earlier limit of 64 and ended at iteration 6, so the result is the
same.

Extracted timing
----------------

The ECO stage wrote the routed database, extracted it with the kit's
rules and timed both corners::

    TIMING routed: setup WNS -90.4 ps, TNS -988.0 ps, hold WNS -13.7 ps
    TIMING routed, scan enable free: hold WNS -13.7 ps
    ECO round starts

against -11.7 ps and -2.7 ps at the second global route, so the estimate
of the global route was 79 ps optimistic on the worst path. The ECO
round (repair on the extracted parasitics, then routing of the changed
nets) was stopped in its setup repair, so there is no ECO, final
database, final report or sign-off run of this build. The worst setup
path at the second global route runs from ``u_node_store.ret_host[4]``
through 12 stages to ``g_walker[7].u_walker.g_context[0].state[0]``
(-11.7 ps); the next are the enables of the release tracker's slot clock
gates (-9.7 to -5.3 ps). The extracted worst paths have not been read
yet.

Layout
------

``runs/route-7-routed.png`` is the routed database before the ECO round
(M2 to M7 only), drawn by ``scripts/layout_picture.py`` from a GDS that
``flow/final.tcl`` and the flow's merge step wrote from that database in
a scratch folder.
