ir-1: static IR drop under 1.85% on both rails
===============================================

The sign-off ``ir`` check read VDD 1.95% and VSS 2.29% on route-9's final
database, against the specification's 2%. We want at most 1.85% on each
rail, to leave room for the 1 to 2 mW that the later kit release adds. The
grid of ``flow/pdn.tcl`` now reads VDD 1.57% and VSS 1.54% on the same kind
of measurement, with the bump plan of the integration notes unchanged.

How it was measured
-------------------

The ``ir`` check takes the power of the final netlist with extracted
parasitics, so it rejects a placed database (``extraction found no routed
net``). No routed database of the current netlist existed yet. The
measurements were therefore made on the clock-tree database (``5_cts.odb``)
of a full run of commit 28d941c, on a scratch copy in which every signal
net got an L-shaped spanning tree from pin to pin, with via stacks down to
the pin shapes, so that extraction had wires to read. The trees come to
622,249 um, against 674,303 um of routed wire in route-9. Each test ran::

    signoff run CONFIG --only ir --out OUT

with a scratch configuration that holds ``signoff/dcm.toml``'s settings and
points ``[files]`` at the copy. For a new grid, the supply nets' special
wires and pins were removed from ``5_cts.odb``, the grid script was sourced
again, and the feed points were written by ``scripts/feed_points.py`` from
that database. A run took 8 to 11 minutes.

On the present grid this copy read VDD 1.93% and VSS 2.31% at 62.0 mW,
against route-9's 1.95% and 2.29% at 62.6 mW, so the estimate of the wires
does not move the figures by more than a few hundredths of a point.

Cause
-----

The worst pins were all at the east ends of rails beside the SRAMs, next to
the rows' end caps, and most of them were clock buffers::

    drop/VDD: 1.9269 % (at most 2), 13.5 mV at clkbuf_1_0_0_core_clk (79.65, 87.21)
    drop/VSS: 2.3053 % (at most 2), 16.1 mV at clkbuf_5_12_0_core_clk (67.554, 132.84)

The VSS rail at y = 132.84 um ends at x = 68.09 um, 2 um short of the
allocator's bitmap SRAM. The VSS M9 strap at 67.08 to 68.68 um covers only
the last micron of the rail, and pdngen refused a stack there (it is in the
failed-via report), so the rail's end was fed through 11 um of M1 and M2
rail from the stack at x = 57.08 um. The branch currents of
``ir/VSS.current.csv`` show 27 uA along that rail, and the pins within 3 um
of the worst one had a median drop of only 6.8 mV (5.3 mV on VDD). So about
half of the worst drop lay in the rail and the stack next to the pin, and
the other half in the mesh above.

In the mesh, each pad fed one or two M9 straps of its net, which carried up
to 3.1 mA in a 1.6 um strap (0.25 ohm/um at the check's 0.4 ohm a square).
The M8 straps added in route-9 met M9 only through the single V8 cut of
their rail's stack, 6.3 ohm each. In the check's branch currents on VSS,
those cuts carried 58 mA and pdngen's cut arrays 73 mA.

Fix
---

- Rail stacks: the copy of a rail's stack now goes to every crossing with
  an M9 strap of its net that pdngen refused, on every rail, and moves
  inside the rail's end where the strap only partly covers it. This added
  18 stacks on VDD and 6 on VSS at those ends.
- M9: a second 1.6 um strap of each net 5.4 um east of each of pdngen's,
  as a block pin. pdngen's VDD straps move 2.7 um west, next to the VSS
  ones, so that the straps of both nets form an even comb with 1.1 um gaps. A 16 um pad
  now covers three or four straps of its net, and the feed points went
  from 72 to 126 on VDD and from 63 to 108 on VSS.
- V8: every crossing of an M8 strap with an M9 strap of its net has
  pdngen's 2 x 14 cut array, which replaces the stack's single cut where
  there was one. The new M9 straps are joined to M8 only this way, so they
  add no rail stack::

      M9 STRAPS added 21 on VDD
      M9 STRAPS added 21 on VSS
      V8 ARRAYS added 2751 on VDD, in place of 775 single cuts
      V8 ARRAYS added 2856 on VSS, in place of 797 single cuts
      GRID CHECK passed on VDD
      GRID CHECK passed on VSS

Because the VDD M9 straps moved, pdngen's VDD stacks moved with them. On
the placed database the grid has 4,163 VDD and 4,405 VSS stacks, against
4,279 and 4,399 before, and 8,644 M7 shapes against 8,754, so signals keep
at least the M7 tracks that they had.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - route-9 grid (run route-9, final database)
     - 1.95%, 13.6 mV
     - 2.29%, 16.0 mV
   * - route-9 grid (clock-tree database with estimated wires)
     - 1.93%, 13.5 mV at ``clkbuf_1_0_0_core_clk``
     - 2.31%, 16.1 mV at ``clkbuf_5_12_0_core_clk``
   * - stacks at the partly covered rail ends only
     - 1.93%, 13.5 mV
     - 2.06%, 14.4 mV at ``clkbuf_sram_2``
   * - this grid
     - 1.57%, 11.0 mV at ``clkbuf_sram_1``
     - 1.54%, 10.8 mV at ``clkbuf_sram_2``
   * - this grid with a stack at every rail end farther than 1.6 um from one
     - 0.92%, 6.5 mV
     - 0.99%, 6.9 mV

The last grid was not adopted. It needs 1,464 VDD and 1,388 VSS stacks
more, all beside the SRAMs where their pins are routed.

``runs/ir-1-drop.png`` shows the worst pin drop in each square micron,
from 0 (blue) to 14 mV (red), VDD on the left and VSS on the right, for the
route-9 grid (top) and this grid (bottom). It was drawn by
``scripts/drop_map.py`` from the two runs' ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``. The worst pins are still at rail ends beside the
SRAMs, and the west strip, 50 um from the first column of VSS bumps, is
the highest part of the VSS mesh.

``make floorplan`` builds the new grid in 1 min 48 s and passes its grid
check (PSM-0040 on VDD and VSS), and the feed points were written again
from its database. The figures of this grid come from a rebuild with the
committed script, whose feed points equal those. The floorplan check passed
94 of 94 items on the full run's placed database with the grid rebuilt on
it.

Not checked
-----------

- No routed database of this grid exists. The figures above come from
  estimated wires, and the final run must confirm them.
- The kit's full DRC deck was not run on the new grid. Its M6 to M9 rules
  alone were run on both floorplan grids, streamed from the DEF with the
  technology LEF only. Neither grid had a marker on M9, V8 or V9, so the
  1.1 um M9 gaps (the deck wants 1 um beside long edges) and the added V8
  arrays raised none. Both had thousands of M8 markers at the stack
  landings, which route-9's sign-off drc windows did not show, so this
  stream is not a faithful one, and the counts serve only as a comparison:

  .. list-table::
     :header-rows: 1

     * - Rule
       - route-9 grid
       - this grid
     * - M8.W.2
       - 12,966
       - 12,756
     * - M8.S.6
       - 4,183
       - 4,113
     * - M8.S.8
       - 4,342
       - 4,274
     * - V7.M8.AUX.2
       - 43
       - 45
     * - V6.M7.AUX.2
       - 14
       - 14

  The two more V7.M8.AUX.2 markers were not traced.
- Current density was not judged.
