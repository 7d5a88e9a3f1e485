route-13: make signoff on the freeze outline, with margins and swaps by master
==============================================================================

``make signoff`` on a fresh clone of commit 6b7f1ed, eight threads,
started at 00:11. Synthesis had ended and the floorplan stage was running
when two changes went into the clone, and ``make signoff`` was started
again at 00:28 in the same clone; the content stamps kept its synthesis:

- commit 47d2fee: the repairs may size scan flops (SDFHx2 to SDFHx4 are
  freed from placement repair on), setup margins of 20 ps at the repair and
  tree stages and 25 ps at global route, 20% slew and capacitance margin at
  global route;
- commit 68a6144: the floorplan keeps the outline of the RTL freeze, core
  230.958 x 164.700 um and die 38,898.1 um2 (route-10 to route-12 sized the
  core from the one-context netlist at 52%).

The ECO scripts of commit eca8569 (``flow/eco.tcl``, ``flow/eco_swap.tcl``,
``flow/vt_swap.tcl``, the kit-update ECO's ``flow/kit_eco_timing.tcl`` and
``flow/kit_eco.mk``) and the pending list of commit 61ef048 were put into
the clone during the tree stage, before their stages started. This clone's
``flow/flow.mk`` is that of 6b7f1ed, so its ECO stamp does not list
``flow/vt_swap.tcl``. The machine was shared with scratch runs of the tree
and global-route stages at four threads and with CI run ci-11, so the
stage times are upper bounds. The run still had the fitted wire values of
run rc-1 in ``flow/wire_rc.tcl``.

Stages to the routed database
-----------------------------

::

    OUTLINE cells 8474.2 um2, macros 11084.2 um2, core 230.958 x 164.700 um, utilization 51.42%
    TIMING detailed placement: setup WNS 56.8 ps, TNS 0.0 ps           (repair stage)
    [INFO RSZ-0032] Inserted 2619 hold buffers.                         (tree stage)
    TIMING detailed placement: setup WNS 21.0 ps, TNS 0.0 ps            (tree stage)
    TIMING global route: setup WNS -49.7 ps, TNS -827.8 ps
    TIMING repair_timing: setup WNS 25.4 ps, TNS 0.0 ps
    TIMING final global route: setup WNS 1.9 ps, TNS 0.0 ps
    TIMING hold WNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    TIMING routed: setup WNS -28.3 ps, TNS -149.8 ps, hold WNS 0.1 ps
    ELECTRICAL routed: 107 slew, 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - floorplan (synthesis kept from the first start)
     - 00:28 to 00:30 (2 min)
   * - global placement and scan stitching
     - 00:30 to 00:48 (18 min)
   * - repair
     - 00:48 to 00:51 (3 min)
   * - clock tree, setup and hold repair
     - 00:51 to 00:59 (8 min)
   * - global route, repair, second global route
     - 00:59 to 01:27 (28 min)
   * - fill and detailed route
     - 01:27 to 04:04 (2 h 37 min, peak 30.5 GB)

The second global route had no overflow (M2 46.5%, M3 40.6%, M6 30.3% of
resources) and 759,047 um of wire; route-11 had 786,570 um. The detailed
route went 18,071 / 1,842 / 1,020 / 8 / 4 / 4 / 0 violations, its first
three iterations taking 43, 57 and 30 minutes, as slow as route-11's on a
busier machine. The routed database has 63,881 cells (route-11: 64,979)
with 21 scan flops sized to SDFHx2, and 6.28% of its cells are SLVT.

The estimate failed by 30 ps: +1.9 ps at the second global route against
-28.3 ps extracted, where route-11 with the platform's wire values read
-13.8 against -14.1 ps. The worst extracted path runs from
``u_node_store.ret_host[1]`` to the address of node-store bank 0 through an
AO22x1 (RVT) that drives 19.1 fF at a 298.8 ps slew and takes 160 ps. The
fitted values of run rc-1 lowered M2's capacitance to 0.58 of the
platform's and so hid such weak drivers on long nets from the repairs
before routing; the extracted database also had 107 slew misses (route-11:
96). The flow goes back to the platform's values (commit 0f114cb).

.. image:: route-13-routed.png
   :width: 600
   :alt: route-13's routed database after its swaps: SRAM macros, ports by edge, and cells coloured by unit

The picture is ``scripts/floorplan_picture.py`` on the routed database after
the swaps (63,871 cells drawn, 0.42% unassigned to a unit).

Threshold-voltage swaps on the routed database
----------------------------------------------

The ECO stage first swaps flavors on the routed database (commit eca8569).
The swaps change no wire, so the extracted parasitics stay valid.

::

    VT SWAP pass 1: 333 swaps, setup -1.4 ps, hold 0.1 ps
    ...
    VT SWAP pass 8: 6 swaps, setup 36.1 ps, hold 0.1 ps
    ECO 352 threshold-voltage swaps
    ELECTRICAL after swaps: 107 slew, 0 capacitance misses

Setup went from -28.3 to +36.1 ps with 352 swaps in six minutes, hold
stayed at +0.1 ps, and every net kept its wires. An ECO round was still
needed for the 107 slew misses, and it started at 04:14 from the swapped
database.

The swap step that the ECO stage used before (``repair_timing`` held to
same-footprint changes inside an incremental global route) was tried on
route-11's routed database before this run: it took setup from -14.1 to
+10.4 ps with 118 swaps, but its database had 65,831 of 66,539 nets wired
against 66,205, since the incremental route destroys the detailed wires of
every net on a changed cell. Route-9's final database went through that
step, so some of its nets may have lost their wires there. The swaps by
master of ``flow/vt_swap.tcl`` took the same database to +24.3 ps with 239
swaps and kept all 66,205 wired nets.

ECO round
---------

The round repaired the 107 slew misses at a 20% margin, setup at 10 ps and
hold at 10 ps, which added 300 hold buffers, and rerouted 738 nets. Its
detailed route went 1,451 / 52 / 21 / 4 / 4 / 0 violations in 1 h 24 min
(04:24 to 05:47, peak 32.2 GB) and left zero markers.

::

    ECO route left 0 markers
    TIMING after ECO round 1: setup WNS 36.8 ps, TNS 0.0 ps, hold WNS 3.9 ps
    TIMING after ECO round 1, scan enable free: hold WNS 3.9 ps
    ELECTRICAL after ECO round 1: 8 slew, 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Extracted, SS
     - Routed
     - After swaps
     - After round 1
   * - Setup WNS
     - -28.3 ps
     - +36.1 ps
     - +36.8 ps
   * - Hold WNS, functional and shift
     - +0.1 ps
     - +0.1 ps
     - +3.9 ps
   * - Slew misses
     - 107
     - 107
     - 8
   * - Router markers
     - 0
     - 0
     - 0

Eight slew misses started a second round at 05:47, and the run was
stopped during it, so there is no final database, GDS or sign-off run. A
detailed route in a new session works through every worker of the block:
in a trial on route-11's routed database with the wires of 20 nets
destroyed, the first iteration ran at the pace of a whole route (20% in
7 min 27 s at six threads, 20 GB). So each round costs about as much as the
main route's first iterations, whatever it changes, and a round that
leaves a few slew misses costs another 1.5 hours.

Not done
--------

The second ECO round, the final swaps, the final database, GDS, views,
sign-off, the clock report, the scan shift and the kit-update ECO were not
run. Which pins the eight remaining slew misses are on was not read.
