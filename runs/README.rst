Runs
====

``runs/signoff.csv`` holds the figures of the last recorded sign-off run;
it is written by ``signoff run signoff/dcm.toml --record`` (as ``make
signoff`` calls it), here by run route-17 for ``dcm`` and by run eco-3 for
``dcm_eco``.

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
   * - floorplan-2
     - 2026-12-22
     - floorplan with scan swap, taps and power grid (core rails stacked to M9, M8 over the macros); grid check fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.7 x 164.7 um at 52.03%
     - 9,315 scan flops
   * - place-1
     - 2026-12-22
     - timing-driven global placement, 16 chains, repair and detailed placement
     - +4.7 ps (-18.3 placed)
     - 0 (-136 ps placed)
     - -5.6 ps (FF, ideal clocks)
     - n/a
     - n/a
     - 19,806 um2 (52%)
     - 63,363 cells
   * - place-2
     - 2026-12-22
     - global placement without the timing-driven mode, repair and detailed placement
     - -742.8 ps
     - -106.3 ns
     - n/a
     - 1.30% of tiles (placer's estimate)
     - n/a
     - 20,490 um2 (54%)
     - 9,387 scan flops
   * - place-3
     - 2026-12-22
     - timing-driven global placement, 16 chains, repair and detailed placement; floorplan check and early sign-off pass
     - +4.6 ps (-67.3 stitched)
     - 0 (-989 ps stitched)
     - -5.0 ps (FF, ideal clocks)
     - RUDY 0.5% of tiles over 100%
     - n/a
     - 19,993 um2 (53%)
     - 9,388 scan flops
   * - ci-1
     - 2026-12-22
     - CI targets: synthesis to legalized placement, floorplan check, bad cases, early sign-off (PARTIAL)
     - +1.5 ps (stitched, before repair)
     - 0
     - n/a
     - n/a
     - n/a
     - core 231.1 x 165.2 um at 51.95%
     - 9,434 scan flops
   * - repair-1
     - 2026-12-22
     - synthesis to repair and detailed placement on the newest RTL
     - +12.9 ps
     - 0
     - -4.6 ps (FF, ideal clocks)
     - RUDY 0.87% of tiles over 100%
     - n/a
     - 20,064 um2 (53%)
     - 9,430 scan flops
   * - floorplan-3
     - 2026-12-23
     - floorplan with M8 and M9 in the core grid; grid check passes on both nets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.9 x 164.7 um at 52.07%
     - 9,430 scan flops
   * - cts-1
     - 2026-12-23
     - clock tree trials and the full tree stage on the database of run route-1
     - -4.4 ps (estimated wires)
     - -14.4 ps
     - +10.0 ps (FF, 4,112 hold buffers)
     - n/a
     - n/a
     - n/a
     - insertion 339.8 ps mean, 384.5 ps max, skew 83.4 ps
   * - route-1
     - 2026-12-23
     - clock tree and global route (stock layer adjustment); stopped in repair by GRT-0228
     - -1,011.6 ps (global route)
     - -694 ns
     - n/a
     - 0 after 16 extra iterations
     - n/a
     - n/a
     - wire 938,699 um
   * - route-2
     - 2026-12-23
     - global route of the route-1 database with M6 at 15%; stopped, then a resistance-aware trial
     - -712.0 ps (-42.0 ps resistance-aware)
     - -431 ns
     - n/a
     - 0 after 14 extra iterations
     - n/a
     - n/a
     - wire 892,893 um
   * - ci-2
     - 2026-12-23
     - ``.ci/run`` on a clean clone of commit e074ddf: function checks beside the flow to placement, check, bad cases, early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 34 min 23 s
   * - route-3
     - 2026-12-23
     - new floorplan (thin macro M6 straps), clock tree of run cts-1, resistance-aware global route; detailed route stopped (DRT-0255, off-track SRAM pins)
     - -17.7 ps (second global route)
     - -189.5 ps
     - +4.0 ps (global route; 4,087 hold buffers at the tree)
     - 0 after 11 extra iterations, twice
     - not reached
     - n/a
     - wire 811,705 um
   * - route-4
     - 2026-12-23
     - rebuild from the floorplan with SRAM pins on track; global route clean; detailed route not finished
     - -27.2 ps (second global route)
     - -231.3 ps
     - +1.1 ps (global route; 4,073 + 146 hold buffers)
     - 0, both global routes
     - 24,877 after the first detailed-route iteration
     - n/a
     - insertion 358.6 ps mean, 429.2 ps max, skew 117.1 ps (estimated)
   * - ci-3
     - 2026-12-23
     - ``.ci/run`` on a clean clone of commit e8302ff (SRAMs on track, crossings and allowed ports listed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 31 min 40 s
   * - cts-2
     - 2026-12-23
     - clock gates built inside the register tree, fed stage for stage; full tree stage on the route-4 placement and in run route-6
     - +7.3 ps (+1.7 ps in route-6, estimated wires)
     - 0
     - +10.0 ps (3,600 and 3,973 hold buffers)
     - n/a
     - n/a
     - n/a
     - insertion 319.4 / 367.5 ps, skew 82.8 ps (306.9 / 357.6 / 94.9 in route-6)
   * - route-5
     - 2026-12-23
     - global route of the route-4 tree with 60% of M2 and 45% of M3 held back, detailed route to iteration 8; stopped, not converging (Rect Only markers on M4 to M6)
     - -36.8 ps (second global route)
     - -480.2 ps
     - +1.2 ps (global route; 139 hold buffers in repair)
     - 0, both global routes
     - 1,856 after iteration 8 (1,851 Rect Only)
     - n/a
     - wire 823,495 um (global), 682,787 um (detailed)
   * - ci-4
     - 2026-12-23
     - ``.ci/run`` on a clean clone of commit 9b5364a (frozen RTL, shift SDC with resets held), at low priority beside the routing runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 37 min 23 s (not a timing figure: run niced under load)
   * - route-6
     - 2026-12-23
     - rebuild from the frozen RTL to the tree stage and into global route, with the clock-tree stage of commit c534850
     - 0.0 ps (after the tree, estimated wires)
     - 0
     - +10.0 ps (3,555 hold buffers)
     - not ended (40 of 50 extra iterations)
     - n/a
     - core 230.958 x 164.700 um at 52.08%
     - insertion 307.0 / 335.4 ps, skew 54.2 ps (caps met, estimated)

   * - pins-1
     - 2026-12-23
     - detailed route of the 1,123 port nets alone over route-5's global-route database, with the port pins as built and as rectangles of wire width (scratch scripts)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,208 after iteration 1 (2,184 Rect Only) as built; 4 (none Rect Only) with pins of wire width
     - n/a
     - source of route-5's Rect Only markers: the 0.048 um square port pins
   * - ci-5
     - 2026-12-23
     - ``.ci/run`` on a clean clone of commit 67af8fd (port pins of wire width), at low priority beside the detailed route of route-7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 35 min 49 s (not a timing figure: run niced under load); floorplan check 94 of 94
   * - route-7
     - 2026-12-23
     - floorplan to detailed route on the frozen RTL with port pins of wire width, SRAMs on their own clock buffers and M4/M6 holding back 15%/5%; extracted timing; ECO round stopped in its repair
     - -90.4 ps extracted (-11.7 ps at the second global route)
     - -988.0 ps extracted (-56.6 ps)
     - -13.7 ps extracted (-2.7 ps at global route; 3,721 hold buffers at the tree)
     - 0, both global routes
     - 0 after iteration 6 (7 after iterations 4 and 5; none Rect Only)
     - core 230.958 x 164.700 um at 52.08%
     - insertion 302.6 / 336.3 ps, skew 65.5 ps (caps met, estimated); wire 813,383 um (global), 675,658 um (detailed)
   * - route-8
     - 2026-12-23
     - the frozen RTL from an empty build folder on a new machine: floorplan to detailed route (same figures as route-7), ECO round on extracted wires, final database, GDS, views, full sign-off in both modes (SIGNOFF FAIL: electrical, ir, clocks, structure)
     - +1.9 ps extracted after ECO (-90.4 ps before)
     - 0.0 ps
     - +3.0 ps at FF (-13.7 ps before ECO; 223 ECO hold buffers)
     - 0, both global routes
     - 0 after the main route; 631 router markers after the ECO route; kit deck clean on 82 of 408 windows
     - core 230.958 x 164.700 um at 52.08%
     - 68,030 cells; insertion 273.4 / 312.5 ps, skew 69.0 ps (extracted); IR VDD 2.28%, VSS 3.30%
   * - ci-6
     - 2026-12-24
     - ``.ci/run`` on a clean clone of commit 32c49da (route-8's records), with an empty HOME, on an otherwise idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 17 min 41 s; floorplan check 94 of 94, both bad cases rejected
   * - route-9
     - 2026-12-24
     - ``make signoff`` as one command on a clean clone of commit 585fad1 (added M8 straps, ``repair_design`` in the ECO round): synthesis to GDS, views, full sign-off in both modes (SIGNOFF FAIL: ir, slack, clocks, electrical), the project's checks all passed; 4 h 36 min
     - -5.1 ps extracted after ECO (-91.5 ps before)
     - -6.2 ps
     - +5.0 ps at FF (-13.7 ps before ECO; 240 ECO hold buffers)
     - 0, both global routes
     - 0 after the main route; 673 router markers after the ECO route; kit deck clean on 82 of 408 windows
     - core 230.958 x 164.700 um at 52.08%
     - 68,080 cells; insertion 276.7 / 316.0 ps, skew 69.1 ps (extracted); IR VDD 1.95%, VSS 2.29%; 8 slew misses
   * - ci-7
     - 2026-12-24
     - ``.ci/run`` on a clean clone of commit 585fad1 (the flow and ECO changes of route-9), with an empty HOME, beside the last 15 minutes of route-9's sign-off checks and short scratch jobs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 20 min 25 s; floorplan check 94 of 94, both bad cases rejected
   * - route-10
     - 2026-12-24
     - ``make global-route`` in the working build folder on the RTL at one context a host (``CONTEXTS_PER_HOST`` = 1), route-9's flow scripts: synthesis to the second global route, 30 min
     - -21.8 ps at the second global route (estimated wires)
     - -81.0 ps
     - +4.5 ps
     - 0, both global routes
     - not routed in detail
     - core 229.446 x 164.160 um at 51.93%, die 38,520.7 um2
     - 62,245 cells after synthesis, 65,011 at global route; 3,048 hold buffers in the tree stage; 786,890 um of global route
   * - ci-8
     - 2026-12-24
     - ``.ci/run`` on a clean clone of commit 1f020f5 (one context a host, new outline), with an empty HOME, beside two other jobs of 3 threads or fewer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 20 min 22 s; floorplan check 94 of 94 (chains 578 to 579 flops on core_clk, 480 on apb_clk, 9,156 of 9,156 flops in chains), the bad cases rejected
   * - ir-1
     - 2026-12-24
     - ``make floorplan`` with the new grid (M9 every 5.4 um for each net, V8 arrays at every M8 and M9 crossing, stacks at partly covered rail ends), and the sign-off ``ir`` check on a clock-tree database of commit 28d941c with the grid rebuilt and wires estimated
     - n/a
     - n/a
     - n/a
     - n/a
     - M6 to M9 rules of the deck on the streamed grid only, no new kind of marker
     - n/a
     - static IR drop VDD 1.57%, VSS 1.54% (route-9 grid on the same database: 1.93%, 2.31%); grid check passed on both nets, floorplan check 94 of 94
   * - rc-1
     - 2026-12-24
     - estimated wires of the global route against extraction on route-11's databases (``make signoff`` of commit 28d941c), scratch session at 4 threads; new layer values in ``flow/wire_rc.tcl``
     - -12.8 ps estimated with the new values (-6.2 ps with the platform's) against -14.1 ps extracted, same database and route
     - -12.8 ps (-10.5 ps) against -43.2 ps
     - n/a
     - 0 at the first global route with the new values (scratch stage run, not finished)
     - n/a
     - n/a
     - capacitance extracted over estimated 1.054 on the 855 worst-path nets, 0.881 on 2,000 others; M2 0.58 to M6 1.24 by layer
   * - route-12
     - 2026-12-24
     - ``make global-route`` of commit 6ebf54a (grid of run ir-1, trunk spacing rule off M1 and M2), synthesis of route-11
     - -17.0 ps at the final global route (-10.1 ps at the first)
     - -67.0 ps
     - +3.5 ps
     - 0
     - n/a
     - 51.93% utilization, core 229.446 x 164.160 um
     - 3,044 hold buffers, 783,328 um of wire
   * - ci-9
     - 2026-12-24
     - ``.ci/run`` on a clean clone of 420bdbe (new grid, fitted wire values) with an empty HOME, beside route-11's ECO stage and route-12
     - +47.7 ps at global placement (route-11, platform wire values: -18.8 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 27 min 4 s under load; floorplan check 94 of 94, both bad cases rejected, early sign-off passed; bench 15 of 15, coverage 99.8% of lines and 97.8% of branches, mutants 100% of both draws
   * - ci-10
     - 2026-12-24
     - ``.ci/run`` on a clean clone of 91a9bff (the ``dcm_eco`` level, shared sign-off settings) with an empty HOME, beside route-11's ECO stage
     - +47.7 ps at global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 35 min 10 s under load; floorplan check 94 of 94, both bad cases rejected, early sign-off passed; bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   * - route-11
     - 2026-12-24
     - ``make signoff`` on a clean clone of 28d941c (one context a host), ECO stage with the script of 39355af; first ECO round done, second not ended at this record
     - -14.1 ps extracted before the ECO round (-13.8 ps at global route), +2.7 ps after the first round
     - -43.2 ps, then 0
     - +0.1 ps, then -0.6 ps
     - 0
     - 0 after the detailed route (18,159 after its first iteration), 0 after the first ECO route
     - 51.93% utilization, core 229.446 x 164.160 um
     - 62,245 cells after synthesis, 64,969 after global route, 3,044 hold buffers
   * - scan-1
     - 2026-12-25
     - tree and global-route stages on route-13's repaired database from scratch copies at 4 threads, with and without the scan order of ``flow/scan_order.tcl``
     - -4.0 ps at the second global route (+1.9 ps without the reorder); +23.3 ps after the tree stage (+21.0 ps)
     - -6.9 ps (0)
     - +1.5 ps (0.0 ps)
     - n/a
     - n/a
     - n/a
     - 841 hold buffers at the tree stage (2,619 without), 44 on scan inputs (1,795); 875 after global route (2,731); 618 leaf changes along the chains (4,571)
   * - cts-3
     - 2026-12-25
     - tree stage of commit 613f244 (leaf feeders at their leaves, gate trunks beside their nets' drivers, delay buffers for early gates) on route-13's repaired database, and one global route, scratch folder at 4 threads
     - +22.0 ps after the tree (+4.8 ps at the final global route)
     - 0
     - +10.0 ps (2,049 hold buffers); -4.3 ps at the final global route
     - 0
     - n/a
     - core 230.958 x 164.700 um
     - insertion 255.6 / 274.4 ps, skew 33.4 ps (estimated; route-13's tree 265.7 / 292.8 / 63.9); 293.5 / 327.3 / 54.6 at global route; not routed or extracted
   * - route-13
     - 2026-12-25
     - ``make signoff`` on a clean clone of 6b7f1ed, restarted with 47d2fee and 68a6144 (freeze outline, scan-flop sizing, setup margins) and the ECO scripts of eca8569; first ECO round ended, stopped in the second
     - -28.3 ps extracted (+1.9 ps at the second global route); +36.1 ps after 352 threshold-voltage swaps; +36.8 ps after ECO round 1
     - -149.8 ps extracted; 0 after swaps
     - +0.1 ps extracted, functional and shift; +3.9 ps after ECO round 1
     - 0
     - 0 after the detailed route and after ECO round 1
     - die 233.118 x 166.860 um (38,898.1 um2), 51.42% starting utilization
     - 63,881 cells routed, 2,619 hold buffers at the tree stage, 107 slew misses extracted, 8 after ECO round 1 (300 hold buffers, 738 nets rerouted in 1 h 24 min); detailed route 2 h 37 min, peak 30.5 GB
   * - ci-11
     - 2026-12-25
     - ``.ci/run`` on a clean clone of 64f8ffc (freeze outline, margins, swaps by master, scan order) with an empty HOME, beside route-13's detailed route and scratch tree runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um, 51.15% at the placed database
     - passed in 38 min 22 s under load; floorplan check 94 of 94, three bad cases rejected, early sign-off passed; bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   * - gr-1
     - 2026-12-25
     - tree and global-route stages of commit e0c018e (scan order of scan-1 with the tree of cts-3, hold margin 10 ps at global route, still the fitted wire values) on route-13's repaired database, scratch folder at 4 threads
     - +23.0 ps after the tree; +5.2 ps at the second global route
     - 0
     - +10.0 ps after the tree; +1.3 ps at the second global route
     - 0
     - n/a
     - core 230.958 x 164.700 um
     - 532 hold buffers at the tree stage and 153 at global route (route-13: 2,619 and 112); 755,218 um of wire (759,047 um); not routed
   * - ci-12
     - 2026-12-25
     - ``.ci/run`` on a clean clone of 0f114cb (platform wire values again, balanced tree and scan order) with an empty HOME, beside route-13's ECO round
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 27 min 44 s under load; floorplan check 94 of 94, three bad cases rejected, early sign-off passed; bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   * - slew-1
     - 2026-12-25
     - global route and ``repair_design`` again on route-13's global-route database, scratch sessions at 3 threads: where the 107 extracted slew misses come from, and whether a repair holds through a new route
     - -5.3 ps on the estimate (trial e), unchanged by the repair
     - n/a
     - +2.4 ps (trial e)
     - 0
     - n/a
     - core 230.958 x 164.700 um
     - the stage's estimate read 109 misses, extraction 107; repair to 0, a whole new route brought 12 and then 29 back; a repair inside an incremental route stayed at 0
   * - keco-1
     - 2026-12-25
     - kit-update ECO steps 1 to 4 on route-13's first-round database (``flow/final.tcl`` on a copy, ``make kit-update``, ``make -f flow/kit_eco.mk start swap legalize repair NUM_CORES=4``), and the sign-off command's ``ir`` and ``power`` checks on it under both rules
     - +5.5 ps at SS under the release's rules (+36.8 ps under the kit's)
     - 0
     - +5.0 ps at FF under the release's rules
     - 0 (route-13's round-1 route)
     - n/a
     - core 230.958 x 164.700 um
     - 9,132 SDFHx1 swapped, 2,281 moved (at most 2.6 um), 10 buffers; IR 1.91% / 1.70% (kit's rules), 1.97% / 1.73% and 62.66 mW (release's); skew 76.0 to 81.4 ps; no ECO route
   * - ci-13
     - 2026-12-25
     - ``.ci/run`` on a clean clone of 90059fb (global-route repairs in incremental routes) with an empty HOME, beside route-14's global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 29 min 47 s under load; floorplan check 94 of 94, three bad cases rejected, early sign-off passed; bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   * - cts-4
     - 2026-12-25
     - tree stage with the scan order ahead of its setup repair, on route-14's repaired database, scratch folder at 4 threads
     - -68.6 ps after the scan order, +23.1 ps at the end of the stage (route-14's own stage: -68.6 ps)
     - 0
     - +10.0 ps
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - 539 hold buffers, as in route-14; the worst path after the order starts at u_node_store.ret_entry[63]'s QN (19.0 fF, 244.2 ps slew); not routed
   * - ir-2
     - 2026-12-25
     - ``make floorplan`` with stacks at the far rail ends, and the sign-off ``ir`` check on a copy of route-13's first-round final database (run keco-1) with the stacks added, under the kit's and the release's rules
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - static IR drop VDD 1.24%, VSS 1.42% (release's rules 1.30%, 1.45%) against 1.91%, 1.70% with the ir-1 grid, 1,532 stacks added (960 of them over route-13's signal wires), grid check passed on both nets
   * - ci-14
     - 2026-12-25
     - ``.ci/run`` on a clean clone of 539caf0 (rail-end stacks of run ir-2) with an empty HOME, at nice 19 beside route-14's detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 29 min 24 s; floorplan check 94 of 94 with the new stacks, three bad cases rejected, early sign-off passed; bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   * - route-14
     - 2026-12-25
     - ``make signoff`` on a clean clone of 6e909b5, global-route stage of 1194385 (restarted twice in that stage), to the routed database, its swaps and the start of its first ECO round; the sign-off command's slack, electrical, power and ir checks on the swapped routed database
     - +12.5 ps extracted, +33.8 ps after 44 swaps (SS)
     - 0
     - -3.3 ps at FF on one endpoint (scan_in[12] port path), +9.9 ps at SS
     - 0
     - 0 router markers
     - core 230.958 x 164.700 um
     - 62,337 cells, SLVT 6.24%; 0 slew or capacitance misses at SS, TT, FF; IR VDD 1.57%, VSS 1.29%; core_clk skew 48.5 ps, insertion 300.2 ps; detailed route 2 h 40 min at 8 threads
   * - drt-1
     - 2026-12-25
     - first fifth of a detailed route of route-14's global-route database at 14 threads, against route-14's own route at 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - 20% of the first iteration in 2 min 29 s at 14 threads (4 min 10 s at 8), 18.5 GB (17.6 GB); pin access 2 min 4 s (3 min 18 s)
   * - ci-15
     - 2026-12-25
     - ``.ci/run`` on a clean clone of 557afe6 (routes at 14 threads, ECO hold and slew swaps, target check) with an empty HOME, beside route-14's ECO round
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 32 min 33 s under load; floorplan check 94 of 94, three bad cases rejected, early sign-off passed
   * - porthold-1
     - 2026-12-25
     - hold of every input-port endpoint on route-14's global-route database (its saved route) against its extracted routed database, both modes and corners, scratch sessions at 2 and 4 threads; a 15 ps margin on the inputs' minimum delays tried with the stage's hold repair
     - +2.3 ps on the estimate, unchanged by the trial
     - n/a
     - loss to extraction at FF 3.3 ps mean, 12.9 ps 5th percentile, 24.0 ps largest; trial +10.0 ps without the margin
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - trial: 203 hold buffers for 228 endpoints; not routed
   * - ci-16
     - 2026-12-25
     - ``.ci/run`` on a clean clone of e943ad1 (port hold margin at global route, kit-update ECO swaps) with an empty HOME, at nice 10 beside route-15's global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 35 min 4 s; floorplan check 94 of 94, three bad cases rejected, early sign-off passed; bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   * - route-15
     - 2026-12-25
     - ``make signoff`` on a clean clone of 45382cf, global-route stage of 31bf20b, started again after its final database with the two-part ``Makefile`` of 0a644ae; dcm to its final database, views, sign-off run and checks; the kit-update ECO beside it
     - +30.2 ps at SS on the final database (-31.6 ps on one endpoint before 106 swaps)
     - 0
     - +2.5 ps at FF, +17.9 ps at SS, both modes
     - 0
     - 0 router markers; drc and lvs passed
     - core 230.958 x 164.700 um
     - 62,573 cells, SLVT 6.35%; IR VDD 0.99%, VSS 1.18%; core_clk skew 46.2 ps, insertion 295.4 ps; 62.32 mW; detailed route 1 h 49 min at 14 threads, no ECO round; dcm to final database 3 h 16 min; SIGNOFF PASS for dcm and for its kit-update ECO dcm_eco (setup +33.4 ps, hold +4.1 ps, 19,096 nets rerouted to 0 markers, IR 0.98% / 1.22%)
   * - fill-1
     - 2026-12-25
     - first detailed-route iteration on route-15's global-route database and on its kit-update ECO step-4 database, with and without fill, scratch sessions at 14 threads stopped at 40% of the tiles; changed ECO nets sorted by why their wires cannot stay (``scripts/eco_pin_contacts.py``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - dcm: 40% in 5:01 without fill, 5:34 with it, pin access 1:31 against 2:56; ECO: no difference (8:51 with fill, 9:36 without), route-15's own ECO route 13:45 beside dcm's sign-off run; 19,096 changed nets, none could keep its wires (12,377 lose a D or SI contact, SDFHx1 draws both on M2)
   * - route-16
     - 2026-12-26
     - ``make final`` and ``make signoff-dcm`` (dcm's part of ``make signoff``) on a clean clone of 8e67aca (fill after the detailed route, placement to global route at 14 threads); the kit-update ECO not run
     - +33.1 ps at SS on the final database (-31.0 ps on one endpoint before 103 swaps)
     - 0
     - +2.5 ps at FF, +17.8 ps at SS, both modes
     - 0
     - 0 router markers; drc and lvs passed
     - core 230.958 x 164.700 um
     - 62,573 cells, SLVT 6.34%; IR VDD 0.99%, VSS 1.18%; core_clk skew 46.2 ps, insertion 295.4 ps; 62.32 mW; detailed route 1 h 27 min at 14 threads (peak 29.8 GB), no ECO round; dcm to final database 2 h 43 min, its part of make signoff 3 h 14 min; SIGNOFF PASS for dcm
   * - ci-17
     - 2026-12-26
     - ``.ci/run`` on a clean clone of 87f0d15 with an empty HOME, at nice 10 beside route-16's sign-off part
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 30 min 27 s; floorplan check 94 of 94, bench 15 of 15, coverage 3 of 3, mutants 2 of 2, early sign-off passed
   * - ci-18
     - 2026-12-26
     - ``.ci/run`` on a clean clone of f2b14f1 with an empty HOME, on an idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 30 min 59 s
   * - eco-1
     - 2026-12-26
     - kit-update ECO on route-16's final database (commit b34a836), its detailed route one iteration at a time with the repair iterations right after iteration 0; stopped in iteration 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - iteration 0 in 32 min 42 s alone (14,139 markers); a repair iteration with eight reroutes a net took 15 min 12 s for the first quarter of the die (10,549 markers left) against 11 min 31 s for the router's own incremental iteration in route-15 (10,514)
   * - eco-2
     - 2026-12-26
     - ``make signoff-dcm_eco`` (the kit-update ECO's part of ``make signoff``) at commit 6936963 on route-16's final database; ``signoff run --release`` on route-16's ``dcm`` database beside it
     - +34.3 ps at SS on the ``dcm_eco`` database (-5.6 ps routed, before 142 swaps)
     - 0
     - +4.2 ps at FF, +23.6 ps at SS, both modes
     - 0
     - 0 router markers; drc and lvs passed
     - core 230.958 x 164.700 um
     - 62,594 cells, SLVT 6.42%; IR VDD 0.98%, VSS 1.22%; 62.49 mW; core_clk skew 47.1 ps, insertion 304.6 ps; 19,096 nets rerouted in 1 h 7 min (29, 26, 8, 3 min; peak 33.1 GB), 3,985 kept nets rerouted; the ECO's part 1 h 54 min; SIGNOFF PASS for dcm_eco, and for dcm with ``--release``
   * - gr-2
     - 2026-12-26
     - route-16's worst extracted path (g_walker[0].u_walker.ctx_level[1] to u_lookup.u_pointer_cache.stage_level) under a new global route of route-16's global-route database, scratch session at 6 threads
     - +104.8 ps on the path under the estimate (block -15.0 ps), -31.0 ps extracted
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - clock skew against the path 52.7 ps estimated, 48.5 ps extracted; data path 974.4 against 1,113.7 ps; net _020032_ routed 82.8 um against 24.3 um of half-perimeter along a guide that detours on M5 (16.4 against 6.3 fF)
   * - ci-19
     - 2026-12-26
     - ``.ci/run`` on a clean clone of a92d9f0 with an empty HOME, beside scratch sessions (views and GDS-merge recipes on a copy of route-16's files, the gr-2 probe)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 26 min 59 s; floorplan check 94 of 94
   * - ci-20
     - 2026-12-26
     - ``.ci/run`` on a clean clone of 5d23542 with an empty HOME, beside a ``make signoff`` on built stages (both levels' sign-off runs side by side)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 38 min 12 s
   * - seq-1
     - 2026-12-26
     - ``make signoff`` at 5d23542 on built stages (route-16's ``dcm``, eco-2's ECO), every stage kept by its content stamps; then the fixed target of 9eb7d92 with the sign-off command and both make files stubbed
     - +33.1 ps (dcm), +34.3 ps (dcm_eco) at SS
     - 0
     - +2.5 ps (dcm), +4.2 ps (dcm_eco) at FF
     - 0
     - 0 router markers
     - core 230.958 x 164.700 um
     - both parts passed (SIGNOFF PASS dcm and dcm_eco, every check), dcm's sign-off run after the ECO's route file; the target still printed "failed:" with nothing listed, fixed in 9eb7d92, after which it printed "every part passed"
   * - ci-21
     - 2026-12-26
     - ``.ci/run`` on a clean clone of fdf1d2f with an empty HOME, on an idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 33 min 35 s
   * - ci-22
     - 2026-12-26
     - ``.ci/run`` on a clean clone of d331f65 with an empty HOME, beside the placement to detailed route of run route-17
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 24 min 13 s (bench 16 of 16 items with the run ``core_reset_alone``, coverage, mutants, four-state, flow to placement, floorplan check, early runs)
   * - route-17
     - 2026-12-26
     - ``make signoff`` on a clean clone of dd0c86d (SRAM setup and hold checks at 55 ps, core-reset fixes; moved to d331f65 before the sign-off runs), both levels to SIGNOFF PASS
     - +40.6 ps at SS on ``dcm`` (-5.4 ps extracted before 68 swaps); ``dcm_eco`` +30.7 ps
     - 0
     - +6.9 ps at FF on ``dcm``, +6.3 ps on ``dcm_eco``, both modes
     - 0
     - 0 router markers; drc and lvs passed on both
     - core 230.958 x 164.700 um
     - 64,373 cells (2,429 hold buffers), SLVT 6.13%; IR VDD 1.26%, VSS 1.34%; core_clk skew 69.9 ps, insertion 312.5 ps; 62.50 mW; detailed route 47 min (peak 37.2 GB); dcm to final database 1 h 41 min; ECO part 2 h 14 min (second route stopped twice on DRT-1231, routed on the third attempt); make signoff 3 h 54 min, every part passed; then signoff run --release at 52f7b1f passed on both levels (lock and record compared)
   * - ci-23
     - 2026-12-26
     - ``.ci/run`` on a clean clone of 52f7b1f with an empty HOME, beside two ``signoff run --release`` runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - failed after 7 min in synthesis: ORFS started its synthesis script twice at once for the two targets of one recipe (1_2_yosys.v and 1_2_yosys.sdc) under make's -j3, and one read the other's half-written mem.json (JSONDecodeError in mem_dump.py); the flow now runs ORFS's synthesis make with -j1
   * - ci-24
     - 2026-12-26
     - ``.ci/run`` on a clean clone of 6ad6fb3 (ORFS synthesis make at -j1) with an empty HOME, beside two ``signoff run --release`` runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 36 min 23 s
   * - ci-25
     - 2026-12-26
     - ``.ci/run`` on a clean clone of 8581663 with an empty HOME, beside the gr-3 comparison and the drt-2 replay
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 22 min 38 s
   * - gr-3
     - 2026-12-26
     - route-17's global-route estimate (the stage's own segments) against its extracted routed database, every endpoint's setup slack at SS
     - +2.5 ps estimated, -5.4 ps extracted (worst)
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - 19,971 endpoints; of 530 with either slack under 100 ps, 24 read extraction more than 15 ps below the estimate (worst -32.6 ps) and 287 more than 15 ps above; u_lookup.fq_vbn[45] -26.3 ps, over three gates' extra load and a capture clock 7.3 ps earlier
   * - drt-2
     - 2026-12-26
     - replay at 14 threads of route-17's second kit-update ECO route from its ``6_swaps.odb``, then the same route with the kept nets that have a pin shape on a routing layer rerouted afresh
     - n/a
     - n/a
     - n/a
     - n/a
     - replay: DRT-1231 on the same two SE pins as route-17; trial: 0 router markers in 27 min 25 s (2,777 / 65 / 1 / 1 / 0), peak 31.9 GB
     - core 230.958 x 164.700 um
     - cause: kept scan-enable wires with vertices on global-cell lines within 5 nm of the end of SDFHx2's M2 SE bar, beyond every access point; 176 nets rerouted afresh in the trial (171 scan-enable, 5 logic)
   * - eco-3
     - 2026-12-26
     - ``make signoff-dcm_eco`` on a clean clone of ba3c4ba (kept nets with a pin shape on a routing layer rerouted afresh) with a copy of route-17's ``dcm`` build, ``dcm_eco`` to SIGNOFF PASS
     - +30.9 ps at SS on ``dcm_eco``
     - 0
     - +6.3 ps at FF, both modes
     - 0
     - 0 router markers; drc and lvs passed
     - core 230.958 x 164.700 um
     - 64,395 cells, SLVT 6.19%; IR VDD 1.29%, VSS 1.35%; 62.66 mW; core_clk skew 73.4 ps, insertion 322.1 ps; first route 19,083 + 6 nets in 35 min (14,131 / 463 / 24 / 0), second route 23 + 176 nets in 24.5 min with no DRT-1231 stop (2,807 / 54 / 1 / 1 / 0, peak 34.8 GB); ECO part 1 h 35 min alone; eco-kit-check passed
   * - ci-26
     - 2026-12-26
     - ``.ci/run`` on a clean clone of f1b8712 with an empty HOME, beside the two ``signoff run --release`` runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 36 min 33 s
   * - release-2
     - 2026-12-26
     - ``signoff run --release`` at f1b8712 on route-17's ``dcm`` and eco-3's ``dcm_eco``, side by side, beside CI run ci-26
     - +40.6 ps (dcm), +30.9 ps (dcm_eco) at SS
     - 0
     - +6.9 ps (dcm), +6.3 ps (dcm_eco) at FF
     - 0
     - 0 router markers; drc and lvs passed on both
     - core 230.958 x 164.700 um
     - SIGNOFF PASS dcm (29 passed) and dcm_eco (30 passed), lock 2 of 2 and record 23 of 23 compared on each; 22:54:10 to 23:20:32 and 23:21:06 (the first release runs, at 52f7b1f, are in route-17's row)
   * - ci-27
     - 2026-12-26
     - ``.ci/run`` on a clean clone of b4b3059 with an empty HOME, on an otherwise idle machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core 230.958 x 164.700 um
     - passed in 24 min 40 s
