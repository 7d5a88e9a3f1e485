route-11: make signoff at one context a host
============================================

``make signoff`` on a fresh clone of commit 28d941c with an empty build
folder, eight threads, started at 18:09. It is the first full run at one
context a host (``CONTEXTS_PER_HOST`` = 1), with the two flow changes of
route-10's record in it: the APB reset synchronizer moved to the other
``apb_clk`` registers before the tree, and the threshold-voltage swap step
after the ECO round. The machine was shared with scratch runs at four
threads and two CI runs, so the stage times below are upper bounds.

The first ECO stage stopped on signal 11 inside ``sta::CheckFanouts``,
right after the routed database's timing, in the fanout count that the
round's new clean test had added (``flow/eco.tcl`` of commit 9425a31,
put into this clone at 18:52, during global routing). The fanout count
was taken out (commit 39355af), ``flow/eco.tcl`` of that commit put into
the clone, and ``make signoff`` started again at 21:35; its stamps kept
every stage before the ECO stage. So from the ECO stage on this run used
the ECO script of commit 39355af, not that of 28d941c: rounds that repeat
until the extracted database is clean (at most three), and the trunk
spacing rule reset to the default on M1 and M2 before each ECO route.

Stages to the routed database
-----------------------------

::

    OUTLINE cells 8474.2 um2, macros 11084.2 um2, core 229.446 x 164.160 um, utilization 51.93%
    TIMING detailed placement: setup WNS 19.2 ps, TNS 0.0 ps          (repair stage)
    [INFO RSZ-0032] Inserted 3044 hold buffers.                        (tree stage)
    TIMING detailed placement: setup WNS 2.1 ps, TNS 0.0 ps           (tree stage)
    TIMING final global route: setup WNS -13.8 ps, TNS -32.8 ps
    TIMING hold WNS 5.3 ps
    [INFO DRT-0199]   Number of violations = 0.
    TIMING routed: setup WNS -14.1 ps, TNS -43.2 ps, hold WNS 0.1 ps
    ELECTRICAL routed: 96 slew, 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis and floorplan
     - 18:09 to 18:15 (6 min)
   * - global placement and scan stitching
     - 18:15 to 18:30 (15 min)
   * - repair, clock tree, hold repair
     - 18:30 to 18:43 (13 min)
   * - global route, repair, second global route
     - 18:43 to 19:02 (19 min)
   * - fill and detailed route
     - 19:02 to 21:25 (2 h 23 min, peak 30.2 GB)

The detailed route went 18,159 / 1,864 / 1,196 / 24 / 1 / 1 / 0
violations; iterations 0 to 2 took 37, 52 and 27 minutes (route-9's
whole route took 1 h 35 min on an idle machine, 20,164 violations after
the first iteration).

The estimate held: -13.8 ps at the second global route against -14.1 ps
extracted on the same wires, where route-9 read -11.7 and -91.5 ps. Run
rc-1 compares the two net by net.

Setup paths on the routed database
----------------------------------

``scripts/path_classes.tcl`` on the routed database and its SPEF, the 200
worst endpoints at SS grouped by start and end unit:

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Paths
     - Worst (ps)
   * - node store to node store (SRAM address)
     - 21
     - -14.1
   * - node store to lookup
     - 57
     - -8.1
   * - node store to walkers
     - 22
     - -6.8
   * - lookup to lookup
     - 15
     - -4.1
   * - release tracker to release tracker (slot clock-gate enables)
     - 17
     - +7.0
   * - walkers to walkers
     - 5
     - +10.4
   * - ownership to command engine
     - 37
     - +20.8

The worst path starts at ``u_node_store.ret_host[6]`` (clock arrival
307.5 ps) and ends at the address of node-store bank 0, whose clock pin
is reached at 252.0 ps with the early derate: 55.5 ps of the cycle go to
the tree's skew between the launching register and the SRAM. The logic
itself is 17 cells deep, with an AOI221x1 driving 10.2 fF at a 154 ps
slew. The release tracker's clock-gate class of route-8 is no longer
negative.

Clock tree and hold buffers
---------------------------

``flow/clock_report.tcl`` on the routed database with its SPEF, at SS::

    CLOCK core_clk: 8686 sinks, insertion mean 277.9 ps, min 243.8 ps, max 321.5 ps, skew 77.7 ps
    CLOCK core_clk: SRAM clock pins from 266.5 to 317.2 ps
    CLOCK apb_clk: 480 sinks, insertion mean 235.9 ps, min 214.7 ps, max 262.0 ps, skew 47.3 ps

Both caps hold (350 and 80 ps), the ECO's entry aims (320 and 65 ps) do
not. On the global-route database the arrivals spread evenly from 255 to
323 ps (1,913 to 2,247 sinks in each 10 ps bin from 270 to 300 ps); the
earliest are the pointer-cache registers behind their clock gates, the
latest leaves in the ownership unit and the command engine, so no small
group of sinks sets the spread. The ``apb_clk`` skew fell from 70.1 ps
(route-9) to 47.3 ps with the reset synchronizer moved.

``scripts/hold_buffers.tcl`` on the tree stage's database classes the
3,044 hold buffers by the pins that their chain drives:

.. list-table::
   :header-rows: 1

   * - Driven pins
     - Chains
     - Buffers
   * - scan inputs only (shift paths)
     - 1,711
     - 2,243
   * - scan inputs and logic
     - 56
     - 139
   * - logic inputs
     - 434
     - 527
   * - SRAM inputs
     - 93
     - 93
   * - register data pins
     - 42
     - 42

Three quarters serve the shift paths from one flop's QN to the next SI.
The chains are stitched by location before the tree, so neighbours in a
chain can sit on different leaves; ordering each chain by leaf after the
tree would remove most of them, and was not tried.

ECO stage
---------

::

    ECO detailed route left 0 markers
    TIMING routed: setup WNS -14.1 ps, TNS -43.2 ps, hold WNS 0.1 ps
    ELECTRICAL routed: 96 slew, 0 capacitance misses
    ECO round 1 starts 21:38:09
    ECO rule CTS_NDR_0 on M1: width 18, spacing 18            (88 rules, M1 and M2)
    [INFO RSZ-0034] Found 75 slew violations.
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 51 buffers in 73 nets.
    [INFO RSZ-0051] Resized 9 instances: 4 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    ECO legalisation with 64944 unchanged cells locked
    ECO rerouting 210 nets
    ECO route left 0 markers
    TIMING after ECO round 1: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS -0.6 ps
    ELECTRICAL after ECO round 1: 6 slew, 0 capacitance misses
    ECO round 1 ends 23:19:55: timing or electrical failing 1, 0 markers

The ECO route went 1,407 / 75 / 27 / 0 violations and ended with zero
markers, where route-9's left 673. Of the 1,407 after its first iteration
only 25 were Metal Spacing on M2 and none on M1 (route-9's: 602 on M1 and
M2), so the trunk rule was the cause of route-9's stuck markers. No
DRT-1231 stop came; its cause in route-9 is therefore still unread. The
route took 1 h 29 min for 210 changed nets (38 and 46 minutes for its
first two iterations, which work over the whole die, then 2 and 3
minutes), with a peak of 34.8 GB, the most of any stage. The round as a
whole took 1 h 42 min.

Setup went from -14.1 to +2.7 ps and the slew count from 96 to 6, but
hold read -0.6 ps, so a second round began at 23:20 with 2 hold buffers
and 4 nets to reroute. It had not ended when this record was written, nor
had the threshold-voltage swaps, the final database, the views or the
sign-off run.

What the run leaves open
------------------------

- ``make signoff`` had taken 5 h 10 min at the start of the second ECO
  round, against the 3 hours of the plan. The detailed route (2 h 23 min)
  and the ECO route's first two iterations (1 h 24 min for 210 nets) are
  most of it. The router's first ECO iterations cover the whole die
  whatever the number of changed nets; whether the incremental global
  route keeps the unchanged nets' routes in a new session is not known
  (a trial of the kit-update ECO saw an incremental route that changed
  nothing report no demand on any layer).
- The function checks of this run were stopped when the first ECO stage
  failed; CI runs ci-9 and ci-10 ran them on later commits.
- Setup margin for the kit update (+25 ps at entry) is not there, and
  skew (77.7 ps) and insertion (321.5 ps) miss the entry aims.
