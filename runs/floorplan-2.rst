floorplan-2: power grid, taps and macro gaps
============================================

``make -f flow/flow.mk floorplan`` on a new netlist of the same RTL
generation (9,315 scan flops after the swap). The stage now swaps every
``DFFHQNx1`` for ``SDFHx1`` before it sizes the outline, so the scan area is
counted::

    SCAN replaced 9315 flops
    OUTLINE cells 8682.6 um2, macros 11084.2 um2, core 230.688 x 164.700 um, utilization 52.03%

Power grid
----------

With M8 straps added to the core grid, pdngen still stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (41.9580, 5.4090) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The remaining channels were the bands of rails between two M8 straps. It
appears that once M8 is a layer of the core grid, pdngen joins each rail only to the M8 strap
right above it and builds no stack from M2 to M9 through it, so every rail
outside a strap's shadow counts as floating. Four placements of the M8
straps (offset, width, pitch) all failed the same way, and the grid without
M8 passed. The core grid is now M1 and M2 rails with stacks to M9 straps
(1.6 um every 10.8 um), and M8 runs only in the macro grids, where M5 to M7
straps join the SRAMs' M4 pins and cross the M9 mesh. The block's supply
pins are therefore on M9 only, not on M8 and M9 as the integration notes
(section Pins and layers) state.

The grid checker then fails, and the stage records the failure and goes on::

    GRID CHECK FAILED on VDD: PSM-0069 (see .../stages/2_grid_VDD.rpt)
    GRID CHECK FAILED on VSS: PSM-0069 (see .../stages/2_grid_VSS.rpt)

It reports every macro's supply pin, and rail segments between some macros
(for example x 41.6 to 68.7 um beside the allocator bitmap), as unconnected,
although the database holds M4 to M9 vias over the macros and stack landings
on those rails. We have not found the cause. This is open, and the
sign-off grid check will fail until it is mended.

Taps and macro gaps
-------------------

The first early sign-off run on a placed database failed the tap rule::

    fail tapped_rows: 37.107 % (at most 2), of the rows lie over 30 um from a tap
    fail taps: 23140 cells lie over 30 um from a tap

``tapcell`` on rows that ``cut_rows`` had already split placed taps only in a
few long rows (903 taps, none in the row segments between the node-store
banks). With the tap cell also given as end cap, every row segment is tapped
at both ends (5,890 end caps and 902 taps).

Macros are snapped down to the site and row grid. That took up to a row
pitch off a gap, and the floorplan check found the walk-cache ways 3.75 um
above the node store, under two halos. Neighbours now stand 4.32 um apart.

.. list-table::
   :header-rows: 1

   * - Item
     - floorplan-1
     - floorplan-2
   * - Power grid
     - PDN-0179
     - built, grid check fails (open)
   * - Taps
     - not reached
     - 902 taps and 5,890 end caps
   * - Smallest macro gap
     - not reached
     - 3.75 um, then 4.32 um
   * - Utilization at the outline
     - 51.97% (no scan area)
     - 52.03% (scan flops counted)
