floorplan-3: a connected power grid with M8 in the core
=======================================================

``make -f flow/flow.mk floorplan`` with the grid of ``flow/pdn.tcl`` reworked,
on the netlist of run ci-1. The grid checker now passes on both nets::

    RAIL STACKS added 172 on VDD
    RAIL STACKS added 214 on VSS
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Cause
-----

The checker of run floorplan-2 walks the grid from one block pin. Without
M8 in the core, the M9 straps were joined to each other only through the
M2 rails, and node-store bank 0 with ownership bank 0 cut every rail at
about x = 42 um. The grid was two islands, and only the west strip was
reached from the pin: 1,166 of 1,471 VDD rails and nine of the ten SRAMs
were reported unconnected. The vias themselves were in place.

PDN-0179 with M8 in the core grid had its own cause. The rails run parallel
to M8, so a 1.6 um M8 strap lies over about three rails of the other net
along their whole length, and those rails cannot stack past it to M9.

Fix
---

- M8 straps of 0.3 um every 10.8 um, each centred on a rail of its own net,
  joined to the M9 straps (1.6 um every 10.8 um, unchanged) by cuts at a
  0.114 um pitch. The block's pins are now on M8 and M9, as the
  integration notes state.
- Single-cut stacks from M2 to M8 and M9, because pdngen's pairs of V6
  cuts stood 34 nm apart.
- The macro grids' halo is 1 um instead of the rows' 2 um. With 2 um their
  obstruction reached the rail ends, and pdngen refused 73 rail stacks in
  the channels between macros. The macro grids' M5 to M7 straps now join the
  core M8 straps, since pdngen drops a macro grid's own M8 once the core
  grid has M8.
- pdngen feeds a rail that lies under an M8 strap of its own net by one
  stack at its middle, and refuses the stacks where that rail crosses its
  own M9 straps (the 1,299 lines of ``pdn_failed_vias.rpt`` are these). A
  step of the stage copies the middle stack to each such crossing. Without
  it, an IR estimate outside sign-off showed the 150 um rail at y = 148.8 um
  sagging 94 mV at its far end.
- A failed grid check now stops the stage. With the ``{M7 M8}`` connect
  left out, the check stopped with ``power grid broken on VDD, VSS`` and
  listed all ten SRAMs as unconnected.

.. list-table::
   :header-rows: 1

   * - Item
     - floorplan-2
     - floorplan-3
   * - Grid check, VDD and VSS
     - PSM-0069, 1,166 VDD rails and 9 SRAMs unconnected
     - PSM-0040, all shapes connected
   * - Supply pins
     - M9
     - M8 (31 straps) and M9 (43 straps)
   * - M8 straps
     - over the macros only
     - 0.3 um every 10.8 um over the core

Not checked here: DRC of the new vias (the closest cut pitches are 78 nm on
V6 and V7 over the macros and 114 nm on V8) and the IR drop, which
sign-off measures on the routed database. An own estimate with activity 0.1
on every net put the worst VDD drop at one cell, the port buffer of
``scan_en``, which does not switch in normal operation.
