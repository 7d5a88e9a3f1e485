Kit-update ECO
==============

After the first sign-off of ``dcm``, the late kit release bans the smallest
drive of every flop and of the four-input AOI and OAI cells, in the L, R and
SL libraries, and raises the capacitance of M1 to M7 by 10%. We take it as
an ECO on the signed-off database, as a level of its own, ``dcm_eco``. The
outline, the pins and the macro placement stay where they are, and the RTL,
constraints and stage scripts of ``dcm`` are not touched, so that ``make``
still rebuilds the first database exactly.

The release
-----------

``make kit-update`` reads the installed kit and writes the release into
``build/kit_update``. Nothing it writes is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``banned_cells.txt``, ``banned_cells.tcl``
     - 39 cells, the smallest drive of 13 families in each of L, R and SL
   * - ``rcx_patterns.rules``
     - the kit's OpenRCX rules with every capacitance of M1 to M7 (ground,
       fringe and coupling) multiplied by 1.1, resistances and M8, M9 as
       they were
   * - ``estimate.tcl``
     - the layer values of M1 to M7 and the signal and clock wire values,
       with their capacitance scaled the same way
   * - ``summary.txt``
     - the sources with their hashes, and the counts of banned cells and
       scaled values

The flow already keeps the ``xp`` cells, DFFHQx4, DFFLQx4 and DFFASRHQNx1
out, so in ``dcm`` only the x1 scan flops are hit. Each banned instance
takes the next drive of its own family and flavor that the release keeps
(SDFHx1 becomes SDFHx2, one site wider).

The ECO
-------

The ECO runs on ``build/flow/stages/9_final.odb`` in its own build folder,
``build/flow_eco``, and writes a database after each step. As in the main
flow, each step depends on a content stamp of the files and settings it
reads, the release's files included, and runs at 8 threads, the route and
timing steps at 14 (``ROUTE_CORES``).

#. The signed-off database is extracted with the release's rules, and both
   modes are timed at SS and FF. The clock report gives insertion and skew
   on the same parasitics. These are the figures before the ECO.
#. Each banned instance is swapped for its next drive. Registers keep their
   names and connections.
#. The swapped flops are legalized with every other cell locked, the macros,
   pins, taps and grid being fixed already. The fill is removed first and
   put back ahead of the ECO route.
#. Slew and capacitance are repaired on wires estimated with the scaled
   values, with the banned cells added to the flow's dont_use list.
#. Every net on a swapped, moved, resized or new cell loses its wires. The
   block is routed globally again, the fill is placed, and the detailed
   router routes the changed nets while every other net keeps its wires.
   The result is extracted with the release's rules.
#. Setup is repaired by threshold-voltage swaps first, with the SLVT share
   held to 28% of the cells. Where swaps are not enough, slew and
   capacitance are repaired on the extracted wires, cells are sized and hold
   buffers added, and their nets are routed and extracted again.
#. The supply nets are checked for connection. The static drop is the
   sign-off command's ``ir`` figure on the ECO database. The figure before
   the ECO comes from the same configuration on the ``dcm`` database, so
   that power and drop are read with the release's rules too::

     signoff run signoff/dcm_eco.toml --only power,ir \
       -D layout=build/flow/stages/9_final --out build/signoff/dcm_eco_before

#. The final database, GDS, netlist, SPEF, the SDC of both modes and the
   Liberty and LEF views are written.

Some choices need their reason:

- SDFHx2 draws D, SI, QN and CLK apart from SDFHx1 (only SE is the same), so
  every net of every swapped flop is routed again, not only those of the
  flops that moved. In the trial below that was 20,927 of 66,576 nets,
  618 of them clock nets. On the trial's database before the ECO route,
  sign-off's ``parasitics`` check found 19,505 of 66,240 loaded nets with
  no or partial parasitics, which is what the old wires leave at the new
  pins. Its ``corners`` check passed with the release's rules at SS, TT
  and FF. Run fill-1 read the cause pin by pin on route-15's databases:
  SDFHx1 draws D and SI on M2 (with a V1 inside the cell) and the router
  reaches them on that M2, while SDFHx2 draws them on M1 only, so 12,377
  nets lose their D or SI contact, 6,609 more are on moved cells and 78
  lose a QN or CLK contact; none of the 19,096 nets could keep its wires.
- An incremental global route in a new OpenROAD session does not seem to
  hold the stored routes. One that changed nothing reported zero demand on
  every layer, and in a first trial of the repair step that estimated
  parasitics from it, the route's end stopped with GRT-0116. Guides made
  that way would ignore every kept route, so the whole block is routed
  globally again before the ECO route, with the settings of the global
  route stage.
- The three flavors of a cell share one layout, so a threshold-voltage swap
  needs no new wires and leaves the extracted parasitics valid. Swaps come
  first for that reason, and any other change that the resizer makes in
  that pass is undone.
- The repairs before routing use the scaled estimates, so that they see
  the extra capacitance before the wires are drawn.
- The route runs the detailed router one iteration at a time. Iteration 0
  is the router's own on a database with kept wires: only the changed nets
  are routed, and no kept wire moves. Iteration 1 is a repair iteration:
  in each region with a marker it reroutes only the nets at the markers,
  kept nets included, at most three times a net. From there the router's
  own repair iterations follow, from its fourth. The router's own schedule
  would instead spend its second and third iterations rerouting every
  changed net in each region with a marker while no kept wire may move:
  in route-15 they took 54 minutes and left 1,323 markers, where this
  iteration 1 took 26 minutes and left 353 (runs eco-1 and eco-2). The
  price is that the repair iterations move more kept wires: 3,985 of
  45,053 kept nets in eco-2 against 872 in route-15
  (``scripts/eco_kept_wires.py``).
- The route reuses the access points of the ``pin_access`` run ahead of
  its global route, stops at zero markers or after iteration 20 with its
  markers printed, and a route that stops at once on DRT-1231 destroys the
  wires of the named nets too and starts again, at most three times, with
  pin access computed again.

Running it
----------

``make eco-kit`` builds the ECO after ``make kit-update`` and ``make
final``, and ``make eco-kit-views`` writes the views into
``build/flow_eco/views``. ``signoff run signoff/dcm_eco.toml`` signs it off
with the same limits as ``dcm``, the release's rules at every corner, and a
``[frozen]`` table that keeps logic, ports, pins, pin order and outline
against the final ``dcm`` database. ``make signoff`` does all of this
beside ``dcm``'s GDS, views and sign-off run, once ``dcm``'s final
database, netlist and parasitics are written (``make final-db``);
``dcm``'s sign-off run waits until the ECO's route has ended, since a
detailed route holds 30 to 34 GB and slows beside anything else.

``make eco-kit-check`` adds what the command does not judge:

- no banned cell remains (``scripts/check_eco.py``)
- every macro keeps the place and orientation it has in ``dcm``
- the SLVT share is at most 28% (``scripts/check_targets.py``)
- insertion delay is at most 350 ps and skew at most 80 ps over every
  register and SRAM clock pin of ``core_clk`` at SS, on the ECO's own
  parasitics (``flow/clock_report.tcl``)

Each check must also reject a bad input, or the target fails. The banned
check gets the ``dcm`` database itself, the macro check
``tests/cases/eco_macro_moved.def`` (one SRAM 1.08 um east), the SLVT check
``tests/cases/targets_slvt_tight.json``, and the clock check
``tests/cases/eco_clock_heavy_root.spef``, which puts 400 fF on the clock
root.

Changed instances
-----------------

Run route-15 took the ECO onto its final ``dcm`` database, the first that
passed every sign-off check, inside its ``make signoff``. The third column
is that run; the first two are trials on earlier routed databases.

.. list-table::
   :header-rows: 1

   * - Change
     - Trial, route-11, stage 7
     - Trial keco-1, route-13, first ECO round
     - Route-15, final ``dcm`` database
   * - SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
     - 9,156
     - 9,120 (and 12 SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL)
     - 9,104 (and 4 SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL)
   * - Swapped flops moved in legalization
     - 2,313 (largest move 3.9 um)
     - 2,281 (largest move 2.6 um)
     - 2,157 (largest move 2.4 um)
   * - Buffers added by the electrical repair on estimates
     - 35
     - 10, in 8 nets
     - 21 (largest legalization move 19.4 um); before it, 2 slew misses on
       the estimate (worst ``u_config_sync.cfg_bits[10]`` SI, 566.1 ps)
   * - Nets rerouted by the ECO route
     - not run
     - not run
     - 19,096, 618 of them clock nets
   * - Threshold-voltage swaps
     - 59, and 34 other changes undone
     - not run
     - 145 for setup, 0 for slew, 5 for hold (SL to L or L to R); SLVT 6.43% of 62,594 cells
   * - Electrical repair on extracted wires
     - 90 buffers, 11 cells sized
     - not run
     - not needed: 0 slew and capacitance misses after the swaps
   * - Setup sizing, hold buffers
     - 5 cells sized, 17 hold buffers
     - not run
     - not needed
   * - Nets for the second route
     - 249
     - not run
     - none

Run keco-1 repeated steps 1 to 4 on route-13's first-round database at 4
threads; its record gives the figures before the ECO under both rules:
setup +36.8 to +5.5 ps, ``core_clk`` skew 76.0 to 81.4 ps, maximum
insertion 315.7 to 328.0 ps, IR drop VDD 1.91 to 1.97% and VSS 1.70 to
1.73%, power 62.66 mW.

Before and after
----------------

Under the kit's rules the figures are the sign-off run of route-15 on the
final ``dcm`` database (slack, electrical, clocks, ir and power checks)
and ``make clock``. Under the release's rules before the ECO they are step
1 of the ECO in the same run (``flow/kit_eco_report.tcl``, 8 threads) and
the clock report on the SPEF of step 1. The trial on route-11's
detail-routed database read -51.2 ps and 82.8 ps of skew under the
release's rules, so it is not repeated here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's rules (route-15, ``dcm``)
     - Release's rules, before the ECO (route-15, step 1)
     - After the ECO
   * - Setup WNS at SS, functional mode
     - +30.2 ps
     - -4.7 ps (TNS -4.7 ps)
     - +33.4 ps (sign-off slack check on the ``dcm_eco`` database, route-15)
   * - Hold WNS at FF, functional mode and shift
     - +2.5 ps in both
     - +2.9 ps in both
     - +4.1 ps in both (sign-off slack check)
   * - ``core_clk`` insertion, mean and maximum, at SS
     - 267.4 ps, 295.4 ps
     - 276.0 ps, 304.0 ps
     - 275.7 ps, 304.5 ps (``make eco-kit-check``)
   * - ``core_clk`` skew at SS
     - 46.2 ps
     - 46.6 ps
     - 47.5 ps
   * - Slew, capacitance and fanout misses
     - 0 at SS, TT and FF
     - 0 at SS and FF
     - 0 at SS, TT and FF (sign-off electrical check)
   * - Worst clock-pin slew
     - 46.0 ps at TT
     - 56.8 ps
     - 48.8 ps at TT (sign-off clocks check); 56.4 ps in the ECO's own report
   * - Power, and static IR drop VDD and VSS
     - 62.32 mW, 0.99% and 1.18%
     - not measured
     - 62.48 mW, 0.98% and 1.22% (sign-off power and ir checks)
   * - SLVT share
     - 6.35% of 62,573 cells
     - the same
     - 6.43% of 62,594 cells
   * - Router markers
     - 0
     - 0
     - 0 after the ECO route (19,096 nets)

Run eco-2 took the ECO, with its current route, onto route-16's final
``dcm`` database, which enters at +33.1 ps under the kit's rules. Under the
release's rules it read -1.5 ps at SS before the ECO and -5.6 ps after the
route; 142 threshold-voltage swaps for setup and 5 for hold took it to
+34.3 ps at SS and +4.2 ps at FF in both modes, and the sign-off command
gave SIGNOFF PASS with static drop VDD 0.98% and VSS 1.22% at 62.49 mW,
clock slew 48.5 ps at TT, and ``core_clk`` insertion 304.6 ps with 47.1
ps skew (``make eco-kit-check``). Its changes by kind: the same 9,108
swaps, 2,157 moves and 21 buffers as route-15, 19,096 nets rerouted and
3,985 kept nets rerouted by the route's repair iterations, SLVT 6.42% of
62,594 cells (``runs/eco-2.rst``).

The release's capacitance cost 34.9 ps of setup slack, 8.6 ps of maximum
insertion and 0.4 ps of skew on this database: the entry margin of +30.2 ps
was 4.7 ps short of covering it before any ECO step.

Open points
-----------

- Route-15's ECO route, of 19,096 nets, took 2 h 2 min at 14 threads
  (peak 34.0 GB, 14,040 / 1,578 / 1,323 / 122 / 7 / 0 violations), beside
  ``dcm``'s sign-off run; it is most of the ECO, as planned (K2). Run
  fill-1 found that the sign-off run beside it cost about 5 minutes of its
  pin access and first iteration, and that the ECO's fill makes no
  difference to the route's pace. The router's first iteration visits
  every region of the die; from the second on, only the regions with a
  marker, but after the first iteration nearly every region holds one.
  Run eco-2, with the route's schedule above, routed the same nets to zero
  markers in 1 h 7 min (29, 26, 8 and 3 minutes, peak 33.1 GB), and the
  ECO's whole part of ``make signoff`` took 1 h 54 min. Route-15's GDS
  merge stopped because the ECO's build folder had no ``logs`` folder for
  ORFS's merge log; the make file now makes it.
- ``signoff run signoff/dcm_eco.toml`` on route-15's ECO database gave
  SIGNOFF PASS, its ``frozen`` check finding 0 changes to logic, ports,
  pins, pin order and outline against the ``dcm`` database, so the
  ``[frozen]`` table needs no ``except`` entry. ``make eco-kit-check``
  passed with its four bad cases rejected. Run eco-2 repeated both on its
  own ECO database with the same results. No ``--release`` run has been
  made on ``dcm_eco``; on route-16's ``dcm`` database one gave SIGNOFF
  PASS (run eco-2).
- The global route before the ECO route gives the kept nets new guides.
  The detailed router leaves a kept wire as it was unless a repair
  iteration finds the net at a marker: ``scripts/eco_kept_wires.py`` found
  43,847 of 45,053 kept wires unchanged in route-15 and 40,734 in eco-2,
  none lost in either.
- The clock check's bad case tests insertion only. Skew has no bad case of
  its own.
- No M8 or M9 strap has been added for the drop.
