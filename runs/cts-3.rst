cts-3: balanced core_clk tree on the new outline
================================================

The tree stage of commit 613f244 ran on route-13's placed and repaired
database (commit 68a6144, core 230.958 x 164.700 um), copied into a scratch
build folder, with ``-threads 4`` and the flow's ``DONT_USE``. One global
route of the result followed, with the stage's own script. Every clock
figure is ``flow/clock_report.tcl``'s measure: SS, no derates, all 8,686
``core_clk`` register and SRAM clock pins. At the tree stage the wires are
estimated from placement. At global route they are the stage's route
segments read back.

Where the spread came from
--------------------------

We split the arrivals of route-13's own tree stage by level, by branch and
by net. Its tree spans 228.9 to 292.8 ps:

- The latest registers sit under the nets that feed the leaves. The
  builder stacks those buffers on their parent, and once the leaves move
  to their registers these nets run up to 74 um to as many as sixteen
  leaves. Their wire alone took 0.2 to 33.3 ps (mean 9.1 ps), and the
  latest branches had 17 to 33 ps of it.
- The root net ran out to the two gate trunks, placed at the centres of
  their feeds (x = 43 and 191 um), and carried the release tracker's age
  gate feed as well. The east half's net also took the configuration
  gate's feed, moved down onto it by the branch balance. The halves'
  buffers switched at 113.9 ps (west) and 119.5 ps (east).
- The earliest were the 496 registers behind the age gate (228.9 to
  236.3 ps), whose feed hung on the root net, and the pointer-cache and
  walker gates on the west trunk (240.7 to 250 ps).
- 52 of the builder's dummy loads stayed up to 64 um behind leaves that
  had moved.
- The SRAM clock pins followed their branches (258.3 to 288.3 ps).

Changes
-------

- Each buffer that feeds leaves moves to the centre of its leaves (28
  buffers, 16.1 to 73.9 um). Dummy loads move with their driver, here and
  in the leaf placement.
- Every net's gate feeds hang on one trunk beside that net's driver, and
  no feed is hung above depth 2, so no trunk loads the clock port's wire.
- The branch balance treats each clock gate as a branch. An early branch
  gets a delay buffer of its own, about 22 ps, and is no longer moved onto
  a register net. The early limit is 15 ps before the median register.
  The walker 3 context gate (228.8 ps) and pointer-cache entry 30 (238.3
  ps) got one.

With the new stage the tree reads::

    CTS gate trunk 0 beside clkbuf_1_0_0_core_clk, 8 feeds
    CTS gate trunk 1 beside clkbuf_1_1_0_core_clk, 9 feeds
    TIMING clock tree: setup WNS 18.3 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 2049 hold buffers.
    TIMING detailed placement: setup WNS 22.0 ps, TNS 0.0 ps
    CLOCK core_clk: 8686 sinks, insertion mean 255.6 ps, min 241.0 ps, max 274.4 ps, skew 33.4 ps (estimated from placement, SS, no derates)

Both halves now switch at 101.0 ps. The widest stage spread left is in the
gate branches: the configuration gate sets the latest sinks (274.4 ps) and
the pointer-cache entries behind one feed set the earliest (241.0 ps).

Results
-------

The before column is route-13's own stage at eight threads. The old
script's tree alone, at four threads on the same database, gave the same
insertion and skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13 (commit 68a6144)
     - cts-3 (commit 613f244)
   * - tree stage: insertion mean / min / max
     - 265.7 / 228.9 / 292.8 ps
     - 255.6 / 241.0 / 274.4 ps
   * - tree stage: skew
     - 63.9 ps
     - 33.4 ps
   * - tree stage: SRAM clock pins
     - 258.3 to 288.3 ps
     - 252.6 to 264.3 ps
   * - tree stage: port registers, mean
     - 268.0 ps
     - 254.0 ps
   * - tree stage: setup WNS after the tree / after repair
     - -2.3 / +21.0 ps
     - +18.3 / +22.0 ps
   * - tree stage: hold buffers, hold WNS
     - 2,619, +10.0 ps
     - 2,049, +10.0 ps
   * - global route: insertion mean / min / max
     - 306.1 / 257.8 / 342.7 ps
     - 293.5 / 272.7 / 327.3 ps
   * - global route: skew
     - 84.9 ps
     - 54.6 ps
   * - global route: SRAM clock pins
     - 294.3 to 333.1 ps
     - 287.9 to 305.4 ps
   * - final global route: setup WNS, hold WNS
     - +1.9 ps, 0.0 ps
     - +4.8 ps, -4.3 ps
   * - final global route: wire, overflow
     - 759,047 um, 0
     - 752,198 um, 0

``apb_clk`` is unchanged (218.3 to 261.0 ps, skew 42.7 ps).

Estimates against extraction
----------------------------

Route-11 is the only run with an extracted tree, so we read its databases
with today's wire values. Its tree-stage database gave 236.9 to 298.9 ps
(skew 62.0 ps), and its routed database with the extracted parasitics
243.8 to 321.5 ps (skew 77.7 ps). Sink by sink, extraction read 0.9 to
24.2 ps later (9.6 ps on average), and more on the later sinks. Its
global-route database, routed again with the stage's settings, gave 271.6
to 351.4 ps (skew 79.8 ps), which is 21.1 to 43.1 ps later than extraction
and close to it in skew.

Carried over to the new tree, those offsets put the extracted maximum
near 297 ps and the skew at 49 to 53 ps, within 320 and 65 ps. This is a
projection from another tree, not a measurement.

Failures and gaps
-----------------

- The new tree has not been detail-routed or extracted, so there is no
  routed or extracted figure for it. Route-13's own detailed route runs
  with the old tree.
- The hold slack at the final global route fell from 0.0 to -4.3 ps.
  The failing paths run from the command engine's write-data registers to
  node-store bank 3's write data. Those registers used to be clocked up to
  32.0 ps after the SRAM at global route, and are now within 6 ps of it,
  so the direct paths lost their margin.
- At global route the walker 1 context registers are the latest (327.3
  ps), and 42 sinks read above 320 ps (1,541 before). Those registers
  moved about 59 ps from the tree stage to global route, against 37.9 ps on
  average. Which of their wires takes the difference was not read.
- The clock slew was read at SS only (40.8 ps at the worst sink, 45.9 ps
  before). TT was not measured.
- Route-11's global route for the comparison is a new route (790,169 um),
  not the one that was detail-routed.
- The scan-chain reorder was not in these runs.

Dropped trials
--------------

- Leaf sizing toward the median was tried and dropped. With late leaves
  sized up to BUFx16f and BUFx24, each parent net's load rose and the
  maximum went from 274.4 to 297.1 ps. One leaf of 21 registers measured
  BUFx12f 8 ps faster than BUFx12, BUFx6f and BUFx10 no slower, and BUFx8
  and BUFx4f 2 to 8 ps slower (three leaves). Sizing early leaves down to
  BUFx8 and BUFx4f moved the earliest sink by 0.3 ps and raised the worst
  sink slew to 66 ps at SS.
- A clock-wire capacitance of 0.160 fF/um in the placement estimate,
  against 0.1256 fF/um, overshot route-11's extracted arrivals by 12.9 ps
  on average. The spread of the error stayed the same, so the estimate
  was left as it is.
