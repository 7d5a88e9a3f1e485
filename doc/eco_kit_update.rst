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
reads, the release's files included, and runs at 8 threads.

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
  and FF.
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
- The route stops after 20 iterations with its markers printed, and a
  route that stops at once on DRT-1231 destroys the wires of the named nets
  too and starts again, at most three times.

Running it
----------

``make eco-kit`` builds the ECO after ``make kit-update`` and ``make
final``, and ``make eco-kit-views`` writes the views into
``build/flow_eco/views``. ``signoff run signoff/dcm_eco.toml`` signs it off
with the same limits as ``dcm``, the release's rules at every corner, and a
``[frozen]`` table that keeps logic, ports, pins, pin order and outline
against the final ``dcm`` database. ``make signoff`` does all of this after
``dcm``.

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

Not yet measured on the final ``dcm`` database. Steps 2 to 4 ran on a copy
of route-11's detail-routed database (stage 7), and step 6 up to its route
on the result, at 4 threads. The ECO route had not run, so step 6 read the
SPEF of step 1, whose wires of the changed nets are the old ones.

.. list-table::
   :header-rows: 1

   * - Change
     - Trial, route-11, stage 7
     - Trial keco-1, route-13, first ECO round
     - Final ECO
   * - SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
     - 9,156
     - 9,120 (and 12 SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL)
     - not yet measured
   * - Swapped flops moved in legalization
     - 2,313 (largest move 3.9 um)
     - 2,281 (largest move 2.6 um)
     - not yet measured
   * - Buffers added by the electrical repair on estimates
     - 35
     - 10, in 8 nets
     - not yet measured
   * - Threshold-voltage swaps
     - 59, and 34 other changes undone
     - not run
     - not yet measured
   * - Electrical repair on extracted wires
     - 90 buffers, 11 cells sized
     - not run
     - not yet measured
   * - Setup sizing, hold buffers
     - 5 cells sized, 17 hold buffers
     - not run
     - not yet measured
   * - Nets for the second route
     - 249
     - not run
     - not yet measured

Run keco-1 repeated steps 1 to 4 on route-13's first-round database, the
best routed ``dcm`` database so far (zero markers, +36.8 ps), at 4 threads;
its record gives the figures before the ECO under both rules: setup +36.8
to +5.5 ps, ``core_clk`` skew 76.0 to 81.4 ps, maximum insertion 315.7 to
328.0 ps, IR drop VDD 1.91 to 1.97% and VSS 1.70 to 1.73%, power 62.66 mW.
Its ECO route has not run, since a detailed route holds about 30 GB and
route-14's own route had the machine.

In the route-11 trial, the swaps took setup at SS from -49.2 ps to -16.6 ps and the
SLVT share from 5.92% to 6.01% of 65,004 cells, and 112 slew and
capacitance misses were left for the repair on extracted wires. The same
steps on a copy of the global-route database (estimated wires) gave the
same swap, move and buffer counts.

Those swaps were made by the resizer inside an incremental global route,
which destroys the detailed wires of every net on a changed cell (374 nets
on route-11's routed database in a later trial). The step now swaps by
master (``flow/vt_swap.tcl``): each pass moves every data cell on the worst
path of each endpoint under the 30 ps margin one flavor faster, a pass that
breaks hold is undone, and no wire changes. The trial above has not been
repeated with it.

Before and after
----------------

The final ``dcm`` database of route-11 was not ready in time, so the figures
before the ECO were taken on its detail-routed database (stage 7, zero
router markers), ahead of that run's own ECO round. Under the release's
rules they come from step 1 (``make -f flow/kit_eco.mk start`` at 4
threads) and from ``signoff run signoff/dcm_eco.toml --only power,ir`` with
``-D layout`` set to that database. Under the kit's rules, timing is the
run's own ECO stage (``TIMING routed``), and the clock figures are
``flow/clock_report.tcl`` on the SPEF that stage extracted. Nothing after step 4 has run on a routed database yet, so the
column after the ECO is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's rules
     - Release's rules, before the ECO
     - After the ECO
   * - Setup WNS at SS, functional mode
     - -14.1 ps
     - -51.2 ps (TNS -1,244.1 ps)
     - not yet measured
   * - Hold WNS at FF, functional mode and shift
     - +0.1 ps
     - -0.1 ps in both
     - not yet measured
   * - ``core_clk`` insertion, mean and maximum, at SS
     - 277.9 ps, 321.5 ps
     - 287.2 ps, 334.5 ps
     - not yet measured
   * - ``core_clk`` skew at SS
     - 77.7 ps
     - 82.8 ps, over the 80 ps cap
     - not yet measured
   * - Slew and capacitance misses, both corners
     - not measured
     - 163 (worst 484.5 ps against 320 ps)
     - not yet measured
   * - Worst clock-pin slew, SS and FF
     - not measured
     - 47.1 ps
     - not yet measured
   * - Power, and static IR drop VDD and VSS
     - not measured
     - 62.6 mW, 2.20% and 2.50%, both over 2%
     - not yet measured
   * - SLVT share
     - 5.92% of 64,969 cells
     - the same
     - not yet measured

The extra capacitance cost 37 ps of setup slack, 13 ps of insertion and
5 ps of skew on this database, within the plan's budget. The database
enters the ECO without the margins that the plan asks for (+25 ps of setup
slack, 65 ps of skew, 1.85% of drop), so the ECO cannot close by swaps
and sizing alone here. The run's own ECO round comes before the final
database and may change that.

Open points
-----------

- Steps 5 to 8 have not run. The ECO route of about 19,000 nets needs a
  detailed route of the whole block's memory (about 30 GB), which could
  not share the machine with the main run's own routes.
- The global route before the ECO route gives the kept nets new guides.
  Whether the detailed router then leaves every kept wire as it is has not
  been measured, and the ``[frozen]`` table may need entries under
  ``except`` once sign-off has run on the ECO database.
- The clock check's bad case tests insertion only. Skew has no bad case of
  its own.
- No M8 or M9 strap has been added for the drop.
