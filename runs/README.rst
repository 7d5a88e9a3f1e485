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
