cts-2: clock gates inside the register tree
===========================================

``flow/cts.tcl`` trials on the placed and repaired database of the route-4
rebuild (the route-4 floorplan, old RTL), then the full tree stage, and the
same stage in the rebuild of run route-6 (new RTL, its own
placement). Figures are ``flow/clock_report.tcl`` at SS, without derates,
on estimated wires, over every ``core_clk`` register and SRAM clock pin.

Causes
------

With the old script the tree gave 360.2 ps mean, 411.5 ps max and 87.0 ps
of skew before repair:

- The port stage (the SDC's BUFx4 charging the port wire) takes 31 to
  36 ps.
- The builder puts the 83 clock gates on a tree of their own (three
  levels, delay buffers, ICGx1, two buffer levels below each gate), and
  holds the whole register tree back by three root buffers, about 98 ps,
  to match it.
- Without the gates, the register tree is six BUFx12 stages after the
  port and spans 259 to 327 ps.
- The wire repair adds a buffer on a long net towards host port 5, so 240
  registers sit one stage deeper and 40 to 50 ps late.
- Each gate's 22 to 35 registers span 50 to 60 um.

Changes
-------

- Each ``core_clk`` gate is moved to the centre of its registers, given
  the ICGx4 drive and taken off the clock net.
- The builder runs with ``-clk_nets`` on both clocks and every gated net,
  so it makes the register tree and one subtree under each gate, with no
  gate tree and no root balancing buffers.
- The wire-repair buffer's input is moved one level up.
- Gates are grouped (up to six within 40 um) behind one BUFx12 feed, hung
  at the depth that gives the gated path as many stages as the register
  path. Where a net would take more than two feeds, they hang on one trunk
  buffer beside that net's driver, since 17 feeds on two nets slowed every
  register by about 50 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - Mean
     - Max
     - Skew
     - Setup
     - Hold buffers
   * - route-4 placement, old script, full stage (run route-4)
     - 358.6
     - 429.2
     - 117.1
     - -9.6 ps
     - 4,073
   * - route-4 placement, old script, tree only
     - 360.2
     - 411.5
     - 87.0
     -
     -
   * - route-4 placement, gates at centre as ICGx4, stock builder, full stage
     - 341.8
     - 385.5
     - 75.8
     - +0.1 ps
     - 4,079
   * - route-4 placement, new script, full stage
     - 319.4
     - 367.5
     - 82.8
     - +7.3 ps
     - 3,600
   * - route-6 placement, new script, full stage
     - 306.9
     - 357.6
     - 94.9
     - +1.7 ps
     - 3,973

Hold slack after the stage was +10.0 ps in every full run. With clock and
signal wire capacitance raised 10% in a scratch copy of the report, the
new script's tree on the route-4 placement read 331.7, 382.5 and 86.7 ps.

Dropped trials: gates hung by arrival matching piled 27 gates on one net
(548.8 ps max); without ``-repair_clock_nets`` the maximum was 416.2 ps;
BUFx24 late leaves changed nothing.

Both caps are still missed. The register tree itself spreads about 80 ps,
because its level-5 nets carry 13 to 16 leaf buffers (28 to 44 fF), so the
leaf stage ranges from 39 to 90 ps. Feeds are placed by stage count, not by
measured delay. All figures are from estimated wires; none is extracted.
