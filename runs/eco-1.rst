eco-1: the kit-update ECO's route, one iteration at a time
==========================================================

The kit-update ECO's detailed route took 2 h 3 min of route-15's
``make signoff`` (1 h 55 min of iterations: 41, 35, 19, 16 and 4 minutes,
leaving 14,040, 1,578, 1,323, 122 and 7 markers). Reading the router's
source (``FlexDR::main`` and ``FlexDRWorker::route_queue_init_queue`` of
OpenROAD's detailed router) gives the reason for its schedule on an ECO
database: once any net has wires, its first three iterations run in
incremental mode, which routes only the nets without wires and cannot rip
up a kept net; from the second iteration on, a region is visited only if it
holds a marker, and an incremental iteration reroutes every changed net in
it. Its repair iterations (the fourth on) reroute only the nets at each
marker, kept nets included, up to eight times a net.

This run tried the router's single-step mode (``detailed_route
-single_step_dr`` and ``drt::step_dr``, one call per iteration with the
router's own settings) with iteration 0 as the router runs it and the
repair iterations at once after it, the second and third incremental
iterations left out.

Method
------

Commit b34a836 (a branch of the repository), cloned to a scratch folder:
``make kit-update`` and ``make -f flow/kit_eco.mk final`` with the
``FLOW_WORK`` of route-16, so the ECO started from route-16's final
``dcm`` database. It ran alone on the machine from 02:16 on 2026-12-26, at
14 threads for the route as the stage pins. The route was stopped during
its second iteration once the first quarter of it had been read.

Results
-------

Steps 1 to 4 took 11 min (the figures before the ECO 7 min, swaps,
legalization and repair 3.7 min); the route step read the database,
placed the fill, computed pin access (2 min 51 s) and ran the global route
in 4 min 17 s, with 19,096 changed nets (618 clock nets), route-15's count.
The detailed route itself ran without its own pin access
(``-no_pin_access``, the access points of the step's ``pin_access``).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Mode
     - Progress (tenths of the die's regions)
     - Markers
   * - 0
     - incremental, as the router
     - 50% at 11:59, 80% at 23:42, all at 32:42 (peak 31.5 GB)
     - 14,139 (route-15: 14,040 after 41:35 beside ``dcm``'s sign-off run)
   * - 1
     - repair, eight reroutes a net (router's fourth iteration, offset -2)
     - first quarter of the regions at 15:12 (route-15's incremental
       second iteration: 11:31)
     - 10,549 after the first quarter (route-15: 10,514)

So on an idle machine the ECO's first iteration takes 33 minutes, and a
repair iteration with eight reroutes a net is a third slower than the
router's own incremental second iteration for the same markers removed.
The run was stopped there (03:21); it left no routed database.

What follows
------------

The ECO's route now keeps iteration 0 as the router runs it and makes its
iteration 1 a repair iteration with three reroutes a net (as the
incremental iterations allow), which may also move the kept nets at a
marker; the router's third iteration is left out, and its repair
iterations follow from its fourth (``flow/kit_eco_common.tcl``). Run eco-2
measures that schedule inside the ECO's whole part of ``make signoff``.
