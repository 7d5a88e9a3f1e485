fill-1: where the detailed routes' time goes
============================================

``make signoff`` of both levels took about 6 h 50 min in route-15 against
five hours, and its two detailed routes took 3 h 41 min of it: ``dcm``'s
1 h 46 min and the kit-update ECO's 1 h 55 min, both at 14 threads. This
run reads, in scratch sessions on route-15's databases, what the first
route iteration of each costs with and without fill, why the ECO reroutes
the nets it does, and what the router does with the wires it keeps.

Method
------

Each probe is one OpenROAD session at 14 threads with ``detailed_route
-droute_end_iter 1 -verbose 1``, stopped once the first iteration had
reached 40% of its tiles. Each ran alone on the machine but the
with-fill ``dcm`` probe, which shared it with a synthesis and floorplan
run started by mistake at the same time; its pace matched route-15's own
route, which ran alone, to within 4%. The router prints its
progress by tenths of the die's tiles; the tables give the elapsed time
and memory at each.

- ``dcm``: route-15's global-route database with its guides and the flow's
  routing layers, with the stage's fill placed first (as route-15 routed)
  or none.
- Kit-update ECO: route-15's step-4 database (legalized and repaired, old
  wires still in), then as ``flow/kit_eco_route.tcl`` does: the release's
  rules and estimates, ``pin_access``, the full global route, the wires of
  the 19,096 changed nets destroyed; then ``detailed_route -no_pin_access``.
  "Fill first" places the ECO's fill ahead of this, as the stage does;
  "no fill" leaves the fill out (step 3 removed it).

``dcm``'s first route iteration
-------------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Pin access
     - 10%
     - 20%
     - 30%
     - 40%
     - Memory at 40%
   * - route-15's route (fill first)
     - 2:15
     - 1:04
     - 2:31
     - 4:16
     - 5:47
     - 22.5 GB
   * - probe, fill first
     - 2:56
     - 1:06
     - 2:29
     - 4:02
     - 5:34
     - 21.5 GB
   * - probe, no fill
     - 1:31
     - 0:48
     - 1:59
     - 3:26
     - 5:01
     - 19.7 GB

Without fill the first 40% took 10% less time and pin access half as
long; the router no longer meets the decaps' M1 (their shapes lie 40 nm or
more inside each decap's outline). The stage now routes first and fills
after, as the routed-database round of ``flow/eco.tcl`` already did
(commit "Detailed route before fill"). In run route-16 the whole route
then took 1 h 26 min 51 s against route-15's 1 h 46 min, its first
iteration hardly shorter (22.8 against 23.5 minutes) and each later one
shorter (34.2, 15.5, 7.8 and 6.4 against 41.5, 21.9, 10.4 and 8.8).

The kit-update ECO's first route iteration
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - Pin access
     - 10%
     - 20%
     - 30%
     - 40%
     - Memory at 40%
   * - route-15's ECO route (fill first; ``dcm``'s sign-off part ran beside it until 16:44)
     - 7:27, then 6:23 again inside the route
     - 3:39
     - 6:36
     - 11:49
     - 13:45
     - 27.6 GB
   * - probe, fill first
     - 2:26
     - 1:38
     - 3:46
     - 7:12
     - 8:51
     - 27.8 GB
   * - probe, no fill
     - 2:51
     - 1:51
     - 3:45
     - 7:34
     - 9:36
     - 26.2 GB

Fill makes no difference here, so the ECO stage keeps its fill ahead of
the route. Route-15's ECO route lost about 5 minutes in its pin access and
first 30% to ``dcm``'s views and sign-off run, which ``make signoff`` runs
beside the ECO's first steps; its second pin access, inside
``detailed_route``, repeated the first (``-no_pin_access`` avoids it, as
the probes show, but the stage's retry on DRT-1231 relies on the router's
own pin access and was left as it is).

Why the ECO reroutes 19,096 nets
--------------------------------

``scripts/eco_pin_contacts.py`` sorts every net with a changed pin by the
first reason its old wires cannot stay, reading route-15's final ``dcm``
database and the ECO's step-4 database:

.. list-table::
   :header-rows: 1

   * - Reason
     - Nets
   * - no M1 contact on the old D pin
     - 6,945
   * - a cell moved, turned or is new
     - 6,609
   * - no M1 contact on the old SI pin
     - 5,432
   * - contact off the new QN pin
     - 48
   * - new net or pin set changed
     - 32
   * - contact off the new CLK pin
     - 30
   * - wires could stay
     - 0

SDFHx1 draws D and SI on M2 with a V1 inside the cell, and the router
reaches them there (on the flop read by hand, ``_113966_``, by a V2 via on
the M2 shape); SDFHx2 draws both on M1 only. Every D and SI net of a
swapped flop therefore loses its contact, and since a flop's QN feeds the
next flop's SI, its QN net is among them. No net with a changed pin could
keep its wires, so the ECO's route cannot be made smaller than the 19,096
nets (review finding K2).

What the router does with the wires it keeps
--------------------------------------------

In OpenROAD's detailed router (``FlexDR::main`` in its source), once any
net arrives with wires, the first three iterations run in incremental
mode: they rip up and route only the nets without wires, and the kept
wires stand as obstacles. Each of them still visits every tile of the die.
Route-15's ECO route ran five iterations (14,040 / 1,578 / 1,323 / 122 / 7
/ 0 markers, 41, 35, 19, 16 and 4 minutes), so routing 19,096 nets among
the kept wires cost more than ``dcm``'s first route of all 64,128 nets
(23 minutes for its first iteration).

Reading for make signoff's time
-------------------------------

The two detailed routes, at about 1 h 45 min and 1 h 50 min uncontended,
leave about 1 h 25 min of the five hours for everything else, which took
about 3 h in route-15: synthesis to global route (about 1 h 10 min), the
routed-database round and final database (17 min), the ECO's steps other
than its route (about 35 min) and ``dcm_eco``'s sign-off run (27 min,
after the ECO's final database). With fill after ``dcm``'s route and
placement to global route at 14 threads, route-16 took ``dcm`` to its
final database in 2 h 43 min; the ECO would add about 3 h 10 min.
