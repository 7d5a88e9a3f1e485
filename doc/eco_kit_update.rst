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
  its global route and stops at zero markers or after iteration 20 with
  its markers printed.
- Each reroute also destroys the wires of every kept net that has a pin
  shape on a routing layer, clock nets excepted (commit ba3c4ba): the
  scan-enable nets of the SDFHx2 flops, whose SE pin is an M2 bar, and a
  few logic nets. In route-17 the second route of step 6 stopped twice on
  DRT-1231 (a pin without access point) on SE pins. Run drt-2 replayed it
  and read why: the kept scan-enable wires have vertices on global-cell
  lines within 5 nm of the bar's end, beyond every access point, and a
  repair region on that side of the line takes the pin in with no access
  point inside. Rerouted afresh, those nets gave no stop in drt-2 or in
  eco-3 (176 nets more in the second route, which took 24.5 minutes
  against about 63 for route-17's three attempts). A route that still
  stops on DRT-1231 destroys the wires of the named nets too and starts
  again, at most three times, with pin access computed again.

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

Run route-17 took the ECO onto its final ``dcm`` database inside its
``make signoff``; run eco-3 took it onto the same database again with the
reroutes of commit ba3c4ba (``make signoff-dcm_eco``), and its database is
``dcm_eco``. Both made the same changes of cells. The trials on earlier
databases are in their run records.

.. list-table::
   :header-rows: 1

   * - Change
     - Route-17's final ``dcm`` database (runs route-17 and eco-3)
   * - SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
     - 9,113 (and 2 SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL)
   * - Swapped flops moved in legalization
     - 2,154 (largest move 3.4 um)
   * - Buffers added by the electrical repair on estimates
     - 9, in 6 nets (largest legalization move 11.1 um)
   * - Nets rerouted by the ECO route
     - 19,083, 619 of them clock nets; in eco-3 also 6 kept nets with a pin
       shape on a routing layer
   * - Threshold-voltage swaps
     - 98 for setup, 0 for slew, 0 for hold; SLVT 6.19% of 64,382 cells
   * - Electrical repair on extracted wires
     - 12 buffers in 9 nets
   * - Setup sizing, hold buffers
     - no sizing, 1 hold buffer
   * - Nets for the second route
     - 23; in eco-3 also 176 kept nets with a pin shape on a routing layer
       (171 scan-enable nets, 5 logic nets)

Before and after
----------------

Under the kit's rules the figures are the sign-off run of route-17 on the
final ``dcm`` database (slack, electrical, clocks, ir and power checks)
and ``make clock``. Under the release's rules before the ECO they are step
1 of the ECO in the same run (``flow/kit_eco_report.tcl``, 8 threads) and
the clock report on the SPEF of step 1; eco-3's step 1 read the same. After
the ECO they are eco-3's sign-off run on the ``dcm_eco`` database and its
``make eco-kit-check``. The
timing, power and drop figures rest on the SRAMs' typical-only view,
derated by 10%, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's rules (``dcm``)
     - Release's rules, before the ECO (step 1)
     - After the ECO (``dcm_eco``)
   * - Setup WNS at SS, functional mode
     - +40.6 ps
     - +2.3 ps
     - +30.9 ps
   * - Hold WNS at FF, functional mode and shift
     - +6.9 ps in both
     - +7.8 ps and +2.8 ps
     - +6.3 ps in both
   * - ``core_clk`` insertion, mean and maximum, at SS
     - 267.8 ps, 312.5 ps
     - 276.1 ps, 323.4 ps
     - 276.2 ps, 322.1 ps
   * - ``core_clk`` skew at SS
     - 69.9 ps
     - 74.7 ps
     - 73.4 ps
   * - Slew, capacitance and fanout misses
     - 0 at SS, TT and FF
     - 16 at SS and FF
     - 0 at SS, TT and FF
   * - Worst clock-pin slew
     - 34.5 ps at TT
     - 56.7 ps
     - 35.5 ps at TT; 56.6 ps in the ECO's own report
   * - Power, and static IR drop VDD and VSS
     - 62.50 mW, 1.26% and 1.34%
     - not measured
     - 62.66 mW, 1.29% and 1.35%
   * - SLVT share
     - 6.13% of 64,373 cells
     - the same
     - 6.19% of 64,395 cells
   * - Router markers
     - 0
     - 0
     - 0 after the ECO route (19,089 nets) and the second route (199 nets)

The release's capacitance cost 38.3 ps of setup slack, 10.9 ps of maximum
insertion and 4.8 ps of skew on this database: the entry margin of +40.6
ps covered it with 2.3 ps left before any ECO step.

Open points
-----------

- The ECO route, of 19,083 nets, took 30.5 minutes at 14 threads in
  route-17 (14,132 / 460 / 23 / 0 markers) and 35 minutes in eco-3 with
  six kept nets more (14,131 / 463 / 24 / 0), as planned the largest step
  (K2). The second route, of 23 nets after the electrical repair and 176
  kept nets in eco-3, reruns the whole-block first iteration (11 to 12
  minutes). In route-17 it did so at each of three attempts, since
  DRT-1231 stopped the first two, and the ECO's whole part of ``make
  signoff`` took 2 h 14 min; in eco-3 it ran once (2,807 / 54 / 1 / 1 / 0
  markers, 24.5 minutes), and ``make signoff-dcm_eco`` took 1 h 35 min
  alone. The kit-update ECO's part of a whole ``make signoff`` with the
  current reroutes has not been run.
- ``signoff run signoff/dcm_eco.toml`` gave SIGNOFF PASS in route-17 and
  again in eco-3, its ``frozen`` check finding 0 changes to logic, ports,
  pins, pin order and outline against the ``dcm`` database, so the
  ``[frozen]`` table needs no ``except`` entry. ``make eco-kit-check``
  passed in both with its four bad cases rejected. ``signoff run
  signoff/dcm_eco.toml --release`` on eco-3's database at commit f1b8712
  gave SIGNOFF PASS as well (30 checks, lock and record compared).
- The global route before the ECO route gives the kept nets new guides.
  The detailed router leaves a kept wire as it was unless a repair
  iteration finds the net at a marker. ``scripts/eco_kept_wires.py`` on
  route-17's databases (``dcm``'s final database, the ECO's steps 4 and 5)
  read 19,083 changed nets, all routed, and 46,848 kept nets, of which the
  route changed the wires of 3,975 and kept those of 42,539 (334 had no
  wire to keep); on eco-3's, 3,990 changed (the six nets destroyed on
  purpose among them) and 42,524 kept.
- The clock check's bad case tests insertion only. Skew has no bad case of
  its own.
- No M8 or M9 strap has been added for the drop.
