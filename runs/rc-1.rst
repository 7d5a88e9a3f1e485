Run rc-1: wire estimate against extraction
==========================================

The flow repairs timing before routing on wires estimated from the global
route with the platform's per-layer values. In run route-9 the second
global route read -11.7 ps of setup slack at SS and the extracted routed
database -91.5 ps. This run measured the estimate against extraction on
the databases of route-11, a full run of commit 28d941c in a build folder of
its own, and sets new layer values in ``flow/wire_rc.tcl``.

In route-11 the gap of route-9 did not come back. Its stage log reads::

    TIMING final global route: setup WNS -13.8 ps, TNS -32.8 ps     (6_global_route.log)
    TIMING routed: setup WNS -14.1 ps, TNS -43.2 ps, hold WNS 0.1 ps   (8_eco.log)

so the aim of a global-route WNS within 15 ps of the extracted one was
already met there with the platform's values. The per-net comparison
below still shows large errors by layer and by net length, which cancel
in the totals.

What was compared
-----------------

- Cells and nets: route-11's global-route database (``6_global_route.odb``,
  copied). The detailed-route stage adds only fillers, so the extracted
  nets are the same.
- Estimate: ``estimate_parasitics -global_routing`` with the values of
  ``set_parasitics_estimate`` at commit 28d941c, the platform's. The
  stage's guides, read back, give no estimate (``[WARNING GRT-0008] The
  read_guides command does not allow parasitics estimation from the
  guides file``, and the slack then read +97.7 ps). Run-11's stage wrote
  no route segments, so the database was routed again with the stage's
  settings at 4 threads. That route is close to the stage's second route
  but not the same (788,455 um against 786,570 um, estimated WNS -6.2 ps
  against -13.8 ps). Its segments were kept, and every figure below is on
  this one route.
- Extraction: ``8_routed.spef``, written by the ECO stage with OpenRCX from
  the detailed-route wires, read for the slow corner (66,205 nets).
- Nets: the 855 nets of the 200 worst extracted setup paths at SS (the
  200th at +52.0 ps), and 2,000 of the other 65,350 nets drawn with seed 1.
- Lengths by layer: the global route's own figures per net (the router's
  wire-length report).

The route-11 extraction was written at 21:27 and the comparison had to be
ready before it, so the figures come from one scratch session that did
the steps of ``scripts/compare_parasitics.tcl`` (pin access, the kept
segments, estimate, lengths, then the SPEF and the worst paths) and waited
for the SPEF, and then estimated once more with the trial values. Its
output files were read by the functions of
``scripts/compare_parasitics.py``. The script itself was not run from end
to end on route-11 in one command.

Ratios with the platform's values
---------------------------------

Totals, extracted over estimated:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Capacitance
     - Resistance
   * - on the 200 worst paths
     - 855
     - 1.054
     - 0.920
   * - random sample
     - 2,000
     - 0.881
     - 0.839
   * - worst-path nets of 20 um or more
     - 255
     - 1.102
     - 0.992

By layer, from a least-squares fit of each net's total to its global-route
lengths on M2 to M7 (the estimate and the extraction fitted alike, and the
ratio of the two fits given). The nets that have at least 70% of their
length on one layer read much the same.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of length
     - Capacitance
     - Resistance
     - Dominant nets
     - Their capacitance
   * - M2
     - 16.3%
     - 0.578
     - 0.788
     - 594
     - 0.674
   * - M3
     - 25.5%
     - 0.847
     - 0.806
     - 638
     - 0.795
   * - M4
     - 19.2%
     - 1.029
     - 0.984
     - 96
     - 1.008
   * - M5
     - 10.7%
     - 0.732
     - 0.788
     - 43
     - 0.977
   * - M6
     - 23.9%
     - 1.240
     - 1.435
     - 94
     - 1.229
   * - M7
     - 4.4%
     - 1.104
     - 0.963
     - 13
     - 1.170

The fitted ratios move by 0.03 at most when only the nets of 10 um or of
20 um and more are fitted (M2 reads 0.559 and 0.547).

By global-route length, capacitance and resistance ratios:

.. list-table::
   :header-rows: 1

   * - Length (um)
     - Nets
     - C, all
     - C, worst paths
     - R, all
   * - under 5
     - 1,802
     - 0.508
     - 0.533
     - 0.647
   * - 5 to 10
     - 334
     - 0.787
     - 0.836
     - 0.805
   * - 10 to 20
     - 165
     - 0.883
     - 0.898
     - 0.859
   * - 20 to 50
     - 309
     - 1.035
     - 1.092
     - 0.938
   * - 50 to 100
     - 180
     - 1.029
     - 1.112
     - 0.957
   * - 100 to 200
     - 59
     - 0.963
     - 1.100
     - 0.921
   * - 200 and more
     - 6
     - 0.919
     - 1.086
     - 0.890

Short nets are overestimated twofold. The global route runs them from
gcell centre to gcell centre, while the detailed router joins their pins
over a few tracks. Long nets on the worst paths carry about 10% more
capacitance than estimated. Every one of the 12 worst offenders runs
mainly on M6, the only horizontal layer over the macros, with extracted
capacitance 1.3 to 3.3 times and resistance up to 3.7 times the estimate::

    net       set     length layer   est C   ext C  ratio   est R   ext R  ratio
    net10206  sample   138.5 M6      23.48   40.37  1.719    2098    4580  2.183
    _022154_  sample    43.3 M6       7.17   23.67  3.300     844    2952  3.498
    _000998_  sample    35.9 M6       5.88   17.34  2.952     936    3459  3.695

A resistance ratio of that size points to detours on lower layers in the
detailed route rather than to a wrong value per um. This was not checked
on the routed wires.

Values chosen
-------------

Each layer's capacitance and resistance in ``flow/wire_rc.tcl`` is the
platform's value times the fitted ratio above. The signal wire value for
placement is their average weighted by the compared nets' global-route
length. M1 carries no global-route wire and keeps the platform's value.
Clock wires take M5's new value through ``set_wire_rc -clock -layer M5``.

.. list-table::
   :header-rows: 1

   * - Layer
     - C platform (fF/um)
     - C new
     - R platform (ohm/um)
     - R new
   * - M2
     - 0.1845
     - 0.1068
     - 46.23
     - 36.42
   * - M3
     - 0.1540
     - 0.1303
     - 36.33
     - 29.29
   * - M4
     - 0.1894
     - 0.1950
     - 20.31
     - 19.99
   * - M5
     - 0.1716
     - 0.1256
     - 19.30
     - 15.21
   * - M6
     - 0.1761
     - 0.2183
     - 11.86
     - 17.02
   * - M7
     - 0.1470
     - 0.1623
     - 12.53
     - 12.07
   * - signal (placement)
     - 0.1733
     - 0.1608
     - 32.32
     - 23.47

Before and after
----------------

On the same database and route, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform values
     - New values
     - Extracted
   * - Setup WNS
     - -6.2 ps
     - -12.8 ps
     - -14.1 ps
   * - Setup TNS
     - -10.5 ps
     - -12.8 ps
     - -43.2 ps
   * - Capacitance, worst-path nets
     - 0.949 of extracted
     - 0.923
     - 1
   * - Capacitance, random sample
     - 1.135 of extracted
     - 1.008
     - 1

The WNS gap falls from 7.9 ps to 1.3 ps. With the new values the layer
fits read 0.997 to 1.117 of extraction (M2 highest). The worst-path nets
are now estimated 8% low, because their nets of 5 um and more read 4 to
14% above the estimate while those under 5 um still read 18% below it. The stage's
own route read -13.8 ps with the platform's values, already within 0.3 ps
of extraction. Whether the stage stays that close with the new values is
known only once it runs with them.

Global-route stage with the new values
--------------------------------------

The stage (``flow/global_route.tcl`` of commit 8c5e91c, in a scratch copy
and build folder, 4 threads) was started on a copy of route-11's tree
database. Only its first route had finished when this record was
written::

    [INFO GRT-0018] Total wirelength: 784176 um      (route-11: 784333 um)
    TIMING global route: setup WNS -23.4 ps, TNS -88.3 ps   (route-11: -16.0 ps, -36.5 ps)

The first route had no overflow after 9 extra iterations, and M2 to M7
stood at 47.1, 41.5, 29.4, 17.0, 30.7 and 4.9% use. Before repair the new
values read 7.4 ps more negative slack than the platform's did in route-11.

Not done
--------

- The stage's repairs on the new estimate, its second route, and its
  setup, hold and overflow figures at the end were not finished in time.
  Nor was the extracted timing of a route made with the new values.
- The values come from one run and one route. The tree and repair stages
  also change, through the signal value for placement, and were not run.
- ``make parasitics`` was not run, since no build folder of this clone has
  the stages. Its bad case was run by hand: ``scripts/compare_parasitics.py
  build/flow/stages/6_global_route.odb tests/cases/parasitics_truncated.spef``
  exits 1 with ``the file ends inside net _000001_``, and the same file
  with its closing ``*END`` is read.
- The gap of route-9 (-11.7 ps against -91.5 ps) was not measured again.
  Its databases are gone.
- Run-11's ECO stage stopped with a signal 11 after its extracted timing
  (``8_eco.log``). The cause was not looked into here.

Outcome
-------

Run route-13 took the fitted values through a whole route. Its second
global route read +1.9 ps of setup slack at SS and its extracted routed
database -28.3 ps, with 107 slew misses, where route-11 with the platform's
values had read -13.8 against -14.1 ps. The worst extracted path of
route-13 runs through an AO22x1 that drives 19.1 fF at a 298.8 ps slew: the
fit follows the capacitance of nets in bulk and makes M2 cheaper than it is
for the weak drivers on long nets that set the worst paths. The flow went
back to the platform's values (commit 0f114cb), and ``flow/wire_rc.tcl``
now says why. The comparison script and ``make parasitics`` stay.
