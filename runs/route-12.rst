route-12: the new grid and the trunk spacing rule, to global route
=================================================================

``make global-route`` on a clone of commit 6ebf54a, eight threads, with
route-11's synthesis reused (its inputs are unchanged, so the stamps kept
it). Against route-11 (commit 28d941c) two inputs changed: the power grid of
run ir-1 (``flow/pdn.tcl``) and the tree stage, which now resets the
double-spacing rule of the trunk nets to the default width and spacing on
M1 and M2. It shared the machine with route-11's ECO stage and a CI run,
so its time (1 h 0 min) is not a figure. The wire values of run rc-1 are
not in this run.

Floorplan and placement
-----------------------

::

    RAIL STACKS added 195 on VDD
    RAIL STACKS added 215 on VSS
    M9 STRAPS added 21 on VDD
    M9 STRAPS added 21 on VSS
    GRID CHECK passed on VDD
    GRID CHECK passed on VSS

Placement, repair and the tree gave the same figures as route-11 to the
tenth of a picosecond (setup +19.2 ps after detailed placement, 3,044 hold
buffers, +2.1 ps after the tree), so the new grid moved no cell. The
floorplan check passed 94 of 94 items on this run's placed database, both
bad cases were rejected, and ``signoff --early`` passed sdc, constrained,
exceptions and placement.

Global route
------------

::

    CTS rule CTS_NDR_0 on M1: width 18, spacing 18        (88 rules, M1 and M2)
    TIMING global route: setup WNS -10.1 ps, TNS -36.2 ps
    TIMING repair_timing: setup WNS 1.4 ps, TNS 0.0 ps
    Total          4225175       1133821           26.83%             0 /  0 /  0
    TIMING final global route: setup WNS -17.0 ps, TNS -67.0 ps
    TIMING hold WNS 3.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - route-12
   * - first global route, setup WNS / TNS
     - -16.0 / -36.5 ps
     - -10.1 / -36.2 ps
   * - final global route, setup WNS / TNS
     - -13.8 / -32.8 ps
     - -17.0 / -67.0 ps
   * - hold WNS
     - +5.3 ps
     - +3.5 ps
   * - overflow
     - 0
     - 0
   * - wire length
     - 786,570 um
     - 783,328 um

The two runs differ only in the rule on M1 and M2, and the second route
moves the worst slack by a few picoseconds either way (run rc-1 routed
route-11's database again with the same settings and read -6.2 ps against
the stage's -13.8 ps), so we read no timing effect into the difference.
The rule change does no harm to global routing. Whether it removes the
ECO route's M1 and M2 markers can only be seen in a detailed and ECO
route, which this run did not reach.

Not run: detailed route, extraction, the IR check on routed wires of the
new grid, sign-off.
