route-9: make signoff as one command from a clean clone
=======================================================

``make signoff`` on a fresh clone of commit 585fad1 with an empty build
folder, eight threads, on an otherwise idle machine (only short scratch
jobs ran beside it). One command: synthesis, the flow to the final
database, the hand-off views, ``signoff run signoff/dcm.toml --out
build/signoff/full --record`` in both modes, then ``make scan-shift
four-state clock targets picture``. It took 4 h 36 min 35 s (02:42 to
07:19), peak resident memory 33.2 GB, and exited 1 with ``make signoff:
failed: signoff``: every other part passed.

What changed since route-8 (commit 585fad1)
-------------------------------------------

- Power grid: M8 straps of 0.3 um added between pdngen's, about every
  2.16 um for each net, each on a rail of its own net, with V7 cuts to the
  macro grids' M7 straps (``flow/pdn.tcl``, ``add_m8_straps``). Route-8
  read 3.30% of VSS drop at the west edge, 20 to 30 um from the nearest
  VSS bump, where only the M8 straps every 10.8 um carried current across
  the die (M9 runs upright)::

      M8 STRAPS added 58 on VDD, with 880 V7 cuts to the macro grids
      M8 STRAPS added 60 on VSS, with 906 V7 cuts to the macro grids
      GRID CHECK passed on VDD
      GRID CHECK passed on VSS

  Before the flow change, the same straps were laid by a scratch script
  on route-8's final database and the sign-off ``ir`` check run on that
  copy: without the V7 cuts VDD passed and VSS read 2.41% at an SRAM's
  pins; with them VSS read 2.29%. Straps at half that density (every
  5.4 um, no V7 cuts) read VDD 2.12% and VSS 2.66%.

- ECO round: ``repair_design`` on the extracted wires ahead of the timing
  repair (``flow/eco.tcl``), for route-8's 86 slew misses. On route-8's
  routed database it resized 17 cells and inserted 30 buffers, and the
  timing repair after it still ended at +0.7 ps setup and +5.0 ps hold on
  its own figures.

Stages up to detailed routing
-----------------------------

Nothing below M7 changed, and every figure up to detailed routing
repeated route-8 (and route-7)::

    OUTLINE cells 8727.5 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 52.08%
    TIMING global placement: setup WNS -21.9 ps, TNS -170.0 ps
    TIMING detailed placement: setup WNS 6.5 ps, TNS 0.0 ps
    [INFO RSZ-0032] Inserted 3721 hold buffers.                          (tree stage)
    [INFO GRT-0018] Total wirelength: 813383 um
    TIMING final global route: setup WNS -11.7 ps, TNS -56.6 ps
    TIMING hold WNS -2.7 ps

Detailed route: 20,164 / 2,305 / ... / 7 / 7 / 0 violations, as in route-8,
in 1 h 35 min (peak 32.4 GB). Synthesis to the end of global route took
38 minutes.

Extracted timing and the ECO round
----------------------------------

::

    TIMING routed: setup WNS -91.5 ps, TNS -1046.3 ps, hold WNS -13.7 ps

(route-8: -90.4 ps, -988.0 ps; the wires are the same, so the difference
is the coupling of the M7 wires to the added M8 straps.) The ECO round::

    [INFO RSZ-0034] Found 56 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 33 buffers in 48 nets.
    [INFO RSZ-0094] Found 50 endpoints with setup violations.
        final | 0 | 40 | 0 | 0 | 5 | +0.0% | 0.591 | ...
    [INFO RSZ-0046] Found 226 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 240 hold buffers.
    ECO legalisation with 67754 unchanged cells locked
    ECO rerouting 729 nets

The slew report after ``repair_design`` still listed 20 pins, among them
the enable of a walker clock gate at 400 ps: the nets it had changed were
timed on wire-load estimates (EST-0027), the others on their old
extracted values.

The ECO route reached 2,565 and 713 violations after iterations 0 and 1
(20.5 and 22.2 minutes), then stopped with ``[ERROR DRT-1231] Pin
g_walker\[6\].u_walker.queue_vbn\[22\]$_DFFE_PP_/SI does not have access
point``, the same pin as in route-8; the stage destroyed that net's wires
and routed again. The second route went 3,238, 1,386, 1,336, 690, 673,
and stayed at 673 from iteration 4 to 12 (57.7 minutes)::

    ECO route left 673 markers
    TIMING after ECO: setup WNS -5.1 ps, TNS -6.2 ps, hold WNS 5.0 ps

602 markers are Metal Spacing on M1 and M2, 26 Short, 23
Lef58CutSpacingTable, 15 Recheck, 6 Lef58EolKeepOut, 1 Cut Short; 538 pair
a net with VDD or VSS.

Which nets move in the ECO route (read by a scratch odb script on the
routed and ECO databases of route-8 and of this run): of the 270 signal
nets named by this run's markers (route-8: 255 of 631), 185 carry the
tree's double-spacing rule. The ECO stage's own net comparison (pins,
places and masters) had changed none of those 185, yet 175 of them had
different wires after the ECO route than before it, in both runs: the
router itself ripped up and rerouted unchanged clock nets near the new
cells and could not put them back within that rule. The stage is
therefore not the cause; what makes the router rip them up is not found.

Final database
--------------

::

    TIMING func slow: setup WNS -5.1 ps, TNS -6.2 ps, hold WNS 10.3 ps
    TIMING func fast: setup WNS 196.8 ps, TNS 0.0 ps, hold WNS 5.0 ps
    TIMING shift slow: setup WNS 983.7 ps, TNS 0.0 ps, hold WNS 19.6 ps
    TIMING shift fast: setup WNS 1080.4 ps, TNS 0.0 ps, hold WNS 5.1 ps

The worst path runs from ``u_node_store.ret_host[8]`` to the address of
node-store bank 3; on it an AOI221x1 drives 14.3 fF at a 231 ps slew. Of
route-8's 86 slew misses 8 remain (worst 403.2 ps at the enable of
``g_walker[3].u_walker.g_context[0].u_gate.gate``), and the capacitance
miss is gone. Setup went from +1.9 ps (route-8) to -5.1 ps: the timing
repair judged the nets that ``repair_design`` had just changed on
estimates.

Sign-off
--------

::

    SIGNOFF FAIL dcm (not signed off): 23 passed; failed: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed, among others: lvs (0 shorts, 0 opens), drc (82 of 408 windows;
38,502 markers in rules that stock blocks break too), routing (0 shorts,
0 opens), equiv, rtl, gatesim, crossings, power (62.6 mW), coverage
(99.8% of lines, 98.1% of branches), mutants (27 of 30), sdc, exceptions,
structure. The misses:

- slack: setup -5.1 ps at SS on 2 of 20,099 endpoints; hold +5.0 ps at FF.
- electrical: 8 slew misses at SS (worst 403.2 ps against 320 ps), 3 at TT
  and 3 at FF; no capacitance miss (route-8: 86 and 1).
- ir: VDD 1.95% (13.6 mV at ``clkbuf_sram_7``) passes; VSS 2.29% (16.0 mV
  at ``clkbuf_sram_2``, 119.9, 131.2 um, in the middle of four VSS bumps)
  against 2% (route-8: VDD 2.28%, VSS 3.30%).
- clocks: slew 65.7 ps against 60 ps at TT on 5 pins
  (``u_apb_reset.sync.stage1``; route-8: 62.9 ps). One ``apb_clk`` leaf net
  (``clknet_1_0_0_apb_clk_regs``, a BUFx12 at 136, 79 um) drives two flops
  of the reset synchronizer at the south edge and three of the
  configuration synchronizer at the north edge; the added M8 straps put
  more capacitance on its M7 wire.

The run wrote ``runs/signoff.csv``.

The project's checks
--------------------

::

    SCAN SHIFT PASS: 16 of 16 chains pass, 9436 stages, 0 nets with several drivers, 0 chain ends on a synchronizer or off a flop, 854 shift cycles, ...
    FOUR-STATE PASS
    CLOCK core_clk: 8966 sinks, insertion mean 276.7 ps, min 246.9 ps, max 316.0 ps, skew 69.1 ps (extracted (build/flow/stages/9_final.spef), SS, no derates)
    CLOCK core_clk: SRAM clock pins from 252.0 to 304.6 ps
    CLOCK core_clk: 700 port registers, insertion mean 273.3 ps, from 257.7 to 297.8 ps
    CLOCK apb_clk: 480 sinks, insertion mean 250.8 ps, min 221.6 ps, max 291.7 ps, skew 70.1 ps (extracted (build/flow/stages/9_final.spef), SS, no derates)
    CLOCK CHECK PASSED
    PASS SLVT share: 5.38% of 68080 cells (LVT 16434, RVT 47983, SLVT 3663), at most 28.0%
    PASS starting utilization: 52.08%, target 52.0%
    PASS aspect ratio: core 230.958 x 164.700 um, 1.402 to 1

The scan and target checks rejected their bad cases again. The views (GDS,
LEF, Liberty at SS and FF each in a session of its own, netlist, SPEF, SDC
of both modes) were written. ``runs/route-9-final.png`` is the final
layout (M2 to M7), drawn by ``make picture``.

Next steps found by this run
----------------------------

- Time the ECO's timing repair on extracted wires for every net: after
  ``repair_design``, route and extract, then repair timing, or limit the
  last repair to same-footprint threshold-voltage swaps, which need no new
  routing.
- The 8 slew misses left by ``repair_design``, and the ``apb_clk`` leaf
  that spans the die (split it after the tree).
- The VSS drop in the middle of each square of four VSS bumps.
- The router's rip-up of unchanged double-spacing clock nets in the ECO
  route, and the DRT-1231 restart on the same pin, which costs 40 minutes.
