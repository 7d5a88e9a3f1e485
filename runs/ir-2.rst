ir-2: rail stacks at far rail ends
==================================

The first routed database of the grid of run ir-1 read 1.91% of static
drop on VDD, above the 1.85% that leaves room for the kit update. The
worst pins sat at the end of a short rail, far from that rail's only via
stack, and most of the drop lay in the stack and the rail, not in the M8
and M9 mesh. The grid script now gives every rail end that lies more than
7.5 um from a stack a copy of the rail's stack at the nearest M9 strap of
its net. On the same routed wires this reads 1.24% on VDD and 1.42% on VSS.
The bump plan of the integration notes is unchanged.

How it was measured
-------------------

The database is the final database that run keco-1 made from route-13's
first-round database with ``flow/final.tcl`` (64,244 cells, zero router
markers). Each measurement ran::

    signoff run CONFIG --only ir --out OUT

with a scratch configuration that holds ``signoff/dcm.toml``'s settings and
points ``[files]`` at a copy of that database, each run in its own output
folder. A run took 11 minutes. On the unchanged copy it gave exactly the
figures of keco-1's run with ``signoff/dcm.toml``. For the release's
extraction rules, ``make kit-update`` wrote the rules, and a second scratch
configuration took the corners and limits of ``signoff/dcm_eco.toml`` with
the same files. On the unchanged copy it, too, gave keco-1's figures.

For the new grid, ``copy_rail_stacks VDD 7.5``, ``copy_rail_stacks VSS
7.5`` and ``add_v8_arrays``, as committed in ``flow/pdn.tcl``, were run on
the copy in a scratch session (``openroad -threads 4``). The M9 straps do
not change, so the feed points stay those of ``signoff/feed_points.toml``.
The signal wires, the netlist and the check's own extraction are those of
the routed database. ``make floorplan NUM_CORES=4`` then built the
committed script in 2 min 22 s, from route-13's synthesized database (the
RTL and ``flow/config.mk`` have not changed since). Its supply wires, vias
and pins are the same, shape for shape, as those of the measured copy.

Cause
-----

The check's worst points on the ir-1 grid::

    drop/VDD: 1.9061 % (at most 2), 13.3 mV at g_walker[1].u_walker.queue_node[0]$_DFFE_PP_ (63.639, 65.61)
    drop/VSS: 1.6976 % (at most 2), 11.9 mV at clkbuf_leaf_261_core_clk (151.686, 30.24)

The worst VDD pin is at the west end of the VDD rail at y = 65.61 um in the
channel between the first two node-store banks, which runs from x = 62.86
to 78.79 um. The rail's only stack is at x = 70.58 um, under pdngen's VDD
M9 strap. The two other VDD straps over the channel are the added ones,
which carried no rail stack. The level-5 clock buffers
``clkbuf_5_2_0_core_clk`` and ``clkbuf_5_3_0_core_clk`` (BUFx12, 20.4 and
18.2 uW) stand at x = 65.3 um, one in each row on that rail. The check's
pin voltages and branch currents split the drop as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Drop
     - Read from
   * - Bump, M9, V8, M8 to the top of the stack
     - about 1.3 mV
     - pins at x = 70.6 um on the VDD rails beside it (1.3 to 1.7 mV)
   * - Single-cut stack, 61 uA
     - about 4.9 mV
     - pins on the rail at the stack (6.2 mV)
   * - M1 and M2 rail, 5 to 7 um
     - about 7.1 mV
     - pins at the west end (13.3 mV)

The mesh holds only 1.3 mV here, so a stronger M8, M9, V7 or V8 would
have had to remove almost all of it to reach 1.75% (12.25 mV, 1.1 mV
below).
The worst VSS pin is a case of the same kind. It is on the VSS rail at
y = 30.24 um between the last two node-store banks, where two BUFx12 leaf
buffers stand at the east end, 8.7 um from the rail's only stack. All ten
worst VDD spots (the worst pin of each 6 um neighbourhood) were clock
buffers or their neighbours at rail ends 6.6 to 9.3 um from the nearest
stack.

A rail has stacks only under pdngen's M9 straps of its net, 10.8 um apart,
so the rails of 16 to 20 um between the SRAMs often have one stack or two,
and 1,234 of the 2,944 VDD rail ends and 298 of the 2,952 VSS rail ends lay
more than 7.5 um from a stack (up to 10.3 um). VDD has more of them
because its straps fall less well on the channels between the macros.

The figure is 0.3 points above run ir-1's estimate although the power is
about the same (62.5 mW in the check's log, 62.0 mW in ir-1). Run ir-1's
worst pins were SRAM clock buffers at rail ends too. Here the clock tree
put two large buffers side by side at one far end. We did not compare the
two placements further.

Fix
---

``copy_rail_stacks`` takes a reach. Called with one after the added M9
straps exist, it gives each rail end that lies farther than the reach from
every stack of its rail a copy of that stack at the crossing with an M9
strap of its net nearest the end, if that crossing is nearer. The reach is
7.5 um, the longest that still covers the worst end (7.7 um). From the
floorplan log::

    RAIL STACKS added 1234 on VDD
    RAIL STACKS added 298 on VSS
    V8 ARRAYS added 2751 on VDD, in place of 959 single cuts
    V8 ARRAYS added 2916 on VSS, in place of 910 single cuts
    GRID CHECK passed on VDD
    GRID CHECK passed on VSS

After it no rail end lies more than 7.18 um from a stack. Each new stack is
a column of single cuts from V2 to V7 with their landings on M3 to M7, so
the 1,532 stacks add 9,192 cuts and 4,596 landing shapes on M4, M6 and M7.
Above M7 each has its M8 landing, and 1,157 of them, on rails without an
M8 strap of their own net, a single V8 cut. The grid now has 5,094 VDD and
4,716 VSS stacks against 3,860 and 4,418. The M8 and M9 straps do not
change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid, on route-13's routed wires
     - VDD
     - VSS
   * - ir-1 grid, kit's rules
     - 1.91%, 13.3 mV at ``g_walker[1].u_walker.queue_node[0]$_DFFE_PP_``
     - 1.70%, 11.9 mV at ``clkbuf_leaf_261_core_clk``
   * - ir-1 grid, release's rules
     - 1.97%, 13.8 mV
     - 1.73%, 12.1 mV
   * - this grid, kit's rules
     - 1.24%, 8.7 mV at ``clkbuf_gate_trunk_0``
     - 1.42%, 9.95 mV at ``wire11716``
   * - this grid, release's rules
     - 1.30%, 9.1 mV at ``clkbuf_gate_trunk_0``
     - 1.45%, 10.1 mV at ``wire11716``

The release's rules raise the power from 62.5 to 62.7 mW and the drop by
0.06 points on VDD and 0.02 on VSS (0.06 and 0.03 on the ir-1 grid), so
the kit update leaves this grid 0.55 and 0.40 points below 1.85%.

The pins of the old worst spots now read 5.1 mV (VDD) and 5.7 mV (VSS).
The new worst ones are rail ends inside the reach, 6.6 um (VDD) and 6.1 um
(VSS) from a stack, and the VSS one lies in the west strip, the part of
the VSS mesh farthest from the bumps. ``runs/ir-2-drop.png`` shows the
worst pin drop in each square micron, from 0 (blue) to 14 mV (red), VDD on
the left and VSS on the right, for the ir-1 grid (top) and this grid
(bottom), drawn by ``scripts/drop_map.py`` from the runs' voltage reports.

Not checked
-----------

- No database has been placed and routed with these stacks. On the copy
  they were laid over finished wires, and 960 of the 1,532 overlap a
  signal wire or via of 640 nets on M3 to M7 (a scratch count of shape
  overlaps, not a router check). The ir check measures drop
  only, so the figures stand for the grid, but the copy is not a valid
  routed database, and the cost of the stacks in routing and timing is not
  known until the next full run.
- The kit's DRC deck was not run on the new stacks. They are copies of
  pdngen's stacks moved along their own rail to another strap of the same
  even M9 comb, so they stand to the M8 and M9 straps as the old ones do.
- The reach was set from this database's worst end. No other reach was
  measured, and a pair of large buffers at an end just inside it could
  still drop more than the worst pin here.
- The floorplan check read 93 of 94 items on the copy with and without the
  stacks. The utilization item fails on both, because a routed database
  counts its filler cells.
- Current density was not judged.
