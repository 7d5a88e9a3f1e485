route-8: the frozen RTL from an empty build folder to sign-off
==============================================================

``make -f flow/flow.mk final`` on a fresh checkout (the stages before the ECO read the same files at commits 8cdfd94 and b1da838),
with an empty build folder on a new machine, eight threads; no stage was
taken over from an earlier run. The ECO stage stopped twice and was
mended (below, commit cc521ed), so it ran three times; every stage
before it ran once. The sign-off command (``--record``) then ran beside
``make views clock targets scan-shift four-state picture``: the parts of
``make signoff``, not that target as one command.

Repeat of run route-7
---------------------

Every stage up to detailed routing gave run route-7's figures to the
last digit, so the flow repeats exactly at a fixed thread count::

    OUTLINE cells 8727.5 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 52.08%
    TIMING global placement: setup WNS -21.9 ps, TNS -170.0 ps
    TIMING detailed placement: setup WNS 6.5 ps, TNS 0.0 ps            (after repair)
    RUDY peak 113.9%
    [INFO RSZ-0032] Inserted 3721 hold buffers.                          (tree stage)
    TIMING final global route: setup WNS -11.7 ps, TNS -56.6 ps
    TIMING hold WNS -2.7 ps
    [INFO GRT-0018] Total wirelength: 813383 um

Detailed route: 20,164 / 2,305 / 1,581 / 49 / 7 / 7 / 0 violations after
iterations 0 to 6, as in route-7, in 1 h 37 min (route-7: 3 h 28 min
beside other jobs); iteration 0 took 20.2 minutes (45.8), iteration 1
29.3 (63.0); peak 31.4 GB. The router's report is empty.

Floorplan to the end of global route took 50 minutes (20:47 to 21:38).

Extracted timing and its worst paths
------------------------------------

The ECO stage extracted the routed database with the kit's rules::

    TIMING routed: setup WNS -90.4 ps, TNS -988.0 ps, hold WNS -13.7 ps
    TIMING routed, scan enable free: hold WNS -13.7 ps

49 endpoints fail setup. The worst eight are enables of the release
tracker's slot clock gates (-90.4 to -30.3 ps), then node-store read
registers (-29.9 ps), the ownership unit's ``op_block`` (-18.6 ps) and a
walker queue (-17.9 ps). The worst path, from
``build/flow/stages/8_routed_paths.rpt``::

    317.5  clock network delay (propagated)
    u_release_tracker.slot[28].slot_busy$_SDFFE_PP0P_/QN (SDFHx1)   fanout 4, 16.3 fF, slew 209.1, delay 147.6
    ... six AO32x1 in a chain (the free-slot search) ...
    _108535_/Y (OR3x1_ASAP7_75t_R)                                  16.1 fF, slew 248.4, delay 147.5
    u_release_tracker.slot[15].gate.gate/ENA (ICGx4)                arrival 1366.8
    175.1  clock network delay at the gate's CLK, setup 48.1 ps    required 1276.4
    -90.4  slack

Two causes stand out. The clock gate's own clock pin arrives 142 ps
before the launching register's (the gate sits above its subtree), and
its setup is 48 ps: an enable path has that much less time than a
register path. And the path's weak drivers see far more load on
extracted wires than the global-route estimate gave: the scan flop's QN
(SDFHx1, the only drive the flow allowed for scan flops) at 209 ps of
slew, an OR3x1 at 248 ps.

Hold fails on 223 endpoints, all in the configuration synchronizer's
status copy (``u_config_sync.status_hold``), whose clock arrives 62 ps
after the node-store counters that feed it (-13.7 ps at FF).

ECO round
---------

The round stopped at once twice, and the stage was mended each time:

- ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_release_tracker.slot\[28\].slot_busy$_SDFFE_PP0P_/QN' and net
  '_000533_' ...: found route to 1 pins, expected 4``, in the first
  iteration of the setup repair. The router takes its global routes from
  the detailed wires on a routed database, and for this net the tree
  misses pins. A full global route ahead of the incremental one did not
  help (the router printed nothing and the same error followed). The
  stage now leaves a net that gives RSZ-0074 untouched and starts the
  repair again (at most 20 times), and frees the scan flop's stronger
  drives (SDFHx2 to SDFHx4) for the repair. With that, no RSZ-0074
  followed, so the retry has not yet run (six RSZ-0075 warnings,
  makeBufferedNet failed on two drivers); the resizer sized the scan
  flop up instead of buffering its net::

      [INFO RSZ-0094] Found 49 endpoints with setup violations.
            0* | 0 | 0  | 0 | 0 | 0 | +0.0% | -90.425 | ... |   -988.0 | 49
         final | 0 | 38 | 0 | 0 | 2 | +0.0% |   0.683 | ... |      0.0 |  0
      [INFO RSZ-0051] Resized 38 instances: 20 up, 0 up match, 0 down, 18 VT
      [INFO RSZ-0046] Found 223 endpoints with hold violations.
            0 | 0 |   0 | 0 | +0.0% | -13.691 | -432.284
        final | 0 | 223 | 0 | +0.1% |   5.013 |    0.000
      ECO legalisation with 67771 unchanged cells locked
      ECO rerouting 578 nets

  (repair timed on extracted wires; the changed nets on estimates).

- The ECO route (578 nets without wires, all others kept) reached 1,333
  and 644 violations after iterations 0 and 1 (17.8 minutes for the
  first), and stopped in iteration 2 with ``[ERROR DRT-1231] Pin
  g_walker\[6\].u_walker.queue_vbn\[22\]$_DFFE_PP_/SI does not have
  access point``, a pin of a net that the ECO had not touched. The stage
  destroyed that net's wires and routed again from the start, as written.

  The second route reached 1,964, 1,275, ..., 650, 633 violations and
  then stayed at 631 from iteration 6 to iteration 12, where the stage
  stops (49.7 minutes)::

      ECO route left 631 markers
      TIMING after ECO: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 3.0 ps
      TIMING after ECO, scan enable free: hold WNS 3.0 ps

  593 of the markers are Metal Spacing on M1 and M2, 25 Short, 7
  Lef58EolKeepOut, 5 Recheck and 1 Lef58SpacingEndOfLine; 530 of them
  pair a net with VDD or VSS, and the nets are mostly the root nets of
  the gated clock subtrees (``clknet_0_...``, with the tree's
  double-spacing rule), which the ECO did not change. The router's own
  rule set (with that non-default spacing) is stricter than the kit's
  deck; the cause is not settled (see the sign-off run below for the
  deck's view of the same layout).

Final database
--------------

``flow/final.tcl``, the flow's GDS merge and the final report in both
modes, read with ``read_spef -corner`` for each corner::

    TIMING func slow: setup WNS 1.9 ps, TNS 0.0 ps, hold WNS 9.9 ps
    TIMING func fast: setup WNS 196.5 ps, TNS 0.0 ps, hold WNS 3.0 ps
    TIMING shift slow: setup WNS 983.6 ps, TNS 0.0 ps, hold WNS 21.1 ps
    TIMING shift fast: setup WNS 1080.3 ps, TNS 0.0 ps, hold WNS 5.1 ps

The electrical report (``func_electrical.rpt``) lists 86 pins over the
320 ps slew limit (worst 453.0 ps at ``_099643_/B1``) and one output over
its capacitance limit (``_099551_/Y``, 27.0 fF against 23.0 fF). The ECO
round ran ``repair_timing`` only; the slew misses were hidden at global
route by the estimated wires, and ``repair_design`` on extracted wires is
the next step.

The project's checks on the final database
------------------------------------------

``make views clock targets scan-shift four-state picture`` (all passed)::

    CLOCK core_clk: 8966 sinks, insertion mean 273.4 ps, min 243.6 ps, max 312.5 ps, skew 69.0 ps (extracted (build/flow/stages/9_final.spef), SS, no derates)
    CLOCK core_clk: SRAM clock pins from 248.7 to 301.0 ps
    CLOCK core_clk: 700 port registers, insertion mean 269.9 ps, from 254.5 to 294.1 ps
    CLOCK apb_clk: 480 sinks, insertion mean 248.8 ps, min 219.8 ps, max 289.3 ps, skew 69.5 ps (extracted (build/flow/stages/9_final.spef), SS, no derates)
    CLOCK CHECK PASSED
    PASS SLVT share: 5.37% of 68030 cells (LVT 16421, RVT 47954, SLVT 3655), at most 28.0%
    PASS starting utilization: 52.08%, target 52.0%
    PASS aspect ratio: core 230.958 x 164.700 um, 1.402 to 1
    SCAN SHIFT PASS: 16 of 16 chains pass, 9436 stages, 0 nets with several drivers, 0 chain ends on a synchronizer or off a flop, 854 shift cycles, ...
    FOUR-STATE PASS

The views (GDS, LEF, Liberty at SS and FF each in a session of its own,
netlist, SPEF, SDC of both modes) were written to ``build/flow/views``.
``runs/route-8-final.png`` is the final layout (M2 to M7), drawn by ``make
picture`` from the final GDS.

Sign-off
--------

``signoff run signoff/dcm.toml --out build/signoff/full --record`` on the
final database, both modes (about 11 minutes)::

    SIGNOFF FAIL dcm (not signed off): 24 passed; failed: structure, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed, among others: lvs, drc (on 82 of the die's 408 windows; 35,142
markers in rules that stock blocks break too), equiv, rtl, slack (setup
+1.863 ps, hold +3.02 ps), gatesim, crossings, routing, power (62.6 mW),
mutants, coverage, sdc, exceptions. The misses:

- structure: two ``[[allow]]`` names, ``fm_rsp_data[10]`` and ``[11]``,
  matched no constant output. They dated from the response queue that
  synthesis mapped as a memory before the RTL freeze; the frozen netlist
  keeps those bits in flops. The names were removed, and ``signoff run
  --only structure`` then passed 7 of 7 (``build/signoff/structure``).
- electrical: 86 slew misses at SS (worst 453 ps against 320 ps), 15 at
  TT, 13 at FF, one capacitance miss (26.8 fF against 23.0 fF).
- ir: VDD 2.28% (15.9 mV at ``clkbuf_sram_7``, 42.3, 165.5 um) and VSS
  3.30% (23.1 mV at ``clkbuf_leaf_81_core_clk``, 20.5, 118.8 um), against
  2%, at the feed points of the limits.
- clocks: slew 62.9 ps against 60 ps at TT on 5 of 9,436 clock pins
  (``u_apb_reset.sync.stage1``), both modes.

The run wrote ``runs/signoff.csv``. The block is flat, so ``levels`` has
nothing to judge and there is no flat-timing script across levels.

Next steps found by this run
----------------------------

- The ECO round needs ``repair_design`` on extracted wires for the slew
  misses, and a setup margin towards the 40 ps of the kit update.
- The ECO's own route: find why the root nets of the gated clock subtrees
  gain spacing markers against the rails although the ECO did not change
  them; a round of 223 hold buffers and 38 resized cells took 50 minutes
  of routing and a restart after DRT-1231.
- The grid near the north and west edges, for the drop at the clock
  buffers there.
- An RTL change for the release tracker's slot clock-gate enables, which
  have 142 ps less time than a register path (the clock gate sits above
  its subtree) and were the worst paths on extracted wires.
