repair-1: repair and detailed placement on the newest RTL
=========================================================

``make -f flow/flow.mk repair`` right after ci-1. The RTL had changed once
more (9,430 scan flops), so the stamps reran every stage. Synthesis to
repair took 32 min 55 s with 6 threads.

::

    TIMING global placement: setup WNS 8.9 ps, TNS 0.0 ps
    TIMING stitched: setup WNS -4.4 ps, TNS -8.5 ps
    TIMING detailed placement: setup WNS 12.9 ps, TNS 0.0 ps
    Design area 20064 um^2 53% utilization.

The worst core_clk endpoint is now the lookup's stage-1 tag register
(``u_lookup.s1_tag[7]``, +12.9 ps). No slew, capacitance or fanout limit is
broken, and every supply pin is connected. ``repair-1-placement.png`` and
``repair-1-rudy.png`` are drawn by ``scripts/plot_placement.py``. RUDY
peaks at 120.5% at the SRAMs' pin edges, with 0.87% of the 0.57 um tiles
over 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - repair-1
   * - Setup WNS at SS (func)
     - +4.6 ps
     - +12.9 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS (FF, ideal clocks)
     - -5.0 ps
     - -4.6 ps
   * - Area
     - 19,993 um2
     - 20,064 um2 (53%)
   * - Unconnected supply pins
     - 10,704
     - 0

Open: the grid check (floorplan-2), hold, shift-mode timing and global
routing. The margin is below the 40 ps that the kit update needs.
