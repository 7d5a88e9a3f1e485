cts-4: scan order ahead of the tree stage's setup repair
=======================================================

Route-14's tree stage ended at -68.6 ps (TNS -3,001 ps) on estimated
wires, where the same stage on route-13's placement in run gr-1 ended at
+23.0 ps. The setup repair had left +20.3 ps, and the scan order that
followed it took the stage to -68.6 ps. This run repeats the stage on a
copy of route-14's repaired database, at four threads, with a copy of
``flow/cts.tcl`` that reports the worst paths after the scan order and
then runs the setup repair.

The worst path starts at ``u_node_store.ret_entry[63]``, an SDFHx1 whose
QN now also drives the SI of a flop on a distant part of its leaf: 19.0 fF
at a 244.2 ps slew, 159.3 ps from clock to QN. The route-13 placement had
no such pair, so gr-1 did not see it.

::

    TIMING clock tree: setup WNS -20.0 ps, TNS -49.8 ps
    TIMING scan order: setup WNS -68.6 ps, TNS -3182.1 ps
    TIMING setup repair: setup WNS 23.2 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 539 hold buffers.
    TIMING hold WNS 10.0 ps
    TIMING detailed placement: setup WNS 23.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Tree stage, route-14's repaired database
     - Order after the setup repair (route-14)
     - Order ahead of it (cts-4)
   * - Setup at the end of the stage
     - -68.6 ps, TNS -3,001.0 ps
     - +23.1 ps, TNS 0
   * - Hold at the end of the stage
     - +10.0 ps
     - +10.0 ps
   * - Hold buffers
     - 539
     - 539

The tree stage now orders the chains ahead of its setup repair. Route-14's
global-route stage repaired the same paths on its first route (+25.2 ps),
so that run's later stages are not affected. The stage was not routed
here.
