Run drt-2: DRT-1231 in the kit-update ECO's second route
========================================================

In route-17 the kit-update ECO's second route (step 6, after sizing and
hold repair, 23 changed nets) stopped twice on ``[ERROR DRT-1231] Pin ...
does not have access point``, each time in its first repair iteration and
on the scan-enable pins of two SDFHx2 flops, and routed on its third and
last allowed attempt. The two stops cost about 40 minutes, and a third
would have failed the ECO part. This run replayed that route and read the
cause, then tried a change on the same database.

Method
------

A scratch clone of 52f7b1f (the flow files of route-17's ECO) with a
build folder of its own: route-17's dcm stages and kit-update files read
in place, and copies of the ECO's ``5_route.odb``, ``5_route.spef`` and
``6_swaps.odb``. A scratch OpenROAD script at 14 threads, the ECO route's
thread count, ran the steps of ``flow/kit_eco_timing.tcl`` from
``6_swaps.odb`` (the database after the threshold-voltage swaps): the
repairs, legalization, refill, the changed nets, pin access, the whole
global route, the changed nets' wires destroyed, a database written, and
then the ECO's detailed route of ``flow/kit_eco_common.tcl``
(``eco_detailed_route``), once and without the retry. Two scratch Python
scripts read the pins' shapes, preferred access points and the nets'
wires on the written database. The scripts are not part of the flow and
were not committed.

The replay repeated route-17's step exactly as far as it went: setup
+30.9 ps and hold +4.6 ps after the swaps, 12 buffers in 9 nets, 1 hold
buffer, 64,382 unchanged cells locked, the same 23 nets rerouted, 199
markers after the first iteration (614 s; route-17: 199 in 697 s), and
the same two stops in the first repair iteration::

    [ERROR DRT-1231] Pin g_host\[3\].u_port.queue_block\[50\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_walker\[6\].u_walker.ctx_vbn\[6\]$_DFFE_PP_/SE does not have access point

Cause
-----

SDFHx2's SE pin is an M2 bar 1.018 um long with an M1 stub at each end
(and a V1 shape at each). The preferred access points read on the four
pins of route-17's stops lie on the stubs. The scan-enable nets (171 of
them, about 54 pins each) were routed by the ECO's first route, since the
kit update bans SDFHx1 and every SDFHx1 was swapped to SDFHx2, and in the
second route they are kept nets. Their M2 wires run onto the bar and have vertices on global-cell
lines (a global cell is 0.570 um here). The first repair iteration works
in regions of 7 global cells at offset -2, so some of those lines are
region edges. Reading the router's source (``FlexDRWorker::initNet_term``
and ``initNets_searchRepair_pin2epMap`` in OpenROAD's detailed router):
in a repair region, a pin joins a net's routing when one of the net's wire
ends inside the region lies on the pin, and the router stops with
DRT-1231 when none of that pin's access points lies inside the region.
All four pins sit so:

.. list-table::
   :header-rows: 1

   * - Pin (SE of SDFHx2)
     - M2 bar (x, um)
     - Wire vertex on the bar
     - Region edge (offset -2)
     - Preferred access point (x, um)
   * - ``g_host[3].u_port.queue_block[50]``, attempt 1
     - 5.827 to 6.845
     - 6.840, wire running east
     - 6.840
     - 5.841
   * - ``g_walker[6].u_walker.ctx_vbn[6]``, attempt 1
     - 138.505 to 139.523
     - 138.510, wire running west
     - 138.510
     - 139.509
   * - ``g_host[3].u_port.queue_block[31]``, attempt 2
     - 30.775 to 31.793
     - 30.780, wire running west
     - 30.780
     - 30.789
   * - ``g_walker[7].u_walker.queue_vbn[19]``, attempt 2
     - 113.557 to 114.575
     - 114.570, wire running east
     - 114.570
     - 114.561

In each, the wire's vertex lies on a region edge that cuts the bar within
5 nm of its end, and the region beyond the edge holds that sliver of the
bar but none of the pin's access points. The net enters that region's
repair only when a marker lies near it, which is why the stops move from
attempt to attempt. The first route, which routes every scan-enable net
in the same session, did not stop so in route-17.
On the written database 9,246 pins of wired nets have a shape on M2: the
SE pins of 9,155 SDFHx2 and one SDFHx4, the CLK pins of 85 clock gates,
and five pins of NAND3x2, XOR2x1 and XNOR2x1 cells. On dcm, SDFHx1's D, SE
and SI pins have M2 shapes too. Its detailed route routes every net in
one session; its routed-database round (``flow/eco.tcl``) reroutes
changed nets with the others' wires kept, and route-8 and route-9 stopped
there on DRT-1231 on the SI pin of one scan flop, which may be the same cause
but was not read. That round ran no route in route-16 or route-17, and it
was not changed here.

Change tried
------------

On the written database, the wires of every kept net with a pin shape on
a routing layer, clock nets left out, were destroyed as well: 176 nets,
171 scan-enable nets and five logic nets. The same detailed route then
ran through without a stop::

    ECO route iteration 0 (mode 3): 2777 markers, 781 s
    ECO route iteration 1 (mode 0): 65 markers, 743 s
    ECO route iteration 2 (mode 0): 1 markers, 57 s
    ECO route iteration 3 (mode 0): 1 markers, 0 s
    ECO route iteration 4 (mode 0): 0 markers, 37 s

27 min 25 s in all, with a peak of 31.9 GB (the replay's stopped route
peaked at 33.5 GB; route-17's three attempts took about 63 minutes). The
clock nets that reach the clock gates' CLK pins keep their wires, since
the tree was built and signed off with them; none of them stopped a route
here. This became commit ba3c4ba (``routing_layer_pin_nets`` in
``flow/kit_eco_common.tcl``, called by each ECO reroute); the retry on
DRT-1231 stays. The routed database of this trial was not timed or
checked; run eco-3 runs the whole ECO part with the change.
