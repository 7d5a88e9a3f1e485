gr-1: scan order and balanced tree together, to global route
=============================================================

Runs scan-1 and cts-3 each changed the tree stage on their own. This run
takes the two together, as they stand at commit e0c018e, through the tree
and global-route stages on a copy of route-13's repaired database, in a
scratch folder at four threads. The global-route stage also repairs hold
to a 10 ps margin (5 ps before), since cts-3's tree lost 4.3 ps of hold
from the repair to the second route. The wire values were still the
fitted ones of run rc-1.

::

    TIMING scan order: setup WNS 23.0 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 532 hold buffers.
    TIMING hold WNS 10.0 ps
    TIMING global route: setup WNS -37.2 ps, TNS -708.9 ps
    [INFO RSZ-0032] Inserted 153 hold buffers.
    TIMING repair_timing: setup WNS 25.1 ps, TNS 0.0 ps
    TIMING final global route: setup WNS 5.2 ps, TNS 0.0 ps
    TIMING hold WNS 1.3 ps

.. list-table::
   :header-rows: 1

   * - On route-13's repaired database
     - route-13's own stages
     - scan-1 alone
     - cts-3 alone
     - both (gr-1)
   * - Hold buffers at the tree stage
     - 2,619
     - 841
     - 2,049
     - 532
   * - Hold buffers at global route
     - 112
     - 34
     - n/a
     - 153
   * - Setup after the tree stage
     - +21.0 ps
     - +23.3 ps
     - +22.0 ps
     - +23.0 ps
   * - Setup and hold at the second global route
     - +1.9 / 0.0 ps
     - -4.0 / n/a
     - +4.8 / -4.3 ps
     - +5.2 / +1.3 ps

Clock insertion and skew were not measured in this run, and nothing was
routed or extracted.
