gr-2: route-16's worst extracted path under a global-route estimate
===================================================================

The closure aims for the global route's setup slack to lie within
15 ps of the extracted one. Route-15 and route-16 held that on every
endpoint but one: g_walker[0].u_walker.ctx_level[1] to
u_lookup.u_pointer_cache.stage_level read -31.0 ps on route-16's
extracted routed database, with the stage's last global route at -0.3 ps
of worst slack. This probe reads where the difference lies on that path.

Method
------

A scratch OpenROAD session at 6 threads (a script outside the repository,
not part of the flow) on route-16's global-route database: the flow's libraries,
constraints, wire values, routing layers and global-route adjustments,
``pin_access``, the global route with the stage's options,
``estimate_parasitics -global_routing``, then ``report_checks`` on the
path. This is a new global route of the stage's final database, not the
stage's own last route (an incremental route inside its repairs), so it
stands in for that estimate but is not the same. It ran beside CI run
ci-19. The extracted figures are route-16's own path report
(``8_routed_paths.rpt`` of its routed-database stage). The nets' lengths
come from route-16's routed database and the stage's guide file.

Results
-------

The new global route reads the path at +104.8 ps (worst slack of the
block -15.0 ps); extraction reads -31.0 ps. The clock takes little of the
difference: the launch clock arrives at 305.3 ps under the estimate and
293.7 ps extracted, the capture clock at 252.6 and 245.2 ps, so the skew
against the path is 52.7 and 48.5 ps. The data path takes the rest:
974.4 ps from the launch clock to D under the estimate, 1,113.7 ps
extracted. By stage (load and output slew, estimate against extraction):

.. list-table::
   :header-rows: 1

   * - Driver
     - Load, estimate / extracted
     - Slew, estimate / extracted
     - Net length
   * - ``_063215_/Y`` (AO221x1, net ``_020032_``)
     - 6.3 / 16.4 fF
     - 56.5 / 138.4 ps
     - routed 82.8 um against 24.3 um of half-perimeter
   * - ``_063098_/Y`` (OR2x2, net ``_019915_``)
     - 8.6 / 12.8 fF
     - 58.2 / 80.0 ps
     - routed 58.4 um against 37.6 um
   * - ``_081864_/Y``, ``_108946_/Y``, ``_081799_/Y``, ``_081806_/Y``
     - 4.8 to 6.3 / 6.7 to 7.8 fF
     - 10 to 30 ps slower extracted
     - within 6% of the half-perimeter
   * - the other seven stages
     - within 1.5 fF
     - within 8 ps
     - \-

Net ``_020032_`` alone costs at least 44 ps of the path: 28.2 ps in its
own stage and 15.8 ps in the next (``_081799_``), whose input slew is 82 ps
worse, besides the wire delay to that input (16.5 ps extracted). Its guide in the stage's
guide file already holds the detour: from the driver at y = 53.6 um it
rises on M5 to y = 83.2 um, crosses on M6 and comes back down on M5 to the
sinks at y = 54 um, about 58 um more than the half-perimeter, and the
detailed route follows it. The new global route in this probe routed it
short, which is why its estimate reads 6.3 fF. So the miss of the 15 ps aim
on this endpoint comes from one net of a near-critical path whose
global-route guide detours on M5, not from the wire values, which hold on
the path's other stages. Whether the stage's own last estimate saw that
detour was not read; its worst slack of -0.3 ps suggests that it did not.

Not done: the stage's own estimate of the net after its last route was
not read (the stage reports only its worst slack), and no change to the
flow was made or run, since any change to ``dcm``'s stages before the
release run would need a whole ``dcm`` run to be judged.
