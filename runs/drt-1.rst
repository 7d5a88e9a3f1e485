drt-1: detailed-route threads and memory
========================================

Route-14's detailed route took 2 h 40 min at eight threads with little
else on the machine, against route-13's 2 h 37 min beside scratch runs, so
load does not explain the time. Its memory, 30 GB and more at the peak, had
kept the thread count at eight. This run reads how time and memory follow
the thread count, on the same input: route-14's global-route database and
guides, routed with a copy of ``flow/detailed_route.tcl`` that stops after
the first iteration, and stopped by hand a fifth of the way through it.

.. list-table::
   :header-rows: 1

   * - First iteration
     - 3 threads (route-13's database)
     - 8 threads (route-14's own route)
     - 14 threads (drt-1)
   * - Pin access
     - 10 min 15 s
     - 3 min 18 s
     - 2 min 4 s
   * - 10% of the workers
     - 4 min 6 s, 9.5 GB
     - 2 min 1 s, 10.4 GB
     - 1 min 3 s, 11.2 GB
   * - 20% of the workers
     - 9 min 42 s, 16.5 GB
     - 4 min 10 s, 17.6 GB
     - 2 min 29 s, 18.5 GB

The three-thread column is route-13's global-route database, nearly the
same netlist and routes; it ran beside other jobs. The 14-thread run shared
the machine with route-14's ECO stage (extraction and swaps, one to eight
threads busy). Memory grows with the routed area, not with the threads:
about 0.15 GB more a thread. Route-14's peak at eight threads was 32.3 GB
(route-13: 30.5 GB), so fourteen threads should stay near 33 GB, which
leaves room on the 48 GB machine when nothing else large runs.

The detailed route and the ECO stage (whose rounds route again) now run at
14 threads, as do the kit-update ECO's route and timing steps; every other
stage stays at eight. A whole route at 14 threads has not run yet.
