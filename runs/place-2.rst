place-2: placement without the timing-driven mode
=================================================

place-1 spent 18.5 minutes in global placement. This run dropped
``-timing_driven`` and kept the rest, with the fixes listed in place-1, on
a newer netlist (9,387 scan flops). Global placement and stitching took
2 min 50 s, and repair 4 min 56 s.

::

    TIMING stitched: setup WNS -1685.1 ps, TNS -939071.5 ps
    [INFO RSZ-0038] Inserted 2746 buffers in 796 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    TIMING repair_timing: setup WNS -918.7 ps, TNS -1670845.6 ps
    TIMING detailed placement: setup WNS -742.8 ps, TNS -106285.1 ps

The worst path is the same lookup path as in place-1, now with ten
long-wire buffers (``wire*``) on it: the arbitration logic was spread over
the free area, and ``repair_design`` buffered the wires instead of the
placer pulling the cells together. The timing-driven mode, whose own
``repair_design`` passes reweight these nets during placement, is what kept
the path short in place-1.

This run also kept ``scan_en`` free during ``repair_timing``, which then
spent its passes on the 9,400 scan-enable paths (TNS -1.67 us before
``scan_en`` was held at 0 again). The repair stage now frees ``scan_en``
for ``repair_design`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (timing-driven)
     - place-2
   * - Placement and stitching
     - 18 min 32 s
     - 2 min 50 s
   * - Setup WNS after repair (SS)
     - +4.7 ps
     - -742.8 ps
   * - Setup TNS after repair (SS)
     - 0
     - -106.3 ns
   * - Area after repair
     - 19,806 um2 (52%)
     - 20,490 um2 (54%)
   * - Placer's routing overflow
     - n/a
     - 1.30% of tiles

The timing-driven mode is back in the flow for the next run, and CI takes
the longer placement. The netlists of the two runs differ (the RTL changed
between them), so part of the gap may come from the RTL.

The early sign-off run on this database failed the tap rule (see
floorplan-2) and the exception reasons: four crossing and reset exceptions
in the constraints had no comment right above them. Both are fixed.
