ci-1: the CI targets from a fresh synthesis
===========================================

``make -f flow/flow.mk ci`` with 6 threads, after the RTL had changed again
(9,434 scan flops). The content stamps found the new RTL and reran every
stage from synthesis. This run has the ``global_connect`` fix of place-3.

::

    OUTLINE cells 8749.1 um2, macros 11084.2 um2, core 231.066 x 165.240 um, utilization 51.95%
    TIMING global placement: setup WNS -8.0 ps, TNS -28.6 ps
    TIMING stitched: setup WNS 1.5 ps, TNS 0.0 ps
    FLOORPLAN CHECK PASSED: 0 of 94 items failed
    the check rejected tests/cases/floorplan_layers.tcl as expected
    the check rejected tests/cases/floorplan_rotated_macro.def as expected
    SIGNOFF PARTIAL dcm (not signed off): 5 passed; ...

The stitched and legalized placement already meets setup at SS before
repair. The chains hold 596 or 597 flops on core_clk and 480 on apb_clk.

.. list-table::
   :header-rows: 1

   * - Step
     - place-3
     - ci-1
   * - Synthesis
     - 4 min 20 s
     - 4 min 7 s
   * - Floorplan
     - 2 min 4 s
     - 2 min 11 s
   * - Placement, stitching, legalization
     - 21 min 5 s
     - 22 min 41 s
   * - Check and bad cases
     - 12 s
     - 12 s
   * - Early sign-off
     - 2 min 51 s
     - 2 min 55 s
   * - Total
     - 30 min 32 s
     - 32 min 6 s

CI stays about 12 minutes over its 20-minute aim, all of it in the
timing-driven placer. Not run here: repair and detailed placement, which
are not part of CI.
