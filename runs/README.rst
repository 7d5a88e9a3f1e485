Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - generic-count-1
     - 2026-12-22
     - generic synthesis (Yosys ``synth -flatten``, no kit mapping)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,706 generic cells, 8,130 flops, 93 clock gates, 10 macros
   * - synth-1
     - 2026-12-22
     - kit synthesis (``make -f flow/flow.mk synth``), timed at SS without wires
     - +7 ps (core_clk)
     - 0
     - n/a
     - n/a
     - n/a
     - 18,844 um2 (cells 7,760, macros 11,084)
     - 63,919 cells, 9,362 flops
   * - floorplan-1
     - 2026-12-22
     - floorplan: outline and macros placed, power grid failed (PDN-0179)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 226.6 x 162.0 um at 51.97%
     - n/a
