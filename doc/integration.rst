Sandperch-DCM integration notes
===============================

``dcm`` is one flat hard block with ten SRAM macros, two clocks and two
resets. These notes give what the chip needs to place it, clock it, feed it
and test it. The ports themselves are defined in the Sandperch-DCM
interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Notes
   * - ``core_clk``
     - 850 MHz (1,176 ps)
     - south edge
     - host, fabric-manager and all table logic
   * - ``apb_clk``
     - 100 MHz
     - south edge
     - APB registers, asynchronous to ``core_clk``

Every host and fabric-manager port is registered inside the block, and the
port registers sit on the ``core_clk`` tree within its insertion delay. The
neighbors must match that insertion:

- aim 260 to 300 ps at SS, clock gates included;
- at most 350 ps, also after the kit update;
- skew at most 80 ps, with an aim under 50 ps.

The figures the chip should use are the ones measured by the project's clock
script (``make clock``) on the signed-off database, over every sink
including the macro clock pins. On the signed-off ``dcm`` database of run
route-17 (extracted, SS, no derates): ``core_clk`` insertion 242.6 to
312.5 ps (mean 267.8 ps, skew 69.9 ps), SRAM clock pins 261.1 to 312.5 ps,
the 700 port registers 248.7 to 306.0 ps (mean 265.4 ps); ``apb_clk``
216.8 to 260.3 ps (mean 236.7 ps). The maximum and the skew lie outside
the aim and inside the caps. On ``dcm_eco``, under the kit release's
rules, ``core_clk`` reads 276.2 ps mean, 322.1 ps maximum and 73.4 ps
skew (run eco-3). In ``shift`` both clocks run at 100 MHz.

Reset sequencing
----------------

Each reset pin passes a two-flop synchronizer of its own clock, so the clock
must run while the reset is asserted, for at least 4 cycles of that clock.
The two resets are independent and either can be applied alone.

- A core reset alone clears every core register and every row of the
  memories (256 cycles), and the APB side resends its configuration. The
  host and fabric-manager ports stay not ready until both have ended. Every
  mapping and ownership record is lost. ``STATUS`` bit 1 and the counters
  read 0 until the core has a copy again, so software can see a core reset
  that it did not drive.
- An APB reset alone returns the registers to their defaults (every host
  disabled) and carries them to the core. Translation goes on with the old
  copy until that copy lands, and then every request gets status 1.

A core reset must be treated as the loss of every mapping. Before the first
MAP after a core reset, the fabric manager must make every host discard
every translation and invalidate it holds from before the reset. Otherwise a
block still used by its old host could be given to a new one.

A host must acknowledge each invalidate exactly once, 1 to 1,024
``core_clk`` cycles after the edge that takes it. The block takes no release-tracker entry in
the first 1,024 cycles after a core reset, so a late acknowledgment from
before the reset is dropped and counted rather than matched to a new
release. A host that can exceed this bound must not be connected.

Scan
----

There are 16 chains, stitched in the layout. Chains 0 to 14 are on
``core_clk`` and chain 15 on ``apb_clk``, each on one clock only, so no chain
crosses domains. ``scan_mode`` high selects the raw reset pins. ``scan_en``
high shifts and holds every clock gate open. Both must be 0 in functional
use. Shift runs at 100 MHz on both clocks.

Every stage is an SDFH scan flop, whose only output (QN) inverts, so the
data changes polarity at every stage. The chains are stitched after
placement and cut again once the clock tree is built, so that neighbouring
stages share a clock leaf. The tree stage writes the chain description of
the delivered netlist (``5_scan_chains.txt`` among the flow's stages: clock,
length and the flops from ``scan_in`` to ``scan_out``). In run repair-1
chains 0 to 14 hold 596 or 597 flops and chain 15 holds 480, so a chain of
odd length returns its input inverted.

Power feed
----------

The block's power pins are its M8 and M9 straps. The core grid has M1 and
M2 follow-pin rails, M8 straps of 0.3 um (pdngen's every 10.8 um, and added
straps between them about every 2.16 um), each centred on a rail of its own
net, and M9 straps of 1.6 um every 5.4 um for each net, VDD and VSS
alternating with 1.1 um gaps. The rails climb to the M8 and M9 straps by
single-cut via stacks at every other M9 strap of their net. A rail end that
lies more than 7.5 um from those stacks gets one more at the nearest M9
strap of its net. Each crossing of an M8 strap with an M9 strap of its net
has a 2 x 14 cut array. Over each SRAM, straps on M5 to M7 join its M4
supply pins to the M8 straps. No other power shape lies on M3 to M7.

The M8 straps are narrower than the M9 ones because M8 runs parallel to the
rails, and a wide M8 strap would cover rails of the other net along their
whole length and cut them off from M9 (run floorplan-3). M9 runs upright,
so M8 alone carries current across the die; with straps only every 10.8 um
the west edge and the SRAM pins dropped 3.30% on VSS (run route-8), hence the
added straps. They join their rails' existing stacks at the M9 crossings and
the macro grids' M7 straps by V7 cuts. The M9 straps between pdngen's carry
rail stacks only at those far rail ends (run ir-2). Clock buffers sit at
the ends of the short rails between the SRAMs, and on route-13's routed
database one such end, 7.7 um from its rail's only stack, read 1.91% on
VDD. Most of that drop lay in the stack and the rail, not in the mesh. The
1,532 stacks at the far ends brought that database to 1.24% on VDD and
1.42% on VSS.

The via stacks that join each rail to the M9 straps above it are copies of
pdngen's stack on that rail (``copy_rail_stacks`` in the power-grid script).
Where an M9 strap covers only the end of a rail beside a macro, the copy is
moved inside the rail's end.
The kit's deck has seen them only on the windows that the sign-off drc check
samples, 82 of 408 in run route-9, so most copies have not been through the
deck. The copies at far rail ends (run ir-2) have not been through it at
all. The sign-off lvs and grid checks run on the whole layout.

The IR drop figure is judged with a bump every 50 um for each rail, VSS
offset from VDD by half a pitch in both directions. Each bump is taken as a
16 um pad that feeds the M9 straps of its net beneath it
(``scripts/feed_points.py`` writes these feed points into
``signoff/feed_points.toml``). A chip that feeds the block more sparsely
must recheck the drop.

We take the whole 2% static IR-drop budget for the block at this level. The
chip must budget its own drop, from the bumps to the block's mesh, on top of
that. The macro power assumed is 3 mW for each 256x128 and 64x256 macro and
1.5 mW for each smaller one.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - hosts 0 to 3, host 0 northmost, 101 pins each
     - M4, M6
   * - east
     - hosts 4 to 7, host 4 northmost, 101 pins each
     - M4, M6
   * - north
     - ``fm_*`` and ``apb_p*`` (277 pins)
     - M5, M7
   * - south
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``, ``scan_*``
     - M5, M7
   * - mesh
     - VDD, VSS
     - M8 and M9 straps over the whole core

Each host's pins are contiguous, in the order of the port table of the
Sandperch-DCM interface. Each signal pin is a rectangle of its layer's wire
width that reaches 0.256 um into the die: 0.256 x 0.024 um on M4, 0.256 x
0.032 um on M6 (west and east), 0.024 x 0.256 um on M5 and 0.032 x 0.256
um on M7 (north and south), on the layer's tracks. The block uses M1 to M9, with signals on M2 to M7.
The die is 233.118 x 166.860 um, fixed at RTL freeze (the specification,
section Floorplan).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views``
   * - GDS
     - ``dcm.gds``
   * - LEF
     - ``dcm.lef`` (abstract with the occupied layers bloated)
   * - Liberty, per corner
     - ``dcm_slow.lib``, ``dcm_fast.lib``, each written in a session that
       loads its corner alone, without the SDC's driving cell
   * - netlist
     - ``dcm.v`` (taps, fillers and decaps left out)
   * - SPEF
     - ``dcm.spef``, extracted with the platform's rules
   * - SDC, ``func`` and ``shift``
     - ``dcm_func.sdc``, ``dcm_shift.sdc``

``make views`` builds every view from the final database. The delivery
today is ``dcm``'s, built and signed off (SIGNOFF PASS) by run route-17's
``make signoff`` from a clean checkout. The kit-update level ``dcm_eco``
(``make eco-kit-views``, views in ``build/flow_eco/views``, the same
files), built from that database by run eco-3 (``make signoff-dcm_eco``
with the ECO's current reroutes), is signed off too and is the delivery
for a chip built with the kit release. It differs from ``dcm`` in 9,115
scan flops of the next drive, 2,154 moved cells, 22 buffers, 98
threshold-voltage swaps and 19,089 rerouted nets, with 199 nets routed
again after the repairs; ports, pins, outline, macros and logic are the same (sign-off
``frozen`` check). ``make signoff`` rebuilt both in 3 h 54 min in
route-17, before the ECO's reroutes changed. The macro timing in the Liberty views rests on typical-only SRAM
models, so those figures are estimates.

Kit update
----------

The kit update is taken as an ECO on the signed-off database. A script reads
the installed kit at build time and makes the list of banned cells (the
smallest drive of every flop and of the AOI211, AOI22, AOI31, OAI211, OAI22
and OAI31 cells, in every flavor) and extraction rules with 10% more wire
capacitance on M1 to M7. The ECO swaps every banned cell, repairs timing
under the new parasitics, and keeps the outline, pins and macros where they
are, so the integration views change only in timing and in cells inside the
block. The ECO database is the ``dcm_eco`` level, and it is signed off
against the same limits, the clock insertion cap included.
